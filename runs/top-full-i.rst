Top tree completed, global route stopped at the north pins (top-i)
==================================================================

Run top-i took the placement of runs top-g and top-h (no rows in the channels) and let
hold repair after the tree use buffers up to 40% of the instances, setup repair work on
the worst 5% of the failing endpoints, and global routing run without the flow's repair
(commit 21e8298).

=============================  ============  ============  ============
stage                          WNS (ps, SS)  TNS (ps)      hold (ps)
=============================  ============  ============  ============
placement (ideal clocks)       -110.7        -1,574.7      not run
tree, before repair            -252.5        not kept      -135.4
tree, after repair             -211.1        -45,895.4     +9.7
=============================  ============  ============  ============

The tree stage completed in about 60 minutes: setup repair left 362 of 684 endpoints
failing, worst at ``u_raw.u_gate_a.u_icg/ENA``, and hold repair inserted 9,517 buffers
to reach +9.7 ps (flow's estimate, 10 ps margin asked).

Global routing ended with 65 overflows and stopped the run::

    M2   ...   1 /  0 / 12
    M4   ...   2 /  0 / 36
    M5   ...   0 /  1 / 10
    M6   ...   1 /  0 /  5
    M7   1289557   909   0.07%
    [ERROR GRT-0116] Global routing finished with congestion.

They lie at the north edge above lanes 2 and 4 (x = 345 to 366 um, y = 234 to 237 um),
on the nets of the north pins. With no cells in the channels any more, the router
still takes these nets from their buffers in the spine up the centre channel on M3 and
then along the top of the lanes on M4 and M6 to the pins, instead of up M7 over the
lanes. M7 above lane 2 carries only the grid's straps (17 of 172 um) and the lane's
abstract has no M7 obstruction, so why the router avoids M7 there is not found yet. The
next step is to look at the router's M7 capacity over the lanes, or to put the north
pins' nets on M7 by a layer range of their own.

In a scratch session on this run's tree database, the 124 cells on the north pins'
nets were moved into the spine straight below their pins before global routing. The
overflows fell from 65 to 38 (M2 21, M3 11, M5 5, M4 1) and M7 took 1,955 units instead
of 909, so the jog at the north edge is part of the cause but not all of it. Where the
38 remaining overflows lie was not written out.

Not run: detailed routing, GDS and ``signoff run`` at the top.

First top run with a clock tree (top-e)
=======================================

The top was placed again with the lanes on the M5 pitch (run record "Macro and lane
pins off the routing tracks"), with the chains 16 to 18 stitched after global placement
(1,874, 1,875 and 552 registers), and got its clock tree from the views of the lane
with its own tree (run lane-full-c), because the routed lane was not ready. Sign-off
reads the routed lane's views instead, so the figures below are the flow's own.

=====================  ============  ================  =====================
stage                  WNS (ps, SS)  TNS (ps)          notes
=====================  ============  ================  =====================
placement (ideal)      -86.3         -2,968.8          180 endpoints
tree, before repair    -749.8        not kept          setup skew 572 ps
tree, after repair     -525.2        -220,079          hold +9.9 ps
=====================  ============  ================  =====================

Global routing ran without timing repair (``SKIP_INCREMENTAL_REPAIR=1`` on the command
line), because repair cannot mend misses of this size and would only have added time.
It still ended with 30 overflows and stopped the run
(``[ERROR GRT-0116] Global routing finished with congestion``), so the top was not
routed, and no GDS or ``signoff run`` was made at the top.

The overflows are all in the two rows of routing cells at the north edge between
x = 350 and 362 um, where the register port, clock, reset and test pins sit::

    violation type: Horizontal congestion
        srcs: net:cfg_rdata[19]
        comment: capacity:0 usage:1 overflow:1
        bbox = (360.2400, 235.9800) - (360.8100, 236.5500)

The centre channel between lanes 2 and 4 runs from x = 351.94 to 359.95 um, and the
north lanes block M1 to M6 up to y = 237.06 um. A pin outside the channel's width needs
a horizontal step on M2, M4 or M6 above a lane, where there is no capacity, before it
can turn down the channel. The 123 north pins come in here, and an 8 um channel holds 125
M7 tracks, so the pins cannot all sit inside it either. The next top floorplan must
either give the north pins a wider centre channel (the specification allows 12 um) or
take them down over the lanes on M7 to the spine.

The clock tree
--------------

The lanes' timing model says that a lane clocks its registers 392 ps after its clock
pin (``max_clock_tree_path``), and the tree builder balanced the top's registers
against that: the lane pins get the clock at 440 ps and the top's register tree sits
behind a chain of 30 ``BUFx12f`` delay buffers (about 500 ps), so the top's registers
are clocked at 886 to 1,012 ps. The builder also took the top's 36 clock gates as sinks
of the early tree, next to the lanes, because each carries the latency of its own
branch. Their enables come from registers on the late tree, so every clock gating
check lost the difference::

    clone_1_u_hctrl.u_slot_gate.u_icg/ENA    1444.65  1913.32  -468.67 (VIOLATED)
    u_hctrl.u_slot_gate.u_icg/ENA            1327.08  1718.84  -391.76 (VIOLATED)
    u_sheet_bus.g_entry[2].u_gate.u_icg/ENA  1501.05  1823.95  -322.90 (VIOLATED)
    u_skid.g_queue[1].data[20]$_DFF_P_/D     1606.14  1901.23  -295.09 (VIOLATED)

The skid buffer's data registers are behind their own gates and were clocked about
300 ps before the registers that feed them. The worst paths of the whole run (-579 ps)
came from ``scan_mode``, which the flow leaves free: it was timed as an isp_clk input
into the cfg_clk registers and into the reset synchronisers. Neither path exists in a
sign-off mode, where ``scan_mode`` is held, and the flow's constraints now bound it
like ``scan_en``.

The lane has the same structure on a smaller scale (its gates see the clock 130 to
270 ps before their registers), which is why its stall budget and its own gated
branches also miss.

What the next top run needs
---------------------------

The top's clock gates must sit on the register tree, not on the lanes' early branch.
Either the tree is built without the builder's insertion-delay balancing
(``-no_insertion_delay``) and the lanes' clock pins are brought forward by a tree of
their own, built by script from the lanes' ``max_clock_tree_path``, or the gates are
taken off the tree while it is built and hung on the register tree afterwards. Until
one of these is in, the top's timing is not worth repairing.

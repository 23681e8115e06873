make signoff on the repaired RTL, started (lane-full-l, top-v)
===============================================================

``make -j2 signoff`` was started at commit 4cd3296 in an empty build folder, on the
RTL with the three repairs at the top (output stalls at a line end, latency at frame
starts, one-row frames) and the input set register's late pick. Commit 9d87e97 after it
changed only bench tests, case files and the own check script, not the RTL or the flow.
The run was still going when this record was written.

Lane (lane-full-l)
------------------

The lane's RTL and flow are those of run lane-full-j. Synthesis gave the same netlist,
but the placed database differed, and the routed lane read +9.71 ps on the flow's
extraction against +9.75 ps, with one wire declared in another order in the final
netlist. So the lane repeated lane-full-j closely, not exactly. Its sign-off
(``-j 3``, beside the top's flow) said::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS scl_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

with setup +9.7 ps at SS, hold +7.5 ps at FF and power 34.5 mW (lane-full-j: 34.9 mW).

Top (top-v)
-----------

==========================  =============================================================
stage                       result
==========================  =============================================================
synthesis, floorplan        4 min
global placement            -297.0 ps, TNS -48.1 ns, 525 endpoints (ideal clocks)
placement                   -94.3 ps, TNS -14.8 ns, 241 endpoints, worst
                            ``u_hctrl.position[16]`` to ``u_hctrl.h_lpos[9]`` and the
                            sheet register
==========================  =============================================================

Run top-t's placement, of the RTL before the repairs, read -51.4 ps, and a trial
placement of this RTL before the late pick of commit 1bcfa2a (4 threads) -57.1 ps with
its worst path from ``pix_in_valid`` to the input set register. That path is no longer
among the worst; the horizontal control's position to the slot command now is, 43 ps
worse than in top-t. Whether this comes from the repair of the horizontal control's
frame start (``load_held``) or from placement is not known yet.

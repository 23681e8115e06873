Top rebuilt for one-row frames by make signoff, stopped in the second ECO round (top-t)
=======================================================================================

Run top-t is the first run of ``make -j2 signoff`` as one command, in a fresh clone and
an empty build folder, on the RTL of commit 37a3b0b, whose top starts the next frame
during the older frame's row-end pause. The command was started three times in the same
folder, and each start redid only the stages whose inputs had changed or had not
finished:

- at commit a341c13 (threads pinned by level), stopped once the lane was built, because
  the RTL change was ready; the lane's stages of this start were kept (run
  lane-full-j);
- at commit cbbc0ad (the new RTL, its bench figures recorded), which signed off the
  lane and built the top from synthesis through the first ECO round, stopped early in
  the second round to widen the threshold swap of ``make top-eco5``;
- at commit 6c7e030, which signed off the lane again and stopped with an error in the
  second ECO round's detailed route, so the fifth step, the top's sign-off and the own
  checks did not run.

The lane
--------

Run lane-full-j (lane flow on 8 threads, 30 min) repeated run lane-full-i's figures
exactly, and both sign-off runs of the lane said::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS scl_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

with setup +9.7 ps at SS, hold +7.5 ps at FF, port skew 41.4 ps and the bench's new
latency figure of 13 cycles (recorded with ``signoff run --only bench --record`` at
commit 37a3b0b).

The top
-------

==========================  ==========  ===================================================
stage                       time        result (top-s in brackets)
==========================  ==========  ===================================================
synthesis, floorplan        3 min
placement                   11 min      -51.4 ps with ideal clocks, TNS -6.17 ns
                                        (-43.5 ps, -0.96 ns)
tree and repair             13 min      setup -51.8 ps, TNS -9.9 ns (-68.4 ps, -15.1 ns);
                                        hold -26.2 ps on ``u_input.beat_data`` registers,
                                        "Unable to repair all hold checks" (+10.0 ps)
global route and repair     52 min      no overflow; useful skew 133 buffers at 127
                                        registers; setup -85.7 ps, hold +15.0 ps
                                        (-94.9 ps, +14.9 ps)
detailed route              66 min      30 passes, one M3 spacing violation left
                                        (12 passes, 38 min, none)
fill, final report and GDS  13 min      setup -47.1 ps, TNS -4.12 ns, hold -21.4 ps on the
                                        flow's extraction (-29.9 ps, -1.51 ns, -5.4 ps)
first ECO round             63 min      462 cells changed, 2,995 nets routed again, route
                                        clean; setup -26.8 ps, TNS -2.13 ns, hold -3.7 ps
                                        (-23.2 ps, -0.60 ns)
second ECO round            34 min      433 cells changed, 2,285 nets; stopped in its
                                        third route pass with DRT-1231
==========================  ==========  ===================================================

The worst path after the route ran from the horizontal control's threshold registers
into the look-ahead scheduler's position (``u_hctrl.threshold[2][3]`` to
``u_hctrl.u_lookahead.position[1]``, -47.1 ps), a path that the RTL change did not
touch; the route reads setup 17 ps worse than run top-s's on the same flow.

The second round's route stopped with::

    [ERROR DRT-1231] Pin u_sheet_bus.g_entry\[1\].data\[54\]$_DFF_P_/D does not have access point
    Error: eco_timing.tcl, 331 eco_timing: DRT-1231 named no pin with a routed net: DRT-1231

``flow/scripts/eco_timing.tcl`` catches DRT-1231, clears the wires of the named pin's
net and routes again, but the message that the catch returns holds only the code
``DRT-1231``, not the pin, which the router writes only to the log. So the retry
stops at once. None of the flow logs kept from run top-s shows it firing, so
it may never have worked. The error came
in the route's third pass, not in its pin access step at the start. The next try must
take the pin from the router's log or find pins without access points itself, and move
the cell before routing again.

``make signoff`` therefore exited with status 2 after 34 minutes of its third start.
Run top-s, on the RTL before commit 37a3b0b, stays the last signed-off top.

Commit 64e0f79 reads the pin from the router's output (``utl::teeStringBegin``) and
flips the pin's cell in its row, keeping its footprint, before the next try. The
first round's database was kept: that round's route had no DRT-1231, so the changed
code is not reached there and its result stays the same, and its input stamp was
renewed by hand (``scripts/stamp.sh``) rather than running it again. From there,
``make signoff-top``, ``make checks`` and ``scripts/signoff_verdict.py`` (the steps of
the ``signoff`` target after the lane, whose sign-off had passed twice) were started at
commit 64e0f79. The second round's route stopped in its third pass on the same pin as
before, and this time the retry worked::

    [ERROR DRT-1231] Pin u_sheet_bus.g_entry\[1\].data\[54\]$_DFF_P_/D does not have access point
    eco_timing: u_sheet_bus.g_entry\[1\].data\[54\]$_DFF_P_/D has no access point, u_sheet_bus.g_entry\[1\].data\[54\]$_DFF_P_ flipped from R0
    eco_timing: try 1 stopped with DRT-1231, 1 cells flipped, routing again

The second try then ran in the same OpenROAD session, from the state that the stopped
try had left. It ended with 484 violations on 327 nets after 30 passes, the third try
(those nets' wires cleared) stayed at 484 for another 30, and the round went on to its
final report with them::

    [INFO DRT-0199]   Number of violations = 484.
    eco_timing: violations left on 327 nets after 3 routes

262 of them were metal spacing and 141 shorts, on M1 to M3 (256 on M2), many between
the power rails or the edge via stacks and clock gate output nets or new hold buffers.
The run was stopped there, since the RTL had changed again, so the fifth step, the
top's sign-off and the own checks never ran on it.

The last try's database (``6_1_fill.odb``) was then routed again with no change, in a
new session (``detailed_route`` alone, 8 threads): 484 violations fell to 284 in the
first pass and to 0 in the fourth. So the retries had failed because they ran in the
session of the stopped route. Commit 53ba75c moves the route into
``flow/scripts/eco_route_try.tcl``: a try that stops on DRT-1231 or ends with
violations writes ``eco_route.odb``, and make runs the next try in a new session
(``flow/scripts/eco_route.tcl``). The second round was run again with it from the first
round's database (the round's recipe by hand, since the RTL in that checkout had moved
on):

==========================  ==============================================================
try                         violations by pass
==========================  ==============================================================
1 (ECO session)             3,150, 509, then DRT-1231 on the same pin, cell flipped
2 (new session)             3,126, 506, 423, 14, 4, 0
==========================  ==============================================================

The round's final report then read setup -28.5 ps and TNS -2.52 ns on the flow's
extraction (first round: -26.8 ps, -2.13 ns). Run top-s, on the RTL before commit
37a3b0b, stays the last signed-off top.

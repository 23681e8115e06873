Top rebuilt with the repaired RTL (top-s)
=========================================

Run top-s builds the top from synthesis with ``make NUM_CORES=12 top-eco3`` at commit
bf397c4, the RTL with the five repairs of the row sequencer, the commit crossing, the
input stage and the horizontal side, on the views of run lane-full-i. The build folder
was empty, so every stage ran. ``signoff run signoff/feshie_scl.toml -j 12`` then
judged the threshold swap's database.

Flow
----

==========================  ==========  ===================================================
stage                       time        result
==========================  ==========  ===================================================
synthesis, floorplan        2 min       28,158 cells
placement                   7 min       -43.5 ps with ideal clocks (hctrl position to
                                        ``below[5]``), TNS -0.96 ns
tree and repair             13 min      setup -68.4 ps, TNS -15.1 ns, hold +10.0 ps,
                                        3,701 hold buffers (top-r: -79.5 ps, 3,282)
global route and repair     30 min      no overflow; useful skew 54 buffers at 50
                                        registers; setup -94.9 ps, TNS -24.2 ns, hold
                                        +14.9 ps (top-r: -66.2 ps, -12.0 ns)
detailed route              38 min      12 passes (13,879, 3,084, 2,392, 135, 22, 12, 12,
                                        3, 2, 2, 2, 0)
fill, final report and GDS  7 min       setup -29.9 ps, TNS -1.51 ns, hold -5.4 ps at FF
                                        (``pix_in_data[111]``), flow's extraction
first ECO round             36 min      223 cells resized (149 to a faster threshold),
                                        135 hold buffers; setup -23.2 ps, TNS -0.60 ns
second ECO round            34 min      114 resized, 3 hold buffers; setup -10.8 ps, TNS
                                        -0.12 ns, hold +7.0 ps
threshold swap              8 min       194 cells to super-low; setup -6.7 ps, TNS
                                        -0.05 ns, hold +9.3 ps
==========================  ==========  ===================================================

The global route stage read the input ports' cones 30 ps worse than run top-r did: the
worst paths ran from ``pix_in_valid`` and ``pix_in_sof`` at the west pins, 270 um
away, into the input set (132 registers loaded at a frame start), the input row count
and the look-ahead scheduler, and from ``pix_out_ready`` into the skid buffer. The
input set's D pin now comes from the commit crossing's copy on ``isp_clk``
(``u_cdc.offered_set``), so it has hold to keep, and the useful skew step of the route
stage found only about 15 ps of room before it. The ECO rounds closed most of it.

Sign-off after the threshold swap
---------------------------------

``signoff run signoff/feshie_scl.toml -j 12`` at commit e110ea9's tree, 32 minutes
(drc alone 31)::

    FAIL  slack        35 of 36 items passed, 95 s
            fail setup/func/SS: -0.011503 ns (at least 0), pix_in_sof to u_input.in_set[66]$_SDFFCE_PN0P_/D; 16 of 10974 endpoints miss, by 0.1141 ns in all
    FAIL  clocks       15 of 16 items passed, 390 s
            fail port_skew/func/SS/isp_clk: 0.046985 ns (at most 0.04545), u_hctrl.h_csel[6]$_DFF_P_/CLK at 0.8567, mean 0.8098; 1 of 1042 port registers over
    FAIL  record       11 of 17 items passed, 0 s
    SIGNOFF FAIL feshie_scl (not signed off): 27 passed; failed: slack, clocks, record; not applicable: frozen, antenna, rebuilt, faults

Record failed on the figures that the repaired RTL moves: 28,158 synthesised cells
(27,288 in run top-r, the set's copy on ``isp_clk`` and the horizontal side's own copy
of the frame's sizes), 22,932 timed endpoints, 997 excepted endpoints, 5,842.6 um2 of
cells, the bench latency of 15 cycles, and the setup slack.

=====================  ==================  ==================
figure                 top-r (swap)        top-s (swap)
=====================  ==================  ==================
setup SS / TT / FF     +10.1 / +122.4 /    -11.5 / +97.9 /
                       +177.7 ps           +154.5 ps
hold FF / SS / TT      +10.7 / +22.1 /     +9.8 / +24.1 /
                       +16.4 ps            +17.1 ps
clock pin slew (TT)    59.9 ps             50.6 ps
port skew              42.7 ps             47.0 ps
IR drop                1.92%               1.92%
power                  299.6 mW            299.4 mW
placed cells           41,350              42,406
wire                   776,005 um          787,951 um
=====================  ==================  ==================

The 16 setup misses all start at ``pix_in_sof``, whose pin drives two hold buffers
(``hold33888`` and ``hold33298``, 40 ps at SS) that the tree stage's hold repair put
there for the stage 1 flag register ``u_input.beat_sof``, before design repair
buffered the pin's 270 um wire; every setup path from the pin goes through them. The
port skew miss is the slot register ``u_hctrl.h_csel[6]``, 122 um from its leaf, behind
a BUFx8 clock repeater; the flow's own session, which measures the mean with both
corners loaded, reads it under 30 ps from the mean, so the flow's checks did not see
it. The rest passed: bench 16 of 16, gate-level 24 of 24, coverage, mutants, crossings
(9 of 9, with the coefficient data and the commit set's copy as qualified), LVS,
routing, the rule deck (36 windows), IR drop and power.

Own checks on the same database (``make checks`` with ``TOP_RESULTS`` pointing at a
copy of it, 12 min)::

    FLAT func  SS  WNS   -11.5 ps  TNS    -114.1 ps  worst setup   -11.5 ps  worst hold    23.0 ps  unannotated 0 (bound 10)  FAIL (negative slack)
    FLAT func  FF  WNS     0.0 ps  TNS       0.0 ps  worst setup   154.5 ps  worst hold     7.5 ps  unannotated 0 (bound 10)  PASS
    Own checks: utilisation PASS, channels PASS, slvt PASS, ir_sum PASS, flat_timing FAIL,
    scan_lane PASS, scan_top PASS, xprop PASS, frame_time_edge FAIL

The flat miss is sign-off's own (the same 16 paths); run top-r's flat miss from lane 6
to ``scan_out[12]`` is gone. ``frame_time_edge`` fails as the plan says it must.

Fourth step, not kept
---------------------

``make NUM_CORES=12 top-eco4`` at commit 1418dff started from the swap's database.
``flow/scripts/eco_port_hold.tcl`` took the hold buffers off ``pix_in_sof`` (2),
``pix_in_eol`` (3) and ``pix_out_ready`` (1), gave ``h_csel[6]``'s clock repeater
(``clock_repeater_4``, BUFx8) its super-low twin, and read setup +10.2 ps and hold
-8.8 ps before extraction. Its detailed route, started on the swap's database, found 164
metal spacing violations on M1 and M2 beside clock gates (``u_sheet_bus`` entry gates,
``u_regs`` register gates), which the second round's last pass had not reported; they
did not go down in three passes of 10 to 15 minutes, so the step was stopped and run
again with one pass. The timing round after it (margins 10 ps) then read setup +10.2 ps
and hold -8.2 ps, changed 25 cells and routed 119 nets; its route cleared the spacing
violations in its third pass and left one on M3 (``net25170`` against VSS at x = 660.6
um). But its hold repair put a buffer at the ``pix_in_sof`` pin again and another
after the first repeater (BUFx2 driving the 270 um wire, 42.5 ps), and the final report
read::

    worst slack max -51.08   (pix_in_sof to u_input.in_set[66])
    tns max -5216.47

The second swap took it to -37.4 ps. The step was stopped before its GDS and the swap's
database was put back; the Makefile keeps ``top-eco4`` out of the sign-off chain. The
hold repair of OpenROAD's resizer buffers a net near its driver when the loads that
need hold lie behind a shared repeater, so a next try should put the delay in front of
``u_input.beat_sof`` and the other flag registers by hand, and start the route from the
second round's database rather than the swap's.

Fifth step, kept
----------------

``make NUM_CORES=12 top-eco5`` at commit 8470a70 started from the second round's
database. ``flow/scripts/eco_port_delay.tcl`` took the two hold buffers off
``pix_in_sof``, put four BUFx2 in front of ``u_input.beat_sof/D`` (hold +15.8 ps before
extraction), gave ``h_csel[6]``'s clock repeater its super-low twin, legalised the new
cells with every other cell locked and routed six nets. The router again found 163
spacing violations in its first pass and cleared them in its fourth (25 min). The
final report read setup -5.0 ps (``pix_out_ready`` to ``u_skid.head[112]``), and the
threshold swap (173 cells) took it to +7.1 ps, hold +9.3 ps, on the flow's extraction.

``signoff run signoff/feshie_scl.toml -j 14 --record`` (the first try was ended by the
kernel's out-of-memory killer, with the own checks running beside it)::

    SIGNOFF PASS feshie_scl

=====================  ==================  ==================
figure                 after the swap      after the fifth step
=====================  ==================  ==================
setup SS / TT / FF     -11.5 / +97.9 /     +2.1 / +110.4 /
                       +154.5 ps           +163.6 ps
hold FF / SS / TT      +9.8 / +24.1 /      +9.7 / +24.0 /
                       +17.1 ps            +17.1 ps
port skew              47.0 ps             42.5 ps
clock pin slew (TT)    50.6 ps             50.6 ps
IR drop                1.92%               1.92%
power                  299.4 mW            299.4 mW
placed cells           42,406              42,408
wire                   787,951 um          787,949 um
=====================  ==================  ==================

Own checks on the same database and lane-full-i: flat timing PASS in both modes at SS
and FF (func SS setup +2.1 ps, hold +7.5 ps at FF), channels, SLVT share (top 10.8%)
and the top's scan shift pass; ``frame_time_edge`` fails as before.

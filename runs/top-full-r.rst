Top with the RAW stages' stale placement buffers taken out (top-r)
===================================================================

Run top-r builds the top from placement with ``make NUM_CORES=12 top-final`` at commit
a98f1e0 (synthesis and floorplan as in run top-q, whose inputs did not change), on the
lane views of run top-q, then runs ``make NUM_CORES=8 top-eco`` at commit a98f1e0 and
``make NUM_CORES=8 top-eco2`` at commit 3ef8223.
It answers run top-q's RAW port paths, its clock pin slew and its flat shift-mode hold.

Causes and changes
------------------

Run top-q's RAW input paths missed setup by 50.6 ps at SS with the first stage 142 um
from its pins. Its routed database showed why: the path from ``raw_in_data[114]`` at
x = 0 ran through buffers at x = 76, 152, 229 and 383 um and came back through three
more at 347, 282 and 218 um to its register at x = 150 um (393 ps at SS). The buffers up
to x = 383 um were already in the globally placed database (``3_3_place_gp.odb``):
timing-driven global placement keeps the buffers of its own repair, and it had placed
them while both RAW stages stood near the centre. ``top_raw_place.tcl`` then moved the
stages to 0.2 and 0.8 of the width and left the buffers where they were, and design
repair only added the way back. The output inverters behind the second stage's QN
pins stood in the middle in the same way, 150 um from their registers, which also gave
run top-q's data pins over the slew limit (``_26530_/A`` and ten more, all on RAW
nets). The run records of top-p and top-q put the miss down to the clock derates and an
early leaf; those are about 121 ps of the period, but the detour was the cause.

``top_raw_place.tcl`` now takes out, after the move, every buffer on the nets into a
stage register's D pin and after its output, except the port buffers, moves the
inverters after a stage register's output onto the register, and moves a gate that
alone drives a stage register's D pin onto the register with the single-load buffers
in front of it taken out. Design repair, the next step, buffers the nets again along
their new routes. The first try of this run (stopped after its tree stage) had left
``u_raw.valid_a``'s AND gate at x = 365 um, 220 um from its register (-93.3 ps after
the tree stage); the gate rule came from that. The first version also took out the
port buffers, which sign-off wants at every switching port, and was stopped after
placement. ``remove_buffers`` reports a count that includes global placement's own
removals (it said 21,239 for 2,339 named), so the stage now counts cells itself and
stops if more go than were named.

On a copy of run top-q's globally placed database, with ideal clocks at SS and
placement estimates: raw_in setup from -119.3 to +356.7 ps, raw_out from -421.6 to
+217.0 ps, between the stages from -70.2 to +428.5 ps.

The ECO gained two steps (commit 4eace3e). A clock net whose register clock pins read
more than 63 ps of slew at SS takes the next buffer size up, or, with the largest
driver already, gets a copy of its driver for the half of its loads further from it:
run top-q's two pins at 72.3 ps at TT (limit 60) read 77.2 ps at SS on the flow's
extraction, on a BUFx24 leaf behind the slot clock gate. And the lanes' scan inputs
(``scan_in[0]`` to ``scan_in[15]``) get 20 ps less minimum input delay in the ECO
session only, since flat timing read hold into lane 2's chain 18.6 ps worse than
sign-off through the lane's Liberty view.

Stages
------

==========================  ==========  ===================================================
stage                       time        result
==========================  ==========  ===================================================
placement                   8 min       RAW stages moved into 134.4 to 150.4 um and 561.5
                                        to 577.5 um; 1,767 buffers taken out, 578
                                        inverters and 1 gate moved onto their registers;
                                        -132.8 ps with ideal clocks (hctrl paths)
tree and repair             15 min      46 leaves moved or drawn back, 17 clock drivers
                                        sized up; setup -79.5 ps, hold +9.7 ps, 3,282
                                        hold buffers (top-q: -100.5 ps, 1,750)
global route                36 min      no overflow, 0 guides on M8; design repair 468
                                        buffers in 413 nets; setup -66.2 ps, TNS -12.0
                                        ns, hold +15.0 ps (top-q: -78.3 ps, -24.4 ns)
detailed route              47 min      12 passes (13,704, 3,073, 2,545, 180, 35, 17,
                                        15, 15, 7, 1, 1, 0), no violation left
fill, final report and GDS  9 min       setup -20.9 ps, TNS -0.44 ns, hold -14.4 ps at
                                        FF (``raw_in_data[196]``), flow's extraction
==========================  ==========  ===================================================

The hold buffers of the tree stage went up by about 1,500 against run top-q: the RAW
input paths are now short, and against the port's reference arrival, which is late by
the derates on about 1 ns of insertion at the fast corner as well, each needs about
110 ps of delay for hold. Their setup had 126 ps to spare after the tree stage (run
top-q: -103.2 ps on ``u_raw.data_a[104]``).

First ECO round
---------------

``make NUM_CORES=8 top-eco`` at commit a98f1e0, 62 minutes with the final report and
GDS. Its own extracted timing::

    eco_timing: before
    worst slack max -40.18
    worst slack min -11.20
    eco_timing: clkbuf_4_6__f_u_input.beat_clk gives 64.6 ps at a register clock pin, sized to BUFx16f_ASAP7_75t_L
    eco_timing: clknet_4_4__leaf_u_hctrl.slot_clk split, 4 of 7 loads onto eco_clock_split_1 at (268.5, 148.6) um
    [INFO RSZ-0051] Resized 97 instances: 41 up, 0 up match, 0 down, 56 VT
    [INFO RSZ-0032] Inserted 209 hold buffers.
    eco_timing: 274 cells changed, 786 with their neighbours, 1724 nets to route again

Its route went from 589 violations after the first pass to none in 8 passes; the final
report read setup -7.68 ps and TNS -42.7 ps at SS, hold +10.5 ps. ``signoff run
signoff/feshie_scl.toml -j 14 --record`` at commit 4fbb749, 36 minutes::

    SIGNOFF FAIL feshie_scl (not signed off): 28 passed; failed: slack; not applicable:
    frozen, antenna, rebuilt, faults, record
    FAIL  slack        32 of 36 items passed, 138 s
      fail output_setup/func/SS: -0.000234 ns (at least 0), u_lane6/scan_out[0] to scan_out[12]; 1 of 473 endpoints miss
      fail setup/func/SS: -0.007678 ns (at least 0), u_hctrl.position[17]$_SDFF_PN0_/QN to u_hctrl.h_lpos[9]$_DFF_P_/D; 2 of 10506 endpoints miss
      fail hold/func/FF: -0.003069 ns (at least 0), raw_in_data[160] to u_raw.data_a[160]$_DFF_P_/D; 17 of 10430 endpoints miss
      fail hold/shift/FF: -0.003069 ns (at least 0), raw_in_data[160] to u_raw.data_a[160]$_DFF_P_/D; 17 of 10448 endpoints miss

The figures it wrote to ``runs/signoff.csv`` were not kept, since the run failed.

==========================  ==============================  ===============================
check                       top-q after its ECO             top-r after one ECO round
==========================  ==============================  ===============================
setup, func SS              -50.6 ps, 38 endpoints          -7.7 ps, 2 endpoints (hctrl)
setup, func TT / FF         +36.0 / +84.2 ps                +121.5 / +178.4 ps
output setup, func SS       -7.9 ps, 12 RAW outputs         -0.2 ps, ``scan_out[12]``
hold, SS / TT / FF          +12.3 / +9.4 / +5.9 ps          +21.2 / +5.4 / -3.1 ps (17 RAW
                                                            inputs at FF)
clock pin slew, TT          72.3 ps, 2 pins (60)            59.9 ps
port skew                   passed                          42.5 ps (45.45)
data pin slew, fanout       250.3 ps, 11 pins; 33 (32)      met
routing / LVS / DRC         clean                           clean
IR drop                     1.92% / 1.87%                   1.92% (worst rail)
power                       306.4 mW                        299.5 mW
wire                        958,621 um                      775,551 um
cell area, cells            6,017 um2, 42,020               5,679 um2, 41,153
==========================  ==============================  ===============================

The flow's extraction read the setup miss exactly as sign-off did (-7.68 ps), but hold
on the RAW inputs 13.5 ps better: sign-off, one corner a session, reads them at FF
against the reference register it picks at that corner (``u_sheet_bus.g_entry[0]``
here). The second round repairs setup to a 10 ps margin and gives ``raw_in_*`` 15 ps
more hold margin in its session.

Second ECO round
----------------

``make NUM_CORES=8 top-eco2`` at commit 3ef8223 starts from the first round's final
database (``6_final_eco1``), 58 minutes with the final report and GDS. Before it, the
stamp of the first round was written again by hand (``scripts/stamp.sh``), since the
edit that added ``ECO_START`` and ``ECO_RAW_IN_HOLD`` to ``eco_timing.tcl`` leaves the
first round's work unchanged and its database was kept. Its own extracted timing::

    eco_timing: minimum input delay of raw_in_* lowered by 15 ps
    eco_timing: before
    worst slack max -7.68
    worst slack min -4.11
    [INFO RSZ-0051] Resized 157 instances: 37 up, 0 up match, 0 down, 120 VT
    [INFO RSZ-0032] Inserted 197 hold buffers.
    eco_timing: 329 cells changed, 864 with their neighbours, 1430 nets to route again

Its repair ended 4.6 ps short of the 10 ps margin on ``u_skid.head[122]``; the route
went from 1,268 violations to none in 6 passes. The final report read setup -3.8 ps
and TNS -24.0 ps at SS on ``pix_out_ready`` to ``u_skid.head[122]``. ``signoff run
signoff/feshie_scl.toml -j 14`` at commit 04f6177, 29 minutes::

    SIGNOFF OPEN feshie_scl (not signed off): 28 passed; open: slack, record; not
    applicable: frozen, antenna, rebuilt, faults
    OPEN  slack        35 of 36 items passed, 116 s
      fail output_setup/func/SS: -0.000895 ns (at least 0), u_lane6/scan_out[0] to scan_out[12]; 1 of 473 endpoints miss

Setup passes at every corner (+122.4 ps at TT, +177.7 ps at FF), the flow's -3.8 ps
path included, and hold passes (+10.7 ps at FF, +22.1 ps at SS, +16.4 ps at TT); clock
pin slew 59.9 ps at TT, port skew 42.7 ps, IR drop 1.92%, power 299.6 mW, wire
776,005 um, 41,350 cells with 5,695 um2 of cell area. Record is open because no top
run is recorded (pending row). On this database the own checks gave channels 7.96 to
8.01 um, SLVT share 11.3% at the top (8.5% in the lane) and the top's scan shift
simulation PASS; flat timing, the summed IR drop and the four-state reset check were
not run.

Threshold swap
--------------

``make NUM_CORES=8 top-eco3`` at commit 9d26b0c swaps low-threshold cells on the paths
within 10 ps of missing setup, and within 25 ps at an output, to their super-low twins
on the second round's database, with no new routing (the twins share footprint and
pins). The margin at the outputs is wider because sign-off's reference arrival at SS is
not the flow's: it read ``scan_out[12]`` at -0.9 ps where the flow read +18.0 ps, with
the same arrival (1,391.4 ps). A trial of the script on the second round's database
swapped 15 cells, two of them on that path, and read ``scan_out[12]`` at +34.2 ps and
hold +10.2 ps. Its own log::

    eco_vt_swap: round 1, 187 cells on paths within 10 ps, or 25 ps at an output; 15 swapped
    eco_vt_swap: round 2, 158 cells on paths within 10 ps, or 25 ps at an output; 0 swapped
    worst slack max -3.82
    worst slack min 10.15
    scan_out[12] (output)                1409.38 1375.14   34.24 (MET)

The stage took 14 minutes with the final report and GDS. ``signoff run
signoff/feshie_scl.toml -j 14 --record`` at commit 854579b, with the top's slack and
record rows out of the pending list, 29 minutes::

    SIGNOFF PASS feshie_scl: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    figures: ... cell_area_um2=5695 wire_length_um=7.7601e+05 power_mw=299.59 period_ns=0.909
    setup_slack_ns=0.010108 hold_slack_ns=0.01073

Setup +10.1 ps at SS, +122.4 ps at TT, +177.7 ps at FF; hold +10.7 ps at FF, +22.1 ps
at SS, +16.4 ps at TT; clock pin slew 59.9 ps at TT (60), port skew 42.7 ps (45.45), IR
drop 1.92%, power 299.6 mW, wire 776,005 um, 41,350 cells, 5,695 um2 of cell area. The
figures went to ``runs/signoff.csv`` (the top's first recorded run).

Own checks on this database: flat timing (``scripts/flat_timing.sh -j 2`` on this
sign-off's folder) fails on one path::

    FLAT func  SS  WNS   -13.9 ps  TNS     -13.9 ps  worst setup   -13.9 ps  worst hold    22.1 ps  FAIL (negative slack)
    FLAT func  FF  WNS     0.0 ps  TNS       0.0 ps  worst setup   177.7 ps  worst hold     6.0 ps  PASS
    FLAT shift SS  WNS     0.0 ps  TNS       0.0 ps  worst setup  5292.3 ps  worst hold    22.1 ps  PASS
    FLAT shift FF  WNS     0.0 ps  TNS       0.0 ps  worst setup  5550.3 ps  worst hold     6.0 ps  PASS

The miss runs from ``u_lane6/u_coef_store.vcoef_luma[37]`` inside lane 6 to
``scan_out[12]`` in the functional mode, the path that sign-off, through the lane's
Liberty view, read at -0.9 ps before the swap and as met after it. The shift-mode hold
miss of run top-q into lane 2 is gone (+22.1 ps at SS). The summed IR drop passes
(``scripts/checks/ir_sum.py``: 2.336% on VDD, 2.191% on VSS, limit 3%).

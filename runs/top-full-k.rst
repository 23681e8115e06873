Top rebuilt with the RAW and skid changes (top-k)
=================================================

Run top-k builds the top from an empty build folder, after the lane of run lane-full-g,
with ``make top-final`` at 8 threads on commit f0b5e35 (RTL of commit 2160b5a).
Against run top-j it changes:

- RTL: the RAW pass-through's first stage loads every cycle without a clock gate
  (commit ead349e), and the output skid buffer is a ring, so that ``pix_out_ready``
  reaches only the output register's load enable, the read pointer and the count
  (commit 2160b5a). Both come from run top-j's worst paths.
- Flow: the top is floorplanned and placed with the routed lane's views (the LEF that
  sign-off compares with), hold is repaired again after global routing with the tree
  stage's 10 ps margin (``post_grt.tcl``), and the detailed router's two iterations
  are a committed setting.

Stages
------

==========================  ==========  ===================================================
stage                       time        result
==========================  ==========  ===================================================
synthesis                   1 min       placed lane views' Liberty; 64,772 um2 with lanes
floorplan and placement     7 min       WNS -78.9 ps, TNS -1.83 ns, 65 endpoints (ideal
                                        clocks, ``timing_3_place.rpt``)
tree with repair            42 min      before repair WNS -236.7 ps, hold -154.2 ps;
                                        8,307 hold buffers (38 min); after repair WNS
                                        -143.5 ps, TNS -6.25 ns, hold +7.5 ps
global route with hooks     28 min      no overflow (M2 31% used, M3 to M7 under 14%);
                                        289 output buffers, 387 repair buffers, then
                                        892 hold buffers for 903 endpoints; hold +8.6 ps,
                                        WNS -202.3 ps with routed-wire estimates
detailed route              36 min      2,146 violations after the second iteration,
                                        22.6 GB
finish, report and GDS      8 min       ``6_final.gds``
==========================  ==========  ===================================================

``make top-final`` took 112 min on 8 threads.

The placed top's worst paths are now the horizontal control's position logic
(``u_hctrl.position`` to ``h_cpos`` and ``h_lpos``, -78.9 ps); the RAW and skid paths
that led run top-j are gone from the list. After global routing, with placement
estimates on the routed database, the worst setup endpoints are:

- ``u_lane7/scan_in[0]`` (-177 ps) and the other lanes' scan inputs (-128 to -75 ps):
  the scan-in nets that feed the lanes carry hold buffers, and the lane's timing
  view checks their setup at the full clock;
- clock gate enables: ``u_sheet_bus.u_sheet_gate`` (-134 ps), the sheet bus entry gates
  (-105 to -118 ps), ``u_input.u_set_gate`` and ``u_row_seq.u_in_row_gate`` (-119 ps);
- row sequencer and look-ahead state (``u_row_seq.kind``, ``wr_valid``,
  ``u_hctrl.u_lookahead.outstanding``, -90 to -121 ps);
- ``raw_out_data`` outputs (-67 to -92 ps).

These were read in a scratch session that loaded ``5_1_grt.odb`` with the sign-off
constraints of the flow (no mode's case analysis), so scan paths are timed at the
functional clock there.

Sign-off
--------

``signoff run signoff/feshie_scl.toml -j 8`` with every check but ``drc`` and ``lvs``
(16.5 min)::

    SIGNOFF FAIL feshie_scl (not signed off): 22 passed; failed: macros, routing, slack,
    clocks, electrical, record; not applicable: frozen, antenna, rebuilt, faults;
    not run: drc, lvs

==================================  =================  =================================
check                               top-j              top-k (limit)
==================================  =================  =================================
setup, func SS                      -194.3 ps, 493     -130.7 ps, 108 of 10,544
                                    endpoints          endpoints, 2.65 ns in all
output setup, func SS               -34.8 ps           -61.7 ps, 37 ``raw_out_data``
hold, FF / SS / TT                  -21.7 / -7.3 /     -17.0 / -10.4 / -7.7 ps
                                    -11.6 ps
data pin slew, SS                   16 pins, 221 ps    3 pins, 308.7 ps (200)
clock pin slew, TT                  142.9 ps, 21 pins  99.0 ps, 22 pins (60)
port skew, SS                       65.6 ps            67.6 ps, 128 of 910 (45.45)
router violations                   1,680              1,778, 197 shorts
crossings                           419 unlisted       pass (8 of 8)
macros                              12 differences     12 differences
wire                                748,091 um         751,834 um (394,769 on M2)
placed cells                        44,514             45,372, 5,728.5 um2
synthesised cells                   25,929             25,833
power, workload at TT               295.19 mW          295.87 mW (279.39 mW in macros)
IR drop, worst rail                 1.92%              1.92% (13.4 mV; 2%)
==================================  =================  =================================

Passed: lock, design, bench (16 of 16), coverage, mutants, gate-level simulation (24
of 24), size, equivalence, rtl, structure, crossings, placement, grid, power, ir,
corners, parasitics, sdc, constrained, exceptions, levels (all levels 185,234 cells)
and goals. ``record`` fails because no top run is recorded yet.

The second part (``--only drc,lvs``, ``-j 5``, its own output folder, 46.5 min)::

    SIGNOFF FAIL feshie_scl (not signed off): 0 passed; failed: drc, lvs

The rule deck ran on 346 of the die's 1,728 windows. It found 59,626 V6 spacing errors
(45 nm) in the spine's grid stacks from the M2 rails to the M7 straps, whose cut arrays
had the default pitch (commit bc00d87 gives them 78 nm, as the lanes' M6 to M7
connection has), and 29 M4 and V4 errors where the router left violations. LVS traced
98 shorts, from the router's unfinished violations; ASAP7 has no LVS deck, so the
command traced the GDS's metal to the cells' pins and extracted no devices.

Own checks on this run (``make checks`` not run whole; each script run alone):

==========================  ===============================================================
check                       result
==========================  ===============================================================
channels                    PASS, 7.96 to 8.01 um between lanes, limit 12 um
SLVT share                  PASS, top 8.3% (3,786 of 45,372 cells), lane 8.5%
summed IR drop              PASS, VDD 0.419 + 1.917 = 2.34%, VSS 0.326 + 1.866 = 2.19%
                            (limit 3%)
scan shift, top             PASS, 19 chains on the final netlists
flat timing                 FAIL: setup -130.7 ps at SS (func), hold -17.0 ps at FF and
                            -10.4 ps at SS in both modes; lane boundary hold -6.0 ps at
                            FF (against the lane's 6 ps margin), boundary skew up to
                            187.6 ps at SS (5 min 22 s, 4 sessions)
==========================  ===============================================================

Causes and next changes
-----------------------

- The worst setup path runs from ``pix_out_ready`` to a clock gate ``_43453_`` whose
  enable is the skid buffer's ``take``. The RTL loads the output register through a
  mux, but the synthesis script's ``clockgate`` pass made a gate of that enable group,
  as it did for 15 more groups at the top. Commit fd2d8c2 turns the pass off at the top
  (38 gates of its RTL remain).
- The lane's LEF in the top's database came from the placed lane's views at synthesis,
  because synthesis writes the first database and the later stages read it; the
  Makefile's change for this run (floorplan with the routed views) therefore did not
  reach the LEF. Commit fd2d8c2 synthesises the top with the routed lane's views.
- The RTL gates' enables (sheet bus entries and present, input stage set, row
  sequencer input row) miss by 105 to 134 ps at the tree stage, for the cause given
  in run top-j's record: each gate's clock pin leads its registers by its subtree.
- ``u_hctrl.u_pipe_gate`` drives its subtree's first buffer over a long wire from an
  ICGx1 (308.7 ps of slew), and the registers behind it see 99 ps of clock slew at TT.
- Router violations cluster around the spine centre (x = 290 to 440 um), where the
  global router put 31% of M2's capacity to use against at most 14% on M3 to M7; a
  lower M2 capacity for the global router and lower placement density at the centre
  are the next changes to judge at global routing.

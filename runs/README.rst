Runs
====

One row a run that decided something. Figures are at the slow corner (SS, 0.63 V,
100 C) with 25 ps setup uncertainty and 5% derates. For a run that stopped at placement
they come from the flow's own report of the placed database (``timing_3_place.rpt``,
ideal clocks); for a run with a clock tree, from the flow's log after repair; for a
routed run, from ``signoff run`` with extracted parasitics, and hold is then the worst
of every mode and corner. What was not measured reads "not run". Area is
standard-cell area without filler, decap and taps. Each run has a record beside this
table.

.. list-table::
   :header-rows: 1
   :widths: 14 10 14 9 9 9 8 8 8 11

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - cells
     - area (um2)
   * - lane-t5-a
     - scl_lane
     - placement
     - -58.6
     - -518.5
     - not run
     - not run
     - not run
     - 19,716
     - not kept
   * - lane-t5-b
     - scl_lane
     - placement
     - -41.8
     - -340.3
     - not run
     - not run
     - not run
     - 19,716
     - 2,672
   * - lane-t6-a
     - scl_lane
     - placement
     - -35.4
     - -185.5
     - not run
     - not run
     - not run
     - 21,085
     - not kept
   * - lane-t6-b
     - scl_lane
     - placement
     - -15.2
     - -26.0
     - not run
     - not run
     - not run
     - 21,085
     - 2,779
   * - top-a
     - feshie_scl
     - placement
     - -390.8
     - -570,221
     - not run
     - not run
     - not run
     - 21,008
     - not kept
   * - top-b
     - feshie_scl
     - placement
     - -287.2
     - -30,981
     - not run
     - not run
     - not run
     - not kept
     - not kept
   * - top-c
     - feshie_scl
     - placement
     - -252.9
     - -21,024
     - not run
     - not run
     - not run
     - 22,832
     - not kept
   * - top-d
     - feshie_scl
     - placement
     - -17.6
     - -119.8
     - not run
     - not run
     - not run
     - 25,972
     - not kept
   * - lane-full-a
     - scl_lane
     - detailed route, stopped at the final report
     - -15.0
     - -15.0
     - +2.1
     - 0
     - 0
     - 24,715
     - 2,999
   * - lane-full-b
     - scl_lane
     - detailed route, stopped (DRT-0255)
     - not run
     - not run
     - not run
     - 0
     - not run
     - not kept
     - not kept
   * - lane-full-c
     - scl_lane
     - GDS and ``signoff run``
     - -30.2
     - -200.1
     - +2.2
     - 0
     - 0
     - 24,919
     - 3,019
   * - lane-full-f
     - scl_lane
     - GDS and ``signoff run``, SIGNOFF PASS
     - +9.7
     - 0
     - +7.5
     - 0
     - 0
     - 24,782
     - 3,017
   * - lane-full-g
     - scl_lane
     - GDS and ``signoff run``, SIGNOFF PASS (rebuilt from an empty folder)
     - +9.7
     - 0
     - +7.5
     - 0
     - 0
     - 24,782
     - 3,017
   * - lane-full-h
     - scl_lane
     - GDS and ``signoff run``, SIGNOFF PASS (rebuilt on a slower machine)
     - +9.7
     - 0
     - +7.5
     - 0
     - 0
     - 24,782
     - 3,017
   * - lane-full-i
     - scl_lane
     - GDS and ``signoff run``, SIGNOFF PASS (rebuilt for the top's repairs)
     - +9.7
     - 0
     - +7.5
     - 0
     - 0
     - 24,782
     - 3,017
   * - lane-full-j
     - scl_lane
     - GDS and ``signoff run`` in ``make signoff``, SIGNOFF PASS (repeats lane-full-i)
     - +9.7
     - 0
     - +7.5
     - 0
     - 0
     - 24,782
     - 3,017
   * - top-e
     - feshie_scl
     - global route, stopped (30 overflows)
     - -525.2
     - -220,079
     - +9.9
     - 30
     - not run
     - not kept
     - not kept
   * - top-f
     - feshie_scl
     - global route, stopped (33 overflows)
     - -155.4
     - -37,618.5
     - -48.7
     - 33
     - not run
     - not kept
     - not kept
   * - top-g
     - feshie_scl
     - clock tree, stopped (RSZ-0060 in hold repair)
     - -255.6
     - -14,158
     - -236.1
     - not run
     - not run
     - not kept
     - not kept
   * - top-h
     - feshie_scl
     - clock tree, stopped (RSZ-0060 in hold repair)
     - -215.4
     - -9,009
     - -35.5
     - not run
     - not run
     - not kept
     - not kept
   * - top-i
     - feshie_scl
     - global route, stopped (65 overflows)
     - -211.1
     - -45,895.4
     - +9.7
     - 65
     - not run
     - not kept
     - not kept
   * - top-j
     - feshie_scl
     - GDS and ``signoff run`` (drc and lvs not read)
     - -194.3
     - -42,930
     - -21.7
     - 0
     - 1,680 router violations
     - 44,514
     - 5,655
   * - top-k
     - feshie_scl
     - GDS and ``signoff run`` (rebuilt from an empty folder)
     - -130.7
     - -2,654
     - -17.0
     - 0
     - 1,778 router violations
     - 45,372
     - 5,729
   * - top-l
     - feshie_scl
     - global route, stopped (11 overflows at the north edge)
     - -110.8
     - -16,755
     - +3.6
     - 11
     - not run
     - 27,296
     - not kept
   * - top-m
     - feshie_scl
     - routed, GDS, sign-off (tree of top-l)
     - -117.8
     - -18,280
     - -65.5
     - 0
     - 18 router violations (M6 shorts); rule deck 0 in 346 of 1,728 windows
     - 46,812
     - 5,867
   * - lane-n
     - scl_lane
     - tree (trial of the late target, stopped in detailed routing)
     - -52.3
     - -267
     - +11.2
     - not run
     - not run
     - 21,452
     - not kept
   * - top-tree-m
     - feshie_scl
     - global route (trial of the tree, placement of top-l)
     - -80.5
     - -8,396
     - +9.8
     - 0
     - not run
     - 27,296
     - not kept
   * - top-n
     - feshie_scl
     - routed, GDS, sign-off
     - -93.5
     - -12,370
     - -18.4
     - 0
     - 0 router violations; rule deck clean
     - 27,288
     - 5,384
   * - top-o
     - feshie_scl
     - routed, GDS, sign-off
     - -42.3
     - -2,124
     - -18.7
     - 0
     - 0 router violations; rule deck clean
     - 27,288
     - 5,436
   * - top-p
     - feshie_scl
     - routed, GDS, sign-off before the ECO
     - -51.1
     - -1,542
     - -16.3
     - 0
     - 20 violations on cfg_addr[5]; LVS short; rule deck clean
     - 27,288
     - 5,710
   * - top-q
     - feshie_scl
     - routed, GDS, ECO, sign-off
     - -50.6
     - -706
     - +5.9
     - 0
     - 0 router violations; LVS clean; rule deck clean
     - 27,288
     - 6,017
   * - top-r
     - feshie_scl
     - routed, GDS, two ECO rounds and a threshold swap, signed off (SIGNOFF PASS)
     - +10.1
     - 0
     - +10.7
     - 0
     - 0 router violations; LVS clean; rule deck clean
     - 27,288
     - 5,695
   * - top-s
     - feshie_scl
     - routed, GDS, two ECO rounds, a threshold swap and the hold delay moved off the pix_in_sof pin, SIGNOFF PASS
     - +2.1
     - 0
     - +9.7
     - 0
     - 0 router violations; LVS clean; rule deck clean
     - 28,158
     - 5,843
   * - top-t
     - feshie_scl
     - routed, GDS, second ECO round (route clean only when tried again in a new session); stopped, not signed off
     - -28.5 (flow)
     - -2,516 (flow)
     - not run
     - 0
     - 0 router violations after the second round's new-session try
     - not run
     - not run
   * - lane-full-k
     - scl_lane
     - routed, GDS; sign-off failed hold, slew and clock slew by small amounts; RTL withdrawn
     - +9.0 (flow)
     - 0 (flow)
     - -1.9
     - 0
     - 0 router violations
     - not run
     - not run
   * - top-u
     - feshie_scl
     - placement; stopped, RTL withdrawn
     - -237.6
     - -58,078
     - not run
     - not run
     - not run
     - not run
     - not run
   * - lane-full-l
     - scl_lane
     - signed off (SIGNOFF PASS)
     - +9.7
     - 0
     - +7.5
     - 0
     - 0 router violations; LVS clean; rule deck clean
     - 21,452
     - 3,017
   * - top-v
     - feshie_scl
     - tree, stopped in its repair
     - -88.2
     - -30,102
     - not run
     - not run
     - not run
     - not run
     - not run
   * - top-w
     - feshie_scl
     - fifth ECO step, SIGNOFF PASS (flat timing -7.9 ps on ``scan_out[14]``)
     - +9.7
     - 0
     - +7.9
     - 0
     - 0
     - 42,232
     - 5,820.8
   * - lane-full-m
     - scl_lane
     - timing ECO, SIGNOFF FAIL (one register clock pin at 69.6 ps at TT)
     - +0.5
     - 0
     - +11.3
     - 0
     - 0 router violations; LVS clean; rule deck clean
     - 25,434
     - 3,079.3
   * - top-x
     - feshie_scl
     - routed, no ECO, SIGNOFF FAIL (setup -2.1 ps on one endpoint; levels)
     - -2.1
     - -2.1
     - +6.1
     - 0
     - 0 router violations; LVS clean; rule deck clean
     - 44,449
     - 6,083.1
   * - lane-full-m, ECO steps
     - scl_lane
     - clock-leaf step and threshold swap, SIGNOFF PASS
     - +11.0
     - 0
     - +11.3
     - 0
     - 0 router violations; LVS clean; rule deck clean
     - 25,434
     - 3,079.3
   * - top-x, ECO steps
     - feshie_scl
     - clock delay and first timing ECO round, SIGNOFF PASS
     - +2.1
     - 0
     - +6.7
     - 0
     - 0 router violations; LVS clean; rule deck clean
     - 44,471
     - 6,084.7

Cells are the synthesised netlist's, macros included, before placement buffers (the
lane placed with 23,602 instances and the top with 39,612 in runs lane-t6-b and
top-c), except for routed runs, where they are sign-off's ``placed_cells`` (standard
cells without filler, decap and taps, macros included). The top's count holds only its
own logic, with each lane as one cell.

The records beside this table: "Lane trial placement" (lane-t5-a to lane-t6-b),
"Top trial placement" (top-a to top-d), "Latency at the last sheet of a line" (the
bench's latency bound), "Flow checks on bad inputs" (the flow's own checks seen to
fail), "First lane runs to the routed database" (lane-full-a, c and d), "Macro and lane
pins off the routing tracks" (lane-full-b, top-e), "First top run with a clock tree"
(top-e), "Lane timing ECO" (lane-eco-c and e), "Lane signed off" (lane-full-f), "Lane rebuilt from an empty build folder" (lane-full-g), "Lane rebuilt on a slower machine" (lane-full-h), "Lane rebuilt for the top's repairs" (lane-full-i) and
"Top with its sinks behind one buffer" (top-f) and "Top without logic in the channels,
gates delayed for late enables" (top-g) and "Top tree with the routed lane's views"
(top-h) and "Top tree completed, global route stopped at the north pins" (top-i), "Top routed from run top-i's tree" (top-j), "Top rebuilt with the RAW and skid changes" (top-k) and "Top with late enables off the clock gates, stopped at global route" (top-l), "Top
routed with the M8 guides moved to M6" (top-m) and "Top tree balanced to a fixed late
target" (top-tree-m, with lane-n) and "Top from synthesis with balanced leaves and
chains by leaf" (top-n) and "Top with clock repeaters and repair on global-route
wires" (top-o) and "Top with the RAW stages placed and the tree's far leaves moved"
(top-p) and "Top with no M8 capacity at global route and the RAW stages at 0.2 and 0.8"
(top-q) and "Top with the RAW stages' stale placement buffers taken out" (top-r) and "Top
rebuilt with the repaired RTL" (top-s) and "Top rebuilt for one-row frames by make
signoff, stopped in the second ECO round" (top-t, with lane-full-j), "Schedule without padding sheets, laid out and withdrawn"
(lane-full-k, top-u), "make signoff on the repaired RTL, started" (lane-full-l, top-v),
"Window rule without a subtraction in its loop" (top-w), "Lane with the right-edge
window, and its clock-leaf ECO" (lane-full-m), "Schedule without padding sheets and the
command grant, laid out" (top-x) and "RTL changes after the freeze".

``signoff.csv`` beside this table is written by ``signoff run --record`` and holds the
main figures of the last recorded runs (lane-full-m and top-x with their ECO steps, by
``make signoff`` at commit 0f1ac0b), against which sign-off's check ``record`` compares
every later run.

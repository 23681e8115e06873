Runs
====

One row a run that decided something. Figures are at the slow corner (SS, 0.63 V,
100 C) with ideal clocks, 25 ps setup uncertainty and 5% derates, from the flow's
own report of the placed database (``timing_3_place.rpt``). Hold, overflow and DRC
are not measured before the clock tree and routing, so they read "not run". Area is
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

Cells are the synthesised netlist's, macros included, before placement buffers (the
lane placed with 23,602 instances and the top with 39,612 in runs lane-t6-b and
top-c). The top's count holds only its own logic, with each lane as one cell.

The records beside this table: "Lane trial placement" (lane-t5-a to lane-t6-b),
"Top trial placement" (top-a to top-d), "Latency at the last sheet of a line" (the
bench's latency bound), and "Flow checks on bad inputs" (the flow's own checks seen to
fail).

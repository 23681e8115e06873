# Feshie-SCL

Feshie-SCL is the programmable polyphase scaler of a phone camera ISP. It resamples an
8-bit YCbCr 4:2:2 stream by any ratio from 1/4 to 4 in each direction with separable
64-phase boost-up filters (five taps vertically, six horizontally), at 1.1 GHz in the
ASAP7 kit. The block is eight identical hardened lane partitions (`scl_lane`, each with
five 256x64 line buffer macros and one 64x256 coefficient macro) in two rows along a
spine, and a top level (`feshie_scl`) that holds the control, the RAW pass-through and
the register port.

![scl_lane routed](doc/images/scl_lane_routed.png)

The lane of run lane-full-m after its ECO steps (macro row along the south edge, pins on
the north edge), and the top of run top-x after its ECO steps, lanes as abstracts, in
[doc/images/feshie_scl_routed.png](doc/images/feshie_scl_routed.png). Both are made by
`make pictures`.

The specification is in doc/: the plan (function, pipeline, floorplan, clocks, power),
the interface (ports, registers, resets), the design review and the integration notes.

## Status

The design at this commit is not signed off. Both levels say `SIGNOFF PASS`, but one of
the project's own checks, `frame_time_edge`, misses at one of its five settings. The
layout is runs lane-full-m and top-x with their ECO steps, on the RTL of commit b76cfee,
judged by `make -j2 signoff SIGNOFF_ARGS=--record LANE_SIGNOFF_JOBS=12` in a clone of
commit 0f1ac0b, where nothing was left to build. The ECO steps themselves were made by
`make -j2 signoff` in a clone of commit edcff5a, whose sign-off read the same figures
and failed only on the lane's pending row for the clock pin, which had been removed
while that run was going.

- The lane (lane-full-m) went through its timing ECO, a step that moves the one
  register clock pin that the tree left on a branch net onto a leaf, and a threshold
  swap of 39 cells. `SIGNOFF PASS scl_lane: 27 passed`. Setup is +11.0 ps at SS and hold
  +11.3 ps at FF (both est.), and the worst register clock pin reads 35.9 ps at TT.
- The top (top-x) was routed clean on the views of the lane after its timing ECO. A
  delay cell in front of the clock pin of the look-ahead's `sheets[7]` took its one
  setup miss from -2.1 to +9.3 ps on the flow's extraction, and the first timing ECO round, on the lane's final
  views, repaired hold. `SIGNOFF PASS feshie_scl: 29 passed`. Setup is +2.1 ps at SS and
  hold +6.7 ps at FF (both est.).

Of the project's own checks, `frame_time_edge` fails on 143 x 9 at 4.0 (324 cycles a
frame against 306) and stands in signoff/pending. Flat timing across the levels, scan
shift at both levels, utilisation, channels, SLVT share, the summed IR drop, the
four-state reset check and `command_latency` pass. `make top-abstract` wrote the
hand-off views from the top's last ECO database, and each mode's SDC reads back alone.

The slacks at SS and FF and the power are estimates at both levels, because the
fakeram macros have a typical view only (0.7 V, 25 C), which stands in at every corner
derated by 10%.

Closed on the RTL of this commit:

- The specification, the reference model and the self-checking testbench: the sign-off
  bench (`signoff run --only lock,design,bench,coverage`) passes 16 of 16 items at the
  top and 15 of 15 at the lane, with coverage, the latency figure 13 cycles and the row
  overhead 8 cycles; the mutation check passes at both levels; the four-state reset
  check (`tests/xprop`) passes.
- Frame time past the right edge and latency with coefficient commands in a stream,
  each tested on the RTL before its repair, where it failed: four of the five
  `frame_time_edge` settings, now also in the sign-off bench's `frame_time` run, take
  141, 139, 160 and 160 cycles a frame against 182, 144, 192 and 160 (76 x 7 at 3.0,
  157 x 4 at 4.0, 121 x 6 at 2.0, 189 x 4 at 3.0), where the RTL before took 190, 176,
  197 and 196; the own check `command_latency` (bench tests `chain_latency` and
  `aimed_commands`) passes, where sheets took 18 to 22 cycles before, and the sign-off
  bench's `command_in_frame` holds a read made inside a frame to clear within 16
  output lines (8 to 10 on this RTL).
- Bench tests of the faults repaired in earlier RTL, each of which failed on the RTL
  before its repair: output stalls in front of a line's last beats (`tail_stall`,
  `tail_stall_sizes`), latency at the start of each frame of a stream
  (`stream_latency`), latency of one-row frames (`one_row`).
- Bench tests of row ends and frame changes: rows whose last beat is partial, past the
  right edge, or of one or two sheets, with and without output stalls (`chain_ends`,
  `chain_ends_stall`, `chain_sweep`), frames of different sizes and steps back to
  back, each with its own commit (`frame_change`, `frame_change_stall`), and a
  coefficient bank rewritten between frames (`bank_change`, which the mutant that hides
  coefficient writes from the row sequencer fails).
- Bench tests of the set a frame runs on: a sof beat inside a frame loads nothing while
  the commit of another set waits (`sof_in_frame`), and frames after an isp reset with
  no commit run on the reset values (`reset_set`). Streams of one-row frames whose
  V_STEP has a fraction, which a one-row output does not use, are held to the frame
  time in `frame_time` (228 x 1 to 399 x 1 at V_STEP 1.5 and 0.75: 65 cycles a frame
  against 66, as at V_STEP 1.0).
- Timing of the horizontal control with the chained rows: its chained and
  frame-changing row ends are decided from the row state, and the top placed at
  -60.7 ps (TNS -5.47 ns) and routed to -2.1 ps at SS on one endpoint, which the clock
  delay step took up (run records "Schedule without padding sheets and the command
  grant, laid out" and "Lane with the right-edge window, and its clock-leaf ECO").
- Sign-off of both levels (`SIGNOFF PASS`), flat timing across them, scan shift through
  all 19 chains of the top's final netlist and both of the lane's, the four-state reset
  check, utilisation, channels, SLVT share and the summed IR drop, in `make signoff`.

Open:

- Setup margin of the top: +2.1 ps at SS (est.), from the per-frame thresholds into the
  look-ahead's `vertical[2]`, the path next to the one that the clock delay mended. The
  look-ahead's copy of the window rule forms its fraction compares in its loop, where
  the horizontal control carries them in registers. Carrying them in the look-ahead too
  is an RTL change, for the next build of the top.
- Frame time of 143 x 9 at 4.0 (own check `frame_time_edge`): 324 cycles a frame against
  306. Output rows 0 and 1 are bound to input rows 4 and 8, and seven replay rows of
  30 cycles follow, so the horizontal side is busy for 240 cycles a frame and waits for
  input rows 4 to 7 in between. Even with no cycle between input rows that leaves no
  margin against 306 with the three-sheet window and the five-macro line buffer (plan,
  "Frame time"). It stands in signoff/pending.
- Latency above 17 cycles for the last sheet of a row whose outputs reach past the
  right edge (for example 18 at 72 x 6 to 288 x 6 at H_STEP 0.25, H_INIT 3.0, and 24 by
  the plan's count at 143 x 9 at H_STEP 4.0). That sheet completes every output past the
  edge, which leave at eight a cycle, so its latency grows with their number in any
  design (plan, "Latency count").
- The first frame after a change of the vertical phase or a coefficient write loads the
  vertical sets in its row gap, about five cycles; a one-row frame of that kind can be
  over the frame-time bound. Not measured.
- Repeated code that `duplicates` lists: the ECO scripts' load preamble
  (eco_timing.tcl, eco_vt_swap.tcl, eco_port_hold.tcl, eco_port_delay.tcl,
  eco_clock_leaf.tcl, eco_clock_delay.tcl), the legalisation of new cells in
  eco_port_delay.tcl and eco_clock_delay.tcl, the setup of write_mode_sdc.tcl and
  write_top_abstract.tcl, the horizontal control's row-start assignments in three
  branches of its outcome logic, the threshold swap rules of the lane and the top in
  the Makefile, and three short runs of 7 to 14 lines in the testbench, the case
  generator and the bench check script.
- The anti-ringing limiter (the final RTL drop) is not started. Its lane pins
  (`limit_en`, `limit_overshoot`) are in place and unread.

Times of `make signoff` on this machine (15 cores), from runs lane-full-m and top-x:
the lane's flow 26 min on 8 threads, its timing ECO and views 22 min, its clock-leaf
step and swap 27 min, and its `signoff run` 22 min with `-j 3`; the top from synthesis
to GDS 3 h 43 min on 12 threads (placement 30 min, the tree 46 min, global route and
its repair 90 min, detailed route 59 min), the clock delay step 65 min and the timing
ECO round 45 min, and its `signoff run` 37 min with `-j 14`. The own checks take
about 20 min.

## Targets and measured results

| target | requirement | measured | source |
|---|---|---|---|
| function | every output beat equals the model | RTL of this commit: 16 of 16 sign-off bench items at the top, 15 of 15 at the lane; gate-level runs 24 of 24 on each level's final netlist | `make signoff` at commit 0f1ac0b |
| latency | at most 17 cycles | 13 (workload), at most 17 in `stream_latency`, `one_row` and with coefficient commands in a stream (`command_latency`); over 17 for the last sheet of a row whose outputs reach past the right edge (Open) | bench and `scripts/checks/bench_check.sh` at this commit |
| frame time | at most 16 cycles a row over the bound | 8 (workload); met by `frame_time`, which holds four of the five past-edge settings; missed by 143 x 9 at 4.0 (324 cycles a frame against 306, `frame_time_edge`) | bench and `scripts/checks/bench_check.sh` at this commit |
| mutants | 85% of 30, 70% of 20 in control | top 28 of 30 and 15 of 20, lane passed | `make signoff` at commit 0f1ac0b |
| coverage | 90% of lines and branches | passed at both levels | `make signoff` at commit 0f1ac0b |
| setup, lane | 909 ps at SS with OCV | +11.0 ps at SS (est.), +107.6 ps at TT, +156.2 ps at FF (est.) | lane-full-m |
| hold, lane | met at FF | +11.3 ps at FF and +29.8 ps at SS (est.), +20.1 ps at TT, worst of func and shift | lane-full-m |
| setup, top | 909 ps at SS with OCV | +2.1 ps at SS (est.), +135.2 ps at TT, +198.8 ps at FF (est.) | top-x |
| hold, top | met at FF | +6.7 ps at FF and +16.7 ps at SS (est.), +9.6 ps at TT, worst of func and shift | top-x |
| flat timing across the levels | setup and hold met at SS and FF | setup +2.1 ps at SS and +198.8 ps at FF in func; hold +24.6 ps at SS and +5.5 ps at FF in func, +16.7 ps at SS and +5.5 ps at FF in shift (est.) | `scripts/flat_timing.sh` on top-x and lane-full-m |
| partition utilisation | 51% | 51.5% routed (3,079 um2 over 5,985 um2) | `scripts/checks/lane_utilisation.tcl`, lane-full-m |
| channels between partitions | at most 12 um | 7.96 to 8.01 um on the routed top, no rows in them | `scripts/checks/lane_channels.tcl`, top-x |
| SLVT share | at most 25% of cells | lane 13.3% (3,374 of 25,434), top 11.6% (5,139 of 44,471) | `scripts/checks/slvt_share.tcl`, lane-full-m and top-x |
| routing layers | lane M1 to M6, top M1 to M7 | lane on M2 to M6 with 0 violations; top on M2 to M7, none above, 0 violations; rule deck clean and LVS passed at both levels | `signoff run` (routing, drc, lvs), lane-full-m and top-x |
| static IR drop | 3% per rail (1% lane, 2% top) | lane 0.51% VDD, 0.45% VSS; top 1.90% VDD, 1.85% VSS, with the lanes' power, worst inside lane 2; summed 2.41% and 2.29% | lane-full-m, top-x, `scripts/checks/ir_sum.py` |
| power | none | 34.6 mW a lane, 18.9 mW of the top's own and 295.5 mW in all (est.), workload at TT | lane-full-m, top-x |
| cells, lane | about 26,000 (bar 52,000) | 21,967 synthesised, 25,434 routed with fill out | lane-full-m |
| cells, top | about 14,000 (bar 28,000) | 31,192 synthesised (28,548 logic cells, each lane one cell, no clock gates from synthesis), 44,471 routed | top-x |
| outline | about 3:1 | 711.94 x 238.14 um; lane 171.99 x 65.61 um | flow settings, plan "RTL freeze" |

The layout rows (setup to outline) are of runs lane-full-m and top-x with their ECO
steps, judged by `make -j2 signoff` in a clone of commit 0f1ac0b, on the RTL of commit
b76cfee, which this commit keeps. Figures marked est. are estimates, because they rest
on the fakeram macros' typical view (0.7 V, 25 C), which stands in at every corner
derated by 10%.

## Building and testing

Tools: the `signoff` command of this machine (the project's sign-off; only its
SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts with OpenROAD and Yosys
(`$FLOW_HOME`), Verilator 5, Icarus Verilog 13, KLayout, and Python 3.11 with pytest,
which CI installs.

The test command, which CI runs:

    make test

It runs the model's unit tests, the four-state reset check, the lane window's directed
check (`tests/window`), `signoff run --only lock,design,bench,coverage` at both levels,
the mutation check at both levels, the lane through placement with its scan chains
(ending with the flow's own check of constraints, macros and supplies), the floorplan
check, and `signoff run --early` on the placed lane and on the top's synthesised
netlist. In a fresh clone with an empty HOME it passed in 22 minutes on this 15-core
machine at commit edcff5a, at a lower priority beside the top's ECO run (18 minutes
at commit 988ec7a with nothing else running).

`make signoff` builds every level from a clean build folder to GDS, runs `signoff run`
at both levels and the project's own checks, and prints what passed. It fails unless
both levels say `SIGNOFF PASS` and every own check passes. The ECO steps run each
detailed route after the first in an OpenROAD session of its own
(flow/scripts/eco_route.tcl).

| target | what it does |
|---|---|
| `make lane-final`, `make lane-eco`, `make lane-eco2`, `make lane-eco3` | lane to GDS, the timing ECO on the routed lane, register clock pins on a branch net of the tree moved to the nearest leaf, and a threshold swap without new routing |
| `make lane-views-impl`, `make lane-abstract` | the lane's LEF and Liberty views, one session a corner: from the timing ECO's database (views_impl, on which the top is built) and from the last ECO step's (views_final, which the top's ECO steps, its hand-off views and sign-off read) |
| `make top-place`, `make top-final` | the top on views_impl, placed, then to GDS (`make top-synth-early` synthesises it apart with the placed lane's views for the early check) |
| `make top-skew`, `make top-eco` | a clock delay cell in front of the look-ahead's `sheets[7]` on the routed top, then the top's timing ECO on that database; `make signoff` takes the top through both |
| `make top-eco2`, `make top-eco3`, `make top-eco4`, `make top-eco5` | ECO steps of earlier layouts that this one does not need, kept outside the chain: a second timing round, the threshold swap, hold chains off the input pins and the hold delay moved from the `pix_in_sof` pin (`top-eco2` and `top-eco5` last ran in the chain on run top-w at commit cff39c8, `top-eco3` on run top-s at commit bf397c4, `top-eco4` at commit 1418dff) |
| `make top-abstract` | the hand-off views in build/handoff from the top's last ECO database: LEF, Liberty at SS and FF, and the SDC of each mode (`func`, `shift`), which reads without the sign-off tool |
| `make checks` | the own checks: utilisation, channels, SLVT share, summed IR drop, flat timing, scan shift at both levels, four-state reset, frame time with outputs past the right edge, latency with coefficient commands in a stream |
| `make checks-bad-inputs` | each own check on its bad inputs (tests/cases), where it must fail |
| `make cases` | regenerates the bench cases from the model |
| `make pictures` | the layout pictures in doc/images |

Every stage is redone when the content of its inputs changes (stamps under
build/flow/stamps). build/ may be a link to a folder elsewhere. The flow runs the lane at 8
threads and the top at 12 (`LANE_CORES`, `TOP_CORES`), so runs repeat exactly.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | the self-checking testbench, the macro simulation models, the mutant survivors |
| model/ | the bit-exact reference model and the case generator |
| tests/cases/ | bench cases generated by model/gen_cases.py, and the own checks' bad inputs |
| tests/scan/ | the scan shift simulation |
| tests/xprop/ | the four-state reset check |
| flow/ | constraints, synthesis script, floorplan, pin, grid, scan, clock tree and ECO hooks, settings |
| scripts/ | the own checks, the floorplan check, flat timing, stage stamps and the layout pictures |
| signoff/ | sign-off configurations, the locked limits and the pending list |
| designs/ | the design descriptions read by the sign-off command |
| doc/ | plan, interface, design review, integration notes, pictures |
| runs/ | the table of runs and a record of each run that decided something |

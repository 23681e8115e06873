# Feshie-SCL

Feshie-SCL is the programmable polyphase scaler of a phone camera ISP. It resamples an
8-bit YCbCr 4:2:2 stream by any ratio from 1/4 to 4 in each direction with separable
64-phase boost-up filters (five taps vertically, six horizontally), at 1.1 GHz in the
ASAP7 kit. The block is eight identical hardened lane partitions (`scl_lane`, each with
five 256x64 line buffer macros and one 64x256 coefficient macro) in two rows along a
spine, and a top level (`feshie_scl`) that holds the control, the RAW pass-through and
the register port.

![scl_lane routed](doc/images/scl_lane_routed.png)

The lane as routed in run lane-full-g (macro row along the south edge, pins on the north
edge), and the top as routed in run top-w after its fifth ECO step, lanes as
abstracts, in
[doc/images/feshie_scl_routed.png](doc/images/feshie_scl_routed.png). Both are made by
`make pictures`.

The specification is in doc/: the plan (function, pipeline, floorplan, clocks, power),
the interface (ports, registers, resets), the design review and the integration notes.

## Status

The design at this commit is not signed off. Its RTL moved to a horizontal schedule
without padding sheets (the lane's window reads right-edge padding and a held edge, and
the top chains rows and preloads the next row's first sheets), and a coefficient
command inside a frame now runs only at a row end that the input scheduler has granted
it. This RTL was laid out as runs lane-full-m and top-x by `make -j2 signoff` in a
fresh clone of commit 125ecb9 (RTL of b76cfee), with `SIGNOFF_ARGS=--record`.

- The lane (lane-full-m) said `SIGNOFF FAIL scl_lane: 25 passed; failed: clocks`. One
  register clock pin of the coefficient store reads 69.6 ps of slew at TT against 60,
  and setup is +0.5 ps at SS (est.). The scripted fix for the clock pin (`make
  lane-eco2`) passes the clocks check on that lane but leaves setup at -0.96 ps, and it
  changes the lane's Liberty views, on which run top-x was already built, so it is not
  in the chain (Open below).
- The top (top-x) is in detailed routing at this commit. Until its figures land, the
  top rows of the table below are those of run top-w, on the RTL of commit cff39c8.

The own check `frame_time_edge` fails on one of its five settings, 143 x 9 at 4.0, and
stands in signoff/pending with `flat_timing`, which has not been run on this layout.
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
  `aimed_commands`) passes, where sheets took 18 to 22 cycles before.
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
  time in `frame_time` (228 x 1 to 399 x 1 at V_STEP 1.5 and 0.75: 66 cycles a frame
  against 66, as at V_STEP 1.0).
- Timing of the horizontal control's window rule: its placement went from -94.3 ps
  (run top-v) to -48.0 ps with the rule's compares against per-frame limits
  (commit cff39c8), and the input ports' paths to the spine centre, -98.6 ps after the
  first global route's repair, to -4.2 ps with resistance-aware layer assignment (run
  record "Window rule without a subtraction in its loop"). The routed top (run top-w,
  after its fifth ECO step) reads setup +9.7 ps at SS and hold +7.9 ps at FF at
  sign-off.
- Scan shift through all 19 chains of the top's final netlist and both of the lane's,
  the four-state reset check, utilisation, channels, SLVT share and the summed IR drop
  (own checks in `make signoff` at commit f3397d7).

Open:

- Flat timing across the levels (`scripts/flat_timing.sh`): setup -7.9 ps at SS in the
  functional mode on one endpoint, from lane 7's last scan register to the port
  `scan_out[14]`, whose clock arrives 77.7 ps after the mean arrival that the port
  budget counts from. `signoff run`, which times the lane by its Liberty view, reads
  +21.7 ps on the same path. Every other flat figure passes (hold +0.6 ps at FF). No
  ECO has been made for it; it stands in signoff/pending.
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
  (eco_timing.tcl, eco_vt_swap.tcl, eco_port_hold.tcl, eco_port_delay.tcl), and the
  setup of write_mode_sdc.tcl and write_top_abstract.tcl, and three short runs of 7 to
  14 lines in the testbench, the case generator and the bench check script.
- The lane's timing ECO (`make lane-eco`, with its slew repair) is in the chain to the
  lane's views again, because the routed lane of this RTL missed hold by 1.9 ps at FF
  and the slew limit by 0.2 ps on one pin at sign-off before it. Its result is that of
  run lane-full-m, not yet landed.
- The anti-ringing limiter (the final RTL drop) is not started. Its lane pins
  (`limit_en`, `limit_overshoot`) are in place and unread.

Times of `make signoff` on this machine (15 cores), from runs lane-full-j, top-t and
top-s: the lane's flow 30 min on 8 threads and its `signoff run` 19 to 24 min with
`-j 3`; the top from synthesis to GDS 1 h 40 min to 2 h 40 min on 12 threads, each
ECO round 35 to 65 min, the fifth step 50 min, the top's `signoff run` 32 min and the
own checks 12 min. Run top-w took 4 h 25 min from its restart at global route to the
end of the fifth step, and its `signoff run` 29 min with `-j 14` after the lane's 10
min with `-j 6`.

## Targets and measured results

| target | requirement | measured | source |
|---|---|---|---|
| function | every output beat equals the model | RTL of this commit: 16 of 16 sign-off bench items at the top, 15 of 15 at the lane; gate-level runs 24 of 24 on run lane-full-m's lane netlist (bench of commit 125ecb9, before `command_in_frame`); not yet run on run top-x's netlist | bench: `signoff run --only bench,mutants` at commit 90ea433 and CI; gate level: the lane's `signoff run` in `make signoff` at 125ecb9 |
| latency | at most 17 cycles | 13 (workload), at most 17 in `stream_latency`, `one_row` and with coefficient commands in a stream (`command_latency`); over 17 for the last sheet of a row whose outputs reach past the right edge (Open) | bench and `scripts/checks/bench_check.sh` at this commit |
| frame time | at most 16 cycles a row over the bound | 8 (workload); met by `frame_time`, which holds four of the five past-edge settings; missed by 143 x 9 at 4.0 (324 cycles a frame against 306, `frame_time_edge`) | bench and `scripts/checks/bench_check.sh` at this commit |
| mutants | 85% of 30, 70% of 20 in control | top 28 of 30 and 15 of 20, lane passed | top: `signoff run --only bench,mutants` at commit 90ea433; lane: lane-full-m's `signoff run` |
| coverage | 90% of lines and branches | passed at both levels | `signoff run --only lock,design,bench,coverage` at this commit |
| setup, lane | 909 ps at SS with OCV | +0.5 ps at SS (est.), +107.9 ps at TT, +156.0 ps at FF (est.) | lane-full-m |
| hold, lane | met at FF | +11.3 ps at FF and +29.8 ps at SS (est.), +19.9 ps at TT, worst of func and shift | lane-full-m |
| setup, top | 909 ps at SS with OCV | +9.7 ps at SS (est.), +127.9 ps at TT, +185.2 ps at FF (est.) | top-w after its fifth ECO step |
| hold, top | met at FF | +7.9 ps at FF and +27.9 ps at SS (est.), +17.5 ps at TT, worst of func and shift | top-w after its fifth ECO step |
| flat timing across the levels | setup and hold met at SS and FF | setup -7.9 ps at SS in func on `scan_out[14]` (missed), +185.2 ps at FF; hold +23.0 ps at SS and +0.6 ps at FF (est.) in both modes | `scripts/flat_timing.sh` on top-w after its fifth ECO step and lane-full-l |
| partition utilisation | 51% | 51.5% routed (3,079 um2 over 5,985 um2) | `scripts/checks/lane_utilisation.tcl`, lane-full-m |
| channels between partitions | at most 12 um | 7.96 to 8.01 um on the routed top, no rows in them | `scripts/checks/lane_channels.tcl`, top-w after its fifth ECO step |
| SLVT share | at most 25% of cells | lane 8.5% (2,097 of 24,782), top 11.3% (4,766 of 42,232) | `scripts/checks/slvt_share.tcl`, lane-full-l and top-w after its fifth ECO step |
| routing layers | lane M1 to M6, top M1 to M7 | lane on M2 to M6 with 0 violations; top on M2 to M7, none above, 0 violations; rule deck clean at both levels | `signoff run` (routing, drc), lane-full-l and top-w after its fifth ECO step |
| static IR drop | 3% per rail (1% lane, 2% top) | lane 0.42% VDD, 0.31% VSS; top 1.89% VDD, 1.84% VSS; summed 2.31% and 2.15% | lane-full-l, top-w after its fifth ECO step, `scripts/checks/ir_sum.py` |
| power | none | 34.5 mW a lane and 295.0 mW in all (est.), workload at TT | lane-full-l, top-w after its fifth ECO step |
| cells, lane | about 26,000 (bar 52,000) | 21,967 synthesised, 25,434 routed with fill out | lane-full-m |
| cells, top | about 14,000 (bar 28,000) | 29,135 synthesised (26,644 logic cells, each lane one cell, no clock gates from synthesis), 42,232 routed | top-w after its fifth ECO step |
| outline | about 3:1 | 711.94 x 238.14 um; lane 171.99 x 65.61 um | flow settings, plan "RTL freeze" |

The layout rows (setup to outline) are of runs lane-full-g to lane-full-l, whose lane
RTL is this commit's, and of run top-w, on this commit's top RTL, both from `make
signoff` at commit f3397d7. Figures marked est. are estimates, because they rest on the
fakeram macros' typical view (0.7 V, 25 C), which stands in at every corner derated by
10%.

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
machine at commit 90ea433, at a lower priority beside the top's layout run (18 minutes
at commit 988ec7a with nothing else running).

`make signoff` builds every level from a clean build folder to GDS, runs `signoff run`
at both levels and the project's own checks, and prints what passed. It fails unless
both levels say `SIGNOFF PASS` and every own check passes. The ECO steps run each
detailed route after the first in an OpenROAD session of its own
(flow/scripts/eco_route.tcl).

| target | what it does |
|---|---|
| `make lane-final`, `make lane-eco`, `make lane-eco2` | lane to GDS, then the timing ECO on the routed lane, whose database gives the views; the clock-leaf ECO on that database is not in the chain (Open) |
| `make lane-abstract` | the routed lane's LEF and Liberty views, one session a corner |
| `make top-place`, `make top-final` | the top with the routed lane's views, placed, then to GDS (`make top-synth-early` synthesises it apart with the placed lane's views for the early check) |
| `make top-eco`, `make top-eco2`, `make top-eco3`, `make top-eco5` | the top's timing ECO on the routed database, a second round from the first's result, the threshold swap without new routing, and the hold delay moved from the `pix_in_sof` pin to the register that needs it, from the second round's database, with a second swap; `make signoff` takes the top through `top-eco`, `top-eco2` and `top-eco5` (`make top-eco3`, last run in the chain on run top-s at commit bf397c4, and `make top-eco4`, run at commit 1418dff, are not in it) |
| `make top-abstract` | the hand-off views in build/handoff from the top's last database: LEF, Liberty at SS and FF, and the SDC of each mode (`func`, `shift`), which reads without the sign-off tool |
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

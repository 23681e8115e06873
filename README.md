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
edge), and the top as routed in run top-s after its fifth ECO step, lanes as
abstracts, in
[doc/images/feshie_scl_routed.png](doc/images/feshie_scl_routed.png). Both are made by
`make pictures`.

The specification is in doc/: the plan (function, pipeline, floorplan, clocks, power),
the interface (ports, registers, resets), the design review and the integration notes.

## Status

Commit 37a3b0b changed the top's RTL once more, so that streams of one-row frames meet
the frame-time bound (bench test `frame_time`, now with 228 x 1 to 399 x 1: 71 cycles
before, 66 after, bound 66), and the bench's latency figure fell from 15 to 13 cycles.
`make -j2 signoff` was then run as one command for the first time, in a fresh clone and
an empty build folder, and started three times in that folder (run record "Top rebuilt
for one-row frames by make signoff, stopped in the second ECO round"). Its lane part
(run lane-full-j) repeated run lane-full-i's figures exactly and said `SIGNOFF PASS
scl_lane: 28 passed`. Its top part (run top-t) was routed and went through the first
ECO round (setup -26.8 ps on the flow's extraction), then stopped in the second round's
detailed route with DRT-1231, a pin without an access point, which the ECO script's
retry could not handle (mended at commit 64e0f79, and the round started again). So the top at this commit is not signed off, and the top's
figures below (run top-s) are of the RTL before commit 37a3b0b.

The RTL now carries five repairs found at the top's ports, each with a bench test that
failed before it: one-row frames read stale rows above the image (test `height1`),
vertical positions of 16,384 rows and more wrapped (`tall`), a commit that replaced a
pending one near a frame start left that frame with neither set (`commit_near_sof`), a
frame started right after an isp reset ignored a pending commit (`reset_commit`), and
frames took too long where outputs run past the right edge or the frame has one row
(`frame_time`). The crossing list, the hand-off views and the verdict of `make signoff`
were repaired with them. The lane's RTL did not change, and the lane was rebuilt and
signed off again; the top was rebuilt from synthesis. On the RTL of commit bf397c4
both levels said `SIGNOFF PASS` (runs lane-full-i and top-s), but the design was not
signed off: `make signoff` fails on the own check
`frame_time_edge` (below). The slacks at SS and FF and the power are
estimates at both levels, because the fakeram macros have a typical view only (0.7 V,
25 C), which stands in at every corner derated by 10%.

- Closed: the specification, the reference model, the RTL of both levels and the
  self-checking testbench: 16 of 16 bench runs at the top and coverage on the RTL of
  commit 37a3b0b (`signoff run --only lock,design,bench,coverage`), 24 of 24 gate-level
  runs on run top-s's netlist of the RTL before it, the mutation check at both levels
  (the top's on the RTL before commit 37a3b0b), the four-state reset check
  (`tests/xprop`, on the RTL of commit 37a3b0b).
- Closed: the lane (`scl_lane`), run lane-full-i, built from an empty build folder at
  commit a6f3572 (lane RTL and flow as at commit c11586c) and signed off on the tree of
  commit e110ea9: `SIGNOFF PASS scl_lane: 28 passed`, with setup +9.7 ps at SS and hold
  +7.5 ps at FF (estimates), clock slew 56.8 ps at TT against 60, port skew 41.6 ps
  against 45.45, IR drop 0.42% on VDD and 0.33% on VSS, DRC and LVS clean. Its figures
  repeat runs lane-full-g and lane-full-h exactly. The bench's latency figure, which the
  lane shares with the top, was recorded again at 15 cycles (13 before the repairs,
  bound 17).
- Closed: the hand-off views of the top. `make top-abstract` wrote `feshie_scl.lef`,
  `feshie_scl_slow.lib`, `feshie_scl_fast.lib` and the SDC of each mode
  (`feshie_scl_func.sdc`, `feshie_scl_shift.sdc`, plain SDC that reads without the
  sign-off tool) from run top-s after its fifth ECO step, and read each SDC back alone
  in OpenSTA without a warning.
- Closed: the top (`feshie_scl`), run top-s (run record "Top rebuilt with the repaired
  RTL"): synthesis to GDS and the three ECO steps of `make top-eco3` at commit bf397c4,
  then `make top-eco5` (flow/scripts/eco_port_delay.tcl) at commit 8470a70, which starts
  again from the second ECO round's database, takes the two hold buffers off the
  `pix_in_sof` pin and puts the delay in front of the stage 1 flag register
  `u_input.beat_sof` alone, gives `u_hctrl.h_csel[6]`'s clock repeater its super-low
  twin, and swaps thresholds again. `signoff run` (both modes, `--record`) said
  `SIGNOFF PASS feshie_scl`, with setup +2.1 ps at SS, +110.4 ps at TT, +163.6 ps at FF;
  hold +9.7 ps at FF, +24.0 ps at SS, +17.1 ps at TT (worst of func and shift); clock
  pin slew 50.6 ps at TT against 60; port skew 42.5 ps against 45.45; IR drop 1.92%;
  power 299.4 mW; routing, LVS and the rule deck clean. Its figures are the top's rows of
  runs/signoff.csv. Before the fifth step, the threshold swap's database had failed
  slack (-11.5 ps at SS on 16 input set registers behind the two hold buffers), clocks
  (`h_csel[6]` 47.0 ps from the mean) and record. A fourth step, `make top-eco4`
  (flow/scripts/eco_port_hold.tcl, run at commit 1418dff), had taken the same buffers
  off but left hold to a timing round whose repair put them back on the pin's trunk
  (-51.1 ps); it stays in the tree and out of `make signoff`.
- Open, own check `frame_time_edge`: 143 x 9 to 143 x 9 at H_STEP = V_STEP = 4.0 takes
  403 cycles a frame against the bound of 306 on the RTL of commit 37a3b0b (408 before
  it) (plan, "Frame time"). A row's columns
  past the right edge can only follow all of its input sheets, and the window issues
  them eight a cycle, so such a row takes S + ceil(P/8) cycles plus the row gap (40
  against 34 here); the frame also waits for the next frame's five priming rows. With
  five line buffer macros and a sheet FIFO of the vertical depth plus two, no schedule
  takes this setting under about 320 cycles (plan, "Frame time"), so the miss stays
  until the architecture changes. The test runs as an own check, because in the sign-off bench its failing run also stopped
  the coverage and mutation checks. It stands in signoff/pending.
- Open, found by a probe: a sweep of 2,795 frame settings, 2,309 of them of one input
  row and one output row (scripts not in the repository), found 97 one-row settings
  over the frame-time bound on commit 37a3b0b's RTL (223 on the RTL before it, 1,988
  before the repairs of commit bf397c4): 78 with outputs past the right edge and 19
  crops or uncentred steps, which the plan says miss by design. No centred one-row
  setting is over (83 before). The first frame after a change of the vertical phase or
  a coefficient write loads the vertical sets in its row gap, about five cycles, and a
  one-row frame of that kind can be over the bound; this was not measured.
- Closed, own checks on run top-s after its fifth step: flat timing across the levels
  (setup +2.1 ps at SS and +163.6 ps at FF in the functional mode, hold +23.0 ps at SS
  and +7.5 ps at FF in both modes), channels (7.96 to 8.01 um), SLVT share (top 10.8%,
  lane 8.5%), the top's scan shift simulation; partition utilisation (50.4%), the
  lane's scan shift and the four-state reset check on the same lane and RTL; the summed
  IR drop is given in the targets.
- Open: when the detailed router was started again on the threshold swap's database
  (in `make top-eco4`), it read 162 metal spacing violations on M1 and M2 beside clock
  gates, which its last pass in the second ECO round had not reported; the third
  round's route cleared them and left one on M3. Sign-off's routing check and rule deck
  (36 of 126 windows) passed the swap's database; the cause was not found.
- Open: repeated code that `duplicates` lists: the ECO scripts' load preamble
  (eco_timing.tcl, eco_vt_swap.tcl, eco_port_hold.tcl), and the setup of
  write_mode_sdc.tcl and write_top_abstract.tcl.
- Open: a crop at an upscale ratio takes longer than the frame-time bound when the
  output uses a large part of the input line (400 in and 200 out at 1/H_STEP = 4 takes
  25 cycles a row over the bound, against 16); the plan states the limit.
- Open: the lane's timing ECO. `make lane-eco` ended with a congested incremental
  global route (run record "Lane timing ECO"), and the lane does not need it.
- Open: latency 18 for 72x6 in and 288x6 out at H_STEP 0.25 with H_INIT 3.0 or 3.25,
  whose last outputs lie beyond the input's right edge. The plan's latency table leaves
  such settings out; whether the requirement's bound covers them is not settled.
- Open, the top at this commit (run top-t): `make signoff` stopped in the second ECO
  round. `flow/scripts/eco_timing.tcl` catches the router's DRT-1231 and should clear
  the named pin's net and route again, but the caught message holds only the code, not
  the pin, so the retry gives up at once. After the first round the top read setup
  -26.8 ps, TNS -2.13 ns and hold -3.7 ps on the flow's extraction (run top-s: -23.2 ps
  and -0.60 ns). The wider threshold swap of `make top-eco5` (25 ps, commit 6c7e030)
  has not run yet. Commit 64e0f79 reads the pin from the router's output and flips its
  cell before the next try; the second round was started again from the first round's
  database with it, met the same pin, flipped its cell and routed again, and its result
  is not known at this commit.
- Times of `make signoff` on this machine (15 cores): the lane's flow 30 min on 8
  threads and its `signoff run` 19 to 24 min with `-j 3` beside the top's flow; the top
  from synthesis to GDS 2 h 38 min on 12 threads in run top-t (99 min in run top-s;
  top-t's detailed route took 66 min and 30 passes), its first ECO round 63 min. From
  run top-s: the second round 34 min, the fifth step 50 min, the top's `signoff run`
  32 min and the own checks 12 min.
- Open: the anti-ringing limiter (the final RTL drop) is not started. Its lane pins
  (`limit_en`, `limit_overshoot`) are in place and unread.

## Targets and measured results

| target | requirement | measured | source |
|---|---|---|---|
| function | every output beat equals the model | 16 of 16 at the top, also 24 of 24 gate-level runs on the top's final netlist; lane bench and gate-level runs pass | `signoff run` of top-s and lane-full-i |
| latency | at most 17 cycles | 13 (workload) | bench, commit 37a3b0b |
| frame time | at most 16 cycles a row over the bound | 8 (workload), 16 (up4 crop frames), met by `frame_time` (228 x 1 to 399 x 1: 66 cycles against 66); missed by `frame_time_edge` (403 cycles a frame against 306) | bench and `scripts/checks/frame_time_edge.sh`, commit 37a3b0b |
| mutants | 85% of 30, 70% of 20 in control | passed at both levels | `signoff run` of lane-full-i and top-s |
| coverage | 90% of lines and branches | passed at both levels | `signoff run` of lane-full-i and top-s |
| setup, lane | 909 ps at SS with OCV | +9.7 ps at SS (est.), +113.7 ps at TT, +167.5 ps at FF (est.) | lane-full-g, repeated by lane-full-i |
| hold, lane | met at FF | +7.5 ps at FF and +23.0 ps at SS (est.), worst of func and shift | lane-full-g |
| setup, top | 909 ps at SS with OCV | +2.1 ps at SS (est.), +110.4 ps at TT, +163.6 ps at FF (est.) | top-s after its fifth ECO step |
| hold, top | met at FF | +9.7 ps at FF and +24.0 ps at SS (est.), +17.1 ps at TT, worst of func and shift | top-s after its fifth ECO step |
| flat timing across the levels | setup and hold met at SS and FF | setup +2.1 ps at SS and +163.6 ps at FF in func (est.); hold +23.0 ps at SS and +7.5 ps at FF (est.) in both modes | `scripts/flat_timing.sh` on top-s after its fifth ECO step and lane-full-i |
| partition utilisation | 51% | 50.4% routed (3,017 um2 over 5,985 um2) | `scripts/checks/lane_utilisation.tcl`, lane-full-g |
| channels between partitions | at most 12 um | 7.96 to 8.01 um on the routed top, no rows in them | `scripts/checks/lane_channels.tcl`, top-s after its fifth ECO step |
| SLVT share | at most 25% of cells | lane 8.5% (2,097 of 24,782), top 10.8% (4,575 of 42,408) | `scripts/checks/slvt_share.tcl`, lane-full-i and top-s after its fifth ECO step |
| routing layers | lane M1 to M6, top M1 to M7 | lane on M2 to M6 with 0 violations; top on M2 to M7, none above, 0 violations; rule deck clean at both levels | `signoff run` (routing, drc), lane-full-i and top-s after its fifth ECO step |
| static IR drop | 3% per rail (1% lane, 2% top) | lane 0.42% VDD, 0.33% VSS; top 1.92% VDD, 1.87% VSS; summed 2.34% and 2.19% | lane-full-i, top-s after its fifth ECO step, `scripts/checks/ir_sum.py` |
| power | none | 34.9 mW a lane and 299.4 mW in all (est.), workload at TT | lane-full-i, top-s after its fifth ECO step |
| cells, lane | about 26,000 (bar 52,000) | 21,452 synthesised, 24,782 routed with fill out | lane-full-g |
| cells, top | about 14,000 (bar 28,000) | 28,158 synthesised (25,841 logic cells, each lane one cell, no clock gates from synthesis), 42,408 routed | top-s after its fifth ECO step |
| outline | about 3:1 | 711.94 x 238.14 um; lane 171.99 x 65.61 um | flow settings, plan "RTL freeze" |

Figures marked est. are estimates, because they rest on the fakeram macros' typical
view (0.7 V, 25 C), which stands in at every corner derated by 10%.

## Building and testing

Tools: the `signoff` command of this machine (the project's sign-off; only its
SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts with OpenROAD and Yosys
(`$FLOW_HOME`), Verilator 5, Icarus Verilog 13, KLayout, and Python 3.11 with pytest,
which CI installs.

The test command, which CI runs:

    make test

It runs the model's unit tests, the four-state reset check, `signoff run --only
lock,design,bench,coverage` at both levels, the mutation check at both levels, the lane
through placement with its scan chains (ending with the flow's own check of
constraints, macros and supplies), the floorplan check, and `signoff run --early` on
the placed lane and on the top's synthesised netlist. In a fresh clone with an empty
HOME it passed in 14 minutes on this 15-core machine at commit 23c7126.

`make signoff` builds every level from a clean build folder to GDS, runs `signoff run`
at both levels and the project's own checks, and prints what passed. It fails unless
both levels say `SIGNOFF PASS` and every own check passes. Its first run as one
command (runs lane-full-j and top-t) stopped in the top's second ECO round (Status).
Before that, runs lane-full-g and top-k ran its parts one by one through the
same targets (Status).

| target | what it does |
|---|---|
| `make lane-final`, `make lane-eco` | lane to GDS, then the timing ECO on the routed lane |
| `make lane-abstract` | the routed lane's LEF and Liberty views, one session a corner |
| `make top-place`, `make top-final` | the top with the routed lane's views, placed, then to GDS (`make top-synth-early` synthesises it apart with the placed lane's views for the early check) |
| `make top-eco`, `make top-eco2`, `make top-eco3`, `make top-eco5` | the top's timing ECO on the routed database, a second round from the first's result, the threshold swap without new routing, and the hold delay moved from the `pix_in_sof` pin to the register that needs it, from the second round's database, with a second swap; `make signoff` takes the top through all of them (`make top-eco4`, run at commit 1418dff, made setup worse and is not in the chain) |
| `make top-abstract` | the hand-off views in build/handoff from the top's last database: LEF, Liberty at SS and FF, and the SDC of each mode (`func`, `shift`), which reads without the sign-off tool |
| `make checks` | the own checks: utilisation, channels, SLVT share, summed IR drop, flat timing, scan shift at both levels, four-state reset, frame time with outputs past the right edge |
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

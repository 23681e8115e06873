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
edge), and the top as routed in run top-q after its timing ECO, lanes as abstracts, in
[doc/images/feshie_scl_routed.png](doc/images/feshie_scl_routed.png). Both are made by
`make pictures`.

The specification is in doc/: the plan (function, pipeline, floorplan, clocks, power),
the interface (ports, registers, resets), the design review and the integration notes.

## Status

The lane is signed off; the top is not. The lane's figures are from run lane-full-h,
built from an empty build folder at commit 9299836, which repeats run lane-full-g's
figures exactly; the lane's tree, route and views were built again at commit c11586c
(`make NUM_CORES=8 lane-abstract`, views byte for byte the same) and its `signoff run`
repeated with the same figures. The top's figures are from run top-q (run record "Top
with no M8 capacity at global route and the RAW stages at 0.2 and 0.8"), built from
synthesis to GDS and through its timing ECO at commit 1f048fa, and signed off before
and after the ECO with that commit's files; figures of earlier runs are given where
they were better.

- Closed: the specification, the reference model, the RTL of both levels and the
  self-checking testbench (16 of 16 at the top), coverage (lane 100% of lines and
  branches), the mutation check at both levels, the four-state reset check, and scan:
  chains stitched at both levels and the scan shift simulation passing on the final
  netlists of both levels (runs top-o and top-q), with the check that every `scan_in` port
  reaches SI pins alone and every SE pin follows `scan_en`.
- Closed: RTL freeze, declared in the plan (section "RTL freeze") from commit 2160b5a,
  with one change since, at the top, from run top-k's setup report (commits be8e931
  and 1ced742; bench 16 of 16, coverage and mutants pass on it), and the frozen
  outlines: die 711.94 x 238.14 um (169,540 um2), lane 171.99 x
  65.61 um with a core of 11,052 um2 (5,985 um2 without macros).
- Closed: the lane (`scl_lane`), runs lane-full-g and lane-full-h. `signoff run` (both modes) said
  `SIGNOFF PASS scl_lane: 28 passed`, with setup +9.7 ps at SS, hold +7.5 ps at FF,
  clock slew 56.8 ps at TT against 60, port skew 41.6 ps against 45.45, IR drop 0.42%
  on VDD and 0.33% on VSS, DRC and LVS clean. Utilisation by the plan's definition is
  50.4% (own check). The builds repeat run lane-full-f's figures exactly.
- Open: the top (`feshie_scl`), run top-q after its timing ECO. `signoff run` said
  `SIGNOFF FAIL feshie_scl (not signed off): 24 passed; failed: routing, lvs; open:
  slack, clocks, electrical, record`. Routing and LVS fail only on the pending rows
  that run top-p had left (`cfg_addr[5]`), which the run read before they were taken
  out: its route is clean (0 violations after 10 passes), LVS finds no short and the
  rule deck is clean. The misses, each a
  row in signoff/pending with its figure: setup -50.6 ps at SS (38 endpoints, 0.71 ns;
  TT +36.0 ps, FF +84.2 ps), all `raw_in_data` to the first RAW stage (run top-o:
  -42.3 ps); output setup -7.9 ps on 12 RAW outputs; clock pin slew 72.3 ps at TT on
  2 of 4,325 pins (run top-p: 68.7 ps); 11 data pins over the 200 ps slew limit, up to
  250.3 ps; fanout 33 against 32 on one tree branch; no recorded top run. Hold passes
  at every corner in both modes (+5.9 ps at FF, +12.3 ps at SS), and so does port skew.
- Open: the top's route. Run top-p's global route had put a guide on M8, to which the
  stage gave a tenth of its capacity, and the guide moved to M6 over lane 2 left
  `cfg_addr[5]` with 20 violations and a short. M8 now gets no capacity at global
  route (no overflow, no M8 guide in run top-q), and the stage stops if a guide moved
  from M8 lands on a lane.
- Open: the top's timing ECO (`make top-eco`). On run top-q it resized 677 cells
  (255 to a faster threshold), added 3 hold buffers and routed 3,768 nets again with
  no violation left, in 34 minutes on 8 threads (final report and GDS 11 more).
  Sign-off's setup went from -65.0 to -50.6 ps at SS (292 to 38 endpoints), output
  setup from -39.9 to -7.9 ps, hold from -11.1 to +14.3 ps at SS and from -4.9 to
  +5.9 ps at FF. Sizing alone cannot close the RAW input paths (below).
- Open: the own check that fails on run top-q after its ECO: flat timing (setup
  -50.6 ps at SS on the RAW input paths; hold met in func mode, +14.3 ps at SS and
  +5.9 ps at FF, but -6.3 ps at SS in shift mode from `scan_in[5]` to lane 2's first
  chain register, which sign-off through the lane's Liberty view reads as +12.3 ps).
  Passing on run top-q: channels (7.96 to 8.01 um), SLVT share (top 16.0%, lane
  8.5%), lane utilisation (50.4%), the scan shift simulation at both levels and the
  four-state reset check, and the summed IR drop (2.34% on VDD, 2.19% on VSS, limit
  3%).
- Open: the top's port paths. The RAW stages stand at 0.2 and 0.8 of the width
  (run top-p: 0.3 and 0.7), 142 um from their pins, yet the input paths still miss.
  On `u_raw.data_a[132]` the capture clock arrives 121 ps before the port's reference
  arrival, about 84 ps of it from the 5% derates on about 860 ps of insertion and the
  rest from the first stage's leaf coming early, and the wire takes 402 ps through
  eight buffers (flow timing before the ECO). `pix_in_valid` reaches the input set and
  `u_row_seq.in_row` over about 230 ps of wire; only the cone from `pix_in_valid` to
  its registers belongs at the west end (trials in run top-o's record).
- Open: the top's tree. Clock drivers are sized up by their loads' slew, the balancing
  target counts the gated registers, and far leaves move to a nearer branch of the
  same depth or are drawn back within 80 um of theirs (run record of top-p). Two
  horizontal phase registers' clock pins still read 72.3 ps at TT, on a `BUFx24` leaf
  whose registers are spread along the spine, and a leaf moved onto the branch
  `clkbuf_3_3_0_isp_clk_top_regs` gave it 33 loads. A leaf now moves only onto a branch
  below the fanout limit (commit 6d7c851); the tree stage run on a copy of run top-q's
  placed database with it had at most 32 loads on a clock net, but no routed run has
  it yet.
- Open: a crop at an upscale ratio takes longer than the frame-time bound when the
  output uses a large part of the input line (400 in and 200 out at 1/H_STEP = 4 takes
  25 cycles a row over the bound, against 16); the plan states the limit.
- Open: the lane's timing ECO. `make lane-eco` ended with a congested incremental
  global route (run record "Lane timing ECO"), and the lane does not need it.
- Open: latency 18 for 72x6 in and 288x6 out at H_STEP 0.25 with H_INIT 3.0 or 3.25,
  whose last outputs lie beyond the input's right edge. The plan's latency table leaves
  such settings out; whether the requirement's bound covers them is not settled.
- Not run whole: `make signoff`. Its parts were run one by one through the same
  Makefile targets from an empty build folder: the lane's flow 27.5 min, the lane's
  `signoff run` 10 min, the top's flow 112 min, the top's `signoff run` 16.5 min and
  46.5 min (drc and lvs) side by side, and the own checks about 10 min, on 8 threads
  at a time on a 15-core machine (runs lane-full-g and top-k). On the slower machine
  of runs lane-full-h and top-m the lane's flow took 58.5 min and its `signoff run`
  18 min; the top's route stage (global and detailed routing, 12 threads) and finish
  took 160 min, and its `signoff run` 37 min (all but drc and lvs, 6 threads) and
  89 min (drc and lvs, 5 threads) side by side, the flat timing 16 min. In run top-n
  the top's flow from synthesis to GDS took 188 min on 12 threads (detailed routing
  104 min) and its whole `signoff run` 61 min with `-j 12`; the lane's tree, route and
  views took 49 min on 8 threads and its `signoff run` 31 min with `-j 3`. In run
  top-o the lane's flow from an empty build folder took 38 min on 8 threads and its
  `signoff run` 31 min with `-j 3`; the top took 1 min to synthesise, 8 min to place,
  15 min for the tree, 34 min for global routing (third start), 45 min for detailed
  routing and 9 min to finish on 12 threads, and its whole `signoff run` 31 min with
  `-j 14`; the own checks 11 min.
- Open: the anti-ringing limiter (the final RTL drop) is not started. Its lane pins
  (`limit_en`, `limit_overshoot`) are in place and unread.

## Targets and measured results

| target | requirement | measured | source |
|---|---|---|---|
| function | every output beat equals the model | 16 of 16 at the top, also 24 of 24 gate-level runs on the top's final netlist; lane bench and gate-level runs pass | `signoff run` of top-o and lane-full-h |
| latency | at most 17 cycles | 17 (gap), 13 (workload) | bench |
| frame time | at most 16 cycles a row over the bound | 8 (workload), 16 (up4 crop frames) | bench |
| mutants | 85% of 30, 70% of 20 in control | lane 29 of 30 and 18 of 20; top 27 of 30 and 17 of 20, the same six survivors | lane-full-g; top-o |
| coverage | 90% of lines and branches | lane 100% and 100%; top 98.3% and 97.7% | lane-full-g; top-o |
| setup, lane | 909 ps at SS with OCV | +9.7 ps at SS, +113.7 ps at TT, +167.5 ps at FF | lane-full-g |
| hold, lane | met at FF | +7.5 ps at FF, +23.0 ps at SS (worst of func and shift) | lane-full-g |
| setup, top | 909 ps at SS with OCV | -50.6 ps at SS (38 endpoints, all RAW inputs), +36.0 ps at TT, +84.2 ps at FF; output setup -7.9 ps (12 RAW outputs); removal met | top-q after its ECO |
| hold, top | met at FF | +5.9 ps at FF, +12.3 ps at SS, +9.4 ps at TT (worst of func and shift) | top-q after its ECO |
| flat timing across the levels | setup and hold met at SS and FF | setup -50.6 ps at SS; hold +14.3 ps at SS and +5.9 ps at FF in func, -6.3 ps at SS in shift (`scan_in[5]` into lane 2) | `scripts/flat_timing.sh` on top-q after its ECO and lane-full-h |
| partition utilisation | 51% | 50.4% routed (3,017 um2 over 5,985 um2) | `scripts/checks/lane_utilisation.tcl`, lane-full-g |
| channels between partitions | at most 12 um | 7.96 to 8.01 um on the routed top, no rows in them | `scripts/checks/lane_channels.tcl`, top-q |
| SLVT share | at most 25% of cells | lane 8.5% (2,097 of 24,782), top 16.0% (6,735 of 42,020) | `scripts/checks/slvt_share.tcl`, lane-full-h and top-q after its ECO |
| routing layers | lane M1 to M6, top M1 to M7 | lane on M2 to M6 with 0 violations; top on M2 to M7, none above, 0 violations; rule deck clean at both levels | `signoff run` (routing, drc), lane-full-h and top-q after its ECO |
| static IR drop | 3% per rail (1% lane, 2% top) | lane 0.42% VDD, 0.33% VSS; top 1.92% VDD, 1.87% VSS; summed 2.34% and 2.19% | lane-full-h, top-q after its ECO, `scripts/checks/ir_sum.py` |
| power | none | 34.9 mW a lane, 306.4 mW in all, workload at TT | lane-full-h, top-q after its ECO |
| cells, lane | about 26,000 (bar 52,000) | 21,452 synthesised, 24,782 routed with fill out | lane-full-g |
| cells, top | about 14,000 (bar 28,000) | 27,288 synthesised (24,968 logic cells, each lane one cell, no clock gates from synthesis), 42,020 routed | top-q after its ECO |
| outline | about 3:1 | 711.94 x 238.14 um; lane 171.99 x 65.61 um | flow settings, plan "RTL freeze" |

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
HOME it passed in 19 minutes on this 15-core machine at commit a8df225.

`make signoff` builds every level from a clean build folder to GDS, runs `signoff run`
at both levels and the project's own checks, and prints what passed. It has not been
run as one command yet: runs lane-full-g and top-k ran its parts one by one through the
same targets (Status).

| target | what it does |
|---|---|
| `make lane-final`, `make lane-eco` | lane to GDS, then the timing ECO on the routed lane |
| `make lane-abstract` | the routed lane's LEF and Liberty views, one session a corner |
| `make top-place`, `make top-final` | the top with the routed lane's views, placed, then to GDS (`make top-synth-early` synthesises it apart with the placed lane's views for the early check) |
| `make checks` | the own checks: utilisation, channels, SLVT share, summed IR drop, flat timing, scan shift at both levels, four-state reset |
| `make checks-bad-inputs` | each own check on its bad inputs (tests/cases), where it must fail |
| `make cases` | regenerates the bench cases from the model |
| `make pictures` | the layout pictures in doc/images |

Every stage is redone when the content of its inputs changes (stamps under
build/flow/stamps). build/ may be a link to a folder elsewhere. The flow runs at 8
threads (`NUM_CORES`), so runs repeat exactly.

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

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
edge), and the top as routed in run top-r after its ECO rounds, lanes as
abstracts, in
[doc/images/feshie_scl_routed.png](doc/images/feshie_scl_routed.png). Both are made by
`make pictures`.

The specification is in doc/: the plan (function, pipeline, floorplan, clocks, power),
the interface (ports, registers, resets), the design review and the integration notes.

## Status

Both levels are signed off. The lane's figures are from run lane-full-h,
built from an empty build folder at commit 9299836, which repeats run lane-full-g's
figures exactly; the lane's tree, route and views were built again at commit c11586c
(`make NUM_CORES=8 lane-abstract`, views byte for byte the same) and its `signoff run`
repeated with the same figures. The top's figures are from run top-r (run record "Top
with the RAW stages' stale placement buffers taken out"), built from placement to GDS
at commit a98f1e0 on run top-q's synthesis and floorplan, through one timing ECO round
at commit a98f1e0 (signed off at commit 4fbb749), a second round at commit 3ef8223
(signed off at commit 04f6177) and a threshold swap at commit 9d26b0c, whose database
`signoff run --record` passed at commit 854579b; figures of earlier runs are given
where they were better. The slacks at SS and FF and the power are estimates at both
levels, because the fakeram macros have a typical view only (0.7 V, 25 C), which
stands in at every corner derated by 10%.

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
  `SIGNOFF PASS scl_lane: 28 passed`, with setup +9.7 ps at SS and hold +7.5 ps at FF
  (estimates), clock slew 56.8 ps at TT against 60, port skew 41.6 ps against 45.45, IR
  drop 0.42% on VDD and 0.33% on VSS, DRC and LVS clean. Utilisation by the plan's
  definition is 50.4% (own check). The builds repeat run lane-full-f's figures exactly.
- Closed: the top (`feshie_scl`), run top-r after its threshold swap (`make top-eco3`).
  `signoff run` (both modes, `--record`) said `SIGNOFF PASS feshie_scl: 29 passed`,
  with setup +10.1 ps at SS, +122.4 ps at TT, +177.7 ps at FF; hold +10.7 ps at FF,
  +22.1 ps at SS (slacks at SS and FF estimated); clock pin slew 59.9 ps at TT against
  60; port skew 42.7 ps against 45.45; IR drop 1.92%; power 299.6 mW (estimated);
  route, LVS and the rule deck clean. Its figures are the top's rows of
  runs/signoff.csv. The way there: the first ECO round's
  sign-off failed only slack (setup -7.7 ps on 2 endpoints, output setup -0.2 ps, hold
  -3.1 ps at FF on 17 RAW inputs); the second round's was OPEN with one miss, output
  setup -0.9 ps at SS on `scan_out[12]` (from `u_lane6/scan_out[0]`); the threshold
  swap moved 15 cells to the super-low threshold with no new routing.
- Closed in run top-r: the RAW port paths. The cause of runs top-p and top-q's misses
  was not the distance or the derates alone: timing-driven global placement had
  buffered the RAW nets while both stages stood near the centre, and the move to 0.2
  and 0.8 of the width left those buffers there, so a 142 um input hop ran out to
  x = 383 um and back. The placement stage now takes them out, moves the output
  inverters and a gate that alone drives a stage register onto the register, and lets
  design repair buffer the nets again. RAW input setup went from -50.6 ps (top-q) to
  +126 ps after the tree stage, and the 11 data pins over the slew limit, all on RAW
  nets, are gone. The short input paths now need about 110 ps of hold delay each.
- Closed in run top-r: the top's clock pin slew (59.9 ps at TT, limit 60) and the tree
  branch fanout. The ECO sizes up or splits a clock net whose register pins read more
  than 63 ps at SS (it split the hctrl slot-clock leaf of run top-q's miss), and a far
  leaf moves only onto a branch below the fanout limit.
- Open: flat timing on run top-r after its threshold swap (own check): setup -13.9 ps
  at SS (estimated) in the functional mode from `u_lane6/u_coef_store.vcoef_luma[37]`
  inside lane 6 to `scan_out[12]`, a path that sign-off, through the lane's Liberty
  view, reads as met. Flat hold passes in both modes (+22.1 ps at SS, +6.0 ps at FF,
  estimated), so run top-q's shift-mode miss into lane 2 is gone. Passing on run
  top-r: the summed IR drop (2.34% on VDD, 2.19% on VSS) after the swap; channels
  (7.96 to 8.01 um), SLVT share (top 11.3%, lane 8.5%) and the top's scan shift simulation on the second round's
  database. The four-state reset check was not run again on run top-r (its RTL did not
  change). The ECO gives the lanes' scan inputs 20 ps more hold margin in its
  session, since run top-q's flat timing read hold into lane 2's chain 18.6 ps worse
  than sign-off through the lane's Liberty view (-6.3 against +12.3 ps at SS in shift
  mode).
- Open: the top's margins are thin and took three ECO steps. The flow's extraction
  still reads `pix_out_ready` to the skid buffer's head at -3.8 ps (sign-off: met), and
  `pix_in_valid`'s cone to the input set and `u_row_seq.in_row` was the worst after the
  tree stage (-99.9 ps): both cones belong at their ends of the die. The second ECO
  round and the swap start from the previous round's database, so `make top-eco2` and
  `make top-eco3` depend on the rounds before them.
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
| setup, lane | 909 ps at SS with OCV | +9.7 ps at SS (est.), +113.7 ps at TT, +167.5 ps at FF (est.) | lane-full-g |
| hold, lane | met at FF | +7.5 ps at FF and +23.0 ps at SS (est.), worst of func and shift | lane-full-g |
| setup, top | 909 ps at SS with OCV | +10.1 ps at SS (est.), +122.4 ps at TT, +177.7 ps at FF (est.) | top-r after its threshold swap |
| hold, top | met at FF | +10.7 ps at FF and +22.1 ps at SS (est.), +16.4 ps at TT, worst of func and shift | top-r after its threshold swap |
| flat timing across the levels | setup and hold met at SS and FF | setup -13.9 ps at SS (est.) in func (lane 6 to `scan_out[12]`), met at FF (est.); hold +22.1 ps at SS and +6.0 ps at FF (est.) in both modes | `scripts/flat_timing.sh` on top-r after its threshold swap and lane-full-h |
| partition utilisation | 51% | 50.4% routed (3,017 um2 over 5,985 um2) | `scripts/checks/lane_utilisation.tcl`, lane-full-g |
| channels between partitions | at most 12 um | 7.96 to 8.01 um on the routed top, no rows in them | `scripts/checks/lane_channels.tcl`, top-r |
| SLVT share | at most 25% of cells | lane 8.5% (2,097 of 24,782), top 11.3% (4,670 of 41,350) | `scripts/checks/slvt_share.tcl`, lane-full-h and top-r |
| routing layers | lane M1 to M6, top M1 to M7 | lane on M2 to M6 with 0 violations; top on M2 to M7, none above, 0 violations; rule deck clean at both levels | `signoff run` (routing, drc), lane-full-h and top-r after its threshold swap |
| static IR drop | 3% per rail (1% lane, 2% top) | lane 0.42% VDD, 0.33% VSS; top 1.92% VDD, 1.87% VSS; summed 2.34% and 2.19% | lane-full-h, top-r after its threshold swap, `scripts/checks/ir_sum.py` |
| power | none | 34.9 mW a lane and 299.6 mW in all (est.), workload at TT | lane-full-h, top-r after its threshold swap |
| cells, lane | about 26,000 (bar 52,000) | 21,452 synthesised, 24,782 routed with fill out | lane-full-g |
| cells, top | about 14,000 (bar 28,000) | 27,288 synthesised (24,968 logic cells, each lane one cell, no clock gates from synthesis), 41,350 routed | top-r after its threshold swap |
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
HOME it passed in 20 minutes on this 15-core machine at commit 14afe00.

`make signoff` builds every level from a clean build folder to GDS, runs `signoff run`
at both levels and the project's own checks, and prints what passed. It fails unless
both levels say `SIGNOFF PASS` and every own check passes. It has not been
run as one command yet: runs lane-full-g and top-k ran its parts one by one through the
same targets (Status).

| target | what it does |
|---|---|
| `make lane-final`, `make lane-eco` | lane to GDS, then the timing ECO on the routed lane |
| `make lane-abstract` | the routed lane's LEF and Liberty views, one session a corner |
| `make top-place`, `make top-final` | the top with the routed lane's views, placed, then to GDS (`make top-synth-early` synthesises it apart with the placed lane's views for the early check) |
| `make top-eco`, `make top-eco2`, `make top-eco3` | the top's timing ECO on the routed database, a second round from the first's result, and the threshold swap without new routing; `make signoff` takes the top through all three |
| `make top-abstract` | the hand-off views in build/handoff from the top's last database: LEF, Liberty at SS and FF, and the SDC of each mode (`func`, `shift`), which reads without the sign-off tool |
| `make checks` | the own checks: utilisation, channels, SLVT share, summed IR drop, flat timing, scan shift at both levels, four-state reset, frame time with outputs past the right edge |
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

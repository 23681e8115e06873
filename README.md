# Feshie-SCL

Feshie-SCL is the programmable polyphase scaler of a phone camera ISP. It resamples an
8-bit YCbCr 4:2:2 stream by any ratio from 1/4 to 4 in each direction with separable
64-phase boost-up filters (five taps vertically, six horizontally), at 1.1 GHz in the
ASAP7 kit. The block is eight identical hardened lane partitions (`scl_lane`, each with
five 256x64 line buffer macros and one 64x256 coefficient macro) in two rows along a
spine, and a top level (`feshie_scl`) that holds the control, the RAW pass-through and
the register port.

![scl_lane routed](doc/images/scl_lane_routed.png)

The lane as routed in run lane-full-f (macro row along the south edge, pins on the north
edge). The top with its clock tree, lanes as abstracts, is in
[doc/images/feshie_scl_cts.png](doc/images/feshie_scl_cts.png) (run top-e). Both are
made by `make pictures`.

The specification is in doc/: the plan (function, pipeline, floorplan, clocks, power),
the interface (ports, registers, resets), the design review and the integration notes.

## Status

The lane is signed off; the top is not. Lane figures are from run lane-full-f, whose
flow files are those of commit 8e65193 (run record "Lane signed off").

- Closed: the specification, the reference model, the RTL of both levels and the
  self-checking testbench (12 runs, all passing at both levels), coverage (100% of
  lines and branches in the lane), the mutation check at both levels, the four-state
  reset check, and scan: chains stitched at both levels and the scan shift simulation
  passing on the lane's final netlist.
- Closed: the lane (`scl_lane`), run lane-full-f. A whole `signoff run --record` (both
  modes) said `SIGNOFF PASS scl_lane: 27 passed`, with setup +9.7 ps at SS, hold
  +7.5 ps at FF, clock slew 56.5 ps at TT against 60, port skew 41.4 ps against 45.5,
  IR drop 0.42% on VDD and 0.33% on VSS, DRC and LVS clean. Utilisation by the plan's
  definition is 50.4% (own check).
- Open: the top (`feshie_scl`) is not signed off; run top-j takes it through detailed
  routing to GDS. Global routing now ends with no overflow: the router had read all of M7
  over the lanes as blocked, because M6 belongs to the lanes and M8 lay outside its
  range, and the top's global routing now takes M8 into its range with no capacity
  (run record "Top routed from run top-i's tree"). Detailed routing is cut to two
  iterations to reach GDS within the session (12,495 violations after the first).
  Setup misses come from clock gate enables whose gates
  lead their registers by 200 to 380 ps, from hold buffers in front of `pix_out_ready`'s
  fanout, and from logic depth at the spine centre; splitting the gates was tried again
  and made setup worse. Earlier runs: records "Top with its sinks behind one buffer"
  (top-f), "Top without logic in the channels" (top-g, top-h) and "Top tree completed,
  global route stopped at the north pins" (top-i).
- Open: RTL freeze is not declared; the top's timing is not closed.
- Open: a crop at an upscale ratio takes longer than the frame-time bound when the
  output uses a large part of the input line (400 in and 200 out at 1/H_STEP = 4 takes
  25 cycles a row over the bound, against 16); the plan states the limit.
- Open: the own checks that need the routed top: flat timing and boundary skew, the
  top's scan shift simulation, the summed IR drop, the channel check and the SLVT share
  on the routed top (signoff/pending). They are written and seen to fail on bad inputs.
- Open: the timing ECO stage (`make lane-eco`), whose incremental global route ended
  congested (run record "Lane timing ECO"). The lane no longer needs it.
- Open: latency 18 for 72x6 in and 288x6 out at H_STEP 0.25 with H_INIT 3.0 or 3.25,
  whose last outputs lie beyond the input's right edge. The plan's latency table leaves
  such settings out; whether the requirement's bound covers them is not settled.
- Not run whole: `make signoff`. The runs of this session were made stage by stage, and
  the stamps of the lane's and top's tree stages were refreshed by hand after later
  edits to the balancing script (run records).
- Open: the anti-ringing limiter (the final RTL drop) is not started. Its lane pins
  (`limit_en`, `limit_overshoot`) are in place and unread.

## Targets and measured results

| target | requirement | measured | source |
|---|---|---|---|
| function | every output beat equals the model | 12 of 12 runs pass at both levels, also on the lane's final netlist | lane: `signoff run` of lane-full-f; top: `--only bench` at commit 32ad8b1 |
| latency | at most 17 cycles | 17 (gap), 13 (workload) | bench |
| frame time | at most 16 cycles a row over the bound | 8 (workload), 16 (up4 crop frames) | bench |
| mutants | 85% of 30, 70% of 20 in control | lane 29 of 30 and 18 of 20; top 27 of 30 and 17 of 20, the same six survivors as before the tap registers | lane-full-f; top `--only mutants` at commit 897f5ea |
| coverage | 90% of lines and branches | lane 100% and 100%; top 98.3% and 97.6% | lane-full-f; top `--only coverage` at commit 32ad8b1 |
| setup, lane | 909 ps at SS with OCV | +9.7 ps at SS, +113 ps at TT, +168 ps at FF | lane-full-f |
| hold, lane | met at FF | +7.5 ps at FF, +23 ps at SS (worst of func and shift) | lane-full-f |
| setup, top | 909 ps at SS with OCV | -211 ps after the clock tree (flow's estimate); not routed | run top-i |
| partition utilisation | 51% | 50.4% routed (3,017 um2 over 5,985 um2) | `scripts/checks/lane_utilisation.tcl`, lane-full-f |
| channels between partitions | at most 12 um | 7.96 to 8.01 um, no rows in them | top floorplan, run top-h |
| SLVT share | at most 25% of cells | lane 8.5% routed (counted in a scratch session; the check needs the routed top too), top 8.1% with its tree (top-e) | lane-full-f, top-e |
| routing layers | lane M1 to M6, top M1 to M7 | lane routed on M2 to M6 | `signoff run` (routing), lane-full-f |
| static IR drop | 3% per rail (1% lane, 2% top) | 0.42% on VDD, 0.33% on VSS in the lane; top not run | lane-full-f |
| power | none | 34.9 mW a lane on the workload at TT | lane-full-f |
| cells, lane | about 26,000 (bar 52,000) | 21,452 synthesised, 24,782 routed with fill out | lane-full-f |
| cells, top | about 14,000 (bar 28,000) | 25,937 synthesised, each lane counted as one cell | run top-e |
| outline | about 3:1 | 711.94 x 238.14 um; lane 171.99 x 65.61 um | flow settings |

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
HOME it passed in 27 minutes on this 15-core machine at commit d6fd05c, beside other
runs.

`make signoff` builds every level from a clean build folder to GDS, runs `signoff run`
at both levels and the project's own checks, and prints what passed. It has not been
run whole yet: this session's lane and top were built stage by stage (run records).

| target | what it does |
|---|---|
| `make lane-final`, `make lane-eco` | lane to GDS, then the timing ECO on the routed lane |
| `make lane-abstract` | the routed lane's LEF and Liberty views, one session a corner |
| `make top-place`, `make top-final` | the top with the placed lane's views, then to GDS with the routed lane's |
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

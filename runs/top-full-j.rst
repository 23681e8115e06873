Top routed from run top-i's tree (top-j)
=======================================

Run top-j took run top-i's tree database (commit 21e8298 for the stages up to the
tree) and ran global routing, detailed routing, the final report and the GDS with the
routing hooks of commit c4fff0f and the fix below.

Why M7 over the lanes was unused
--------------------------------

The global router's grid, read back from run top-i's failed database, showed M7 over
every lane as fully used before any net was routed (capacity 9, usage 9 in every
gcell), while the spine showed 6 of 9 free. The router blocks a layer over a hard block
when the layer below belongs to the block and the layer above lies outside the routing
range, which is M7's case at the top (M6 is the lanes', M8 is out of range). The north
pins' nets therefore ran along the lanes' north edge to the centre channel and down it.

Trials on run top-i's tree, global routing only:

=====================================================  ==========  ===============
setting                                                overflow    M7 resources
=====================================================  ==========  ===============
as run (M2 to M7)                                      65          1,289,557
M2 to M8, M8 without adjustment                        0           1,991,963
M2 to M8, M8 with no capacity                          12          1,991,963
same, north pin buffers under their pins               24          1,991,963
same, and M7 without the stock 25% adjustment          0           2,850,076
=====================================================  ==========  ===============

With M8 usable, 523 units of guides went onto M8, which the top may not use, so M8 is
in the range with no capacity. The columns under the pins then filled up on M7 (usage 6
or 7 of 9, the stock adjustment taking the rest) and a few nets still turned off to the
channel, so M7 keeps its whole capacity at the top. The range goes back to M2 to M7
before the database is written, and the detailed router reads it from there.

Slew after global routing
-------------------------

With routed wires the first attempt (stopped in detailed routing) read 216 slew
violations against the 200 ps limit: the RAW outputs' port nets (up to 410 ps), driven
by BUFx24 repeaters about 160 um from their east pins, and the scan chain ends whose
buffers had moved under the north pins. Design repair does not buffer a port net, so
``post_grt.tcl`` now puts a buffer beside each west or east output pin whose driver is
more than 20 um away (289 pins) and then runs design repair. The first version built
those buffers before ``global_route -start_incremental`` and the legaliser crashed in
the router's callback (signal 11 in ``addDirtyNet``); they are now built after it.

About 20 clock pins behind the RAW stages' gates read 210 to 224 ps. Design repair
leaves clock nets alone, and upsizing their drivers in a scratch session made the
leaves worse (up to 394 ps with placement estimates), so they were left as they are.

Where the top's setup misses come from
--------------------------------------

The tree database's worst paths (flow's estimate, slow corner, placement parasitics)
fall into three groups. First, clock gate enables. The gate's clock pin leads the
registers that it clocks by the depth of its own subtree, 200 to 380 ps behind a gate
of 100 to 288 registers, while its enable comes from a port or from a register at the
mean arrival::

    raw_in_valid -> u_raw.u_gate_a.u_icg/ENA        -220.0   gate CLK 607 ps, its registers about 1000
    pix_in_valid -> u_input.u_set_gate.u_icg        -180.2
    u_hctrl.position -> u_sheet_bus.g_entry[*] gate -164.5   gate CLK 707 ps, launch 1072 ps

Second, the port of ``pix_out_ready``: hold repair put seven buffers (about 150 ps) in
front of the fanout to the 260 skid registers, because those registers sit up to 120 ps
after the mean arrival that the port's zero minimum delay counts from, and setup then
misses by 172 ps. Third, logic depth at the spine centre, for example
``u_hctrl.threshold`` to ``h_cpos`` and ``h_lpos`` (-170 ps before repair).

Across the top's own registers the tree spreads arrivals widely (tree stage before
repair, slow corner): 934 to 1,197 ps in the RAW stages, 1,002 to 1,186 ps in the
horizontal control, against a mean of about 1,100 ps. Both the gate lead and the spread
come from gated groups whose registers lie far apart along the spine.

Split gates, tried again in a scratch session from run top-i's placement (32 gates with
more than 24 registers split into 185 more, each at its registers' centroid), judged at
the tree stage before repair against the same steps without the split:

===========================  ============  ============  ============
tree stage, before repair    WNS (ps)      TNS (ns)      hold (ps)
===========================  ============  ============  ============
as run                       -239.1        -37.6         -125.1
gates split                  -270.0        -65.8         -163.6
===========================  ============  ============  ============

Splitting does not help: each enable must still reach every group, as far as the data
goes, through a buffer tree of its own (for ``raw_in_valid`` about 380 ps from the port
to the farthest split gate), and the spread of the registers' arrivals stays. What the
top needs is either enables that are known a cycle earlier (registered ports ahead of
the gates, or load enables instead of gates for the port-driven groups), or a tree built
along the spine so that gated and free registers share one trunk. Both are changes for
the next run, and the first is an RTL change with this report as its reason.

Detailed routing
----------------

Global routing ended with no overflow, and the router's checks found no antenna
violation (ASAP7 has no antenna rules). The detailed router's first iteration took 35
minutes on 8 threads and left 12,495 violations, mostly on M2 (3,978 end-of-line
keep-out, 1,795 recheck, 1,176 shorts) with 400,431 um of the 749,011 um of wire on M2
and none on M8. Its second iteration reached 20% in 11 minutes, which put the end of
detailed routing beyond this session. The run was stopped there and detailed routing
was run again from the same global route with ``DETAILED_ROUTE_END_ITERATION=1``, which
stops it after its second iteration, so that the top could reach GDS and ``signoff run``
with its violations in place.

Results
-------

Detailed routing left 1,983 violations after its second iteration, with no wire on M8
and 748,091 um of wire (399,207 um on M2). The GDS was streamed (``6_final.gds``).
``signoff run signoff/feshie_scl.toml`` was run in two parts, every check but ``drc``
and ``lvs`` first::

    SIGNOFF FAIL feshie_scl (not signed off): 21 passed; failed: crossings, macros,
    routing, slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt,
    faults; not run: drc, lvs

==================================  ==================================================
check                               figure (limit)
==================================  ==================================================
setup, func SS                      -194.3 ps, 493 of 10,537 endpoints, TNS -42.93 ns;
                                    ``pix_out_ready`` to ``u_skid.g_queue[0].data[16]``
setup, func TT                      -29.5 ps
output setup, func SS               -34.8 ps (``raw_out_data``, 13 endpoints)
hold, func                          -7.3 ps SS, -11.6 ps TT, -21.7 ps FF (170
                                    endpoints, mostly scan-in hops); the same in shift
data pin slew, SS                   16 pins, worst 221 ps (200) at
                                    ``clkbuf_0_u_raw.clk_b/A``
clock pin slew, TT                  142.9 ps (60), 21 pins in ``u_hctrl.h_cpos``
port skew                           65.6 ps (45.45), 27 port registers
macros                              12 differences in the lane's LEF: the top was
                                    floorplanned with the placed lane's abstract and
                                    is compared with the routed lane's
routing                             1,680 router violations (786 M2 end-of-line keep-out)
crossings                           419 unlisted crossings (the configuration had no
                                    crossing entries yet)
record                              compared with the lane's recorded figures
power, workload at TT               295.19 mW (eight lanes at 34.92 mW each)
IR drop, worst rail                 1.92% (13.4 mV; 2%), fed over 33 M9 pin shapes
cells                               25,929 synthesised, 44,514 placed, 5,655.1 um2
die                                 169,540 um2
==================================  ==================================================

Passed: bench, coverage, mutants, gate-level simulation (24 of 24), equivalence, rtl,
structure, power, ir, sdc, constrained, exceptions, placement, grid, levels, goals and
the rest. The project's own checks on this database: channels pass (7.96 to 8.01 um
between lanes, spine 105.57 um), SLVT share passes (top 8.9%, 3,975 of 44,514 cells;
lane 8.5%), and the top's scan shift simulation passes (19 chains, 18,237 scan flops).

Not read: the second part (``--only drc,lvs``) finished after 88 minutes, and a second
``--only crossings`` run with the crossing entries finished, but the machine holding
this run's build folder was replaced before either verdict was read, and the flat
timing and IR sum scripts were not run on it. The build folder is gone; the figures
above are the only record of this run, and the next run rebuilds both levels from the
committed files.

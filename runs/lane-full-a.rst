First lane runs to the routed database (lane-full-a, c and d)
=============================================================

The lane went through the whole flow for the first time, with scan chains stitched
after global placement, the clock tree with repair after the constraints are read
again, global and detailed routing. It stopped twice in the last steps, and a sign-off
run on what it left (``--only logic,layout,timing,decks``) showed what else the next
run needed.

Stages
------

===================  ==============  ================  ===========================
stage                WNS (ps, SS)    TNS (ps)          notes
===================  ==============  ================  ===========================
placement (ideal)    -21.3           -71.9             14 endpoints
tree, before repair  -82.4           -3,344.8          setup skew 306 ps
tree, after repair   -12.5           -64.7             582 hold buffers
global route         -13.2           -38.1             no overflow, 26.7% usage
detailed route       not timed       not timed         0 violations after 6 passes
sign-off, func, SS   -15.0           -15.0             extracted, hold +2.1 ps
===================  ==============  ================  ===========================

Detailed routing took 36 minutes on 8 threads, the tree 19 minutes (17 of them in
repair) and global routing 15.

What stopped the run
--------------------

The filler step stopped with ``[ERROR DPL-0050] No fillers found for RVTN``. The clock
gates are the RVT ``ICGx1``, and the platform's filler list has only the two threshold
flavours of the flow. The RVT fillers and decaps are now in the list.

The final report then stopped with ``[ERROR PSM-0069] Check connectivity failed on
VSS``, with every cell of the first row unconnected. The core started at the die's
south edge, so the ground rail of row 0 lay half outside the die and pdngen could put
no via on it. Sign-off saw the same as ``fail connected/VSS: 121 pins and shapes are
cut off`` and an LVS open on VSS. The core of both levels now starts one row (0.27 um)
above the south edge. The lane outline is unchanged and the lane loses one row of
standard cells (46 um2).

Sign-off on the unfinished lane
-------------------------------

With the ground rail left open, the run still passed placement, macros, structure,
crossings, equivalence, RTL, parasitics, corners, constrained, exceptions, sdc,
routing, DRC (9,324 markers of the 14 stock rules, none other) and power (34.85 mW on
the workload at TT). VDD dropped 0.62% against the lane's 1%. It failed on:

- slack: ``setup/func/SS: -0.015018 ns``, one endpoint, ``row_tap`` to the vertical
  multiply. Hold was +2.1 ps.
- electrical: ``u_coef_store.u_macro_gate.u_icg/GCLK 0.4662 ns (at most 0.2)``. The
  tree builder skips a net with one sink, so the ``ICGx1`` drove the coefficient
  macro's clock pin alone. The step after the tree now puts a ``BUFx8`` there.
- electrical: ``port_buffers: scan_out[1]``. The chain's last register drove the port
  and its own logic. The stitch now puts a buffer in front of each ``scan_out``.
- clocks: 37 register clock pins over 60 ps of slew at TT (135 ps worst), and 67 of
  the 571 port registers more than 45 ps from the mean arrival (53 ps worst). A
  ``BUFx8`` leaf drove 18 registers spread over 44 by 29 um. The next runs limit the
  leaf clusters to 20 um and 12 sinks.
- grid, LVS and IR on VSS, from the open rail above.

Clock tree trials
-----------------

The clock arrives at the lane's registers between 232 and 410 ps. The tree builder
balances the branches behind the 21 clock gates against the ungated registers by
adding delay buffers near the root (72 of them), and within a gated branch the leaves
still differ by up to 90 ps. Before the repair, the two failing stages of the vertical
filter lost about 50 ps each to skew (the sum register clocked 50 ps before the
product register that feeds it). We tried the builder's options on the placed lane,
reading skew and slack before repair:

========================================  ===========  =========  ===========
builder options                           setup skew   WNS (ps)   TNS (ps)
========================================  ===========  =========  ===========
flow's own                                306          -82.4      -3,154
``-balance_levels``                       306          -82.4      -3,154
``-no_insertion_delay``                   207          -92.4      -4,323
``-no_insertion_delay``, clusters 30/60   207          -92.4      -4,391
========================================  ===========  =========  ===========

None helped. Run lane-full-c then limited the leaf clusters to 20 um and 12 sinks, on a
new placement, and run lane-full-d built the tree of that same placement with the
builder's own clusters:

=============================  ==========  ============  ============  ============
run                            placement   tree, before  tree, after   hold buffers
                               WNS (ps)    repair (ps)   repair (ps)
=============================  ==========  ============  ============  ============
lane-full-a, own clusters      -21.3       -82.4         -12.5         582
lane-full-c, 20 um, 12 sinks   -46.9       -149.4        -48.6         2,148
lane-full-d, own clusters      -46.9       -149.4        stopped
=============================  ==========  ============  ============  ============

Skew and slack before repair were the same to the picosecond in c and d (setup skew
301.38 ps in both), so the cluster limit did not change the tree, and the loss against
run a comes from the placement, whose worst path was 25 ps worse. Run d was stopped
and run c's tree went on. The cluster settings stay in the flow until a run shows what
they do to the clock slew.

Run lane-full-c to sign-off
---------------------------

Run c took the fixes above (core one row up, macro row on the M4 tracks, RVT fillers,
buffered ``scan_out`` and macro clock, leaf clusters of 20 um) from commit 9946c94. Its
tree gave -48.6 ps after repair, global routing -51.4 ps with no overflow, and
detailed routing ended with no violation. ``signoff run`` then passed 24 checks, the
grid, LVS, DRC, power and IR among them, and failed three::

    fail setup/func/SS: -0.030166 ns (at least 0), u_line_buffer.g_macro[2].current[7]$_DFF_P_/QN
         to u_vertical_luma.product[2][17]$_DFF_P_/D; 14 of 3978 endpoints miss, by 0.2001 ns in all
    fail slew/func/TT: 106.79 ps (at most 60), u_coef_store.next_chroma[29]$_DFF_P_/CLK; 29 of 1662 pins over
    fail slew/func/SS: 1 pins over; worst u_coef_store.vcoef_luma[34]$_DFF_P_/D 0.2076 ns (at most 0.2)

=====================  ===============  ===============
item                   lane-full-a      lane-full-c
=====================  ===============  ===============
setup, SS (ps)         -15.0            -30.2
hold, worst (ps)       +2.1             +2.2
port skew, SS (ps)     53.3 (fail)      40.6 (pass)
clock slew, TT (ps)    135.5 (37 pins)  106.8 (29 pins)
VDD / VSS drop         0.62% / open     0.52% / 0.40%
power, TT              34.85 mW         34.86 mW
cells placed           24,715           24,919
cell area (um2)        2,999            3,019
=====================  ===============  ===============

The setup miss is the stage from the line buffer's word registers through the tap
select into the vertical multiply, as at placement, and it grew with the worse
placement. The lane's utilisation on the routed database is 56.1% against the 51%
planned (``scripts/checks/lane_utilisation.tcl``), because clock tree, hold buffers and
repair added 8% of cell area to an outline sized from the trial placement. The scan
shift simulation passed on the final netlist (two chains of 831 registers, 46 s).

Not checked in run a: the bench on the netlists, mutants and coverage (the function group
was left out), and the lock.

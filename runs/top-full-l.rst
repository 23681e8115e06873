Top with late enables off the clock gates, stopped at global route (top-l)
=========================================================================

Run top-l builds the top from an empty build folder on this slower machine, after the
lane of run lane-full-h, with ``make NUM_CORES=14 top-cts`` and then ``make
NUM_CORES=14 top-final``. Synthesis, placement and the tree come from commit 1ced742
(flow of commit eed7e11). Against run top-k it changes:

- RTL, from run top-k's setup report (commits be8e931 and 1ced742): the sheet register
  and the input row count take their late decision (``present``, the row end from the
  port's accept) as the last pick in front of the register, the input set loads through
  an enable, and the sheet FIFO's entry gates no longer see the late pop. Top bench 16
  of 16, coverage and mutants (the same six survivors) pass on this RTL.
- Flow: the top is synthesised with the routed lane's views and without clock gates
  from synthesis (fd2d8c2), the spine's grid stacks use a 78 nm V6 cut pitch (bc00d87),
  the 35 gates with eight or more registers are sized to ICGx4 before the tree, and the
  detailed router may run up to 30 iterations (eed7e11).

Stages
------

==========================  ==========  ===================================================
stage                       time        result
==========================  ==========  ===================================================
synthesis                   2 min       27,296 cells (top-k 25,833), 67,307 um2 with lanes
floorplan and placement     14 min      WNS -93.3 ps, TNS -2.91 ns, 79 endpoints (ideal
                                        clocks, ``timing_3_place.rpt``)
tree with repair            36 min      before repair WNS -194.0 ps, hold -220.8 ps;
                                        9,712 hold buffers for 3,101 endpoints; after
                                        repair WNS -110.8 ps, TNS -16.76 ns, hold +3.6 ps
global route                11 min      stopped, 11 overflowing cells (GRT-0116)
==========================  ==========  ===================================================

The first placement of commit be8e931 read -197.6 ps, on ``pix_in_valid`` to
``u_row_seq.in_row``: with a plain load enable, synthesis had fed the row end into the
incrementer as its carry in. Commit 1ced742 puts a late pick in front of the register,
and the placed top's worst paths are then the horizontal control's position logic, as
in run top-k (-93.3 ps against -78.9 ps). No clock gate enable is among the worst
placed paths any more. After the tree, the worst setup endpoints are the lanes' scan
inputs (``u_lane7/scan_in[0]``, -184.6 ps before repair), which the flow's constraints
time at the functional clock.

Global routing
--------------

The global router ended with 11 overflowing cells, 10 on M6 and one on M4, all at the
north edge around the centre channel (x = 350 to 361 um, y = 234.8 to 237.1 um)::

    M6             1446586         11851            0.82%             1 /  0 / 10
    Total         13159695       1326756           10.08%             2 /  0 / 11
    [ERROR GRT-0116] Global routing finished with congestion.

They belong to six register port nets whose north pins stand within 6 um of the centre
channel (``cfg_addr[2]``, ``[3]`` and ``[11]``, ``cfg_wdata[3]``, ``cfg_rdata[13]``
and ``[15]``). A global route of the same database in a scratch session, with the
congestion kept and the guides written, shows ``cfg_addr[2]`` leaving its pin (x =
345.86 um) on M6 along the strip above the lanes, stepping down M7 for three cells at
x = 350 um and then running sideways on M6 over lane 2's top rows into the channel,
down M5 in the channel and back along M4 in the spine to its buffer, which stands right
under the pin. Other nets of the pin row spread along that strip as well before they
turn down M7 (``cfg_addr[1]``, pinned at x = 345.6 um, runs down M7 at x = 334.0 um),
and M7 over lane 2 carries only one or two nets a column there, so the router seems to
see far less M7 capacity over the lanes than the 0.064 um tracks give. That is not
confirmed yet. Run top-k, with the same pins and grid, had no overflow, so the north
row has little margin either way. A trial on the same database points the
same way: with 10% of M8's capacity given back to the global router (adjustment 0.9
instead of 1.0 in ``pre_grt.tcl``), it finished with no overflow and used M8 on only
28 cell edges::

    M7             2850076         11335            0.40%             0 /  0 /  0
    M8              463008            28            0.01%             0 /  0 /  0
    Total         13622703       1322605            9.71%             0 /  0 /  0

So an M8 without capacity costs M7 over the lanes much of its room. Commit 1df3c2f put
that setting into ``pre_grt.tcl``, and the route stage was run again
from this run's tree: the global route then ended with no overflow, 618 hold buffers
(hold +10.0 ps, setup -176.0 ps with routed-wire estimates), and 11 guides left on M8,
all short steps across a lane's edge beside the centre channel. The detailed router
stopped on them before its first iteration::

    [ERROR DRT-0155] Guide in net cfg_rdata[9] uses layer M8 (16) that is outside the
    allowed routing range [M2 (4), M7 (14)] with via access on [M1 (2)].

Rewriting the guide file did not help, since the router reads the guides from the
database. ``post_grt.tcl`` now moves those guides to M6 in the database (and the M7
guides that climbed to them step down to M6 instead); on this run's global route
database that left no guide on M8. The same step, applied to that database by a
scratch script, let the detailed router (14 threads) start: its first iteration took
about 25 min and left 14,101 violations, its second about 50 min and left 27 (run
top-k: 2,146 after two iterations). The run was stopped there, in the third
iteration, because the session ended; the routed database was not written, and the
top has no GDS or sign-off from this run.

Two ways round it were tried and taken out again (commits 81bc3ee, c99e9d3 and
f69eb53): keeping the congestion with ``-allow_congestion`` let the first global route
finish, but the flow's incremental route after power recovery stopped on the same cells,
and with the option given there too, parasitics estimation found no usable route::

    [ERROR EST-0005] Run global_route before estimating parasitics for global routing.

The top was therefore not routed in this session, and ``signoff run`` was not run on
it. The sign-off figures of the top in the README and in signoff/pending stay those of
run top-k.

Tree trial
----------

The tree of this run spreads the top's registers from 784 to 1,048 ps at SS (mean
873 ps, tree stage before repair, read in a scratch session). The builder hangs leaf
buffers at x = 260 to 300 um on a branch from x = 505 um through three repair buffers,
about 100 ps after the mean, and leaves that also feed a clock gate are never trimmed
by the balancing, which takes only buffers with registers alone below them as leaves.

Commit ba32352 added a step before the balancing that moves gates off such leaves and
hangs each leaf more than 30 ps late on a nearer branch. A second build of the tree
from the same placement (``build/flow/feshie_scl_b``, 4 threads) gave:

===========================  ============  ============  ============  ============
tree stage                   WNS (ps)      TNS (ns)      hold (ps)     hold buffers
===========================  ============  ============  ============  ============
run top-l, before repair     -194.0        not kept      -220.8
run top-l, after repair      -110.8        -16.76        +3.6          9,712
trial, before repair         -247.4        -39.4         -184.2
trial, after repair          -166.8        -18.91        +1.7          9,428
===========================  ============  ============  ============  ============

The trial narrowed the leaves (the registers then spread from 893 to 977 ps, with 52
registers earlier, 36 of them RAW output registers), but it needed almost as many hold
buffers and left setup 56 ps worse, so the step was taken out again. Its global route stopped as
well, with 5 overflowing cells at the same place. The hold buffers
therefore do not come mainly from the leaves' spread. Six of the seven endpoints that
the hold repair reported as worst on its way are scan inputs (SI pins), and in run
top-h 1,310 of 1,879 endpoints below -10 ps were scan hops. With 5% derates on about
900 ps of insertion, a hop between registers of different branches carries tens of
picoseconds of hold pessimism, so stitching each chain leaf by leaf is the next change
to judge at the tree stage. This run's tree, read before repair in a scratch session
at SS alone (the flow repairs at SS and FF together), missed hold on 1,747 endpoints:
1,351 scan inputs (worst -220.8 ps, median -23.4 ps), 374 data pins (105 RAW output
registers, 74 of the row sequencer's output set, 64 of the input stage's beat
registers behind the port's zero minimum delay) and 22 scan enables.

What was not run
----------------

Detailed routing to its end (stopped in its third iteration with 27 violations), GDS, ``signoff run``, the timing ECO stage (``make top-eco``, new in
commit eed7e11 and not yet run) and the own checks on a routed top.

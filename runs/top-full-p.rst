Top with the RAW stages placed and the tree's far leaves moved (top-p)
=====================================================================

Run top-p builds the top from synthesis with ``make NUM_CORES=12 top-final`` and then
``make NUM_CORES=12 top-eco``, after ``make NUM_CORES=8 lane-abstract`` had built the
lane's tree, route and views again at commit c11586c (the lane's inputs are those of
run lane-full-h, and its views came out byte for byte the same). The lane's
``signoff run`` (``-j 3``) said ``SIGNOFF PASS scl_lane: 28 passed`` with run
lane-full-h's figures. Synthesis and placement ran at commit c11586c. The tree stage
was started four times (below) and ran to the end at commit 4f1f184; global routing
to GDS ran at that commit, the ECO at commit 8e8ca38.

Causes and changes
------------------

Run top-o's misses and where they came from:

- Setup on ``raw_in_data`` to the first RAW stage (-42.3 ps). Nothing but wire lies
  between the pass-through's two register stages, so global placement sees the same
  wire length anywhere on the line between the west and east pins, and it put both
  stages in the middle (first stage x = 258 to 465 um, second 305 to 631 um), 320 um
  from the input pins. After global placement the stages now move into 16 um bands at
  0.3 and 0.7 of the die's width (``flow/scripts/top_raw_place.tcl``), as the plan
  has them.
- Data slew (up to 321.5 ps on 6 pins): the timing repair at global route takes
  buffers out and moves cells after the design repair there, which left
  ``sheet_data[26]`` driven by an ``INVx4`` over about 300 um. Design repair now runs
  again after the timing repair.
- Clock pin slew (73.7 ps at TT on 6 pins): clock drivers whose loads read more than
  60 ps at SS on placement estimates are now sized up in the tree stage (15 in this
  run, among them four free-tree branch buffers at 145 to 195 ps).
- Hold (-18.7 ps at SS) and what setup is left: the timing ECO on the routed database
  (``make top-eco``), tried first on a copy of run top-o (below).

The tree stage, four starts
---------------------------

First start (commit c11586c). With the slow branch buffers sized up, the free tree got
faster and the balancing target, the 90th percentile of the ungated registers, fell to
866.9 ps (run top-o: 965.9 ps). The gated registers' subtrees cannot come earlier, so
the mean of all registers stayed well above the target. Read on the tree's database
with placement estimates (slow corner, derated)::

    mean of all isp_clk registers   917.4 ps
    u_raw.data_a (288)              p50 908.1, p90 1070.8 ps
    u_input.beat_data (128)         p50 958.3, max 989.5 ps

The first RAW stage's leaf ``clkbuf_leaf_64`` at x = 210 um hung from the branch
``clkbuf_3_6_1`` at x = 489 um, behind two repeaters and three wire buffers from the
flow's clock net repair, and came 130 ps late. The tree builder shares the leaves out
evenly among the last branches, not by distance. Both would have failed sign-off's
port skew limit (45.45 ps). The run was stopped during global routing. The balancing
target now takes the percentile over the gated and the ungated registers.

Second start (commit d7c100a). The target came out at 921.1 ps. A leaf more than
``CLOCK_REPEAT_UM`` from its branch was to move to a nearer branch of the same depth,
but none moved: the branch above a leaf was taken as its immediate driver, which for
the RAW leaves was a wire buffer of the clock net repair driving five leaves. The
branch is now found through those buffers. Stopped during the tree stage's repair.

Third start (commit f795e82). Seven leaves moved, five RAW leaves among them from
312.5 um to about 65 um. Stopped during global routing, because on this tree the RAW
leaf ``clkbuf_leaf_70`` was its branch's only leaf and stayed 323 um away, 96 ps after
the mean, and an input beat leaf behind its gate stood 83 um from its
branch after the leaf move (65 ps after the mean, past its repeater). A far leaf now
moves even when it is its branch's last, the buffers above it that drive nothing are
taken out, gated trees are searched too, and a leaf with no branch in reach and at most
twice the reach away is drawn back inside it. Fourth start (commit 4f1f184)::

    clock_balance: clkbuf_leaf_70_isp_clk_top_regs moved from clkbuf_3_7_1_isp_clk_top_regs
                   (323.3 um) to clkbuf_3_2_1_isp_clk_top_regs (75.1 um), 4 buffers taken out
    clock_balance: clkbuf_4_11__f_u_input.beat_clk drawn back from 83.4 um to 79.0 um
    clock_balance: 15 leaves moved to a nearer branch or drawn back
    clock_balance: 16 clock drivers sized up
    clock_balance: isp_clk, 1207 ungated registers, median 847.3 ps, target 919.9 ps

On that tree no RAW or input beat register stands more than 40 ps from the mean
(placement estimates); the horizontal phase registers, which are not port registers,
stand up to 74 ps after it.

Stages
------

==========================  ==========  ===================================================
stage                       time        result
==========================  ==========  ===================================================
synthesis                   1 min       27,288 cells, as in run top-o
floorplan and placement     11 min      the RAW stages moved from x 256.7 to 465.2 um and
                                        305.8 to 631.4 um into 205.6 to 221.6 um and 490.4
                                        to 506.4 um; flow check clean; setup -134.6 ps at
                                        placement (ideal clocks, ``u_hctrl.h_cpos``), the
                                        RAW output ports at -92.0 ps before their port
                                        buffers
tree and repair (fourth)    16 min      15 leaves moved or drawn back, 16 clock drivers
                                        sized up, target 919.9 ps, three passes; setup
                                        -82.0 ps, hold +10.0 ps, 1,321 hold buffers (run
                                        top-o: 2,769)
global route                36 min      no overflow; useful skew 127 ``BUFx4`` in front
                                        of 108 registers; setup and hold repair (20% of
                                        1,147 failing endpoints), 677 hold buffers, then
                                        design repair again (109 nets, 110 buffers);
                                        setup -56.2 ps, TNS -11.0 ns, hold +14.8 ps with
                                        routed-wire estimates (run top-o: -74.7 ps,
                                        -22.0 ns, +14.4 ps)
detailed route              63 min      30 passes (15,748, 3,476, 2,764, 275, 67 and then
                                        between 13 and 26), ended with 16 violations, all
                                        on ``cfg_addr[5]``: shorts on M6 over lane 2 and
                                        two cut spacing errors
fill, final report and GDS  8 min       ``6_final.gds``
==========================  ==========  ===================================================

``cfg_addr[5]`` enters on M7 at x = 327.68 um, in a row of north pins on every M7
track, and must run down over lane 2, where only M7 is free. Run top-o's route found
a clean way for the same pins.

The ECO tried on run top-o
--------------------------

Before this run reached its routed database, the timing ECO (``eco_timing.tcl`` at
commit 84545d6, 6 threads) ran on a copy of run top-o's routed top with only the
changed cells and the cells they touch routed again, design repair at a 20% slew
margin, and clock buffers sized past 75 ps of slew at SS. Its own extracted timing::

    before   setup -61.87 ps, hold -18.65 ps
    repair   6 clock buffers sized up (clkbuf_1_0_0_u_raw.clk_b and four free-tree
             branch buffers), 21 buffers in 20 nets for slew, 429 cells resized
             (216 to a faster threshold), setup -37.1 ps (u_row_seq.in_row[6]),
             203 hold buffers, hold +10.0 ps
    route    535 cells changed, 1,405 with the cells they touch, 2,966 nets routed
             again; the detailed route took 73 min and ended clean

The first try stopped in legalisation (DPL-0033), because the tree's buffers are FIRM
and a sized-up clock buffer kept its place on its neighbours; sized cells are freed
now. Sign-off's timing groups on the copy (``--only corners,parasitics,slack,clocks,
electrical``, a scratch configuration naming the copy's files) read worse than run
top-o itself:

==========================  ==========================  ===============================
check                       top-o                       top-o after the ECO
==========================  ==========================  ===============================
setup, func SS              -42.3 ps, 164 endpoints     -97.7 ps, 127 endpoints
output setup, func SS       met                         -96.6 ps (raw_out_data[57])
hold, SS                    -18.7 ps                    -4.9 ps (pix_in_data[97])
clock pin slew, TT          73.7 ps, 6 pins             71.3 ps, 6 pins
data pin slew, SS           321.5 ps, 6 pins            377.8 ps, 28 pins
==========================  ==========================  ===============================

The worst paths went through ``HB1xp67`` buffers (98 ps each) that design repair had
put on long lane output and port nets: the script did not apply the flow's
``DONT_USE_CELLS`` and had no routed-wire estimates for the nets it split. The ECO
now applies the list, leaves design repair to the global route stage, and sizes only
clock buffers past 180 ps.

Sign-off before the ECO
-----------------------

``signoff run signoff/feshie_scl.toml -j 6`` at commit e5032f7 on the database that
``make top-final`` wrote, 59 minutes beside the ECO's second start::

    SIGNOFF FAIL feshie_scl (not signed off): 24 passed; failed: routing, lvs; open:
    slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, faults

==========================  ==============================  ===============================
check                       top-o                           top-p before the ECO
==========================  ==============================  ===============================
setup, func SS              -42.3 ps, 164 endpoints         -51.1 ps, 163 endpoints, 1.54 ns
setup, func TT / FF         +78.1 / +142.3 ps               +61.3 / +118.3 ps
output setup, func SS       met                             -31.5 ps, 14 RAW outputs
hold, SS / TT / FF          -18.7 / -14.5 / -9.9 ps         -16.3 / -2.2 / -7.5 ps (input
                                                            port paths)
port skew                   35.5 ps (45.45)                 passes at every corner
clock pin slew, TT          73.7 ps, 6 pins                 68.7 ps, 2 pins (60)
data pin slew, SS           321.5 ps, 6 pins                247.0 ps, 4 pins (200)
routing / LVS / DRC         0 / clean / clean               20 on cfg_addr[5] / one short /
                                                            clean
power, workload at TT       297.4 mW                        302.0 mW
wire                        759,104 um                      869,950 um
cell area                   5,436 um2                       5,710 um2
==========================  ==============================  ===============================

The first RAW stage now stands 214 um from its pins, but the wire still goes through
eight repair buffers (406 ps at SS), and the port paths pay the derates on about
920 ps of insertion. The ECO's repair reads the worst of them at -11.9 ps after sizing.

The ECO
-------

The first ECO on this run (commit 8e8ca38) repaired setup from -54.35 to -11.87 ps
with its own extracted timing (244 cells resized, 156 up and 88 to a faster threshold,
five endpoints left, all ``u_raw.data_a``) and hold from -13.45 to +10.0 ps with 8
buffers, and routed 1,780 nets again, ``cfg_addr[5]`` among them. Its route went on
for 64 passes and ended with 6 violations, and the stage then stopped with a Tcl error,
because the script had been edited while it ran. The second start (commit e5032f7)
ends its routes at 30 passes and routes the nets with violations again, three routes
at most. Each of its three routes left violations on ``cfg_addr[5]`` alone, and the
last left 38::

    eco_timing: route 1 left violations on 1 nets, cleared, routing again
    eco_timing: route 2 left violations on 1 nets, cleared, routing again
    eco_timing: violations left on 1 nets after 3 routes

Routing that net again does not mend it: its M7 track is blocked below the north pins
and every track beside it carries another north pin's net, so the router steps onto M6
over lane 2. The fix belongs in the floorplan (the north pins' M7 tracks kept clear of
the top grid's straps down to the spine) or in a route of that net ahead of the
others; neither has been tried. The ECO database's sign-off has not been run.

What was not run
----------------

The own checks (``make checks``) were not run on this run. ``make signoff`` was not
run as one command.

Lane signed off (lane-full-f)
=============================

Run lane-full-c failed sign-off on three counts (setup, clock slew, one data slew) and
routed to 56.1% against the planned 51%. Its worst setup path read::

    u_line_buffer.g_macro[2].current[7]$_DFF_P_/QN to u_vertical_luma.product[2][17]$_DFF_P_/D
    -0.030166 ns, 14 of 3978 endpoints miss

The path had two causes. The launching word register was clocked 355 ps after the clock
pin and the capturing multiplier register 252 ps after it, because the tree builder
balances gated branches only coarsely (the lane's branches spread from 277 to 368 ps
and its line buffer macros sat at 116 ps). And the tap select (a 6-to-1 choice of word
register per tap) stood between the word register and the multiplier, so the data path
alone was 797 ps of the 909 ps period.

Changes for this run
--------------------

- RTL (commit 32ad8b1): each tap gets a register that is loaded with the next low pixel
  of the word register that its tap names. The tap select moves ahead of a register,
  at the same latency. With the taller outline the placed lane read -111 ps on the old
  RTL and -2.8 ps on the new one (ideal clocks, ``timing_3_place.rpt``).
- Clock tree (commit 8e65193): ``clock_balance.tcl`` runs after the tree and before
  repair. It moved 6 leaf buffers to their registers and, in four passes, put buffers in
  front of early gates and SRAMs or hung late ones a stage higher, until each branch's
  mean arrival was within about half a buffer (15 ps) of the ungated registers' mean
  (356 ps). Hold repair after the tree then needed 113 buffers, against 2,148 in run
  lane-full-c.
- Outline 171.99 x 65.61 um, 13 rows taller (commit a979c71), 16 ps hold margin in the
  lane, and slew repaired 20% under the limit.

The tree was built with ``clock_balance.tcl`` as of commit 8e65193. Later edits to that
script (guards for the builder's dummy loads, and the late-enable step for the top) came
after this lane's tree, and its stamp was refreshed by hand, so a clean rebuild runs the
later script.

Results
-------

Flow (8 threads): placement 12 min, tree with repair 14 min, global route with repair
8 min (no overflow), detailed route 36 min (0 violations), finish 3 min.

``signoff run signoff/scl_lane.toml --record``::

    SIGNOFF PASS scl_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

==========================  =================  =================
figure                      lane-full-c        lane-full-f
==========================  =================  =================
setup, func SS              -30.2 ps           +9.7 ps
hold, worst (FF)            +2.2 ps            +7.5 ps
clock pin slew, TT          106.8 ps (60)      56.5 ps
data pin slew, SS           207.6 ps (200)     180 ps
port skew, SS               40.6 ps (45.5)     41.4 ps
hold buffers after tree     2,148              113
placed cells                24,919             24,782
cell area                   3,019 um2          3,017 um2
utilisation (own check)     56.1%              50.4%
power, workload at TT       34.86 mW           34.92 mW
IR drop VDD / VSS           0.52% / 0.40%      0.42% / 0.33%
==========================  =================  =================

The worst setup path is now ``u_line_buffer.row_tap[0][10]`` to
``u_vertical_luma.product[0][71]``, through the 2-to-1 choice between a tap register
and the write stream's pixel. Port skew (41.4 of 45.5 ps) and clock slew (56.5 of 60 ps)
are the checks with the least room.

The lane's scan shift simulation (``tests/scan/run.sh lane``) passes on this run's
netlist (2 chains of 871 flops, 1,872 bits checked), and the four-state reset
check (``tests/xprop/run.sh``) passes on the RTL. Not checked here: the flat timing
across the top, which needs the routed top.

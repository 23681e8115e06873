Schedule without padding sheets and the command grant, laid out (top-x)
======================================================================

Run top-x is the top of commit b76cfee (docs to 125ecb9), built by ``make -j2 signoff``
in a fresh clone whose build folder held run lane-full-m's lane after its timing ECO.
The command judged the lane (see that run's record) while the top went through
synthesis, placement and its tree.

Placement
---------

A trial placement of the same RTL at 8 threads, in a worktree, read -69.5 ps (TNS
-5.1 ns, 188 endpoints), against -237.6 ps for the first build of this schedule
(commit e97b62f, run top-u). The chained and frame-changing row ends are now decided
from the row state, so the position loop no longer waits for the fit tests. Run
top-x's own placement at 12 threads:

=====================  ==================  ==================  ==================
placed, ideal clocks   top-u (e97b62f)     top-w (cff39c8)     top-x (b76cfee)
=====================  ==================  ==================  ==================
worst setup            -237.6 ps           -48.0 ps            -60.7 ps
TNS                    -58.1 ns            -0.99 ns            -5.47 ns
failing endpoints      540                 47                  184
=====================  ==================  ==================  ==================

The worst paths are ``pix_in_sof`` to the input scheduler's ``need`` (-60.7 ps), the
look-ahead's own position loop into ``preloaded`` and ``rest`` (-56 ps), and the
horizontal control's position into ``past_stay`` and ``below`` (-55.8 and -52.4 ps).

Tree and global route
---------------------

The tree stage's repair ran for 46 minutes and ended at -115.3 ps (TNS -28.1 ns), all
of the worst on ``pix_in_sof`` into ``u_row_seq.in_row``, the paths that resistance-aware
layer assignment takes up at global route. The global route overflowed on three north
pin nets (``cfg_addr[0]``, ``cfg_addr[5]``, ``cfg_wdata[23]``) in the top row of
gcells, where the lanes leave no horizontal capacity, and its extra iterations removed
the overflow after 16 minutes. Before its repair it read -89.2 ps (TNS -9.45 ns); the
useful skew step and the repair took it to -10.5 ps on ``pix_in_sof`` to
``u_row_seq.in_row[4]``.
The repair ended at -10.8 ps (TNS -51 ps) with hold at +15.0 ps, the post-route
margin, after 567 hold buffers; the stage took 90 minutes in all. One north output,
``cfg_rdata[30]``, read 207 ps of slew against 200 after it.

Detailed route and the routed top
---------------------------------

The detailed route ended clean after 59 minutes (0 violations, 29.4 GB at its peak).
The flow's final report read setup -2.08 ps with TNS -2.08 ps, one endpoint. ``make
-j2 signoff`` was stopped by hand once the final stage was done (06:55), because its
ECO chain (three rounds of 35 to 65 minutes each on run top-w) would not have ended
within the session. ``signoff run signoff/feshie_scl.toml -j 14 --record`` then judged
the routed top::

    FAIL  slack        35 of 36 items passed
            fail setup/func/SS: -0.002078 ns (at least 0), u_hctrl.threshold[3][0]$_DFF_P_/QN to u_hctrl.u_lookahead.sheets[7]$_SDFFE_PN0P_/D; 1 of 11472 endpoints miss, by 0.002078 ns in all

Hold, slew, capacitance and the rest of the timing items passed. The one miss runs
from a per-frame threshold register through the look-ahead's copy of the window rule
into its sheet count, a path that the first ECO round's resizing is made for. A
threshold swap of the routed database (flow/scripts/eco_vt_swap.tcl at a margin of
10 ps, tried by hand) found 92 cells on paths within 10 ps and swapped none: each was
a register, which the script leaves on its threshold with the clock tree, or a cell of
the super-low threshold already. Its database, the routed top with its final report
made again, is the one judged above.

``levels`` failed as well (``scl_lane: no run of its own has judged this GDS``): the
lane had been set back to its timing ECO's database after its own sign-off, which wrote
the lane's GDS again.

=====================  ==================  ==================
sign-off figure        top-w (5th ECO)     top-x (routed)
=====================  ==================  ==================
setup at SS (est.)     +9.7 ps             -2.1 ps
setup at TT            +127.9 ps           +136.5 ps
hold at FF (est.)      +7.9 ps             +6.1 ps
cells placed           42,232              44,449
cell area              5,820.8 um2         6,083.1 um2
top's own power (TT)   not kept            18.9 mW
static IR drop, VDD    1.89%               0.54%
=====================  ==================  ==================

The project's own checks on this layout, run by hand: scan shift through every chain of
both levels, utilisation (51.5%), channels (7.96 to 8.01 um) and SLVT share (lane 13.1%,
top 11.6%) pass. ``scripts/flat_timing.sh`` fails on the same setup endpoint (-2.1 ps at
SS in func mode) and on hold at FF in shift mode inside lane 2 (-4.9 ps on
``u_lane2/u_vertical_chroma.product[0][55]``'s scan input, +11.3 ps in the lane alone),
with every other figure met (hold +6.4 ps at FF in func mode).

Not done: the ECO chain, the hand-off views (``make top-abstract``) and a run of the
whole ``make signoff`` to its verdict on this layout.

After these figures landed, the first ECO round (``make top-eco``) was started on the
routed top and stopped before its route: its setup repair found the one endpoint and
changed nothing (``RSZ-0062``), since sizing and the threshold swap are the only moves
it allows, and its hold repair added two buffers. The path runs from the per-frame
thresholds through the look-ahead's copy of the window rule, which forms its fraction
compares from the position in the loop (``CARRIED_BELOW`` off), where the horizontal
control carries them in registers. Carrying them in the look-ahead too, or delaying the
clock of ``sheets[7]`` within its hold room, are the two repairs at hand.

Clock delay and the first ECO round
-----------------------------------

Every cell of the failing path was of the super-low threshold already, and the
thresholds' gated clock reached ``threshold[3][0]`` 113 ps after the tree reached
``sheets[7]``. A probe of the routed database read 25.8 ps of setup on the paths that
start at ``sheets[7]`` and 18.9 ps of hold into its scan input at FF, so its clock can
come later. ``flow/scripts/eco_clock_delay.tcl`` (``make top-skew``) puts one
``BUFx2_ASAP7_75t_SL`` in front of the register's clock pin, legalises it, and routes
the two clock nets again. It stops if the register keeps less than 5 ps on any of its
own paths::

    eco_clock_delay: u_hctrl.u_lookahead.sheets[7]$_SDFFE_PN0P_ before, setup into it -2.1 ps, hold into it +18.9 ps, setup from it +25.8 ps
    eco_clock_delay: u_hctrl.u_lookahead.sheets[7]$_SDFFE_PN0P_ after, setup into it +9.3 ps, hold into it +10.7 ps, setup from it +12.0 ps

Carrying the fraction compares in the look-ahead's registers, as the horizontal control
does, would have mended the path in the RTL, but it would have taken a new build of the
top. The first try of the route stopped on DRT-1231 at
``u_skid.g_queue[2].data[16]`` (flipped), and the second try ended clean after five
passes (311, 297, 297, 3 and 0 violations). The step took 65 minutes at 12 threads,
nearly all of it in the router's passes over the whole die. The flow's final report
then read setup +1.67 ps, on ``threshold[3][0]`` into the look-ahead's ``vertical[2]``.

The first timing ECO round (``make top-eco``, now on the clock delay's database, with
the lane's final views) found no setup miss and 41 hold endpoints within its margins
(10 ps, and 20 ps more on the lanes' scan inputs), changed 21 cells with 2 new hold
buffers, and routed 169 nets again.

``make -j2 signoff SIGNOFF_ARGS=--record`` built these steps in a clone of commit
edcff5a, and its sign-off of the top failed only on ``levels``, because the lane's run
had failed on a stale pending row (see run lane-full-m). The same command at commit
0f1ac0b, with nothing left to build, said::

    SIGNOFF PASS scl_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS feshie_scl: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=====================  ==================  ==================
sign-off figure        top-x (routed)      top-x, ECO steps
=====================  ==================  ==================
setup at SS (est.)     -2.1 ps             +2.1 ps
setup at TT            +136.5 ps           +135.2 ps
hold at FF (est.)      +6.1 ps             +6.7 ps
cells placed           44,449              44,471
cell area              6,083.1 um2         6,084.7 um2
power (TT)             18.9 mW, top only   295.5 mW, lanes in
static IR drop, VDD    0.54%, top only     1.90%, lanes in
=====================  ==================  ==================

The routed top's run had judged power and IR drop without the lanes' power (it wrote
18.9 mW, the top's own), so its 0.54% is not comparable. With the lanes' power the
worst drop lies inside lane 2, at 1.90% against the top's 2%, and the own check's sum
with the lane's own drop is 2.41% against 3%.

The own checks in the same run: flat timing passed (setup +2.1 ps at SS, hold +5.5 ps
at FF in both modes), and so did scan shift at both levels, utilisation (51.5%),
channels (7.96 to 8.01 um), SLVT share (lane 13.3%, top 11.6%), the summed IR drop,
the four-state reset check and ``command_latency``. ``frame_time_edge`` failed on
143 x 9 at 4.0, as before. ``make top-abstract`` then wrote the hand-off views from the
ECO round's database, and each mode's SDC read back alone without a warning.

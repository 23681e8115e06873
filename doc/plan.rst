Feshie-SCL plan
===============

Feshie-SCL resamples an 8-bit YCbCr 4:2:2 stream by any ratio from 1/4 to 4 in each
direction with separable 64-phase polyphase filters, five taps vertically and six
horizontally. It runs on ``isp_clk`` at
1.1 GHz (909 ps) and is built from eight identical lane partitions (``scl_lane``,
instances ``u_lane0`` to ``u_lane7``) and a top level (``feshie_scl``) that holds the
control along a spine. Lane k owns input columns c with c mod 8 = k. The ports and
registers are specified in the interface document. This page is the specification of
the function, the pipeline, the partitions and the floorplan.

Filtering
---------

The vertical filters have five taps and the horizontal filters six (see "Tap count"),
with 10-bit two's complement coefficients in units of 1/256. A filter output is

    y = clamp((sum of c_i * s_i + 128) >> 8, 0, 255)

where ``>>`` is an arithmetic shift (rounding half up) and s_i are unsigned 8-bit
samples. Luma and chroma are filtered alike, chroma as unsigned offset values. The
boost-up coefficient sets have a gain above one at high frequencies, so the clamp is
part of the function, not a guard.

The vertical filters run first, on the line buffer's rows, and give a vertically
filtered line at the input width. The horizontal filters then run on that line. Both
directions use the same kind of position arithmetic.

Positions and taps
------------------

Positions are unsigned fixed-point numbers with 16 fractional bits. Output column j
has the position

    a_j = H_INIT + j * H_STEP

and output row i has v_i = V_INIT + i * V_STEP. Position a lies half a column to the
right of the output pixel's centre, so the 1:1 setting with centres aligned is
H_STEP = 1.0, H_INIT = 0.5, and a centre-aligned scale by H_STEP has H_INIT =
H_STEP / 2.

Luma. With f = floor(a) and phase p = bits [15:10] of a (the top six fraction bits),
the six taps are columns f-3 to f+2 and tap i multiplies column f-3+i. The filter of phase
p is centred at f - 0.5 + p/64, a group delay of 2.5 - p/64 counted from the newest
tap, so the 64 phases cover group delays from 2.5 down to 1.5 in equal steps.

Chroma. Output column j carries Cb when j is even and Cr when j is odd, and its
chroma taps are samples of that kind only (columns of the parity k = j mod 2). With
b = a + 0.5, F = floor(b) and e = (F xor k) and 1, the anchor is g = F - e and the
taps are columns g-6, g-4, g-2, g, g+2, g+4. The chroma phase is 32e + bits [15:11] of b.
The coefficient word read at luma phase p holds both chroma sets that can follow from
p, one for e = 0 and one for e = 1 (see the word layout in the interface document),
so the hardware only selects the set by e. The model fills the word of phase p with
the chroma sets of phases ((p/2 + 16) mod 32) and 32 + ((p/2 + 16) mod 32), which
centres the chroma filter on the luma filter's centre.

For example, at 1:1 with H_INIT = 0.5 every output has p = 32, f = j, F = j + 1, e = 1
and g = j: each output takes its own column's luma and chroma at the zero-delay phase.

Rows. Output row i uses rows floor(v_i) - 2 to floor(v_i) + 2 with the vertical set
of phase bits [15:10] of v_i, one set for luma and chroma. Chroma is filtered
vertically on the same rows as luma, since 4:2:2 has full vertical chroma resolution.

Edges. A tap outside the image takes the nearest sample of its own kind inside it:

- a row r < 0 reads row 0, and r > IN_HEIGHT-1 reads row IN_HEIGHT-1;
- a column c < 0 takes Y of column 0 and C of column (c mod 2), or of column 0 when
  IN_WIDTH is 1;
- a column c > W-1 (W = IN_WIDTH) takes Y of column W-1 and C of column W-1 when c-W+1
  is even, else of column W-2 (column W-1 when W is 1).

Filter bank
-----------

The bank is built as the reference paper describes ("Hardware Implementation of an
Advanced Image Scaler for Mobile Device Using the Group Delay", section 2.2). For the
five vertical taps, filters with group delays from 2.0 to 2.5 are designed, and the
half from 2.0 down to 1.5 is their mirror image. In our phase numbering, phase 32 is
the symmetric filter, phases 0 to 32 are designed, and phase 32+d is phase 32-d
reversed, for d from 1 to 31. For the six horizontal taps (columns f-3 to f+2) the
symmetric filter is phase 0, and every phase is designed from its centre with no
mirror. Every set sums to exactly 256, so
flat areas pass unchanged. The model generates the sets, and software writes them
through the register port. The reference model is the definition of the default bank.

The linear bank is a second bank used in testing: each phase interpolates linearly
between the two taps that surround its centre, so phase 32 puts all 256 on the tap of
row or column f (vertically [0, 0, 256, 0, 0]). A 1:1
run with the linear bank must reproduce its input exactly, which catches any phase or
anchor error, luma or chroma.

Tap count
---------

The horizontal tap count (parameter ``H_TAPS`` of ``scl_lane``) sizes the lane. Five is
planned and four to six are allowed, set after the first synthesis. With T taps the
luma taps are columns f - floor(T/2) + i and the chroma taps g + 2(i - floor(T/2)), for i
from 0 to T-1, so six taps give the figures above. The vertical filters keep five
taps. The word layout packs the horizontal luma set and the two chroma sets of T taps
each from bit 0 upwards, then the vertical luma and chroma sets of five taps. With six
taps the two vertical sets are one shared set (230 bits in all), because separate sets
would need 280 bits. The window rule of the next section holds for every T.

``H_TAPS`` is 6 in this revision, set once in the package ``scl_pkg``. The first synthesis of the lane
gave 19,771 cells with five taps and 21,085 with six, so six is nearest the planned
26,000.

Horizontal scheduling
---------------------

The horizontal side works on a window of three sheets (24 columns): the newest sheet
s and sheets s-1 and s-2, window index 0 being column 8(s-2). An output fits the
window when all of its taps lie in it. The chroma anchor g is never left of f-1, so
the rightmost tap is always the last chroma tap, g + 2(ceil(T/2) - 1), and no tap lies
left of f - 1 - 2 floor(T/2). With five or six taps an output fits when

    8(s-2) <= f - 1 - 2 floor(T/2)   and   g <= 8s + 3

The left bound always holds for the outputs that the rule below issues, so the
hardware only tests g. Each cycle the horizontal control does the following, in order:

1. The window advances by one sheet if the next sheet is available and either the
   first pending output does not fit, or the eighth pending output (or the row's last,
   if fewer remain) does not fit but the first pending output would fit after the
   advance.
2. n is the number of leading pending outputs, at most eight and at most the rest of
   the row, that fit the window after step 1. The i-th of them (i from 0) goes to lane
   i's slot.
3. If the first pending output does not fit and no sheet is available, n is 0 and
   only the window and the position wait. The later stages carry on.

The first sheet of a row loads the two older window sheets with left-edge padding.
The last sheet's columns beyond the width already carry the right-edge values, and the
lane reads window indices 24 to 35 as right-edge padding of its newest sheet (see "Lane
interface"). So once the row's last sheet is in the window, or enters in step 1, every
pending output fits, the window stays, and up to eight outputs go each cycle. An output
whose chroma taps all lie past index 23 gets positions 24 and 24 plus its parity, and
one that straddles the edge keeps its own positions (at most 27 and 23).

Rows follow each other without a gap. When the row's last output is issued and its last
sheet is in, the next row of the frame starts in the next cycle. The row-end pause of
five cycles (six cycles with empty slots) is kept only where the next row's vertical
phase differs from the row's own, because the lanes then load vertical sets, and where
a coefficient command has been given the row end (below). A row whose last beat spills
past a beat boundary takes one more cycle to flush it.

With H_STEP of 1 or more, a row that spends at least eight cycles after its last sheet
preloads, unless its end pauses for a vertical load or a granted command. Once every
output left in the row lies past the edge, the next row's first two sheets (its only
one, in a row of one sheet) enter the window in the row's last two cycles, and the
remaining outputs use
``h_lpos`` = 31, the edge the lanes held when the first of these sheets entered. The next
row starts with those sheets in. After two preloaded sheets the window holds sheets -1
to 1, and the row's first cycle does not advance, so that its first outputs keep their
left padding. The eight cycles give the vertical side, which takes about five cycles
from one row to the next, time to deliver the sheets.

A frame's last row goes idle with its last output unless its beat spills, a command
waits or the next frame's first row needs a vertical load. When the next frame's
horizontal set equals the current one, its first row needs no load and no command
waits, the row sequencer hands the new set over while the last row's final outputs go,
once its last sheet is in, every output left lies past the edge and at most six cycles
remain. The input scheduler then starts on the new frame at once, and the last row hands
over to the new frame's first row without a cycle between them. The new frame's first
sheets wait in the sheet FIFO until that row starts, with an empty window, so no sheet
of it enters the window early. A command that arrives once the hand-over is made waits
for a row end granted inside the new frame.

Coefficient commands inside a frame run in a row-end pause. The input scheduler admits
the next row's sheets ahead of time, so every pause must be one that it has counted. It
walks the rows ahead of the horizontal control, and it gives a waiting command the
first row end that it reaches with the command pending, inside the frame and with no
vertical load, pausing there itself. Both sides count row ends modulo 16 (the scheduler
is never that far ahead), and the horizontal control pauses for the command at that
row end and runs it there. A write given a row end also makes the next row end pause on
both sides, because the lanes then load the vertical sets of the written word again.
The scheduler runs at most ten sheets ahead (four recorded work counts and six sheets
on their way), so in a frame of eight or more sheets a line whose row ends load no
vertical sets, a command runs at one of the three line ends after it reaches the isp
side.
Between frames and in the pause of a frame's last row a command runs as soon as the
slots are empty: the scheduler starts a frame from the number of cycles that the
horizontal control still waits, the command's three included.

Lane interface
--------------

Every port of ``scl_lane`` is registered at the lane's input, except ``h_stall``. All
ports are on ``isp_clk``. Latencies count rising edges from the cycle in which the top
presents the inputs.

==================  ====  =====  =============================================================
port                dir   width  function
==================  ====  =====  =============================================================
isp_clk             in    1      clock
lane_rst            in    1      synchronous reset, active high, registered at the top
scan_en             in    1      scan shift enable, also the clock gates' test enable
scan_in             in    2      scan chain inputs
scan_out            out   2      scan chain outputs (tied low in RTL, stitched in layout)
limit_en            in    1      limiter enable, unread in the base revision
limit_overshoot     in    8      limiter overshoot, unread in the base revision
wr_valid            in    1      a pixel of an input row for the line buffer
wr_pixel            in    16     the lane's pixel of the input beat
wr_macro            in    3      line buffer macro that receives the row (0 to 4)
wr_first            in    1      first beat of the row
wr_last             in    1      last beat of the row; a partial word is written
vrd_start           in    1      start of a vertical output row; tap map valid; lane prefetches
vrd_tap             in    15     tap k (rows f-2+k) in bits [3k+2:3k]: macro 0 to 4, or 5 for wr_pixel
vrd_valid           in    1      one column step of the vertical output row
vout_pixel          out   16     vertical result of the step presented 3 cycles earlier
vcoef_load          in    1      read the vertical sets of word coef_addr into the next buffer
coef_cmd            in    2      0 none, 1 write coef_wdata to part coef_part, 2 read the part
coef_addr           in    6      coefficient word (phase)
coef_part           in    3      32-bit part of the word
coef_wdata          in    32     write data
coef_rdata          out   32     part read by the last read command, valid 3 cycles after it
sheet_valid         in    1      sheet_data becomes the newest window sheet
sheet_first         in    1      first sheet of a row: older window sheets get left padding
sheet_data          in    128    eight vertically filtered pixels, edge values already applied
h_lpos              in    5      window index of the leftmost luma tap (0 to 27), or 31
h_phase             in    6      luma phase, the coefficient word read this cycle
h_cpos              in    5      window index of the leftmost chroma tap (0 to 25)
h_csel              in    1      chroma set select e
h_stall             in    1      from the spine, not registered: holds stages 6 to 9
slot_pixel          out   16     horizontal result of the inputs presented 4 unstalled cycles earlier
==================  ====  =====  =============================================================

Window indices 24 to 35 read as right-edge padding of the newest sheet: Y of index 23,
and C of index 22 or 23, whichever has the tap's parity. When a sheet with
``sheet_first`` enters, the lane keeps Y of index 23 and C of indices 22 and 23 of the
sheet that was newest until then (the held edge). A slot with ``h_lpos`` = 31 takes
every luma tap from the held Y and every chroma tap from the held C of the parity of
``h_cpos``.

Rules the top keeps:

- ``vrd_start`` comes at least two cycles before the row's first ``vrd_valid``, and
  makes the next buffer of vertical sets current. ``vcoef_load`` comes at least two
  cycles before the ``vrd_start`` that uses it.
- A tap uses 5 only in a cycle with ``wr_valid``, and no tap names the macro that is
  being written. A tap names a macro no sooner than three cycles after that macro's
  ``wr_last``.
- ``vcoef_load`` and ``coef_cmd`` come only when the horizontal side has no slot in
  flight. At the ports, ``slot_pixel`` is undefined for horizontal inputs presented in
  the cycle of a ``vcoef_load`` or ``coef_cmd`` or in the three cycles after it, and for
  inputs that ``h_stall`` holds in stage 6 across such a cycle.
- A write takes three cycles of the coefficient macro (read, merge, write). Commands on
  ``coef_cmd`` come at least three cycles apart.
- During ``h_stall`` the top holds every horizontal input.

Pipeline and latency
--------------------

==========  ======================================  ======
stage       register                                where
==========  ======================================  ======
1           input beat                              top, west
2           lane input                              lane
3           vertical multiply                       lane
4           vertical sum, round, saturate           lane
5           sheet bus                               top, centre
6           current sheet, slot command, tap flags  lane
7           window taps and coefficient word        lane
8           horizontal multiply                     lane
9           horizontal sum, round, saturate         lane
10          packed beat (crossbar and carried)      top, centre
11          output beat                             top, east
==========  ======================================  ======

In stage 3 each vertical multiplier starts from a tap register. The line buffer keeps
one 64-bit word register per macro, which shifts a pixel down every step, and each
tap register is loaded with the next low pixel of the word register that its tap
names. The tap select is then ahead of the register and not in front of the
multiplier, which took 100 ps out of the lane's worst path.

Stage 6 also registers, with the slot command, which taps lie past window index 23 and
whether the slot reads the held edge, so that the right-edge padding is one select at
the end of the stage 7 tap path.

The lanes' slot outputs go straight into the crossbar, which rotates them by the
carried count into the packed beat register. n and the end-of-line flag travel down
the pipeline with the slot data. The stall holds stages 6 to 10 and the horizontal
position, and is raised only when the
packer's next step emits a beat, full or partial, and the skid buffer has no credit
left. An empty sheet FIFO never stalls these stages: it only makes n zero (step 3 of
the horizontal scheduling).

Latency is counted from the rising edge at which an input beat is transferred to the
rising edge at which the last output beat holding an output it completes is
transferred, without backpressure. An input sheet completes output j of output row i
when

- row i's lowest tap row, clamped to IN_HEIGHT-1, is the row of the sheet, and no
  earlier output row has the same clamped lowest tap row (later ones are computed from
  the line buffer alone and are bounded by the row time instead), and
- the sheet holds column min(R_j, IN_WIDTH - 1), where R_j = g_j + 2(ceil(T/2) - 1) is
  the output's rightmost tap (g_j + 4 with five or six taps), or is sheet 0 when that
  column is negative.

The bound is 17 cycles for the base revision. It holds when the input has no gaps
inside a row. A gap inside a row delays the outputs whose beat waits for the sheets
after it. The workload run prints the largest latency seen as
``FIGURE latency_cycles N``.

Throughput. A frame of R = max(IN_HEIGHT, OUT_HEIGHT) rows and B = ceil(max(IN_WIDTH,
OUT_WIDTH)/8) beats per row must take at most R * (B + 16) cycles when frames stream
back to back. The workload run measures the frame period between consecutive accepted
``pix_in_sof`` beats and prints ``FIGURE row_overhead_cycles N`` with N = ceil(period /
R) - B, the worst over its frames after the first.

Partitions and floorplan
------------------------

Utilisation is the standard-cell area, without filler and decap, over the core area
less the macros. The lane is planned at 51% on the base netlist. We expect about
3,700 um2 of cells in a lane after clock tree and repair (about 26,000 cells). The
macros take

- five ``fakeram_256x64`` at 16.72 x 42.0 um, 702.24 um2 each, 3,511.2 um2 in all, and
- one ``fakeram7_64x256`` at 33.25 x 46.8 um, 1,556.1 um2,

which is 5,067 um2. The core must then hold 3,700 / 0.51 + 5,067 = 12,322 um2. The
macro row sets the width at 172 um (below), so the height is 12,322 / 172 = 71.6 um,
which we round to 72 um. The lane core is 172 x 72 um = 12,384 um2, of which 7,317 um2
is placeable, and the base netlist fills 3,700 / 7,317 = 50.6% of it. The limiter's
2,000 cells add about 285 um2, which gives 54.5% in the same outline.

All macro pins are on the left edge on M4, and the macros block M1 to M4, so every pin
must turn onto M3 or M5 in the channel in front of it. We place the macros in one row
along the edge of the lane away from the spine, flush with the core edge because rows
under 14 um would get no tap cells. From the west end of the lane (R0):

==========================  ===========  ===========  ==========================
item                        orientation  width (um)   pins face
==========================  ===========  ===========  ==========================
channel                                  about 11
line buffer 0               R0           16.72        the west channel
line buffer 1               MY           16.72        the first 12 um channel
channel                                  12.0
line buffer 2               R0           16.72        the first 12 um channel
line buffer 3               MY           16.72        the second 12 um channel
channel                                  12.0
line buffer 4               R0           16.72        the second 12 um channel
coefficient macro           MY           33.25        the 20 um channel
channel                                  20.0
==========================  ===========  ===========  ==========================

The row is 5 x 16.72 + 33.25 = 116.85 um of macros plus 54 um of channels, 170.85 um
in all, so it fits the 172 um lane with 1.15 um to spare. A mirrored pair shares one
12 um channel for its 2 x 139 pins. That channel has 250 M5 and 333 M3 tracks, of
which the pins use about half. The coefficient macro has 521 signal pins on a 46.8 um
edge and needs the 20 um channel, with 416 M5 and 555 M3 tracks. A 10 um channel
would have only 485 in all.

The five line buffers stay together, so the vertical filter reaches all of them. In the
first trial the coefficient macro stood in the middle of the row, and the paths from
the outer line buffers to the vertical multipliers crossed it and failed by 59 ps. The
window select and the horizontal filter sit along the spine edge at the east end,
nearest the coefficient macro, whose 256-bit word they read
every cycle. The lane pins are on the spine edge on M5, in the middle third of the
edge (57 to 115 um from the west end). There are 311 of them, and at every other M5
track they take 30 um. Every lane uses the same layout. The north row is placed MX, so
the macros face the die edge and the pin order along the edge does not change.

The die holds two rows of four lanes with the spine between them:

- lanes 0, 2, 4 and 6 north (MX) and lanes 1, 3, 5 and 7 south (R0), west to east,
- 8 um channels between neighbouring lanes, with no logic in them (the rows stop
  4.1 um from each lane's side, so no row reaches into a channel), and
- the spine, 93 um high, along the middle.

The die is 4 x 172 + 3 x 8 = 712 um wide and 2 x 72 + 93 = 237 um high, a ratio of
3.0. The south lanes sit at y = 0 to 72 um, the spine from 72 to 165 um and the north
lanes from 165 to 237 um. The lane columns start at x = 0, 180, 360 and 540 um, and
the spine centre is at x = 356 um, in the middle of the centre channel.

Trial outline. The trial synthesis with six taps gave 2,779 um2 of placed cells, well
under the 3,700 um2 planned, because the lane has 21,085 cells rather than 26,000. At
51% the core is then (2,779 / 0.51 + 5,067) / 171.99 = 61.1 um high, 226 rows, and the
lane die is 171.99 x 62.10 um (51.2% placed). We keep the die at 237 um for the 3:1
outline, so the spine grows to 112.86 um and the die is 711.94 x 237.06 um. These
figures are from the trial placement and are frozen only at RTL freeze, after the
clock tree and repair have added their cells.

Routed outline. The first routed lane (run lane-full-c) had 3,019 um2 of cells after
the tree, hold repair and timing repair, 8% more than placed, which is 56.1% of the
5,381 um2 of the trial outline. At 51% it needs 3,019 / 0.51 = 5,920 um2, so the lane
grows by 13 rows (3.51 um) to 171.99 x 65.61 um, with 5,985 um2 placeable. The die
stays 237 um high, and the spine between the rows shrinks to 105.6 um, still above the
93 um that its buses need.

Track alignment. The core of each level starts one row (0.27 um) above the die's south
edge, because the ground rail of a row at the die edge can take no via to the straps,
and stops four rows short of the north edge for the pins. The lane's macro row then
starts at the first M4 track inside the core (y = 0.288 um), so the macros' M4 pins
are on the tracks, and at the top every lane's x is a whole number of M5 pitches
(0, 179.952, 359.952 and 539.904 um), so the lane's M5 pins are on the top's tracks.
The channels between lanes are then 7.96 to 8.01 um. The run record "Macro and lane
pins off the routing tracks" shows what each of these prevents.

Spine height. About 900 nets cross the spine next to its centre units. The busiest cut
is just east of the centre:

======================================================  ====
group                                                   nets
======================================================  ====
RAW pass-through (``raw_in_valid`` and data)            289
input beat for lanes 4 to 7 (``wr_pixel``)              64
write and vertical read control                         23
vertical results of lanes 4 to 7 (``vout_pixel``)       64
sheet bus to lanes 4 to 7                               130
slot outputs of lanes 4 to 7                            64
packed beat to the skid buffer                          131
horizontal commands to lanes 4 to 7                     68
coefficient commands                                    44
stall, lane reset, limiter and flow control             15
total                                                   892
======================================================  ====

The track pitches in the kit's technology LEF and its track setup are 36 nm on M2,
with seven tracks in every 270 nm row (25.9 tracks a um), 48 nm on M4 (20.8 a um) and
64 nm on M6 (15.6 a um). M2 is left to the spine's own cells and M4 to its local
wiring and the lane pin escapes. We route the through nets on M6 because its
resistance is 11.9 ohm/um against 20.3 ohm/um on M4, which makes a repeated wire about
a quarter faster (see "Port budgets"). Repeaters and the power via stacks from M7 take
about a third of the M6 tracks, so at 65% the 892 nets need 892 / (0.65 x 15.6) = 88 um.
We make the spine 93 um so that the die is 3:1. For comparison, the same nets on M4 and
M6 together at full use would need 25 um.

Pins by edge:

=======  ============================================================================
edge     pins
=======  ============================================================================
west     ``pix_in_*`` (132) and ``raw_in_*`` (289), on the spine's 93 um, M4
east     ``pix_out_*`` (132) and ``raw_out_*`` (289), on the spine's 93 um, M4
north    ``cfg_*`` (81), both clocks, both resets and the test ports, on M7 over
         lanes 2 and 4, from 20 um either side of the centre channel's middle
south    none
=======  ============================================================================

Units along the spine, west to east:

=================================  =================================================
position                           units
=================================  =================================================
west end (x = 0 to about 30 um)    input stage, input beat register (stage 1)
0.2 of the width (x = 142 um)      first RAW pass-through register
centre (x = 356 um)                horizontal control, sheet bus, crossbar, packer,
                                   credit count, register port, reset synchronisers
0.8 of the width (x = 570 um)      second RAW pass-through register
east end                           output beat register (stage 11), skid buffer
=================================  =================================================

Latency count
-------------

An input beat transferred at rising edge E0 is loaded into stage 1 at E0. Stage k is
loaded at edge E(k-1), so the output beat register (stage 11) holds the first outputs
at E10, and with ``pix_out_ready`` high the beat is transferred at E11. A sheet whose
completed outputs all go out in the cycle in which the sheet enters the window has a
latency of 11 cycles. Every further cycle over which its outputs spread, or for which
the packer waits to fill the beat holding its last output, adds one.

Both ends of the count are as "Pipeline and latency" defines them. The sheet bus
(stage 5) is timed so that a sheet enters the window (stage 6) in the cycle in which
the horizontal control first needs it. A sheet that waits in the sheet FIFO adds its
waiting time to its own latency.

Ratio 4 in mid-line. Take IN_WIDTH 64, OUT_WIDTH 256, H_STEP 0.25 and H_INIT 0.125.
Sheet 3 holds columns 24 to 31, so it completes the outputs whose last chroma tap
g + 4 lies there, which are 32 outputs between 78 and 113. The anchors of neighbouring
outputs are not in order (output 112 has g = 28 and needs sheet 4, output 113 has
g = 27), so the set has gaps. Sheet 3 enters in the cycle that issues outputs 78 to 85,
because output 78 has g = 20 and is the first that needs it. Then:

=====  =============  ===================================================
cycle  outputs        window
=====  =============  ===================================================
0      78 to 85       sheet 3 enters
1      86 to 93
2      94 to 101
3      102 to 109
4      110 to 117     sheet 4 enters, 111 and 113 still need sheet 3
5      118 to 125     beat 14 (outputs 112 to 119) is full
=====  =============  ===================================================

The groups of eight start at beat position 6, so output 113 leaves with beat 14 in
cycle 5, a latency of 16.

Last sheet of a line. The last sheet S also completes every output whose last tap
lies beyond the width. In the same example sheet 7 completes 48 of the outputs 206 to
255. It enters in the cycle that issues 206 to 213, every later output fits from then
on, and the row's last two outputs are issued in cycle 6. The line's last
beat is transferred at E17, a latency of 17. A row end that fills one beat and spills
into the next needs a further cycle to flush the partial beat, which also counts.

We checked the rule with a throwaway cycle model of the horizontal control and the
packer (not kept in the repository), over
widths 8 to 96 and every H_INIT in steps of 1/64 with all outputs inside the input.
The model agrees with the testbench on 193 back-to-back cases at ratios 4, 3.5, 1.28
and 1/4 (two widths each with H_INIT from 0 to 2.875 in steps of 1/8, and IN_WIDTH 16
to OUT_WIDTH 59 at H_INIT 1.25). The worst figures:

==============  ========  ===================  ====================
H_STEP          mid-line  last sheet, centred  last sheet, any init
==============  ========  ===================  ====================
0.25 (x4)       16        17                   17
0.2857 (x3.5)   16        17                   17
0.3333 (x3)     14        15                   16
0.5 (x2)        13        13                   14
1.0             12        12                   13
1.28            12        13                   13
4.0 (x1/4)      15        12                   12
==============  ========  ===================  ====================

The bound of 17 holds for every sheet whose outputs lie within the input width. A
coarser sweep of H_STEP from 0.25 to 4 (steps of 1/128 up to 1 and of 1/16 above,
widths 8 to 72, H_INIT in steps of 1/16) finds nothing above it either. At 1/4 the
mid-line figure comes from the packer, which takes two outputs a sheet and waits four
sheets to fill a beat. Settings whose last outputs lie beyond the right edge are not
covered by the table. The last sheet of such a row completes all L outputs that reach
past the edge, which leave at eight a cycle after it, so its latency is about
11 + ceil(L/8) - 1 cycles in any design, over 17 once L passes 56 (24 at 143 x 9 at
H_STEP 4.0, where the last sheet completes 110 outputs). The bench cases give 17 (``gap``, 24 x 4 to 96 x 16) and 13
(``workload``), with a row overhead of 8 cycles in ``workload`` and at most 13 in the
back-to-back cases above.

Early sheets. A preloaded sheet enters the window before its row's first cycle, and the
first sheets of a frame that starts from the older frame's last row are admitted before
it and wait in the sheet FIFO. Both add that wait to their own latency. They are a row's first sheets, whose outputs wait for the sheets after
them in any case, so the figure rises by a cycle at most and stays within 17 wherever
the bound holds without them.

Frame starts. The first sheet of a frame's first output row is issued only once the
input scheduler has the frame, so that the sheets after it follow at once. In a frame
of one input row the ``pix_in_sof`` beat itself completes outputs, so the frame is set
up before that beat is taken. Between such frames ``pix_in_ready`` stays low. A
``pix_in_sof`` beat at the port loads the offered set, and the beat is taken once its
row is open, at most 24 cycles later. A beat still waiting then is taken and held in
stage 1. The commit crossing takes no newer set in between, and the set is reported as
loaded when the beat is taken.

The limiter adds one pipeline stage after the sum of each filter, vertical and
horizontal. This makes 13 stages, and every figure above grows by two, so the worst
sheet reaches 19 against the bound of 19.

Frame time
----------

A frame of R = max(IN_HEIGHT, OUT_HEIGHT) rows must take at most R rows of
ceil(max(IN_WIDTH, OUT_WIDTH)/8) + 16 cycles when frames stream back to back. The 16
cycles a row are the allowance for the row gap, which holds the line-end spread, the
vertical coefficient load and the two cycles by which ``vrd_start`` precedes the row.
For example, 4000 x 3000 in and 1920 x 1440 out is 3000 rows of 516 cycles, which is
1,548,000 cycles or 1.41 ms.

Frames overlap. The first output row needs input rows up to floor(V_INIT) + 2, which
is row 2 at 1:1, so a frame starts with two priming rows that produce no output. At vertical 1:1 the last
two output rows need only rows already in the line buffer and are two replay rows with
no input. When frames stream back to back, the next frame's priming rows are written
while the previous frame's replay rows go out. The line buffer has room for this.
The first replay row reads four macros while the next frame writes its row 0 into the
fifth, and the second reads three while rows 0 and 1 take the other two. Each frame
keeps its own loaded set through the overlap (interface, section "Commit"). The row
sequencer takes the next frame's set once it has issued the older frame's last row.
The horizontal side takes its own copy when that row ends, or during its last cycles
when the horizontal set is unchanged (see "Horizontal scheduling"), and the input
scheduler starts the next frame's first sheets then. The lanes' vertical sets are loaded
in the row gap only for a row whose vertical phase differs from the phase loaded last,
or after a coefficient write.

An isolated frame has nothing to overlap with and takes two more row times than the
bound, for its own priming rows.

A crop, in which the output line covers only part of the input line, is slower. Sheets
enter in column order, so the U sheets that the outputs use go in at the output rate of
1/H_STEP cycles a sheet when upscaling, and the rest of the B sheets of the line follow
at one a cycle, the last ones after the row's last output. A cropped row therefore takes
about B + U(1/H_STEP - 1) cycles plus the row gap. The bound holds while U(1/H_STEP - 1)
stays within the allowance (for example 400 in and 100 out at 1/H_STEP = 4 takes 15
cycles over, and 400 in and 200 out takes 25), and larger crops at upscale ratios miss
it by design. The estimate is good to a cycle or two, so a crop near the bound must be
measured (128 in and 115 to 120 out at 1/H_STEP = 4 take 17).

Outputs past the right edge. The L outputs of a row that its last sheet completes,
those past the edge among them, go at eight a cycle from the cycle in which that sheet
enters, and the next row's first two sheets enter during the last two of those cycles.
A row of S sheets therefore takes about S + ceil(L/8) - 2 cycles at the horizontal side
when it preloads (at least eight cycles after its last sheet), and S + ceil(L/8) when it
does not, with one cycle more where its last beat spills and the flush cycle is not
hidden behind the next row's first cycles. The settings below stream frames back to back
(inits half a step, both directions alike, IN_SIZE = OUT_SIZE), and every row keeps its
vertical phase, so no row loads vertical sets. The columns give the measured cycles from
one output row's first beat to the next.

==============  ==  =========  ============  ==========  ======  =====
setting         S   first row  output row 1  replay row  period  bound
==============  ==  =========  ============  ==========  ======  =====
143 x 9 at 4.0  18  33         81            30          324     306
76 x 7 at 3.0   10  19         37            17          141     182
157 x 4 at 4.0  20  37         replay (34)   34          139     144
121 x 6 at 2.0  16  26         38            24          160     192
189 x 4 at 3.0  24  43         replay (39)   39          160     160
==============  ==  =========  ============  ==========  ======  =====

The first row is counted from the last row of the frame before, and a frame's period
is the sum over its rows: 143 x 9 takes 33 + 81 + 7 x 30 = 324 cycles, 76 x 7 takes
19 + 37 + 5 x 17 = 141, 157 x 4 takes 37 + 3 x 34 = 139, 121 x 6 takes
26 + 38 + 4 x 24 = 160 and 189 x 4 takes 43 + 3 x 39 = 160.

These settings show the design's limits. A row takes in at most one sheet a cycle, its
outputs leave in raster order at eight a cycle, and none of the L outputs completed by
its last sheet can go before that sheet. The window holds three sheets, so at most two
of the next row's sheets can enter while those outputs go, and a row takes at least
S + ceil(L/8) - 2 cycles at the horizontal side, whether it is bound to an input row or
replayed. Where every output row is bound to a new input row, the first sheet of the
input row that completes output row i can also be taken at most 17 cycles before that
row's first beat, so a row takes at least S + ceil(L/8) - 17 cycles in any design,
against S + 16 (1,776 cycles against 1,040 at 8192 wide and H_STEP 4.0).

Past the bottom edge (V_STEP 4.0 and OH = IH) about 3H/4 output rows replay the last
input row, and the line buffer lets the next frame write only four rows meanwhile, the
fifth macro holding the row being replayed. At 143 x 9 at 4.0 output rows 0 and 1 are
bound to input rows 4 and 8, and rows 2 to 8 replay row 8. The next frame's input row 4
goes in with its output row 0, so the scheduler lets it in only once the horizontal
side is through the older frame's last replay row. Rows 5 to 7 follow with nothing to
overlap, and output row 1 comes with row 8. The horizontal side is therefore busy for
output row 1 and seven replay rows, 8 x 30 = 240 cycles, and waits in between for
input rows 4 to 7, at least 4 x 18 = 72 cycles less the few by which row 4 leads its
output row, which leaves no margin against 306 even with no cycle between input rows.
The RTL leaves one to five cycles between input rows and takes 324. A 1920 x 1080 frame
at V_STEP 4.0 takes at least 452,623 cycles against 276,480. Upscaled crops take in the used sheets at the output pace and the rest
at one a cycle (1024 to 512 at 0.25 takes at least 158 cycles a row against 144).

A frame of one row has only one row's allowance for the frame start too. A stream of
centred one-row frames meets the bound (228 x 1 to 399 x 1 takes 65 cycles against
66). The first frame after a commit that changes the vertical phase, or after a
coefficient write, loads the vertical sets in its row gap, which costs about five
cycles, so a one-row frame of that kind can be over the bound.

RTL freeze
----------

The RTL is frozen. A change needs a reason from a report, a review or a failing test,
and its commit says which. The one planned change is the anti-ringing limiter, which
goes into the same outlines and pins.

Three structures at the top keep late decisions away from clock gate enables, whose
clock pins lead their registers by the gate's subtree. The sheet register and the input
row count take the late decision as the last pick in front of the register, the input
set loads through an enable instead of a gate, and the sheet FIFO's entry gates do not
see the late pop, since a bypassed step may be written into the free entry at the write
pointer.

The window rule of the horizontal control is a one-cycle loop from the position back to
itself. It compares the position's integer part, taken from a register of its own,
against limits formed once a frame (each threshold's integer part plus 0, 1, 8 and 9),
so no subtraction lies in the loop. The slot registers hold the window indices as if
the window stayed, and the advance, kept in one more register, takes one sheet off the
top two bits of each index behind them, on the paths to the lanes, which have over
400 ps to spare at placement. The past-edge flags and edge positions of both outcomes
are registered there too. A row that chains to the next, or hands over to the next
frame, ends only once its last sheet is in, when every column left fits, so it ends
exactly when the rest is at most eight. These ends are decided from the row state
alone and only pick between prepared values in front of the position, never waiting
for the fit tests.

Frozen outlines, from the routed lane at 51% (section "Partitions and floorplan"):

==========================  ==================================  ===========
item                        outline (um)                        area (um2)
==========================  ==================================  ===========
die                         711.94 x 238.14                     169,540
lane (partition) die        171.99 x 65.61                      11,284
lane core                   171.99 x 64.26 (y = 0.27 to 64.53)  11,052
lane core less macros       (5,067 um2 of macros)               5,985
==========================  ==================================  ===========

The routed lane of run lane-full-f holds 3,017 um2 of cells, 50.4% of the 5,985 um2.

Clocks and resets
-----------------

``isp_clk`` (909 ps) clocks the datapath, the lanes and the isp side of the register
port. ``cfg_clk`` (10 ns, asynchronous) clocks only the register file and its half of
the handshake at the spine centre, and never enters a lane.

Every lane builds its own ``isp_clk`` tree from its clock pin on the spine edge. The
line buffer and coefficient macro clock pins are sinks of the same tree as the
registers, behind their clock gates. The top builds its tree from the ``isp_clk``
pin above the centre channel, down the channel and along the spine to the eight lane
clock pins and its own registers. A lane clock pin is a sink with the lane's own
insertion delay, which the top's clock tree synthesis reads from the
``max_clock_tree_path`` arc of the lane's timing model, so the top's registers are
clocked late by the same amount. The model is written from the routed lane, so that
arc is the lane's real tree. The top's clock gates must then be balanced with the
top's registers and not with the lane pins. The first top tree got this wrong (run
record "First top run with a clock tree"): the builder takes every clock gate and
every block on a net as one group of early sinks. Before the tree is built, the top's
own sinks are therefore moved behind one buffer at the spine centre
(``isp_clk_top_buffer``), so that the port's net carries only the eight lanes and that
buffer, and the builder delays the top's branch as a whole against the lanes'
insertion delay.

The builder balances gated branches against the free registers only coarsely, and
keeps SRAMs on an early branch of their own. In run lane-full-c the lane's gated
branches reached their registers 277 to 368 ps after the clock pin and its line
buffer macros at 116 ps, and the worst setup path lost 100 ps to that skew. After the
tree, a script of ours (``clock_balance.tcl``) takes each clock gate, each SRAM clock
pin and each leaf buffer of the free tree in turn and compares its registers' mean
arrival with the mean arrival of the clock's ungated registers. An early one gets
``BUFx4`` buffers in front of it (about 30 ps each at SS), and a late one is hung one
stage further up the tree, as long as that brings it nearer. Four passes bring every
branch of the lane within about 25 ps. Leaf buffers that stand more than 12 um from
the middle of their registers are moved there first, since one of them gave 107 ps of
clock slew at TT.

At the top the mean did not hold still. Its tree left about 45 leaves 75 to 105 ps
before the median, the mean crept up with the buffers that the passes added, and a
late leaf hung higher up the tree swung by more than 100 ps from one pass to the next,
because the wire to its new driver is not in the stage's delay. The top therefore
balances to a target fixed at the first pass, the 90th percentile of its ungated
registers' arrivals (``clock_balance_late.tcl``). An early pin gets whole buffers up
to its lateness and no more, because the first buffer in front of a long wire adds up
to twice the usual 30 ps, and a pin past the target gives back only the balancing
buffers right in front of it. A leaf there may also drive clock gates (the input set's
leaf did, and stayed 180 ps early in run top-l), and the few registers that the
builder hangs on a branch beside its buffers are balanced one by one. The lane clock
pins move by the same amount as the target, so the lanes' registers keep their place
against the top's, and the clock cells are fixed before the hold repair, so that
legalising several thousand hold buffers does not move them. Four passes settle, and
in run top-n the top's registers then sat between 825 and 903 ps at SS (mean 871 ps,
midway between early and late). The lane keeps the mean, because with the fixed
target its gates and SRAMs did not settle in eight passes.

Two more steps came from run top-n's clock slews. Before the passes, every clock load
that stands more than 80 um from its driver gets a chain of ``BUFx8`` repeaters
spaced evenly along the way, because moving a leaf to its registers lengthens the
wire from its driver (in run top-o, 59 loads, up to 126 um away, among them the
horizontal phase registers that gave 106.7 ps of clock pin slew at TT in run top-n).
The leaves and branch registers behind each clock gate are balanced to the same
target as the free tree's, where the builder had left up to 74 ps between the RAW
gate's leaves. The tree stage's hold repair, on placement estimates, is followed by
a repair of setup and hold with the global route's wires before detailed routing
(``post_grt.tcl``), since run top-n reached detailed routing 91.6 ps short on those
wires and missed hold by 18.4 ps at sign-off after a 10 ps margin there.

Run top-p added three more. Clock drivers whose loads read more than 60 ps at SS are
sized up before the passes. That made the free tree faster than the gated subtrees,
so the target is now the 90th percentile over the gated and the ungated registers
together, or the gated port registers would stand past the port skew limit. And the
builder shares the leaves out evenly among the last branches rather than by distance
(a RAW leaf at x = 210 um hung from a branch at x = 489 um), so a leaf more than 80 um
from its branch moves to the nearest branch of the same depth within 80 um, the
buffers above it that then drive nothing are taken out, and a leaf with no such branch
and at most 160 um away is drawn back to 79 um from its branch, which saves its
repeater.

Both trees are built by the flow's clock tree synthesis with ``BUFx12f``, ``BUFx8``
and ``BUFx4`` (LVT). The builder sizes the tree with M5's resistance
(``set_wire_rc -clock -layer M5``), because the platform's default clock estimate
is about 2.7 times M5's and gave a deeper tree than the routed wires need. Timing
repair after the tree waits until the constraints have been read again with the
tree built, so that the port budgets count from the registers' mean clock arrival
as sign-off does.

Both resets are asserted asynchronously and released through a two-stage
synchroniser at the spine centre, one per domain. ``pix_in_ready``, ``pix_out_valid``,
``raw_out_valid`` and ``cfg_ack`` are gated directly with the asynchronous reset of
their domain, so no transfer completes at the first edge of a reset. ``lane_rst`` is a
register at the top, loaded from the synchronised isp reset, and is registered again
at the lane input. The lanes leave reset two edges after the top's isp side, so the top
keeps ``pix_in_ready`` low until then.

The stall is the one path that is not registered at a lane. The credit count sits at
the spine centre and works from ``pix_out_ready`` registered at the east end, so the
skid buffer has one more entry than the credit loop would need without that
register. ``h_stall`` leaves the centre on M6 and each lane drives it from its pin
through a single driver to the enables of its 20 to 30 clock gates for stages 6 to 9.
The clock gates sit one or two levels above the leaves of the lane tree, so they see
the clock earlier than the registers they gate, and the stall must arrive earlier by
the same amount.

In test mode ``scan_mode`` holds both synchronisers released and ``scan_en`` enables
every clock gate, so the reset registers and gated registers shift. Shift runs at
100 MHz on both clocks. Chains 0 to 15 run through the lanes (two a lane), chains 16
and 17 through the top's ``isp_clk`` registers and chain 18 through its ``cfg_clk``
registers.

Synthesis maps every register to ``DFFHQN``, and the flow replaces each with the
``SDFH`` of the same drive and threshold after the floorplan. After global placement
the scan registers of each clock are ordered along a serpentine over horizontal bands
(5 um in a lane, 8 um at the top) and cut into that clock's chains in turn, so
neighbours in a chain are neighbours on the die. At the top the chains are stitched
again once the clock tree is built, with the registers grouped by the leaf that clocks
them, because a hop between leaves whose clocks part high in the tree needs hold
buffers for the derates of the unshared part. The groups and the registers within
each follow the same serpentine, and each chain keeps its length. ``SDFH`` has only an inverting output,
so each stage inverts and a pattern leaves a chain inverted when the chain is odd in
length. The synchroniser registers have an asynchronous reset, which no ASAP7 scan
register has, so they stay off the chains (20 registers at the top, none in a lane).
A chain that would end on a synchroniser's first stage gets that register moved to its front.

=====  ==============  ===========  ===============
chain  clock           level        registers
=====  ==============  ===========  ===============
0, 1   ``isp_clk``     each lane    831 each
16     ``isp_clk``     top          1,876
17     ``isp_clk``     top          1,877
18     ``cfg_clk``     top          552
=====  ==============  ===========  ===============

Port budgets
------------

We derived the delay of a repeated wire from the kit's SS 0.63 V 100 C libraries and
its layer RC (M6 11.9 ohm/um and 0.176 fF/um, M4 20.3 ohm/um and 0.189 fF/um), with
static timing on a chain of buffers joined by distributed RC wire. The best is
``BUFx12f`` every 150 um:

===========  ============  ============
threshold    M6 (ps/um)    M4 (ps/um)
===========  ============  ============
RVT          0.50          0.66
LVT          0.41
SLVT         0.36
===========  ============  ============

These are estimates before placement. At 0.63 V the buffer delay (about 35 ps)
dominates each 150 um stage, so a better layer gains less than its resistance
suggests, and a faster threshold gains more.
A register's clock-to-output at SS is about 100 ps and its setup about 10 ps.

Wire lengths run from the spine centre (x = 356 um, y = 118.5 um) to the lane pins at
the spine edge, 46.5 um away. The farthest pins (lanes 0, 1, 6 and 7) are 345 um from
the centre, the nearest (lanes 2 to 5) 165 um. The input beat register at the west end
is 690 um from the pins of lanes 6 and 7.

Every lane port is registered at the lane, except ``h_stall``. The lane's constraints
give each input an arrival time and each output a required time at its pin, both as a
fraction of the 909 ps period. The top's share below is clock-to-output, repeated wire
at RVT and 5% OCV, for the farthest lane. It is an estimate.

=====================================  ===========  ================  ==============
lane port group                        from / to    top share (est.)  budget at pin
=====================================  ===========  ================  ==============
``wr_*``, ``vrd_*``                    west end     465 ps            arrive by 40%
``sheet_*``, ``h_lpos``, ``h_phase``,  centre       290 ps            arrive by 40%
``h_cpos``, ``h_csel``, ``coef_*``,
``vcoef_load``, ``lane_rst``,
``limit_*``
``h_stall``                            centre       350 ps            arrive by 60%
``vout_pixel``, ``slot_pixel``,        centre       195 ps            leave by 40%
``coef_rdata``
``scan_*``                             chains       shift at 10 ns    40% of 10 ns
=====================================  ===========  ================  ==============

The budgets at the pin are those of the lane's SDC, which the lane was placed to. The
registered inputs take 40% because the top drives each lane from a register placed
near it, so the estimate for the west end (465 ps) is the reason to keep that register
near the lane rather than at the input stage. The stall is decided a cycle ahead from the
packer's emit pipeline and the credit count and held in one register for each lane,
placed towards its lane, so only wire and an inverter follow the register. In the trial top placement with one shared
stall register (run top-c) the stall reached lane 0 at 701 ps, 77% of the cycle. With
a register for each lane (run top-d) every lane has at least 437 ps of slack on it,
so the 60% budget holds. Lane outputs leave a register next to the pin, at about 150 ps.

The top's own port budgets follow from the external delays in the requirements, less
the 25 ps setup uncertainty:

=====================  ==========  ============  ==========================================
top port               external    left inside   path inside
=====================  ==========  ============  ==========================================
``pix_in_*``           360 ps      524 ps        pins to the input beat register, west end
``pix_in_ready``       360 ps      524 ps        register at the west end to the pin
``pix_out_*``          455 ps      429 ps        output beat register, east end, to the pins
``pix_out_ready``      455 ps      429 ps        pin to a register at the east end
``raw_in_*``           400 ps      484 ps        142 um to the first pass-through register
``raw_out_*``          400 ps      484 ps        142 um from the second register
``cfg_*``              4 ns        5.97 ns       about 120 um to the register port
other ports            40%                       clocks, resets and test ports
=====================  ==========  ============  ==========================================

The pass-through registers stand at 0.2 and 0.8 of the width rather than at thirds,
because the outer hops share the period with 400 ps outside and the derates on the
insertion delay, while the middle hop (427 um) has a whole cycle. At 0.3 and 0.7
(run top-p) the input hops missed setup by up to 51.1 ps with 398.8 ps to spare on the
middle one. Global placement
sees the same wire length for any position on the line between the pins and put both
stages near the centre (run top-o), so they are moved into 16 um bands after it
(``top_raw_place.tcl``). The buffers that global placement's repair had put on the
RAW nets while the stages stood near the centre stayed there after the move, so that a
142 um input hop ran out to x = 383 um and back (runs top-p and top-q); the stage now
takes them out, together with the single-load buffers in front of a gate that alone
drives a stage register, and moves the output inverters and such gates onto their
registers, before design repair buffers the nets again.
``pix_out_ready`` is never used combinationally at the top.

``pix_in_valid`` and ``pix_in_sof`` also reach the row sequencer and the input
scheduler at the spine centre in the cycle of the beat, since a beat that is taken
moves the row count and the schedule at once. The centre is about 350 um from the west
pins, which at the repeated-wire delays above takes 145 to 175 ps of the 524 ps, and
the accept and its picks take most of the rest. Global routing by congestion alone put
these nets on the lower layers, where they read about 100 ps slower, and the paths
missed by 98.6 ps after the global route's repair (run top-w). The top's global route
therefore assigns layers by resistance, which moves critical long nets up, and these
paths then met setup.

Power
-----

Each lane has its own grid on M1 to M6. The rails are M1 and M2 follow-pins, with
straps on M5 and M6 that also run over the macros and reach their M4 supply pins
through V4. The top's grid is on M7 to M9, with the bumps on M9, and it lands on the
lanes' M6 straps everywhere over the lanes. The spine's cells hang from the top grid
through its own M5 and M6 straps.

Static IR drop must stay within 3% of 0.63 V on each rail. A lane may drop 1% (6.3 mV)
from its M6 straps to any cell or macro pin, and the top grid 2% (12.6 mV) from the
bumps to the lanes' M6.

===========================  ==========  =========  ==========
load                         power       current    count
===========================  ==========  =========  ==========
``fakeram_256x64``           2 mW        3.2 mA     5 a lane
``fakeram7_64x256``          3 mW        4.8 mA     1 a lane
lane cells (estimate)        5 mW        7.9 mA
lane total (estimate)        18 mW       28.6 mA
top cells (estimate)         3 mW        4.8 mA
block total (estimate)       147 mW      233 mA     8 lanes and the top
===========================  ==========  =========  ==========

The macros carry about 70% of a lane's current and sit along its far edge. Because the
top grid feeds the lane from above at every point, the lane's drop is local, and 6.3 mV
at 28.6 mA is an effective 0.22 ohm. The top's 12.6 mV at 233 mA is 0.054 ohm from the
bumps. The cell power is a guess until the flow reports it, and the IR check uses the
reported figure.

Design review
-------------

The plan was reviewed against the requirements by working cases by hand. The findings
and their fixes are listed in the design review document, and every fix is in the
sections above and in the interface document.

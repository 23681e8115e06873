Feshie-SCL interface
====================

Feshie-SCL is seen by the rest of the ISP through four groups of ports: the pixel
stream in and out on ``isp_clk``, the RAW capture bus that passes through it, the
register port on ``cfg_clk``, and the test ports. This page gives what is visible at
those ports, fully enough to write a testbench from. The scaling arithmetic itself is
in the plan (sections "Filtering" and "Positions and taps").

Ports
-----

=====================  =====  ======  =========  ===================================================
port                   dir    width   clock      function
=====================  =====  ======  =========  ===================================================
``isp_clk``            in     1                  pixel clock, 909 ps
``isp_rst_n``          in     1       async      isp domain reset, active low
``cfg_clk``            in     1                  register port clock, 10 ns, asynchronous to isp_clk
``cfg_rst_n``          in     1       async      cfg domain reset, active low
``pix_in_valid``       in     1       isp_clk    input beat valid
``pix_in_ready``       out    1       isp_clk    input beat accepted when valid and ready are high
``pix_in_data``        in     128     isp_clk    eight pixels
``pix_in_sof``         in     1       isp_clk    first beat of a frame
``pix_in_eol``         in     1       isp_clk    last beat of a line
``pix_out_valid``      out    1       isp_clk    output beat valid
``pix_out_ready``      in     1       isp_clk    write DMA takes the beat
``pix_out_data``       out    128     isp_clk    eight pixels
``pix_out_sof``        out    1       isp_clk    first beat of a frame
``pix_out_eol``        out    1       isp_clk    last beat of a line
``raw_in_valid``       in     1       isp_clk    RAW bus valid
``raw_in_data``        in     288     isp_clk    RAW bus data
``raw_out_valid``      out    1       isp_clk    RAW bus valid, two cycles later
``raw_out_data``       out    288     isp_clk    RAW bus data, two cycles later
``cfg_req``            in     1       cfg_clk    register request
``cfg_we``             in     1       cfg_clk    1 for a write
``cfg_addr``           in     12      cfg_clk    register word address
``cfg_wdata``          in     32      cfg_clk    write data
``cfg_ack``            out    1       cfg_clk    request done, one cycle
``cfg_rdata``          out    32      cfg_clk    read data, valid with cfg_ack
``scan_en``            in     1                  scan shift enable
``scan_mode``          in     1                  test mode, holds reset synchronisers released
``scan_in``            in     19                 scan chain inputs
``scan_out``           out    19                 scan chain outputs
=====================  =====  ======  =========  ===================================================

Pixel format
------------

A beat holds eight pixels. Pixel ``i`` of beat ``b`` of a line is column ``8b + i`` and
sits in ``data[16i+15:16i]``. Its low byte is luma (Y) and its high byte is the chroma
sample of its column, Cb on even columns and Cr on odd columns. All samples are
unsigned 8-bit values. A line of width W takes ceil(W/8) beats. On input the unused
pixels of the last beat are ignored. On output they are zero.

Pixel input
-----------

A beat is transferred at a rising edge of ``isp_clk`` where ``pix_in_valid`` and
``pix_in_ready`` are both high. ``pix_in_ready`` comes from a register and may fall or
rise in any cycle, whatever ``pix_in_valid`` does. The source must hold the beat and its
flags until it is transferred. It must not wait for ``pix_in_ready`` to raise
``pix_in_valid``: between frames, while the loaded set or the set on offer has one input
row, as the reset set has, ``pix_in_ready`` rises only once a beat is presented.

Frames are delimited by the configured input size, not by the flags:

- While no frame is in progress, a beat without ``pix_in_sof`` is accepted and dropped.
  A beat with ``pix_in_sof`` starts a frame.
- A frame is exactly IN_HEIGHT lines of ceil(IN_WIDTH/8) beats, counted from its first
  beat. ``pix_in_eol`` and ``pix_in_sof`` inside the frame do not change the count.
- ``STATUS.FLAG_ERROR`` is set when a beat's flags disagree with the count: a missing or
  extra ``pix_in_eol``, ``pix_in_sof`` on any beat but a frame's first, or a beat
  dropped between frames. The output keeps the configured size and correct flags.

``pix_in_ready`` may stay low for several rows while the line buffer holds rows that
the output side still needs, for example during vertical upscaling.

Pixel output
------------

A beat is transferred at a rising edge where ``pix_out_valid`` and ``pix_out_ready``
are both high. ``pix_out_valid`` and the data come from registers, and a beat is held
until it is taken. ``pix_out_ready`` may change in any cycle. A frame of the output
side is OUT_HEIGHT lines of ceil(OUT_WIDTH/8) beats. ``pix_out_sof`` is high on the
frame's first beat and ``pix_out_eol`` on the last beat of each line.

RAW pass-through
----------------

``raw_out_valid`` and ``raw_out_data`` repeat ``raw_in_valid`` and ``raw_in_data``
two cycles later, with no flow control. The words that an isp reset drops are given
in "Resets". ``raw_out_data`` is not cleared by a reset. It holds the last valid word,
or, after an isp reset, one of the valid words that the reset dropped.

Register port
-------------

A request is made by raising ``cfg_req`` with ``cfg_we``, ``cfg_addr`` and
``cfg_wdata``. The block answers with ``cfg_ack`` high for one cycle, with
``cfg_rdata`` valid in that cycle for a read. The transfer completes at the rising edge
where ``cfg_req`` and ``cfg_ack`` are both high. The master holds its request until
then and may start the next request in the following cycle. Every address is
acknowledged. Unlisted addresses read as zero and ignore writes. Requests are
answered within four ``cfg_clk`` cycles when the cfg domain is out of reset, whatever
the isp domain does: no register waits for the isp side.

Register map
------------

Addresses are word addresses. Configuration registers are double buffered: software
writes them, then writes COMMIT, and the isp side loads the committed set at the start
of the next input frame.

=======  ==============  ======  ============================================================
addr     name            access  fields
=======  ==============  ======  ============================================================
0x000    ID              RO      [31:0] 0x5343_4C01
0x001    STATUS          RO      see below
0x002    COMMIT          WO      [0] 1 commits the configuration registers, reads as zero
0x004    IN_SIZE         RW      [13:0] IN_WIDTH, [29:16] IN_HEIGHT, 1 to 8192 each
0x005    OUT_SIZE        RW      [13:0] OUT_WIDTH, [29:16] OUT_HEIGHT, 1 to 8192 each
0x006    H_STEP          RW      [18:0] input columns per output column, unsigned 3.16
0x007    H_INIT          RW      [18:0] position of output column 0, unsigned 3.16
0x008    V_STEP          RW      [18:0] input rows per output row, unsigned 3.16
0x009    V_INIT          RW      [18:0] position of output row 0, unsigned 3.16
0x00A    LIMIT           RW      reserved for the anti-ringing limiter: [0] LIMIT_EN,
                                 [15:8] LIMIT_OVERSHOOT; reads zero and ignores writes
                                 in the base revision
0x010    COEF_SEL        RW      [5:0] PHASE, [10:8] PART
0x011    COEF_WDATA      RW      [31:0] data for a coefficient write
0x012    COEF_CMD        WO      [1:0] 1 writes COEF_WDATA to the part, 2 reads the part,
                                 reads as zero
0x013    COEF_RDATA      RO      [31:0] result of the last completed read
=======  ==============  ======  ============================================================

Reset values: IN_SIZE and OUT_SIZE 8 by 1, H_STEP and V_STEP 1.0 (0x10000), H_INIT
and V_INIT 0.5 (0x08000), COEF_SEL, COEF_WDATA and COEF_RDATA zero. The isp side's
loaded sets reset to the same values.

STATUS:

=====  ==============  ============================================================
bit    name            meaning
=====  ==============  ============================================================
0      COMMIT_PENDING  a committed set waits for the next input frame
1      COEF_BUSY       a coefficient command is in progress
2      ISP_RESET       the isp domain is in reset
3      FRAME_ACTIVE    the input side is inside a frame
4      COEF_DROPPED    a COEF_CMD was written while COEF_BUSY; it was ignored
5      COEF_ABORTED    the last coefficient command was abandoned by an isp reset
8      FLAG_ERROR      input flags disagreed with the configured size (sticky)
=====  ==============  ============================================================

COEF_DROPPED and COEF_ABORTED hold until the next accepted COEF_CMD. FLAG_ERROR is set
on the isp side and is cleared when the isp side loads a committed set or is reset.
An error on the beat that loads a set stays set. COMMIT_PENDING clears within four
``cfg_clk`` cycles of the ``pix_in_sof`` beat that loads the set. Bits 2, 3 and 8 pass
through a two-stage synchroniser, so they lag the isp side by up to three ``cfg_clk``
cycles.

Commit
------

A write of 1 to COMMIT copies the configuration registers into a pending set and sets
COMMIT_PENDING. The isp side loads the pending set when it accepts the next
``pix_in_sof`` beat that starts a frame, and clears COMMIT_PENDING. A ``pix_in_sof``
beat inside a frame loads nothing. A commit while one is pending replaces it:
the newer set is loaded, unless the older one was loaded at a frame start that came
first, in which case the older set applies to that frame and the newer one to the
frame after. The outcome is defined for a commit acknowledged at least 16 ``cfg_clk``
cycles before the ``pix_in_sof`` beat is accepted. Closer than that, either set may
apply to that frame, but never a mixture.

Each frame keeps its loaded set from its first input row to its last output row, also
while the next frame's first rows are written into the line buffer.

Coefficients
------------

The coefficient store holds 64 words of 256 bits, one for each phase. Word layout,
with each coefficient a 10-bit two's complement value in units of 1/256, tap 0 lowest:

==========  ===================================================================
bits        set
==========  ===================================================================
[59:0]      horizontal luma, taps 0 to 5
[119:60]    horizontal chroma for chroma select 0
[179:120]   horizontal chroma for chroma select 1
[229:180]   vertical, taps 0 to 4, used by both the luma and the chroma filter
[255:230]   unused, read back as written
==========  ===================================================================

PART p of a word is bits [32p+31:32p]. A write (COEF_CMD = 1) replaces PART of word
PHASE by COEF_WDATA. A read (COEF_CMD = 2) copies PART of word PHASE into COEF_RDATA.
Both take COEF_SEL and COEF_WDATA as they are when COEF_CMD is written. The COEF_CMD
write is acknowledged at once and sets COEF_BUSY. The access is made on the isp side
when the horizontal filters are between lines, or at once, within eight ``cfg_clk``
cycles, when no frame is in the block, and COEF_BUSY then clears. Inside a frame the
access takes the first line boundary that the input side has not yet run past, which
is usually the next boundary or the one after it. A COEF_CMD written
while COEF_BUSY is high is ignored and sets COEF_DROPPED. Software polls COEF_BUSY.

During a frame, a write takes effect from a line boundary, and which output line first
uses it is free. The vertical and the horizontal sets of a write may first be used by
different output lines. Software that needs a defined result writes coefficients
between frames. If the output is stopped in mid-line by ``pix_out_ready``, the command
waits, except in a frame's last line, where it may be made once that line has left the
filters. The register port still answers every other request meanwhile.

Resets
------

Both resets are asserted asynchronously and released synchronously inside the block.
A reset of one domain leaves the other running.

isp reset: every isp-side state clears, the loaded configuration returns to its reset
value, and the line buffer contents are lost. ``isp_clk`` must run while ``isp_rst_n``
is low, because the isp side clears at its edges. Until it has run so after power-up,
the isp-side STATUS bits are undefined. ``pix_in_ready``, ``pix_out_valid`` and
``raw_out_valid`` are low from the moment ``isp_rst_n`` falls, so no transfer completes
while it is low. Words on the RAW bus presented while ``isp_rst_n`` is low, in the
cycle in which it rises and in the next cycle are dropped, and so are the words in
both stages when it falls. After the release the input side waits for a
``pix_in_sof`` beat, which can be transferred from the sixth rising edge of ``isp_clk``
after ``isp_rst_n`` rises, once a set that was pending through the reset is on offer
again. A frame in progress is lost.

A pending commit stays pending through an isp reset and is loaded at the next frame
start. An isp reset less than four ``cfg_clk`` cycles after the ``pix_in_sof`` beat
that loaded a pending set may leave that set pending, to be loaded at the next frame
start. COMMIT_PENDING shows which. A coefficient command in progress is abandoned.
COEF_BUSY clears, COEF_ABORTED is set, and the word is either written whole or not at
all. An isp reset shorter than one ``cfg_clk`` cycle may never reach the cfg side. A
coefficient command in progress is then made after the reset, COEF_BUSY clears when it
is done, and COEF_ABORTED stays clear. While ISP_RESET is set a new COEF_CMD completes
at once as aborted. Software that needs a known configuration commits again after an
isp reset.

cfg reset: the register file, the pending set and the coefficient command state
clear. A frame start less than 16 ``cfg_clk`` cycles after the cfg reset may still
load the set that was pending, whole. ``cfg_ack`` is low from the moment ``cfg_rst_n``
falls. The isp side keeps the set it has loaded and the frames in progress continue. A
coefficient command not yet made on the isp side is withdrawn and never made later. A
request in the first cycle after ``cfg_rst_n`` rises is held by the master and
acknowledged once the release has passed the synchroniser, within six ``cfg_clk``
cycles.

Test ports
----------

``scan_en`` high shifts every scan chain by one bit a clock edge. ``scan_mode`` high
holds both reset synchronisers released, so that the reset flops shift. In functional
mode both are low. Chains 0 to 15 run through the lanes, two each (lane k holds
chains 2k and 2k+1), chains 16 and 17 through the top's ``isp_clk`` registers and chain
18 through its ``cfg_clk`` registers.

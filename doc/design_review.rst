Feshie-SCL design review
========================

The plan and the interface were reviewed against the requirements by reading them and
working cases by hand. Every finding below has a fix in the current plan and interface
documents, except where the table says otherwise. The bench runs named in the last
column are unit, up4, down4, down1p3, frac, unequal, gap, resets, commit, wide, flags
and workload. The flow checks are the lane global route, the placed timing of the stall
paths and the utilisation script.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 33 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - At ratio 4, output 32s+14 (Cb, centre at 8s+3.5) has its last chroma tap at
       column 8s+8, outside the window of sheet s. Downscale by 1/1.3 has the same
       fault.
     - high
     - An output is computed only when all its taps lie in the window. The rightmost
       tap is always the last chroma tap, g+4, which gives the rule g <= 8s+3 with
       sheet s the newest.
     - up4, down4, down1p3
   * - R2
     - 1600 to 2048 columns (1.28) gives 10 or 11 outputs a sheet. Issuing one sheet's
       outputs at a time takes 400 cycles a row against a bound of 272.
     - high
     - Every cycle takes the next eight pending outputs that fit, across sheet
       boundaries.
     - frac, workload (``row_overhead_cycles`` at most 16)
   * - R3
     - The chroma phase ignored whether the output carries Cb or Cr. At 1:1, output 3
       (Cr) was filtered half a chroma sample off.
     - high
     - The chroma set select e and the anchor g come from the output's own parity.
     - unit with the linear bank
   * - R4
     - The vertical filter had no coefficient source, because the coefficient word read
       each cycle follows the horizontal phase.
     - high
     - The vertical sets are read once a row, in the row gap, into a double-buffered
       register (``vcoef_load``, made current by ``vrd_start``).
     - unequal
   * - R5
     - After a gap in the input, the scheduler accepted two sheets at once at ratio 4,
       and the second had a latency of 19 cycles.
     - high
     - The scheduler tracks the cycle in which the horizontal side will need the next
       sheet, idle cycles included, and accepts the beat for it no earlier.
     - gap
   * - R6
     - The toggle handshake for coefficient access could fake or lose an access when
       only one domain was reset.
     - high
     - A four-phase level handshake, and an isp-in-reset status synchronised into the
       cfg domain.
     - resets
   * - R7
     - ``pix_in_ready`` could accept a beat at the first edge of an isp reset.
     - medium
     - ``pix_in_ready``, ``pix_out_valid``, ``raw_out_valid`` and ``cfg_ack`` are gated
       with the asynchronously asserted reset of their domain.
     - resets
   * - R8
     - The isp side loaded the shadow registers while software was still writing them.
     - high
     - COMMIT copies the registers into a held set, which the isp side loads at the
       next frame start.
     - commit
   * - R9
     - Short frames took two extra rows each for priming.
     - medium
     - Frames overlap, with the next frame's priming rows written during the previous
       frame's replay rows.
     - workload (frame period), commit
   * - R10
     - The macro row did not fit the lane, 5 x 16.72 + 33.25 + six 10 um channels =
       176.85 um. The 521 pins of the 64x256 macro also need more than 10 um.
     - high
     - Mirrored pairs share 12 um channels, the fifth line buffer faces 10 um and the
       coefficient macro 20 um, 170.85 um in all.
     - lane global route without overflow in the macro channels
   * - R11
     - The stall loop started at the east end, with 750 um of wire to the far lanes and
       slack from -110 to +70 ps.
     - medium
     - The credit count moves to the spine centre and works from the registered
       ``pix_out_ready``. The skid buffer gets one more entry.
     - placed timing of the stall paths to the clock gates of every lane
   * - R12
     - The utilisation figure was defined with the macros counted, which gave 50.9% to
       52.4% and could not be compared with the planned 55%.
     - medium
     - Utilisation is standard-cell area over the core less the macros. The lane is
       about 172 x 72 um and the spine about 90 um.
     - utilisation script on the routed lane

Later reading
-------------

A second reading of the plan raised six cases. The plan and interface documents now
carry a fix for each of them.

.. list-table::
   :header-rows: 1
   :widths: 5 35 40 20

   * - id
     - case
     - what we did
     - covered by
   * - C1
     - An empty sheet FIFO stalled the pipeline at line blanking and froze finished
       outputs in it.
     - An empty FIFO only makes n zero, and only a lack of skid credit stalls. This is
       in the plan, "Horizontal scheduling" step 3 and "Pipeline and latency".
     - gap (the line end leaves while the input is idle)
   * - C2
     - Overlapping frames shared one configuration set.
     - Each frame keeps its loaded set from its first input row to its last output row
       (interface, "Commit"). The isp side holds an input-side and an output-side set
       for this.
     - commit
   * - C3
     - The last sheet of a line can complete more than 32 outputs at ratio 4.
     - An output now fits the window by its real rightmost tap (g <= 8s+3), which
       leaves at most 48 outputs for the last sheet at ratio 4, and the crossbar's slot
       register was removed, so the pipeline has eleven stages (plan, "Horizontal
       scheduling" and "Latency count"). The worst latency is then 17. The limiter's
       two stages against 19 are counted in "Latency count".
     - gap (every latency pair at most 17), workload (``latency_cycles``)
   * - C4
     - The base lane had no pins for the limiter's overshoot, so the final revision
       would change the lane's pins.
     - ``limit_en`` and ``limit_overshoot`` are ports of ``scl_lane`` from the base
       revision and are unread there (plan, "Lane interface").
     - floorplan check that the lane pins are the same in both revisions
   * - C5
     - The stall equation let the packer emit a beat without skid credit.
     - n and the end-of-line flag travel with the data, and the stall is raised when
       the packer's next step emits any beat, full or partial, and no credit is left
       (plan, "Pipeline and latency").
     - flags, down1p3 (backpressure at a four-pixel line end)
   * - C6
     - The register port could wait indefinitely for a frame start or a row gap.
     - COMMIT and COEF_CMD are acknowledged at once, with COMMIT_PENDING and COEF_BUSY
       as status, COEF_RDATA as the read result, and a new commit replacing a pending
       one (interface, "Register port", "Commit" and "Coefficients").
     - flags, resets

Horizontal schedule without padding sheets
------------------------------------------

A later change of the horizontal schedule was reviewed in the same way, against the
requirements and the plan. It let the lane's window read right-edge padding past its
newest sheet and keep the older row's edge values (selected by ``h_lpos`` = 31), so
that a row's outputs past the right edge go while the next row's first two sheets
enter, and rows and frames follow each other with no gap. The review also worked
through the claim that the frame-time bound and the latency bound conflict for some
settings in any design, and found that it holds (1024 x 1024 at H_STEP 4.0, V_STEP
1.0: rows at least 208 cycles apart against 144). The change was first built in
commits 37c969e to e97b62f, whose top placed at -237.6 ps on the horizontal control's
position loop, and withdrawn. It is the schedule of the RTL now, with the chained and
frame-changing row ends decided from the row state (plan, "RTL freeze"), together with
the command grant of D4.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 33 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - 143 x 9 at 4.0: with two sheets preloaded, output 0's chroma taps (columns -4
       to 6) keep sheet 2 out in the row's first cycle, so a replay row takes 30
       cycles, not 29, and the frame about 311 to 314 cycles against 306.
     - high
     - None within the change. The built schedule measured 324 cycles; the setting
       stays a listed miss.
     - ``frame_time_edge``
   * - D2
     - The same frame: output row 1 takes input row 8 through ``wr_pixel``, and the
       rule that a tap names a macro no sooner than three cycles after its
       ``wr_last`` leaves up to four empty input cycles before row 8.
     - high
     - None within the change.
     - ``frame_time_edge``
   * - D3
     - 17 x N to 68 x N at H_STEP 0.25: a row's last beat is partial and the packer
       needs a flush cycle, in which the next, chained row already issues eight
       outputs.
     - high
     - One empty issue cycle after such a row end. The built schedule showed no lost
       pixel in tests of every count of pixels in a row's last beat at four upscale
       steps; it left one to three cycles between output lines there.
     - ``chain_ends``, ``chain_sweep`` (pass on the built schedule and on this RTL)
   * - D4
     - A coefficient command that reaches the isp side after the next bound row's
       sheets are admitted takes a row end's six quiet cycles with those sheets
       waiting: latency 22.
     - medium
     - The input scheduler grants the command a row end that it pauses at itself, and
       a granted write pauses the next row end too, for the vertical sets loaded again
       (plan, "Horizontal scheduling"). Vertical sets load inside a frame only in a
       row-end pause, or in a row's first cycle when it has no sheet to work on.
     - ``chain_latency``, ``aimed_commands`` (own check ``command_latency``)
   * - D5
     - The preload did not say when the sheets enter; taken early, sheet 0 waits up to
       27 cycles.
     - medium
     - Preloaded sheets enter only in the row's last two issue cycles.
     - sweep of the built schedule
   * - D6
     - The latency of sheets 0 and 1 at H_STEP 2.0 and above rises by one, not zero.
     - low
     - Figures corrected; all within 17 without commands.
     - ``stream_latency``
   * - D7
     - The first widths over the bound at H_STEP 4.0, 3.0 and 2.0 are 190, 213 and 279
       with centred inits, below the figures given.
     - low
     - Measured instead on the built schedule (177 to 184 at 4.0).
     - sweep of the built schedule

The plan as changed for the RTL of commit b76cfee (the schedule again, with the command
grant) was reviewed once more in the same way.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 33 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D8
     - 143 x 9 at H_STEP 4.0: the last sheet of input row 4 completes outputs 33 to
       142, which leave over 14 cycles, a latency of 24. The plan said that the bound
       holds for every sheet.
     - high
     - None in the design: any design that puts out eight pixels a cycle gives it.
       The plan now bounds the claim to sheets whose outputs lie within the input
       width and gives the last sheet's figure past the edge ("Latency count").
     - listed open (README)
   * - D9
     - 143 x 9 at 4.0: the plan's limit of 90 + 7 x 30 cycles adds to 300, not 312,
       below the bound of 306.
     - medium
     - The limit is restated from the horizontal side's own time, 8 x 30 cycles of
       output rows and at least 72 cycles of input rows 4 to 7 between them, which
       leaves no margin against 306 ("Frame time"). The RTL takes 324.
     - ``frame_time_edge`` (fails)
   * - D10
     - 143 wide at 4.0, 12 rows in and 7 out at V_STEP 1.5: every row end inside the
       frame loads vertical sets, so no row end can be granted, and the plan did not
       say what a waiting command does at a frame hand-over.
     - medium
     - A waiting command stops the hand-over, and the last row pauses for it. A
       command that arrives after the hand-over waits for a grant in the new frame.
       No preload where the row end pauses for a load or a grant.
     - ``aimed_commands`` (own check ``command_latency``)
   * - D11
     - 8 in and 80 out at H_STEP 1.0: a row of one sheet would preload two, the second
       being the row after next with ``sheet_first``.
     - low
     - A row preloads at most as many sheets as the next row has (one here), as the
       RTL already did.
     - ``chain_ends``
   * - D12
     - The table's row figures do not follow one rule: the flush cycle of a spilled
       last beat shows in 157 x 4 but not in 76 x 7.
     - low
     - The plan gives the row time as an estimate, with the flush cycle where it is
       not hidden, and the table as measured.
     - ``frame_time``
   * - D13
     - A frame handed over in the last row with two early sheets: if they were in the
       window, an advance in the first cycle would drop output 0's left padding.
     - low
     - The new frame's early sheets wait in the sheet FIFO and the window starts
       empty. The plan says so.
     - ``frame_time`` (157x4, 189x4 hand over)

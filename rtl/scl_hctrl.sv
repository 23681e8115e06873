// Horizontal control at the spine centre. Each cycle it applies the window rule of the
// plan to the pending output columns: it advances the three-sheet window when the next
// sheet is available and needed, and hands up to eight fitting columns to the lane
// slots with their window positions and phases. Between output rows it keeps the slots
// quiet long enough to load the next row's vertical sets or to run a coefficient
// command. It also owns the input scheduler, the output credit and the stall, which
// only holds registers through their clock gates and never enters the window rule.
module scl_hctrl (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,

  input  logic [10:0]  in_beats,
  input  logic [13:0]  out_width,
  input  logic [13:0]  out_height,
  input  logic [18:0]  h_step,
  input  logic [18:0]  h_init,
  input  logic [15:0]  v_step,
  input  logic [15:0]  v_init,
  input  logic         out_load,
  output logic         h_idle,
  output logic         h_early,
  output logic         h_closing,

  // sheet bus
  input  logic         real_available,
  output logic [3:0]   present,
  output logic         pop,

  // input scheduler
  input  logic         beat_in_row,
  input  logic         issue_idle,
  input  logic         issue_beat,
  output logic         issue_ok,
  output logic         issue_ok_idle,
  output logic         issue_ok_issue,

  // coefficient commands
  input  logic         vcoef_req,
  input  logic [5:0]   vcoef_phase,
  output logic         vcoef_fired,
  input  logic         cmd_pending,
  input  logic [1:0]   cmd_op,
  input  logic [5:0]   cmd_phase,
  input  logic [2:0]   cmd_part,
  input  logic [31:0]  cmd_data,
  output logic         cmd_fire,
  output logic         read_valid,

  // lanes
  output logic         vcoef_load,
  output logic [1:0]   coef_cmd,
  output logic [5:0]   coef_addr,
  output logic [2:0]   coef_part,
  output logic [31:0]  coef_wdata,
  output logic         sheet_valid,
  output logic         sheet_first,
  output logic [39:0]  h_lpos,
  output logic [47:0]  h_phase,
  output logic [39:0]  h_cpos,
  output logic [7:0]   h_csel,
  output logic [7:0]   h_stall,

  // packer, stage 10
  input  logic         credit_return,
  output logic         stall,
  output logic [3:0]   slot_count,
  output logic [2:0]   slot_offset,
  output logic         beat_emit,
  output logic         beat_eol,
  output logic         beat_sof
);

  localparam int FIFO_DEPTH = 6;
  localparam int CREDITS    = 4;

  localparam logic [1:0] H_IDLE = 2'd0;
  localparam logic [1:0] H_ROW  = 2'd1;
  localparam logic [1:0] H_END  = 2'd2;

  // The window before a row's first sheet ends at column -9, so that the first sheet
  // moves it to sheets -2 to 0 like any other advance.
  localparam logic [22:0] ROW_ORIGIN = 23'(24) << 16;

  // A row end keeps the slots empty for six cycles, so that a coefficient command finds
  // stages 5 to 7 empty and has its three macro cycles to itself. The look-ahead
  // scheduler counts the same six cycles.
  localparam int ROW_PAUSE = 5;

  localparam int LUMA_LEFT   = scl_pkg::H_TAPS / 2;
  localparam int CHROMA_LEFT = 2 * (scl_pkg::H_TAPS / 2);

  // fit bound of slot 0, window column 19.5
  localparam logic [23:0] BOUND = 24'h13_8000;

  // multiples of the step and fit thresholds, fixed for a frame
  logic [21:0] multiple  [1:8];
  logic [23:0] threshold [1:7];
  logic        multiple_clk;

  scl_clock_gate u_multiple_gate (
    .clk         (clk),
    .enable      (h_idle),
    .test_enable (test_enable),
    .gated_clk   (multiple_clk)
  );

  always_ff @(posedge multiple_clk) begin
    multiple[1] <= 22'(h_step);
    multiple[2] <= 22'(h_step) << 1;
    multiple[3] <= 22'(h_step) + (22'(h_step) << 1);
    multiple[4] <= 22'(h_step) << 2;
    multiple[5] <= (22'(h_step) << 2) + 22'(h_step);
    multiple[6] <= (22'(h_step) << 2) + (22'(h_step) << 1);
    multiple[7] <= (22'(h_step) << 3) - 22'(h_step);
    multiple[8] <= 22'(h_step) << 3;
  end

  // Threshold i is BOUND - i * h_step, formed from h_step itself because the multiples
  // are loaded in the same cycle.
  always_ff @(posedge multiple_clk) begin
    threshold[1] <= BOUND - 24'(h_step);
    threshold[2] <= BOUND - (24'(h_step) << 1);
    threshold[3] <= BOUND - 24'(h_step) - (24'(h_step) << 1);
    threshold[4] <= BOUND - (24'(h_step) << 2);
    threshold[5] <= BOUND - (24'(h_step) << 2) - 24'(h_step);
    threshold[6] <= BOUND - (24'(h_step) << 2) - (24'(h_step) << 1);
    threshold[7] <= BOUND - (24'(h_step) << 3) + 24'(h_step);
  end

  // integer fit limits, threshold i's integer part plus 0, 1, 8 and 9
  localparam logic [39:0] FIT_OFFSETS = {10'd9, 10'd8, 10'd1, 10'd0};

  logic [319:0] limits;
  logic [23:0]  frame_threshold [1:7];
  logic [9:0]   limit [1:7][4];

  for (genvar i = 1; i < 8; i++) begin : g_frame_threshold
    assign frame_threshold[i] = BOUND - 24'(i) * 24'(h_step);
  end

  always_ff @(posedge multiple_clk)
    for (int i = 1; i < 8; i++)
      for (int v = 0; v < 4; v++)
        limit[i][v] <= {{2{frame_threshold[i][23]}}, frame_threshold[i][23:16]} + FIT_OFFSETS[10*v +: 10];

  for (genvar v = 0; v < 4; v++) begin : g_limit
    assign limits[10*v +: 10] = 10'(BOUND[23:16]) + FIT_OFFSETS[10*v +: 10];

    for (genvar i = 1; i < 8; i++) begin : g_slot
      assign limits[10*(4*i + v) +: 10] = limit[i][v];
    end
  end

  // state
  logic [1:0]  state;
  logic [13:0] out_row;
  logic [13:0] rest;
  logic [2:0]  offset;
  logic        first_beat;
  logic [22:0] position;
  logic [6:0]  position_whole;
  logic [7:0]  below;
  logic [10:0] sheets;
  logic [2:0]  pause;
  logic        filled;
  logic        closing;
  logic        beyond;
  logic [1:0]  preloaded;
  logic        keep_left;
  logic        long_tail;
  logic        last_row;
  logic        reload;
  logic [1:0]  block;
  logic        flush;
  logic [2:0]  flush_offset;

  // frame start
  // The stall can close the state gate in the cycle of out_load, because a frame's last
  // row goes idle with beats still in stages 5 to 9. The load is kept in its own
  // register until the state registers take it, and the row sequencer sees this side as
  // busy meanwhile. A load that comes during the older frame's last row (frame_next) is
  // kept the same way until that row hands over to the new frame or goes idle.
  logic load_held;
  logic frame_next;
  logic frame_taken;
  logic starting;

  assign starting = out_load || load_held || frame_next;

  always_ff @(posedge clk)
    if (rst) begin
      load_held  <= 1'b0;
      frame_next <= 1'b0;
    end else begin
      load_held  <= state == H_IDLE && starting;
      frame_next <= (frame_next || (out_load && state != H_IDLE)) && !frame_taken;
    end

  assign h_idle = state == H_IDLE && !load_held && !frame_next;

  // stage 5 to 9 slot control, tracked alongside the lanes
  logic [3:0] count_pipe  [5:9];
  logic [2:0] offset_pipe [5:9];
  logic       emit_pipe   [5:9];
  logic       eol_pipe    [5:9];
  logic       sof_pipe    [5:9];

  // window rule
  // Index 1 of a two-way result holds the value for a cycle in which the window
  // advances, index 0 the value for one in which it stays.
  logic [175:0]     multiples;
  logic [191:0]     thresholds;
  logic [183:0]     sums;
  logic [7:0]       wrapped;
  logic [22:0]      sum [8];
  logic             real_left;
  logic             available;
  logic             quiet;
  logic             at_boundary;
  logic             want_vcoef;
  logic             want_cmd;
  logic             command;
  logic             fire_vcoef;
  logic             fire_cmd;
  logic             fire;
  logic             deciding;
  logic             first_fits;
  logic             advance_fitting;
  logic             advance_blocked;
  logic             unused_advance;
  logic [1:0][3:0]  count;
  logic [1:0][8:0]  pick;
  logic [1:0]       row_end;
  logic [1:0][22:0] position_next;
  logic [1:0][7:0]  below_next;
  logic [1:0][13:0] rest_next;
  logic [8:0]       fill_full;
  logic [8:0]       fill_over;
  logic [1:0][2:0]  offset_next;
  logic [1:0]       emit;
  logic [1:0]       spill;
  logic [1:0]       sof;
  logic             drain;
  logic             row_done;
  logic [1:0][7:0]  past;

  for (genvar i = 0; i < 8; i++) begin : g_sum
    assign sum[i] = sums[23*i +: 23];
  end

  for (genvar i = 1; i < 9; i++) begin : g_multiple
    assign multiples[22*(i-1) +: 22] = multiple[i];
  end

  assign thresholds[23:0] = BOUND;

  for (genvar i = 1; i < 8; i++) begin : g_threshold
    assign thresholds[24*i +: 24] = threshold[i];
  end

  assign real_left = !filled;
  assign available = real_available && !keep_left;

  // command grant
  // Inside a frame, a coefficient command takes the pause of a row end that the input
  // scheduler has granted to it, because the scheduler admits the next row's sheets
  // ahead of time and counts only the pauses it knows of. The scheduler grants the next
  // row end that it reaches with the command pending, and names it by a count of row
  // ends that both sides keep (row_ends).
  logic [3:0] row_ends;
  logic       row_ended;
  logic       cmd_grant;
  logic [3:0] cmd_grant_end;
  logic       cmd_here;
  logic       pause_granted;
  logic       pause_fired;
  logic       write_reload;

  assign cmd_here = cmd_grant && cmd_grant_end == row_ends;

  // row chaining
  // A row whose last sheet is in goes straight on to the next row of its frame. The
  // row-end pause is kept for a granted command and for a row whose vertical phase
  // differs from the row before, whose sets the lanes must load. A coefficient write
  // in a granted pause makes the next row end pause too, for the sets that the lanes
  // must load again from the written bank. The input scheduler
  // decides the same from its own copy of the vertical position. A spilled beat still
  // takes one cycle. Whether the row is the frame's last and whether the next one
  // reloads are registers of the row state, set when the row starts.
  logic [15:0] vertical;
  logic [15:0] vertical_next;
  logic        waiting;
  logic [1:0]  chain;

  assign vertical_next = vertical + v_step;
  assign waiting       = reload || cmd_here || write_reload;

  // preload
  // With H_STEP of 1 or more, once every column left in the row lies past the right edge,
  // the next row's first two sheets enter the window in the row's last two cycles. The
  // lanes form the row's last columns from the edge they held when the first of these
  // sheets came in (h_lpos 31), and the next row starts with the sheets already in.
  // Only a row that spends at least eight cycles after its last sheet preloads (long_tail),
  // because the vertical side takes about five cycles from one row to the next, and its
  // sheets would not be there in time. Taking them earlier gains nothing.
  logic step_whole;
  logic preload;
  logic preload_more;

  assign step_whole   = multiple[1][21:16] != 6'd0;
  assign preload_more = preloaded != 2'd2 && 11'(preloaded) != in_beats &&
                        rest <= (preloaded == 2'd0 ? 14'd16 : 14'd8);
  assign preload      = beyond && long_tail && step_whole && preload_more && !waiting && !last_row;

  // A row with preloaded sheets always chains. After two, the window holds sheets -1 to 1,
  // and its first decision must not advance, or the first columns would lose their left
  // padding. After one it holds sheets -2 to 0, as after a row's first advance.
  assign chain[0] = filled && !last_row && (!waiting || preloaded != 2'd0);
  assign chain[1] = (closing || filled) && !last_row && (!waiting || filled || preloaded != 2'd0);

  // near the end of a frame's last row
  assign h_closing = h_idle || (last_row && (state == H_END || rest <= 14'd32));

  // Cycles until the next row decides, for the input scheduler at a frame start.
  logic [2:0] h_wait;

  // Outside a row the next decision waits for the pause, the command block and a
  // command of this cycle.
  logic [2:0] hold;

  assign hold   = command ? 3'd3 : (3'(block) > pause) ? 3'(block) : pause;
  assign h_wait = (state == H_ROW) ? ((rest > 14'd48) ? 3'd7 : 3'((rest + 14'd7) >> 3)) : hold;

  // The last row of a frame leaves its pause in H_IDLE once it has taken all its sheets
  // and the input scheduler is idle, so that the next frame's set and the scheduler can
  // start during the pause. The scheduler can end the frame later than this side does.
  logic schedule_idle;
  logic frame_tail;

  assign frame_tail = !flush && !real_left && schedule_idle && last_row;

  // The frame's last row goes idle with its last column, so that the next frame's set can
  // load at once, unless its last beat spills, the input scheduler is still busy, or a
  // coefficient command or the next frame's vertical sets wait, which keep the pause.
  logic       frame_waiting;
  logic [1:0] ending;

  assign frame_waiting = vcoef_req || (cmd_pending && !frame_next);
  assign ending[0]     = last_row && filled && schedule_idle && !frame_waiting && !spill[0];
  assign ending[1]     = last_row && (closing || filled) && schedule_idle && !frame_waiting &&
                         !spill[1];

  // When the next frame's horizontal set equals this one, the row sequencer may load it
  // in the last cycles of the frame's last row (h_early), since nothing that this row
  // still reads changes. The input scheduler then starts on the new frame, and the row
  // hands over to the new frame's first row without a cycle between them (tail_frame).
  assign h_early = state == H_ROW && last_row && filled && beyond && schedule_idle &&
                   !frame_waiting && !frame_next && rest <= 14'd48;

  scl_hrule #(
    .CARRIED_BELOW (1'b1)
  ) u_rule (
    .position        (position),
    .position_whole  (position_whole),
    .parity          (offset[0]),
    .multiples       (multiples),
    .thresholds      (thresholds),
    .limits          (limits),
    .below_carried   (below),
    .rest            (rest),
    .deciding        (deciding),
    .available       (available),
    .filled          (filled),
    .closing         (closing),
    .preload         (preload),
    .sums            (sums),
    .sums_wrapped    (wrapped),
    .advance         (unused_advance),
    .first_fits      (first_fits),
    .advance_fitting (advance_fitting),
    .advance_blocked (advance_blocked),
    .count           (count),
    .pick            (pick),
    .row_end         (row_end),
    .position_next   (position_next),
    .below_next      (below_next),
    .rest_next       (rest_next)
  );

  // fraction compares of a row's first position
  // A frame's thresholds are loaded in the cycle that starts it, so the first row
  // compares against thresholds formed from h_step itself.
  logic [7:0] start_below;
  logic [7:0] restart_below;

  for (genvar i = 0; i < 8; i++) begin : g_start
    logic [15:0] start_threshold;

    assign start_threshold  = BOUND[15:0] - 16'(i) * h_step[15:0];
    assign start_below[i]   = h_init[15:0] < start_threshold;
    assign restart_below[i] = h_init[15:0] < thresholds[24*i +: 16];
  end

  // commands at a row boundary, with no slot in stages 5 to 7
  // The stall only holds a command back. The window rule sees the command as if it
  // fired, which is harmless because nothing loads during the stall. A coefficient
  // command runs between frames, or in the pause of a frame's last row, or in a granted
  // pause that no vertical load has taken.
  logic cmd_slot;

  assign quiet       = count_pipe[5] == 4'd0 && count_pipe[6] == 4'd0 && count_pipe[7] == 4'd0 &&
                       block == 2'd0;
  assign at_boundary = state != H_ROW || (first_beat && offset == 3'd0 && sheets == 11'd0);
  assign cmd_slot    = state == H_IDLE ||
                       (state == H_END && !pause_fired && !frame_next && (last_row || pause_granted));
  // Inside a frame the vertical sets load in a row-end pause. A row that starts with a
  // load still owed and no sheet to work on takes it in its first cycle, since its
  // sheets may wait for these very sets.
  assign want_vcoef  = quiet && vcoef_req &&
                       (state != H_ROW || (first_beat && offset == 3'd0 && sheets == 11'd0 && !available));
  assign want_cmd    = cmd_slot && quiet && !vcoef_req && cmd_pending;
  assign command     = want_vcoef || want_cmd;
  assign fire_vcoef  = want_vcoef && !stall;
  assign fire_cmd    = want_cmd && !stall;
  assign fire        = fire_vcoef || fire_cmd;

  assign deciding = state == H_ROW && block == 2'd0 && !command && pause == 3'd0;

  // beat fill for every count, picked by the one-hot count
  always_comb
    for (int k = 0; k < 9; k++) begin
      fill_full[k] = 5'(offset) + 5'(k) >= 5'd8;
      fill_over[k] = 5'(offset) + 5'(k) > 5'd8;
    end

  for (genvar a = 0; a < 2; a++) begin : g_fill
    always_comb begin
      offset_next[a] = 3'd0;
      for (int k = 0; k < 9; k++)
        offset_next[a] |= {3{pick[a][k]}} & 3'(offset + 3'(k));
    end

    assign emit[a]  = |(pick[a] & fill_full) || row_end[a];
    assign spill[a] = row_end[a] && |(pick[a] & fill_over);
    assign sof[a]   = emit[a] && out_row == 14'd0 && first_beat;
  end

  assign drain    = state == H_END && real_left && real_available;
  assign row_done = !real_left || (drain && sheets + 11'd1 == in_beats);

  // advance
  // The advance arrives last and selects for about two hundred register bits. It is
  // formed once for each group of them, so that placement buffers seven nets of 10 to
  // 40 loads instead of one long tree. Each copy is its own kept pick, which synthesis
  // cannot merge with the others.
  localparam int ADVANCE_POSITION = 0;
  localparam int ADVANCE_STATE    = 1;
  localparam int ADVANCE_SLOT     = 2;
  localparam int ADVANCE_PIPE     = 3;
  localparam int ADVANCE_WHOLE    = 4;
  localparam int ADVANCE_FRAME    = 5;
  localparam int ADVANCE_ROW      = 6;

  logic [6:0] advance;
  logic       scheduled_pop;

  for (genvar c = 0; c < 7; c++) begin : g_advance
    scl_late_pick u_pick (
      .pick      (first_fits),
      .when_high (advance_fitting),
      .when_low  (advance_blocked),
      .value     (advance[c])
    );
  end

  // The sheet register's 128 selects take four copies of the present, and the stall
  // is applied ahead of each pick so that the pick stays the last gate.
  logic pop_fitting;
  logic pop_blocked;

  assign pop_fitting = (advance_fitting || drain) && !stall;
  assign pop_blocked = (advance_blocked || drain) && !stall;

  for (genvar c = 0; c < 4; c++) begin : g_present
    scl_late_pick u_pick (
      .pick      (first_fits),
      .when_high (advance_fitting && !stall),
      .when_low  (advance_blocked && !stall),
      .value     (present[c])
    );
  end

  scl_late_pick u_pop_pick (
    .pick      (first_fits),
    .when_high (pop_fitting),
    .when_low  (pop_blocked),
    .value     (pop)
  );

  // the same pop for the input scheduler, from its own pick
  scl_late_pick u_scheduled_pop_pick (
    .pick      (first_fits),
    .when_high (pop_fitting),
    .when_low  (pop_blocked),
    .value     (scheduled_pop)
  );

  // state update
  // The gate is held open during the reset so that the reset values load.
  logic state_clk;

  scl_clock_gate u_state_gate (
    .clk         (clk),
    .enable      (rst || !stall),
    .test_enable (test_enable),
    .gated_clk   (state_clk)
  );

  always_ff @(posedge state_clk)
    if (rst)
      block <= 2'd0;
    else if (command)
      block <= 2'd2;
    else if (block != 2'd0)
      block <= block - 2'd1;

  always_ff @(posedge state_clk)
    if (rst) begin
      row_ends      <= 4'd0;
      pause_granted <= 1'b0;
      pause_fired   <= 1'b0;
      write_reload  <= 1'b0;
    end else if (row_ended) begin
      row_ends      <= row_ends + 4'd1;
      pause_granted <= cmd_here;
      pause_fired   <= 1'b0;
      write_reload  <= 1'b0;
    end else if (command) begin
      pause_fired  <= 1'b1;
      write_reload <= write_reload || (want_cmd && state == H_END && !last_row && cmd_op == 2'd1);
    end

  // The registers that follow the window rule are formed for both outcomes, and the
  // advance picks one right in front of them.
  localparam int ROW_BITS   = 2 + 14 + 3 + 1 + 11 + 3 + 1 + 3;
  localparam int TRACK_BITS = 14 + 16 + 2 + 2 + 2 + 3;

  logic [1:0][30:0]           position_outcome;
  logic [1:0][ROW_BITS-1:0]   row_outcome;
  logic [1:0][TRACK_BITS-1:0] track_outcome;
  logic [30:0]                position_picked;
  logic [ROW_BITS-1:0]        row_picked;
  logic [TRACK_BITS-1:0]      track_picked;

  // row ends known from the row state
  // A row whose last sheet is in (filled), or comes with this advance (closing), takes
  // every column left, so it ends in this cycle exactly when at most eight are left, and
  // its last beat spills when the offset and the rest pass eight. Chaining and frame
  // changes rest on these, so they only pick between prepared values in front of the
  // position and never wait for the fit tests.
  logic [1:0] tail_end;
  logic       tail_spill;
  logic [1:0] tail_chain;
  logic [1:0] tail_frame;

  assign tail_end[0] = deciding && filled && rest <= 14'd8;
  assign tail_end[1] = deciding && (closing || filled) && rest <= 14'd8;
  assign tail_spill  = 5'(offset) + 5'(rest[3:0]) > 5'd8;

  for (genvar a = 0; a < 2; a++) begin : g_tail
    assign tail_chain[a] = tail_end[a] && chain[a];
    assign tail_frame[a] = tail_end[a] && !chain[a] && frame_next && last_row && !tail_spill;
  end

  for (genvar a = 0; a < 2; a++) begin : g_outcome
    logic [1:0]  state_after;
    logic [13:0] out_row_after;
    logic [15:0] vertical_after;
    logic [15:0] vertical_ahead;
    logic        last_row_after;
    logic        reload_after;
    logic [13:0] rest_after;
    logic [2:0]  offset_after;
    logic        first_beat_after;
    logic [22:0] position_after;
    logic [7:0]  below_after;
    logic [10:0] sheets_after;
    logic [1:0]  preloaded_after;
    logic        keep_left_after;
    logic        long_tail_after;
    logic [2:0]  pause_after;
    logic        filled_after;
    logic        closing_after;
    logic        beyond_after;
    logic        flush_after;
    logic [2:0]  flush_offset_after;
    logic [1:0]  preloaded_more;

    assign preloaded_more = (a == 1 && filled) ? preloaded + 2'd1 : preloaded;

    always_comb begin
      state_after        = state;
      out_row_after      = out_row;
      vertical_after     = vertical;
      last_row_after     = last_row;
      rest_after         = rest;
      offset_after       = offset;
      first_beat_after   = first_beat;
      position_after     = position;
      below_after        = below;
      sheets_after       = sheets;
      preloaded_after    = preloaded;
      keep_left_after    = keep_left && !deciding;
      long_tail_after    = long_tail || (filled && rest >= 14'd64);
      pause_after        = pause;
      beyond_after       = beyond;
      flush_after        = flush;
      flush_offset_after = flush_offset;

      case (state)
        H_IDLE: begin
          if (pause != 3'd0)
            pause_after = pause - 3'd1;
          if (starting) begin
            state_after      = H_ROW;
            out_row_after    = 14'd0;
            vertical_after   = v_init;
            last_row_after   = out_height == 14'd1;
            rest_after       = out_width;
            offset_after     = 3'd0;
            first_beat_after = 1'b1;
            position_after   = ROW_ORIGIN + 23'(h_init);
            below_after      = start_below;
            sheets_after     = 11'd0;
            preloaded_after  = 2'd0;
            long_tail_after  = 1'b0;
            beyond_after     = 1'b0;
          end
        end
        H_ROW: begin
          flush_after = 1'b0;
          if (pause != 3'd0)
            pause_after = pause - 3'd1;
          if (tail_chain[a]) begin
            flush_after        = tail_spill;
            flush_offset_after = offset_next[a];
            out_row_after      = out_row + 14'd1;
            vertical_after     = vertical_next;
            last_row_after     = out_row + 14'd2 == out_height;
            rest_after         = out_width;
            offset_after       = 3'd0;
            first_beat_after   = 1'b1;
            position_after     = ROW_ORIGIN + 23'(h_init) - (23'(preloaded_more) << 19);
            below_after        = restart_below;
            sheets_after       = 11'(preloaded_more);
            keep_left_after    = preloaded_more == 2'd2;
            long_tail_after    = 1'b0;
            preloaded_after    = 2'd0;
            beyond_after       = 1'b0;
            pause_after        = 3'(tail_spill);
          end else if (tail_frame[a]) begin
            out_row_after    = 14'd0;
            vertical_after   = v_init;
            last_row_after   = out_height == 14'd1;
            rest_after       = out_width;
            offset_after     = 3'd0;
            first_beat_after = 1'b1;
            position_after   = ROW_ORIGIN + 23'(h_init);
            below_after      = start_below;
            sheets_after     = 11'd0;
            preloaded_after  = 2'd0;
            long_tail_after  = 1'b0;
            beyond_after     = 1'b0;
            pause_after      = 3'd0;
          end else begin
            position_after   = position_next[a];
            below_after      = below_next[a];
            rest_after       = rest_next[a];
            offset_after     = offset_next[a];
            first_beat_after = first_beat && !(|(pick[a] & fill_full));
            preloaded_after  = preloaded_more;
            if (a == 1 && !filled)
              sheets_after = sheets + 11'd1;
            beyond_after = beyond || ((a == 1 ? closing : filled) && &past[a][1:0]);
            if (row_end[a]) begin
              flush_after        = spill[a];
              flush_offset_after = offset_next[a];
              if (ending[a]) begin
                state_after = H_IDLE;
                pause_after = 3'd0;
              end else begin
                state_after = H_END;
                pause_after = (last_row ? frame_waiting : waiting) ? 3'(ROW_PAUSE) : 3'd0;
              end
            end
          end
        end
        H_END: begin
          flush_after = 1'b0;
          if (drain)
            sheets_after = sheets + 11'd1;
          if (frame_tail)
            state_after = H_IDLE;
          else if (pause != 3'd0)
            pause_after = pause - 3'd1;
          else if (row_done) begin
            out_row_after    = last_row ? out_row : out_row + 14'd1;
            vertical_after   = vertical_next;
            last_row_after   = last_row || out_row + 14'd2 == out_height;
            rest_after       = out_width;
            offset_after     = 3'd0;
            first_beat_after = 1'b1;
            position_after   = ROW_ORIGIN + 23'(h_init);
            below_after      = restart_below;
            sheets_after     = 11'd0;
            beyond_after     = 1'b0;
            long_tail_after  = 1'b0;
            state_after      = last_row ? H_IDLE : H_ROW;
          end
        end
        default:
          state_after = H_IDLE;
      endcase

      filled_after   = sheets_after == in_beats;
      closing_after  = sheets_after + 11'd1 == in_beats;
      vertical_ahead = vertical_after + v_step;
      reload_after   = vertical_ahead[15:10] != vertical_after[15:10];
    end

    assign position_outcome[a] = {position_after, below_after};
    assign row_outcome[a]      = {state_after, rest_after, offset_after, first_beat_after,
                                  sheets_after, pause_after, flush_after, flush_offset_after};
    assign track_outcome[a]    = {out_row_after, vertical_after, last_row_after, reload_after,
                                  preloaded_after, keep_left_after, long_tail_after,
                                  filled_after, closing_after, beyond_after};
  end

  scl_late_pick #(.WIDTH(31)) u_position_pick (
    .pick      (advance[ADVANCE_POSITION]),
    .when_high (position_outcome[1]),
    .when_low  (position_outcome[0]),
    .value     (position_picked)
  );

  // The window rule's compares take the integer part from a copy of its own, so that
  // the position's fanout to the sums stays off the compares.
  logic [6:0] whole_picked;

  scl_late_pick #(.WIDTH(7)) u_whole_pick (
    .pick      (advance[ADVANCE_WHOLE]),
    .when_high (position_outcome[1][30:24]),
    .when_low  (position_outcome[0][30:24]),
    .value     (whole_picked)
  );

  logic frame_chained;

  scl_late_pick u_frame_pick (
    .pick      (advance[ADVANCE_FRAME]),
    .when_high (tail_frame[1]),
    .when_low  (tail_frame[0]),
    .value     (frame_chained)
  );

  assign frame_taken = !stall && (state == H_IDLE || (state == H_ROW && frame_chained));

  scl_late_pick u_end_pick (
    .pick      (advance[ADVANCE_FRAME]),
    .when_high (row_end[1]),
    .when_low  (row_end[0]),
    .value     (row_ended)
  );

  scl_late_pick #(.WIDTH(ROW_BITS)) u_row_pick (
    .pick      (advance[ADVANCE_STATE]),
    .when_high (row_outcome[1]),
    .when_low  (row_outcome[0]),
    .value     (row_picked)
  );

  scl_late_pick #(.WIDTH(TRACK_BITS)) u_track_pick (
    .pick      (advance[ADVANCE_ROW]),
    .when_high (track_outcome[1]),
    .when_low  (track_outcome[0]),
    .value     (track_picked)
  );

  // The reset follows the pick, so that it also holds while the advance is unknown.
  always_ff @(posedge state_clk)
    if (rst) begin
      state          <= H_IDLE;
      out_row        <= 14'd0;
      vertical       <= 16'd0;
      last_row       <= 1'b0;
      reload         <= 1'b0;
      rest           <= 14'd0;
      offset         <= 3'd0;
      first_beat     <= 1'b1;
      position       <= ROW_ORIGIN;
      position_whole <= ROW_ORIGIN[22:16];
      below          <= 8'd0;
      sheets         <= 11'd0;
      preloaded      <= 2'd0;
      keep_left      <= 1'b0;
      long_tail      <= 1'b0;
      pause          <= 3'd0;
      filled         <= 1'b0;
      closing        <= 1'b0;
      beyond         <= 1'b0;
      flush          <= 1'b0;
      flush_offset   <= 3'd0;
    end else begin
      {position, below} <= position_picked;
      position_whole    <= whole_picked;
      {state, rest, offset, first_beat, sheets, pause, flush, flush_offset} <= row_picked;
      {out_row, vertical, last_row, reload, preloaded, keep_left, long_tail, filled, closing,
       beyond} <= track_picked;
    end

  // stage 5 slot commands
  // A column whose taps all lie past window index 23 reads the right-edge padding at
  // index 24 and its own parity. Once the window stays, the position runs on and its
  // integer part can wrap. A slot whose sum wrapped is past, and once the first two
  // pending columns are past, every later one of the row is too (beyond), which covers
  // the position's own wrap.
  // The advance moves every position down by one sheet, which changes neither parity
  // nor phase nor the low three bits of a window index, and takes one from the top two
  // bits. The slots register the indices as if the window stayed, and the past flags and
  // edges for both outcomes, with the advance in a register of its own. The lanes'
  // inputs pick behind the registers, where the paths to the lanes have time to spare.
  logic       slot_clk;
  logic       slot_advanced;
  logic [4:0] edge_stay;
  logic [4:0] edge_advanced;
  logic       edge_parity;
  logic [7:0] past_stay;
  logic [7:0] past_advanced;
  logic [4:0] slot_lpos [8];
  logic [4:0] slot_cpos [8];

  scl_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (!stall && state == H_ROW),
    .test_enable (test_enable),
    .gated_clk   (slot_clk)
  );

  // Once a preloaded sheet is in, or enters with this advance, the lanes' newest sheet is
  // the next row's, and past columns read the held edge.
  always_ff @(posedge slot_clk) begin
    slot_advanced <= advance[ADVANCE_SLOT];
    edge_stay     <= (preloaded != 2'd0) ? 5'd31 : 5'd24;
    edge_advanced <= filled ? 5'd31 : 5'd24;
    edge_parity   <= offset[0];
  end

  for (genvar i = 0; i < 8; i++) begin : g_slot
    logic [6:0] centre;
    logic       select;
    logic [6:0] luma_index;
    logic [6:0] chroma_index;
    logic       slot_past;
    logic [4:0] chroma_edge;

    assign centre       = sum[i][22:16] + 7'(sum[i][15]);
    assign select       = centre[0] ^ offset[0] ^ 1'(i);
    assign luma_index   = sum[i][22:16] - 7'(LUMA_LEFT);
    assign chroma_index = centre - 7'(select) - 7'(CHROMA_LEFT);

    assign past[0][i] = beyond || wrapped[i] || chroma_index > 7'd23;
    assign past[1][i] = beyond || wrapped[i] || chroma_index > 7'd31;

    always_ff @(posedge slot_clk) begin
      slot_lpos[i]      <= luma_index[4:0];
      slot_cpos[i]      <= chroma_index[4:0];
      past_stay[i]      <= past[0][i];
      past_advanced[i]  <= past[1][i];
      h_phase[6*i +: 6] <= sum[i][15:10];
      h_csel[i]         <= select;
    end

    assign slot_past   = slot_advanced ? past_advanced[i] : past_stay[i];
    assign chroma_edge = {4'b1100, edge_parity ^ 1'(i)};

    assign h_lpos[5*i +: 5] = slot_past ? (slot_advanced ? edge_advanced : edge_stay) :
                              {slot_lpos[i][4:3] - 2'(slot_advanced), slot_lpos[i][2:0]};
    assign h_cpos[5*i +: 5] = slot_past ? chroma_edge :
                              {slot_cpos[i][4:3] - 2'(slot_advanced), slot_cpos[i][2:0]};
  end

  // slot control pipeline
  logic            pipe_clk;
  logic            flushing;
  logic [1:0][8:0] stage_outcome;
  logic [8:0]      stage_picked;
  logic            sheet_valid_next;
  logic            sheet_first_next;
  logic [3:0]      count_next;
  logic            emit_next;
  logic            eol_next;
  logic            sof_next;

  scl_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (rst || !stall),
    .test_enable (test_enable),
    .gated_clk   (pipe_clk)
  );

  assign flushing = flush;

  for (genvar a = 0; a < 2; a++) begin : g_stage
    assign stage_outcome[a] = {1'(a), a == 1 && (filled ? preloaded == 2'd0 : sheets == 11'd0),
                               flushing ? 4'd0 : count[a],
                               flushing || emit[a],
                               flushing || (row_end[a] && !spill[a]),
                               !flushing && sof[a]};
  end

  scl_late_pick #(.WIDTH(9)) u_stage_pick (
    .pick      (advance[ADVANCE_PIPE]),
    .when_high (stage_outcome[1]),
    .when_low  (stage_outcome[0]),
    .value     (stage_picked)
  );

  assign {sheet_valid_next, sheet_first_next, count_next, emit_next, eol_next, sof_next} =
         stage_picked;

  always_ff @(posedge pipe_clk)
    if (rst) begin
      sheet_valid <= 1'b0;
      sheet_first <= 1'b0;
      for (int s = 5; s <= 9; s++) begin
        count_pipe[s] <= 4'd0;
        emit_pipe[s]  <= 1'b0;
      end
    end else begin
      sheet_valid   <= sheet_valid_next;
      sheet_first   <= sheet_first_next;
      count_pipe[5] <= count_next;
      emit_pipe[5]  <= emit_next;
      for (int s = 6; s <= 9; s++) begin
        count_pipe[s] <= count_pipe[s-1];
        emit_pipe[s]  <= emit_pipe[s-1];
      end
    end

  always_ff @(posedge pipe_clk) begin
    offset_pipe[5] <= flushing ? flush_offset : offset;
    eol_pipe[5]    <= eol_next;
    sof_pipe[5]    <= sof_next;
    for (int s = 6; s <= 9; s++) begin
      offset_pipe[s] <= offset_pipe[s-1];
      eol_pipe[s]    <= eol_pipe[s-1];
      sof_pipe[s]    <= sof_pipe[s-1];
    end
  end

  // The lanes' stage 9 results go straight into the packer, so it takes the stage 9
  // control.
  assign slot_count  = count_pipe[9];
  assign slot_offset = offset_pipe[9];
  assign beat_emit   = emit_pipe[9];
  assign beat_eol    = eol_pipe[9];
  assign beat_sof    = sof_pipe[9];

  // output credit and stall
  // The stall is a register of its own, loaded with the value that emit_pipe[9] and the
  // credit check will give in the next cycle, so only wire lies between it and the gates
  // it closes. Each lane has its own copy, placed next to its h_stall pin. Every copy
  // selects the next emit_pipe[9] with its own output, which keeps synthesis from
  // merging the nine.
  logic [2:0] credit;
  logic [2:0] credit_next;
  logic       credit_out;
  logic [7:0] lane_stall;

  assign credit_next = credit - 3'(emit_pipe[9] && !stall) + 3'(credit_return);
  assign credit_out  = credit_next == 3'd0;

  always_ff @(posedge clk)
    if (rst) begin
      credit <= 3'(CREDITS);
      stall  <= 1'b0;
    end else begin
      credit <= credit_next;
      stall  <= (stall ? emit_pipe[9] : emit_pipe[8]) && credit_out;
    end

  // The lane copies are placed at the lanes, far from the reset tree, so they have no
  // reset of their own. Their inputs are reset, which clears them at the second edge of
  // a reset, while the lanes are still held in reset.
  for (genvar k = 0; k < 8; k++) begin : g_stall
    always_ff @(posedge clk)
      lane_stall[k] <= (lane_stall[k] ? emit_pipe[9] : emit_pipe[8]) && credit_out;
  end

  assign h_stall = lane_stall;

  // input scheduler
  scl_lookahead #(
    .FIFO_DEPTH (FIFO_DEPTH),
    .ROW_PAUSE  (ROW_PAUSE)
  ) u_lookahead (
    .clk            (clk),
    .rst            (rst),
    .out_load       (out_load),
    .cmd_pending    (cmd_pending),
    .cmd_write      (cmd_op == 2'd1),
    .row_ended      (row_ended && !stall),
    .row_end_here   (cmd_here),
    .cmd_grant      (cmd_grant),
    .cmd_grant_end  (cmd_grant_end),
    .v_step         (v_step),
    .v_init         (v_init),
    .h_pause        (h_wait),
    .multiples      (multiples),
    .thresholds     (thresholds),
    .limits         (limits),
    .in_beats       (in_beats),
    .out_width      (out_width),
    .out_height     (out_height),
    .h_init         (h_init),
    .beat_in_row    (beat_in_row),
    .issue_idle     (issue_idle),
    .issue_beat     (issue_beat),
    .pop            (scheduled_pop),
    .issue_ok       (issue_ok),
    .issue_ok_idle  (issue_ok_idle),
    .issue_ok_issue (issue_ok_issue),
    .idle           (schedule_idle)
  );

  // coefficient commands
  logic [3:0] read_pipe;

  assign vcoef_fired = fire_vcoef;
  assign cmd_fire    = fire_cmd;
  assign read_valid  = read_pipe[3];

  always_ff @(posedge clk)
    if (rst) begin
      vcoef_load <= 1'b0;
      coef_cmd   <= 2'd0;
      read_pipe  <= 4'd0;
    end else begin
      vcoef_load <= fire_vcoef;
      coef_cmd   <= fire_cmd ? cmd_op : 2'd0;
      read_pipe  <= {read_pipe[2:0], fire_cmd && cmd_op == 2'd2};
    end

  logic command_clk;

  scl_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (fire),
    .test_enable (test_enable),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    coef_addr  <= fire_vcoef ? vcoef_phase : cmd_phase;
    coef_part  <= cmd_part;
    coef_wdata <= cmd_data;
  end

endmodule

// Look-ahead input scheduler. A copy of the window rule walks the output rows as if
// every sheet came in time and records, for each real sheet, how many cycles the
// horizontal side will work with it (its share of the row-end pause included). The
// scheduler then lets a sheet go (an input beat of an output row or a replay step)
// only when the horizontal side will need it within the four cycles that the vertical
// pipeline takes, so that sheets wait neither in the FIFO nor in the pipeline.
module scl_lookahead #(
  parameter int FIFO_DEPTH = 6,
  parameter int ROW_PAUSE  = 5
) (
  input  logic         clk,
  input  logic         rst,

  input  logic         out_load,
  input  logic         cmd_pending,
  input  logic         cmd_write,
  input  logic         row_ended,
  input  logic         row_end_here,
  output logic         cmd_grant,
  output logic [3:0]   cmd_grant_end,
  input  logic [15:0]  v_step,
  input  logic [15:0]  v_init,
  input  logic [2:0]   h_pause,
  input  logic [175:0] multiples,
  input  logic [191:0] thresholds,
  input  logic [319:0] limits,
  input  logic [10:0]  in_beats,
  input  logic [13:0]  out_width,
  input  logic [13:0]  out_height,
  input  logic [18:0]  h_init,

  input  logic         beat_in_row,
  input  logic         issue_idle,
  input  logic         issue_beat,
  input  logic         pop,
  output logic         issue_ok,
  output logic         issue_ok_idle,
  output logic         issue_ok_issue,
  output logic         idle
);

  localparam int          PIPELINE   = 4;
  localparam int          WORK_DEPTH = 4;
  localparam logic [22:0] ROW_ORIGIN = 23'(24) << 16;
  localparam int          CHROMA_LEFT = 2 * (scl_pkg::H_TAPS / 2);

  localparam logic [1:0] C_IDLE = 2'd0;
  localparam logic [1:0] C_ROW  = 2'd1;
  localparam logic [1:0] C_END  = 2'd2;

  // ideal horizontal side
  logic [1:0]       state;
  logic [22:0]      position;
  logic [13:0]      rest;
  logic [13:0]      row;
  logic [10:0]      sheets;
  logic [2:0]       pause;
  logic             filled;
  logic             closing;
  logic [10:0]      work;
  logic             counting;
  logic             stepping;
  logic             advance;
  logic             row_end;
  logic [22:0]      position_next;
  logic [13:0]      rest_next;
  logic [1:0]       outcome_end;
  logic [1:0][22:0] outcome_position;
  logic [1:0][7:0]  unused_below;
  logic [1:0][13:0] outcome_rest;
  logic [1:0][3:0]  outcome_count;
  logic [1:0][8:0]  unused_pick;
  logic [183:0]     sums;
  logic [7:0]       wrapped;
  logic             unused_first_fits;
  logic             unused_advance_fitting;
  logic             unused_advance_blocked;
  logic             drain;
  logic             frame_end;
  logic             record;

  // work per sheet
  logic [10:0] work_queue [WORK_DEPTH];
  logic [1:0]  work_write;
  logic [1:0]  work_read;
  logic [2:0]  work_count;
  logic        work_full;

  assign work_full = work_count == 3'(WORK_DEPTH);
  assign idle      = state == C_IDLE;
  assign filled    = sheets == in_beats;
  assign closing   = sheets + 11'd1 == in_beats;
  assign stepping  = state != C_IDLE && !work_full;

  // Rows chain and preload as in the horizontal control: a row whose last sheet is in
  // goes on to the next, one cycle later if its last beat spills, and a vertical load or
  // a waiting command gets the pause. Once the first two pending columns lie past the
  // right edge, so does the rest of the row (beyond), and the next row's first sheets
  // may enter.
  logic [15:0] vertical;
  logic [15:0] vertical_next;
  logic [15:0] vertical_ahead;
  logic [15:0] vertical_first;
  logic        reload;
  logic        write_reload;
  logic [3:0]  row_ends;
  logic        cmd_open;
  logic        ending_here;
  logic        waiting;
  logic [2:0]  offset;
  logic        spill;
  logic        last_row;
  logic        beyond;
  logic        beyond_next;
  logic [1:0]  past_stay;
  logic [1:0]  past_advanced;
  logic [1:0]  preloaded;
  logic [1:0]  preloaded_next;
  logic        keep_left;
  logic        long_tail;
  logic        preload;
  logic        chain;

  scl_hrule u_rule (
    .position        (position),
    .position_whole  (position[22:16]),
    .parity          (out_width[0] ^ rest[0]),
    .multiples       (multiples),
    .thresholds      (thresholds),
    .limits          (limits),
    .below_carried   (8'd0),
    .rest            (rest),
    .deciding        (stepping && state == C_ROW && pause == 3'd0),
    .available       (!keep_left),
    .filled          (filled),
    .closing         (closing),
    .preload         (preload),
    .sums            (sums),
    .sums_wrapped    (wrapped),
    .advance         (advance),
    .first_fits      (unused_first_fits),
    .advance_fitting (unused_advance_fitting),
    .advance_blocked (unused_advance_blocked),
    .count           (outcome_count),
    .pick            (unused_pick),
    .row_end         (outcome_end),
    .position_next   (outcome_position),
    .below_next      (unused_below),
    .rest_next       (outcome_rest)
  );

  assign row_end       = outcome_end[advance];
  assign position_next = outcome_position[advance];
  assign rest_next     = outcome_rest[advance];

  assign vertical_next  = vertical + v_step;
  assign vertical_ahead = vertical_next + v_step;
  assign vertical_first = v_init + v_step;
  assign waiting        = reload || cmd_open || write_reload;

  assign offset   = 3'(out_width - rest);
  assign spill    = 4'(offset) + outcome_count[advance] > 4'd8;
  assign last_row = row + 14'd1 == out_height;

  for (genvar i = 0; i < 2; i++) begin : g_past
    logic [22:0] sum;
    logic [6:0]  centre;
    logic [6:0]  chroma_index;

    assign sum              = sums[23*i +: 23];
    assign centre           = sum[22:16] + 7'(sum[15]);
    assign chroma_index     = centre - 7'(centre[0] ^ offset[0] ^ 1'(i)) - 7'(CHROMA_LEFT);
    assign past_stay[i]     = beyond || wrapped[i] || chroma_index > 7'd23;
    assign past_advanced[i] = beyond || wrapped[i] || chroma_index > 7'd31;
  end

  assign beyond_next    = beyond || (advance ? closing && &past_advanced : filled && &past_stay);
  assign preload        = beyond && long_tail && multiples[21:16] != 6'd0 && preloaded != 2'd2 &&
                          11'(preloaded) != in_beats &&
                          rest <= (preloaded == 2'd0 ? 14'd16 : 14'd8) && !waiting && !last_row;
  assign preloaded_next = preloaded + 2'(advance && filled);
  assign chain          = (advance ? closing || filled : filled) && !last_row &&
                          (!waiting || preloaded_next != 2'd0);

  // command grant
  // A row end inside a frame that pauses for a waiting command, and not for a vertical
  // load, is granted to the command. The horizontal control runs the command only in
  // that pause, so every pause it takes is counted here. A granted write also pauses
  // the next row end, for the vertical sets loaded again. Row ends are counted on both
  // sides, and this side is never sixteen of them ahead.
  assign cmd_open    = cmd_pending && !cmd_grant;
  assign ending_here = stepping && state == C_ROW && row_end;

  always_ff @(posedge clk)
    if (rst) begin
      row_ends      <= 4'd0;
      cmd_grant     <= 1'b0;
      cmd_grant_end <= 4'd0;
      write_reload  <= 1'b0;
    end else begin
      if (ending_here) begin
        row_ends     <= row_ends + 4'd1;
        write_reload <= 1'b0;
      end
      if (ending_here && !chain && !last_row && cmd_open && !reload && !write_reload) begin
        cmd_grant     <= 1'b1;
        cmd_grant_end <= row_ends;
        write_reload  <= cmd_write;
      end else if (row_ended && row_end_here)
        cmd_grant <= 1'b0;
    end

  // Sheets that the row never reaches are drained one a cycle from the row end on.
  // The horizontal control takes them during its row-end pause, and the model must
  // count them there too, or they come late and the next row waits for them.
  assign drain     = stepping && state == C_END && !filled;
  assign frame_end = stepping && state == C_END && pause == 3'd0 && filled && last_row;
  assign record    = counting && (advance || drain || frame_end);

  always_ff @(posedge clk)
    if (rst) begin
      state     <= C_IDLE;
      position  <= ROW_ORIGIN;
      rest      <= 14'd0;
      row       <= 14'd0;
      vertical  <= 16'd0;
      reload    <= 1'b0;
      sheets    <= 11'd0;
      preloaded <= 2'd0;
      keep_left <= 1'b0;
      long_tail <= 1'b0;
      beyond    <= 1'b0;
      pause     <= 3'd0;
      work      <= 11'd0;
      counting  <= 1'b0;
    end else if (state == C_IDLE) begin
      if (out_load) begin
        state     <= C_ROW;
        position  <= ROW_ORIGIN + 23'(h_init);
        rest      <= out_width;
        row       <= 14'd0;
        vertical  <= v_init;
        reload    <= vertical_first[15:10] != v_init[15:10];
        sheets    <= 11'd0;
        preloaded <= 2'd0;
        long_tail <= 1'b0;
        beyond    <= 1'b0;
        work      <= 11'd0;
        counting  <= 1'b0;
      end
    end else if (stepping) begin
      if (advance || drain) begin
        work     <= 11'd1;
        counting <= 1'b1;
        if (!filled)
          sheets <= sheets + 11'd1;
      end else if (work != 11'h7ff)
        work <= work + 11'd1;

      case (state)
        C_ROW: begin
          position  <= position_next;
          rest      <= rest_next;
          beyond    <= beyond_next;
          preloaded <= preloaded_next;
          long_tail <= long_tail || (filled && rest >= 14'd64);
          if (pause != 3'd0)
            pause <= pause - 3'd1;
          else
            keep_left <= 1'b0;
          if (row_end && chain) begin
            position  <= ROW_ORIGIN + 23'(h_init) - (23'(preloaded_next) << 19);
            rest      <= out_width;
            sheets    <= 11'(preloaded_next);
            keep_left <= preloaded_next == 2'd2;
            long_tail <= 1'b0;
            preloaded <= 2'd0;
            beyond    <= 1'b0;
            row       <= row + 14'd1;
            vertical  <= vertical_next;
            reload    <= vertical_ahead[15:10] != vertical_next[15:10];
            pause     <= 3'(spill);
          end else if (row_end) begin
            state <= C_END;
            pause <= (last_row ? cmd_pending : waiting) ? 3'(ROW_PAUSE) : 3'd0;
          end
        end
        C_END:
          if (pause != 3'd0)
            pause <= pause - 3'd1;
          else if (filled) begin
            position  <= ROW_ORIGIN + 23'(h_init);
            rest      <= out_width;
            sheets    <= 11'd0;
            beyond    <= 1'b0;
            long_tail <= 1'b0;
            if (frame_end)
              state <= C_IDLE;
            else begin
              state    <= C_ROW;
              row      <= row + 14'd1;
              vertical <= vertical_next;
              reload   <= vertical_ahead[15:10] != vertical_next[15:10];
            end
          end
        default:
          state <= C_IDLE;
      endcase
    end

  // queue of work counts
  // A sheet may go before its own work count is known. The count is added when it
  // arrives, and no further sheet goes until then. The queue update is prepared for a
  // cycle with and without an issue.
  logic       owed;
  logic       take_idle;
  logic       take_issue;
  logic [1:0] read_idle;
  logic [1:0] read_issue;
  logic [2:0] count_idle;
  logic [2:0] count_issue;

  assign take_idle   = owed && work_count != 3'd0;
  assign take_issue  = work_count != 3'd0;
  assign read_idle   = work_read + 2'(take_idle);
  assign read_issue  = work_read + 2'(take_issue);
  assign count_idle  = work_count + 3'(record) - 3'(take_idle);
  assign count_issue = work_count + 3'(record) - 3'(take_issue);

  always_ff @(posedge clk)
    if (record)
      work_queue[work_write] <= work;

  logic [1:0] read_next;
  logic [2:0] count_next;

  always_ff @(posedge clk)
    if (rst) begin
      work_write <= 2'd0;
      work_read  <= 2'd0;
      work_count <= 3'd0;
    end else begin
      if (record)
        work_write <= work_write + 2'd1;
      work_read  <= read_next;
      work_count <= count_next;
    end

  // Cycles until the horizontal side needs the next sheet, negative while a count is
  // owed. The issue of this cycle comes late from the input port, so both outcomes are
  // formed and it only picks one.
  logic signed [12:0] need;
  logic signed [12:0] work_head;
  logic signed [12:0] need_idle;
  logic signed [12:0] need_issue;
  logic signed [12:0] need_next;
  logic               owed_idle;
  logic               owed_issue;
  logic               owed_next;

  assign work_head = $signed({2'b00, work_queue[work_read]});

  always_comb begin
    if (owed && work_count != 3'd0)
      need_idle = need - 13'sd1 + work_head;
    else if (!owed && need == 13'sd0)
      need_idle = 13'sd0;
    else
      need_idle = need - 13'sd1;

    need_issue = ((need > 13'sd4) ? need : 13'sd4) - 13'sd1;
    if (work_count != 3'd0)
      need_issue = need_issue + work_head;
  end

  assign owed_idle  = owed && work_count == 3'd0;
  assign owed_issue = work_count == 3'd0;

  // sheets between issue and the horizontal side, a bound that holds under
  // backpressure; this cycle's pop is left out, which only errs on the safe side
  // The pop comes late from the window rule, so it only picks between prepared counts.
  logic [2:0] outstanding;
  logic [2:0] outstanding_idle;
  logic [2:0] outstanding_issue;

  scl_late_pick #(.WIDTH(6)) u_pop_pick (
    .pick      (pop),
    .when_high ({outstanding - 3'd1, outstanding}),
    .when_low  ({outstanding, outstanding + 3'd1}),
    .value     ({outstanding_idle, outstanding_issue})
  );

  logic allowed_idle;
  logic allowed_issue;

  assign allowed_idle  = !owed_idle && need_idle <= 13'(PIPELINE) && outstanding < 3'(FIFO_DEPTH);
  assign allowed_issue = !owed_issue && need_issue <= 13'(PIPELINE) && outstanding < 3'(FIFO_DEPTH - 1);

  // Between frames every count in the queue belongs to a sheet of the older frame, and
  // the input port holds the new frame's first beat until out_load. Sent any earlier,
  // it would wait out the older row's pause, and the beats after it would wait for its
  // count. A beat already held in stage 1 goes on issue_ok as before. No beat goes while
  // a count is owed, so the owed count is the only one taken in such a cycle.
  logic between;

  assign between        = state == C_IDLE && !out_load;
  assign issue_ok_idle  = allowed_idle && !(between && work_count <= 3'(owed));
  assign issue_ok_issue = allowed_issue && !(between && work_count == 3'd1);

  // Every update is formed with and without a beat of the row, and the late beat only
  // picks one.
  logic [22:0] update_idle;
  logic [22:0] update_issue;
  logic [2:0]  outstanding_next;
  logic        issue_ok_next;

  assign update_idle  = {need_idle, owed_idle, read_idle, count_idle, outstanding_idle, allowed_idle};
  assign update_issue = {need_issue, owed_issue, read_issue, count_issue, outstanding_issue, allowed_issue};

  scl_late_pick #(.WIDTH(23)) u_beat_pick (
    .pick      (beat_in_row),
    .when_high (issue_beat ? update_issue : update_idle),
    .when_low  (issue_idle ? update_issue : update_idle),
    .value     ({need_next, owed_next, read_next, count_next, outstanding_next, issue_ok_next})
  );

  // A frame's set can load while the older frame's last row still pauses, and the
  // horizontal side starts its first row only after the pause.
  logic signed [12:0] need_first;

  assign need_first = (h_pause > 3'd1) ? 13'(h_pause - 3'd1) : 13'sd0;

  always_ff @(posedge clk)
    if (rst) begin
      need        <= 13'sd0;
      owed        <= 1'b0;
      outstanding <= 3'd0;
      issue_ok    <= 1'b0;
    end else begin
      need        <= out_load ? need_first : need_next;
      owed        <= owed_next;
      outstanding <= outstanding_next;
      issue_ok    <= issue_ok_next;
    end

endmodule

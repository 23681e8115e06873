// Row sequencer. The input side writes every input row into the five line buffer
// macros in turn, and the output side (the tracker) walks the output rows of its own
// frame. An output row is computed while its lowest tap row is written, taking that row
// through the bypass tap 5, or is replayed from the macros when an earlier output row
// already had the same lowest row. Input rows that the tracker is not waiting for are
// written as soon as their macro is free, also rows of the next frame while the last
// rows of the previous one are replayed. The tracker takes the input side's set when it
// starts a frame and keeps it to the frame's last row.
module scl_row_seq (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,

  // input stage
  input  logic [131:0] in_set,
  input  logic [10:0]  in_beats,
  input  logic [13:0]  in_last_row,
  input  logic         accept,
  input  logic         accept_plain,
  input  logic         frame_start,
  input  logic         row_first,
  input  logic         row_last_beat,
  input  logic         frame_last_beat,
  input  logic         row_last_start,
  input  logic         frame_last_start,
  input  logic         prepare,
  input  logic         prepare_load,
  input  logic         prepared,
  input  logic         sof_in_row,
  output logic         prepare_ok,
  output logic         ready_next,

  // scheduling
  input  logic         issue_ok,
  input  logic         issue_ok_idle,
  input  logic         issue_ok_issue,
  output logic         beat_in_row,
  output logic         issue_idle,
  output logic         issue_beat,
  input  logic         h_idle,
  input  logic         h_early,
  input  logic         h_closing,

  // vertical coefficients
  output logic         vcoef_req,
  output logic [5:0]   vcoef_phase,
  input  logic         vcoef_fired,
  input  logic         coef_write,

  // output side set
  output logic [13:0]  out_in_width,
  output logic [10:0]  out_beats,
  output logic [13:0]  out_width,
  output logic [13:0]  out_height,
  output logic [18:0]  out_h_step,
  output logic [18:0]  out_h_init,
  output logic [15:0]  out_v_step_low,
  output logic [15:0]  out_v_init_low,
  output logic         out_load,

  // lanes, vertical side
  output logic         wr_valid,
  output logic         wr_first,
  output logic         wr_last,
  output logic [2:0]   wr_macro,
  output logic         vrd_start,
  output logic [14:0]  vrd_tap,
  output logic         vrd_valid,
  output logic         step_last
);

  localparam logic [1:0] KIND_NONE    = 2'd0;
  localparam logic [1:0] KIND_WRITE   = 2'd1;
  localparam logic [1:0] KIND_BOUND   = 2'd2;
  localparam logic [1:0] KIND_DISCARD = 2'd3;

  localparam logic [2:0] T_IDLE  = 3'd0;
  localparam logic [2:0] T_SETUP = 3'd1;
  localparam logic [2:0] T_TAPS  = 3'd2;
  localparam logic [2:0] T_READY = 3'd3;
  localparam logic [2:0] T_START = 3'd4;
  localparam logic [2:0] T_RUN   = 3'd5;
  localparam logic [2:0] T_DONE  = 3'd6;

  function automatic logic [2:0] mod5_add(input logic [2:0] a, input logic [3:0] b);
    logic [4:0] sum;
    sum = 5'(a) + 5'(b);
    if (sum >= 5'd10)
      return 3'(sum - 5'd10);
    else if (sum >= 5'd5)
      return 3'(sum - 5'd5);
    else
      return 3'(sum);
  endfunction

  // 16 is 1 modulo 5, so the nibbles can be summed first
  function automatic logic [2:0] mod5_of(input logic [13:0] x);
    logic [5:0] sum;
    sum = 6'(x[3:0]) + 6'(x[7:4]) + 6'(x[11:8]) + 6'(x[13:12]);
    return 3'(sum % 6'd5);
  endfunction

  // input side: first output row's lowest tap row under the input set
  logic [2:0]  in_first_row;
  logic [13:0] in_first_bottom;
  logic [2:0]  in_last_macro;
  logic        fresh;

  assign in_first_row = in_set[131:129];

  always_ff @(posedge clk) begin
    in_first_bottom <= (14'(in_first_row) + 14'd2 > in_last_row) ? in_last_row : 14'(in_first_row) + 14'd2;
    in_last_macro   <= mod5_of(in_last_row);
  end

  // The derived values above follow a set load two cycles late, so nothing that reads
  // them decides in the two cycles after a frame start or after a prepared frame's load.
  logic [1:0] started;

  always_ff @(posedge clk)
    if (rst)
      started <= 2'b00;
    else
      started <= {started[0], (frame_start && !prepared) || prepare_load};

  assign fresh = |started;

  // output side set, the tracker's copy
  logic [131:0] out_set;
  logic [10:0]  track_beats;
  logic [13:0]  track_height;
  logic [13:0]  out_last_row;
  logic [18:0]  out_v_step;
  logic         unused_set;

  assign out_in_width = out_set[13:0];
  assign track_height = out_set[55:42];
  assign out_v_step   = out_set[112:94];
  assign unused_set   = ^{out_set[131:113], out_set[27:14]};

  // tracker state
  logic [2:0]  track;
  logic [13:0] out_row;
  logic        last_out_row;
  logic [31:0] position;
  logic [31:0] position_next;
  logic [15:0] floor_row;
  logic [13:0] bottom;
  logic [13:0] previous_bottom;
  logic        setup_bound;
  logic [13:0] lowest_needed;
  logic [14:0] free_limit;
  logic [15:0] free_limit_ahead;
  logic        bound;
  logic [14:0] taps;
  logic [2:0]  macro_origin;
  logic [2:0]  macro_last;
  logic [2:0]  macro_top_tap;
  logic [1:0]  start_wait;
  logic [10:0] replay_steps;
  logic        replay_last;
  logic        vcoef_ready;
  logic        vcoef_settle;
  logic        vcoef_kept;
  logic [5:0]  phase_wanted;
  logic        phase_kept;
  logic        bound_done;

  // input side state
  logic        in_frame;
  logic        ahead;
  logic        hold;
  logic        hold_last;
  logic        hold_frame_last;
  logic [1:0]  kind;
  logic [13:0] in_row;
  logic [2:0]  in_macro;
  logic [2:0]  in_origin;

  assign floor_row     = position[31:16];
  assign position_next = position + 32'(out_v_step);
  assign last_out_row  = out_row + 14'd1 == track_height;
  assign replay_last   = replay_steps == track_beats - 11'd1;

  // row setup, first the rows, then the tap map
  // A row is bound to an input row when its lowest tap row is new. Taps at or below the
  // clamped lowest row then take the bypass, which is tap 4 or any tap past the last row.
  logic [13:0] setup_bottom;
  logic [13:0] setup_lowest;
  logic [14:0] setup_taps;

  assign setup_bottom = (17'(floor_row) + 17'd2 > 17'(out_last_row)) ? out_last_row : 14'(floor_row + 16'd2);
  assign setup_lowest = (floor_row < 16'd2) ? 14'd0 :
                        (floor_row - 16'd2 > 16'(out_last_row)) ? out_last_row : 14'(floor_row - 16'd2);

  assign setup_bound = out_row == 14'd0 || bottom != previous_bottom;

  for (genvar k = 0; k < 5; k++) begin : g_tap
    logic signed [17:0] tap_row;
    logic [2:0]         tap_macro;

    assign tap_row = $signed({2'b00, floor_row}) - 18'sd2 + 18'(k);

    // With one input row, the rows above the image are the bound row itself.
    always_comb
      if (setup_bound && (k == 4 || tap_row >= $signed({4'b0000, out_last_row}) ||
                          (tap_row < 18'sd0 && out_last_row == 14'd0)))
        tap_macro = 3'd5;
      else if (tap_row < 18'sd0)
        tap_macro = macro_origin;
      else if (tap_row > $signed({4'b0000, out_last_row}))
        tap_macro = macro_last;
      else
        tap_macro = mod5_add(macro_top_tap, 4'(k));

    assign setup_taps[3*k +: 3] = tap_macro;
  end

  // input row decision
  logic       tracker_valid;
  logic       macro_free_same;
  logic       macro_free_ahead;
  logic       row_open_now;
  logic [1:0] open_kind;

  assign tracker_valid    = track == T_READY || track == T_START || track == T_RUN;
  assign macro_free_same  = {1'b0, in_row} < free_limit;
  assign macro_free_ahead = track == T_DONE || track == T_IDLE ||
                            (tracker_valid && $signed({2'b00, in_row}) < $signed(free_limit_ahead));

  always_comb begin
    open_kind = KIND_NONE;
    if (!ahead) begin
      if (track == T_DONE)
        open_kind = KIND_DISCARD;
      else if (tracker_valid && in_row < bottom && macro_free_same)
        open_kind = KIND_WRITE;
    end else if (in_row < in_first_bottom && macro_free_ahead)
      open_kind = KIND_WRITE;
  end

  assign row_open_now = in_frame && !fresh && kind == KIND_NONE && open_kind != KIND_NONE;

  // tracker start
  logic start_now;
  logic start_bound_ok;

  assign start_bound_ok = in_frame && !ahead && kind == KIND_NONE && in_row == bottom;
  assign start_now      = track == T_READY && vcoef_ready && !row_open_now &&
                          (bound ? start_bound_ok : 1'b1);

  // beats and steps
  // Everything a beat of the row changes is prepared twice, without and with the beat,
  // and the late accept only picks one. Its row and frame ends are known in advance
  // because such a beat is always counted with the size already loaded.
  logic        present_held;
  logic        beat_written;
  logic        replay_step;
  logic        in_row_end;
  logic        held_row_end;
  logic        held_frame_end;
  logic        row_end_beat;
  logic        frame_end_beat;
  logic        issue;
  logic        step_last_next;
  logic        bound_done_next;
  logic [1:0]  kind_base;
  logic [1:0]  kind_run;
  logic [2:0]  macro_run;
  logic        frame_run;

  assign present_held = hold && ((kind == KIND_WRITE) ||
                                 (kind == KIND_BOUND && start_wait <= 2'd1 && issue_ok) ||
                                 row_open_now);
  assign replay_step  = track == T_RUN && !bound && start_wait <= 2'd1 && issue_ok &&
                        replay_steps != track_beats;

  assign held_row_end   = present_held && hold_last;
  assign held_frame_end = present_held && hold_frame_last;
  assign row_end_beat   = row_last_beat || held_row_end;
  assign frame_end_beat = frame_last_beat || held_frame_end;
  assign issue_idle     = (present_held && kind == KIND_BOUND) || replay_step;
  assign issue_beat     = kind == KIND_BOUND || issue_idle;
  assign kind_base      = (start_now && bound) ? KIND_BOUND : row_open_now ? open_kind : kind;
  assign beat_in_row    = accept_plain && in_frame;

  scl_late_pick #(.WIDTH(11)) u_beat_pick (
    .pick      (beat_in_row),
    .when_high ({row_end_beat ? KIND_NONE : kind_base,
                 row_end_beat ? mod5_add(in_macro, 4'd1) : in_macro,
                 in_frame && !frame_end_beat,
                 kind == KIND_WRITE || kind == KIND_BOUND || present_held,
                 issue_beat,
                 row_end_beat,
                 kind == KIND_BOUND ? row_end_beat : replay_last,
                 kind == KIND_BOUND && row_end_beat}),
    .when_low  ({held_row_end ? KIND_NONE : kind_base,
                 held_row_end ? mod5_add(in_macro, 4'd1) : in_macro,
                 in_frame && !held_frame_end,
                 present_held,
                 issue_idle,
                 held_row_end,
                 (present_held && kind == KIND_BOUND) ? held_row_end : replay_last,
                 present_held && kind == KIND_BOUND && held_row_end}),
    .value     ({kind_run, macro_run, frame_run, beat_written, issue, in_row_end, step_last_next,
                 bound_done_next})
  );

  // A bound row ends with an input beat, which comes late in the cycle, so the tracker
  // moves on one cycle after it.
  always_ff @(posedge clk)
    if (rst)
      bound_done <= 1'b0;
    else
      bound_done <= bound_done_next;

  // tracker
  // The tracker takes the next frame's set as soon as it is done with its own frame. The
  // horizontal side keeps a copy of its own, loaded when it goes idle, so it finishes
  // the last row of the older frame with the older set.
  logic tracker_load;
  logic row_done;
  logic set_clk;
  logic h_pending;
  logic h_load;
  logic h_clk;

  // The horizontal side takes the next frame's set early only when it equals the one it
  // has, and the new frame's first row needs no vertical load or has started. The compare
  // is registered, so that the early load only picks in front of the set's clock gate.
  // The input side's set is stable from two cycles after its frame start, and the
  // tracker takes it no sooner, so in_same is valid at tracker_load and is kept with the
  // pending set.
  logic in_same;
  logic pending_same;
  logic h_same;
  logic h_kept;

  always_ff @(posedge clk) begin
    in_same      <= {in_beats, in_set[41:28], in_set[55:42], in_set[74:56], in_set[93:75]} ==
                    {out_beats, out_width, out_height, out_h_step, out_h_init};
    pending_same <= tracker_load ? in_same : pending_same;
  end

  assign h_same = tracker_load ? in_same : pending_same;
  assign h_kept = tracker_load ? vcoef_kept : vcoef_ready || track == T_START || track == T_RUN;

  assign tracker_load = ahead && !fresh && !h_pending && (track == T_IDLE || track == T_DONE);
  assign row_done     = track == T_RUN && (bound ? bound_done : replay_step && replay_last);
  assign h_load       = (h_idle || (h_early && h_same && h_kept)) && !out_load &&
                        (h_pending || tracker_load);

  always_ff @(posedge clk)
    if (rst) begin
      h_pending <= 1'b0;
      out_load  <= 1'b0;
    end else begin
      h_pending <= (tracker_load || h_pending) && !h_load;
      out_load  <= h_load;
    end

  scl_clock_gate u_set_gate (
    .clk         (clk),
    .enable      (tracker_load),
    .test_enable (test_enable),
    .gated_clk   (set_clk)
  );

  always_ff @(posedge set_clk) begin
    out_set      <= in_set;
    track_beats  <= in_beats;
    out_last_row <= in_last_row;
  end

  scl_clock_gate u_h_gate (
    .clk         (clk),
    .enable      (h_load),
    .test_enable (test_enable),
    .gated_clk   (h_clk)
  );

  always_ff @(posedge h_clk)
    if (tracker_load)
      {out_beats, out_width, out_height, out_h_step, out_h_init, out_v_step_low,
       out_v_init_low} <=
        {in_beats, in_set[41:28], in_set[55:42], in_set[74:56], in_set[93:75], in_set[109:94],
         in_set[128:113]};
    else
      {out_beats, out_width, out_height, out_h_step, out_h_init, out_v_step_low,
       out_v_init_low} <=
        {track_beats, out_set[41:28], out_set[55:42], out_set[74:56], out_set[93:75],
         out_set[109:94], out_set[128:113]};

  always_ff @(posedge clk)
    if (rst) begin
      track         <= T_IDLE;
      out_row       <= 14'd0;
      position      <= 32'd0;
      bottom          <= 14'd0;
      previous_bottom <= 14'd0;
      lowest_needed   <= 14'd0;
      bound         <= 1'b0;
      taps          <= 15'd0;
      macro_origin  <= 3'd0;
      macro_last    <= 3'd0;
      macro_top_tap <= 3'd0;
      start_wait    <= 2'd0;
      replay_steps  <= 11'd0;
      vcoef_ready   <= 1'b0;
      vcoef_settle  <= 1'b0;
    end else begin
      vcoef_settle <= vcoef_fired;
      if (vcoef_settle)
        vcoef_ready <= 1'b1;
      if (start_wait != 2'd0)
        start_wait <= start_wait - 2'd1;

      case (track)
        T_IDLE, T_DONE:
          if (tracker_load) begin
            track         <= T_SETUP;
            out_row       <= 14'd0;
            position      <= {13'd0, in_set[131:113]};
            macro_origin  <= in_origin;
            macro_top_tap <= mod5_add(in_origin, 4'(in_first_row) + 4'd3);
            macro_last    <= mod5_add(in_origin, 4'(in_last_macro));
            vcoef_ready   <= vcoef_kept;
          end
        T_SETUP: begin
          track           <= T_TAPS;
          previous_bottom <= bottom;
          bottom          <= setup_bottom;
          lowest_needed   <= setup_lowest;
        end
        T_TAPS: begin
          track            <= T_READY;
          bound            <= setup_bound;
          taps             <= setup_taps;
          free_limit       <= {1'b0, lowest_needed} + 15'd5;
          free_limit_ahead <= {2'b00, lowest_needed} + 16'd5 - {2'b00, out_last_row} - 16'd1;
        end
        T_READY:
          if (start_now) begin
            track        <= T_START;
            start_wait   <= 2'd2;
            replay_steps <= 11'd0;
            vcoef_ready  <= 1'b0;
          end
        T_START:
          track <= T_RUN;
        T_RUN: begin
          if (replay_step)
            replay_steps <= replay_steps + 11'd1;
          if (row_done) begin
            vcoef_ready   <= vcoef_ready || vcoef_settle || phase_kept;
            out_row       <= out_row + 14'd1;
            position      <= position_next;
            macro_top_tap <= mod5_add(macro_top_tap, position_next[19:16] - position[19:16]);
            track         <= last_out_row ? T_DONE : T_SETUP;
          end
        end
        default:
          track <= T_IDLE;
      endcase
    end

  // vertical sets in the lanes' next buffer
  // A row start copies the next buffer and leaves it as it is, so a row or a frame whose
  // first row has the phase loaded last needs no load, unless a coefficient write came
  // since.
  logic [5:0] loaded_phase;
  logic       loaded_valid;

  always_ff @(posedge clk)
    if (rst)
      loaded_valid <= 1'b0;
    else if (coef_write)
      loaded_valid <= 1'b0;
    else if (vcoef_fired)
      loaded_valid <= 1'b1;

  always_ff @(posedge clk)
    if (vcoef_fired)
      loaded_phase <= vcoef_phase;

  assign vcoef_kept   = loaded_valid && !coef_write && loaded_phase == in_set[128:123];
  assign phase_wanted = (track == T_START || track == T_RUN) ? position_next[15:10] : position[15:10];
  assign phase_kept   = loaded_valid && !coef_write && loaded_phase == phase_wanted;

  // Vertical sets of the next row to start. The request is a register, and it drops in
  // the cycle after the horizontal control takes it.
  always_ff @(posedge clk)
    if (rst)
      vcoef_req <= 1'b0;
    else
      vcoef_req <= !vcoef_ready && !vcoef_settle && !vcoef_fired && !start_now && !phase_kept &&
                   (track == T_SETUP || track == T_TAPS || track == T_READY ||
                    ((track == T_START || track == T_RUN) && !last_out_row && !row_done));

  always_ff @(posedge clk)
    vcoef_phase <= phase_wanted;

  // input side
  // A frame start sets up the input side whatever else happens in its cycle. A prepared
  // frame is set up without its first beat, which comes as a beat of its open row or,
  // when the row is not open, is held.
  logic        ahead_run;
  logic [12:0] side_run;
  logic [12:0] side_prepared;
  logic [12:0] side_next;

  assign ahead_run     = tracker_load ? 1'b0 : ahead;
  assign side_run      = {frame_run, ahead_run, present_held ? 1'b0 : hold,
                          hold_last, hold_frame_last, in_origin, kind_run, macro_run};
  assign side_prepared = {1'b1, 1'b1, 1'b0, hold_last, hold_frame_last, in_macro, kind, in_macro};

  scl_late_pick #(.WIDTH(13)) u_start_pick (
    .pick      (frame_start && !sof_in_row),
    .when_high ({1'b1, !prepared || ahead_run, 1'b1, row_last_start, frame_last_start,
                 prepared ? in_origin : in_macro, prepared ? kind_base : kind, in_macro}),
    .when_low  (prepare ? side_prepared : side_run),
    .value     (side_next)
  );

  always_ff @(posedge clk)
    if (rst) begin
      in_frame        <= 1'b0;
      ahead           <= 1'b0;
      hold            <= 1'b0;
      hold_last       <= 1'b0;
      hold_frame_last <= 1'b0;
      in_origin       <= 3'd0;
      kind            <= KIND_NONE;
      in_macro        <= 3'd0;
    end else
      {in_frame, ahead, hold, hold_last, hold_frame_last, in_origin, kind, in_macro} <= side_next;

  // input row count
  // No clock gate here, because the row end comes from the port's accept. The late pick
  // keeps the row end out of the incrementer, where synthesis had put it as the carry in.
  logic [13:0] in_row_next;

  scl_late_pick #(.WIDTH(14)) u_in_row_pick (
    .pick      (in_row_end),
    .when_high (in_row + 14'd1),
    .when_low  (in_row),
    .value     (in_row_next)
  );

  always_ff @(posedge clk)
    if (rst || (frame_start && !prepared) || prepare)
      in_row <= 14'd0;
    else
      in_row <= in_row_next;

  // ready for the next cycle
  // Both outcomes are formed from the state, one for a cycle without a beat and one for a
  // beat inside the frame, so the port only picks one. Ready drops after a frame's first
  // beat and after a row's last.
  logic [1:0] kind_next;
  logic       ok_idle;
  logic       ok_beat;
  logic       ready_open;
  logic       ready_kind;
  logic       ready_bound;
  logic       ready_idle;
  logic       ready_beat;
  logic       ready_picked;

  assign kind_next  = row_open_now ? open_kind : kind;
  assign ok_idle    = issue_idle ? issue_ok_issue : issue_ok_idle;
  assign ok_beat    = issue_beat ? issue_ok_issue : issue_ok_idle;

  assign ready_open  = !hold && !start_now;
  assign ready_kind  = !in_frame || kind_next == KIND_WRITE || kind_next == KIND_DISCARD;
  assign ready_bound = in_frame && kind_next == KIND_BOUND;
  assign ready_idle  = ready_open && (ready_kind || (ready_bound && ok_idle));
  assign ready_beat  = ready_open && !row_last_beat && (ready_kind || (ready_bound && ok_beat));

  scl_late_pick u_ready_pick (
    .pick      (accept),
    .when_high (ready_beat),
    .when_low  (ready_idle),
    .value     (ready_picked)
  );

  assign ready_next = ready_picked && !(frame_start && !sof_in_row);

  // A one-row frame is prepared once the input side is free and both the tracker and
  // the horizontal side are in the older frame's last row, close to its end. The input
  // stage is at the west end, so the condition is registered here.
  always_ff @(posedge clk)
    if (rst)
      prepare_ok <= 1'b0;
    else
      prepare_ok <= !in_frame && !ahead && !h_pending && h_closing && !prepare &&
                    (track == T_IDLE || track == T_DONE || (track == T_RUN && last_out_row));

  // lane outputs
  always_ff @(posedge clk)
    if (rst) begin
      wr_valid  <= 1'b0;
      vrd_valid <= 1'b0;
      vrd_start <= 1'b0;
    end else begin
      wr_valid  <= beat_written;
      vrd_valid <= issue;
      vrd_start <= start_now;
    end

  always_ff @(posedge clk) begin
    wr_first  <= present_held || row_first;
    wr_last   <= in_row_end;
    wr_macro  <= in_macro;
    step_last <= step_last_next;
    if (start_now)
      vrd_tap <= taps;
  end

endmodule

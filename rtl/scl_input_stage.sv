// Pixel input stage: the stage 1 beat register, frame and row counting by the
// configured size, and the flag check. A beat with sof starts a frame only while no
// frame is in progress, and loads the committed set if one is offered. Where a beat
// falls in its row and frame is prepared from the counters before it arrives, so the
// late accept only opens clock gates and picks between prepared values. The flags are
// checked a cycle later, on the registered beat.
module scl_input_stage (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_n_raw,
  input  logic         test_enable,

  input  logic         pix_in_valid,
  output logic         pix_in_ready,
  input  logic [127:0] pix_in_data,
  input  logic         pix_in_sof,
  input  logic         pix_in_eol,

  input  logic         ready_next,
  input  logic         prepare_ok,
  output logic         prepare,
  output logic         prepare_load,
  output logic         prepared,
  output logic         sof_in_row,
  output logic         commit_freeze,

  // configuration
  input  logic         set_offered,
  input  logic [131:0] offered_set,
  input  logic [10:0]  offered_last_beat,
  input  logic [13:0]  offered_last_row,
  output logic         set_load,
  output logic [131:0] in_set,
  output logic [10:0]  in_beats,
  output logic [13:0]  in_last_row,

  // accepted beat, and where a beat taken now would fall
  output logic         accept,
  output logic         accept_plain,
  output logic         frame_start,
  output logic         row_first,
  output logic         row_last_beat,
  output logic         frame_last_beat,
  output logic         row_last_start,
  output logic         frame_last_start,
  output logic [127:0] beat_data,

  output logic         frame_active,
  output logic         flag_error
);

  // Ready stays low for two more cycles after the reset, until the commit crossing has
  // offered again a set that was pending through the reset. A frame is prepared no
  // sooner than ready could first rise.
  logic       ready_q;
  logic [2:0] wake;
  logic       ready_port;

  always_ff @(posedge clk)
    if (rst) begin
      wake    <= 3'b000;
      ready_q <= 1'b0;
    end else begin
      wake    <= {wake[1:0], 1'b1};
      ready_q <= ready_port && wake[1];
    end

  assign pix_in_ready = ready_q && rst_n_raw;
  assign accept       = pix_in_valid && ready_q;
  assign accept_plain = accept && (frame_active || !pix_in_sof || sof_in_row);
  assign frame_start  = accept && pix_in_sof && !frame_active;

  // stage 1 beat
  // The capture is enabled by ready alone, so the port never reaches the gate. The held
  // first beat of a frame survives because ready stays low until it has been written.
  logic beat_clk;
  logic beat_valid;
  logic beat_sof;
  logic beat_eol;

  scl_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (ready_q),
    .test_enable (test_enable),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= pix_in_data;
    beat_sof  <= pix_in_sof;
    beat_eol  <= pix_in_eol;
  end

  always_ff @(posedge clk)
    if (rst)
      beat_valid <= 1'b0;
    else
      beat_valid <= accept;

  // prepared frame start
  // The first beat of a one-row frame completes outputs, so the frame is set up before
  // that beat is taken. Between such frames ready stays low, a sof beat seen at the port
  // loads the set, and the beat is taken once its row is open, or after PREPARE_LIMIT
  // cycles and then held, so that the set is never taken long before its beat. The
  // commit crossing takes no newer set meanwhile.
  localparam logic [4:0] PREPARE_LIMIT = 5'd24;

  logic       offer_valid;
  logic       offer_sof;
  logic       one_row;
  logic       sampling;
  logic       took_set;
  logic [4:0] prepare_age;

  assign set_load = frame_start && (prepared ? took_set : set_offered);

  always_ff @(posedge clk)
    if (rst) begin
      offer_valid <= 1'b0;
      offer_sof   <= 1'b0;
    end else begin
      offer_valid <= pix_in_valid;
      offer_sof   <= pix_in_sof;
    end

  assign one_row  = set_offered ? offered_last_row == 14'd0 : in_last_row == 14'd0;
  assign sampling = !frame_active && !prepared && one_row;
  assign prepare  = sampling && wake[2] && offer_valid && offer_sof && !beat_valid && prepare_ok;

  assign commit_freeze = prepare || prepared;
  assign prepare_load  = prepare && set_offered;

  // A beat without sof between frames is taken one cycle after it was seen. A sof beat
  // waiting past the limit gets ready for one cycle, and the source holds it until then.
  assign ready_port = sampling ? offer_valid && !offer_sof && !beat_valid && !ready_q :
                      ready_next || (prepared && prepare_age == PREPARE_LIMIT - 5'd1);

  logic prepared_next;

  scl_late_pick u_prepared_pick (
    .pick      (frame_start),
    .when_high (1'b0),
    .when_low  (prepared || prepare),
    .value     (prepared_next)
  );

  logic row_ready;

  always_ff @(posedge clk)
    if (rst) begin
      prepared    <= 1'b0;
      row_ready   <= 1'b0;
      prepare_age <= 5'd0;
    end else begin
      prepared    <= prepared_next;
      row_ready   <= ready_next;
      prepare_age <= !prepared ? 5'd0 : (prepare_age == PREPARE_LIMIT) ? prepare_age : prepare_age + 5'd1;
    end

  always_ff @(posedge clk)
    if (prepare)
      took_set <= set_offered;

  assign sof_in_row = prepared && row_ready;

  // input set, loaded with the reset values during the reset (8 by 1, steps 1.0, first
  // positions 0.5)
  // No clock gate, because set_load comes from the port. The port's valid and sof are
  // the last pick in front of the register, and the rest of set_load is prepared.
  logic         sof_loads;
  logic [131:0] set_kept;
  logic [131:0] set_at_sof;
  logic [131:0] set_next;

  assign sof_loads  = !rst && ready_q && !frame_active && (prepared ? took_set : set_offered);
  assign set_kept   = rst ? {19'h08000, 19'h10000, 19'h08000, 19'h10000, 14'd1, 14'd8, 14'd1, 14'd8} :
                      prepare_load ? offered_set : in_set;
  assign set_at_sof = sof_loads ? offered_set : set_kept;

  scl_late_pick #(.WIDTH(132)) u_set_pick (
    .pick      (pix_in_valid && pix_in_sof),
    .when_high (set_at_sof),
    .when_low  (set_kept),
    .value     (set_next)
  );

  always_ff @(posedge clk)
    in_set <= set_next;

  // Sizes derived from the loaded set, one cycle behind it. A loaded set is not used in
  // the cycle after its load because no beat is taken then.
  logic [10:0] in_last_beat;

  always_ff @(posedge clk) begin
    in_beats     <= 11'((15'(in_set[13:0]) + 15'd7) >> 3);
    in_last_beat <= 11'((15'(in_set[13:0]) - 15'd1) >> 3);
    in_last_row  <= in_set[27:14] - 14'd1;
  end

  // counting
  // Both counters are back at zero whenever no frame is in progress, so a counted beat
  // either continues the frame or starts it, and frame_active picks the size that
  // applies. The port only opens the counters' clock gates.
  logic [10:0] beat;
  logic [13:0] row;
  logic        counted;
  logic        row_last_counted;
  logic        frame_last_counted;
  logic        beat_count_clk;
  logic        row_count_clk;

  assign row_first        = beat == 11'd0;
  assign row_last_beat    = beat == in_last_beat;
  assign frame_last_beat  = row_last_beat && row == in_last_row;
  assign row_last_start   = set_offered ? beat == offered_last_beat : row_last_beat;
  assign frame_last_start = row_last_start && (set_offered ? row == offered_last_row : row == in_last_row);

  assign row_last_counted   = frame_active ? row_last_beat : row_last_start;
  assign frame_last_counted = frame_active ? frame_last_beat : frame_last_start;
  assign counted            = accept && (frame_active || pix_in_sof);

  scl_clock_gate u_beat_count_gate (
    .clk         (clk),
    .enable      (rst || counted),
    .test_enable (test_enable),
    .gated_clk   (beat_count_clk)
  );

  scl_clock_gate u_row_count_gate (
    .clk         (clk),
    .enable      (rst || (counted && row_last_counted)),
    .test_enable (test_enable),
    .gated_clk   (row_count_clk)
  );

  always_ff @(posedge beat_count_clk)
    beat <= (rst || row_last_counted) ? 11'd0 : beat + 11'd1;

  always_ff @(posedge row_count_clk)
    row <= (rst || frame_last_counted) ? 14'd0 : row + 14'd1;

  logic active_next;

  scl_late_pick u_active_pick (
    .pick      (counted),
    .when_high (!frame_last_counted),
    .when_low  (frame_active),
    .value     (active_next)
  );

  always_ff @(posedge clk)
    if (rst)
      frame_active <= 1'b0;
    else
      frame_active <= active_next;

  // flag check, on the registered beat
  logic was_active;
  logic expected_eol;
  logic error;

  always_ff @(posedge clk) begin
    was_active   <= frame_active;
    expected_eol <= row_last_counted;
  end

  assign error = beat_valid && (was_active ? (beat_eol != expected_eol) || beat_sof :
                                beat_sof ? beat_eol != expected_eol : 1'b1);

  // A load clears the flag ahead of an error from the beat before it, which belongs to
  // the old set. The starting beat's own error comes a cycle after the load.
  always_ff @(posedge clk)
    if (rst)
      flag_error <= 1'b0;
    else if (set_load)
      flag_error <= 1'b0;
    else if (error)
      flag_error <= 1'b1;

endmodule

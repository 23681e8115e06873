// isp side of the register port crossings. The commit set and the coefficient command
// are qualified data: they are captured only while the synchronised request is high, and
// the cfg side keeps them still until it has seen the matching answer fall. The captured
// set stays on offer while the cfg side withdraws it to offer a newer one (commit_hold),
// so a frame start in that window still loads a whole set.
module scl_cfg_cdc (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,

  // commit
  input  logic         commit_req,
  input  logic         commit_hold,
  input  logic [131:0] commit_set,
  output logic         commit_seen,
  output logic         commit_done,
  output logic         set_offered,
  output logic [131:0] offered_set,
  output logic [10:0]  offered_last_beat,
  output logic [13:0]  offered_last_row,
  input  logic         set_load,
  input  logic         commit_freeze,

  // coefficient command from the cfg side
  input  logic         coef_req,
  input  logic [1:0]   coef_op,
  input  logic [5:0]   coef_phase,
  input  logic [2:0]   coef_part,
  input  logic [31:0]  coef_data,
  output logic         coef_ack,
  output logic [31:0]  coef_result,

  // coefficient command towards the horizontal control
  output logic         cmd_pending,
  output logic [1:0]   cmd_op,
  output logic [5:0]   cmd_phase,
  output logic [2:0]   cmd_part,
  output logic [31:0]  cmd_data,
  input  logic         cmd_fire,
  input  logic         read_valid,
  input  logic [31:0]  read_data
);

  logic commit_req_s;
  logic commit_hold_s;
  logic coef_req_s;

  scl_sync #(.WIDTH(3)) u_sync (
    .clk   (clk),
    .rst_n (!rst),
    .d     ({commit_req, commit_hold, coef_req}),
    .q     ({commit_req_s, commit_hold_s, coef_req_s})
  );

  // commit
  // The copy is taken in the first cycle of the request, with its sizes, so that the set
  // and its sizes change together. A load in that cycle still takes the older copy, and
  // only a load of the current copy is reported as done.
  logic commit_capture;
  logic commit_clk;

  // While the input side prepares a frame on the offered set, a new request is neither
  // taken nor answered.
  assign commit_capture = commit_req_s && !commit_seen && !commit_freeze;

  scl_clock_gate u_commit_gate (
    .clk         (clk),
    .enable      (commit_capture),
    .test_enable (test_enable),
    .gated_clk   (commit_clk)
  );

  always_ff @(posedge commit_clk) begin
    offered_set       <= commit_set;
    offered_last_beat <= 11'((15'(commit_set[13:0]) - 15'd1) >> 3);
    offered_last_row  <= commit_set[27:14] - 14'd1;
  end

  always_ff @(posedge clk)
    if (rst) begin
      commit_seen <= 1'b0;
      commit_done <= 1'b0;
      set_offered <= 1'b0;
    end else begin
      commit_seen <= commit_req_s && (commit_seen || !commit_freeze);

      if (!commit_req_s)
        commit_done <= 1'b0;
      else if (set_load && commit_seen)
        commit_done <= 1'b1;

      if (commit_capture)
        set_offered <= 1'b1;
      else if (set_load || (!commit_req_s && !commit_hold_s))
        set_offered <= 1'b0;
    end

  // coefficient command
  logic       captured;
  logic       running;
  logic [2:0] wait_count;
  logic       capture;

  assign capture = coef_req_s && !captured && !running && !coef_ack;

  logic capture_clk;
  logic result_clk;

  scl_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (test_enable),
    .gated_clk   (capture_clk)
  );

  scl_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (test_enable),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge capture_clk) begin
    cmd_op    <= coef_op;
    cmd_phase <= coef_phase;
    cmd_part  <= coef_part;
    cmd_data  <= coef_data;
  end

  always_ff @(posedge result_clk)
    coef_result <= read_data;

  // A command withdrawn before it was made is dropped. Once made, it runs to the answer.
  always_ff @(posedge clk)
    if (rst) begin
      captured   <= 1'b0;
      running    <= 1'b0;
      wait_count <= 3'd0;
      coef_ack   <= 1'b0;
    end else begin
      if (capture)
        captured <= 1'b1;
      else if (cmd_fire || !coef_req_s)
        captured <= 1'b0;

      if (cmd_fire) begin
        running    <= 1'b1;
        wait_count <= 3'd4;
      end else if (running) begin
        wait_count <= wait_count - 3'd1;
        if (wait_count == 3'd1) begin
          running  <= 1'b0;
          coef_ack <= 1'b1;
        end
      end else if (!coef_req_s)
        coef_ack <= 1'b0;
    end

  assign cmd_pending = captured && coef_req_s;

endmodule

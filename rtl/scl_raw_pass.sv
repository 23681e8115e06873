// RAW capture bus, two register stages with no flow control
module scl_raw_pass (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_n_raw,
  input  logic         test_enable,
  input  logic         raw_in_valid,
  input  logic [287:0] raw_in_data,
  output logic         raw_out_valid,
  output logic [287:0] raw_out_data
);

  logic         valid_a;
  logic         valid_b;
  logic [287:0] data_a;
  logic         clk_b;

  always_ff @(posedge clk)
    if (rst) begin
      valid_a <= 1'b0;
      valid_b <= 1'b0;
    end else begin
      valid_a <= raw_in_valid;
      valid_b <= valid_a;
    end

  scl_clock_gate u_gate_b (
    .clk         (clk),
    .enable      (valid_a),
    .test_enable (test_enable),
    .gated_clk   (clk_b)
  );

  // The first stage loads every cycle. A clock gate here would take raw_in_valid
  // straight from the port, with 400 ps of its budget gone, and its clock pin would lead
  // the 288 registers by its own subtree (220 ps short in run top-i). The second stage
  // keeps its gate, whose enable is registered.
  always_ff @(posedge clk)
    data_a <= raw_in_data;

  always_ff @(posedge clk_b)
    raw_out_data <= data_a;

  // No transfer may complete while the reset input is low.
  assign raw_out_valid = valid_b && rst_n_raw;

endmodule

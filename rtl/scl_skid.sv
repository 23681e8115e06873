// Output skid buffer at the east edge. The output register and a three-entry queue
// behind it hold every beat that the centre has a credit for. Transfers are returned
// to the centre one cycle late from a register.
//
// The queue is a ring: every pushed beat is written at the write pointer, whatever the
// output does, and a beat that goes straight to the output register passes its entry in
// the same cycle. pix_out_ready therefore reaches only the output register's load
// enable, the read pointer and the count, and never the queue's entries or their clock
// gates. The output register loads through a multiplexer rather than a clock gate, so
// that the port's enable meets the registers at their own clock arrival.
module scl_skid (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_n_raw,
  input  logic         test_enable,

  input  logic         push,
  input  logic [129:0] push_beat,
  output logic         credit_return,

  output logic         pix_out_valid,
  input  logic         pix_out_ready,
  output logic [127:0] pix_out_data,
  output logic         pix_out_sof,
  output logic         pix_out_eol
);

  localparam int QUEUE = 3;

  logic         head_valid;
  logic [129:0] head;
  logic [129:0] queue [QUEUE];
  logic [1:0]   queued;
  logic [1:0]   write_pointer;
  logic [1:0]   read_pointer;
  logic         pop;
  logic         head_load;
  logic         take;

  assign pop       = head_valid && pix_out_ready;
  assign head_load = !head_valid || pop;
  // the head takes a beat: the oldest queued one, or the pushed one when none is queued
  assign take      = head_load && (queued != 2'd0 || push);

  function automatic logic [1:0] next_pointer(input logic [1:0] pointer);
    return (pointer == 2'(QUEUE - 1)) ? 2'd0 : pointer + 2'd1;
  endfunction

  always_ff @(posedge clk)
    if (rst) begin
      head_valid    <= 1'b0;
      queued        <= 2'd0;
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      credit_return <= 1'b0;
    end else begin
      credit_return <= pop;
      if (head_load)
        head_valid <= queued != 2'd0 || push;
      queued <= queued + 2'(push) - 2'(take);
      if (push)
        write_pointer <= next_pointer(write_pointer);
      if (take)
        read_pointer <= next_pointer(read_pointer);
    end

  // head, loaded through a multiplexer
  always_ff @(posedge clk)
    if (take)
      head <= (queued != 2'd0) ? queue[read_pointer] : push_beat;

  // queue entries, each written only by a push at its place in the ring
  for (genvar e = 0; e < QUEUE; e++) begin : g_queue
    logic         entry_clk;
    logic [129:0] data;

    scl_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_pointer == 2'(e)),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk)
      data <= push_beat;

    assign queue[e] = data;
  end

  assign pix_out_valid = head_valid && rst_n_raw;
  assign pix_out_data  = head[127:0];
  // The head register has no reset, so the flags are held low with valid to keep them
  // known between beats.
  assign pix_out_sof   = head_valid && head[128];
  assign pix_out_eol   = head_valid && head[129];

endmodule

// Sheet bus at the spine centre: gathers the eight vertical results of a step, replaces
// the columns past the input width in a row's last sheet by the right-edge values, and
// queues sheets until the horizontal control takes them.
module scl_sheet_bus #(
  parameter int DEPTH = 6
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,

  input  logic [13:0]  in_width,

  // vertical steps, as presented to the lanes
  input  logic         step_valid,
  input  logic         step_last,
  input  logic [127:0] vout,

  // horizontal control
  output logic         real_available,
  input  logic [3:0]   present,
  input  logic         pop,

  output logic [127:0] sheet_data
);

  localparam int PW = $clog2(DEPTH);

  // step tags, aligned with vout
  logic [2:0] tag_valid;
  logic [2:0] tag_last;

  always_ff @(posedge clk)
    if (rst)
      tag_valid <= 3'd0;
    else
      tag_valid <= {tag_valid[1:0], step_valid};

  always_ff @(posedge clk)
    tag_last <= {tag_last[1:0], step_last};

  // The width travels with the step, because the next frame's first steps can be issued
  // while the older frame's last ones are still on their way.
  logic [2:0][2:0] tag_tail;
  logic [2:0]      tag_single;

  always_ff @(posedge clk) begin
    tag_tail   <= {tag_tail[1:0], in_width[2:0]};
    tag_single <= {tag_single[1:0], in_width == 14'd1};
  end

  // right edge
  logic [2:0]   tail;
  logic [2:0]   last_column;
  logic [2:0]   other_column;
  logic [7:0]   last_luma;
  logic [7:0]   last_chroma;
  logic [7:0]   other_chroma;
  logic [7:0]   previous_chroma;
  logic [127:0] incoming;

  assign tail         = tag_tail[2];
  assign last_column  = tail - 3'd1;
  assign other_column = tail - 3'd2;
  assign last_luma    = vout[16*last_column +: 8];
  assign last_chroma  = vout[16*last_column + 8 +: 8];

  always_comb
    if (tag_single[2])
      other_chroma = vout[15:8];
    else if (tail == 3'd1)
      other_chroma = previous_chroma;
    else
      other_chroma = vout[16*other_column + 8 +: 8];

  always_ff @(posedge clk)
    if (tag_valid[2])
      previous_chroma <= vout[127:120];

  assign incoming[15:0] = vout[15:0];

  for (genvar k = 1; k < 8; k++) begin : g_edge
    logic replace;

    if (k == 7) begin : g_top
      assign replace = tag_last[2] && tail != 3'd0;
    end else begin : g_inside
      assign replace = tag_last[2] && tail != 3'd0 && tail <= 3'(k);
    end

    assign incoming[16*k +: 16] = !replace ? vout[16*k +: 16] :
                                  {(1'(k) == last_column[0]) ? last_chroma : other_chroma, last_luma};
  end

  // sheet FIFO with bypass
  logic [PW-1:0]  write_pointer;
  logic [PW-1:0]  read_pointer;
  logic [PW:0]    count;
  logic [127:0]   entry [DEPTH];

  assign real_available = count != '0 || tag_valid[2];

  // A step is written into the entry at the write pointer even when it bypasses the
  // FIFO. That entry is free then, because the FIFO is empty, and the pointer stays, so
  // the late pop never reaches the entries' clock gates.
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic entry_clk;

    scl_clock_gate u_gate (
      .clk         (clk),
      .enable      (tag_valid[2] && write_pointer == PW'(e)),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    logic [127:0] data;

    always_ff @(posedge entry_clk)
      data <= incoming;

    assign entry[e] = data;
  end

  // Pointers and count are formed for a cycle with and without a pop, and the pop,
  // which comes late from the window rule, picks one right in front of them.
  localparam int UPDATE_BITS = 3 * PW + 1;

  logic [PW-1:0]          write_step;
  logic [PW-1:0]          read_step;
  logic [UPDATE_BITS-1:0] update_kept;
  logic [UPDATE_BITS-1:0] update_popped;
  logic [UPDATE_BITS-1:0] update;

  assign write_step = (write_pointer == PW'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
  assign read_step  = (read_pointer == PW'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;

  assign update_kept   = {tag_valid[2] ? write_step : write_pointer, read_pointer,
                          count + (PW+1)'(tag_valid[2])};
  assign update_popped = (count == '0) ? {write_pointer, read_pointer, count} :
                         {tag_valid[2] ? write_step : write_pointer, read_step,
                          count + (PW+1)'(tag_valid[2]) - 1'b1};

  scl_late_pick #(.WIDTH(UPDATE_BITS)) u_pop_pick (
    .pick      (pop),
    .when_high (update_popped),
    .when_low  (update_kept),
    .value     (update)
  );

  always_ff @(posedge clk)
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else
      {write_pointer, read_pointer, count} <= update;

  // stage 5 sheet register
  // A late pick and not a clock gate: present is decided late in the cycle, and a gate's
  // clock pin would lead the register by its own subtree.
  logic [127:0] presented;
  logic [127:0] sheet_next;

  assign presented = (count == '0) ? incoming : entry[read_pointer];

  for (genvar c = 0; c < 4; c++) begin : g_sheet_pick
    scl_late_pick #(.WIDTH(32)) u_pick (
      .pick      (present[c]),
      .when_high (presented[32*c +: 32]),
      .when_low  (sheet_data[32*c +: 32]),
      .value     (sheet_next[32*c +: 32])
    );
  end

  always_ff @(posedge clk)
    sheet_data <= sheet_next;

endmodule

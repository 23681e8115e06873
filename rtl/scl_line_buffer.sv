// Five rows of the lane's columns in five single-port macros, four pixels a word.
// The write stream gathers four pixels and writes once per word, flushing a partial
// word on the last beat. The read stream prefetches so that every macro named in the
// tap map is read at most once every four steps, and each tap sees its pixel in the low
// bits of a shifting word register by the time the step reaches stage 2. A tap register
// follows the word register that the tap names, so the vertical multipliers start from
// a register rather than from the tap select.
module scl_line_buffer (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,

  input  logic        wr_valid,
  input  logic [15:0] wr_pixel,
  input  logic [2:0]  wr_macro,
  input  logic        wr_first,
  input  logic        wr_last,
  input  logic        vrd_start,
  input  logic [14:0] vrd_tap,
  input  logic        vrd_valid,

  output logic        row_start,
  output logic        step,
  output logic [79:0] tap_pixels
);

  localparam int MACROS = 5;

  // lane input registers
  logic        write_valid;
  logic        write_first;
  logic        write_last;
  logic [15:0] write_pixel;
  logic [2:0]  write_macro;
  logic [14:0] start_tap;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
      write_first <= 1'b0;
      write_last  <= 1'b0;
      row_start   <= 1'b0;
      step        <= 1'b0;
    end else begin
      write_valid <= wr_valid;
      write_first <= wr_first;
      write_last  <= wr_last;
      row_start   <= vrd_start;
      step        <= vrd_valid;
    end
    write_pixel <= wr_pixel;
    write_macro <= wr_macro;
    start_tap   <= vrd_tap;
  end

  // write stream
  logic [9:0]  write_column;
  logic [9:0]  column;
  logic [1:0]  write_offset;
  logic        write_now;
  logic [63:0] write_data;

  assign column       = write_first ? 10'd0 : write_column;
  assign write_offset = column[1:0];
  assign write_now    = write_valid && (write_offset == 2'd3 || write_last);

  always_ff @(posedge clk)
    if (rst)
      write_column <= 10'd0;
    else if (write_valid)
      write_column <= column + 10'd1;

  for (genvar i = 0; i < 3; i++) begin : g_gather
    logic        gather_clk;
    logic [15:0] gather;

    scl_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_valid && write_offset == 2'(i)),
      .test_enable (test_enable),
      .gated_clk   (gather_clk)
    );

    always_ff @(posedge gather_clk)
      gather <= write_pixel;

    assign write_data[16*i +: 16] = (write_offset == 2'(i)) ? write_pixel : gather;
  end

  assign write_data[63:48] = write_pixel;

  // tap map, latched at the row start
  logic       map_clk;
  logic [2:0] row_tap [MACROS];
  logic [2:0] new_tap [MACROS];

  scl_clock_gate u_map_gate (
    .clk         (clk),
    .enable      (row_start),
    .test_enable (test_enable),
    .gated_clk   (map_clk)
  );

  for (genvar k = 0; k < MACROS; k++) begin : g_map
    assign new_tap[k] = start_tap[3*k +: 3];

    always_ff @(posedge map_clk)
      row_tap[k] <= new_tap[k];
  end

  // read stream
  // Word 0 is read at the row start and word 1 a cycle later. After that, the step
  // that uses the last pixel of word w loads word w+1 from the macro output and reads
  // word w+2 in the same cycle.
  logic       start_delayed;
  logic [1:0] read_offset;
  logic [7:0] read_word;
  logic       advance;

  assign advance = start_delayed || (step && read_offset == 2'd3);

  always_ff @(posedge clk)
    if (rst) begin
      start_delayed <= 1'b0;
      read_offset   <= 2'd0;
      read_word     <= 8'd0;
    end else begin
      start_delayed <= row_start;
      if (row_start) begin
        read_offset <= 2'd0;
        read_word   <= 8'd1;
      end else begin
        if (step)
          read_offset <= read_offset + 2'd1;
        if (advance)
          read_word <= read_word + 8'd1;
      end
    end

  // macros and word registers
  logic [15:0] next_low [MACROS];

  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    logic        named_now;
    logic        named;
    logic        read_now;
    logic        write_here;
    logic [63:0] read_data;
    logic        word_enable;
    logic        word_clk;
    logic [63:0] current;

    always_comb begin
      named_now = 1'b0;
      named     = 1'b0;
      for (int k = 0; k < MACROS; k++) begin
        named_now = named_now || new_tap[k] == 3'(m);
        named     = named || row_tap[k] == 3'(m);
      end
    end

    assign read_now   = (row_start && named_now) || (advance && named);
    assign write_here = write_now && write_macro == 3'(m);

    scl_sram_256x64 u_sram (
      .clk          (clk),
      .enable       (write_here || read_now),
      .write_enable (write_here),
      .address      (write_here ? column[9:2] : (row_start ? 8'd0 : read_word)),
      .write_data   (write_data),
      .read_data    (read_data)
    );

    assign word_enable = (start_delayed || step) && named;

    scl_clock_gate u_gate (
      .clk         (clk),
      .enable      (word_enable),
      .test_enable (test_enable),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk)
      if (advance)
        current <= read_data;
      else
        current <= {16'b0, current[63:16]};

    // low pixel after this clock edge
    always_comb
      if (!word_enable)
        next_low[m] = current[15:0];
      else if (advance)
        next_low[m] = read_data[15:0];
      else
        next_low[m] = current[31:16];
  end

  // tap registers
  // A tap register is loaded with the next low pixel of the word register that the tap
  // will name after this edge. Outside a row start, a word register only changes in a
  // cycle with start_delayed or step, so the tap registers share one gate on those.
  logic tap_clk;

  scl_clock_gate u_tap_word_gate (
    .clk         (clk),
    .enable      (row_start || start_delayed || step),
    .test_enable (test_enable),
    .gated_clk   (tap_clk)
  );

  // tap pixels, 5 taking the write stream's pixel
  for (genvar k = 0; k < MACROS; k++) begin : g_tap
    logic [2:0]  next_tap;
    logic [15:0] tap_word;

    assign next_tap = row_start ? new_tap[k] : row_tap[k];

    always_ff @(posedge tap_clk)
      case (next_tap)
        3'd0:    tap_word <= next_low[0];
        3'd1:    tap_word <= next_low[1];
        3'd2:    tap_word <= next_low[2];
        3'd3:    tap_word <= next_low[3];
        default: tap_word <= next_low[4];
      endcase

    assign tap_pixels[16*k +: 16] = (row_tap[k] > 3'd4) ? write_pixel : tap_word;
  end

endmodule

// Directed check of the lane window: taps inside the three sheets, right-edge padding
// past the newest sheet, and the held edge of the older row at position 31
`timescale 1ns/1ps

module scl_window_tb;

  localparam int TAPS   = 6;
  localparam int CYCLES = 40000;
  localparam int HELD   = 31;

  logic               clk = 1'b0;
  logic               sheet_valid = 1'b0;
  logic               sheet_first = 1'b0;
  logic [127:0]       sheet_data = '0;
  logic [4:0]         h_lpos = '0;
  logic [4:0]         h_cpos = '0;
  logic               sheet_clk;
  logic               slot_clk;
  logic               tap_clk;
  logic [TAPS*8-1:0]  luma_taps;
  logic [TAPS*8-1:0]  chroma_taps;

  always #0.5 clk = !clk;

  scl_clock_gate u_sheet_gate (
    .clk         (clk),
    .enable      (sheet_valid),
    .test_enable (1'b0),
    .gated_clk   (sheet_clk)
  );

  assign slot_clk = clk;
  assign tap_clk  = clk;

  scl_window #(.TAPS(TAPS)) dut (
    .sheet_clk   (sheet_clk),
    .slot_clk    (slot_clk),
    .tap_clk     (tap_clk),
    .sheet_first (sheet_first),
    .sheet_data  (sheet_data),
    .h_lpos      (h_lpos),
    .h_cpos      (h_cpos),
    .luma_taps   (luma_taps),
    .chroma_taps (chroma_taps)
  );

  // image rows, one pixel a column: Y in [7:0], C in [15:8]
  int          widths [] = '{1, 2, 7, 8, 9, 15, 16, 17, 23, 24, 25, 31, 33, 40, 47, 143};
  logic [15:0] image [256];
  logic [15:0] older [256];
  int          width;
  int          older_width;
  int          sheets;
  int          newest;
  bit          held_valid;

  function automatic logic [15:0] pixel(input int column);
    logic [15:0] luma_source;
    logic [15:0] chroma_source;
    if (column < 0) begin
      luma_source   = image[0];
      chroma_source = image[(width == 1) ? 0 : (-column) % 2];
    end else if (column < width) begin
      luma_source   = image[column];
      chroma_source = image[column];
    end else begin
      luma_source   = image[width - 1];
      chroma_source = image[((column - width + 1) % 2 == 0 || width == 1) ? width - 1 : width - 2];
    end
    return {chroma_source[15:8], luma_source[7:0]};
  endfunction

  function automatic logic [15:0] older_edge(input int parity);
    logic [15:0] luma_source;
    logic [15:0] chroma_source;
    luma_source   = older[older_width - 1];
    chroma_source = older[(older_width == 1 || (older_width - 1) % 2 == parity) ? older_width - 1 : older_width - 2];
    return {chroma_source[15:8], luma_source[7:0]};
  endfunction

  // expected taps, two edges after the command
  logic [TAPS*8-1:0] expect_luma [2];
  logic [TAPS*8-1:0] expect_chroma [2];
  bit                expect_valid [2];
  int                checks;
  int                checks_past;
  int                checks_held;
  int                errors;

  task automatic new_row();
    for (int c = 0; c < width; c++)
      older[c] = image[c];
    older_width = width;
    width       = widths[$urandom_range(widths.size() - 1)];
    for (int c = 0; c < width; c++)
      image[c] = 16'($urandom);
    sheets = (width + 7) / 8;
    newest = -1;
  endtask

  initial begin
    int lpos;
    int cpos;
    bit enter;
    bit last_in;
    logic [TAPS*8-1:0] luma;
    logic [TAPS*8-1:0] chroma;
    logic [15:0]       luma_pixel;
    logic [15:0]       chroma_pixel;

    checks      = 0;
    checks_past = 0;
    checks_held = 0;
    errors      = 0;
    held_valid  = 1'b0;
    width       = 0;
    expect_valid = '{1'b0, 1'b0};
    new_row();

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);

      // taps of the command two edges back
      if (expect_valid[1]) begin
        checks++;
        if (luma_taps !== expect_luma[1] || chroma_taps !== expect_chroma[1]) begin
          errors++;
          if (errors <= 10)
            $display("ERROR cycle %0d: taps %h %h, expected %h %h", cycle, luma_taps, chroma_taps,
                     expect_luma[1], expect_chroma[1]);
        end
      end

      // next sheet, or the next row's first sheet
      enter = $urandom_range(3) == 0;
      if (enter && newest == sheets - 1) begin
        new_row();
        held_valid = 1'b1;
      end
      sheet_valid = enter;
      sheet_first = enter && newest == -1;
      if (enter) begin
        newest = newest + 1;
        for (int k = 0; k < 8; k++)
          sheet_data[16*k +: 16] = pixel(8 * newest + k);
      end else
        sheet_data = 128'($urandom);

      // command legal for the window after this edge
      last_in = newest == sheets - 1;
      if (held_valid && newest >= 0 && newest <= 1 && $urandom_range(3) == 0) begin
        lpos = HELD;
        cpos = $urandom_range(31);
      end else if (last_in && $urandom_range(1) == 0) begin
        lpos = $urandom_range(27);
        cpos = (lpos >= 4) ? lpos - 4 + $urandom_range(2) : $urandom_range(2);
        if (cpos > 25)
          cpos = 25;
      end else begin
        lpos = $urandom_range(18);
        cpos = $urandom_range(13);
      end
      h_lpos = 5'(lpos);
      h_cpos = 5'(cpos);

      // reference
      for (int i = 0; i < TAPS; i++) begin
        if (lpos == HELD) begin
          luma_pixel   = older_edge(0);
          chroma_pixel = older_edge(cpos % 2);
        end else begin
          luma_pixel   = pixel(8 * (newest - 2) + lpos + i);
          chroma_pixel = pixel(8 * (newest - 2) + cpos + 2 * i);
        end
        luma[8*i +: 8]   = luma_pixel[7:0];
        chroma[8*i +: 8] = chroma_pixel[15:8];
      end

      expect_luma[1]   = expect_luma[0];
      expect_chroma[1] = expect_chroma[0];
      expect_valid[1]  = expect_valid[0];
      expect_luma[0]   = luma;
      expect_chroma[0] = chroma;
      expect_valid[0]  = newest >= 0;

      if (lpos == HELD)
        checks_held++;
      else if (lpos + TAPS - 1 > 23 || cpos + 2 * (TAPS - 1) > 23)
        checks_past++;

    end

    $display("window: %0d checks, %0d past the newest sheet, %0d on the held edge, %0d errors",
             checks, checks_past, checks_held, errors);
    if (errors == 0 && checks_past > 1000 && checks_held > 1000)
      $display("window: PASS");
    else
      $display("window: FAIL");
    $finish;
  end

endmodule

// Scan shift testbench for the gate netlists of scl_lane and feshie_scl

`timescale 1ns / 1ps

module scan_tb;

  `include "chains.svh"

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int CYCLES = 2 * `SCAN_LONGEST + 64;
  localparam int NOISE_BITS = 512;

  logic                  isp_clk = 1'b0;
  logic                  cfg_clk = 1'b0;
  logic                  scan_en = 1'b0;
  logic                  scan_mode = 1'b0;
  logic [CHAINS-1:0]     scan_in = '0;
  wire  [CHAINS-1:0]     scan_out;
  logic [NOISE_BITS-1:0] noise = '0;

  // 100 MHz shift clocks, in phase
  always #5 isp_clk = !isp_clk;
  always #5 cfg_clk = !cfg_clk;

  // The resets stay asserted and the functional inputs change every cycle, so that a
  // chain which depends on either of them fails.

`ifdef SCAN_TOP
  feshie_scl dut (
    .isp_clk       (isp_clk),
    .isp_rst_n     (1'b0),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (1'b0),
    .pix_in_valid  (noise[0]),
    .pix_in_ready  (),
    .pix_in_data   (noise[128:1]),
    .pix_in_sof    (noise[129]),
    .pix_in_eol    (noise[130]),
    .pix_out_valid (),
    .pix_out_ready (noise[131]),
    .pix_out_data  (),
    .pix_out_sof   (),
    .pix_out_eol   (),
    .raw_in_valid  (noise[132]),
    .raw_in_data   (noise[420:133]),
    .raw_out_valid (),
    .raw_out_data  (),
    .cfg_req       (noise[421]),
    .cfg_we        (noise[422]),
    .cfg_addr      (noise[434:423]),
    .cfg_wdata     (noise[466:435]),
    .cfg_ack       (),
    .cfg_rdata     (),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  scl_lane dut (
    .isp_clk         (isp_clk),
    .lane_rst        (1'b1),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .limit_en        (noise[0]),
    .limit_overshoot (noise[8:1]),
    .wr_valid        (noise[9]),
    .wr_pixel        (noise[25:10]),
    .wr_macro        (noise[28:26]),
    .wr_first        (noise[29]),
    .wr_last         (noise[30]),
    .vrd_start       (noise[31]),
    .vrd_tap         (noise[46:32]),
    .vrd_valid       (noise[47]),
    .vout_pixel      (),
    .vcoef_load      (noise[48]),
    .coef_cmd        (noise[50:49]),
    .coef_addr       (noise[56:51]),
    .coef_part       (noise[59:57]),
    .coef_wdata      (noise[91:60]),
    .coef_rdata      (),
    .sheet_valid     (noise[92]),
    .sheet_first     (noise[93]),
    .sheet_data      (noise[221:94]),
    .h_lpos          (noise[226:222]),
    .h_phase         (noise[232:227]),
    .h_cpos          (noise[237:233]),
    .h_csel          (noise[238]),
    .h_stall         (noise[239]),
    .slot_pixel      ()
  );
`endif

  // xorshift32
  function automatic logic [31:0] next_state(input logic [31:0] state);
    logic [31:0] value;
    value = state ^ (state << 13);
    value = value ^ (value >> 17);
    return value ^ (value << 5);
  endfunction

  logic        sent [CHAINS][CYCLES];
  logic        seen [CHAINS][CYCLES];
  logic [31:0] stream [CHAINS];
  logic [31:0] noise_state = 32'h2545_f491;

  task automatic drive(input int cycle);
    for (int chain = 0; chain < CHAINS; chain++) begin
      stream[chain] = next_state(stream[chain]);
      sent[chain][cycle] = stream[chain][0];
      scan_in[chain] = stream[chain][0];
    end
    for (int word = 0; word < NOISE_BITS / 32; word++) begin
      noise_state = next_state(noise_state);
      noise[32*word +: 32] = noise_state;
    end
  endtask

  // Delay and inversion that explain the whole output after the first delay bits, if any
  task automatic diagnose(input int chain);
    for (int length = 1; length < CYCLES - 32; length++)
      for (int invert = 0; invert < 2; invert++) begin
        bit match;
        match = 1'b1;
        for (int cycle = length - 1; cycle < CYCLES && match; cycle++)
          if (seen[chain][cycle] !== (sent[chain][cycle - length + 1] ^ invert[0]))
            match = 1'b0;
        if (match) begin
          if (invert)
            $display("scan: chain %0d behaves as %0d flops, inverting", chain, length);
          else
            $display("scan: chain %0d behaves as %0d flops, not inverting", chain, length);
          return;
        end
      end
    $display("scan: chain %0d matches no chain length below %0d", chain, CYCLES - 32);
  endtask

  int failed = 0;
  longint checked = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++)
      stream[chain] = 32'h9e37_79b9 ^ (32'(chain + 1) * 32'h85eb_ca6b);
    scan_en = 1'b1;
    scan_mode = 1'b1;
    drive(0);

    // shift
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge isp_clk);
      for (int chain = 0; chain < CHAINS; chain++)
        seen[chain][cycle] = scan_out[chain];
      if (cycle + 1 < CYCLES)
        drive(cycle + 1);
    end

    // compare
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length, errors, unknown, first;
      bit invert;
      length = expected_length(chain);
      invert = expected_invert(chain);
      errors = 0;
      unknown = 0;
      first = -1;
      if (length <= 0) begin
        $display("scan: chain %0d has no traced length", chain);
        failed++;
        diagnose(chain);
        continue;
      end
      for (int cycle = length - 1; cycle < CYCLES; cycle++) begin
        if ($isunknown(seen[chain][cycle]))
          unknown++;
        if (seen[chain][cycle] !== (sent[chain][cycle - length + 1] ^ invert)) begin
          errors++;
          if (first < 0)
            first = cycle;
        end
      end
      checked += CYCLES - length + 1;
      if (errors == 0) begin
        $display("scan: chain %0d, %0d flops, %0d bits shifted through, PASS", chain, length,
                 CYCLES - length + 1);
      end else begin
        $display("scan: chain %0d, %0d flops, %0d of %0d bits wrong (%0d unknown), first at cycle %0d, FAIL",
                 chain, length, errors, CYCLES - length + 1, unknown, first);
        failed++;
        diagnose(chain);
      end
    end

    if (failed == 0)
      $display("scan: %0d chains, %0d bits checked, PASS", CHAINS, checked);
    else
      $display("scan: %0d of %0d chains failed, FAIL", failed, CHAINS);
    $finish;
  end

endmodule

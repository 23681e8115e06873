// Register port on cfg_clk. It answers every request within two cycles and never waits
// for the isp side. COMMIT snapshots the configuration registers and hands the set over
// by a four-phase handshake (commit_req against commit_seen), and the isp side reports
// the load at a frame start with commit_done. A newer commit first withdraws the request
// that is out and then offers its own set, and commit_hold keeps the isp side's copy of
// the older set on offer until the newer one has been seen. Coefficient commands cross the same way, and
// COEF_BUSY covers the command until the isp side answers or is reset.
module scl_regs (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_n_raw,
  input  logic         test_enable,

  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [11:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,

  // commit crossing
  output logic         commit_req,
  output logic         commit_hold,
  output logic [131:0] commit_set,
  input  logic         commit_seen,
  input  logic         commit_done,

  // coefficient crossing
  output logic         coef_req,
  output logic [1:0]   coef_op,
  output logic [5:0]   coef_phase,
  output logic [2:0]   coef_part,
  output logic [31:0]  coef_data,
  input  logic         coef_ack,
  input  logic [31:0]  coef_result,

  // isp status
  input  logic         isp_in_reset,
  input  logic         isp_frame_active,
  input  logic         isp_flag_error
);

  localparam logic [31:0] ID_VALUE = 32'h5343_4C01;

  // synchronisers
  logic seen_s;
  logic done_s;
  logic ack_s;
  logic isp_reset_s;
  logic frame_active_s;
  logic flag_error_s;

  scl_sync #(.WIDTH(6)) u_sync (
    .clk   (clk),
    .rst_n (!rst),
    .d     ({commit_seen, commit_done, coef_ack, isp_in_reset, isp_frame_active, isp_flag_error}),
    .q     ({seen_s, done_s, ack_s, isp_reset_s, frame_active_s, flag_error_s})
  );

  // request decode
  logic ack_q;
  logic take;
  logic write;

  assign take  = cfg_req && !ack_q;
  assign write = take && cfg_we;

  always_ff @(posedge clk)
    if (rst)
      ack_q <= 1'b0;
    else
      ack_q <= take;

  assign cfg_ack = ack_q && rst_n_raw;

  // configuration registers
  logic [13:0] in_width;
  logic [13:0] in_height;
  logic [13:0] out_width;
  logic [13:0] out_height;
  logic [18:0] h_step;
  logic [18:0] h_init;
  logic [18:0] v_step;
  logic [18:0] v_init;
  logic [5:0]  sel_phase;
  logic [2:0]  sel_part;
  logic [31:0] wdata;

  // one clock gate a register, open during the reset so that the reset values load
  localparam int REGISTERS = 8;

  logic [11:0]          register_address [REGISTERS];
  logic [REGISTERS-1:0] register_clk;

  assign register_address = '{12'h004, 12'h005, 12'h006, 12'h007, 12'h008, 12'h009, 12'h010, 12'h011};

  for (genvar r = 0; r < REGISTERS; r++) begin : g_register_gate
    scl_clock_gate u_gate (
      .clk         (clk),
      .enable      (rst || (write && cfg_addr == register_address[r])),
      .test_enable (test_enable),
      .gated_clk   (register_clk[r])
    );
  end

  always_ff @(posedge register_clk[0])
    {in_height, in_width} <= rst ? {14'd1, 14'd8} : {cfg_wdata[29:16], cfg_wdata[13:0]};

  always_ff @(posedge register_clk[1])
    {out_height, out_width} <= rst ? {14'd1, 14'd8} : {cfg_wdata[29:16], cfg_wdata[13:0]};

  always_ff @(posedge register_clk[2])
    h_step <= rst ? 19'h10000 : cfg_wdata[18:0];

  always_ff @(posedge register_clk[3])
    h_init <= rst ? 19'h08000 : cfg_wdata[18:0];

  always_ff @(posedge register_clk[4])
    v_step <= rst ? 19'h10000 : cfg_wdata[18:0];

  always_ff @(posedge register_clk[5])
    v_init <= rst ? 19'h08000 : cfg_wdata[18:0];

  always_ff @(posedge register_clk[6])
    {sel_part, sel_phase} <= rst ? 9'd0 : {cfg_wdata[10:8], cfg_wdata[5:0]};

  always_ff @(posedge register_clk[7])
    wdata <= rst ? 32'd0 : cfg_wdata;

  // commit
  logic         commit_write;
  logic         next_valid;
  logic         pending;
  logic [131:0] next_set;
  logic         offer;

  assign commit_write = write && cfg_addr == 12'h002 && cfg_wdata[0];
  assign offer        = next_valid && !commit_write && !commit_req && !seen_s && !done_s;

  logic next_clk;
  logic offer_clk;

  scl_clock_gate u_next_gate (
    .clk         (clk),
    .enable      (commit_write),
    .test_enable (test_enable),
    .gated_clk   (next_clk)
  );

  scl_clock_gate u_offer_gate (
    .clk         (clk),
    .enable      (offer),
    .test_enable (test_enable),
    .gated_clk   (offer_clk)
  );

  always_ff @(posedge next_clk)
    next_set <= {v_init, v_step, h_init, h_step, out_height, out_width, in_height, in_width};

  always_ff @(posedge offer_clk)
    commit_set <= next_set;

  always_ff @(posedge clk)
    if (rst) begin
      next_valid  <= 1'b0;
      pending     <= 1'b0;
      commit_req  <= 1'b0;
      commit_hold <= 1'b0;
    end else begin
      if (commit_write) begin
        next_valid <= 1'b1;
        pending    <= 1'b1;
      end else if (offer)
        next_valid <= 1'b0;

      if (offer)
        commit_req <= 1'b1;
      else if (commit_req && done_s) begin
        commit_req <= 1'b0;
        if (!next_valid && !commit_write)
          pending <= 1'b0;
      end else if (commit_req && seen_s && next_valid && commit_hold)
        // withdraw the older set so that the newer one can be offered
        commit_req <= 1'b0;

      // The hold goes out a cycle ahead of the withdrawal, so that the isp side never
      // sees the request low without it.
      if (commit_req && (next_valid || commit_write))
        commit_hold <= 1'b1;
      else if (commit_req && seen_s)
        commit_hold <= 1'b0;
    end

  // coefficient command
  logic        coef_write;
  logic        coef_busy;
  logic        coef_dropped;
  logic        coef_aborted;
  logic        coef_accept;
  logic [31:0] coef_rdata;

  assign coef_write  = write && cfg_addr == 12'h012 && (cfg_wdata[1:0] == 2'd1 || cfg_wdata[1:0] == 2'd2);
  assign coef_accept = coef_write && !coef_busy && !isp_reset_s;

  logic command_clk;

  scl_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (coef_accept),
    .test_enable (test_enable),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    coef_op    <= cfg_wdata[1:0];
    coef_phase <= sel_phase;
    coef_part  <= sel_part;
    coef_data  <= wdata;
  end

  always_ff @(posedge clk)
    if (rst) begin
      coef_busy    <= 1'b0;
      coef_dropped <= 1'b0;
      coef_aborted <= 1'b0;
      coef_req     <= 1'b0;
      coef_rdata   <= 32'd0;
    end else begin
      if (coef_write) begin
        if (coef_busy)
          coef_dropped <= 1'b1;
        else begin
          coef_dropped <= 1'b0;
          coef_aborted <= isp_reset_s;
          coef_busy    <= !isp_reset_s;
        end
      end else if (coef_busy && isp_reset_s) begin
        coef_busy    <= 1'b0;
        coef_aborted <= 1'b1;
        coef_req     <= 1'b0;
      end else if (coef_busy && coef_req && ack_s) begin
        coef_busy <= 1'b0;
        coef_req  <= 1'b0;
        if (coef_op == 2'd2)
          coef_rdata <= coef_result;
      end else if (coef_busy && !coef_req && !ack_s)
        coef_req <= 1'b1;
    end

  // read data
  logic [31:0] status;

  assign status = {23'd0, flag_error_s, 2'd0, coef_aborted, coef_dropped, frame_active_s,
                   isp_reset_s, coef_busy, pending};

  logic read_clk;

  scl_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk)
    case (cfg_addr)
      12'h000: cfg_rdata <= ID_VALUE;
      12'h001: cfg_rdata <= status;
      12'h004: cfg_rdata <= {2'd0, in_height, 2'd0, in_width};
      12'h005: cfg_rdata <= {2'd0, out_height, 2'd0, out_width};
      12'h006: cfg_rdata <= {13'd0, h_step};
      12'h007: cfg_rdata <= {13'd0, h_init};
      12'h008: cfg_rdata <= {13'd0, v_step};
      12'h009: cfg_rdata <= {13'd0, v_init};
      12'h010: cfg_rdata <= {21'd0, sel_part, 2'd0, sel_phase};
      12'h011: cfg_rdata <= wdata;
      12'h013: cfg_rdata <= coef_rdata;
      default: cfg_rdata <= 32'd0;
    endcase

endmodule

// Feshie-SCL top level. The west input stage and the row sequencer feed the eight lanes'
// line buffers and vertical filters, the sheet bus at the spine centre gathers their
// results into sheets, the horizontal control hands output columns to the lane slots,
// and the packer and skid buffer at the east edge form the output beats. The register
// port runs on cfg_clk and reaches the isp side only through the crossing units.
module feshie_scl (
  input  logic         isp_clk,
  input  logic         isp_rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,

  input  logic         pix_in_valid,
  output logic         pix_in_ready,
  input  logic [127:0] pix_in_data,
  input  logic         pix_in_sof,
  input  logic         pix_in_eol,

  output logic         pix_out_valid,
  input  logic         pix_out_ready,
  output logic [127:0] pix_out_data,
  output logic         pix_out_sof,
  output logic         pix_out_eol,

  input  logic         raw_in_valid,
  input  logic [287:0] raw_in_data,
  output logic         raw_out_valid,
  output logic [287:0] raw_out_data,

  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [11:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [18:0]  scan_in,
  output logic [18:0]  scan_out
);

  // resets
  logic isp_rst;
  logic cfg_rst;
  logic lane_rst;

  scl_reset_sync u_isp_reset (
    .clk       (isp_clk),
    .rst_n     (isp_rst_n),
    .scan_mode (scan_mode),
    .rst       (isp_rst)
  );

  scl_reset_sync u_cfg_reset (
    .clk       (cfg_clk),
    .rst_n     (cfg_rst_n),
    .scan_mode (scan_mode),
    .rst       (cfg_rst)
  );

  always_ff @(posedge isp_clk)
    lane_rst <= isp_rst;

  // Chains 16 to 18 of the top are stitched in layout.
  assign scan_out[18:16] = 3'b000;

  // register port and crossings
  logic         commit_req;
  logic         commit_hold;
  logic [131:0] commit_set;
  logic         commit_seen;
  logic         commit_done;
  logic         coef_req;
  logic [1:0]   coef_op;
  logic [5:0]   coef_phase;
  logic [2:0]   coef_sel_part;
  logic [31:0]  coef_data;
  logic         coef_ack;
  logic [31:0]  coef_result;
  logic         frame_active;
  logic         flag_error;

  scl_regs u_regs (
    .clk              (cfg_clk),
    .rst              (cfg_rst),
    .rst_n_raw        (cfg_rst_n),
    .test_enable      (scan_en),
    .cfg_req          (cfg_req),
    .cfg_we           (cfg_we),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (cfg_ack),
    .cfg_rdata        (cfg_rdata),
    .commit_req       (commit_req),
    .commit_hold      (commit_hold),
    .commit_set       (commit_set),
    .commit_seen      (commit_seen),
    .commit_done      (commit_done),
    .coef_req         (coef_req),
    .coef_op          (coef_op),
    .coef_phase       (coef_phase),
    .coef_part        (coef_sel_part),
    .coef_data        (coef_data),
    .coef_ack         (coef_ack),
    .coef_result      (coef_result),
    .isp_in_reset     (isp_rst),
    .isp_frame_active (frame_active),
    .isp_flag_error   (flag_error)
  );

  logic         set_offered;
  logic [131:0] offered_set;
  logic [10:0]  offered_last_beat;
  logic [13:0]  offered_last_row;
  logic         set_load;
  logic         commit_freeze;
  logic         cmd_pending;
  logic [1:0]   cmd_op;
  logic [5:0]   cmd_phase;
  logic [2:0]   cmd_part;
  logic [31:0]  cmd_data;
  logic         cmd_fire;
  logic         read_valid;
  logic [31:0]  lane_rdata [8];

  scl_cfg_cdc u_cdc (
    .clk               (isp_clk),
    .rst               (isp_rst),
    .test_enable       (scan_en),
    .commit_req        (commit_req),
    .commit_hold       (commit_hold),
    .commit_set        (commit_set),
    .commit_seen       (commit_seen),
    .commit_done       (commit_done),
    .set_offered       (set_offered),
    .offered_set       (offered_set),
    .offered_last_beat (offered_last_beat),
    .offered_last_row  (offered_last_row),
    .set_load          (set_load),
    .commit_freeze     (commit_freeze),
    .coef_req          (coef_req),
    .coef_op           (coef_op),
    .coef_phase        (coef_phase),
    .coef_part         (coef_sel_part),
    .coef_data         (coef_data),
    .coef_ack          (coef_ack),
    .coef_result       (coef_result),
    .cmd_pending       (cmd_pending),
    .cmd_op            (cmd_op),
    .cmd_phase         (cmd_phase),
    .cmd_part          (cmd_part),
    .cmd_data          (cmd_data),
    .cmd_fire          (cmd_fire),
    .read_valid        (read_valid),
    .read_data         (lane_rdata[0])
  );

  // input stage
  logic         ready_next;
  logic         prepare_ok;
  logic         prepare;
  logic         prepare_load;
  logic         prepared;
  logic         sof_in_row;
  logic [131:0] in_set;
  logic [10:0]  in_beats;
  logic [13:0]  in_last_row;
  logic         accept;
  logic         accept_plain;
  logic         frame_start;
  logic         row_first;
  logic         row_last_beat;
  logic         frame_last_beat;
  logic         row_last_start;
  logic         frame_last_start;
  logic [127:0] beat_data;

  scl_input_stage u_input (
    .clk              (isp_clk),
    .rst              (isp_rst),
    .rst_n_raw        (isp_rst_n),
    .test_enable      (scan_en),
    .pix_in_valid     (pix_in_valid),
    .pix_in_ready     (pix_in_ready),
    .pix_in_data      (pix_in_data),
    .pix_in_sof       (pix_in_sof),
    .pix_in_eol       (pix_in_eol),
    .ready_next       (ready_next),
    .prepare_ok       (prepare_ok),
    .prepare          (prepare),
    .prepare_load     (prepare_load),
    .prepared         (prepared),
    .sof_in_row       (sof_in_row),
    .commit_freeze    (commit_freeze),
    .set_offered      (set_offered),
    .offered_set      (offered_set),
    .offered_last_beat (offered_last_beat),
    .offered_last_row (offered_last_row),
    .set_load         (set_load),
    .in_set           (in_set),
    .in_beats         (in_beats),
    .in_last_row      (in_last_row),
    .accept           (accept),
    .accept_plain     (accept_plain),
    .frame_start      (frame_start),
    .row_first        (row_first),
    .row_last_beat    (row_last_beat),
    .frame_last_beat  (frame_last_beat),
    .row_last_start   (row_last_start),
    .frame_last_start (frame_last_start),
    .beat_data        (beat_data),
    .frame_active     (frame_active),
    .flag_error       (flag_error)
  );

  // row sequencer
  logic         issue_ok;
  logic         issue_ok_idle;
  logic         issue_ok_issue;
  logic         beat_in_row;
  logic         issue_idle;
  logic         issue_beat;
  logic         h_idle;
  logic         h_early;
  logic         h_closing;
  logic         vcoef_req;
  logic [5:0]   vcoef_phase;
  logic         vcoef_fired;
  logic         coef_write;
  logic [13:0]  out_in_width;
  logic [10:0]  out_beats;
  logic [13:0]  out_width;
  logic [13:0]  out_height;
  logic [18:0]  out_h_step;
  logic [18:0]  out_h_init;
  logic [15:0]  out_v_step_low;
  logic [15:0]  out_v_init_low;
  logic         out_load;
  logic         wr_valid;
  logic         wr_first;
  logic         wr_last;
  logic [2:0]   wr_macro;
  logic         vrd_start;
  logic [14:0]  vrd_tap;
  logic         vrd_valid;
  logic         step_last;

  scl_row_seq u_row_seq (
    .clk              (isp_clk),
    .rst              (isp_rst),
    .test_enable      (scan_en),
    .in_set           (in_set),
    .in_beats         (in_beats),
    .in_last_row      (in_last_row),
    .accept           (accept),
    .accept_plain     (accept_plain),
    .frame_start      (frame_start),
    .row_first        (row_first),
    .row_last_beat    (row_last_beat),
    .frame_last_beat  (frame_last_beat),
    .row_last_start   (row_last_start),
    .frame_last_start (frame_last_start),
    .prepare          (prepare),
    .prepare_load     (prepare_load),
    .prepared         (prepared),
    .sof_in_row       (sof_in_row),
    .prepare_ok       (prepare_ok),
    .ready_next       (ready_next),
    .issue_ok         (issue_ok),
    .issue_ok_idle    (issue_ok_idle),
    .issue_ok_issue   (issue_ok_issue),
    .beat_in_row      (beat_in_row),
    .issue_idle       (issue_idle),
    .issue_beat       (issue_beat),
    .h_idle           (h_idle),
    .h_early          (h_early),
    .h_closing        (h_closing),
    .vcoef_req        (vcoef_req),
    .vcoef_phase      (vcoef_phase),
    .vcoef_fired      (vcoef_fired),
    .coef_write       (coef_write),
    .out_in_width     (out_in_width),
    .out_beats        (out_beats),
    .out_width        (out_width),
    .out_height       (out_height),
    .out_h_step       (out_h_step),
    .out_h_init       (out_h_init),
    .out_v_step_low   (out_v_step_low),
    .out_v_init_low   (out_v_init_low),
    .out_load         (out_load),
    .wr_valid         (wr_valid),
    .wr_first         (wr_first),
    .wr_last          (wr_last),
    .wr_macro         (wr_macro),
    .vrd_start        (vrd_start),
    .vrd_tap          (vrd_tap),
    .vrd_valid        (vrd_valid),
    .step_last        (step_last)
  );

  // sheet bus
  logic [127:0] vout;
  logic         real_available;
  logic [3:0]   present;
  logic         pop;
  logic [127:0] sheet_data;

  scl_sheet_bus u_sheet_bus (
    .clk             (isp_clk),
    .rst             (isp_rst),
    .test_enable     (scan_en),
    .in_width        (out_in_width),
    .step_valid      (vrd_valid),
    .step_last       (step_last),
    .vout            (vout),
    .real_available  (real_available),
    .present         (present),
    .pop             (pop),
    .sheet_data      (sheet_data)
  );

  assign coef_write = cmd_fire && cmd_op == 2'd1;

  // horizontal control
  logic         vcoef_load;
  logic [1:0]   coef_cmd;
  logic [5:0]   coef_addr;
  logic [2:0]   coef_part;
  logic [31:0]  coef_wdata;
  logic         sheet_valid;
  logic         sheet_first;
  logic [39:0]  h_lpos;
  logic [47:0]  h_phase;
  logic [39:0]  h_cpos;
  logic [7:0]   h_csel;
  logic [7:0]   h_stall;
  logic         credit_return;
  logic         stall;
  logic [3:0]   slot_count;
  logic [2:0]   slot_offset;
  logic         beat_emit;
  logic         beat_eol;
  logic         beat_sof;

  scl_hctrl u_hctrl (
    .clk             (isp_clk),
    .rst             (isp_rst),
    .test_enable     (scan_en),
    .in_beats        (out_beats),
    .out_width       (out_width),
    .out_height      (out_height),
    .h_step          (out_h_step),
    .h_init          (out_h_init),
    .v_step          (out_v_step_low),
    .v_init          (out_v_init_low),
    .out_load        (out_load),
    .h_idle          (h_idle),
    .h_early         (h_early),
    .h_closing       (h_closing),
    .real_available  (real_available),
    .present         (present),
    .pop             (pop),
    .beat_in_row     (beat_in_row),
    .issue_idle      (issue_idle),
    .issue_beat      (issue_beat),
    .issue_ok        (issue_ok),
    .issue_ok_idle   (issue_ok_idle),
    .issue_ok_issue  (issue_ok_issue),
    .vcoef_req       (vcoef_req),
    .vcoef_phase     (vcoef_phase),
    .vcoef_fired     (vcoef_fired),
    .cmd_pending     (cmd_pending),
    .cmd_op          (cmd_op),
    .cmd_phase       (cmd_phase),
    .cmd_part        (cmd_part),
    .cmd_data        (cmd_data),
    .cmd_fire        (cmd_fire),
    .read_valid      (read_valid),
    .vcoef_load      (vcoef_load),
    .coef_cmd        (coef_cmd),
    .coef_addr       (coef_addr),
    .coef_part       (coef_part),
    .coef_wdata      (coef_wdata),
    .sheet_valid     (sheet_valid),
    .sheet_first     (sheet_first),
    .h_lpos          (h_lpos),
    .h_phase         (h_phase),
    .h_cpos          (h_cpos),
    .h_csel          (h_csel),
    .h_stall         (h_stall),
    .credit_return   (credit_return),
    .stall           (stall),
    .slot_count      (slot_count),
    .slot_offset     (slot_offset),
    .beat_emit       (beat_emit),
    .beat_eol        (beat_eol),
    .beat_sof        (beat_sof)
  );

  // packer and skid buffer
  logic [127:0] slot_pixels;
  logic         packed_valid;
  logic [127:0] packed_data;
  logic         packed_sof;
  logic         packed_eol;

  scl_packer u_packer (
    .clk          (isp_clk),
    .rst          (isp_rst),
    .test_enable  (scan_en),
    .stall        (stall),
    .slot_pixels  (slot_pixels),
    .slot_count   (slot_count),
    .slot_offset  (slot_offset),
    .beat_emit    (beat_emit),
    .beat_eol     (beat_eol),
    .beat_sof     (beat_sof),
    .packed_valid (packed_valid),
    .packed_data  (packed_data),
    .packed_sof   (packed_sof),
    .packed_eol   (packed_eol)
  );

  scl_skid u_skid (
    .clk           (isp_clk),
    .rst           (isp_rst),
    .rst_n_raw     (isp_rst_n),
    .test_enable   (scan_en),
    .push          (packed_valid),
    .push_beat     ({packed_eol, packed_sof, packed_data}),
    .credit_return (credit_return),
    .pix_out_valid (pix_out_valid),
    .pix_out_ready (pix_out_ready),
    .pix_out_data  (pix_out_data),
    .pix_out_sof   (pix_out_sof),
    .pix_out_eol   (pix_out_eol)
  );

  // RAW pass-through
  scl_raw_pass u_raw (
    .clk           (isp_clk),
    .rst           (isp_rst),
    .rst_n_raw     (isp_rst_n),
    .test_enable   (scan_en),
    .raw_in_valid  (raw_in_valid),
    .raw_in_data   (raw_in_data),
    .raw_out_valid (raw_out_valid),
    .raw_out_data  (raw_out_data)
  );

  // lanes
  logic unused_rdata;

  assign unused_rdata = ^{lane_rdata[1], lane_rdata[2], lane_rdata[3], lane_rdata[4],
                          lane_rdata[5], lane_rdata[6], lane_rdata[7], scan_in[18:16]};

  scl_lane u_lane0 (
    .isp_clk         (isp_clk),
    .lane_rst        (lane_rst),
    .scan_en         (scan_en),
    .scan_in         (scan_in[1:0]),
    .scan_out        (scan_out[1:0]),
    .limit_en        (1'b0),
    .limit_overshoot (8'd0),
    .wr_valid        (wr_valid),
    .wr_pixel        (beat_data[15:0]),
    .wr_macro        (wr_macro),
    .wr_first        (wr_first),
    .wr_last         (wr_last),
    .vrd_start       (vrd_start),
    .vrd_tap         (vrd_tap),
    .vrd_valid       (vrd_valid),
    .vout_pixel      (vout[15:0]),
    .vcoef_load      (vcoef_load),
    .coef_cmd        (coef_cmd),
    .coef_addr       (coef_addr),
    .coef_part       (coef_part),
    .coef_wdata      (coef_wdata),
    .coef_rdata      (lane_rdata[0]),
    .sheet_valid     (sheet_valid),
    .sheet_first     (sheet_first),
    .sheet_data      (sheet_data),
    .h_lpos          (h_lpos[4:0]),
    .h_phase         (h_phase[5:0]),
    .h_cpos          (h_cpos[4:0]),
    .h_csel          (h_csel[0]),
    .h_stall         (h_stall[0]),
    .slot_pixel      (slot_pixels[15:0])
  );

  scl_lane u_lane1 (
    .isp_clk         (isp_clk),
    .lane_rst        (lane_rst),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:2]),
    .scan_out        (scan_out[3:2]),
    .limit_en        (1'b0),
    .limit_overshoot (8'd0),
    .wr_valid        (wr_valid),
    .wr_pixel        (beat_data[31:16]),
    .wr_macro        (wr_macro),
    .wr_first        (wr_first),
    .wr_last         (wr_last),
    .vrd_start       (vrd_start),
    .vrd_tap         (vrd_tap),
    .vrd_valid       (vrd_valid),
    .vout_pixel      (vout[31:16]),
    .vcoef_load      (vcoef_load),
    .coef_cmd        (coef_cmd),
    .coef_addr       (coef_addr),
    .coef_part       (coef_part),
    .coef_wdata      (coef_wdata),
    .coef_rdata      (lane_rdata[1]),
    .sheet_valid     (sheet_valid),
    .sheet_first     (sheet_first),
    .sheet_data      (sheet_data),
    .h_lpos          (h_lpos[9:5]),
    .h_phase         (h_phase[11:6]),
    .h_cpos          (h_cpos[9:5]),
    .h_csel          (h_csel[1]),
    .h_stall         (h_stall[1]),
    .slot_pixel      (slot_pixels[31:16])
  );

  scl_lane u_lane2 (
    .isp_clk         (isp_clk),
    .lane_rst        (lane_rst),
    .scan_en         (scan_en),
    .scan_in         (scan_in[5:4]),
    .scan_out        (scan_out[5:4]),
    .limit_en        (1'b0),
    .limit_overshoot (8'd0),
    .wr_valid        (wr_valid),
    .wr_pixel        (beat_data[47:32]),
    .wr_macro        (wr_macro),
    .wr_first        (wr_first),
    .wr_last         (wr_last),
    .vrd_start       (vrd_start),
    .vrd_tap         (vrd_tap),
    .vrd_valid       (vrd_valid),
    .vout_pixel      (vout[47:32]),
    .vcoef_load      (vcoef_load),
    .coef_cmd        (coef_cmd),
    .coef_addr       (coef_addr),
    .coef_part       (coef_part),
    .coef_wdata      (coef_wdata),
    .coef_rdata      (lane_rdata[2]),
    .sheet_valid     (sheet_valid),
    .sheet_first     (sheet_first),
    .sheet_data      (sheet_data),
    .h_lpos          (h_lpos[14:10]),
    .h_phase         (h_phase[17:12]),
    .h_cpos          (h_cpos[14:10]),
    .h_csel          (h_csel[2]),
    .h_stall         (h_stall[2]),
    .slot_pixel      (slot_pixels[47:32])
  );

  scl_lane u_lane3 (
    .isp_clk         (isp_clk),
    .lane_rst        (lane_rst),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:6]),
    .scan_out        (scan_out[7:6]),
    .limit_en        (1'b0),
    .limit_overshoot (8'd0),
    .wr_valid        (wr_valid),
    .wr_pixel        (beat_data[63:48]),
    .wr_macro        (wr_macro),
    .wr_first        (wr_first),
    .wr_last         (wr_last),
    .vrd_start       (vrd_start),
    .vrd_tap         (vrd_tap),
    .vrd_valid       (vrd_valid),
    .vout_pixel      (vout[63:48]),
    .vcoef_load      (vcoef_load),
    .coef_cmd        (coef_cmd),
    .coef_addr       (coef_addr),
    .coef_part       (coef_part),
    .coef_wdata      (coef_wdata),
    .coef_rdata      (lane_rdata[3]),
    .sheet_valid     (sheet_valid),
    .sheet_first     (sheet_first),
    .sheet_data      (sheet_data),
    .h_lpos          (h_lpos[19:15]),
    .h_phase         (h_phase[23:18]),
    .h_cpos          (h_cpos[19:15]),
    .h_csel          (h_csel[3]),
    .h_stall         (h_stall[3]),
    .slot_pixel      (slot_pixels[63:48])
  );

  scl_lane u_lane4 (
    .isp_clk         (isp_clk),
    .lane_rst        (lane_rst),
    .scan_en         (scan_en),
    .scan_in         (scan_in[9:8]),
    .scan_out        (scan_out[9:8]),
    .limit_en        (1'b0),
    .limit_overshoot (8'd0),
    .wr_valid        (wr_valid),
    .wr_pixel        (beat_data[79:64]),
    .wr_macro        (wr_macro),
    .wr_first        (wr_first),
    .wr_last         (wr_last),
    .vrd_start       (vrd_start),
    .vrd_tap         (vrd_tap),
    .vrd_valid       (vrd_valid),
    .vout_pixel      (vout[79:64]),
    .vcoef_load      (vcoef_load),
    .coef_cmd        (coef_cmd),
    .coef_addr       (coef_addr),
    .coef_part       (coef_part),
    .coef_wdata      (coef_wdata),
    .coef_rdata      (lane_rdata[4]),
    .sheet_valid     (sheet_valid),
    .sheet_first     (sheet_first),
    .sheet_data      (sheet_data),
    .h_lpos          (h_lpos[24:20]),
    .h_phase         (h_phase[29:24]),
    .h_cpos          (h_cpos[24:20]),
    .h_csel          (h_csel[4]),
    .h_stall         (h_stall[4]),
    .slot_pixel      (slot_pixels[79:64])
  );

  scl_lane u_lane5 (
    .isp_clk         (isp_clk),
    .lane_rst        (lane_rst),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:10]),
    .scan_out        (scan_out[11:10]),
    .limit_en        (1'b0),
    .limit_overshoot (8'd0),
    .wr_valid        (wr_valid),
    .wr_pixel        (beat_data[95:80]),
    .wr_macro        (wr_macro),
    .wr_first        (wr_first),
    .wr_last         (wr_last),
    .vrd_start       (vrd_start),
    .vrd_tap         (vrd_tap),
    .vrd_valid       (vrd_valid),
    .vout_pixel      (vout[95:80]),
    .vcoef_load      (vcoef_load),
    .coef_cmd        (coef_cmd),
    .coef_addr       (coef_addr),
    .coef_part       (coef_part),
    .coef_wdata      (coef_wdata),
    .coef_rdata      (lane_rdata[5]),
    .sheet_valid     (sheet_valid),
    .sheet_first     (sheet_first),
    .sheet_data      (sheet_data),
    .h_lpos          (h_lpos[29:25]),
    .h_phase         (h_phase[35:30]),
    .h_cpos          (h_cpos[29:25]),
    .h_csel          (h_csel[5]),
    .h_stall         (h_stall[5]),
    .slot_pixel      (slot_pixels[95:80])
  );

  scl_lane u_lane6 (
    .isp_clk         (isp_clk),
    .lane_rst        (lane_rst),
    .scan_en         (scan_en),
    .scan_in         (scan_in[13:12]),
    .scan_out        (scan_out[13:12]),
    .limit_en        (1'b0),
    .limit_overshoot (8'd0),
    .wr_valid        (wr_valid),
    .wr_pixel        (beat_data[111:96]),
    .wr_macro        (wr_macro),
    .wr_first        (wr_first),
    .wr_last         (wr_last),
    .vrd_start       (vrd_start),
    .vrd_tap         (vrd_tap),
    .vrd_valid       (vrd_valid),
    .vout_pixel      (vout[111:96]),
    .vcoef_load      (vcoef_load),
    .coef_cmd        (coef_cmd),
    .coef_addr       (coef_addr),
    .coef_part       (coef_part),
    .coef_wdata      (coef_wdata),
    .coef_rdata      (lane_rdata[6]),
    .sheet_valid     (sheet_valid),
    .sheet_first     (sheet_first),
    .sheet_data      (sheet_data),
    .h_lpos          (h_lpos[34:30]),
    .h_phase         (h_phase[41:36]),
    .h_cpos          (h_cpos[34:30]),
    .h_csel          (h_csel[6]),
    .h_stall         (h_stall[6]),
    .slot_pixel      (slot_pixels[111:96])
  );

  scl_lane u_lane7 (
    .isp_clk         (isp_clk),
    .lane_rst        (lane_rst),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:14]),
    .scan_out        (scan_out[15:14]),
    .limit_en        (1'b0),
    .limit_overshoot (8'd0),
    .wr_valid        (wr_valid),
    .wr_pixel        (beat_data[127:112]),
    .wr_macro        (wr_macro),
    .wr_first        (wr_first),
    .wr_last         (wr_last),
    .vrd_start       (vrd_start),
    .vrd_tap         (vrd_tap),
    .vrd_valid       (vrd_valid),
    .vout_pixel      (vout[127:112]),
    .vcoef_load      (vcoef_load),
    .coef_cmd        (coef_cmd),
    .coef_addr       (coef_addr),
    .coef_part       (coef_part),
    .coef_wdata      (coef_wdata),
    .coef_rdata      (lane_rdata[7]),
    .sheet_valid     (sheet_valid),
    .sheet_first     (sheet_first),
    .sheet_data      (sheet_data),
    .h_lpos          (h_lpos[39:35]),
    .h_phase         (h_phase[47:42]),
    .h_cpos          (h_cpos[39:35]),
    .h_csel          (h_csel[7]),
    .h_stall         (h_stall[7]),
    .slot_pixel      (slot_pixels[127:112])
  );

endmodule

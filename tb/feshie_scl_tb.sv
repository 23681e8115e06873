// Self-checking top-level testbench of feshie_scl, one run per +test=NAME.
`timescale 1ns/1ps

module feshie_scl_tb;

  // Case memory bounds
  localparam int MaxFrames = 256;
  localparam int MaxPlays  = 512;
  localparam int MaxBeats  = 1 << 20;
  localparam int MaxPairs  = 1 << 20;

  // Register addresses
  localparam logic [11:0] RegId        = 12'h000;
  localparam logic [11:0] RegStatus    = 12'h001;
  localparam logic [11:0] RegCommit    = 12'h002;
  localparam logic [11:0] RegInSize    = 12'h004;
  localparam logic [11:0] RegLimit     = 12'h00A;
  localparam logic [11:0] RegCoefSel   = 12'h010;
  localparam logic [11:0] RegCoefWdata = 12'h011;
  localparam logic [11:0] RegCoefCmd   = 12'h012;
  localparam logic [11:0] RegCoefRdata = 12'h013;
  localparam logic [31:0] IdValue      = 32'h5343_4C01;

  // STATUS bits
  localparam int StCommitPending = 0;
  localparam int StCoefBusy      = 1;
  localparam int StIspReset      = 2;
  localparam int StFrameActive   = 3;
  localparam int StCoefDropped   = 4;
  localparam int StCoefAborted   = 5;
  localparam int StFlagError     = 8;

  // Limits from the plan and the interface document
  localparam int LatencyBound  = 17;
  localparam int OverheadBound = 16;
  // The plan (section "Latency count") gives at most 13 cycles at 1:1 for any H_INIT,
  // so the unit run holds the design to that figure rather than to the general bound.
  localparam int UnityLatencyBound = 13;

  // Bench timing
  localparam real CfgHalfNs   = 5.0;
  localparam real CfgOffsetNs = 3.217;
  localparam real CfgDriveNs  = 1.0;
  // The commit rule asks for 16 cfg_clk cycles between the COMMIT ack and the sof
  // beat. We wait 20 to stay clear of the edge of that window.
  localparam real CommitMarginNs = 200.0;
  // raw_out_valid may stay low for the reset synchroniser and the two pipeline
  // cycles after isp_rst_n rises, so the strict RAW check resumes after this.
  localparam int RawSettleCycles = 8;
  localparam int StallLimit      = 20000;
  localparam int MismatchShown   = 8;
  // An H_INIT of 4.5 puts the first output's chroma anchor at column 4, beyond the
  // window that the first sheet opens, so every row starts with an advance that issues
  // nothing. No centre-aligned case reaches that.
  localparam int ShiftColumns    = 4;
  // The crop frame keeps only the first 20 of 60 columns, so every output row is
  // done long before its input line ends. Its source then holds back the last beat
  // of each line for 8 cycles, and the next output row must still wait for that
  // beat, which feeds no output of the row.
  localparam int CropColumns     = 20;
  localparam int LineEndHold     = 8;
  // The up4 run ends with four back-to-back frames that upscale the left part of a
  // line by 4 (128x12 in, 113x12 out, H_STEP 0.25, H_INIT 3.25). They take exactly
  // the throughput bound of 16 cycles a row, so a single lost cycle a row fails the
  // run. A crop a few outputs wider misses the bound on the design itself. The
  // pictures are flat, so every output equals the input whatever the phase.
  localparam int FlatFrames      = 4;
  localparam logic [31:0] FlatRegs [6] = '{32'h000C_0080, 32'h000C_0071, 32'h0000_4000,
                                           32'h0003_4000, 32'h0001_0000, 32'h0000_8000};
  localparam logic [23:0] FlatPixel = 24'h91_2E_4D;
  // The first idle gap of the gap run lasts more than 4096 cycles, so that a 13-bit
  // count in the input scheduler that failed to stop while idle would wrap and show.
  localparam int LongGapCycles   = 4500;
  // Commit race, in cfg_clk cycles from the first COMMIT to the sof beat
  localparam int FirstLeadCycles = 36;
  // Commit ahead of each isp reset, in cfg_clk cycles, and longest reset
  localparam int ResetCommitLead = 20;
  localparam int ResetLengths    = 10;
  // Frames of each frame time setting
  localparam int FrameTimeRepeats = 5;
  // Output stalls in front of the last beats of every line, and frames a group
  localparam int TailBeats       = 3;
  localparam int TailHoldMax     = 6;
  localparam int TailRepeats     = 4;
  // Idle cycles in front of a frame sent alone
  localparam int AloneIdleCycles = 40;
  // Frames of each latency setting, and how many of them go alone
  localparam int StreamRepeats   = 3;
  localparam int OneRowRepeats   = 6;
  localparam int OneRowAlone     = 3;
  // Frames a setting in chain_ends, chain_sweep, chain_latency and aimed_commands
  localparam int ChainEndRepeats     = 3;
  localparam int ChainSweepRepeats   = 2;
  localparam int ChainLatencyRepeats = 4;
  localparam int AimedRepeats        = 8;
  localparam int MaxCommands         = 1024;
  // Cycles from the call of a COEF_CMD write to its acknowledge, on average (24 to 34
  // measured), and the spread of the aim around the first sheet of the bound row
  localparam int CommandLead   = 29;
  localparam int AimSpread     = 8;
  // Plays of the command_in_frame frame, and the output lines from which its commands
  // are written
  localparam int InFramePlays     = 6;
  localparam int InFrameFirstLine = 4;
  localparam int InFrameLastLine  = 20;
  // A command inside a frame runs at one of the three line ends after it reaches the isp
  // side. The other 13 lines cover the crossing of up to eight cfg_clk cycles, the
  // COEF_SEL write and the STATUS polls, at about one output line a cfg_clk cycle.
  localparam int InFrameLines     = 16;

  // DUT ports
  logic         isp_clk       = 1'b0;
  logic         isp_rst_n     = 1'b1;
  logic         cfg_clk       = 1'b0;
  logic         cfg_rst_n     = 1'b1;
  logic         pix_in_valid  = 1'b0;
  wire          pix_in_ready;
  logic [127:0] pix_in_data   = '0;
  logic         pix_in_sof    = 1'b0;
  logic         pix_in_eol    = 1'b0;
  wire          pix_out_valid;
  logic         pix_out_ready = 1'b0;
  wire  [127:0] pix_out_data;
  wire          pix_out_sof;
  wire          pix_out_eol;
  logic         raw_in_valid  = 1'b0;
  logic [287:0] raw_in_data   = '0;
  wire          raw_out_valid;
  wire  [287:0] raw_out_data;
  logic         cfg_req       = 1'b0;
  logic         cfg_we        = 1'b0;
  logic [11:0]  cfg_addr      = '0;
  logic [31:0]  cfg_wdata     = '0;
  wire          cfg_ack;
  wire  [31:0]  cfg_rdata;
  logic         scan_en       = 1'b0;
  logic         scan_mode     = 1'b0;
  logic [18:0]  scan_in       = '0;
  wire  [18:0]  scan_out;

  feshie_scl dut (
    .isp_clk       (isp_clk),
    .isp_rst_n     (isp_rst_n),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_n),
    .pix_in_valid  (pix_in_valid),
    .pix_in_ready  (pix_in_ready),
    .pix_in_data   (pix_in_data),
    .pix_in_sof    (pix_in_sof),
    .pix_in_eol    (pix_in_eol),
    .pix_out_valid (pix_out_valid),
    .pix_out_ready (pix_out_ready),
    .pix_out_data  (pix_out_data),
    .pix_out_sof   (pix_out_sof),
    .pix_out_eol   (pix_out_eol),
    .raw_in_valid  (raw_in_valid),
    .raw_in_data   (raw_in_data),
    .raw_out_valid (raw_out_valid),
    .raw_out_data  (raw_out_data),
    .cfg_req       (cfg_req),
    .cfg_we        (cfg_we),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Run state
  string test_name = "";
  string case_root = "tests/cases";
  int    seed;
  real   period_ns   = 0.909;
  real   deadline_ns = 2.0e6;
  int    errors      = 0;
  int    mismatches  = 0;
  int    test_first_error = 0;
  int    test_first_mismatch = 0;
  bit    finished    = 1'b0;

  // Case contents. Each memory is one bit wider than its file's words and is
  // filled with that bit set, so a line never loaded still shows it.
  logic [32:0]  meta_mem [MaxFrames*9+3];
  logic [256:0] coef_mem [64];
  logic [256:0] coef_next_mem [64];
  logic [131:0] in_mem   [MaxBeats];
  logic [131:0] out_mem  [MaxBeats];
  logic [64:0]  lat_mem  [MaxPairs];

  int          frames, case_frames, total_in, total_out, total_pairs;
  int          bank_change_frame;
  logic [31:0] frame_reg [MaxFrames][6];
  int          in_width [MaxFrames], in_height [MaxFrames];
  int          out_width [MaxFrames], out_height [MaxFrames];
  int          in_bpl [MaxFrames], out_bpl [MaxFrames];
  int          n_in [MaxFrames], n_out [MaxFrames], n_lat [MaxFrames];
  int          in_start [MaxFrames], out_start [MaxFrames];
  int          sof_offset [MaxFrames];
  int          line_end_hold [MaxFrames];
  bit          frame_flag_error [MaxFrames];
  bit          case_has_flag_errors;

  // Frame order of the run, in which a frame may come more than once
  int  play_frame [MaxPlays];
  int  plays = 0;
  bit  play_released [MaxPlays];
  real play_release_time [MaxPlays];
  bit  play_sof_seen [MaxPlays];
  int  play_sof_cycle [MaxPlays];
  int  play_held [MaxPlays];
  int  play_first_error [MaxPlays];
  real play_sof_time [MaxPlays];
  // Second frame that a play may match instead, same size and input
  int  play_alternative [MaxPlays];
  bit  play_took_alternative [MaxPlays];

  // Pixel source
  bit           source_on = 1'b0;
  bit           source_holding = 1'b0;
  int           in_play = 0, in_beat = 0;
  int           source_idle = 0;
  int           source_idle_pct = 0;
  bit           gap_mode = 1'b0;
  bit           gap_check_armed = 1'b0;
  int           gap_play, gap_line, gap_need_beats;
  int           gaps_checked = 0;
  bit           resume_armed = 1'b0;
  int           resume_cycle, resume_limit;
  bit           probe_pending = 1'b0;
  logic [127:0] probe_data;
  int           probe_cycle = -1;
  // The source stops in front of this beat of this play until the play is set to -1
  int           stop_in_play = -1, stop_in_beat = -1;

  // Pixel sink
  typedef enum int {SinkAlways, SinkRandom, SinkLineEnd, SinkLineTail} sink_mode_t;
  sink_mode_t   sink_mode = SinkAlways;
  int           sink_ready_pct = 100;
  int           line_end_index = -1;
  int           line_end_wait = 0;
  bit           stop_armed = 1'b0, sink_stopped = 1'b0;
  int           stop_play, stop_beat;
  int           out_play = 0, out_beat = 0;
  bit           held_valid = 1'b0;
  logic [129:0] held_beat;
  bit           check_vs_input = 1'b0;

  // Monitor
  int  cycle = 0;
  int  in_cycle [MaxBeats];
  int  out_cycle [MaxBeats];
  int  last_in_cycle = 0;
  int  last_progress_cycle = 0;
  bit  streaming = 1'b0;
  real cfg_edge_time = 0.0;

  // RAW checker
  bit           raw_hist_valid [2];
  bit           raw_hist_known [2];
  logic [287:0] raw_hist_data [2];
  int           raw_settle = RawSettleCycles;
  bit           raw_have_last = 1'b0;
  logic [287:0] raw_last;
  int           raw_words = 0;

  // Register port model of the bench
  real         cfg_free_time = -1.0;
  int          cfg_idle_pct = 25;
  logic [31:0] reg_file [6];
  logic [31:0] loaded_set [6];
  bit          commit_pending_expected = 1'b0;
  int          commits_made = 0;
  int          frame_active_checks = 0;

  // Coefficient commands in a running stream
  int          stream_commands = 0;
  int          command_cycle [MaxCommands];
  bit          command_write [MaxCommands];
  int          aimed_commands = 0;
  int          aimed_play [MaxCommands];
  int          aimed_line [MaxCommands];
  int          aimed_index [MaxCommands];
  // Sink position at the STATUS read that last found COEF_BUSY clear
  int          idle_play, idle_beat;

  // ------------------------------------------------------------------
  // Reporting

  function automatic void report(string msg);
    errors++;
    if (errors <= 20)
      $display("ERROR @%0.3f ns: %s", $realtime, msg);
    else if (errors == 21)
      $display("ERROR: further errors are counted but not shown");
    if (errors >= 2000) begin
      $display("%0d errors, run stopped", errors);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  task automatic end_run();
    finished = 1'b1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors (%0d output mismatches)", errors, mismatches);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic fatal(string msg);
    report(msg);
    end_run();
  endtask

  function automatic int ceil8(int width);
    return (width + 7) / 8;
  endfunction

  function automatic int max2(int a, int b);
    return (a > b) ? a : b;
  endfunction

  function automatic logic [31:0] reset_reg(int index);
    case (index)
      0, 1:    return 32'h0001_0008;
      2, 4:    return 32'h0001_0000;
      default: return 32'h0000_8000;
    endcase
  endfunction

  function automatic logic [31:0] reg_mask(int index);
    return (index < 2) ? 32'h3FFF_3FFF : 32'h0007_FFFF;
  endfunction

  // Unused pixels of a line's last beat read zero
  function automatic logic [127:0] mask_last_beat(logic [127:0] data, int width, bit last);
    logic [127:0] result = data;
    if (last && width % 8 != 0)
      for (int px = width % 8; px < 8; px++)
        result[16*px +: 16] = 16'h0000;
    return result;
  endfunction

  // Number of leading output rows of frame f whose lowest tap row has arrived
  // once input line `line` is in.
  function automatic int rows_ready(int f, int line);
    longint position;
    int     bottom;
    int     row;
    for (row = 0; row < out_height[f]; row++) begin
      position = longint'(frame_reg[f][5][18:0]) + longint'(row) * longint'(frame_reg[f][4][18:0]);
      bottom = int'(position >>> 16) + 2;
      if (bottom > in_height[f] - 1)
        bottom = in_height[f] - 1;
      if (bottom > line)
        break;
    end
    return row;
  endfunction

  // ------------------------------------------------------------------
  // Clocks

  initial begin
    real high_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    if (period_ns < 0.1 || period_ns > 1000.0) begin
      $display("ERROR: bad +period_ns");
      period_ns = 0.909;
    end
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    forever begin
      #(period_ns - high_ns) isp_clk = 1'b1;
      #(high_ns) isp_clk = 1'b0;
    end
  end

  initial begin
    #(CfgOffsetNs);
    forever #(CfgHalfNs) cfg_clk = ~cfg_clk;
  end

  // ------------------------------------------------------------------
  // Case loading

  // The stall variants play the case of their plain test
  function automatic string case_folder(string name);
    if (name == "chain_ends_stall")
      return "chain_ends";
    if (name == "frame_change_stall")
      return "frame_change";
    return name;
  endfunction

  task automatic load_case();
    string dir = {case_root, "/", case_folder(test_name)};
    int    index, in_total, out_total, pair_total;

    foreach (meta_mem[i]) meta_mem[i] = {1'b1, 32'd0};
    foreach (coef_mem[i]) coef_mem[i] = {1'b1, 256'd0};
    foreach (coef_next_mem[i]) coef_next_mem[i] = {1'b1, 256'd0};
    foreach (in_mem[i])   in_mem[i]   = {4'b1000, 128'd0};
    foreach (out_mem[i])  out_mem[i]  = {4'b1000, 128'd0};
    foreach (lat_mem[i])  lat_mem[i]  = {1'b1, 64'd0};
    foreach (in_cycle[i]) in_cycle[i] = -1;
    foreach (out_cycle[i]) out_cycle[i] = -1;

    // Files
    $readmemh({dir, "/meta.hex"}, meta_mem);
    $readmemh({dir, "/coef.hex"}, coef_mem);
    $readmemh({dir, "/in.hex"}, in_mem);
    $readmemh({dir, "/out.hex"}, out_mem);
    $readmemh({dir, "/lat.hex"}, lat_mem);

    if (meta_mem[0][32]) begin
      fatal($sformatf("%s/meta.hex is missing or empty", dir));
      return;
    end
    frames = int'(meta_mem[0][31:0]);
    if (frames < 1 || frames > MaxFrames) begin
      fatal($sformatf("%s/meta.hex gives %0d frames", dir, frames));
      return;
    end
    if (meta_mem[frames*9][32] || !meta_mem[frames*9+2][32]) begin
      fatal($sformatf("%s/meta.hex does not hold exactly %0d frames", dir, frames));
      return;
    end
    foreach (coef_mem[i])
      if (coef_mem[i][256]) begin
        fatal($sformatf("%s/coef.hex has fewer than 64 words", dir));
        return;
      end

    // Second bank, from the frame in the last word of meta.hex
    bank_change_frame = -1;
    if (!meta_mem[frames*9+1][32]) begin
      bank_change_frame = int'(meta_mem[frames*9+1][31:0]);
      if (bank_change_frame < 1 || bank_change_frame >= frames) begin
        fatal($sformatf("%s/meta.hex changes the bank before frame %0d of %0d", dir, bank_change_frame, frames));
        return;
      end
      $readmemh({dir, "/coef_next.hex"}, coef_next_mem);
      foreach (coef_next_mem[i])
        if (coef_next_mem[i][256]) begin
          fatal($sformatf("%s/coef_next.hex has fewer than 64 words", dir));
          return;
        end
    end

    // Frame table
    in_total = 0;
    out_total = 0;
    pair_total = 0;
    for (int f = 0; f < frames; f++) begin
      index = 1 + 9 * f;
      for (int r = 0; r < 6; r++)
        frame_reg[f][r] = meta_mem[index + r][31:0];
      in_width[f]   = int'(frame_reg[f][0][13:0]);
      in_height[f]  = int'(frame_reg[f][0][29:16]);
      out_width[f]  = int'(frame_reg[f][1][13:0]);
      out_height[f] = int'(frame_reg[f][1][29:16]);
      in_bpl[f]     = ceil8(in_width[f]);
      out_bpl[f]    = ceil8(out_width[f]);
      n_in[f]       = int'(meta_mem[index + 6][31:0]);
      n_out[f]      = int'(meta_mem[index + 7][31:0]);
      n_lat[f]      = int'(meta_mem[index + 8][31:0]);
      in_start[f]   = in_total;
      out_start[f]  = out_total;
      in_total   += n_in[f];
      out_total  += n_out[f];
      pair_total += n_lat[f];
      if (in_width[f] < 1 || in_width[f] > 8192 || in_height[f] < 1 || in_height[f] > 8192 ||
          out_width[f] < 1 || out_width[f] > 8192 || out_height[f] < 1 || out_height[f] > 8192) begin
        fatal($sformatf("frame %0d has a size out of range", f));
        return;
      end
      if (n_out[f] != out_height[f] * out_bpl[f]) begin
        fatal($sformatf("frame %0d: meta.hex gives %0d output beats, OUT_SIZE needs %0d",
                        f, n_out[f], out_height[f] * out_bpl[f]));
        return;
      end
    end
    if (in_total >= MaxBeats || out_total >= MaxBeats || pair_total >= MaxPairs) begin
      fatal("case is larger than the bench memories");
      return;
    end
    total_in = in_total;
    total_out = out_total;
    total_pairs = pair_total;

    // Beat and pair counts
    if (total_in == 0 || in_mem[total_in-1][131] || !in_mem[total_in][131]) begin
      fatal($sformatf("%s/in.hex does not hold the %0d beats of meta.hex", dir, total_in));
      return;
    end
    if (out_mem[total_out-1][131] || !out_mem[total_out][131]) begin
      fatal($sformatf("%s/out.hex does not hold the %0d beats of meta.hex", dir, total_out));
      return;
    end
    if ((total_pairs > 0 && lat_mem[total_pairs-1][64]) || !lat_mem[total_pairs][64]) begin
      fatal($sformatf("%s/lat.hex does not hold the %0d pairs of meta.hex", dir, total_pairs));
      return;
    end
    for (int k = 0; k < total_pairs; k++)
      if (lat_mem[k][63:32] >= total_in || lat_mem[k][31:0] >= total_out) begin
        fatal($sformatf("lat.hex pair %0d points outside the beat files", k));
        return;
      end

    check_framing();
    case_frames = frames;
    $display("case %s: %0d frames, %0d input beats, %0d output beats, %0d latency pairs",
             dir, frames, total_in, total_out, total_pairs);
  endtask

  // Input pixel of a line, with the right-edge rule of the plan for columns past the
  // width. Y and C come from different columns there.
  function automatic logic [15:0] edge_pixel(int f, int line, int column);
    int          width = in_width[f];
    int          base = in_start[f] + sof_offset[f] + line * in_bpl[f];
    int          luma_column = column;
    int          chroma_column = column;
    logic [15:0] luma_pixel, chroma_pixel;

    if (column > width - 1) begin
      luma_column = width - 1;
      chroma_column = ((column - width + 1) % 2 == 0 || width == 1) ? width - 1 : width - 2;
    end
    luma_pixel = in_mem[base + luma_column / 8][16*(luma_column % 8) +: 16];
    chroma_pixel = in_mem[base + chroma_column / 8][16*(chroma_column % 8) +: 16];
    return {chroma_pixel[15:8], luma_pixel[7:0]};
  endfunction

  // Appends frame `source` of a 1:1 linear-bank case with H_INIT moved right by
  // `shift` columns (an even count) and OUT_WIDTH set to `width`. Every filter then
  // sits on phase 32, so output column j is input column j + shift, and the bench
  // forms the expected beats itself.
  task automatic add_derived_frame(input int source, input int shift, input int width,
                                   input int hold = 0);
    int           f = frames;
    int           beat;
    logic [127:0] data;

    if (shift % 2 != 0) begin
      fatal($sformatf("shift of %0d columns would swap Cb and Cr", shift));
      return;
    end
    if (frame_reg[source][2] != 32'h0001_0000 || frame_reg[source][3] != 32'h0000_8000 ||
        frame_reg[source][4] != 32'h0001_0000 || frame_reg[source][5] != 32'h0000_8000 ||
        frame_reg[source][0] != frame_reg[source][1]) begin
      fatal($sformatf("frame %0d is not a 1:1 frame with centres aligned", source));
      return;
    end
    if (width < 1 || width > out_width[source]) begin
      fatal($sformatf("derived frame of %0d columns from a frame of %0d", width, out_width[source]));
      return;
    end
    if (f >= MaxFrames || total_in + n_in[source] >= MaxBeats || total_out + n_out[source] >= MaxBeats) begin
      fatal("no room in the bench memories for a derived frame");
      return;
    end

    // Frame table
    for (int r = 0; r < 6; r++)
      frame_reg[f][r] = frame_reg[source][r];
    frame_reg[f][1][13:0] = 14'(width);
    frame_reg[f][3] = frame_reg[source][3] + (32'(shift) << 16);
    in_width[f]   = in_width[source];
    in_height[f]  = in_height[source];
    out_width[f]  = width;
    out_height[f] = out_height[source];
    in_bpl[f]     = in_bpl[source];
    out_bpl[f]    = ceil8(width);
    n_in[f]       = n_in[source];
    n_out[f]      = out_height[f] * out_bpl[f];
    n_lat[f]      = 0;
    sof_offset[f] = sof_offset[source];
    line_end_hold[f] = hold;
    frame_flag_error[f] = 1'b0;

    // Own copy of the input, so its transfer cycles stay apart from the source frame
    in_start[f] = total_in;
    for (int k = 0; k < n_in[f]; k++)
      in_mem[total_in + k] = in_mem[in_start[source] + k];
    total_in += n_in[f];

    // Expected output
    out_start[f] = total_out;
    for (int line = 0; line < out_height[f]; line++)
      for (int b = 0; b < out_bpl[f]; b++) begin
        data = '0;
        for (int px = 0; px < 8 && 8 * b + px < out_width[f]; px++)
          data[16*px +: 16] = edge_pixel(f, line, 8 * b + px + shift);
        beat = line * out_bpl[f] + b;
        out_mem[total_out + beat] = {2'b00, beat == 0, b == out_bpl[f] - 1, data};
      end
    total_out += n_out[f];
    frames++;
    $display("frame %0d is frame %0d with H_INIT 0x%05h and OUT_WIDTH %0d, line end held %0d cycles",
             f, source, frame_reg[f][3], width, hold);
  endtask

  // First `used` pixels of a beat from the flat picture: luma FlatPixel[7:0], Cr
  // FlatPixel[15:8] and Cb FlatPixel[23:16]
  function automatic logic [127:0] flat_beat(logic [127:0] filler, int used);
    logic [127:0] result = filler;
    for (int px = 0; px < used && px < 8; px++)
      result[16*px +: 16] = {(px % 2 == 0) ? FlatPixel[23:16] : FlatPixel[15:8], FlatPixel[7:0]};
    return result;
  endfunction

  // Appends a frame of the given registers with a flat picture. Every coefficient set
  // sums to 256, so each output pixel takes the luma and the chroma of its own
  // column's kind.
  task automatic add_flat_frame(input logic [31:0] regs [6]);
    int           f = frames;
    logic [127:0] data;
    int           beat;

    if (f >= MaxFrames) begin
      fatal("no room in the bench memories for a flat frame");
      return;
    end
    for (int r = 0; r < 6; r++)
      frame_reg[f][r] = regs[r];
    in_width[f]   = int'(regs[0][13:0]);
    in_height[f]  = int'(regs[0][29:16]);
    out_width[f]  = int'(regs[1][13:0]);
    out_height[f] = int'(regs[1][29:16]);
    in_bpl[f]     = ceil8(in_width[f]);
    out_bpl[f]    = ceil8(out_width[f]);
    n_in[f]       = in_height[f] * in_bpl[f];
    n_out[f]      = out_height[f] * out_bpl[f];
    n_lat[f]      = 0;
    sof_offset[f] = 0;
    line_end_hold[f] = 0;
    frame_flag_error[f] = 1'b0;
    if (total_in + n_in[f] >= MaxBeats || total_out + n_out[f] >= MaxBeats) begin
      fatal("no room in the bench memories for a flat frame");
      return;
    end

    // Input, with noise in the unused pixels of each line's last beat
    in_start[f] = total_in;
    for (int line = 0; line < in_height[f]; line++)
      for (int b = 0; b < in_bpl[f]; b++) begin
        data = flat_beat({$urandom, $urandom, $urandom, $urandom}, in_width[f] - 8 * b);
        beat = line * in_bpl[f] + b;
        in_mem[total_in + beat] = {2'b00, beat == 0, b == in_bpl[f] - 1, data};
      end
    total_in += n_in[f];

    // Expected output
    out_start[f] = total_out;
    for (int line = 0; line < out_height[f]; line++)
      for (int b = 0; b < out_bpl[f]; b++) begin
        data = flat_beat('0, out_width[f] - 8 * b);
        beat = line * out_bpl[f] + b;
        out_mem[total_out + beat] = {2'b00, beat == 0, b == out_bpl[f] - 1, data};
      end
    total_out += n_out[f];
    frames++;
  endtask

  // Walk in.hex with the framing rule of the interface document: frames are
  // counted by the configured size, and a beat outside a frame without sof is
  // dropped. This finds each frame's sof beat and its flag errors.
  task automatic check_framing();
    int  frame = -1;
    int  remaining = 0;
    int  position = 0;
    bit  sof, eol, want_eol;
    int  frame_end;

    case_has_flag_errors = 1'b0;
    for (int f = 0; f < frames; f++) begin
      frame_flag_error[f] = 1'b0;
      sof_offset[f] = -1;
      line_end_hold[f] = 0;
    end
    for (int beat = 0; beat < total_in; beat++) begin
      sof = in_mem[beat][129];
      eol = in_mem[beat][128];
      if (remaining == 0) begin
        if (!sof) begin
          if (frame >= 0) frame_flag_error[frame] = 1'b1;
          case_has_flag_errors = 1'b1;
          continue;
        end
        frame++;
        if (frame >= frames) begin
          fatal($sformatf("in.hex starts more than %0d frames", frames));
          return;
        end
        if (beat < in_start[frame] || beat >= in_start[frame] + n_in[frame]) begin
          fatal($sformatf("frame %0d starts at beat %0d, outside its own beats", frame, beat));
          return;
        end
        sof_offset[frame] = beat - in_start[frame];
        frame_end = beat + in_height[frame] * in_bpl[frame];
        if (frame_end > in_start[frame] + n_in[frame]) begin
          fatal($sformatf("frame %0d needs more input beats than meta.hex gives it", frame));
          return;
        end
        remaining = in_height[frame] * in_bpl[frame];
        position = 0;
      end else if (sof) begin
        frame_flag_error[frame] = 1'b1;
        case_has_flag_errors = 1'b1;
      end
      want_eol = (position % in_bpl[frame]) == in_bpl[frame] - 1;
      if (eol != want_eol) begin
        frame_flag_error[frame] = 1'b1;
        case_has_flag_errors = 1'b1;
      end
      position++;
      remaining--;
    end
    if (frame != frames - 1)
      fatal($sformatf("in.hex starts %0d frames, meta.hex has %0d", frame + 1, frames));
  endtask

  // ------------------------------------------------------------------
  // Pixel source, sink and RAW traffic, driven on the falling edge

  task automatic drive_source();
    int f, index;

    source_holding = 1'b0;
    if (source_idle > 0) begin
      source_idle--;
      if (source_idle == 0 && gap_check_armed)
        check_gap();
      idle_source();
      return;
    end
    if (probe_pending) begin
      pix_in_valid = 1'b1;
      pix_in_data  = probe_data;
      pix_in_sof   = 1'b0;
      pix_in_eol   = 1'b0;
      return;
    end
    if (!source_on || in_play >= plays) begin
      idle_source();
      return;
    end
    f = play_frame[in_play];
    if (in_beat == sof_offset[f] &&
        !(play_released[in_play] && $realtime >= play_release_time[in_play])) begin
      play_held[in_play]++;
      source_holding = 1'b1;
      idle_source();
      return;
    end
    if (in_play == stop_in_play && in_beat == stop_in_beat) begin
      source_holding = 1'b1;
      idle_source();
      return;
    end
    index = in_start[f] + in_beat;
    pix_in_valid = 1'b1;
    pix_in_data  = in_mem[index][127:0];
    pix_in_sof   = in_mem[index][129];
    pix_in_eol   = in_mem[index][128];
  endtask

  // Idle cycles carry noise so that a design reading data without valid shows up.
  task automatic idle_source();
    pix_in_valid = 1'b0;
    pix_in_data  = {$urandom, $urandom, $urandom, $urandom};
    pix_in_sof   = 1'($urandom);
    pix_in_eol   = 1'($urandom);
  endtask

  task automatic drive_sink();
    bit ready;
    int f, index;

    case (sink_mode)
      SinkRandom:  ready = $urandom_range(99) < sink_ready_pct;
      SinkLineEnd: begin
        ready = $urandom_range(99) < sink_ready_pct;
        if (out_play < plays) begin
          index = out_start[play_frame[out_play]] + out_beat;
          if (out_mem[index][128]) begin
            if (line_end_index != index) begin
              line_end_index = index;
              line_end_wait = $urandom_range(8, 1);
            end
            ready = (line_end_wait == 0);
            if (line_end_wait > 0)
              line_end_wait--;
          end
        end
      end
      SinkLineTail: begin
        ready = $urandom_range(99) < sink_ready_pct;
        if (out_play < plays) begin
          f = play_frame[out_play];
          index = out_start[f] + out_beat;
          if (out_beat % out_bpl[f] >= out_bpl[f] - TailBeats) begin
            if (line_end_index != index) begin
              line_end_index = index;
              line_end_wait = $urandom_range(TailHoldMax, 1);
            end
            ready = (line_end_wait == 0);
            if (line_end_wait > 0)
              line_end_wait--;
          end
        end
      end
      default:     ready = 1'b1;
    endcase
    if (stop_armed && out_play == stop_play && out_beat == stop_beat) begin
      ready = 1'b0;
      sink_stopped = 1'b1;
    end
    pix_out_ready = ready;
  endtask

  task automatic drive_raw();
    raw_in_valid = $urandom_range(99) < 60;
    for (int word = 0; word < 9; word++)
      raw_in_data[32*word +: 32] = $urandom;
  endtask

  always @(negedge isp_clk) begin
    drive_source();
    drive_sink();
    drive_raw();
  end

  // ------------------------------------------------------------------
  // Monitor, sampling at the rising edge

  task automatic monitor_input();
    int f, index, offset, line;

    if (!(pix_in_valid && pix_in_ready))
      return;
    last_progress_cycle = cycle;
    if (probe_pending) begin
      probe_pending = 1'b0;
      probe_cycle = cycle;
      return;
    end
    if (in_play >= plays) begin
      report("input beat taken while none was offered");
      return;
    end
    f = play_frame[in_play];
    index = in_start[f] + in_beat;
    in_cycle[index] = cycle;
    last_in_cycle = cycle;
    if (in_beat == sof_offset[f]) begin
      play_sof_seen[in_play] = 1'b1;
      play_sof_cycle[in_play] = cycle;
      play_sof_time[in_play] = $realtime;
    end

    offset = in_beat - sof_offset[f];
    if (gap_mode && offset >= 0 && offset < in_height[f] * in_bpl[f] &&
        offset % in_bpl[f] == in_bpl[f] - 1) begin
      line = offset / in_bpl[f];
      if (line % 3 == 1 || line == in_height[f] - 1)
        start_gap(in_play, line);
    end else if (line_end_hold[f] > 0 && offset >= 0 && offset < in_height[f] * in_bpl[f] &&
                 offset % in_bpl[f] == in_bpl[f] - 2) begin
      source_idle = line_end_hold[f];
    end else if (source_idle_pct > 0 && $urandom_range(99) < source_idle_pct) begin
      source_idle = $urandom_range(4, 1);
    end

    in_beat++;
    if (in_beat == n_in[f]) begin
      in_play++;
      in_beat = 0;
    end
  endtask

  // The gap lasts at least as long as the output rows it unblocks need at the
  // throughput bound, so an output row still missing at its end is a real wait.
  task automatic start_gap(int p, int line);
    int f = play_frame[p];
    int ready_rows = rows_ready(f, line);
    int pending_rows = ready_rows;
    int row_cycles = ceil8(max2(in_width[f], out_width[f])) + 16;

    if (out_play == p)
      pending_rows -= out_beat / out_bpl[f];
    else if (out_play < p)
      pending_rows += out_height[play_frame[out_play]];
    source_idle = max2(300 + $urandom_range(299), 100 + pending_rows * row_cycles);
    if (gaps_checked == 0 && line < in_height[f] - 1)
      source_idle = max2(source_idle, LongGapCycles + $urandom_range(299));
    gap_check_armed = 1'b1;
    gap_play = p;
    gap_line = line;
    gap_need_beats = ready_rows * out_bpl[f];
  endtask

  // Once the rows that the gap unblocked are out, the next line of the frame must
  // start within one row time of the throughput bound.
  task automatic check_gap();
    int f = play_frame[gap_play];
    gap_check_armed = 1'b0;
    gaps_checked++;
    if (out_play < gap_play || (out_play == gap_play && out_beat < gap_need_beats))
      report($sformatf("frame %0d: after input line %0d and an idle gap only %0d output beats are out, %0d can be made",
                       f, gap_line, (out_play == gap_play) ? out_beat : 0, gap_need_beats));
    if (gap_line < in_height[f] - 1) begin
      resume_armed = 1'b1;
      resume_cycle = cycle;
      resume_limit = ceil8(max2(in_width[f], out_width[f])) + 16;
    end
  endtask

  task automatic check_resume();
    if (!resume_armed)
      return;
    if (pix_in_valid && pix_in_ready) begin
      resume_armed = 1'b0;
      $display("input line %0d of frame %0d started %0d cycles after the gap",
               gap_line + 1, play_frame[gap_play], cycle - resume_cycle);
    end else if (cycle - resume_cycle > resume_limit) begin
      resume_armed = 1'b0;
      report($sformatf("frame %0d: input line %0d not started %0d cycles after the idle gap",
                       play_frame[gap_play], gap_line + 1, resume_limit));
    end
  endtask

  function automatic int output_frame(int p);
    return play_took_alternative[p] ? play_alternative[p] : play_frame[p];
  endfunction

  // The rest of the frame is then held to the set that the first beat matched, so a
  // mixture of the two sets still fails.
  task automatic pick_alternative(input int p, input logic [129:0] got);
    int           g = play_alternative[p];
    logic [129:0] first = out_mem[out_start[play_frame[p]]][129:0];
    logic [129:0] second = out_mem[out_start[g]][129:0];
    play_took_alternative[p] = (got === second) && (got !== first);
    $display("frame %0d: first output beat %s", p,
             (got === first) ? $sformatf("matches case frame %0d", play_frame[p]) :
             (got === second) ? $sformatf("matches case frame %0d", g) :
             $sformatf("matches neither case frame %0d nor %0d", play_frame[p], g));
  endtask

  function automatic string flag_note(logic [129:0] want, logic [129:0] got);
    if (got[129] === 1'b1 && want[129] !== 1'b1)
      return ", a new frame starts inside this one";
    if (want[129] === 1'b1 && got[129] !== 1'b1)
      return ", frame starts without pix_out_sof";
    if (want[128] === 1'b1 && got[128] !== 1'b1)
      return ", line ends without pix_out_eol";
    if (got[128] === 1'b1 && want[128] !== 1'b1)
      return ", pix_out_eol inside a line";
    return "";
  endfunction

  task automatic monitor_output();
    int           f, index, line, in_index;
    logic [129:0] got, want, from_input;

    // Held beat
    got = {pix_out_sof, pix_out_eol, pix_out_data};
    if (held_valid && !(pix_out_valid && got == held_beat))
      report("output beat dropped or changed while pix_out_ready was low");
    held_valid = pix_out_valid && !pix_out_ready;
    held_beat = got;
    if (!pix_out_valid)
      return;
    if (out_play >= plays) begin
      report($sformatf("extra output beat after the last expected one: sof=%0d eol=%0d %032h",
                       pix_out_sof, pix_out_eol, pix_out_data));
      return;
    end
    if (!pix_out_ready)
      return;

    // Model and, at 1:1, input
    last_progress_cycle = cycle;
    if (out_beat == 0 && play_alternative[out_play] >= 0)
      pick_alternative(out_play, got);
    f = output_frame(out_play);
    index = out_start[f] + out_beat;
    line = out_beat / out_bpl[f];
    want = out_mem[index][129:0];
    if (got !== want) begin
      mismatches++;
      if (mismatches - test_first_mismatch <= MismatchShown)
        report($sformatf("out beat %0d (frame %0d line %0d beat %0d): expected sof=%0d eol=%0d %032h, got sof=%0d eol=%0d %032h%s",
                         index, f, line, out_beat % out_bpl[f], want[129], want[128], want[127:0],
                         got[129], got[128], got[127:0], flag_note(want, got)));
      else
        errors++;
    end
    if (check_vs_input && f < case_frames) begin
      in_index = in_start[f] + sof_offset[f] + out_beat;
      from_input = {in_mem[in_index][129:128],
                    mask_last_beat(in_mem[in_index][127:0], in_width[f], out_beat % out_bpl[f] == out_bpl[f] - 1)};
      if (got !== from_input) begin
        mismatches++;
        if (mismatches - test_first_mismatch <= MismatchShown)
          report($sformatf("out beat %0d differs from input beat %0d at 1:1: expected %032h, got %032h",
                           index, in_index, from_input[127:0], got[127:0]));
        else
          errors++;
      end
    end
    out_cycle[index] = cycle;

    out_beat++;
    if (out_beat == n_out[f]) begin
      $display("frame %0d (case frame %0d) %0dx%0d -> %0dx%0d: %0d beats, %0d errors, done at cycle %0d",
               out_play, f, in_width[f], in_height[f], out_width[f], out_height[f], n_out[f],
               errors - play_first_error[out_play], cycle);
      out_play++;
      out_beat = 0;
      if (out_play < plays)
        play_first_error[out_play] = errors;
    end
  endtask

  // raw_hist_*[1] holds the input sampled two rising edges ago.
  task automatic check_raw();
    bit want_valid = raw_hist_valid[1];
    bit known = raw_hist_known[1];

    if (raw_settle > 0) begin
      raw_settle--;
      if (raw_out_valid && !(known && want_valid && raw_out_data == raw_hist_data[1]))
        report("raw_out_valid high just after reset without the matching input two cycles earlier");
    end else if (raw_out_valid != want_valid) begin
      report($sformatf("raw_out_valid is %0d, raw_in_valid two cycles earlier was %0d", raw_out_valid, want_valid));
    end else if (want_valid && raw_out_data != raw_hist_data[1]) begin
      report("raw_out_data differs from raw_in_data two cycles earlier");
    end else if (!want_valid && raw_have_last && raw_out_data != raw_last) begin
      report("raw_out_data changed while raw_out_valid was low");
    end
    if (raw_out_valid) begin
      raw_have_last = 1'b1;
      raw_last = raw_out_data;
      raw_words++;
    end
  endtask

  always @(posedge isp_clk) begin
    cycle++;
    if (!isp_rst_n) begin
      if (pix_in_ready)  report("pix_in_ready high during isp reset");
      if (pix_out_valid) report("pix_out_valid high during isp reset");
      if (raw_out_valid) report("raw_out_valid high during isp reset");
      raw_settle = RawSettleCycles;
      raw_have_last = 1'b0;
      held_valid = 1'b0;
      last_progress_cycle = cycle;
    end else begin
      check_resume();
      monitor_input();
      monitor_output();
      check_raw();
      // Holding the next sof excuses a pause only once every earlier frame is out,
      // because a frame whose input is all in must still come out whole.
      if (!streaming || sink_stopped || source_idle > 0 || (source_holding && out_play >= in_play) ||
          probe_pending || (in_play >= plays && out_play >= plays))
        last_progress_cycle = cycle;
      if (cycle - last_progress_cycle > StallLimit)
        fatal($sformatf("no pixel transfer for %0d cycles (input frame %0d beat %0d, output frame %0d beat %0d)",
                        StallLimit, in_play, in_beat, out_play, out_beat));
    end
    raw_hist_valid[1] = raw_hist_valid[0];
    raw_hist_known[1] = raw_hist_known[0];
    raw_hist_data[1]  = raw_hist_data[0];
    raw_hist_valid[0] = raw_in_valid;
    raw_hist_known[0] = isp_rst_n;
    raw_hist_data[0]  = raw_in_data;
  end

  always @(posedge cfg_clk) begin
    cfg_edge_time = $realtime;
    if (cfg_ack && !cfg_rst_n)
      report("cfg_ack high during cfg reset");
    else if (cfg_ack && !cfg_req)
      report("cfg_ack high with no request");
    if (!finished && $realtime > deadline_ns)
      fatal($sformatf("watchdog: run still going at %0.0f ns (input frame %0d beat %0d, output frame %0d beat %0d)",
                      $realtime, in_play, in_beat, out_play, out_beat));
  end

  // ------------------------------------------------------------------
  // Register port

  // Without `now`, a request follows the previous one back to back or after a
  // random idle cycle, 1 ns after a cfg_clk edge.
  task automatic cfg_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit done,
                            input int limit = 4, input bit now = 1'b0);
    int waited = 0;
    bit late = 1'b0;

    rdata = '0;
    done = 1'b0;
    if (!now && ($realtime != cfg_free_time || $urandom_range(99) < cfg_idle_pct)) begin
      @(posedge cfg_clk);
      #(CfgDriveNs);
    end
    cfg_req   = 1'b1;
    cfg_we    = write;
    cfg_addr  = addr;
    cfg_wdata = write ? wdata : $urandom;
    forever begin
      @(posedge cfg_clk);
      if (!cfg_rst_n)
        break;
      waited++;
      if (cfg_ack) begin
        rdata = cfg_rdata;
        done = 1'b1;
        break;
      end
      if (waited >= limit && !late) begin
        late = 1'b1;
        report($sformatf("no cfg_ack within %0d cycles for %s of address 0x%03h",
                         limit, write ? "a write" : "a read", addr));
      end
      if (waited >= 200)
        break;
    end
    #(CfgDriveNs);
    cfg_req   = 1'b0;
    cfg_we    = 1'($urandom);
    cfg_addr  = 12'($urandom);
    cfg_wdata = $urandom;
    cfg_free_time = $realtime;
  endtask

  task automatic cfg_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    bit          done;
    cfg_access(1'b1, addr, data, unused, done);
  endtask

  task automatic cfg_read(input logic [11:0] addr, output logic [31:0] data);
    bit done;
    cfg_access(1'b0, addr, '0, data, done);
  endtask

  task automatic cfg_expect(input logic [11:0] addr, input logic [31:0] want,
                            input logic [31:0] mask, input string what);
    logic [31:0] data;
    cfg_read(addr, data);
    if ((data & mask) != (want & mask))
      report($sformatf("%s reads 0x%08h, expected 0x%08h", what, data & mask, want & mask));
  endtask

  task automatic read_status(output logic [31:0] status);
    cfg_read(RegStatus, status);
  endtask

  task automatic expect_status(input int bit_index, input bit value, input string what);
    logic [31:0] status;
    read_status(status);
    if (status[bit_index] != value)
      report($sformatf("STATUS bit %0d is %0d %s", bit_index, status[bit_index], what));
  endtask

  task automatic cfg_cycles(input int count);
    repeat (count) @(posedge cfg_clk);
  endtask

  task automatic check_config_reset(input string when);
    cfg_expect(RegId, IdValue, '1, {"ID ", when});
    for (int r = 0; r < 6; r++)
      cfg_expect(RegInSize + 12'(r), reset_reg(r), reg_mask(r),
                 $sformatf("register 0x%03h %s", RegInSize + 12'(r), when));
    cfg_expect(RegLimit, '0, '1, {"LIMIT ", when});
  endtask

  task automatic check_reset_values(input string when);
    logic [31:0] status;
    check_config_reset(when);
    cfg_expect(RegCoefSel, '0, 32'h0000_073F, {"COEF_SEL ", when});
    cfg_expect(RegCoefWdata, '0, '1, {"COEF_WDATA ", when});
    cfg_expect(RegCoefRdata, '0, '1, {"COEF_RDATA ", when});
    read_status(status);
    if (status[StCommitPending] || status[StCoefBusy] || status[StCoefDropped] || status[StCoefAborted])
      report($sformatf("STATUS 0x%03h %s, expected no commit or coefficient state", status, when));
    for (int r = 0; r < 6; r++)
      reg_file[r] = reset_reg(r);
    commit_pending_expected = 1'b0;
  endtask

  // ------------------------------------------------------------------
  // Coefficients

  task automatic coef_select(input int phase, input int part);
    cfg_write(RegCoefSel, {21'd0, 3'(part), 2'd0, 6'(phase)});
  endtask

  function automatic logic [31:0] bank_part(int phase, int part);
    return coef_mem[phase][32*part +: 32];
  endfunction

  task automatic wait_coef_idle(output logic [31:0] status, input int max_reads = 2000);
    int reads = 0;
    do begin
      read_status(status);
      reads++;
    end while (status[StCoefBusy] && reads < max_reads);
    idle_play = out_play;
    idle_beat = out_beat;
    if (status[StCoefBusy])
      report($sformatf("COEF_BUSY still set after %0d STATUS reads", reads));
  endtask

  // COEF_SEL and COEF_WDATA of the next part are written while the previous
  // command is still busy, since a command takes them when COEF_CMD is written.
  task automatic load_bank();
    logic [31:0] status;
    cfg_idle_pct = 0;
    for (int phase = 0; phase < 64; phase++) begin
      for (int part = 0; part < 8; part++) begin
        coef_select(phase, part);
        cfg_write(RegCoefWdata, bank_part(phase, part));
        wait_coef_idle(status);
        if (status[StCoefDropped] || status[StCoefAborted])
          report($sformatf("STATUS 0x%03h while loading the bank", status));
        cfg_write(RegCoefCmd, 32'd1);
      end
    end
    wait_coef_idle(status);
    if (status[StCoefDropped] || status[StCoefAborted])
      report($sformatf("STATUS 0x%03h after loading the bank", status));
    cfg_idle_pct = 25;
  endtask

  task automatic read_coef_part(input int phase, input int part, output logic [31:0] data);
    logic [31:0] status;
    coef_select(phase, part);
    cfg_write(RegCoefCmd, 32'd2);
    wait_coef_idle(status);
    cfg_read(RegCoefRdata, data);
  endtask

  task automatic check_bank_sample(input int count, input string when);
    logic [31:0] data;
    int          phase, part;
    for (int k = 0; k < count; k++) begin
      phase = $urandom_range(63);
      part = (k == 0) ? 7 : $urandom_range(7);
      read_coef_part(phase, part, data);
      if (data != bank_part(phase, part))
        report($sformatf("coefficient phase %0d part %0d reads 0x%08h %s, expected 0x%08h",
                         phase, part, data, when, bank_part(phase, part)));
    end
  endtask

  // ------------------------------------------------------------------
  // Frames and commits

  task automatic write_frame_regs(input int f, input bit all);
    for (int r = 0; r < 6; r++)
      if (all || reg_file[r] != frame_reg[f][r]) begin
        cfg_write(RegInSize + 12'(r), frame_reg[f][r]);
        reg_file[r] = frame_reg[f][r];
      end
  endtask

  task automatic readback_frame_regs(input int f);
    for (int r = 0; r < 6; r++)
      cfg_expect(RegInSize + 12'(r), frame_reg[f][r], reg_mask(r),
                 $sformatf("register 0x%03h of frame %0d", RegInSize + 12'(r), f));
  endtask

  // Previous frame started, its commit loaded
  task automatic wait_previous_load(input int p);
    logic [31:0] status;
    int          reads = 0;
    while (!play_sof_seen[p-1])
      @(posedge cfg_clk);
    if (commit_pending_expected) begin
      do begin
        read_status(status);
        reads++;
      end while (status[StCommitPending] && reads < 20);
      if (status[StCommitPending])
        report($sformatf("COMMIT_PENDING still set %0d reads after frame %0d started", reads, play_frame[p-1]));
    end
    commit_pending_expected = 1'b0;
  endtask

  task automatic note_commit(input int p);
    int f = play_frame[p];
    for (int r = 0; r < 6; r++)
      loaded_set[r] = frame_reg[f][r];
    commit_pending_expected = 1'b1;
    commits_made++;
    play_release_time[p] = $realtime + CommitMarginNs;
  endtask

  // A commit is skipped when the frame runs on the set the isp side already holds.
  task automatic commit_play(input int p, input bit force_commit, input bit release_now = 1'b1);
    int f = play_frame[p];
    bit need = force_commit;
    for (int r = 0; r < 6; r++)
      if (loaded_set[r] != frame_reg[f][r])
        need = 1'b1;
    play_release_time[p] = $realtime;
    if (need) begin
      write_frame_regs(f, 1'b0);
      cfg_write(RegCommit, 32'd1);
      note_commit(p);
      expect_status(StCommitPending, 1'b1, $sformatf("after the commit of frame %0d", f));
    end
    if (release_now)
      play_released[p] = 1'b1;
  endtask

  task automatic run_commits(input int first, input int last, input bit force_commit);
    for (int p = first; p < last; p++) begin
      if (p > 0)
        wait_previous_load(p);
      commit_play(p, force_commit);
    end
  endtask

  task automatic natural_plays();
    plays = frames;
    for (int f = 0; f < frames; f++)
      play_frame[f] = f;
  endtask

  task automatic start_streaming();
    for (int p = 0; p < plays; p++) begin
      play_released[p] = 1'b0;
      play_sof_seen[p] = 1'b0;
      play_held[p] = 0;
    end
    foreach (play_alternative[p]) begin
      play_alternative[p] = -1;
      play_took_alternative[p] = 1'b0;
    end
    play_first_error[0] = errors;
    in_play = 0;
    in_beat = 0;
    out_play = 0;
    out_beat = 0;
    last_progress_cycle = cycle;
    streaming = 1'b1;
    source_on = 1'b1;
  endtask

  task automatic wait_streams_done();
    while (!(in_play >= plays && out_play >= plays))
      @(posedge cfg_clk);
  endtask

  task automatic arm_stop(input int p, input int beat);
    stop_play = p;
    stop_beat = beat;
    sink_stopped = 1'b0;
    stop_armed = 1'b1;
  endtask

  // Mid-line of the second output row, or of the only one
  function automatic int mid_line_beat(int f);
    return ((out_height[f] > 1) ? out_bpl[f] : 0) + out_bpl[f] / 2;
  endfunction

  // Returns once the sink has held the stop point for a while, so the
  // pipeline behind it has filled and stalled.
  task automatic wait_stopped();
    while (!sink_stopped)
      @(posedge cfg_clk);
    cfg_cycles(8);
  endtask

  task automatic release_stop();
    stop_armed = 1'b0;
    sink_stopped = 1'b0;
  endtask

  // FRAME_ACTIVE must read 1 while the source is stuck inside a frame.
  task automatic check_frame_active();
    logic [31:0] status;
    int          last_before = last_in_cycle;
    int          f;
    bit          in_frame;
    if (in_play >= plays || probe_pending)
      return;
    f = play_frame[in_play];
    in_frame = in_beat > sof_offset[f] && in_beat < sof_offset[f] + in_height[f] * in_bpl[f];
    if (!in_frame || cycle - last_in_cycle < 60)
      return;
    read_status(status);
    if (last_in_cycle == last_before) begin
      frame_active_checks++;
      if (!status[StFrameActive])
        report($sformatf("FRAME_ACTIVE low while the input is stalled inside frame %0d", f));
    end
  endtask

  // ------------------------------------------------------------------
  // Reset and run end

  task automatic power_on_reset();
    logic [31:0] status;
    #(0.2);
    isp_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (20) @(posedge isp_clk);
    cfg_cycles(4);
    #(2.6);
    cfg_rst_n = 1'b1;
    @(posedge isp_clk);
    #(period_ns * 0.4);
    isp_rst_n = 1'b1;
    cfg_cycles(8);
    for (int r = 0; r < 6; r++)
      loaded_set[r] = reset_reg(r);
    check_reset_values("after reset");
    read_status(status);
    if (status[StIspReset] || status[StFrameActive] || status[StFlagError])
      report($sformatf("STATUS 0x%03h after reset", status));
  endtask

  task automatic finish_run(input bit flag_error_expected);
    logic [31:0] status;
    int          worst_latency, worst_overhead;

    // Drain and final state
    release_stop();
    sink_mode = SinkAlways;
    repeat (300) @(posedge isp_clk);
    read_status(status);
    if (status[StCommitPending] || status[StCoefBusy] || status[StIspReset] || status[StFrameActive] ||
        status[StFlagError] != flag_error_expected)
      report($sformatf("STATUS 0x%03h at the end of the run", status));
    check_bank_sample(2, "at the end of the run");
    if (raw_words == 0)
      report("no RAW word came out, so the pass-through went unchecked");
    $display("%0d commits, %0d RAW words, %0d FRAME_ACTIVE checks", commits_made, raw_words, frame_active_checks);

    // Latency and throughput
    if (test_name == "unit") begin
      check_latency(UnityLatencyBound, worst_latency);
      $display("worst latency %0d cycles over %0d pairs, 1:1 bound %0d", worst_latency, total_pairs,
               UnityLatencyBound);
    end
    if (test_name == "gap" || test_name == "workload") begin
      check_latency(LatencyBound, worst_latency);
      $display("worst latency %0d cycles over %0d pairs", worst_latency, total_pairs);
    end
    if (test_name == "stream_latency" || test_name == "one_row") begin
      check_frame_latency(LatencyBound, worst_latency);
      $display("worst latency %0d cycles over %0d pairs", worst_latency, total_pairs);
    end
    if (test_name == "chain_ends")
      show_line_turns();
    if (test_name == "chain_ends" || test_name == "chain_sweep" || test_name == "chain_latency" ||
        test_name == "frame_change" || test_name == "aimed_commands") begin
      check_frame_latency(LatencyBound, worst_latency, 1'b1);
      $display("worst latency %0d cycles over %0d pairs, last sheets past the edge aside", worst_latency,
               total_pairs);
    end
    if (test_name == "gap") begin
      $display("%0d idle gaps checked", gaps_checked);
      if (gaps_checked == 0)
        report("no idle gap was made");
    end
    if (test_name == "up4") begin
      measure_overhead(case_frames, FlatFrames - 1, worst_overhead);
      $display("row overhead %0d cycles in the flat frames", worst_overhead);
      if (worst_overhead > OverheadBound)
        report($sformatf("row overhead %0d cycles in the flat frames, bound %0d", worst_overhead, OverheadBound));
    end
    if (test_name == "workload") begin
      measure_overhead(1, plays - 2, worst_overhead);
      $display("FIGURE row_overhead_cycles %0d", worst_overhead);
      $display("FIGURE latency_cycles %0d", worst_latency);
      if (worst_overhead > OverheadBound)
        report($sformatf("row overhead %0d cycles, bound %0d", worst_overhead, OverheadBound));
      if (worst_latency > LatencyBound)
        report($sformatf("latency %0d cycles, bound %0d", worst_latency, LatencyBound));
    end
    $display("test %s: %0d errors", test_name, errors - test_first_error);
  endtask

  task automatic check_latency(input int limit, output int worst);
    int input_index, output_index, latency, shown = 0;
    worst = -1;
    if (total_pairs == 0)
      report("lat.hex holds no latency pair");
    for (int k = 0; k < total_pairs; k++) begin
      input_index = int'(lat_mem[k][63:32]);
      output_index = int'(lat_mem[k][31:0]);
      if (in_cycle[input_index] < 0 || out_cycle[output_index] < 0) begin
        report($sformatf("latency pair %0d: beat not transferred", k));
        continue;
      end
      latency = out_cycle[output_index] - in_cycle[input_index];
      worst = max2(worst, latency);
      if (latency > limit || latency < 1) begin
        if (shown < 5)
          report($sformatf("input beat %0d to output beat %0d took %0d cycles, bound %0d",
                           input_index, output_index, latency, limit));
        else
          errors++;
        shown++;
      end
    end
  endtask

  // Nearest coefficient command to an input beat, in cycles from its transfer
  function automatic string command_note(int transfer_cycle);
    int    nearest = 1 << 30;
    int    distance;
    string kind, side;
    for (int c = 0; c < stream_commands && c < MaxCommands; c++) begin
      distance = command_cycle[c] - transfer_cycle;
      if ((distance < 0 ? -distance : distance) < (nearest < 0 ? -nearest : nearest)) begin
        nearest = distance;
        kind = command_write[c] ? "write" : "read";
      end
    end
    if (stream_commands == 0)
      return "";
    side = (nearest < 0) ? "before" : "after";
    return $sformatf(", nearest coefficient command (%s) acknowledged %0d cycles %s the input beat",
                     kind, (nearest < 0) ? -nearest : nearest, side);
  endfunction

  // Last output of a row lies past the input's right edge
  function automatic bit outputs_past_edge(int f);
    longint last = longint'(frame_reg[f][3][18:0]) +
                   longint'(out_width[f] - 1) * longint'(frame_reg[f][2][18:0]);
    return (last >>> 16) > longint'(in_width[f] - 1);
  endfunction

  // Worst latency of each frame, with the sheet and the output beat that gave it. With
  // `edge_exempt`, the last sheet of a line in a frame whose outputs run past the right
  // edge is shown but not held to the bound. That sheet completes every output past the
  // edge, and the bound does not cover such settings.
  task automatic check_frame_latency(input int limit, output int worst, input bit edge_exempt = 1'b0);
    int first_pair = 0;
    int input_index, output_index, latency, frame_worst, worst_in, worst_out, sheet, beat;
    int edge_worst;

    worst = -1;
    if (total_pairs == 0)
      report("lat.hex holds no latency pair");
    for (int f = 0; f < frames; f++) begin
      frame_worst = -1;
      edge_worst = -1;
      for (int k = first_pair; k < first_pair + n_lat[f]; k++) begin
        input_index = int'(lat_mem[k][63:32]);
        output_index = int'(lat_mem[k][31:0]);
        if (in_cycle[input_index] < 0 || out_cycle[output_index] < 0) begin
          report($sformatf("frame %0d latency pair %0d: beat not transferred", f, k));
          continue;
        end
        latency = out_cycle[output_index] - in_cycle[input_index];
        sheet = input_index - in_start[f] - sof_offset[f];
        if (edge_exempt && outputs_past_edge(f) && sheet % in_bpl[f] == in_bpl[f] - 1) begin
          edge_worst = max2(edge_worst, latency);
          continue;
        end
        if (latency > frame_worst) begin
          frame_worst = latency;
          worst_in = input_index;
          worst_out = output_index;
        end
      end
      first_pair += n_lat[f];
      if (edge_worst >= 0)
        $display("frame %0d %0dx%0d -> %0dx%0d: last sheets of the lines, outputs past the edge, %0d cycles",
                 f, in_width[f], in_height[f], out_width[f], out_height[f], edge_worst);
      if (frame_worst < 0)
        continue;
      worst = max2(worst, frame_worst);
      sheet = worst_in - in_start[f] - sof_offset[f];
      beat = worst_out - out_start[f];
      $display("frame %0d %0dx%0d -> %0dx%0d: worst latency %0d cycles, input line %0d sheet %0d to output line %0d beat %0d",
               f, in_width[f], in_height[f], out_width[f], out_height[f], frame_worst,
               sheet / in_bpl[f], sheet % in_bpl[f], beat / out_bpl[f], beat % out_bpl[f]);
      if (frame_worst > limit)
        report($sformatf("frame %0d %0dx%0d -> %0dx%0d: input line %0d sheet %0d to output line %0d beat %0d took %0d cycles, bound %0d%s",
                         f, in_width[f], in_height[f], out_width[f], out_height[f],
                         sheet / in_bpl[f], sheet % in_bpl[f], beat / out_bpl[f], beat % out_bpl[f],
                         frame_worst, limit, command_note(in_cycle[worst_in])));
    end
  endtask

  // Cycles from the last beat of an output line to the first beat of the next
  task automatic show_line_turns();
    int first, turn, shortest, longest;
    for (int f = 0; f < frames; f++) begin
      shortest = 1 << 30;
      longest = -1;
      for (int line = 1; line < out_height[f]; line++) begin
        first = out_start[f] + line * out_bpl[f];
        if (out_cycle[first] < 0 || out_cycle[first - 1] < 0)
          continue;
        turn = out_cycle[first] - out_cycle[first - 1];
        shortest = (turn < shortest) ? turn : shortest;
        longest = max2(longest, turn);
      end
      if (longest >= 0)
        $display("frame %0d %0dx%0d -> %0dx%0d: output lines follow %0d to %0d cycles after the line before",
                 f, in_width[f], in_height[f], out_width[f], out_height[f], shortest, longest);
    end
  endtask

  // Frame period between accepted sof beats, over the plays from `first` on. A
  // period in which the bench held back the next sof for its commit is left out, and
  // fewer than `expected` periods fail the run.
  task automatic measure_overhead(input int first, input int expected, output int worst);
    int f, period, rows, beats, overhead, measured = 0;
    worst = -1;
    for (int p = first; p + 1 < plays; p++) begin
      if (!play_sof_seen[p] || !play_sof_seen[p+1]) begin
        report($sformatf("no sof beat seen for frame period %0d", p));
        continue;
      end
      if (play_held[p+1] > 0)
        continue;
      f = play_frame[p];
      rows = max2(in_height[f], out_height[f]);
      beats = ceil8(max2(in_width[f], out_width[f]));
      period = play_sof_cycle[p+1] - play_sof_cycle[p];
      overhead = (period + rows - 1) / rows - beats;
      worst = max2(worst, overhead);
      measured++;
    end
    $display("row overhead measured over %0d frames", measured);
    if (measured < expected || measured == 0)
      report($sformatf("row overhead measured over %0d frame periods, expected %0d", measured, expected));
  endtask

  // ------------------------------------------------------------------
  // Runs

  task automatic run_standard(input bit force_commit);
    natural_plays();
    start_streaming();
    run_commits(0, plays, force_commit);
    wait_streams_done();
  endtask

  // Register writes for frame p+1 go in while the commit of frame p waits for
  // its sof, and odd frames first commit a decoy set that the real one replaces.
  task automatic run_commit();
    int          f, decoy;
    logic [11:0] unlisted [6] = '{12'h003, 12'h00B, 12'h00F, 12'h014, 12'h100, 12'hFFF};

    cfg_write(RegCommit, 32'd0);
    expect_status(StCommitPending, 1'b0, "after writing 0 to COMMIT");
    cfg_write(RegLimit, 32'h0000_FF01);
    cfg_expect(RegLimit, '0, '1, "LIMIT after a write");
    cfg_write(RegId, '1);
    cfg_expect(RegId, IdValue, '1, "ID after a write");
    foreach (unlisted[k]) begin
      cfg_write(unlisted[k], '1);
      cfg_expect(unlisted[k], '0, '1, $sformatf("unlisted address 0x%03h", unlisted[k]));
    end
    check_config_reset("before the first frame");

    natural_plays();
    start_streaming();
    write_frame_regs(play_frame[0], 1'b1);
    for (int p = 0; p < plays; p++) begin
      f = play_frame[p];
      if (p > 0)
        wait_previous_load(p);
      readback_frame_regs(f);
      if (p % 2 == 1) begin
        cfg_write(RegCommit, 32'd1);
        decoy = (f + 1) % frames;
        for (int r = 0; r < 6; r++) begin
          reg_file[r] = frame_reg[decoy][r] ^ ((r == 3) ? 32'h100 : 32'h0);
          cfg_write(RegInSize + 12'(r), reg_file[r]);
        end
        cfg_write(RegCommit, 32'd1);
        write_frame_regs(f, 1'b0);
      end
      cfg_write(RegCommit, 32'd1);
      note_commit(p);
      expect_status(StCommitPending, 1'b1, $sformatf("after the commit of frame %0d", f));
      play_released[p] = 1'b1;
      if (p + 1 < plays) begin
        write_frame_regs(play_frame[p+1], 1'b1);
        readback_frame_regs(play_frame[p+1]);
      end
    end
    wait_streams_done();
  endtask

  // Reads a coefficient while the output is stopped mid-line: the command must
  // wait, a second command is dropped, and both resolve once the sink runs.
  task automatic coef_read_while_stopped(input int p);
    logic [31:0] status, data, original;
    int          phase = $urandom_range(63);
    int          part = $urandom_range(6);

    wait_stopped();
    $display("output stopped in frame %0d at beat %0d", play_frame[p], stop_beat);
    coef_select(phase, part);
    cfg_write(RegCoefCmd, 32'd2);
    expect_status(StCoefBusy, 1'b1, "with the output stopped mid-line, expected the read to wait");

    original = bank_part(phase, 7);
    coef_select(phase, 7);
    cfg_write(RegCoefWdata, original ^ 32'hFC00_0000);
    cfg_write(RegCoefCmd, 32'd1);
    read_status(status);
    if (!status[StCoefBusy] || !status[StCoefDropped])
      report($sformatf("STATUS 0x%03h after a COEF_CMD during COEF_BUSY, expected busy and dropped", status));

    // Port keeps answering
    repeat (4) begin
      cfg_cycles(5);
      cfg_expect(RegId, IdValue, '1, "ID while the output is stopped");
      expect_status(StCoefBusy, 1'b1, "while the output is stopped");
      check_frame_active();
    end

    // Sink runs again
    release_stop();
    wait_coef_idle(status);
    if (!status[StCoefDropped])
      report("COEF_DROPPED cleared before the next accepted command");
    cfg_read(RegCoefRdata, data);
    if (data != bank_part(phase, part))
      report($sformatf("coefficient read while stopped gave 0x%08h, expected 0x%08h", data, bank_part(phase, part)));
    read_coef_part(phase, 7, data);
    if (data != original)
      report($sformatf("the dropped coefficient write changed phase %0d part 7 to 0x%08h", phase, data));
    expect_status(StCoefDropped, 1'b0, "after the next accepted command");
  endtask

  // Every frame commits, so FLAG_ERROR at each frame end tells that frame's own
  // flags. The next sof is held until STATUS has been read.
  task automatic run_flags();
    int stop_p = 0;
    int best = -1;
    int score, f;

    // Stop in the longest output line, so the horizontal side is well inside it
    natural_plays();
    for (int p = 0; p < plays; p++) begin
      f = play_frame[p];
      score = out_bpl[f] * ((out_height[f] > 1) ? 4 : 1);
      if (score > best) begin
        best = score;
        stop_p = p;
      end
    end

    start_streaming();
    for (int p = 0; p <= plays; p++) begin
      if (p > 0) begin
        while (!play_sof_seen[p-1])
          @(posedge cfg_clk);
        if (p - 1 == stop_p)
          coef_read_while_stopped(stop_p);
        if (p < plays)
          while (!(in_play > p || (in_play == p && in_beat >= sof_offset[play_frame[p]])))
            @(posedge cfg_clk);
        else
          while (in_play < plays)
            @(posedge cfg_clk);
        cfg_cycles(6);
        expect_status(StFlagError, frame_flag_error[play_frame[p-1]],
                      $sformatf("at the end of frame %0d", play_frame[p-1]));
      end
      if (p < plays) begin
        if (p > 0)
          wait_previous_load(p);
        if (p == stop_p)
          arm_stop(p, mid_line_beat(play_frame[p]));
        commit_play(p, 1'b1);
      end
    end
    wait_streams_done();
  endtask

  task automatic cfg_reset_pulse();
    logic [31:0] data;
    bit          done;
    cfg_rst_n = 1'b0;
    #(0.05);
    if (cfg_ack)
      report("cfg_ack high right after cfg_rst_n fell");
    cfg_cycles(3);
    #(CfgDriveNs);
    cfg_rst_n = 1'b1;
    cfg_access(1'b0, RegId, '0, data, done, 6, 1'b1);
    if (!done || data != IdValue)
      report($sformatf("ID read in the first cycle after cfg reset gave 0x%08h", data));
    check_reset_values("after cfg reset");
  endtask

  task automatic isp_reset_in_frame(input int lost, input int resume);
    logic [31:0] status;
    int          f = play_frame[lost];
    int          reads = 0;
    int          phase = $urandom_range(63);
    int          part = $urandom_range(7);
    int          wait_cycles = 0;
    int          release_cycle;

    // Mid-frame, with output moving
    while (!(in_play > lost || (in_play == lost && in_beat >= sof_offset[f] + (n_in[f] - sof_offset[f]) / 2)))
      @(posedge isp_clk);
    while (!pix_out_valid && wait_cycles < 2000) begin
      @(posedge isp_clk);
      wait_cycles++;
    end
    #(period_ns * 0.3);
    isp_rst_n = 1'b0;
    #(0.02);
    if (pix_in_ready || pix_out_valid || raw_out_valid)
      report("pix_in_ready, pix_out_valid or raw_out_valid still high right after isp_rst_n fell");
    $display("isp reset in frame %0d at input beat %0d, output frame %0d beat %0d",
             f, in_beat, out_play, out_beat);

    // Register port during the reset
    do begin
      read_status(status);
      reads++;
    end while (!status[StIspReset] && reads < 10);
    if (!status[StIspReset])
      report("STATUS.ISP_RESET not seen during isp reset");
    cfg_expect(RegId, IdValue, '1, "ID during isp reset");

    // The word keeps its value either way, because an aborted write may still land whole.
    coef_select(phase, part);
    cfg_write(RegCoefWdata, bank_part(phase, part));
    cfg_write(RegCoefCmd, 32'd1);
    wait_coef_idle(status, 4);
    if (!status[StCoefAborted])
      report($sformatf("STATUS 0x%03h after a coefficient command during isp reset, expected COEF_ABORTED", status));

    // Restart at the replayed frame, committed during the reset
    in_play = resume;
    in_beat = 0;
    out_play = resume;
    out_beat = 0;
    play_first_error[resume] = errors;
    source_idle = 0;
    gap_check_armed = 1'b0;
    probe_data = {$urandom, $urandom, $urandom, $urandom};
    probe_pending = 1'b1;
    for (int r = 0; r < 6; r++)
      loaded_set[r] = reset_reg(r);
    commit_play(resume, 1'b1, 1'b0);
    cfg_cycles(20);

    // The stray beat is offered from the first cycle after the release.
    @(posedge isp_clk);
    #(period_ns * 0.6);
    isp_rst_n = 1'b1;
    release_cycle = cycle;
    while (probe_pending && cycle - release_cycle < 500)
      @(posedge isp_clk);
    if (probe_pending)
      report("a beat without sof was not taken after the isp reset");
    else
      $display("stray beat taken %0d cycles after the isp reset", probe_cycle - release_cycle);
    cfg_cycles(6);
    read_status(status);
    if (status[StIspReset] || status[StFrameActive] || !status[StFlagError] || !status[StCommitPending] ||
        !status[StCoefAborted])
      report($sformatf("STATUS 0x%03h after the stray beat, expected FLAG_ERROR, COMMIT_PENDING and COEF_ABORTED only",
                       status));
    play_released[resume] = 1'b1;
  endtask

  // The coefficient write waits because the output is stopped mid-line, so the
  // cfg reset must withdraw it. Only the unused bits differ, so a phantom write
  // would not disturb the frames.
  task automatic cfg_reset_during_coef(input int p);
    logic [31:0] status, data, original;
    int          f = play_frame[p];
    int          phase = $urandom_range(63);

    wait_stopped();
    original = bank_part(phase, 7);
    coef_select(phase, 7);
    cfg_write(RegCoefWdata, original ^ 32'hFC00_0000);
    cfg_write(RegCoefCmd, 32'd1);
    read_status(status);
    if (!status[StCoefBusy] || status[StCoefAborted])
      report($sformatf("STATUS 0x%03h with a coefficient write waiting, expected busy and not aborted", status));
    @(posedge cfg_clk);
    #(3.3);
    cfg_reset_pulse();
    // Two line ends later, read the word back
    release_stop();
    while (!(out_play > p || out_beat >= stop_beat + 2 * out_bpl[f]))
      @(posedge cfg_clk);
    read_coef_part(phase, 7, data);
    if (data != original)
      report($sformatf("coefficient write withdrawn by cfg reset still landed: phase %0d part 7 reads 0x%08h", phase, data));
  endtask

  task automatic cfg_reset_during_commit(input int p);
    logic [31:0] unused;
    bit          done;

    wait_previous_load(p);
    write_frame_regs(play_frame[p], 1'b1);
    @(posedge cfg_clk);
    #(CfgDriveNs);
    fork
      cfg_access(1'b1, RegCommit, 32'd1, unused, done, 4, 1'b1);
      begin
        #(2.3);
        cfg_reset_pulse();
      end
    join
    if (done)
      report("COMMIT acknowledged although cfg reset fell before the next edge");
    commit_play(p, 1'b0);
  endtask

  // Play order: the frame hit by the isp reset is played again in full after it.
  task automatic run_resets();
    int lost = (frames > 1) ? 1 : 0;
    int resume;

    plays = 0;
    for (int f = 0; f <= lost; f++)
      play_frame[plays++] = f;
    resume = plays;
    for (int f = lost; f < frames; f++)
      play_frame[plays++] = f;
    if (plays < resume + 2)
      play_frame[plays++] = 0;

    start_streaming();
    run_commits(0, lost + 1, 1'b0);
    isp_reset_in_frame(lost, resume);
    arm_stop(resume, mid_line_beat(play_frame[resume]));
    cfg_reset_during_coef(resume);
    cfg_reset_during_commit(resume + 1);
    run_commits(resume + 2, plays, 1'b0);
    wait_streams_done();
  endtask

  // An isp reset returns the loaded set to the reset values (interface, "Resets"). Frame
  // 0 runs on its own committed set and goes out whole, the block is reset between
  // frames, and the frames after it run with no commit, so they must take the reset
  // values (8x1 to 8x1, 1:1) and not the set committed last.
  task automatic run_reset_set();
    logic [31:0] status;

    natural_plays();
    for (int f = 1; f < frames; f++)
      for (int r = 0; r < 6; r++)
        if (frame_reg[f][r] != reset_reg(r)) begin
          fatal($sformatf("reset_set frame %0d does not have the reset values", f));
          return;
        end
    if (frames < 3 || frame_reg[0][0] == reset_reg(0)) begin
      fatal("reset_set needs a first frame of another size and at least two after it");
      return;
    end

    start_streaming();
    commit_play(0, 1'b1);
    wait_previous_load(1);
    wait_play_out(0);
    repeat (20) @(posedge isp_clk);
    #(period_ns * 0.3);
    isp_rst_n = 1'b0;
    repeat (8) @(posedge isp_clk);
    #(period_ns * 0.6);
    isp_rst_n = 1'b1;
    cfg_cycles(8);
    read_status(status);
    if (status[StCommitPending] || status[StIspReset] || status[StFrameActive])
      report($sformatf("STATUS 0x%03h after the isp reset, expected none of COMMIT_PENDING, ISP_RESET and FRAME_ACTIVE",
                       status));
    for (int r = 0; r < 6; r++)
      loaded_set[r] = reset_reg(r);
    for (int p = 1; p < plays; p++)
      commit_play(p, 1'b0);
    if (commits_made != 1)
      report($sformatf("%0d commits in reset_set, expected only frame 0's", commits_made));
    wait_streams_done();
  endtask

  // A sof beat inside a frame loads nothing, also while a commit waits (interface,
  // "Commit"). The source stops in front of frame 0's stray sof beat until 20 cfg_clk
  // cycles after the commit of frame 1's set, of another size and vertical step, was
  // acknowledged, then sends the rest of frame 0, which must come out on its own set.
  // COMMIT_PENDING and FLAG_ERROR must be set after the stray beat, and frame 1 must
  // come out on its own set, which it loads at its own sof.
  task automatic run_sof_in_frame();
    logic [31:0] status;
    int          f, stray = -1;

    natural_plays();
    if (plays != 2) begin
      fatal($sformatf("sof_in_frame needs two frames, the case has %0d", plays));
      return;
    end
    f = play_frame[0];
    for (int b = sof_offset[f] + 1; b < sof_offset[f] + in_height[f] * in_bpl[f]; b++)
      if (in_mem[in_start[f] + b][129]) begin
        stray = b;
        break;
      end
    if (stray < 0) begin
      fatal("frame 0 of sof_in_frame has no sof beat inside it");
      return;
    end
    stop_in_play = 0;
    stop_in_beat = stray;

    start_streaming();
    commit_play(0, 1'b1);
    wait_previous_load(1);
    commit_play(1, 1'b1, 1'b0);
    while ($realtime < play_release_time[1] || !(in_play == 0 && in_beat == stray))
      @(posedge cfg_clk);
    read_status(status);
    if (!status[StCommitPending] || !status[StFrameActive])
      report($sformatf("STATUS 0x%03h in front of the stray sof beat, expected COMMIT_PENDING and FRAME_ACTIVE",
                       status));
    stop_in_play = -1;
    while (in_play == 0 && in_beat <= stray)
      @(posedge cfg_clk);
    cfg_cycles(6);
    expect_status(StCommitPending, 1'b1, "after a sof beat inside frame 0");
    expect_status(StFlagError, 1'b1, "after a sof beat inside frame 0");
    play_released[1] = 1'b1;
    wait_streams_done();
  endtask

  task automatic wait_play_out(input int p);
    while (in_play <= p || out_play <= p)
      @(posedge cfg_clk);
  endtask

  // COMMIT written at a cfg_clk edge, returning the time of the edge that completes it
  task automatic timed_commit(output real ack_time);
    logic [31:0] unused;
    bit          done;
    @(posedge cfg_clk);
    #(CfgDriveNs);
    cfg_access(1'b1, RegCommit, 32'd1, unused, done, 4, 1'b1);
    ack_time = $realtime - CfgDriveNs;
  endtask

  // Play p+1 is raced by set A (its own) and set B (that of play p+2), B being
  // acknowledged `offset_ns` before its sof beat, or after it when negative. The beat
  // is released from B's acknowledge edge as predicted one cycle ahead, which holds
  // because cfg_ack comes from a register.
  task automatic commit_race(input int p, input real offset_ns);
    int          first = play_frame[p + 1];
    int          second = play_frame[p + 2];
    real         first_ack, second_ack, sof_time, edge_ns, start_ns;
    logic [31:0] unused;
    bit          done, took_second;

    // Previous frame on its own set
    commit_play(p, 1'b1);
    wait_play_out(p);

    // Set A, then set B's registers
    write_frame_regs(first, 1'b0);
    timed_commit(first_ack);
    write_frame_regs(second, 1'b0);

    // COMMIT of set B, two edges from request to acknowledge
    edge_ns = 2.0 * CfgHalfNs;
    start_ns = first_ack + edge_ns * FirstLeadCycles - offset_ns - 2.0 * edge_ns;
    while ($realtime < start_ns - 0.5 * edge_ns)
      @(posedge cfg_clk);
    #(CfgDriveNs);
    fork
      cfg_access(1'b1, RegCommit, 32'd1, unused, done, 4, 1'b1);
      begin
        wait (cfg_ack === 1'b1);
        play_release_time[p + 1] = cfg_edge_time + edge_ns + offset_ns - period_ns;
        play_released[p + 1] = 1'b1;
      end
    join
    second_ack = $realtime - CfgDriveNs;
    for (int r = 0; r < 6; r++)
      loaded_set[r] = frame_reg[second][r];

    // Timing actually reached
    while (!play_sof_seen[p + 1])
      @(posedge cfg_clk);
    sof_time = play_sof_time[p + 1];
    $display("frame %0d: set A acknowledged %0.1f ns and set B %0.1f ns before its sof beat",
             p + 1, sof_time - first_ack, sof_time - second_ack);
    if (sof_time - first_ack < 16.0 * edge_ns || sof_time - first_ack > (FirstLeadCycles + 1) * edge_ns ||
        sof_time - second_ack > offset_ns + 2.0 || sof_time - second_ack < offset_ns - 2.0)
      report($sformatf("frame %0d: sof beat taken at %0.3f ns, off the planned timing", p + 1, sof_time));

    // Set of the raced frame, then play p+2 on B
    wait_play_out(p + 1);
    took_second = play_took_alternative[p + 1];
    expect_status(StCommitPending, !took_second,
                  $sformatf("after frame %0d, which took set %s", p + 1, took_second ? "B" : "A"));
    play_release_time[p + 2] = $realtime;
    play_released[p + 2] = 1'b1;
    wait_play_out(p + 2);
    expect_status(StCommitPending, 1'b0, $sformatf("after frame %0d", p + 2));
    commit_pending_expected = 1'b0;
  endtask

  // Frame 1 may take either set (case frame 2 is its picture on B), frame 4 only A
  task automatic run_commit_near_sof();
    int order [6] = '{0, 1, 3, 4, 5, 6};
    plays = 6;
    foreach (order[k])
      play_frame[k] = order[k];
    start_streaming();
    play_alternative[1] = 2;
    commit_race(0, 2.0 * 2.0 * CfgHalfNs);
    commit_race(3, -5.0);
  endtask

  // A frame that does not come out at the committed size is cleared by a second
  // reset, so that every reset length is tried.
  task automatic reset_with_commit(input int p, input int length);
    int          f = play_frame[p];
    int          release_cycle, limit;
    real         ack_time;
    logic [31:0] status;

    while (in_play < p || out_play < p)
      @(posedge cfg_clk);
    timed_commit(ack_time);
    note_commit(p);
    expect_status(StCommitPending, 1'b1, $sformatf("before the isp reset of %0d cycles", length));
    while ($realtime < ack_time + 2.0 * CfgHalfNs * (ResetCommitLead - 0.5))
      @(posedge cfg_clk);

    // Reset with the sof beat waiting
    @(posedge isp_clk);
    #(period_ns * 0.3);
    isp_rst_n = 1'b0;
    play_release_time[p] = $realtime;
    play_released[p] = 1'b1;
    repeat (length) @(posedge isp_clk);
    #(period_ns * 0.6);
    isp_rst_n = 1'b1;
    release_cycle = cycle;

    // Frame on the committed set
    limit = 20 * max2(in_height[f], out_height[f]) * (ceil8(max2(in_width[f], out_width[f])) + 16);
    while (!play_sof_seen[p] && cycle - release_cycle < limit)
      @(posedge isp_clk);
    if (play_sof_seen[p])
      $display("isp reset of %0d cycles: sof beat taken %0d cycles after the release", length,
               play_sof_cycle[p] - release_cycle);
    while (out_play <= p && cycle - release_cycle < limit)
      @(posedge isp_clk);
    read_status(status);
    if (status[StCommitPending])
      report($sformatf("COMMIT_PENDING still set after the frame that followed an isp reset of %0d cycles", length));
    commit_pending_expected = 1'b0;
    if (out_play > p)
      return;

    report($sformatf("isp reset of %0d cycles: frame not out at %0dx%0d after %0d cycles (input beat %0d, output beat %0d)",
                     length, out_width[f], out_height[f], limit, in_beat, out_beat));
    @(posedge isp_clk);
    #(period_ns * 0.3);
    isp_rst_n = 1'b0;
    in_play = p + 1;
    in_beat = 0;
    out_play = p + 1;
    out_beat = 0;
    play_first_error[p + 1] = errors;
    repeat (20) @(posedge isp_clk);
    #(period_ns * 0.6);
    isp_rst_n = 1'b1;
    for (int r = 0; r < 6; r++)
      loaded_set[r] = reset_reg(r);
    cfg_cycles(8);
  endtask

  task automatic run_reset_commit();
    plays = ResetLengths;
    for (int p = 0; p < plays; p++)
      play_frame[p] = 0;
    start_streaming();
    write_frame_regs(0, 1'b1);
    for (int p = 0; p < plays; p++)
      reset_with_commit(p, p + 1);
  endtask

  // The first frame of each setting waits for its commit and starts on an empty
  // pipeline, so periods are taken from the second frame on.
  task automatic run_frame_time();
    int f, rows, beats, period, bound, measured = 0;

    natural_plays();
    start_streaming();
    for (int first = 0; first < plays; first += FrameTimeRepeats) begin
      if (first > 0)
        wait_previous_load(first);
      commit_play(first, 1'b0);
      for (int p = first + 1; p < first + FrameTimeRepeats && p < plays; p++) begin
        play_release_time[p] = $realtime;
        play_released[p] = 1'b1;
      end
    end
    wait_streams_done();

    // Periods against the frame time
    for (int p = 1; p + 1 < plays; p++) begin
      if (p % FrameTimeRepeats == 0 || (p + 1) % FrameTimeRepeats == 0)
        continue;
      f = play_frame[p];
      rows = max2(in_height[f], out_height[f]);
      beats = ceil8(max2(in_width[f], out_width[f]));
      bound = rows * (beats + OverheadBound);
      period = play_sof_cycle[p + 1] - play_sof_cycle[p];
      measured++;
      $display("frame %0d %0dx%0d -> %0dx%0d: period %0d cycles, bound %0d",
               p, in_width[f], in_height[f], out_width[f], out_height[f], period, bound);
      if (play_held[p + 1] > 0)
        report($sformatf("frame %0d: the bench held the next sof beat, so the period does not count", p));
      else if (period > bound)
        report($sformatf("frame %0d %0dx%0d -> %0dx%0d: frame period %0d cycles, bound %0d",
                         p, in_width[f], in_height[f], out_width[f], out_height[f], period, bound));
    end
    if (measured != (plays / FrameTimeRepeats) * (FrameTimeRepeats - 2))
      report($sformatf("%0d frame periods measured", measured));
  endtask

  // Frames come in groups of `repeats` on one set. The first frame of a group waits
  // for its commit and the first `alone` frames wait until the block is idle. The
  // others are released at once, so they follow back to back.
  task automatic run_groups(input int repeats, input int alone);
    int last;

    natural_plays();
    start_streaming();
    for (int first = 0; first < plays; first += repeats) begin
      last = (first + repeats < plays) ? first + repeats : plays;
      for (int p = first; p < last; p++) begin
        if (p > first && p >= first + alone) begin
          play_release_time[p] = $realtime;
          play_released[p] = 1'b1;
          continue;
        end
        if (p > 0)
          wait_previous_load(p);
        if (p > 0 && p < first + alone) begin
          wait_play_out(p - 1);
          repeat (AloneIdleCycles) @(posedge isp_clk);
        end
        commit_play(p, 1'b0);
      end
    end
    wait_streams_done();
  endtask

  // A coefficient read, or a write of the value the part already holds, so that the
  // output stays that of the model whichever line first uses it
  task automatic prepare_coef_command(output int phase, output int part, output bit write);
    phase = $urandom_range(63);
    part = $urandom_range(7);
    write = stream_commands % 2 == 1;
    coef_select(phase, part);
    if (write)
      cfg_write(RegCoefWdata, bank_part(phase, part));
  endtask

  task automatic stream_coef_command();
    int phase, part;
    bit write;
    prepare_coef_command(phase, part, write);
    cfg_cycles($urandom_range(1));
    issue_coef_command(phase, part, write);
  endtask

  task automatic issue_coef_command(input int phase, input int part, input bit write);
    logic [31:0] status, data;

    cfg_write(RegCoefCmd, write ? 32'd1 : 32'd2);
    if (stream_commands < MaxCommands) begin
      command_cycle[stream_commands] = cycle;
      command_write[stream_commands] = write;
    end
    stream_commands++;
    wait_coef_idle(status);
    if (status[StCoefDropped] || status[StCoefAborted])
      report($sformatf("STATUS 0x%03h after a coefficient command in the stream", status));
    if (!write) begin
      cfg_read(RegCoefRdata, data);
      if (data != bank_part(phase, part))
        report($sformatf("coefficient phase %0d part %0d read in the stream gave 0x%08h, expected 0x%08h",
                         phase, part, data, bank_part(phase, part)));
    end
  endtask

  // Where the commands fell: cycles from the start of the input line last taken
  task automatic command_spread();
    int  f, start, offset, lowest = 1 << 30, highest = -1, distinct = 0;
    bit  seen [64];

    foreach (seen[k])
      seen[k] = 1'b0;
    for (int c = 0; c < stream_commands && c < MaxCommands; c++) begin
      offset = -1;
      for (int p = 0; p < plays; p++) begin
        f = play_frame[p];
        for (int line = 0; line < in_height[f]; line++) begin
          start = in_cycle[in_start[f] + sof_offset[f] + line * in_bpl[f]];
          if (start >= 0 && start <= command_cycle[c] && (offset < 0 || command_cycle[c] - start < offset))
            offset = command_cycle[c] - start;
        end
      end
      if (offset < 0)
        continue;
      lowest = (offset < lowest) ? offset : lowest;
      highest = max2(highest, offset);
      if (offset < 64 && !seen[offset]) begin
        seen[offset] = 1'b1;
        distinct++;
      end
    end
    $display("%0d coefficient commands in the stream, acknowledged %0d to %0d cycles after an input line start, %0d distinct offsets",
             stream_commands, lowest, highest, distinct);
    if (stream_commands < plays)
      report($sformatf("only %0d coefficient commands over %0d frames", stream_commands, plays));
  endtask

  // Groups of frames on one set go back to back, and coefficient commands run while
  // each group streams, so that they reach the isp side at every point of a row.
  task automatic run_chain_latency();
    int last;

    natural_plays();
    start_streaming();
    for (int first = 0; first < plays; first += ChainLatencyRepeats) begin
      last = (first + ChainLatencyRepeats < plays) ? first + ChainLatencyRepeats : plays;
      if (first > 0)
        wait_previous_load(first);
      commit_play(first, 1'b0);
      for (int p = first + 1; p < last; p++) begin
        play_release_time[p] = $realtime;
        play_released[p] = 1'b1;
      end
      while (!play_sof_seen[first])
        @(posedge cfg_clk);
      while (in_play < last) begin
        stream_coef_command();
        cfg_cycles($urandom_range(1));
      end
    end
    wait_streams_done();
    command_spread();
  endtask

  // Transfer cycle of the first beat of an input line of a play, or -1
  function automatic int line_start_cycle(int p, int line);
    int f = play_frame[p];
    return in_cycle[in_start[f] + sof_offset[f] + line * in_bpl[f]];
  endfunction

  // Commands aimed at the first sheet of each bound input row of play p, whose transfer
  // is predicted from the play before on the same set. The aim moves over -AimSpread to
  // +AimSpread cycles from one command to the next. A row too close for the command to
  // be made in time is skipped.
  task automatic aim_commands(input int p);
    int     f = play_frame[p];
    int     previous = -1, row, reference, aim, phase, part;
    bit     write, prepared = 1'b0;
    longint position;

    for (int i = 0; i < out_height[f]; i++) begin
      position = longint'(frame_reg[f][5][18:0]) + longint'(i) * longint'(frame_reg[f][4][18:0]);
      row = int'(position >>> 16) + 2;
      if (row > in_height[f] - 1)
        row = in_height[f] - 1;
      if (row == previous)
        continue;
      previous = row;
      if (!prepared) begin
        prepare_coef_command(phase, part, write);
        prepared = 1'b1;
      end
      while (!play_sof_seen[p])
        @(posedge isp_clk);
      reference = line_start_cycle(p - 1, row);
      if (reference < 0)
        continue;
      aim = play_sof_cycle[p] + reference - play_sof_cycle[p - 1] +
            aimed_commands % (2 * AimSpread + 1) - AimSpread - CommandLead;
      if (cycle > aim)
        continue;
      while (cycle < aim)
        @(posedge isp_clk);
      if (aimed_commands < MaxCommands) begin
        aimed_play[aimed_commands] = p;
        aimed_line[aimed_commands] = row;
        aimed_index[aimed_commands] = stream_commands;
      end
      aimed_commands++;
      issue_coef_command(phase, part, write);
      prepared = 1'b0;
    end
  endtask

  // Where the aimed commands landed, from the transfer of their row's first sheet
  task automatic aimed_spread();
    int  offset, lowest = 1 << 30, highest = -(1 << 30), near = 0, distinct = 0;
    bit  seen [64];

    foreach (seen[k])
      seen[k] = 1'b0;
    for (int c = 0; c < aimed_commands && c < MaxCommands; c++) begin
      if (line_start_cycle(aimed_play[c], aimed_line[c]) < 0)
        continue;
      offset = command_cycle[aimed_index[c]] - line_start_cycle(aimed_play[c], aimed_line[c]);
      lowest = (offset < lowest) ? offset : lowest;
      highest = (offset > highest) ? offset : highest;
      if (offset >= -AimSpread && offset <= AimSpread)
        near++;
      if (offset >= -32 && offset < 32 && !seen[offset + 32]) begin
        seen[offset + 32] = 1'b1;
        distinct++;
      end
    end
    $display("%0d aimed coefficient commands, acknowledged %0d to %0d cycles from the first sheet of their row, %0d distinct offsets, %0d within %0d cycles",
             aimed_commands, lowest, highest, distinct, near, AimSpread);
    if (near < plays / AimedRepeats)
      report($sformatf("only %0d aimed commands within %0d cycles of their row's first sheet", near, AimSpread));
  endtask

  // The first frame of a group waits for its commit, and the second gives the timing
  // that the commands in the rest are aimed by.
  task automatic run_aimed_commands();
    int last;

    natural_plays();
    start_streaming();
    for (int first = 0; first < plays; first += AimedRepeats) begin
      last = (first + AimedRepeats < plays) ? first + AimedRepeats : plays;
      if (first > 0)
        wait_previous_load(first);
      commit_play(first, 1'b0);
      for (int p = first + 1; p < last; p++) begin
        play_release_time[p] = $realtime;
        play_released[p] = 1'b1;
      end
      for (int p = first + 2; p < last; p++)
        aim_commands(p);
    end
    wait_streams_done();
    aimed_spread();
  endtask

  // The case's one frame plays back to back, with a coefficient read in each play that
  // is written from a later output line. COEF_BUSY must read clear before the output line InFrameLines further
  // on starts, which the first beat of that line marks.
  task automatic run_command_in_frame();
    int    f = 0;
    int    line, deadline, phase, part;
    string where;

    if (out_height[f] <= InFrameLastLine + InFrameLines) begin
      fatal($sformatf("command_in_frame needs more than %0d output lines, the case has %0d",
                      InFrameLastLine + InFrameLines, out_height[f]));
      return;
    end
    plays = InFramePlays;
    for (int p = 0; p < plays; p++)
      play_frame[p] = f;
    start_streaming();
    commit_play(0, 1'b0);
    for (int p = 1; p < plays; p++) begin
      play_release_time[p] = $realtime;
      play_released[p] = 1'b1;
    end

    for (int p = 0; p < plays; p++) begin
      line = InFrameFirstLine + (InFrameLastLine - InFrameFirstLine) * p / (plays - 1);
      deadline = (line + InFrameLines) * out_bpl[f];
      while (out_play < p || (out_play == p && out_beat <= line * out_bpl[f]))
        @(posedge isp_clk);
      if (out_play > p) begin
        report($sformatf("frame %0d went out before its command was written", p));
        continue;
      end

      phase = $urandom_range(63);
      part = $urandom_range(7);
      coef_select(phase, part);
      issue_coef_command(phase, part, 1'b0);
      if (idle_play == p)
        where = $sformatf("in line %0d", (idle_beat - 1) / out_bpl[f]);
      else
        where = (idle_play < plays) ? $sformatf("in frame %0d", idle_play) : "after the last frame";
      $display("frame %0d: coefficient read written in output line %0d, COEF_BUSY read clear %s",
               p, line, where);
      if (idle_play > p || idle_beat > deadline)
        report($sformatf("frame %0d: coefficient read written in output line %0d still busy when line %0d started",
                         p, line, line + InFrameLines));
    end
    wait_streams_done();
  endtask

  // Every frame commits its own set. The next frame's registers are written while the
  // commit waits for its sof beat, so the commit after it is made in time for the
  // frames to follow without a gap.
  task automatic run_frame_change();
    natural_plays();
    start_streaming();
    write_frame_regs(play_frame[0], 1'b1);
    for (int p = 0; p < plays; p++) begin
      if (p > 0)
        wait_previous_load(p);
      cfg_write(RegCommit, 32'd1);
      note_commit(p);
      play_released[p] = 1'b1;
      if (p + 1 < plays)
        write_frame_regs(play_frame[p + 1], 1'b0);
    end
    wait_streams_done();

    // A held sof beat means a gap, and the frame change went untested
    for (int p = 1; p < plays; p++) begin
      $display("frame %0d: sof beat %0d cycles after the one before, first output beat %0d cycles after the last of frame %0d",
               p, play_sof_cycle[p] - play_sof_cycle[p - 1], out_cycle[out_start[p]] - out_cycle[out_start[p] - 1],
               p - 1);
      if (play_held[p] > 0)
        report($sformatf("frame %0d: the bench held its sof beat %0d cycles for the commit", p, play_held[p]));
    end
  endtask

  // Vertical phase of an output row
  function automatic int vertical_phase(int f, int row);
    longint position = longint'(frame_reg[f][5][18:0]) + longint'(row) * longint'(frame_reg[f][4][18:0]);
    return int'(position[15:10]);
  endfunction

  // Writes every part in which the next bank differs, one command at a time, and
  // makes the next bank the one that the bench expects from then on
  task automatic write_bank_change(output int parts);
    logic [31:0] status, value;

    parts = 0;
    for (int phase = 0; phase < 64; phase++)
      for (int part = 0; part < 8; part++) begin
        value = coef_next_mem[phase][32*part +: 32];
        if (value == bank_part(phase, part))
          continue;
        coef_select(phase, part);
        cfg_write(RegCoefWdata, value);
        cfg_write(RegCoefCmd, 32'd1);
        wait_coef_idle(status);
        if (status[StCoefDropped] || status[StCoefAborted])
          report($sformatf("STATUS 0x%03h after writing phase %0d part %0d between frames", status, phase, part));
        parts++;
      end
    foreach (coef_mem[i])
      coef_mem[i] = coef_next_mem[i];
  endtask

  // The frames before the change run on the first bank. Once the last of them is out
  // and the block is idle, the bench writes the new vertical sets, and the next frame
  // starts with no commit on the set it already holds. Its first row has the vertical
  // phase that the frame before loaded last, so the lanes must load that set again.
  task automatic run_bank_change();
    int          first = bank_change_frame;
    int          last_phase, first_phase, parts;
    logic [31:0] data;
    logic [63:0] changed;

    last_phase = vertical_phase(first - 1, out_height[first - 1] - 1);
    first_phase = vertical_phase(first, 0);
    if (coef_next_mem[last_phase][229:180] == coef_mem[last_phase][229:180] || first_phase != last_phase) begin
      fatal($sformatf("frame %0d ends on vertical phase %0d and frame %0d starts on %0d, the bank change must rewrite the vertical set of one phase shared by both",
                      first - 1, last_phase, first, first_phase));
      return;
    end
    for (int phase = 0; phase < 64; phase++)
      changed[phase] = coef_next_mem[phase][255:0] != coef_mem[phase][255:0];

    // Frames on the first bank
    natural_plays();
    start_streaming();
    run_commits(0, first, 1'b0);
    wait_play_out(first - 1);
    cfg_cycles(4);
    expect_status(StFrameActive, 1'b0, $sformatf("after frame %0d is out", first - 1));

    // New sets, then the frames on them
    write_bank_change(parts);
    $display("bank change: %0d parts written after frame %0d, frame %0d starts on vertical phase %0d",
             parts, first - 1, first, first_phase);
    run_commits(first, plays, 1'b0);
    wait_streams_done();

    // Changed words read back
    for (int phase = 0; phase < 64; phase++)
      if (changed[phase])
        for (int part = 0; part < 8; part++) begin
          read_coef_part(phase, part, data);
          if (data != bank_part(phase, part))
            report($sformatf("coefficient phase %0d part %0d reads 0x%08h after the bank change, expected 0x%08h",
                             phase, part, data, bank_part(phase, part)));
        end
  endtask

  // ------------------------------------------------------------------
  // Main

  function automatic int name_seed(string name);
    int value = 17;
    for (int k = 0; k < name.len(); k++)
      value = value * 31 + int'(name[k]);
    return value;
  endfunction

  // State left by the previous test of the run
  task automatic clear_bench();
    source_on = 1'b0;
    streaming = 1'b0;
    plays = 0;
    in_play = 0;
    in_beat = 0;
    out_play = 0;
    out_beat = 0;
    source_idle = 0;
    source_idle_pct = 0;
    gap_mode = 1'b0;
    gap_check_armed = 1'b0;
    gaps_checked = 0;
    resume_armed = 1'b0;
    probe_pending = 1'b0;
    probe_cycle = -1;
    stop_in_play = -1;
    stop_in_beat = -1;
    sink_mode = SinkAlways;
    sink_ready_pct = 100;
    line_end_index = -1;
    line_end_wait = 0;
    stop_armed = 1'b0;
    sink_stopped = 1'b0;
    check_vs_input = 1'b0;
    raw_words = 0;
    cfg_idle_pct = 25;
    commits_made = 0;
    frame_active_checks = 0;
    stream_commands = 0;
    aimed_commands = 0;
    test_first_error = errors;
    test_first_mismatch = mismatches;
  endtask

  task automatic run_test(input string name, input bit fixed_seed);
    real estimate;

    test_name = name;
    if (!fixed_seed)
      seed = name_seed(test_name);
    void'($urandom(seed));
    $display("test %s, seed %0d", test_name, seed);

    clear_bench();
    load_case();
    if (finished)
      return;
    if (test_name != "flags" && test_name != "sof_in_frame" && case_has_flag_errors) begin
      fatal("in.hex has flags that disagree with the configured sizes");
      return;
    end
    if ((test_name == "bank_change") != (bank_change_frame >= 0)) begin
      fatal($sformatf("test %s on a case %s a second bank", test_name,
                      (bank_change_frame >= 0) ? "with" : "without"));
      return;
    end
    if (test_name == "unit") begin
      for (int k = 0; k < frames; k++)
        if (frame_reg[k][0] != frame_reg[k][1]) begin
          fatal($sformatf("unit frame %0d is not 1:1", k));
          return;
        end
      add_derived_frame(0, 0, CropColumns, LineEndHold);
      if (finished)
        return;
      add_derived_frame(0, ShiftColumns, out_width[0]);
      if (finished)
        return;
    end
    if (test_name == "up4") begin
      repeat (FlatFrames)
        add_flat_frame(FlatRegs);
      if (finished)
        return;
    end

    // Deadline from the throughput bound, four times over, plus the bank load
    estimate = 0.0;
    for (int k = 0; k < frames; k++)
      estimate += real'(max2(in_height[k], out_height[k]) * (ceil8(max2(in_width[k], out_width[k])) + 16));
    deadline_ns = $realtime + 500000.0 + 4.0 * estimate * period_ns + 20000.0 * frames;

    // Bank and bring-up
    power_on_reset();
    load_bank();
    check_bank_sample(4, "after loading");

    case (test_name)
      "unit": begin
        check_vs_input = 1'b1;
        run_standard(1'b0);
      end
      "up4", "wide", "workload", "height1", "tall": run_standard(1'b0);
      "down4": begin
        source_idle_pct = 10;
        run_standard(1'b0);
      end
      "down1p3": begin
        sink_mode = SinkRandom;
        sink_ready_pct = 60;
        run_standard(1'b0);
      end
      "frac": begin
        sink_mode = SinkRandom;
        sink_ready_pct = 85;
        source_idle_pct = 10;
        run_standard(1'b0);
      end
      "unequal": begin
        source_idle_pct = 5;
        run_standard(1'b0);
      end
      "gap": begin
        gap_mode = 1'b1;
        run_standard(1'b0);
      end
      "commit": begin
        sink_mode = SinkRandom;
        sink_ready_pct = 75;
        run_commit();
      end
      "flags": begin
        sink_mode = SinkLineEnd;
        sink_ready_pct = 85;
        run_flags();
      end
      "resets": run_resets();
      "sof_in_frame": run_sof_in_frame();
      "reset_set": run_reset_set();
      "commit_near_sof": run_commit_near_sof();
      "reset_commit": run_reset_commit();
      "frame_time", "frame_time_edge": run_frame_time();
      "tail_stall": begin
        check_vs_input = 1'b1;
        sink_mode = SinkLineTail;
        run_groups(TailRepeats, 1);
      end
      "tail_stall_sizes": begin
        sink_mode = SinkLineTail;
        sink_ready_pct = 70;
        run_groups(TailRepeats, 0);
      end
      "stream_latency": run_groups(StreamRepeats, 0);
      "chain_ends": run_groups(ChainEndRepeats, 0);
      "chain_sweep": run_groups(ChainSweepRepeats, 0);
      "chain_ends_stall": begin
        sink_mode = SinkLineTail;
        sink_ready_pct = 60;
        run_groups(ChainEndRepeats, 0);
      end
      "chain_latency": begin
        cfg_idle_pct = 0;
        run_chain_latency();
      end
      "aimed_commands": begin
        cfg_idle_pct = 0;
        run_aimed_commands();
      end
      "command_in_frame": begin
        cfg_idle_pct = 0;
        run_command_in_frame();
      end
      "frame_change": run_frame_change();
      "frame_change_stall": begin
        sink_mode = SinkLineTail;
        sink_ready_pct = 60;
        run_frame_change();
      end
      "one_row": run_groups(OneRowRepeats, OneRowAlone);
      "bank_change": run_bank_change();
      default: begin
        fatal($sformatf("unknown test %s", test_name));
        return;
      end
    endcase

    finish_run(test_name == "flags" ? frame_flag_error[frames-1] : 1'b0);
  endtask

  // +test takes one test name or several separated by commas, run one after another
  // in the same simulation
  task automatic run();
    string list;
    bit    fixed_seed;
    int    start = 0;

    if (!$value$plusargs("test=%s", list)) begin
      fatal("no +test=NAME given");
      return;
    end
    void'($value$plusargs("cases=%s", case_root));
    fixed_seed = $value$plusargs("seed=%d", seed);
    for (int k = 0; k <= list.len(); k++)
      if (k == list.len() || list[k] == ",") begin
        run_test(list.substr(start, k - 1), fixed_seed);
        start = k + 1;
      end
    end_run();
  endtask

  initial run();

endmodule

// Three-sheet window of the horizontal side and its tap select.
// A sheet shifts in as the newest of the three. The first sheet of a row also fills the
// two older sheets with left-edge padding, Y of column 0 everywhere and C of column 0 or
// 1 by parity. Luma taps are consecutive from h_lpos, chroma taps two apart from h_cpos.
// Window columns 24 to 35 read as right-edge padding of the newest sheet: Y of column 23
// and C of column 22 or 23 by parity. Position 31 of h_lpos reads every tap from the
// edge held when the current row's first sheet came in, the older row's last columns.
module scl_window #(
  parameter int TAPS = 5
) (
  input  logic              sheet_clk,
  input  logic              slot_clk,
  input  logic              tap_clk,

  input  logic              sheet_first,
  input  logic [127:0]      sheet_data,
  input  logic [4:0]        h_lpos,
  input  logic [4:0]        h_cpos,

  output logic [TAPS*8-1:0] luma_taps,
  output logic [TAPS*8-1:0] chroma_taps
);

  localparam logic [4:0] HELD = 5'd31;

  // sheets, oldest first
  logic [127:0] sheet [3];
  logic [127:0] padding;

  assign padding = {4{sheet_data[31:24], sheet_data[7:0], sheet_data[15:0]}};

  always_ff @(posedge sheet_clk) begin
    sheet[2] <= sheet_data;
    sheet[1] <= sheet_first ? padding : sheet[2];
    sheet[0] <= sheet_first ? padding : sheet[1];
  end

  // held edge
  logic [7:0] held_luma;
  logic [7:0] held_chroma_even;
  logic [7:0] held_chroma_odd;

  always_ff @(posedge sheet_clk)
    if (sheet_first) begin
      held_luma        <= sheet[2][119:112];
      held_chroma_even <= sheet[2][111:104];
      held_chroma_odd  <= sheet[2][127:120];
    end

  // slot command
  // Taps past column 23 are flagged here, one register ahead of the shifter, so that
  // the padding only adds a select at the end of the tap path.
  logic [4:0]      luma_position;
  logic [4:0]      chroma_position;
  logic            held;
  logic [TAPS-1:0] luma_past;
  logic [TAPS-1:0] chroma_past;

  always_ff @(posedge slot_clk) begin
    luma_position   <= h_lpos;
    chroma_position <= h_cpos;
    held            <= h_lpos == HELD;
    for (int i = 0; i < TAPS; i++) begin
      luma_past[i]   <= 6'(h_lpos) + 6'(i) > 6'd23;
      chroma_past[i] <= h_lpos == HELD || 6'(h_cpos) + 6'(2 * i) > 6'd23;
    end
  end

  // edge values
  logic [7:0] edge_luma;
  logic [7:0] edge_chroma;
  logic [7:0] newest_chroma;
  logic [7:0] held_chroma;

  assign newest_chroma = chroma_position[0] ? sheet[2][127:120] : sheet[2][111:104];
  assign held_chroma   = chroma_position[0] ? held_chroma_odd : held_chroma_even;
  assign edge_luma     = held ? held_luma : sheet[2][119:112];
  assign edge_chroma   = held ? held_chroma : newest_chroma;

  // tap select
  logic [191:0] luma_window;
  logic [191:0] chroma_window;
  logic [191:0] luma_shifted;
  logic [191:0] chroma_shifted;

  for (genvar w = 0; w < 24; w++) begin : g_split
    assign luma_window[8*w +: 8]   = sheet[w / 8][16*(w % 8) +: 8];
    assign chroma_window[8*w +: 8] = sheet[w / 8][16*(w % 8) + 8 +: 8];
  end

  assign luma_shifted   = luma_window >> {luma_position, 3'b000};
  assign chroma_shifted = chroma_window >> {chroma_position, 3'b000};

  always_ff @(posedge tap_clk)
    for (int i = 0; i < TAPS; i++) begin
      luma_taps[8*i +: 8]   <= luma_past[i] ? edge_luma : luma_shifted[8*i +: 8];
      chroma_taps[8*i +: 8] <= chroma_past[i] ? edge_chroma : chroma_shifted[16*i +: 8];
    end

endmodule

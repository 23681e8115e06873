// Window rule of the horizontal side for one cycle: which of the next eight output
// columns fit the three-sheet window, whether the window advances first, and where the
// first pending column lies afterwards. Positions are relative to window column 0.
// A column fits when its chroma anchor g is at most window column 19. We never form g
// in the loop: the position is compared against per-frame thresholds instead, and the
// sums only feed the next position and the slot commands. Every result is given for
// both outcomes of the advance (index 1 when the window advances), so that a user can
// leave the advance as the last select before its registers. Once the row's last real
// sheet is in the window (filled), every column fits, the ones past the sheet on the
// window's right-edge padding, and the window stays. The same holds after an advance
// that brings the last sheet (closing). A filled window still advances for the next
// row's first sheets when the user asks for it (preload).
module scl_hrule #(
  parameter bit CARRIED_BELOW = 1'b0
) (
  input  logic [22:0]  position,
  input  logic [6:0]   position_whole,
  input  logic         parity,
  input  logic [175:0] multiples,
  input  logic [191:0] thresholds,
  input  logic [319:0] limits,
  input  logic [7:0]   below_carried,
  input  logic [13:0]  rest,
  input  logic         deciding,
  input  logic         available,
  input  logic         filled,
  input  logic         closing,
  input  logic         preload,

  output logic [183:0]     sums,
  output logic [7:0]       sums_wrapped,
  output logic             advance,
  output logic             first_fits,
  output logic             advance_fitting,
  output logic             advance_blocked,
  output logic [1:0][3:0]  count,
  output logic [1:0][8:0]  pick,
  output logic [1:0]       row_end,
  output logic [1:0][22:0] position_next,
  output logic [1:0][7:0]  below_next,
  output logic [1:0][13:0] rest_next
);

  localparam logic [6:0] SHEET = 7'd8;

  logic [22:0] sum [9];
  logic [8:1]  carry;

  assign sum[0] = position;

  for (genvar i = 1; i < 9; i++) begin : g_sum
    assign {carry[i], sum[i]} = {1'b0, position} + 24'(multiples[22*(i-1) +: 22]);
  end

  assign sums_wrapped = {carry[7:1], 1'b0};

  for (genvar i = 0; i < 8; i++) begin : g_flat
    assign sums[23*i +: 23] = sum[i];
  end

  // fraction compares
  // below[i] tells whether the position's fraction lies below that of threshold i. The
  // same compares on the sums give it for every next position, so a user can carry it
  // in a register and take the 16-bit compares out of the loop (CARRIED_BELOW).
  logic [7:0] below;
  logic [7:0] sum_below [9];

  for (genvar i = 0; i < 8; i++) begin : g_below
    if (CARRIED_BELOW) begin : g_carried
      assign below[i] = below_carried[i];
    end else begin : g_formed
      assign below[i] = position[15:0] < thresholds[24*i +: 16];
    end

    for (genvar k = 1; k < 9; k++) begin : g_sum_below
      assign sum_below[k][i] = sum[k][15:0] < thresholds[24*i +: 16];
    end
  end

  assign sum_below[0] = below;

  // fit tests
  // Slot i fits when position - d - k < threshold[i], with k the slot's chroma kind and
  // d = 8 after an advance. The fraction compare is shared by the four integer
  // compares of a slot, and the integer compare is made against the per-frame limit
  // bound + d + k (d + k = 0, 1, 8 or 9), so that no subtraction lies in the loop.
  // position_whole is the position's integer part from a register of its own. The
  // closing advance lifts the limit of the advanced compares rather than forcing their
  // result, which keeps it off the path from the position to the advance.
  logic signed [9:0] whole;
  logic [7:0]        fit_stay;
  logic [7:0]        fit_now;
  logic [7:0]        fit_advanced;
  logic [7:0]        in_row;
  logic [2:0]        last_index;

  assign whole = $signed({3'b000, position_whole});

  for (genvar i = 0; i < 8; i++) begin : g_fit
    logic [3:0] fit;
    logic       kind;

    assign kind = parity ^ 1'(i);

    for (genvar v = 0; v < 4; v++) begin : g_variant
      logic signed [9:0] limit;

      if (v < 2) begin : g_stay
        assign limit = $signed(limits[10*(4*i + v) +: 10]);
      end else begin : g_advanced
        assign limit = (closing || filled) ? 10'sd511 : $signed(limits[10*(4*i + v) +: 10]);
      end

      assign fit[v] = below[i] ? whole <= limit : whole < limit;
    end

    assign fit_stay[i]     = kind ? fit[1] : fit[0];
    assign fit_now[i]      = filled || fit_stay[i];
    assign fit_advanced[i] = kind ? fit[3] : fit[2];
    assign in_row[i]       = rest > 14'(i);
  end

  // The left bound of the window always holds for the columns the rule issues, so only
  // the right bound is tested.
  // advance, split on the first fit test
  assign last_index      = (rest >= 14'd8) ? 3'd7 : 3'(rest - 14'd1);
  assign first_fits      = fit_now[0];
  assign advance_blocked = deciding && available && (!filled || preload);
  assign advance_fitting = advance_blocked && (filled || !fit_stay[last_index]) && fit_advanced[0];
  assign advance         = first_fits ? advance_fitting : advance_blocked;

  // taken columns as a thermometer code, then one-hot by count, for both outcomes
  // The anchor g is not monotonic in j, because neighbouring columns take chroma of
  // different kinds, so a column is taken only when every column before it fits too.
  logic [7:0] take_now;
  logic [7:0] take_advanced;
  logic [8:0] pick_now;
  logic [8:0] pick_advanced;

  for (genvar i = 0; i < 8; i++) begin : g_take
    assign take_now[i]      = deciding && in_row[i] && &fit_now[i:0];
    assign take_advanced[i] = deciding && in_row[i] && &fit_advanced[i:0];
  end

  assign pick_now[0]      = !take_now[0];
  assign pick_advanced[0] = !take_advanced[0];
  assign pick_now[8]      = take_now[7];
  assign pick_advanced[8] = take_advanced[7];

  for (genvar k = 1; k < 8; k++) begin : g_pick
    assign pick_now[k]      = take_now[k-1] && !take_now[k];
    assign pick_advanced[k] = take_advanced[k-1] && !take_advanced[k];
  end

  // candidates
  logic [22:0] position_now;
  logic [22:0] position_advanced;
  logic [7:0]  below_now;
  logic [7:0]  below_advanced;
  logic [13:0] rest_now;
  logic [13:0] rest_advanced;
  logic [3:0]  count_now;
  logic [3:0]  count_advanced;
  logic        end_now;
  logic        end_advanced;

  always_comb begin
    position_now      = '0;
    position_advanced = '0;
    below_now         = '0;
    below_advanced    = '0;
    rest_now          = '0;
    rest_advanced     = '0;
    count_now         = '0;
    count_advanced    = '0;
    end_now           = 1'b0;
    end_advanced      = 1'b0;
    for (int k = 0; k < 9; k++) begin
      position_now      |= {23{pick_now[k]}} & sum[k];
      position_advanced |= {23{pick_advanced[k]}} & {sum[k][22:16] - SHEET, sum[k][15:0]};
      below_now         |= {8{pick_now[k]}} & sum_below[k];
      below_advanced    |= {8{pick_advanced[k]}} & sum_below[k];
      rest_now          |= {14{pick_now[k]}} & (rest - 14'(k));
      rest_advanced     |= {14{pick_advanced[k]}} & (rest - 14'(k));
      count_now         |= {4{pick_now[k]}} & 4'(k);
      count_advanced    |= {4{pick_advanced[k]}} & 4'(k);
      if (k != 0) begin
        end_now      |= pick_now[k] && rest == 14'(k);
        end_advanced |= pick_advanced[k] && rest == 14'(k);
      end
    end
  end

  assign position_next = {position_advanced, position_now};
  assign below_next    = {below_advanced, below_now};
  assign rest_next     = {rest_advanced, rest_now};
  assign count         = {count_advanced, count_now};
  assign pick          = {pick_advanced, pick_now};
  assign row_end       = {end_advanced, end_now};

endmodule

// Peak search over a lane's tap sums, two taps a cycle.
module acq_lane_peak (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pair_valid,
  input  logic [3:0]  pair_index,
  input  logic [15:0] sum_even,                 // tap 2 * pair_index
  input  logic [15:0] sum_odd,                  // tap 2 * pair_index + 1
  output logic [15:0] best,
  output logic [4:0]  best_tap,
  output logic [15:0] second,
  output logic [15:0] left,
  output logic [15:0] right,
  output logic [20:0] total
);

  logic        pair_first;
  logic        odd_wins;
  logic        even_over_best;
  logic        odd_over_best;
  logic        even_over_second;
  logic        odd_over_second;
  logic [15:0] pair_best;
  logic [15:0] pair_other;
  logic        other_over_best;
  logic        pair_over_second;
  logic        take;
  logic [15:0] previous_odd;
  logic        right_pending;                   // best is an odd tap, its right neighbour comes next

  // COMPARES
  assign pair_first = pair_index == 4'd0;
  assign odd_wins = sum_odd > sum_even;
  assign even_over_best = sum_even > best;
  assign odd_over_best = sum_odd > best;
  assign even_over_second = sum_even > second;
  assign odd_over_second = sum_odd > second;

  assign pair_best = odd_wins ? sum_odd : sum_even;
  assign pair_other = odd_wins ? sum_even : sum_odd;
  assign other_over_best = odd_wins ? even_over_best : odd_over_best;
  assign pair_over_second = odd_wins ? odd_over_second : even_over_second;
  assign take = pair_first | (odd_wins ? odd_over_best : even_over_best);

  // SUMMARY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      right_pending <= 1'b0;
    end else if (pair_valid) begin
      right_pending <= take & odd_wins;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_valid) begin
      total <= (pair_first ? 21'd0 : total) + 21'(sum_even) + 21'(sum_odd);
      previous_odd <= sum_odd;
      if (take) begin
        best <= pair_best;
        best_tap <= {pair_index, odd_wins};
        second <= (pair_first | other_over_best) ? pair_other : best;
        left <= odd_wins ? sum_even : (pair_first ? 16'd0 : previous_odd);
        right <= odd_wins ? 16'd0 : sum_odd;
      end else begin
        if (pair_over_second) begin
          second <= pair_best;
        end
        if (right_pending) begin
          right <= sum_even;
        end
      end
    end
  end

endmodule

// Peak search over a lane's tap sums, two taps a cycle.
module acq_lane_peak (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pair_valid,
  input  logic [3:0]  pair_index,
  input  logic [15:0] sum_even,                 // tap 2 * pair_index
  input  logic [15:0] sum_odd,                  // tap 2 * pair_index + 1
  input  logic [4:0]  peak_tap,                 // best tap of the satellite
  output logic [15:0] best,
  output logic [4:0]  best_tap,
  output logic [15:0] second,
  output logic [15:0] left,
  output logic [15:0] right,
  output logic [20:0] total
);

  logic [15:0] top_sum [4];                     // four largest sums, largest first
  logic [4:0]  top_tap [3];                     // entry 3 is never searched, so its tap is not kept
  logic        pair_first;
  logic        odd_wins;
  logic [15:0] high_sum;
  logic [4:0]  high_tap;
  logic [15:0] low_sum;
  logic [4:0]  low_tap;
  logic [3:0]  even_over;
  logic [3:0]  odd_over;
  logic [3:0]  empty;
  logic [3:0]  high_over;                       // high_sum goes ahead of entry i
  logic [2:0]  low_over;
  logic [15:0] merged_sum [4];
  logic [4:0]  merged_tap [3];
  logic        take;
  logic [15:0] previous_odd;
  logic        right_pending;                   // best is an odd tap, its right neighbour comes next

  // PAIR ORDER
  assign pair_first = pair_index == 4'd0;
  assign odd_wins = sum_odd > sum_even;

  assign high_sum = odd_wins ? sum_odd : sum_even;
  assign high_tap = {pair_index, odd_wins};
  assign low_sum = odd_wins ? sum_even : sum_odd;
  assign low_tap = {pair_index, !odd_wins};

  // COMPARES
  // A new sum must be strictly larger to pass an entry, so equal sums stay at the lower tap.
  for (genvar i = 0; i < 4; i++) begin : g_compare
    assign even_over[i] = sum_even > top_sum[i];
    assign odd_over[i] = sum_odd > top_sum[i];
  end

  // The first pair fills entries 0 and 1 and the second pair entries 2 and 3, over what the last pass left.
  assign empty = {{2{pair_index <= 4'd1}}, {2{pair_first}}};
  assign high_over = (odd_wins ? odd_over : even_over) | empty;
  assign low_over = 3'((odd_wins ? even_over : odd_over) | empty);

  // MERGE
  assign merged_sum[0] = high_over[0] ? high_sum : top_sum[0];
  assign merged_tap[0] = high_over[0] ? high_tap : top_tap[0];

  always_comb begin
    if (!high_over[1]) begin
      merged_sum[1] = top_sum[1];
      merged_tap[1] = top_tap[1];
    end else if (!high_over[0]) begin
      merged_sum[1] = high_sum;
      merged_tap[1] = high_tap;
    end else if (!low_over[0]) begin
      merged_sum[1] = top_sum[0];
      merged_tap[1] = top_tap[0];
    end else begin
      merged_sum[1] = low_sum;
      merged_tap[1] = low_tap;
    end
  end

  always_comb begin
    if (!high_over[2]) begin
      merged_sum[2] = top_sum[2];
      merged_tap[2] = top_tap[2];
    end else if (!high_over[1]) begin
      merged_sum[2] = high_sum;
      merged_tap[2] = high_tap;
    end else if (!low_over[1]) begin
      merged_sum[2] = top_sum[1];
      merged_tap[2] = top_tap[1];
    end else if (!low_over[0]) begin
      merged_sum[2] = low_sum;
      merged_tap[2] = low_tap;
    end else begin
      merged_sum[2] = top_sum[0];
      merged_tap[2] = top_tap[0];
    end
  end

  always_comb begin
    if (!high_over[3]) begin
      merged_sum[3] = top_sum[3];
    end else if (!high_over[2]) begin
      merged_sum[3] = high_sum;
    end else if (!low_over[2]) begin
      merged_sum[3] = top_sum[2];
    end else if (!low_over[1]) begin
      merged_sum[3] = low_sum;
    end else begin
      merged_sum[3] = top_sum[1];
    end
  end

  // SUMMARY
  assign take = high_over[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      right_pending <= 1'b0;
    end else if (pair_valid) begin
      right_pending <= take & odd_wins;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_valid) begin
      top_sum <= merged_sum;
      top_tap <= merged_tap;
      total <= (pair_first ? 21'd0 : total) + 21'(sum_even) + 21'(sum_odd);
      previous_odd <= sum_odd;
      if (take) begin
        left <= odd_wins ? sum_even : (pair_first ? 16'd0 : previous_odd);
        right <= odd_wins ? 16'd0 : sum_odd;
      end else if (right_pending) begin
        right <= sum_even;
      end
    end
  end

  assign best = top_sum[0];
  assign best_tap = top_tap[0];

  // SECOND PEAK
  // The taps in the list differ and a window of three taps holds at most three of them, so the
  // first entry outside the window is the largest sum of the lane outside it. second goes back to
  // detection across half the die in the same cycle, so only equality compares and an AND-OR select
  // lie behind peak_tap.
  logic [2:0] near;
  logic [3:0] pick;

  for (genvar i = 0; i < 3; i++) begin : g_window
    logic [5:0] tap_below;
    logic [5:0] tap_above;

    assign tap_below = {1'b0, top_tap[i]} - 6'd1;
    assign tap_above = {1'b0, top_tap[i]} + 6'd1;
    assign near[i] = ({1'b0, peak_tap} == {1'b0, top_tap[i]}) | ({1'b0, peak_tap} == tap_below) | ({1'b0, peak_tap} == tap_above);
  end

  assign pick[0] = !near[0];
  assign pick[1] = near[0] & !near[1];
  assign pick[2] = near[0] & near[1] & !near[2];
  assign pick[3] = near[0] & near[1] & near[2];

  assign second = ({16{pick[0]}} & top_sum[0]) | ({16{pick[1]}} & top_sum[1]) | ({16{pick[2]}} & top_sum[2]) | ({16{pick[3]}} & top_sum[3]);

endmodule

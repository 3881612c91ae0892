// Magnitude estimate of one tap's correlation, two register stages.
module acq_lane_mag (
  input  logic               clk,
  input  logic signed [14:0] half_i,            // in-phase correlation over two
  input  logic signed [14:0] half_q,
  input  logic        [3:0]  mag_shift,
  output logic        [14:0] mag_out
);

  // A half correlation stays within 1023 * 9, so its size fits 14 bits. With
  // max = 2 * larger and min = 2 * smaller, max + min / 4 + min / 8 becomes
  // 2 * larger + smaller / 2 + smaller / 4, and bit 0 of smaller is never read.
  logic [13:0] abs_i;
  logic [13:0] abs_q;
  logic [13:0] larger;
  logic [13:1] smaller;
  logic [14:0] estimate;

  // ABSOLUTE VALUES, MAX AND MIN
  assign abs_i = 14'(half_i[14] ? -half_i : half_i);
  assign abs_q = 14'(half_q[14] ? -half_q : half_q);

  always_ff @(posedge clk) begin
    larger <= (abs_i > abs_q) ? abs_i : abs_q;
    smaller <= (abs_i > abs_q) ? abs_q[13:1] : abs_i[13:1];
  end

  // MAX PLUS 3/8 MIN, SCALED
  assign estimate = {larger, 1'b0} + 15'(smaller) + 15'(smaller[13:2]);

  always_ff @(posedge clk) begin
    mag_out <= estimate >> mag_shift;
  end

endmodule

// Replica chip crossbar from the generators to the lanes.
module acq_replica_xbar (
  input  logic        clk,
  input  logic [15:0] gen_chips,
  input  logic [23:0] sel,
  output logic [15:0] lane_chips
);

  logic [15:0] cross_q;
  logic [15:0] stage1_q;
  logic [15:0] stage2_q;

  // CROSSBAR
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      cross_q[2*lane +: 2] <= gen_chips[2*sel[3*lane +: 3] +: 2];
    end
  end

  // BROADCAST STAGES
  always_ff @(posedge clk) begin
    stage1_q <= cross_q;
    stage2_q <= stage1_q;
  end

  assign lane_chips = stage2_q;

endmodule

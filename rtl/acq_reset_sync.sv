// Reset synchronizer that asserts at once and releases on the clock.
module acq_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic release_q;
  logic rst_n_q;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      release_q <= 1'b0;
      rst_n_q <= 1'b0;
    end else begin
      release_q <= 1'b1;
      rst_n_q <= release_q;
    end
  end

  assign rst_n_out = rst_n_q;

endmodule

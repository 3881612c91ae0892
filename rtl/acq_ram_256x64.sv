// Single-port 256 by 64 RAM with a registered read port, each behind a clock gate.
module acq_ram_256x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  // MACRO
  // The macro's clock runs only in cycles that access it, and in reset and scan shift as every gate does.
  logic macro_enable;
  logic macro_clk;
  logic [63:0] macro_rdata;

  assign macro_enable = ce | !rst_n;

  acq_clock_gate u_macro_gate (
    .clk     (clk),
    .en      (macro_enable),
    .test_en (test_en),
    .gclk    (macro_clk)
  );

  fakeram_256x64 u_macro (
    .rd_out  (macro_rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (macro_clk),
    .ce_in   (ce)
  );

  // OUTPUT REGISTER
  // Its clock rises only in the cycle after a read, so it loads exactly the data that the read returned.
  // It holds no control state, so a reset gives it no edge.
  logic read_q;
  logic output_clk;
  logic [63:0] rdata_q;

  always_ff @(posedge clk) begin
    read_q <= ce & ~we;
  end

  acq_clock_gate u_output_gate (
    .clk     (clk),
    .en      (read_q),
    .test_en (test_en),
    .gclk    (output_clk)
  );

  always_ff @(posedge output_clk) begin
    rdata_q <= macro_rdata;
  end

  assign rdata = rdata_q;

endmodule

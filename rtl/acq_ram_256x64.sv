// Single-port 256 by 64 RAM with a registered read port.
module acq_ram_256x64 (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic [63:0] macro_rdata;
  logic        read_q;
  logic [63:0] rdata_q;

  fakeram_256x64 u_macro (
    .rd_out  (macro_rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (ce)
  );

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    read_q <= ce & ~we;
    if (read_q) begin
      rdata_q <= macro_rdata;
    end
  end

  assign rdata = rdata_q;

endmodule

`timescale 1ns / 1ps

module acq_port_checks (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        ring_clk,
  input  logic        armed,
  input  logic [63:0] res_tdata,
  input  logic        res_tvalid,
  input  logic        res_tlast,
  input  logic        res_tready
);
  import acq_bench_pkg::*;

  // STREAM HOLDS WHILE STALLED
  property stalled_beat_holds;
    @(posedge core_clk) disable iff (!armed || !core_rst_n)
      (res_tvalid && !res_tready) |=> (res_tvalid && $stable(res_tdata) && $stable(res_tlast));
  endproperty

  assert property (stalled_beat_holds)
    else fail($sformatf("res_tdata %h tlast %b changed or res_tvalid dropped while stalled",
                        res_tdata, res_tlast));

  // NO UNKNOWN HANDSHAKE
  // Map words of unused lanes are undefined, so only the data compare judges res_tdata.
  always @(posedge core_clk) begin
    if (armed && core_rst_n === 1'b1) begin
      assert (!$isunknown(res_tvalid))
        else fail("res_tvalid unknown");
      if (res_tvalid === 1'b1)
        assert (!$isunknown(res_tlast))
          else fail("res_tlast unknown");
    end
  end

  // NO BEAT DURING CORE RESET
  // Checked on ring_clk as well, because core_clk may be stopped during the reset.
  always @(negedge core_rst_n) begin
    #0.05;
    if (armed)
      assert (res_tvalid === 1'b0)
        else fail("res_tvalid still high after core reset asserted");
  end

  always @(posedge res_tvalid) begin
    if (armed)
      assert (core_rst_n === 1'b1)
        else fail("res_tvalid rises during core reset");
  end

  always @(posedge ring_clk) begin
    if (armed && core_rst_n === 1'b0)
      assert (res_tvalid === 1'b0)
        else fail("res_tvalid high during core reset");
  end

endmodule

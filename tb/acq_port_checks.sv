`timescale 1ns / 1ps

module acq_port_checks #(
  parameter real RING_PERIOD = 10.0
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        ring_clk,
  input  logic        armed,
  input  logic [63:0] res_tdata,
  input  logic        res_tvalid,
  input  logic        res_tlast,
  input  logic        res_tready,
  input  logic [7:0]  ring_out_data,
  input  logic        ring_out_frame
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

  // RING OUTPUTS AFTER RISING EDGES
  // The east neighbour samples ring_out on ring_clk without a synchronizer, so a change
  // later than 1 ns after a rising edge fails, reset or not. A change in the same instant
  // as an edge whose time is not yet recorded shows a whole period since the last one.
  localparam real RING_WINDOW = 1.0;

  realtime ring_rise = 0.0;

  always @(posedge ring_clk)
    ring_rise = $realtime;

  always @(ring_out_frame or ring_out_data) begin
    realtime since_rise;
    since_rise = $realtime - ring_rise;
    if (since_rise > RING_PERIOD - 0.001)
      since_rise = since_rise - RING_PERIOD;
    if (armed && since_rise > RING_WINDOW)
      fail($sformatf("ring_out_frame %b ring_out_data %02h changed %0.3f ns after a rising ring_clk edge",
                     ring_out_frame, ring_out_data, since_rise));
  end

endmodule

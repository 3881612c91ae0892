`timescale 1ns / 1ps

module reset_check_tb;
  localparam real CORE_PERIOD = 1.0;
  localparam real FE_PERIOD = 61.094;  // 16.368 MHz
  localparam real RING_PERIOD = 10.0;

  // CLOCKS
  logic core_clk = 1'b0;
  logic fe_clk = 1'b0;
  logic ring_clk = 1'b0;

  initial forever #(CORE_PERIOD / 2.0) core_clk = !core_clk;
  initial begin
    #7.3;
    forever #(FE_PERIOD / 2.0) fe_clk = !fe_clk;
  end
  initial begin
    #2.9;
    forever #(RING_PERIOD / 2.0) ring_clk = !ring_clk;
  end

  // DESIGN
  // Every input but the resets stays idle. The DMA is held not ready, so that a valid flag without a reset
  // cannot be cleared by a transfer.
  logic core_rst_n = 1'b0;
  logic fe_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  wire [63:0] res_tdata;
  wire        res_tvalid;
  wire        res_tlast;
  wire [7:0]  ring_out_data;
  wire        ring_out_frame;
  wire [11:0] scan_out;

  acq_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fe_clk        (fe_clk),
    .fe_rst_n      (fe_rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .sample_data   (4'd0),
    .sample_valid  (1'b0),
    .res_tdata     (res_tdata),
    .res_tvalid    (res_tvalid),
    .res_tlast     (res_tlast),
    .res_tready    (1'b0),
    .ring_in_data  (8'd0),
    .ring_in_frame (1'b0),
    .ring_out_data (ring_out_data),
    .ring_out_frame(ring_out_frame),
    .scan_en       (1'b0),
    .scan_in       (12'd0),
    .scan_out      (scan_out)
  );

  // CONTROL OUTPUTS
  // res_tdata is data and is only judged while res_tvalid is high.
  wire [21:0] control = {res_tvalid, res_tlast, ring_out_frame, ring_out_data, scan_out};
  bit  checking = 1'b0;
  int  samples = 0;
  int  unknown = 0;

  function automatic string control_names(logic [21:0] value);
    string names = "";
    string labels [22];
    labels[21] = "res_tvalid";
    labels[20] = "res_tlast";
    labels[19] = "ring_out_frame";
    for (int bit_index = 0; bit_index < 8; bit_index++)
      labels[11 + bit_index] = $sformatf("ring_out_data[%0d]", bit_index);
    for (int bit_index = 0; bit_index < 12; bit_index++)
      labels[bit_index] = $sformatf("scan_out[%0d]", bit_index);
    for (int bit_index = 21; bit_index >= 0; bit_index--)
      if ($isunknown(value[bit_index]))
        names = {names, " ", labels[bit_index]};
    return names;
  endfunction

  // Strobed mid-cycle of core_clk, the fastest clock.
  always @(negedge core_clk) begin
    if (checking) begin
      samples++;
      if ($isunknown(control) || (res_tvalid === 1'b1 && $isunknown(res_tdata))) begin
        unknown++;
        if (unknown <= 5)
          $display("%t: unknown:%s%s", $realtime, control_names(control),
                   res_tvalid === 1'b1 && $isunknown(res_tdata) ? " res_tdata" : "");
      end
    end
  end

  // SEQUENCE
  // Resets are held for four cycles of the slowest clock. Outputs are judged from two slow cycles after the
  // release, when every reset synchronizer has let go, and then through a reset of each domain alone.
  task automatic pulse(ref logic reset, input real period);
    #(4 * period) reset = 1'b0;
    #(4 * period) reset = 1'b1;
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 0);
    #(4 * FE_PERIOD);
    core_rst_n = 1'b1;
    fe_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #(2 * FE_PERIOD);
    checking = 1'b1;
    $display("%t: resets released, outputs %b", $realtime, control);

    pulse(core_rst_n, CORE_PERIOD * 100);
    pulse(fe_rst_n, FE_PERIOD);
    pulse(ring_rst_n, RING_PERIOD);
    #(4 * FE_PERIOD);

    $display("%t: %0d samples, %0d with an unknown output; res_tdata now %h", $realtime, samples, unknown,
             res_tdata);
    if (unknown != 0) begin
      $error("control outputs unknown after reset in %0d of %0d samples", unknown, samples);
      $display("RESET FAIL");
    end else begin
      $display("RESET PASS");
    end
    $finish;
  end
endmodule

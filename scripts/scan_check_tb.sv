`timescale 1ns / 1ps

module scan_check_tb;
  localparam int CHAINS = 12;
  localparam int WALK = 80;            // bits of the walking one

  // CHAIN TABLE
  int length [CHAINS];
  bit invert [CHAINS];
  int longest = 0;

  task automatic read_table();
    string path;
    int file;
    int chain;
    int flops;
    int inverting;
    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "no +chains=FILE");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot read %s", path);
    for (int index = 0; index < CHAINS; index++) begin
      if ($fscanf(file, "%d %d %d", chain, flops, inverting) != 3)
        $fatal(1, "%s has fewer than %0d chains", path, CHAINS);
      length[chain] = flops;
      invert[chain] = inverting[0];
      if (flops > longest)
        longest = flops;
    end
    $fclose(file);
  endtask

  // PATTERN
  // Pairs of ones and zeros fill the longest chain, so every flop holds both values and makes both
  // transitions. A single one follows, at a place of its own in each chain, so chains that swapped
  // their flops are told apart.
  function automatic bit pattern(int chain, int position);
    if (position < longest)
      return ((position + chain) >> 1) & 1;
    return position - longest == 8 + 5 * chain;
  endfunction

  // DESIGN
  logic clock = 1'b0;
  logic [11:0] scan_in;
  logic [11:0] scan_out;
  wire [63:0] res_tdata;
  wire        res_tvalid;
  wire        res_tlast;
  wire [7:0]  ring_out_data;
  wire        ring_out_frame;

  always #5 clock = !clock;

  acq_top dut (
    .core_clk      (clock),
    .core_rst_n    (1'b1),
    .fe_clk        (clock),
    .fe_rst_n      (1'b1),
    .ring_clk      (clock),
    .ring_rst_n    (1'b1),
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
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // SHIFT
  // scan_in changes and scan_out is strobed 4 ns after the rising edge, before the lockup latches open.
  int mismatches [CHAINS];
  int checked [CHAINS];

  initial begin
    automatic int failed = 0;
    read_table();
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = pattern(chain, 0);
      mismatches[chain] = 0;
      checked[chain] = 0;
    end

    for (int cycle = 1; cycle < 2 * longest + WALK; cycle++) begin
      @(posedge clock);
      #4;
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int position = cycle - length[chain];
        if (position >= 0 && position < longest + WALK) begin
          automatic logic expected = pattern(chain, position) ^ invert[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3)
              $display("chain %0d: bit %0d is %b after %0d cycles, expected %b",
                       chain, position, scan_out[chain], cycle, expected);
          end
        end
        scan_in[chain] = pattern(chain, cycle);
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits checked, %0d wrong", chain, length[chain], checked[chain],
               mismatches[chain]);
      if (mismatches[chain] != 0 || checked[chain] != longest + WALK)
        failed++;
    end
    if (failed != 0) begin
      $error("%0d of %0d chains failed", failed, CHAINS);
      $display("SCAN FAIL");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end
endmodule

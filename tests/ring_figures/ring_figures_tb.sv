`timescale 1ns / 1ps

module ring_figures_tb;
  localparam real RING_PERIOD = 10.0;

  // CLOCKS
  logic ring_clk = 1'b0;
  logic core_clk = 1'b0;

  // core_clk stops low while core_clk_enable is low.
  bit core_clk_enable = 1'b1;

  initial begin
    #0.25;
    forever begin
      #0.5;
      if (core_clk_enable || core_clk)
        core_clk = !core_clk;
    end
  end

  initial begin
    #2.9;
    forever #(RING_PERIOD / 2.0) ring_clk = !ring_clk;
  end

  // NODE
  // The node stands alone: the descriptor RAM grants at once and returns a constant word.
  logic        core_rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        core_rst_sync_n;
  logic        ring_rst_sync_n;
  logic [7:0]  in_data = 8'd0;
  logic        in_frame = 1'b0;
  logic [7:0]  out_data;
  logic        out_frame;
  logic [7:0]  status = 8'd0;
  logic        desc_req;

  acq_reset_sync u_core_rst (.clk(core_clk), .rst_n_in(core_rst_n), .rst_n_out(core_rst_sync_n));
  acq_reset_sync u_ring_rst (.clk(ring_clk), .rst_n_in(ring_rst_n), .rst_n_out(ring_rst_sync_n));

  acq_ring_node dut (
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_sync_n),
    .ring_in_data  (in_data),
    .ring_in_frame (in_frame),
    .ring_out_data (out_data),
    .ring_out_frame(out_frame),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_sync_n),
    .cmd_valid     (),
    .cmd_code      (),
    .cfg_plan      (),
    .cfg_bin_step  (),
    .cfg_ts_time   (),
    .cfg_ts_offset (),
    .cfg_ts_grid   (),
    .cfg_ts_limit  (),
    .core_status   (status),
    .desc_req      (desc_req),
    .desc_we       (),
    .desc_addr     (),
    .desc_wdata    (),
    .desc_grant    (desc_req),
    .desc_rdata    (28'h1234567)
  );

  int ring_edge = 0;

  always @(posedge ring_clk) ring_edge++;

  // STATUS WORD CHECK
  // The node takes the core's copy only after it has held for a whole ring_clk period, so that no bit of it can
  // change within a flop's setup or hold time of the take. A zero-delay run shows the order of the events.
  realtime hold_change = -1.0e9;
  int      takes = 0;
  int      early_takes = 0;

  always @(dut.status_hold_q)
    hold_change = $realtime;

  always @(posedge ring_clk) begin
    if (dut.status_take === 1'b1) begin
      takes++;
      if ($realtime - hold_change < RING_PERIOD) begin
        early_takes++;
        $display("ERROR STATUS copy taken %0.2f ns after it changed, at %0.2f ns", $realtime - hold_change,
                 $realtime);
      end
    end
  end

  // FRAMES
  task automatic send_write(logic [7:0] address, logic [31:0] data);
    logic [7:0] frame_bytes [8];
    frame_bytes = '{8'h21, 8'h01, address, data[7:0], data[15:8], data[23:16], data[31:24], 8'h00};
    for (int index = 0; index < 8; index++) begin
      @(negedge ring_clk);
      in_frame = 1'b1;
      in_data = frame_bytes[index];
    end
    @(negedge ring_clk);
    in_frame = 1'b0;
    in_data = 8'd0;
  endtask

  // FIGURES
  real widths [9] = '{0.6, 1.0, 2.0, 5.0, 12.0, 25.0, 45.0, 80.0, 200.0};
  int  gaps [5] = '{6, 12, 17, 24, 30};
  int  late_ends = 0;

  initial begin
    int      start_edge;
    realtime change_time;
    realtime lag;
    realtime lag_min = 1.0e9;
    realtime lag_max = 0.0;

    repeat (4) @(posedge ring_clk);
    #1.3 core_rst_n = 1'b1;
    #2.0 ring_rst_n = 1'b1;
    repeat (12) @(posedge ring_clk);

    // Command handshake
    send_write(8'h01, 32'd2);
    wait (dut.cmd_pending_q);
    start_edge = ring_edge;
    wait (!dut.cmd_pending_q);
    $display("FIGURE command_pending_cycles %0d", ring_edge - start_edge);
    repeat (5) @(posedge ring_clk);

    // Descriptor read
    send_write(8'h12, 32'd2);
    wait (dut.desc_done_q);
    start_edge = ring_edge;
    wait (!dut.desc_pending_q);
    $display("FIGURE desc_done_before_idle_cycles %0d", ring_edge - start_edge);
    repeat (5) @(posedge ring_clk);

    // STATUS word, from a change in the core to the node's copy
    for (int change = 0; change < 60; change++) begin
      #($urandom_range(0, 300) / 10.0);
      @(posedge core_clk);
      #0.1 status = status + 8'h11;
      change_time = $realtime;
      wait (dut.status_word_q == status);
      lag = $realtime - change_time;
      if (lag < lag_min) lag_min = lag;
      if (lag > lag_max) lag_max = lag;
    end
    $display("FIGURE status_copy_ns %0.1f to %0.1f", lag_min, lag_max);

    // Core resets, from core_rst_n to the node's busy level
    foreach (widths[width]) begin
      realtime seen_max;
      realtime end_rise_max;
      realtime end_fall_max;
      seen_max = 0.0;
      end_rise_max = 0.0;
      end_fall_max = 0.0;
      for (int offset = 0; offset < 20; offset++) begin
        realtime fall_time;
        realtime rise_time;
        realtime seen_time;
        repeat (20) @(posedge ring_clk);
        #(offset * 0.5 + 0.03);
        core_rst_n = 1'b0;
        fall_time = $realtime;
        fork
          begin
            #(widths[width]);
            core_rst_n = 1'b1;
            rise_time = $realtime;
          end
          begin
            wait (dut.busy);
            seen_time = $realtime;
          end
        join
        wait (!dut.busy);
        if (seen_time - fall_time > seen_max) seen_max = seen_time - fall_time;
        if ($realtime - rise_time > end_rise_max) end_rise_max = $realtime - rise_time;
        if ($realtime - fall_time > end_fall_max) end_fall_max = $realtime - fall_time;
      end
      $display("FIGURE core_reset %0.1f ns: seen within %0.1f ns of the fall, end seen within %0.1f ns of the rise (%0.1f of the fall)",
               widths[width], seen_max, end_rise_max, end_fall_max);
    end

    // Core resets with a ring reset inside, core_rst_n rising 6 to 30 ring cycles after ring_rst_n, from the rise
    // to the node's busy level and to the first cycle in which it serves STATUS again. In the second pass core_clk
    // stops before the ring reset and runs again two ring cycles after it.
    for (int stop = 0; stop < 2; stop++) begin
      realtime end_max;
      realtime served_max;
      end_max = 0.0;
      served_max = 0.0;
      foreach (gaps[gap]) begin
        for (int offset = 0; offset < 20; offset++) begin
          realtime rise_time;
          realtime end_time;
          repeat (20) @(posedge ring_clk);
          #(offset * 0.5 + 0.03) core_rst_n = 1'b0;
          repeat (3) @(posedge ring_clk);
          if (stop)
            core_clk_enable = 1'b0;
          #1.1 ring_rst_n = 1'b0;
          repeat (4) @(posedge ring_clk);
          #2.0 ring_rst_n = 1'b1;
          if (stop) begin
            #(2 * RING_PERIOD) core_clk_enable = 1'b1;
            #((gaps[gap] - 2) * RING_PERIOD) core_rst_n = 1'b1;
          end else begin
            #(gaps[gap] * RING_PERIOD) core_rst_n = 1'b1;
          end
          rise_time = $realtime;
          wait (!dut.busy);
          end_time = $realtime;
          wait (dut.status_valid_q);
          if (end_time - rise_time > end_max) end_max = end_time - rise_time;
          if ($realtime - rise_time > served_max) served_max = $realtime - rise_time;
        end
      end
      $display("FIGURE core_reset_over_ring_reset%s: end seen within %0.1f ns of the rise, STATUS served within %0.1f ns",
               stop ? " with core_clk stopped" : "", end_max, served_max);
      if (end_max > 4 * RING_PERIOD) late_ends++;
    end

    // Ring resets, from ring_rst_n rising to the first cycle in which the node serves STATUS again
    foreach (widths[width]) begin
      realtime served_max;
      served_max = 0.0;
      for (int offset = 0; offset < 20; offset++) begin
        realtime rise_time;
        repeat (20) @(posedge ring_clk);
        #(offset * 0.5 + 0.03);
        ring_rst_n = 1'b0;
        #(widths[width]);
        ring_rst_n = 1'b1;
        rise_time = $realtime;
        wait (!dut.status_valid_q);
        wait (dut.status_valid_q);
        if ($realtime - rise_time > served_max) served_max = $realtime - rise_time;
      end
      $display("FIGURE ring_reset %0.1f ns: STATUS served again within %0.1f ns of the rise", widths[width], served_max);
    end

    // Ring resets while core_clk is stopped in the cycle after the core has seen a STATUS request and before it
    // answers, with core_clk restarted at half-nanosecond steps from the release of the reset. The status byte
    // changes while core_clk is stopped, so that the core's answer changes the copy.
    for (int step = 0; step < 80; step++) begin
      bit owed;
      repeat (20) @(posedge ring_clk);
      owed = 1'b0;
      while (!owed) begin
        @(posedge core_clk);
        #0.05 owed = dut.status_req_sync !== dut.status_ack_q;
      end
      core_clk_enable = 1'b0;
      #1.0 status = status + 8'h01;
      #1.0 ring_rst_n = 1'b0;
      repeat (3) @(posedge ring_clk);
      #1.1 ring_rst_n = 1'b1;
      #(step * 0.5) core_clk_enable = 1'b1;
    end
    repeat (20) @(posedge ring_clk);
    $display("CHECK status_take: %0d takes, %0d within a ring_clk period of a change of the copy", takes, early_takes);
    $display("CHECK core_reset_over_ring_reset: %0d of 2 passes see an end later than four ring_clk cycles after the rise",
             late_ends);
    if (early_takes != 0 || late_ends != 0)
      $display("CHECK FAIL");
    else
      $display("CHECK PASS");
    $finish;
  end

endmodule

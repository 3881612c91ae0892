`timescale 1ns / 1ps

bind acq_top acq_gate_check u_gate_check (
  .core_clk          (core_clk),
  .core_rst_n        (core_rst_n),
  .scan_en           (scan_en),
  .snapshot_busy     (u_pass_seq.snap_busy_q),
  .readout_busy      (u_pass_seq.ro_busy_q),
  .entry_write       (ts_we),
  .search_start      (ts_start),
  .search_last_taken (ts_valid & ts_last & ts_ready),
  .lane_gclk         ({u_lane7.gclk, u_lane6.gclk, u_lane5.gclk, u_lane4.gclk,
                       u_lane3.gclk, u_lane2.gclk, u_lane1.gclk, u_lane0.gclk}),
  .gen_gclk          ({u_gen7.gclk, u_gen6.gclk, u_gen5.gclk, u_gen4.gclk,
                       u_gen3.gclk, u_gen2.gclk, u_gen1.gclk, u_gen0.gclk}),
  .search_gclk       (u_time_search.gclk)
);

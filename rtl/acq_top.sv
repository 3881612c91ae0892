// Top level of the acquisition engine.
module acq_top #(
  parameter int TAPS = 24
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        fe_clk,
  input  logic        fe_rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [3:0]  sample_data,
  input  logic        sample_valid,
  output logic [63:0] res_tdata,
  output logic        res_tvalid,
  output logic        res_tlast,
  input  logic        res_tready,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,
  input  logic        scan_en,
  input  logic [11:0] scan_in,
  output logic [11:0] scan_out
);

  // RESETS

  logic fe_rst_sync_n;
  logic core_rst_sync_n;
  logic ring_rst_sync_n;

  acq_reset_sync u_fe_rst (
    .clk       (fe_clk),
    .rst_n_in  (fe_rst_n),
    .rst_n_out (fe_rst_sync_n)
  );

  acq_reset_sync u_core_rst (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (core_rst_sync_n)
  );

  acq_reset_sync u_ring_rst (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .rst_n_out (ring_rst_sync_n)
  );

  // Chains are stitched after placement
  assign scan_out = 12'd0;

  // SIGNALS

  logic           cmd_valid;
  logic [2:0]     cmd_code;
  logic [23:0]    cfg_plan;
  logic [15:0]    cfg_bin_step;
  logic [27:0]    cfg_ts_time;
  logic [26:0]    cfg_ts_offset;
  logic [10:0]    cfg_ts_grid;
  logic [23:0]    cfg_ts_limit;
  logic [7:0]     status;
  logic           ring_desc_req;
  logic           ring_desc_we;
  logic [5:0]     ring_desc_addr;
  logic [27:0]    ring_desc_wdata;
  logic           ring_desc_grant;
  logic           desc_ce;
  logic           desc_we;
  logic [5:0]     desc_addr;
  logic [27:0]    desc_wdata;
  logic [27:0]    desc_rdata;
  logic           det_desc_req;
  logic [5:0]     det_desc_addr;
  logic           det_desc_grant;

  logic           cap_start;
  logic           cap_busy;
  logic           cap_valid;
  logic           cap_error;
  logic           fe_in_reset;
  logic [4:0]     cap_ram_ce;
  logic           cap_ram_we;
  logic [7:0]     cap_ram_addr;
  logic [63:0]    cap_ram_wdata;
  logic [5*64-1:0] cap_ram_rdata;
  logic           cap_rd_en;
  logic [10:0]    cap_rd_word;

  logic           step;
  logic [13:0]    pair;
  logic           fill;
  logic           first;
  logic           ms_end;
  logic [3:0]     ms_index;
  logic [3:0]     pass;
  logic           map;

  logic           w_valid;
  logic [7:0]     w_pair;
  logic           w_first;
  logic           w_ms_end;
  logic [3:0]     w_ms_index;
  logic [3:0]     w_pass;
  logic           w_map;
  logic           w_shift;
  logic           e_valid;
  logic [7:0]     e_pair;
  logic           e_first;
  logic           e_ms_end;
  logic [3:0]     e_ms_index;
  logic [3:0]     e_pass;
  logic           e_map;
  logic           e_shift;

  logic           gen_en;
  logic [7:0]     gen_shadow_we;
  logic           gen_shadow_word;
  logic [27:0]    gen_shadow_data;
  logic           gen_load;
  logic           gen_advance;
  logic [8*2-1:0] gen_chips;
  logic [8*3-1:0] xbar_sel;
  logic [8*2-1:0] lane_chips;

  logic           lane_en;
  logic [7:0]     lane_freq_we;
  logic [23:0]    lane_freq;
  logic [3:0]     mag_shift;
  logic           lane_sum_valid;
  logic [7:0]     lane_sums_ready;
  logic [7:0]     ro_en;
  logic [7:0]     ro_addr;
  logic [8*64-1:0] ro_rdata;
  logic [8*16-1:0] lane_best;
  logic [8*5-1:0]  lane_best_tap;
  logic [8*16-1:0] lane_second;
  logic [4:0]      lane_peak_tap;
  logic [8*16-1:0] lane_left;
  logic [8*16-1:0] lane_right;
  logic [8*21-1:0] lane_total;

  logic           det_start;
  logic [3:0]     det_pass;
  logic           det_busy;
  logic [1:0]     bins_log2;
  logic [3:0]     nsat_m1;
  logic [7:0]     thresh_k;
  logic [27:0]    ts_time;
  logic [26:0]    ts_offset;
  logic [10:0]    ts_grid;
  logic [23:0]    ts_limit;
  logic           ts_start;
  logic           ts_done;
  logic [15:0]    seq_number;
  logic           invalid;

  logic           ts_we;
  logic [3:0]     ts_slot;
  logic           ts_detected;
  logic [5:0]     ts_entry_offset;
  logic [13:0]    ts_rate;

  logic           det_valid;
  logic [63:0]    det_data;
  logic           det_last;
  logic           det_ready;
  logic           ts_valid;
  logic [63:0]    ts_data;
  logic           ts_last;
  logic           ts_ready;
  logic           map_valid;
  logic [63:0]    map_data;
  logic           map_last;
  logic           map_ready;

  // REGISTER RING

  acq_ring_node #(
    .TAPS (TAPS)
  ) u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_sync_n),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_sync_n),
    .cmd_valid      (cmd_valid),
    .cmd_code       (cmd_code),
    .cfg_plan       (cfg_plan),
    .cfg_bin_step   (cfg_bin_step),
    .cfg_ts_time    (cfg_ts_time),
    .cfg_ts_offset  (cfg_ts_offset),
    .cfg_ts_grid    (cfg_ts_grid),
    .cfg_ts_limit   (cfg_ts_limit),
    .core_status    (status),
    .desc_req       (ring_desc_req),
    .desc_we        (ring_desc_we),
    .desc_addr      (ring_desc_addr),
    .desc_wdata     (ring_desc_wdata),
    .desc_grant     (ring_desc_grant),
    .desc_rdata     (desc_rdata)
  );

  // CAPTURE

  acq_capture u_capture (
    .fe_clk       (fe_clk),
    .fe_rst_n     (fe_rst_sync_n),
    .sample_data  (sample_data),
    .sample_valid (sample_valid),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_sync_n),
    .start        (cap_start),
    .busy         (cap_busy),
    .valid        (cap_valid),
    .error        (cap_error),
    .fe_in_reset  (fe_in_reset),
    .ram_ce       (cap_ram_ce),
    .ram_we       (cap_ram_we),
    .ram_addr     (cap_ram_addr),
    .ram_wdata    (cap_ram_wdata),
    .rd_en        (cap_rd_en),
    .rd_word      (cap_rd_word)
  );

  acq_ram_256x64 u_capture_ram0 (
    .clk     (core_clk),
    .rst_n   (core_rst_sync_n),
    .test_en (scan_en),
    .ce      (cap_ram_ce[0]),
    .we      (cap_ram_we),
    .addr    (cap_ram_addr),
    .wdata   (cap_ram_wdata),
    .rdata   (cap_ram_rdata[64*0 +: 64])
  );

  acq_ram_256x64 u_capture_ram1 (
    .clk     (core_clk),
    .rst_n   (core_rst_sync_n),
    .test_en (scan_en),
    .ce      (cap_ram_ce[1]),
    .we      (cap_ram_we),
    .addr    (cap_ram_addr),
    .wdata   (cap_ram_wdata),
    .rdata   (cap_ram_rdata[64*1 +: 64])
  );

  acq_ram_256x64 u_capture_ram2 (
    .clk     (core_clk),
    .rst_n   (core_rst_sync_n),
    .test_en (scan_en),
    .ce      (cap_ram_ce[2]),
    .we      (cap_ram_we),
    .addr    (cap_ram_addr),
    .wdata   (cap_ram_wdata),
    .rdata   (cap_ram_rdata[64*2 +: 64])
  );

  acq_ram_256x64 u_capture_ram3 (
    .clk     (core_clk),
    .rst_n   (core_rst_sync_n),
    .test_en (scan_en),
    .ce      (cap_ram_ce[3]),
    .we      (cap_ram_we),
    .addr    (cap_ram_addr),
    .wdata   (cap_ram_wdata),
    .rdata   (cap_ram_rdata[64*3 +: 64])
  );

  acq_ram_256x64 u_capture_ram4 (
    .clk     (core_clk),
    .rst_n   (core_rst_sync_n),
    .test_en (scan_en),
    .ce      (cap_ram_ce[4]),
    .we      (cap_ram_we),
    .addr    (cap_ram_addr),
    .wdata   (cap_ram_wdata),
    .rdata   (cap_ram_rdata[64*4 +: 64])
  );

  // SEQUENCER

  acq_ram_64x28 u_desc_ram (
    .clk     (core_clk),
    .rst_n   (core_rst_sync_n),
    .test_en (scan_en),
    .ce      (desc_ce),
    .we      (desc_we),
    .addr    (desc_addr),
    .wdata   (desc_wdata),
    .rdata   (desc_rdata)
  );

  acq_pass_seq #(
    .TAPS (TAPS)
  ) u_pass_seq (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .cmd_valid       (cmd_valid),
    .cmd_code        (cmd_code),
    .cfg_plan        (cfg_plan),
    .cfg_bin_step    (cfg_bin_step),
    .cfg_ts_time     (cfg_ts_time),
    .cfg_ts_offset   (cfg_ts_offset),
    .cfg_ts_grid     (cfg_ts_grid),
    .cfg_ts_limit    (cfg_ts_limit),
    .cap_start       (cap_start),
    .cap_busy        (cap_busy),
    .cap_valid       (cap_valid),
    .cap_error       (cap_error),
    .fe_in_reset     (fe_in_reset),
    .status          (status),
    .desc_ce         (desc_ce),
    .desc_we         (desc_we),
    .desc_addr       (desc_addr),
    .desc_wdata      (desc_wdata),
    .desc_rdata      (desc_rdata),
    .ring_desc_req   (ring_desc_req),
    .ring_desc_we    (ring_desc_we),
    .ring_desc_addr  (ring_desc_addr),
    .ring_desc_wdata (ring_desc_wdata),
    .ring_desc_grant (ring_desc_grant),
    .det_desc_req    (det_desc_req),
    .det_desc_addr   (det_desc_addr),
    .det_desc_grant  (det_desc_grant),
    .step            (step),
    .pair            (pair),
    .fill            (fill),
    .first           (first),
    .ms_end          (ms_end),
    .ms_index        (ms_index),
    .pass            (pass),
    .map             (map),
    .gen_en          (gen_en),
    .gen_shadow_we   (gen_shadow_we),
    .gen_shadow_word (gen_shadow_word),
    .gen_shadow_data (gen_shadow_data),
    .gen_load        (gen_load),
    .gen_advance     (gen_advance),
    .xbar_sel        (xbar_sel),
    .lane_en         (lane_en),
    .lane_freq_we    (lane_freq_we),
    .lane_freq       (lane_freq),
    .mag_shift       (mag_shift),
    .lane_sum_valid  (lane_sum_valid),
    .ro_en           (ro_en),
    .ro_addr         (ro_addr),
    .ro_rdata        (ro_rdata),
    .det_start       (det_start),
    .det_pass        (det_pass),
    .det_busy        (det_busy),
    .bins_log2       (bins_log2),
    .nsat_m1         (nsat_m1),
    .thresh_k        (thresh_k),
    .ts_time         (ts_time),
    .ts_offset       (ts_offset),
    .ts_grid         (ts_grid),
    .ts_limit        (ts_limit),
    .ts_start        (ts_start),
    .ts_done         (ts_done),
    .seq_number      (seq_number),
    .invalid         (invalid),
    .map_valid       (map_valid),
    .map_data        (map_data),
    .map_last        (map_last),
    .map_ready       (map_ready)
  );

  // SAMPLE BROADCAST

  acq_sample_bcast u_sample_bcast (
    .clk        (core_clk),
    .step       (step),
    .pair       (pair),
    .fill       (fill),
    .first      (first),
    .ms_end     (ms_end),
    .ms_index   (ms_index),
    .pass       (pass),
    .map        (map),
    .rd_en      (cap_rd_en),
    .rd_word    (cap_rd_word),
    .ram_rdata  (cap_ram_rdata),
    .w_valid    (w_valid),
    .w_pair     (w_pair),
    .w_first    (w_first),
    .w_ms_end   (w_ms_end),
    .w_ms_index (w_ms_index),
    .w_pass     (w_pass),
    .w_map      (w_map),
    .w_shift    (w_shift),
    .e_valid    (e_valid),
    .e_pair     (e_pair),
    .e_first    (e_first),
    .e_ms_end   (e_ms_end),
    .e_ms_index (e_ms_index),
    .e_pass     (e_pass),
    .e_map      (e_map),
    .e_shift    (e_shift)
  );

  // CODE GENERATORS
  // Generators, lanes, detection and time search each take the core reset
  // through a synchronizer of their own, placed among their flops, so that
  // no reset net spans the outline in one cycle.
  logic gen_rst_sync_n;

  acq_reset_sync u_gen_rst (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (gen_rst_sync_n)
  );

  acq_code_gen u_gen0 (
    .clk         (core_clk),
    .rst_n       (gen_rst_sync_n),
    .en          (gen_en),
    .test_en     (scan_en),
    .shadow_we   (gen_shadow_we[0]),
    .shadow_word (gen_shadow_word),
    .shadow_data (gen_shadow_data),
    .load        (gen_load),
    .advance     (gen_advance),
    .chips       (gen_chips[2*0 +: 2])
  );

  acq_code_gen u_gen1 (
    .clk         (core_clk),
    .rst_n       (gen_rst_sync_n),
    .en          (gen_en),
    .test_en     (scan_en),
    .shadow_we   (gen_shadow_we[1]),
    .shadow_word (gen_shadow_word),
    .shadow_data (gen_shadow_data),
    .load        (gen_load),
    .advance     (gen_advance),
    .chips       (gen_chips[2*1 +: 2])
  );

  acq_code_gen u_gen2 (
    .clk         (core_clk),
    .rst_n       (gen_rst_sync_n),
    .en          (gen_en),
    .test_en     (scan_en),
    .shadow_we   (gen_shadow_we[2]),
    .shadow_word (gen_shadow_word),
    .shadow_data (gen_shadow_data),
    .load        (gen_load),
    .advance     (gen_advance),
    .chips       (gen_chips[2*2 +: 2])
  );

  acq_code_gen u_gen3 (
    .clk         (core_clk),
    .rst_n       (gen_rst_sync_n),
    .en          (gen_en),
    .test_en     (scan_en),
    .shadow_we   (gen_shadow_we[3]),
    .shadow_word (gen_shadow_word),
    .shadow_data (gen_shadow_data),
    .load        (gen_load),
    .advance     (gen_advance),
    .chips       (gen_chips[2*3 +: 2])
  );

  acq_code_gen u_gen4 (
    .clk         (core_clk),
    .rst_n       (gen_rst_sync_n),
    .en          (gen_en),
    .test_en     (scan_en),
    .shadow_we   (gen_shadow_we[4]),
    .shadow_word (gen_shadow_word),
    .shadow_data (gen_shadow_data),
    .load        (gen_load),
    .advance     (gen_advance),
    .chips       (gen_chips[2*4 +: 2])
  );

  acq_code_gen u_gen5 (
    .clk         (core_clk),
    .rst_n       (gen_rst_sync_n),
    .en          (gen_en),
    .test_en     (scan_en),
    .shadow_we   (gen_shadow_we[5]),
    .shadow_word (gen_shadow_word),
    .shadow_data (gen_shadow_data),
    .load        (gen_load),
    .advance     (gen_advance),
    .chips       (gen_chips[2*5 +: 2])
  );

  acq_code_gen u_gen6 (
    .clk         (core_clk),
    .rst_n       (gen_rst_sync_n),
    .en          (gen_en),
    .test_en     (scan_en),
    .shadow_we   (gen_shadow_we[6]),
    .shadow_word (gen_shadow_word),
    .shadow_data (gen_shadow_data),
    .load        (gen_load),
    .advance     (gen_advance),
    .chips       (gen_chips[2*6 +: 2])
  );

  acq_code_gen u_gen7 (
    .clk         (core_clk),
    .rst_n       (gen_rst_sync_n),
    .en          (gen_en),
    .test_en     (scan_en),
    .shadow_we   (gen_shadow_we[7]),
    .shadow_word (gen_shadow_word),
    .shadow_data (gen_shadow_data),
    .load        (gen_load),
    .advance     (gen_advance),
    .chips       (gen_chips[2*7 +: 2])
  );

  acq_replica_xbar u_replica_xbar (
    .clk        (core_clk),
    .gen_chips  (gen_chips),
    .sel        (xbar_sel),
    .lane_chips (lane_chips)
  );

  // LANES
  logic [7:0] lane_rst_sync_n;

  for (genvar l = 0; l < 8; l++) begin : g_lane_rst
    acq_reset_sync u_lane_rst (
      .clk       (core_clk),
      .rst_n_in  (core_rst_n),
      .rst_n_out (lane_rst_sync_n[l])
    );
  end

  acq_lane #(
    .TAPS (TAPS)
  ) u_lane0 (
    .clk       (core_clk),
    .rst_n     (lane_rst_sync_n[0]),
    .en        (lane_en),
    .test_en   (scan_en),
    .valid     (w_valid),
    .pair      (w_pair),
    .first     (w_first),
    .ms_end    (w_ms_end),
    .ms_index  (w_ms_index),
    .pass      (w_pass),
    .map       (w_map),
    .shift     (w_shift),
    .chips     (lane_chips[2*0 +: 2]),
    .freq_we   (lane_freq_we[0]),
    .freq      (lane_freq),
    .mag_shift (mag_shift),
    .peak_tap  (lane_peak_tap),
    .sum_valid (lane_sums_ready[0]),
    .best      (lane_best[16*0 +: 16]),
    .best_tap  (lane_best_tap[5*0 +: 5]),
    .second    (lane_second[16*0 +: 16]),
    .left      (lane_left[16*0 +: 16]),
    .right     (lane_right[16*0 +: 16]),
    .total     (lane_total[21*0 +: 21]),
    .ro_en     (ro_en[0]),
    .ro_addr   (ro_addr),
    .ro_rdata  (ro_rdata[64*0 +: 64])
  );

  acq_lane #(
    .TAPS (TAPS)
  ) u_lane1 (
    .clk       (core_clk),
    .rst_n     (lane_rst_sync_n[1]),
    .en        (lane_en),
    .test_en   (scan_en),
    .valid     (w_valid),
    .pair      (w_pair),
    .first     (w_first),
    .ms_end    (w_ms_end),
    .ms_index  (w_ms_index),
    .pass      (w_pass),
    .map       (w_map),
    .shift     (w_shift),
    .chips     (lane_chips[2*1 +: 2]),
    .freq_we   (lane_freq_we[1]),
    .freq      (lane_freq),
    .mag_shift (mag_shift),
    .peak_tap  (lane_peak_tap),
    .sum_valid (lane_sums_ready[1]),
    .best      (lane_best[16*1 +: 16]),
    .best_tap  (lane_best_tap[5*1 +: 5]),
    .second    (lane_second[16*1 +: 16]),
    .left      (lane_left[16*1 +: 16]),
    .right     (lane_right[16*1 +: 16]),
    .total     (lane_total[21*1 +: 21]),
    .ro_en     (ro_en[1]),
    .ro_addr   (ro_addr),
    .ro_rdata  (ro_rdata[64*1 +: 64])
  );

  acq_lane #(
    .TAPS (TAPS)
  ) u_lane2 (
    .clk       (core_clk),
    .rst_n     (lane_rst_sync_n[2]),
    .en        (lane_en),
    .test_en   (scan_en),
    .valid     (w_valid),
    .pair      (w_pair),
    .first     (w_first),
    .ms_end    (w_ms_end),
    .ms_index  (w_ms_index),
    .pass      (w_pass),
    .map       (w_map),
    .shift     (w_shift),
    .chips     (lane_chips[2*2 +: 2]),
    .freq_we   (lane_freq_we[2]),
    .freq      (lane_freq),
    .mag_shift (mag_shift),
    .peak_tap  (lane_peak_tap),
    .sum_valid (lane_sums_ready[2]),
    .best      (lane_best[16*2 +: 16]),
    .best_tap  (lane_best_tap[5*2 +: 5]),
    .second    (lane_second[16*2 +: 16]),
    .left      (lane_left[16*2 +: 16]),
    .right     (lane_right[16*2 +: 16]),
    .total     (lane_total[21*2 +: 21]),
    .ro_en     (ro_en[2]),
    .ro_addr   (ro_addr),
    .ro_rdata  (ro_rdata[64*2 +: 64])
  );

  acq_lane #(
    .TAPS (TAPS)
  ) u_lane3 (
    .clk       (core_clk),
    .rst_n     (lane_rst_sync_n[3]),
    .en        (lane_en),
    .test_en   (scan_en),
    .valid     (w_valid),
    .pair      (w_pair),
    .first     (w_first),
    .ms_end    (w_ms_end),
    .ms_index  (w_ms_index),
    .pass      (w_pass),
    .map       (w_map),
    .shift     (w_shift),
    .chips     (lane_chips[2*3 +: 2]),
    .freq_we   (lane_freq_we[3]),
    .freq      (lane_freq),
    .mag_shift (mag_shift),
    .peak_tap  (lane_peak_tap),
    .sum_valid (lane_sums_ready[3]),
    .best      (lane_best[16*3 +: 16]),
    .best_tap  (lane_best_tap[5*3 +: 5]),
    .second    (lane_second[16*3 +: 16]),
    .left      (lane_left[16*3 +: 16]),
    .right     (lane_right[16*3 +: 16]),
    .total     (lane_total[21*3 +: 21]),
    .ro_en     (ro_en[3]),
    .ro_addr   (ro_addr),
    .ro_rdata  (ro_rdata[64*3 +: 64])
  );

  acq_lane #(
    .TAPS (TAPS)
  ) u_lane4 (
    .clk       (core_clk),
    .rst_n     (lane_rst_sync_n[4]),
    .en        (lane_en),
    .test_en   (scan_en),
    .valid     (e_valid),
    .pair      (e_pair),
    .first     (e_first),
    .ms_end    (e_ms_end),
    .ms_index  (e_ms_index),
    .pass      (e_pass),
    .map       (e_map),
    .shift     (e_shift),
    .chips     (lane_chips[2*4 +: 2]),
    .freq_we   (lane_freq_we[4]),
    .freq      (lane_freq),
    .mag_shift (mag_shift),
    .peak_tap  (lane_peak_tap),
    .sum_valid (lane_sums_ready[4]),
    .best      (lane_best[16*4 +: 16]),
    .best_tap  (lane_best_tap[5*4 +: 5]),
    .second    (lane_second[16*4 +: 16]),
    .left      (lane_left[16*4 +: 16]),
    .right     (lane_right[16*4 +: 16]),
    .total     (lane_total[21*4 +: 21]),
    .ro_en     (ro_en[4]),
    .ro_addr   (ro_addr),
    .ro_rdata  (ro_rdata[64*4 +: 64])
  );

  acq_lane #(
    .TAPS (TAPS)
  ) u_lane5 (
    .clk       (core_clk),
    .rst_n     (lane_rst_sync_n[5]),
    .en        (lane_en),
    .test_en   (scan_en),
    .valid     (e_valid),
    .pair      (e_pair),
    .first     (e_first),
    .ms_end    (e_ms_end),
    .ms_index  (e_ms_index),
    .pass      (e_pass),
    .map       (e_map),
    .shift     (e_shift),
    .chips     (lane_chips[2*5 +: 2]),
    .freq_we   (lane_freq_we[5]),
    .freq      (lane_freq),
    .mag_shift (mag_shift),
    .peak_tap  (lane_peak_tap),
    .sum_valid (lane_sums_ready[5]),
    .best      (lane_best[16*5 +: 16]),
    .best_tap  (lane_best_tap[5*5 +: 5]),
    .second    (lane_second[16*5 +: 16]),
    .left      (lane_left[16*5 +: 16]),
    .right     (lane_right[16*5 +: 16]),
    .total     (lane_total[21*5 +: 21]),
    .ro_en     (ro_en[5]),
    .ro_addr   (ro_addr),
    .ro_rdata  (ro_rdata[64*5 +: 64])
  );

  acq_lane #(
    .TAPS (TAPS)
  ) u_lane6 (
    .clk       (core_clk),
    .rst_n     (lane_rst_sync_n[6]),
    .en        (lane_en),
    .test_en   (scan_en),
    .valid     (e_valid),
    .pair      (e_pair),
    .first     (e_first),
    .ms_end    (e_ms_end),
    .ms_index  (e_ms_index),
    .pass      (e_pass),
    .map       (e_map),
    .shift     (e_shift),
    .chips     (lane_chips[2*6 +: 2]),
    .freq_we   (lane_freq_we[6]),
    .freq      (lane_freq),
    .mag_shift (mag_shift),
    .peak_tap  (lane_peak_tap),
    .sum_valid (lane_sums_ready[6]),
    .best      (lane_best[16*6 +: 16]),
    .best_tap  (lane_best_tap[5*6 +: 5]),
    .second    (lane_second[16*6 +: 16]),
    .left      (lane_left[16*6 +: 16]),
    .right     (lane_right[16*6 +: 16]),
    .total     (lane_total[21*6 +: 21]),
    .ro_en     (ro_en[6]),
    .ro_addr   (ro_addr),
    .ro_rdata  (ro_rdata[64*6 +: 64])
  );

  acq_lane #(
    .TAPS (TAPS)
  ) u_lane7 (
    .clk       (core_clk),
    .rst_n     (lane_rst_sync_n[7]),
    .en        (lane_en),
    .test_en   (scan_en),
    .valid     (e_valid),
    .pair      (e_pair),
    .first     (e_first),
    .ms_end    (e_ms_end),
    .ms_index  (e_ms_index),
    .pass      (e_pass),
    .map       (e_map),
    .shift     (e_shift),
    .chips     (lane_chips[2*7 +: 2]),
    .freq_we   (lane_freq_we[7]),
    .freq      (lane_freq),
    .mag_shift (mag_shift),
    .peak_tap  (lane_peak_tap),
    .sum_valid (lane_sums_ready[7]),
    .best      (lane_best[16*7 +: 16]),
    .best_tap  (lane_best_tap[5*7 +: 5]),
    .second    (lane_second[16*7 +: 16]),
    .left      (lane_left[16*7 +: 16]),
    .right     (lane_right[16*7 +: 16]),
    .total     (lane_total[21*7 +: 21]),
    .ro_en     (ro_en[7]),
    .ro_addr   (ro_addr),
    .ro_rdata  (ro_rdata[64*7 +: 64])
  );

  // The lanes run in step, so their summaries are ready in the same cycle.
  assign lane_sum_valid = &lane_sums_ready;

  // DETECTION AND TIME SEARCH
  logic detect_rst_sync_n;
  logic search_rst_sync_n;

  acq_reset_sync u_detect_rst (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (detect_rst_sync_n)
  );

  acq_reset_sync u_search_rst (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (search_rst_sync_n)
  );

  acq_detect #(
    .TAPS (TAPS)
  ) u_detect (
    .clk         (core_clk),
    .rst_n       (detect_rst_sync_n),
    .test_en     (scan_en),
    .start       (det_start),
    .pass        (det_pass),
    .bins_log2   (bins_log2),
    .nsat_m1     (nsat_m1),
    .thresh_k    (thresh_k),
    .seq_number  (seq_number),
    .invalid     (invalid),
    .best        (lane_best),
    .best_tap    (lane_best_tap),
    .second      (lane_second),
    .left        (lane_left),
    .right       (lane_right),
    .total       (lane_total),
    .peak_tap    (lane_peak_tap),
    .desc_req    (det_desc_req),
    .desc_addr   (det_desc_addr),
    .desc_grant  (det_desc_grant),
    .desc_rdata  (desc_rdata),
    .ts_we       (ts_we),
    .ts_slot     (ts_slot),
    .ts_detected (ts_detected),
    .ts_offset   (ts_entry_offset),
    .ts_rate     (ts_rate),
    .m_valid     (det_valid),
    .m_data      (det_data),
    .m_last      (det_last),
    .m_ready     (det_ready),
    .busy        (det_busy)
  );

  acq_time_search #(
    .TAPS (TAPS)
  ) u_time_search (
    .clk           (core_clk),
    .rst_n         (search_rst_sync_n),
    .test_en       (scan_en),
    .ts_we         (ts_we),
    .ts_slot       (ts_slot),
    .ts_detected   (ts_detected),
    .ts_offset     (ts_entry_offset),
    .ts_rate       (ts_rate),
    .start         (ts_start),
    .nsat_m1       (nsat_m1),
    .ts_time       (ts_time),
    .ts_offset_cfg (ts_offset),
    .ts_grid       (ts_grid),
    .ts_limit      (ts_limit),
    .seq_number    (seq_number),
    .invalid       (invalid),
    .m_valid       (ts_valid),
    .m_data        (ts_data),
    .m_last        (ts_last),
    .m_ready       (ts_ready),
    .done          (ts_done)
  );

  // RESULTS

  // The result port has a reset synchronizer of its own, placed with the
  // output registers at the south edge, so that the reset gating of
  // res_tvalid does not hang on the core's long reset tree.
  logic results_rst_sync_n;

  acq_reset_sync u_results_rst (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (results_rst_sync_n)
  );

  acq_results u_results (
    .clk        (core_clk),
    .rst_n      (results_rst_sync_n),
    .det_valid  (det_valid),
    .det_data   (det_data),
    .det_last   (det_last),
    .det_ready  (det_ready),
    .ts_valid   (ts_valid),
    .ts_data    (ts_data),
    .ts_last    (ts_last),
    .ts_ready   (ts_ready),
    .map_valid  (map_valid),
    .map_data   (map_data),
    .map_last   (map_last),
    .map_ready  (map_ready),
    .res_tdata  (res_tdata),
    .res_tvalid (res_tvalid),
    .res_tlast  (res_tlast),
    .res_tready (res_tready)
  );

endmodule

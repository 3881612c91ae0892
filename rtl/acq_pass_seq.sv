// Command decoding, pass sequencing, descriptor prefetch and map readout of the core.
module acq_pass_seq #(
  parameter int TAPS = 32
) (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           cmd_valid,
  input  logic [2:0]     cmd_code,
  input  logic [23:0]    cfg_plan,
  input  logic [15:0]    cfg_bin_step,
  input  logic [27:0]    cfg_ts_time,
  input  logic [26:0]    cfg_ts_offset,
  input  logic [10:0]    cfg_ts_grid,
  input  logic [23:0]    cfg_ts_limit,
  output logic           cap_start,
  input  logic           cap_busy,
  input  logic           cap_valid,
  input  logic           cap_error,
  input  logic           fe_in_reset,
  output logic [7:0]     status,
  output logic           desc_ce,
  output logic           desc_we,
  output logic [5:0]     desc_addr,
  output logic [27:0]    desc_wdata,
  input  logic [27:0]    desc_rdata,
  input  logic           ring_desc_req,
  input  logic           ring_desc_we,
  input  logic [5:0]     ring_desc_addr,
  input  logic [27:0]    ring_desc_wdata,
  output logic           ring_desc_grant,
  input  logic           det_desc_req,
  input  logic [5:0]     det_desc_addr,
  output logic           det_desc_grant,
  output logic           step,
  output logic [13:0]    pair,
  output logic           fill,
  output logic           first,
  output logic           ms_end,
  output logic [3:0]     ms_index,
  output logic [3:0]     pass,
  output logic           map,
  output logic           gen_en,
  output logic [7:0]     gen_shadow_we,
  output logic           gen_shadow_word,
  output logic [27:0]    gen_shadow_data,
  output logic           gen_load,
  output logic           gen_advance,
  output logic [8*3-1:0] xbar_sel,
  output logic           lane_en,
  output logic [7:0]     lane_freq_we,
  output logic [23:0]    lane_freq,
  output logic [3:0]     mag_shift,
  input  logic           lane_sum_valid,
  output logic [7:0]     ro_en,
  output logic [7:0]     ro_addr,
  input  logic [8*64-1:0] ro_rdata,
  output logic           det_start,
  output logic [3:0]     det_pass,
  input  logic           det_busy,
  output logic [1:0]     bins_log2,
  output logic [3:0]     nsat_m1,
  output logic [7:0]     thresh_k,
  output logic [27:0]    ts_time,
  output logic [26:0]    ts_offset,
  output logic [10:0]    ts_grid,
  output logic [23:0]    ts_limit,
  output logic           ts_start,
  input  logic           ts_done,
  output logic [15:0]    seq_number,
  output logic           invalid,
  output logic           map_valid,
  output logic [63:0]    map_data,
  output logic           map_last,
  input  logic           map_ready
);

  localparam int BUBBLE = TAPS / 2 + 4;
  localparam int WORDS = TAPS / 4;
  localparam int LOAD_SLOT = 3;
  localparam logic [9:0] MS_LAST_PAIR = 10'd1022;
  localparam logic [3:0] LAST_MS = 4'd9;

  // COMMANDS

  logic snap_busy_q;
  logic snap_done_q;
  logic ro_busy_q;
  logic rejected_q;
  logic cap_start_q;
  logic lane_en_q;
  logic [15:0] seq_number_q;
  logic invalid_q;
  // A map readout is accepted only once a snapshot has run since the last core
  // reset, because until then the map RAMs hold nothing that this core wrote.
  // The flag is set while snap_busy_q is high, a cycle after the snapshot is
  // accepted, when the core refuses a readout as busy anyway.
  logic map_armed_q;

  logic idle;
  logic cmd_capture;
  logic cmd_snapshot;
  logic cmd_readout;
  logic readout_early;
  logic snap_finish;
  logic ro_finish;

  assign idle = ~cap_busy & ~snap_busy_q & ~ro_busy_q;
  assign cmd_capture = cmd_valid & idle & cmd_code[0];
  assign cmd_snapshot = cmd_valid & idle & ~cmd_code[0] & cmd_code[1];
  assign cmd_readout = cmd_valid & idle & ~cmd_code[0] & ~cmd_code[1] & cmd_code[2] & map_armed_q;
  // A map readout to an idle core before any snapshot is refused like a command to a busy core.
  assign readout_early = cmd_valid & idle & ~cmd_code[0] & ~cmd_code[1] & cmd_code[2] & ~map_armed_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snap_busy_q <= 1'b0;
      snap_done_q <= 1'b0;
      ro_busy_q <= 1'b0;
      rejected_q <= 1'b0;
      cap_start_q <= 1'b0;
      lane_en_q <= 1'b0;
      seq_number_q <= 16'd0;
      invalid_q <= 1'b0;
      map_armed_q <= 1'b0;
    end else begin
      cap_start_q <= cmd_capture;

      if (cmd_valid) begin
        rejected_q <= ~idle | readout_early;
      end

      if (snap_busy_q) begin
        map_armed_q <= 1'b1;
      end

      if (cmd_snapshot) begin
        snap_busy_q <= 1'b1;
        snap_done_q <= 1'b0;
        seq_number_q <= seq_number_q + 16'd1;
        invalid_q <= ~cap_valid;
      end else if (snap_finish) begin
        snap_busy_q <= 1'b0;
        snap_done_q <= 1'b1;
      end

      if (cmd_readout) begin
        ro_busy_q <= 1'b1;
      end else if (ro_finish) begin
        ro_busy_q <= 1'b0;
      end

      lane_en_q <= (snap_busy_q & ~snap_finish) | cmd_snapshot | (ro_busy_q & ~ro_finish) | cmd_readout;
    end
  end

  assign cap_start = cap_start_q;
  // The status byte leaves from flops of its own, so the ring node's copy,
  // taken on one core_clk edge, shows the state of one cycle.
  logic [7:0] status_q;

  always_ff @(posedge clk) begin
    status_q <= {fe_in_reset, rejected_q, cap_error, ro_busy_q, snap_done_q, snap_busy_q, cap_valid, cap_busy};
  end

  assign status = status_q;
  assign seq_number = seq_number_q;
  assign invalid = invalid_q;
  assign map = seq_number_q[0];
  assign gen_en = snap_busy_q;
  assign lane_en = lane_en_q;

  // CONFIGURATION

  logic [3:0]  nsat_m1_q;
  logic [1:0]  bins_log2_q;
  logic [3:0]  mag_shift_q;
  logic [7:0]  thresh_k_q;
  logic [15:0] bin_step_q;
  logic [27:0] ts_time_q;
  logic [26:0] ts_offset_q;
  logic [10:0] ts_grid_q;
  logic [23:0] ts_limit_q;
  logic [23:0] half_span;
  logic [23:0] neg_half_q;
  logic [3:0]  last_pass_q;

  always_ff @(posedge clk) begin
    if (cmd_snapshot) begin
      nsat_m1_q <= cfg_plan[3:0];
      bins_log2_q <= cfg_plan[5:4];
      mag_shift_q <= cfg_plan[11:8];
      thresh_k_q <= cfg_plan[23:16];
      bin_step_q <= cfg_bin_step;
      ts_time_q <= cfg_ts_time;
      ts_offset_q <= cfg_ts_offset;
      ts_grid_q <= cfg_ts_grid;
      ts_limit_q <= cfg_ts_limit;
    end
  end

  // Offset of bin 0 from the carrier: -(BINS/2) * BIN_STEP
  always_comb begin
    case (bins_log2_q)
      2'd0: half_span = 24'd0;
      2'd1: half_span = {8'd0, bin_step_q};
      2'd2: half_span = {7'd0, bin_step_q, 1'b0};
      default: half_span = {6'd0, bin_step_q, 2'd0};
    endcase
  end

  always_ff @(posedge clk) begin
    neg_half_q <= 24'd0 - half_span;
    last_pass_q <= 4'(({3'd0, nsat_m1_q} << bins_log2_q) >> 3);
  end

  assign nsat_m1 = nsat_m1_q;
  assign bins_log2 = bins_log2_q;
  assign mag_shift = mag_shift_q;
  assign thresh_k = thresh_k_q;
  assign ts_time = ts_time_q;
  assign ts_offset = ts_offset_q;
  assign ts_grid = ts_grid_q;
  assign ts_limit = ts_limit_q;

  // PASS STREAM

  logic        start_wait_q;    // snapshot accepted, pass 0 not yet loaded
  logic        run_q;           // pair stream of the snapshot running
  logic        gap_q;           // bubble or pass start
  logic [4:0]  gap_count_q;
  logic        gap_load_q;      // this gap loads the next pass
  logic [4:0]  fetch_pass_q;    // next pass to prefetch and load
  logic [3:0]  pass_q;
  logic [13:0] count_pair_q;    // next pair to issue
  logic [9:0]  count_ms_pair_q;
  logic [3:0]  count_ms_q;
  logic        count_first_q;
  logic        count_ms_last_q;
  logic        count_final_q;
  logic        step_q;
  logic [13:0] pair_q;
  logic        first_q;
  logic        ms_end_q;
  logic [3:0]  ms_index_q;
  logic        fill_q;
  logic        gen_load_q;
  logic        gen_advance_q;
  logic [8*3-1:0] xbar_sel_q;

  logic        more_passes;
  logic        issue;
  logic        load_now;
  logic        fill_now;
  logic        prefetch_done;
  logic        fetch_next;

  assign more_passes = fetch_pass_q <= {1'b0, last_pass_q};
  // The last pair waits for the detection of the pass before, because the
  // write-back that follows it overwrites the lane summaries.
  assign issue = run_q & ~gap_q & ~(count_final_q & det_busy);
  assign load_now = run_q & gap_q & gap_load_q & (gap_count_q == 5'(LOAD_SLOT));
  assign fill_now = run_q & gap_q & gap_load_q & (gap_count_q > 5'(LOAD_SLOT));
  assign fetch_next = issue & count_ms_last_q & (count_ms_q == 4'd0) & more_passes;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_wait_q <= 1'b0;
      run_q <= 1'b0;
      gap_q <= 1'b0;
      gap_count_q <= 5'd0;
      gap_load_q <= 1'b0;
      fetch_pass_q <= 5'd0;
      pass_q <= 4'd0;
      count_pair_q <= 14'd0;
      count_ms_pair_q <= 10'd0;
      count_ms_q <= 4'd0;
      count_first_q <= 1'b1;
      count_ms_last_q <= 1'b0;
      count_final_q <= 1'b0;
      step_q <= 1'b0;
      first_q <= 1'b0;
      ms_end_q <= 1'b0;
      fill_q <= 1'b0;
      gen_load_q <= 1'b0;
      gen_advance_q <= 1'b0;
    end else begin
      step_q <= issue;
      first_q <= issue & count_first_q;
      ms_end_q <= issue & count_ms_last_q;
      fill_q <= fill_now;
      gen_load_q <= load_now;
      gen_advance_q <= issue | fill_now;

      // Pass 0 starts once its prefetch has drained
      if (cmd_snapshot) begin
        start_wait_q <= 1'b1;
        fetch_pass_q <= 5'd0;
        count_pair_q <= 14'd0;
        count_ms_pair_q <= 10'd0;
        count_ms_q <= 4'd0;
        count_first_q <= 1'b1;
        count_ms_last_q <= 1'b0;
        count_final_q <= 1'b0;
      end else if (start_wait_q & prefetch_done) begin
        start_wait_q <= 1'b0;
        run_q <= 1'b1;
        gap_q <= 1'b1;
        gap_count_q <= 5'(LOAD_SLOT);
        gap_load_q <= 1'b1;
      end

      if (load_now) begin
        pass_q <= fetch_pass_q[3:0];
        fetch_pass_q <= fetch_pass_q + 5'd1;
      end

      if (run_q & gap_q) begin
        gap_count_q <= gap_count_q + 5'd1;
        if (gap_count_q == 5'(BUBBLE - 1)) begin
          gap_q <= 1'b0;
        end
      end

      if (issue) begin
        count_first_q <= 1'b0;
        if (count_ms_last_q) begin
          count_ms_pair_q <= 10'd0;
          gap_q <= 1'b1;
          gap_count_q <= 5'd0;
          gap_load_q <= count_final_q & more_passes;
        end else begin
          count_ms_pair_q <= count_ms_pair_q + 10'd1;
        end
        count_ms_last_q <= ~count_ms_last_q & (count_ms_pair_q == MS_LAST_PAIR - 10'd1);
        count_final_q <= ~count_ms_last_q & (count_ms_pair_q == MS_LAST_PAIR - 10'd1) & (count_ms_q == LAST_MS);
        if (count_final_q) begin
          count_pair_q <= 14'd0;
          count_ms_q <= 4'd0;
          count_first_q <= 1'b1;
          run_q <= more_passes;
        end else begin
          count_pair_q <= count_pair_q + 14'd1;
          count_ms_q <= count_ms_q + {3'd0, count_ms_last_q};
        end
      end
    end
  end

  // Pair and millisecond of the step
  always_ff @(posedge clk) begin
    if (issue) begin
      pair_q <= count_pair_q;
      ms_index_q <= count_ms_q;
    end
  end

  // Generator of satellite (8p + l) >> L is its slot modulo 8
  logic [8*3-1:0] xbar_next;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      xbar_next[3*lane +: 3] = 3'({fetch_pass_q[3:0], 3'(lane)} >> bins_log2_q);
    end
  end

  always_ff @(posedge clk) begin
    if (load_now) begin
      xbar_sel_q <= xbar_next;
    end
  end

  assign step = step_q;
  assign pair = pair_q;
  assign fill = fill_q;
  assign first = first_q;
  assign ms_end = ms_end_q;
  assign ms_index = ms_index_q;
  assign pass = pass_q;
  assign gen_load = gen_load_q;
  assign gen_advance = gen_advance_q;
  assign xbar_sel = xbar_sel_q;

  // DESCRIPTOR PREFETCH

  logic        pf_active_q;
  logic [3:0]  pf_sat_q;
  logic [2:0]  pf_index_q;
  logic [1:0]  pf_word_q;
  logic        pf_read_q;
  logic [5:0]  pf_addr_q;
  logic        pf_tag1_q;
  logic [1:0]  pf_tag1_word_q;
  logic [3:0]  pf_tag1_sat_q;
  logic        pf_tag2_q;
  logic [1:0]  pf_tag2_word_q;
  logic [3:0]  pf_tag2_sat_q;
  logic [7:0]  shadow_we_q;
  logic        shadow_word_q;
  logic [9:0]  carrier_low_q;
  logic [7:0]  freq_we_q;
  logic [2:0]  freq_left_q;
  logic [23:0] freq_q;

  logic        pf_start;
  logic [3:0]  pf_first_sat;
  logic [2:0]  pf_last_index;
  logic        pf_sat_end;
  logic        tag2_carrier;
  logic [2:0]  lane_base;
  logic [23:0] freq_a;
  logic [23:0] freq_b;

  assign pf_start = cmd_snapshot | fetch_next;
  assign pf_last_index = 3'(4'd8 >> bins_log2_q) - 3'd1;
  assign pf_sat_end = (pf_index_q == pf_last_index) | (pf_sat_q == nsat_m1_q);

  // First slot of the pass: (8p) >> L, below 16 for every pass in use
  assign pf_first_sat = 4'({fetch_pass_q[3:0], 3'd0} >> bins_log2_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pf_active_q <= 1'b0;
      pf_sat_q <= 4'd0;
      pf_index_q <= 3'd0;
      pf_word_q <= 2'd0;
      pf_read_q <= 1'b0;
      pf_tag1_q <= 1'b0;
      pf_tag2_q <= 1'b0;
      shadow_we_q <= 8'd0;
      freq_we_q <= 8'd0;
      freq_left_q <= 3'd0;
    end else begin
      // Pass 0 is fetched from slot 0 before the configuration is visible
      if (pf_start) begin
        pf_active_q <= 1'b1;
        pf_sat_q <= cmd_snapshot ? 4'd0 : pf_first_sat;
        pf_index_q <= 3'd0;
        pf_word_q <= 2'd0;
      end else if (pf_active_q) begin
        pf_word_q <= pf_word_q + 2'd1;
        if (pf_word_q == 2'd3) begin
          pf_sat_q <= pf_sat_q + 4'd1;
          pf_index_q <= pf_index_q + 3'd1;
          if (pf_sat_end) begin
            pf_active_q <= 1'b0;
          end
        end
      end

      // Words 0, 1 and 2 of each slot, then a free cycle for the lane writes
      pf_read_q <= pf_active_q & (pf_word_q != 2'd3);
      pf_tag1_q <= pf_read_q;
      pf_tag2_q <= pf_tag1_q;

      // Shadow writes meet their word on the RAM output
      shadow_we_q <= 8'd0;
      if (pf_tag1_q & ~pf_tag1_word_q[1]) begin
        shadow_we_q[pf_tag1_sat_q[2:0]] <= 1'b1;
      end

      if (tag2_carrier) begin
        freq_we_q <= 8'd1 << lane_base;
        freq_left_q <= 3'(4'd8 >> (2'd3 - bins_log2_q)) - 3'd1;
      end else if (freq_left_q != 3'd0) begin
        freq_we_q <= freq_we_q << 1;
        freq_left_q <= freq_left_q - 3'd1;
      end else begin
        freq_we_q <= 8'd0;
      end
    end
  end

  assign tag2_carrier = pf_tag2_q & (pf_tag2_word_q == 2'd2);
  assign lane_base = 3'(pf_tag2_sat_q << bins_log2_q);
  assign freq_a = tag2_carrier ? {desc_rdata[13:0], carrier_low_q} : freq_q;
  assign freq_b = tag2_carrier ? neg_half_q : {8'd0, bin_step_q};

  always_ff @(posedge clk) begin
    pf_addr_q <= {pf_sat_q, pf_word_q};
    pf_tag1_word_q <= pf_addr_q[1:0];
    pf_tag1_sat_q <= pf_addr_q[5:2];
    pf_tag2_word_q <= pf_tag1_word_q;
    pf_tag2_sat_q <= pf_tag1_sat_q;
    shadow_word_q <= pf_tag1_word_q[0];
    if (pf_tag2_q & (pf_tag2_word_q == 2'd1)) begin
      carrier_low_q <= desc_rdata[27:18];
    end
    if (tag2_carrier | (freq_left_q != 3'd0)) begin
      freq_q <= freq_a + freq_b;
    end
  end

  assign prefetch_done = ~pf_start & ~pf_active_q & ~pf_read_q & ~pf_tag1_q & ~pf_tag2_q;
  assign gen_shadow_we = shadow_we_q;
  assign gen_shadow_word = shadow_word_q;
  assign gen_shadow_data = desc_rdata;
  assign lane_freq_we = freq_we_q;
  assign lane_freq = freq_q;

  // DESCRIPTOR RAM ARBITER

  assign desc_ce = pf_read_q | det_desc_req | ring_desc_req;
  assign desc_we = ~pf_read_q & ~det_desc_req & ring_desc_req & ring_desc_we;
  assign desc_addr = pf_read_q ? pf_addr_q : (det_desc_req ? det_desc_addr : ring_desc_addr);
  assign desc_wdata = ring_desc_wdata;
  assign det_desc_grant = det_desc_req & ~pf_read_q;
  assign ring_desc_grant = ring_desc_req & ~pf_read_q & ~det_desc_req;

  // DETECTION AND TIME SEARCH HAND-OFF

  logic       det_start_q;
  logic [3:0] det_pass_q;
  logic       ts_wait_q;
  logic       ts_armed_q;
  logic       ts_start_q;
  logic       ts_run_q;

  assign snap_finish = ts_run_q & ts_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      det_start_q <= 1'b0;
      det_pass_q <= 4'd0;
      ts_wait_q <= 1'b0;
      ts_armed_q <= 1'b0;
      ts_start_q <= 1'b0;
      ts_run_q <= 1'b0;
    end else begin
      det_start_q <= lane_sum_valid & snap_busy_q;

      if (cmd_snapshot) begin
        det_pass_q <= 4'd0;
      end else if (det_start_q) begin
        det_pass_q <= det_pass_q + 4'd1;
      end

      // Detection raises busy a cycle after its start, so wait for that
      ts_wait_q <= det_start_q & (det_pass_q == last_pass_q);
      if (ts_wait_q) begin
        ts_armed_q <= 1'b1;
      end else if (ts_armed_q & ~det_busy) begin
        ts_armed_q <= 1'b0;
      end
      ts_start_q <= ts_armed_q & ~det_busy;

      if (ts_start_q) begin
        ts_run_q <= 1'b1;
      end else if (ts_done) begin
        ts_run_q <= 1'b0;
      end
    end
  end

  assign det_start = det_start_q;
  assign det_pass = det_pass_q;
  assign ts_start = ts_start_q;

  // MAP READOUT

  logic [3:0]  ro_pass_q;
  logic [2:0]  ro_lane_q;
  logic [3:0]  ro_beat_q;       // 0 is the header
  logic        ro_wait_q;       // beat in preparation
  logic [7:0]  ro_en_q;
  logic [7:0]  ro_addr_q;
  logic        ro_read1_q;
  logic        ro_read2_q;
  logic        map_valid_q;
  logic        map_last_q;
  logic [63:0] map_data_q;
  logic [63:0] lane_word;
  logic        beat_taken;
  logic        packet_end;
  logic [63:0] header;

  assign beat_taken = map_valid_q & map_ready;
  assign packet_end = ro_beat_q == 4'(WORDS);
  assign ro_finish = beat_taken & packet_end & (ro_lane_q == 3'd7) & (ro_pass_q == 4'd15);
  assign lane_word = ro_rdata[64*ro_lane_q +: 64];
  assign header = {24'd0, ro_lane_q, ro_pass_q, invalid_q, seq_number_q, 8'(WORDS), 8'h03};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ro_pass_q <= 4'd0;
      ro_lane_q <= 3'd0;
      ro_beat_q <= 4'd0;
      ro_wait_q <= 1'b0;
      ro_en_q <= 8'd0;
      ro_read1_q <= 1'b0;
      ro_read2_q <= 1'b0;
      map_valid_q <= 1'b0;
      map_last_q <= 1'b0;
    end else begin
      ro_en_q <= 8'd0;
      ro_read1_q <= |ro_en_q;
      ro_read2_q <= ro_read1_q;

      if (cmd_readout) begin
        ro_pass_q <= 4'd0;
        ro_lane_q <= 3'd0;
        ro_beat_q <= 4'd0;
      end else if (ro_busy_q & ~ro_wait_q & ~map_valid_q) begin
        ro_wait_q <= 1'b1;
        if (ro_beat_q != 4'd0) begin
          ro_en_q[ro_lane_q] <= 1'b1;
        end
      end

      if (ro_wait_q & ((ro_beat_q == 4'd0) | ro_read2_q)) begin
        ro_wait_q <= 1'b0;
        map_valid_q <= 1'b1;
        map_last_q <= packet_end;
      end else if (beat_taken) begin
        map_valid_q <= 1'b0;
        map_last_q <= 1'b0;
        if (packet_end) begin
          ro_beat_q <= 4'd0;
          ro_lane_q <= ro_lane_q + 3'd1;
          if (ro_lane_q == 3'd7) begin
            ro_pass_q <= ro_pass_q + 4'd1;
          end
        end else begin
          ro_beat_q <= ro_beat_q + 4'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    ro_addr_q <= {seq_number_q[0], ro_pass_q, 3'(ro_beat_q - 4'd1)};
    if (ro_wait_q) begin
      map_data_q <= (ro_beat_q == 4'd0) ? header : lane_word;
    end
  end

  assign ro_en = ro_en_q;
  assign ro_addr = ro_addr_q;
  assign map_valid = map_valid_q;
  assign map_data = map_data_q;
  assign map_last = map_last_q;

endmodule

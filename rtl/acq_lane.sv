// Carrier wipeoff, tap correlation and non-coherent sums of one lane.
module acq_lane #(
  parameter int TAPS = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        en,
  input  logic        test_en,
  input  logic        valid,
  input  logic [7:0]  pair,
  input  logic        first,
  input  logic        ms_end,
  input  logic [3:0]  ms_index,
  input  logic [3:0]  pass,
  input  logic        map,
  input  logic        shift,
  input  logic [1:0]  chips,
  input  logic        freq_we,
  input  logic [23:0] freq,
  input  logic [3:0]  mag_shift,
  input  logic [4:0]  peak_tap,                  // best tap of the satellite, from detection
  output logic        sum_valid,
  output logic [15:0] best,
  output logic [4:0]  best_tap,
  output logic [15:0] second,
  output logic [15:0] left,
  output logic [15:0] right,
  output logic [20:0] total,
  input  logic        ro_en,
  input  logic [7:0]  ro_addr,
  output logic [63:0] ro_rdata
);

  localparam int PAIRS = TAPS / 2;
  localparam int WORDS = TAPS / 4;

  // CLOCK GATE
  logic gate_enable;
  logic gclk;

  assign gate_enable = en | !rst_n;

  acq_clock_gate u_clock_gate (
    .clk     (clk),
    .en      (gate_enable),
    .test_en (test_en),
    .gclk    (gclk)
  );

  // INPUT REGISTERS
  logic       in_valid;
  logic [7:0] in_pair;
  logic       in_first;
  logic       in_ms_end;
  logic [3:0] in_ms_index;
  logic [3:0] in_pass;
  logic       in_map;
  logic       in_shift;
  logic [1:0] in_chips;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= valid;
    end
  end

  always_ff @(posedge gclk) begin
    in_pair <= pair;
    in_first <= first;
    in_ms_end <= ms_end;
    in_ms_index <= ms_index;
    in_pass <= pass;
    in_map <= map;
    in_shift <= shift;
    in_chips <= chips;
  end

  // CARRIER NCO
  // The shadow sits on the free-running clock so that a write is never lost to a closed gate.
  logic [23:0] freq_shadow;
  logic [23:0] freq_active;
  logic [22:0] phase_pair;                       // phase of the earlier sample over two
  logic [2:0]  phase_odd;                        // octant of the later sample
  logic        nco_valid;
  logic        nco_end;
  logic [7:0]  nco_pair;
  logic        nco_shift;
  logic [1:0]  nco_chips;

  always_ff @(posedge clk) begin
    if (freq_we) begin
      freq_shadow <= freq;
    end
  end

  always_ff @(posedge gclk) begin
    if (in_valid) begin
      if (in_first) begin
        freq_active <= freq_shadow;
        phase_pair <= 23'd0;
      end else begin
        phase_pair <= phase_pair + freq_active[22:0];
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      nco_valid <= 1'b0;
      nco_end <= 1'b0;
    end else begin
      nco_valid <= in_valid;
      nco_end <= in_valid & in_ms_end;
    end
  end

  always_ff @(posedge gclk) begin
    nco_pair <= in_pair;
    nco_shift <= in_shift;
    nco_chips <= in_chips;
  end

  assign phase_odd = 3'(({phase_pair, 1'b0} + freq_active) >> 21);

  // WIPEOFF
  // A wiped sample x is always odd, so it is kept as (x - 1) / 2.
  logic signed [3:0] wipe_i0;
  logic signed [3:0] wipe_q0;
  logic signed [3:0] wipe_i1;
  logic signed [3:0] wipe_q1;
  logic              wipe_valid;
  logic              wipe_end;
  logic              wipe_shift;
  logic [1:0]        wipe_chips;

  // Sign-magnitude sample part times a carrier value of 1 or 2.
  function automatic logic signed [4:0] scale(input logic [1:0] part, input logic two, input logic negative);
    logic [2:0] magnitude;
    magnitude = part[0] ? 3'd3 : 3'd1;
    if (two) begin
      magnitude = {magnitude[1:0], 1'b0};
    end
    return (part[1] ^ negative) ? -5'(magnitude) : 5'(magnitude);
  endfunction

  // C is 2 at phases 0, 3, 4, 7 and negative at 2 to 5, S is 2 at 1, 2, 5, 6 and negative at 4 to 7.
  function automatic logic signed [4:0] wipe_real(input logic [3:0] sample, input logic [2:0] phase);
    return scale(sample[1:0], phase[1] ~^ phase[0], phase[2] ^ phase[1]) + scale(sample[3:2], phase[1] ^ phase[0], phase[2]);
  endfunction

  function automatic logic signed [4:0] wipe_imag(input logic [3:0] sample, input logic [2:0] phase);
    return scale(sample[3:2], phase[1] ~^ phase[0], phase[2] ^ phase[1]) - scale(sample[1:0], phase[1] ^ phase[0], phase[2]);
  endfunction

  always_ff @(posedge gclk) begin
    wipe_i0 <= 4'(wipe_real(nco_pair[3:0], phase_pair[22:20]) >>> 1);
    wipe_q0 <= 4'(wipe_imag(nco_pair[3:0], phase_pair[22:20]) >>> 1);
    wipe_i1 <= 4'(wipe_real(nco_pair[7:4], phase_odd) >>> 1);
    wipe_q1 <= 4'(wipe_imag(nco_pair[7:4], phase_odd) >>> 1);
    wipe_shift <= nco_shift;
    wipe_chips <= nco_chips;
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      wipe_valid <= 1'b0;
      wipe_end <= 1'b0;
    end else begin
      wipe_valid <= nco_valid;
      wipe_end <= nco_end;
    end
  end

  // PAIR SUMS
  // Sums and differences of two odd samples are even, so the accumulators hold half the
  // correlation and drop its bit 0.
  logic signed [4:0] sum_i;                     // (x0 + x1) / 2
  logic signed [4:0] sum_q;
  logic signed [4:0] diff_i;                    // (x0 - x1) / 2
  logic signed [4:0] diff_q;
  logic signed [4:0] a_pos_i;
  logic        [4:1] a_neg_i;                   // negation keeps bit 0
  logic signed [4:0] b_pos_i;
  logic        [4:1] b_neg_i;
  logic signed [4:0] a_pos_q;
  logic        [4:1] a_neg_q;
  logic signed [4:0] b_pos_q;
  logic        [4:1] b_neg_q;
  logic signed [4:0] a_min_i;
  logic signed [4:0] b_min_i;
  logic signed [4:0] a_min_q;
  logic signed [4:0] b_min_q;

  assign sum_i = 5'(wipe_i0) + 5'(wipe_i1) + 5'sd1;
  assign sum_q = 5'(wipe_q0) + 5'(wipe_q1) + 5'sd1;
  assign diff_i = 5'(wipe_i0) - 5'(wipe_i1);
  assign diff_q = 5'(wipe_q0) - 5'(wipe_q1);

  // Bubbles feed zeros, so the accumulators add in every cycle they do not shift.
  always_ff @(posedge gclk) begin
    if (wipe_valid) begin
      a_pos_i <= sum_i;
      a_neg_i <= 4'(-sum_i >>> 1);
      b_pos_i <= diff_i;
      b_neg_i <= 4'(-diff_i >>> 1);
      a_pos_q <= sum_q;
      a_neg_q <= 4'(-sum_q >>> 1);
      b_pos_q <= diff_q;
      b_neg_q <= 4'(-diff_q >>> 1);
    end else begin
      a_pos_i <= 5'd0;
      a_neg_i <= 4'd0;
      b_pos_i <= 5'd0;
      b_neg_i <= 4'd0;
      a_pos_q <= 5'd0;
      a_neg_q <= 4'd0;
      b_pos_q <= 5'd0;
      b_neg_q <= 4'd0;
    end
  end

  assign a_min_i = {a_neg_i, a_pos_i[0]};
  assign b_min_i = {b_neg_i, b_pos_i[0]};
  assign a_min_q = {a_neg_q, a_pos_q[0]};
  assign b_min_q = {b_neg_q, b_pos_q[0]};

  // REPLICA WINDOW
  logic [TAPS:0]   window;                       // window[j] is the chip of sample m + 1 - j
  logic [TAPS:0]   window_next;
  logic [TAPS-1:0] tap_equal;

  assign window_next = wipe_shift ? {window[TAPS-2:0], wipe_chips[0], wipe_chips[1]} : window;

  always_ff @(posedge gclk) begin
    window <= window_next;
    tap_equal <= window_next[TAPS-1:0] ~^ window_next[TAPS:1];
  end

  // TAP ACCUMULATORS
  // The dump select is copied once for every two taps, so that each copy
  // drives 60 flops and stays out of the accumulate loop's critical path.
  logic               dump;
  logic [PAIRS-1:0]   dump_tap;
  logic signed [14:0] acc_i [TAPS];             // half of the in-phase correlation
  logic signed [14:0] acc_q [TAPS];

  for (genvar k = 0; k < TAPS; k++) begin : g_tap
    logic signed [4:0]  term_i;
    logic signed [4:0]  term_q;
    logic signed [14:0] next_i;
    logic signed [14:0] next_q;

    assign term_i = tap_equal[k] ? (window[k+1] ? a_min_i : a_pos_i) : (window[k+1] ? b_min_i : b_pos_i);
    assign term_q = tap_equal[k] ? (window[k+1] ? a_min_q : a_pos_q) : (window[k+1] ? b_min_q : b_pos_q);
    assign next_i = acc_i[k] + 15'(term_i);
    assign next_q = acc_q[k] + 15'(term_q);

    if (k < TAPS - 2) begin : g_shift
      always_ff @(posedge gclk) begin
        acc_i[k] <= dump_tap[k/2] ? acc_i[k+2] : next_i;
        acc_q[k] <= dump_tap[k/2] ? acc_q[k+2] : next_q;
      end
    end else begin : g_top
      always_ff @(posedge gclk) begin
        acc_i[k] <= dump_tap[k/2] ? 15'sd0 : next_i;
        acc_q[k] <= dump_tap[k/2] ? 15'sd0 : next_q;
      end
    end
  end

  // DUMP AND WRITE-BACK CONTROL
  // Reset starts a dump without write-back, which clears the accumulators before the first pass.
  logic       wb_active;
  logic [4:0] wb_cycle;                           // cycles since the first dump cycle
  logic       wb_zero;                            // first millisecond, no old sums
  logic       wb_peak;                            // tenth millisecond, feed the peak search
  logic [4:0] wb_base;                            // map and pass
  logic       acc_end;                            // last pair of the millisecond is being added

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      acc_end <= 1'b0;
    end else begin
      acc_end <= wipe_end;
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      dump <= 1'b1;
      dump_tap <= '1;
      wb_active <= 1'b0;
      wb_cycle <= 5'd0;
    end else if (acc_end) begin
      dump <= 1'b1;
      dump_tap <= '1;
      wb_active <= 1'b1;
      wb_cycle <= 5'd0;
    end else begin
      if (dump | wb_active) begin
        wb_cycle <= wb_cycle + 5'd1;
      end
      if (wb_cycle == 5'(PAIRS - 1)) begin
        dump <= 1'b0;
        dump_tap <= '0;
      end
      if (wb_cycle == 5'(PAIRS + 3)) begin
        wb_active <= 1'b0;
      end
    end
  end

  // The previous write-back ended long before the next mark, so the marks are taken at the input.
  always_ff @(posedge gclk) begin
    if (in_valid & in_ms_end) begin
      wb_zero <= in_ms_index == 4'd0;
      wb_peak <= in_ms_index == 4'd9;
      wb_base <= {in_map, in_pass};
    end
  end

  // MAGNITUDE
  // A local copy of the shift, static through a snapshot, keeps the
  // sequencer's register off the magnitude paths of all eight lanes.
  logic [3:0]  mag_shift_q;
  logic [14:0] mag_even;
  logic [14:0] mag_odd;
  logic [14:0] hold_even;
  logic [14:0] hold_odd;

  acq_lane_mag u_mag_even (
    .clk       (gclk),
    .half_i    (acc_i[0]),
    .half_q    (acc_q[0]),
    .mag_shift (mag_shift_q),
    .mag_out   (mag_even)
  );

  acq_lane_mag u_mag_odd (
    .clk       (gclk),
    .half_i    (acc_i[1]),
    .half_q    (acc_q[1]),
    .mag_shift (mag_shift_q),
    .mag_out   (mag_odd)
  );

  always_ff @(posedge gclk) begin
    mag_shift_q <= mag_shift;
  end

  always_ff @(posedge gclk) begin
    hold_even <= mag_even;
    hold_odd <= mag_odd;
  end

  // READ-MODIFY-WRITE
  // Word w is read in cycle 1 + 2w, updated in 3 + 2w and written in 4 + 2w.
  logic        ram_read;
  logic        ram_write;
  logic [2:0]  ram_word;
  logic        ram_ce;
  logic [7:0]  ram_addr;
  logic [63:0] ram_rdata;
  logic [63:0] old_word;
  logic [63:0] new_word;
  logic [63:0] write_word;
  logic [14:0] increment [4];

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      ram_read <= 1'b0;
      ram_write <= 1'b0;
    end else begin
      ram_read <= wb_active & !wb_zero & !wb_cycle[0] & (wb_cycle <= 5'(2 * WORDS - 2));
      ram_write <= wb_active & wb_cycle[0] & (wb_cycle >= 5'd3) & (wb_cycle <= 5'(2 * WORDS + 1));
    end
  end

  always_ff @(posedge gclk) begin
    ram_word <= wb_cycle[0] ? 3'(wb_cycle[4:1] - 4'd1) : 3'(wb_cycle[4:1]);
  end

  assign increment[0] = hold_even;
  assign increment[1] = hold_odd;
  assign increment[2] = mag_even;
  assign increment[3] = mag_odd;
  assign old_word = wb_zero ? 64'd0 : ram_rdata;

  for (genvar i = 0; i < 4; i++) begin : g_saturate
    logic [16:0] sum;

    assign sum = 17'(old_word[16*i +: 16]) + 17'(increment[i]);
    assign new_word[16*i +: 16] = sum[16] ? 16'hffff : sum[15:0];
  end

  // The word stays for its write in the next cycle, then its upper half moves down for the peak search.
  always_ff @(posedge gclk) begin
    write_word[31:0] <= wb_cycle[0] ? new_word[31:0] : write_word[63:32];
    write_word[63:32] <= new_word[63:32];
  end

  // LANE RAM
  assign ram_ce = ram_read | ram_write | ro_en;
  assign ram_addr = (ram_read | ram_write) ? {wb_base, ram_word} : ro_addr;

  acq_ram_256x64 u_lane_ram (
    .clk     (gclk),
    .rst_n   (rst_n),
    .test_en (test_en),
    .ce      (ram_ce),
    .we      (ram_write),
    .addr    (ram_addr),
    .wdata   (write_word),
    .rdata   (ram_rdata)
  );

  assign ro_rdata = ram_rdata;

  // PEAK SEARCH
  // Detection sits up to half the die away. The copy of its peak_tap splits the way out from the
  // window select and the way back.
  logic        peak_valid;
  logic [3:0]  peak_index;
  logic [4:0]  peak_tap_q;

  always_ff @(posedge clk) begin
    peak_tap_q <= peak_tap;
  end

  assign peak_valid = wb_active & wb_peak & (wb_cycle >= 5'd4) & (wb_cycle <= 5'(PAIRS + 3));
  assign peak_index = 4'(wb_cycle - 5'd4);

  acq_lane_peak u_peak (
    .clk        (gclk),
    .rst_n      (rst_n),
    .pair_valid (peak_valid),
    .pair_index (peak_index),
    .sum_even   (write_word[15:0]),
    .sum_odd    (write_word[31:16]),
    .peak_tap   (peak_tap_q),
    .best       (best),
    .best_tap   (best_tap),
    .second     (second),
    .left       (left),
    .right      (right),
    .total      (total)
  );

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= wb_active & wb_peak & (wb_cycle == 5'(PAIRS + 3));
    end
  end

endmodule

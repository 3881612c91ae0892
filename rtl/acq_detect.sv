// Lane combining, threshold test and satellite packets of one pass.
module acq_detect #(
  parameter int TAPS = 32
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_en,
  input  logic            start,
  input  logic [3:0]      pass,
  input  logic [1:0]      bins_log2,
  input  logic [3:0]      nsat_m1,
  input  logic [7:0]      thresh_k,
  input  logic [15:0]     seq_number,
  input  logic            invalid,
  input  logic [8*16-1:0] best,
  input  logic [8*5-1:0]  best_tap,
  input  logic [8*16-1:0] second,
  input  logic [8*16-1:0] left,
  input  logic [8*16-1:0] right,
  input  logic [8*21-1:0] total,
  output logic [4:0]      peak_tap,
  output logic            desc_req,
  output logic [5:0]      desc_addr,
  input  logic            desc_grant,
  input  logic [27:0]     desc_rdata,
  output logic            ts_we,
  output logic [3:0]      ts_slot,
  output logic            ts_detected,
  output logic [5:0]      ts_offset,
  output logic [13:0]     ts_rate,
  output logic            m_valid,
  output logic [63:0]     m_data,
  output logic            m_last,
  input  logic            m_ready,
  output logic            busy
);

  localparam logic [5:0] TAP_CENTRE = 6'(TAPS / 2);
  localparam logic [4:0] NOISE_TAPS = 5'(TAPS - 3);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] NEXT = 3'd1;
  localparam logic [2:0] GATHER = 3'd2;
  localparam logic [2:0] MULTIPLY = 3'd3;
  localparam logic [2:0] COMPARE = 3'd4;
  localparam logic [2:0] DECIDE = 3'd5;
  localparam logic [2:0] SEND = 3'd6;

  // CLOCK GATE
  // Detection runs only from its start to the end of its last satellite, so its flops hold their state in between.
  logic gate_enable;
  logic gclk;

  assign gate_enable = busy | !rst_n;

  acq_clock_gate u_clock_gate (
    .clk     (clk),
    .en      (gate_enable),
    .test_en (test_en),
    .gclk    (gclk)
  );

  // SATELLITE SEQUENCE
  logic [2:0]  state_q;
  logic        busy_q;
  logic [6:0]  satellite_q;
  logic [3:0]  lane_base_q;      // first lane of the satellite
  logic [3:0]  bin_count;
  logic        satellite_used;
  logic        gathered;
  logic [2:0]  multiply_count_q;
  logic [1:0]  beat_q;
  logic        send_q;
  logic        table_we_q;
  logic        combine_done_q;
  logic        desc_done_q;

  assign bin_count = 4'd1 << bins_log2;
  assign satellite_used = ~lane_base_q[3] & (satellite_q <= {3'b000, nsat_m1});
  assign gathered = combine_done_q & desc_done_q;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      busy_q <= 1'b0;
      send_q <= 1'b0;
      table_we_q <= 1'b0;
    end else begin
      table_we_q <= 1'b0;
      case (state_q)
        IDLE: begin
          if (start) begin
            busy_q <= 1'b1;
            state_q <= NEXT;
          end
        end
        NEXT: begin
          if (satellite_used) begin
            state_q <= GATHER;
          end else begin
            busy_q <= 1'b0;
            state_q <= IDLE;
          end
        end
        GATHER: begin
          if (gathered) begin
            state_q <= MULTIPLY;
          end
        end
        MULTIPLY: begin
          if (multiply_count_q == 3'd7) begin
            state_q <= COMPARE;
          end
        end
        COMPARE: begin
          state_q <= DECIDE;
        end
        DECIDE: begin
          table_we_q <= 1'b1;
          send_q <= 1'b1;
          state_q <= SEND;
        end
        default: begin
          if (m_ready && beat_q == 2'd2) begin
            send_q <= 1'b0;
            state_q <= NEXT;
          end
        end
      endcase
    end
  end

  always_ff @(posedge gclk) begin
    if (state_q == IDLE) begin
      satellite_q <= {pass, 3'b000} >> bins_log2;
      lane_base_q <= 4'd0;
    end else if (send_q && m_ready && beat_q == 2'd2) begin
      satellite_q <= satellite_q + 7'd1;
      lane_base_q <= lane_base_q + bin_count;
    end
  end

  always_ff @(posedge gclk) begin
    if (state_q != MULTIPLY) begin
      multiply_count_q <= 3'd0;
    end else begin
      multiply_count_q <= multiply_count_q + 3'd1;
    end
  end

  always_ff @(posedge gclk) begin
    if (state_q != SEND) begin
      beat_q <= 2'd0;
    end else if (m_ready) begin
      beat_q <= beat_q + 2'd1;
    end
  end

  assign busy = busy_q | start;

  // DESCRIPTOR READS
  logic        desc_req_q;
  logic        desc_word_q;
  logic        read_issued_q;
  logic        read_word_q;
  logic        read_back_q;
  logic        read_back_word_q;
  logic [14:0] predicted_delay_q;
  logic [6:0]  predicted_ms_q;
  logic [13:0] delay_rate_q;
  logic        slot_valid_q;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      desc_req_q <= 1'b0;
      desc_word_q <= 1'b0;
      read_issued_q <= 1'b0;
      read_back_q <= 1'b0;
      desc_done_q <= 1'b0;
    end else begin
      read_issued_q <= desc_req_q & desc_grant;
      read_back_q <= read_issued_q;
      if (state_q == NEXT) begin
        desc_req_q <= satellite_used;
        desc_word_q <= 1'b0;
        desc_done_q <= 1'b0;
      end else begin
        if (desc_req_q && desc_grant) begin
          desc_word_q <= 1'b1;
          desc_req_q <= ~desc_word_q;
        end
        if (read_back_q && read_back_word_q) begin
          desc_done_q <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge gclk) begin
    read_word_q <= desc_word_q;
    read_back_word_q <= read_word_q;
  end

  assign desc_req = desc_req_q;
  assign desc_addr = {satellite_q[3:0], 1'b1, desc_word_q};

  // Slot bits 84:70, 91:85, 105:92 and 106 from words 2 and 3.
  always_ff @(posedge gclk) begin
    if (read_back_q && !read_back_word_q) begin
      predicted_delay_q[13:0] <= desc_rdata[27:14];
    end
    if (read_back_q && read_back_word_q) begin
      predicted_delay_q[14] <= desc_rdata[0];
      predicted_ms_q <= desc_rdata[7:1];
      delay_rate_q <= desc_rdata[21:8];
      slot_valid_q <= desc_rdata[22];
    end
  end

  // LANE SELECT
  // The lanes are read twice: once for the summaries, then for their second peak against the best tap.
  logic        combine_run_q;
  logic        second_run_q;
  logic        best_known;
  logic        tap_sent_q;       // peak_tap has reached the lanes' copies
  logic [2:0]  lane_q;
  logic [2:0]  bin_q;
  logic        bin_last;
  logic        s1_valid_q;
  logic        s1_first_q;
  logic        s1_last_q;
  logic [15:0] s1_best_q;
  logic [15:0] s1_left_q;
  logic [15:0] s1_right_q;
  logic [20:0] s1_total_q;
  logic [4:0]  s1_tap_q;
  logic [2:0]  s1_bin_q;
  logic        s2_valid_q;
  logic        s2_last_q;

  assign bin_last = ({1'b0, bin_q} == bin_count - 4'd1);
  assign best_known = s2_valid_q & s2_last_q;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      combine_run_q <= 1'b0;
      second_run_q <= 1'b0;
      tap_sent_q <= 1'b0;
      s1_valid_q <= 1'b0;
    end else begin
      s1_valid_q <= combine_run_q;
      tap_sent_q <= best_known;
      if (state_q == NEXT) begin
        combine_run_q <= satellite_used;
        second_run_q <= 1'b0;
      end else if (tap_sent_q) begin
        second_run_q <= 1'b1;
      end else if (bin_last) begin
        combine_run_q <= 1'b0;
        second_run_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (state_q == NEXT || tap_sent_q) begin
      lane_q <= lane_base_q[2:0];
      bin_q <= 3'd0;
    end else if (combine_run_q || second_run_q) begin
      lane_q <= lane_q + 3'd1;
      bin_q <= bin_q + 3'd1;
    end
  end

  always_ff @(posedge gclk) begin
    if (combine_run_q) begin
      s1_first_q <= (bin_q == 3'd0);
      s1_last_q <= bin_last;
      s1_best_q <= best[16*lane_q +: 16];
      s1_left_q <= left[16*lane_q +: 16];
      s1_right_q <= right[16*lane_q +: 16];
      s1_total_q <= total[21*lane_q +: 21];
      s1_tap_q <= best_tap[5*lane_q +: 5];
      s1_bin_q <= bin_q;
    end
  end

  // PEAKS AND NOISE
  logic        s2_first_q;
  logic [17:0] s2_peak_sum_q;    // best + left + right
  logic [20:0] s2_total_q;
  logic        s3_valid_q;
  logic        s3_first_q;
  logic        s3_last_q;
  logic [20:0] s3_noise_q;
  logic [15:0] peak_q;
  logic [4:0]  tap_q;
  logic [2:0]  bin_of_peak_q;
  logic [23:0] noise_q;
  logic        lane_wins;

  assign lane_wins = s1_first_q | (s1_best_q > peak_q);

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      s2_valid_q <= 1'b0;
      s3_valid_q <= 1'b0;
      combine_done_q <= 1'b0;
    end else begin
      s2_valid_q <= s1_valid_q;
      s3_valid_q <= s2_valid_q;
      if (state_q == NEXT) begin
        combine_done_q <= 1'b0;
      end else if (s3_valid_q && s3_last_q) begin
        combine_done_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (s1_valid_q) begin
      s2_first_q <= s1_first_q;
      s2_last_q <= s1_last_q;
      s2_peak_sum_q <= {2'b00, s1_best_q} + {2'b00, s1_left_q} + {2'b00, s1_right_q};
      s2_total_q <= s1_total_q;
      if (lane_wins) begin
        peak_q <= s1_best_q;
        tap_q <= s1_tap_q;
        bin_of_peak_q <= s1_bin_q;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (s2_valid_q) begin
      s3_first_q <= s2_first_q;
      s3_last_q <= s2_last_q;
      s3_noise_q <= s2_total_q - {3'b000, s2_peak_sum_q};
    end
  end

  always_ff @(posedge gclk) begin
    if (s3_valid_q) begin
      noise_q <= (s3_first_q ? 24'd0 : noise_q) + {3'b000, s3_noise_q};
    end
  end

  // SECOND PEAK
  // Each lane copies peak_tap and selects its second combinationally from the copy, so the path from
  // the farthest lane's copy back into lane_second_q takes one cycle and must stay shallow. The pass
  // ends under the threshold products, before beat 1 of the packet, for up to eight bins.
  logic [4:0]  peak_tap_q;
  logic        second_valid_q;
  logic        second_first_q;
  logic [15:0] lane_second_q;
  logic [15:0] second_q;

  always_ff @(posedge gclk) begin
    if (best_known) begin
      peak_tap_q <= tap_q;
    end
  end

  assign peak_tap = peak_tap_q;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      second_valid_q <= 1'b0;
    end else begin
      second_valid_q <= second_run_q;
    end
  end

  // No load enable here, which would add a mux behind the lane select.
  always_ff @(posedge gclk) begin
    second_first_q <= bin_q == 3'd0;
    lane_second_q <= second[16*lane_q +: 16];
  end

  always_ff @(posedge gclk) begin
    if (second_valid_q && (second_first_q || lane_second_q > second_q)) begin
      second_q <= lane_second_q;
    end
  end

  // THRESHOLD PRODUCTS
  // Shift-add, least significant multiplier bit first: the peak side forms
  // best * (TAPS - 3), the noise side thresh_k * noise.
  logic [15:0] peak_product_hi_q;
  logic [7:0]  peak_product_lo_q;
  logic [23:0] noise_product_hi_q;
  logic [7:0]  noise_product_lo_q;
  logic [16:0] peak_partial;
  logic [24:0] noise_partial;

  assign peak_partial = {1'b0, peak_product_hi_q} + (peak_product_lo_q[0] ? {1'b0, peak_q} : 17'd0);
  assign noise_partial = {1'b0, noise_product_hi_q} + (noise_product_lo_q[0] ? {1'b0, noise_q} : 25'd0);

  always_ff @(posedge gclk) begin
    if (state_q == GATHER) begin
      peak_product_hi_q <= 16'd0;
      peak_product_lo_q <= {3'b000, NOISE_TAPS};
      noise_product_hi_q <= 24'd0;
      noise_product_lo_q <= thresh_k;
    end else if (state_q == MULTIPLY) begin
      peak_product_hi_q <= peak_partial[16:1];
      peak_product_lo_q <= {peak_partial[0], peak_product_lo_q[7:1]};
      noise_product_hi_q <= noise_partial[24:1];
      noise_product_lo_q <= {noise_partial[0], noise_product_lo_q[7:1]};
    end
  end

  // MEASURED DELAY
  logic [5:0]  offset_q;         // tap - TAPS/2
  logic [16:0] delay_q;          // p + 16 * offset, signed
  logic [7:0]  whole_ms_q;

  always_ff @(posedge gclk) begin
    if (state_q == MULTIPLY) begin
      offset_q <= {1'b0, tap_q} - TAP_CENTRE;
      delay_q <= {2'b00, predicted_delay_q} + {{7{offset_q[5]}}, offset_q, 4'b0000};
      whole_ms_q <= {1'b0, predicted_ms_q} + {{6{delay_q[16]}}, delay_q[16:15]};
    end
  end

  // THRESHOLD TEST
  // 8 * best * BINS * (TAPS - 3) >= thresh_k * noise, split in two halves.
  logic [26:0] peak_scaled;
  logic [31:0] noise_scaled;
  logic        upper_greater_q;
  logic        upper_equal_q;
  logic        lower_at_least_q;
  logic        noise_fits_q;
  logic        detected_q;

  assign peak_scaled = {3'b000, peak_product_hi_q[12:0], peak_product_lo_q, 3'b000} << bins_log2;
  assign noise_scaled = {noise_product_hi_q, noise_product_lo_q};

  always_ff @(posedge gclk) begin
    if (state_q == COMPARE) begin
      upper_greater_q <= peak_scaled[26:14] > noise_scaled[26:14];
      upper_equal_q <= peak_scaled[26:14] == noise_scaled[26:14];
      lower_at_least_q <= peak_scaled[13:0] >= noise_scaled[13:0];
      noise_fits_q <= noise_scaled[31:27] == 5'd0;
    end
  end

  always_ff @(posedge gclk) begin
    if (state_q == DECIDE) begin
      detected_q <= slot_valid_q & noise_fits_q & (upper_greater_q | (upper_equal_q & lower_at_least_q));
    end
  end

  // TIME SEARCH TABLE
  assign ts_we = table_we_q;
  assign ts_slot = satellite_q[3:0];
  assign ts_detected = detected_q;
  assign ts_offset = offset_q;
  assign ts_rate = delay_rate_q;

  // SATELLITE PACKET
  always_comb begin
    case (beat_q)
      2'd0: m_data = {27'd0, satellite_q[3:0], invalid, seq_number, 8'd2, 8'h01};
      2'd1: m_data = {22'd0, slot_valid_q, detected_q, bin_of_peak_q, tap_q, second_q, peak_q};
      default: m_data = {17'd0, whole_ms_q, delay_q[14:0], noise_q};
    endcase
  end

  assign m_valid = send_q;
  assign m_last = (beat_q == 2'd2);

endmodule

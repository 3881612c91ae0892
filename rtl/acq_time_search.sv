// Time by offset grid search over the detected satellites.
module acq_time_search #(
  parameter int TAPS = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        ts_we,
  input  logic [3:0]  ts_slot,
  input  logic        ts_detected,
  input  logic [5:0]  ts_offset,
  input  logic [13:0] ts_rate,
  input  logic        start,
  input  logic [3:0]  nsat_m1,
  input  logic [27:0] ts_time,
  input  logic [26:0] ts_offset_cfg,
  input  logic [10:0] ts_grid,
  input  logic [23:0] ts_limit,
  input  logic [15:0] seq_number,
  input  logic        invalid,
  output logic        m_valid,
  output logic [63:0] m_data,
  output logic        m_last,
  input  logic        m_ready,
  output logic        done
);

  localparam int UNITS = 16;

  logic [15:0] time_first;       // T0
  logic [11:0] time_step;        // DT
  logic [14:0] offset_first;     // B0
  logic [11:0] offset_step;      // DB
  logic [5:0]  time_last;        // NT - 1
  logic [4:0]  offset_last;      // NB - 1
  logic [11:0] tolerance;
  logic [11:0] cap;

  assign time_first = ts_time[15:0];
  assign time_step = ts_time[27:16];
  assign offset_first = ts_offset_cfg[14:0];
  assign offset_step = ts_offset_cfg[26:15];
  assign time_last = ts_grid[5:0];
  assign offset_last = ts_grid[10:6];
  assign tolerance = ts_limit[11:0];
  assign cap = ts_limit[23:12];

  // CLOCK GATE
  logic gclk;
  logic run_q;
  logic done_q;
  logic gate_en;

  assign gate_en = ts_we | start | run_q | done_q | ~rst_n;

  acq_clock_gate u_clock_gate (
    .clk     (clk),
    .en      (gate_en),
    .test_en (test_en),
    .gclk    (gclk)
  );

  // SATELLITE TABLE
  logic [UNITS-1:0]   detected_q;
  logic [6*UNITS-1:0] offset_q;
  logic [14*UNITS-1:0] rate_q;

  // Every entry decodes its own slot. A part-select at the slot's base
  // becomes a shift by a negative amount in the elaborated netlist, which
  // one simulator evaluates wrongly.
  always_ff @(posedge gclk) begin
    for (int k = 0; k < UNITS; k++) begin
      if (ts_we && ts_slot == 4'(k)) begin
        detected_q[k] <= ts_detected;
        offset_q[6*k +: 6] <= ts_offset;
        rate_q[14*k +: 14] <= ts_rate;
      end
    end
  end

  // CONTROL
  // Set-up forms d * DT and then d * T0 in every unit, most significant
  // multiplier bit first, from ts_time[27:0] taken as one shift register.
  logic        setup_q;
  logic [4:0]  setup_count_q;
  logic [27:0] setup_bits_q;
  logic        setup_clear_q;    // first cycle of each product
  logic        setup_negate_q;   // sign bit of T0
  logic        issue_q;
  logic [5:0]  issue_time_q;
  logic [4:0]  issue_offset_q;
  logic        issue_time_end;
  logic        issue_offset_end;
  logic        send_q;
  logic        beat_q;
  logic        sent;

  assign issue_time_end = (issue_time_q == time_last);
  assign issue_offset_end = (issue_offset_q == offset_last);
  assign sent = send_q & beat_q & m_ready;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      run_q <= 1'b0;
      setup_q <= 1'b0;
      issue_q <= 1'b0;
      done_q <= 1'b0;
    end else begin
      done_q <= sent;
      if (start && !run_q) begin
        run_q <= 1'b1;
        setup_q <= 1'b1;
      end else if (sent) begin
        run_q <= 1'b0;
      end
      if (setup_q && setup_count_q == 5'd27) begin
        setup_q <= 1'b0;
        issue_q <= 1'b1;
      end else if (issue_q && issue_time_end && issue_offset_end) begin
        issue_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (!setup_q) begin
      setup_count_q <= 5'd0;
      setup_bits_q <= ts_time;
      setup_clear_q <= 1'b1;
      setup_negate_q <= 1'b0;
    end else begin
      setup_count_q <= setup_count_q + 5'd1;
      setup_bits_q <= {setup_bits_q[26:0], 1'b0};
      setup_clear_q <= (setup_count_q == 5'd11);
      setup_negate_q <= (setup_count_q == 5'd11);
    end
  end

  always_ff @(posedge gclk) begin
    if (!issue_q) begin
      issue_time_q <= 6'd0;
      issue_offset_q <= 5'd0;
    end else if (issue_offset_end) begin
      issue_time_q <= issue_time_q + 6'd1;
      issue_offset_q <= 5'd0;
    end else begin
      issue_offset_q <= issue_offset_q + 5'd1;
    end
  end

  // OFFSET CANDIDATE
  logic [14:0] issue_b_q;

  always_ff @(posedge gclk) begin
    if (!issue_q || issue_offset_end) begin
      issue_b_q <= offset_first;
    end else begin
      issue_b_q <= issue_b_q + {3'b000, offset_step};
    end
  end

  // RESIDUAL UNITS
  logic [UNITS-1:0]    take_part_q;
  logic [11:0]         cap_q;
  logic [11:0]         tolerance_q;
  logic [12*UNITS-1:0] capped_q;
  logic [UNITS-1:0]    within_q;
  logic                step_time;

  assign step_time = issue_q & issue_offset_end;

  always_ff @(posedge gclk) begin
    if (start && !run_q) begin
      cap_q <= cap;
      tolerance_q <= tolerance;
    end
  end

  for (genvar s = 0; s < UNITS; s++) begin : g_unit
    logic [26:0] product_q;      // d * t mod 2^27
    logic [26:0] step_q;         // d * DT mod 2^27
    logic [26:0] rate_ext;
    logic [26:0] operand_a;
    logic [26:0] operand_b;
    logic        carry_in;
    logic [14:0] residual_q;
    logic        negative;
    logic [14:0] magnitude;
    logic [14:0] offset_delay;

    assign rate_ext = {{13{rate_q[14*s+13]}}, rate_q[14*s +: 14]};

    // The product register adds zero while it holds, which costs less than
    // a load enable on all of its bits.
    always_comb begin
      operand_a = product_q;
      operand_b = step_time ? step_q : 27'd0;
      carry_in = 1'b0;
      if (setup_q) begin
        operand_a = setup_clear_q ? 27'd0 : {product_q[25:0], 1'b0};
        operand_b = setup_bits_q[27] ? (rate_ext ^ {27{setup_negate_q}}) : 27'd0;
        carry_in = setup_bits_q[27] & setup_negate_q;
      end
    end

    always_ff @(posedge gclk) begin
      product_q <= operand_a + operand_b + {26'd0, carry_in};
      if (setup_q && setup_negate_q) begin
        step_q <= product_q;
      end
    end

    if (s == 0) begin : g_part
      always_ff @(posedge gclk) begin
        if (start && !run_q) begin
          take_part_q[s] <= detected_q[s];
        end
      end
    end else begin : g_part
      always_ff @(posedge gclk) begin
        if (start && !run_q) begin
          take_part_q[s] <= detected_q[s] & (4'(s) <= nsat_m1);
        end
      end
    end

    // r = 16 * offset - floor(d * t / 4096) - b, 15 bits
    assign offset_delay = {{5{offset_q[6*s+5]}}, offset_q[6*s +: 6], 4'b0000};

    always_ff @(posedge gclk) begin
      residual_q <= offset_delay - product_q[26:12] - issue_b_q;
    end

    assign negative = residual_q[14];
    assign magnitude = (residual_q ^ {15{negative}}) + {14'd0, negative};

    always_ff @(posedge gclk) begin
      if (!take_part_q[s]) begin
        capped_q[12*s +: 12] <= 12'd0;
        within_q[s] <= 1'b0;
      end else begin
        capped_q[12*s +: 12] <= (magnitude >= {3'b000, cap_q}) ? cap_q : magnitude[11:0];
        within_q[s] <= (magnitude <= {3'b000, tolerance_q});
      end
    end
  end

  // SCORE TREE
  logic [13*8-1:0] sum1_q;
  logic [14*4-1:0] sum2_q;
  logic [15*2-1:0] sum3_q;
  logic [15:0]     score_q;
  logic [2*8-1:0]  count1_q;
  logic [3*4-1:0]  count2_q;
  logic [4*2-1:0]  count3_q;
  logic [4:0]      count_q;

  always_ff @(posedge gclk) begin
    for (int k = 0; k < 8; k++) begin
      sum1_q[13*k +: 13] <= {1'b0, capped_q[24*k +: 12]} + {1'b0, capped_q[24*k+12 +: 12]};
      count1_q[2*k +: 2] <= {1'b0, within_q[2*k]} + {1'b0, within_q[2*k+1]};
    end
    for (int k = 0; k < 4; k++) begin
      sum2_q[14*k +: 14] <= {1'b0, sum1_q[26*k +: 13]} + {1'b0, sum1_q[26*k+13 +: 13]};
      count2_q[3*k +: 3] <= {1'b0, count1_q[4*k +: 2]} + {1'b0, count1_q[4*k+2 +: 2]};
    end
    for (int k = 0; k < 2; k++) begin
      sum3_q[15*k +: 15] <= {1'b0, sum2_q[28*k +: 14]} + {1'b0, sum2_q[28*k+14 +: 14]};
      count3_q[4*k +: 4] <= {1'b0, count2_q[6*k +: 3]} + {1'b0, count2_q[6*k+3 +: 3]};
    end
    score_q <= {1'b0, sum3_q[14:0]} + {1'b0, sum3_q[29:15]};
    count_q <= {1'b0, count3_q[3:0]} + {1'b0, count3_q[7:4]};
  end

  // WINNER
  // Candidates leave the tree in issue order, so the compare stage keeps
  // its own indices, time and offset in step with them.
  logic [5:0]  scored_q;         // valid through residual, capping, tree
  logic [5:0]  score_time_q;
  logic [4:0]  score_offset_q;
  logic [15:0] score_t_q;
  logic [14:0] score_b_q;
  logic        score_first_q;
  logic        score_offset_end;
  logic        score_end;
  logic [5:0]  win_time_q;
  logic [4:0]  win_offset_q;
  logic [15:0] win_score_q;
  logic [4:0]  win_count_q;
  logic [15:0] win_t_q;
  logic [14:0] win_b_q;

  assign score_offset_end = (score_offset_q == offset_last);
  assign score_end = scored_q[5] & score_offset_end & (score_time_q == time_last);

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      scored_q <= 6'd0;
      send_q <= 1'b0;
    end else begin
      scored_q <= {scored_q[4:0], issue_q};
      if (score_end) begin
        send_q <= 1'b1;
      end else if (sent) begin
        send_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (setup_q) begin
      score_time_q <= 6'd0;
      score_offset_q <= 5'd0;
      score_t_q <= time_first;
      score_b_q <= offset_first;
      score_first_q <= 1'b1;
    end else if (scored_q[5]) begin
      score_first_q <= 1'b0;
      if (score_offset_end) begin
        score_time_q <= score_time_q + 6'd1;
        score_offset_q <= 5'd0;
        score_t_q <= score_t_q + {4'h0, time_step};
        score_b_q <= offset_first;
      end else begin
        score_offset_q <= score_offset_q + 5'd1;
        score_b_q <= score_b_q + {3'b000, offset_step};
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (scored_q[5] && (score_first_q || score_q < win_score_q)) begin
      win_time_q <= score_time_q;
      win_offset_q <= score_offset_q;
      win_score_q <= score_q;
      win_count_q <= count_q;
      win_t_q <= score_t_q;
      win_b_q <= score_b_q;
    end
  end

  // TIME SEARCH PACKET
  always_ff @(posedge gclk) begin
    if (!send_q) begin
      beat_q <= 1'b0;
    end else if (m_ready) begin
      beat_q <= 1'b1;
    end
  end

  assign m_valid = send_q;
  assign m_last = beat_q;
  assign m_data = beat_q ? {1'b0, win_b_q, win_t_q, win_count_q, win_score_q, win_offset_q, win_time_q}
                         : {31'd0, invalid, seq_number, 8'd1, 8'h02};
  assign done = done_q;

endmodule

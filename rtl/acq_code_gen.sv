// Replica code generator: G1 and G2 registers and the code NCO, two chips a cycle.
module acq_code_gen (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        en,
  input  logic        test_en,
  input  logic        shadow_we,
  input  logic        shadow_word,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [27:0] shadow_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        load,
  input  logic        advance,
  output logic [1:0]  chips
);

  // CLOCK GATE
  logic gate_en;
  logic gclk;

  assign gate_en = en | !rst_n;

  acq_clock_gate u_clock_gate (.clk(clk), .en(gate_en), .test_en(test_en), .gclk(gclk));

  // SHADOW
  logic [27:0] shadow_word0_q;   // G1, G2, fraction 7:0
  logic [17:0] shadow_word1_q;   // fraction 9:8, rate offset

  always_ff @(posedge gclk) begin
    if (shadow_we & !shadow_word) begin
      shadow_word0_q <= shadow_data;
    end
    if (shadow_we & shadow_word) begin
      shadow_word1_q <= shadow_data[17:0];
    end
  end

  // NCO
  logic [9:0]  g1_q;
  logic [9:0]  g2_q;
  logic [31:0] phase_q;
  logic [15:0] rate_offset_q;
  logic [31:0] rate;
  logic        first_carry;
  logic [33:0] phase_two;
  logic [1:0]  steps;

  // 2^31 plus the sign-extended offset
  assign rate = {~rate_offset_q[15], {15{rate_offset_q[15]}}, rate_offset_q};

  // Both samples' sums come from the phase in parallel to keep one adder in the loop.
  assign first_carry = phase_q > ~rate;
  assign phase_two = {2'b00, phase_q} + {1'b0, rate, 1'b0};
  assign steps = phase_two[33:32];

  // LFSR STEPS
  logic [9:0] g1_one;
  logic [9:0] g1_two;
  logic [9:0] g2_one;
  logic [9:0] g2_two;

  assign g1_one = {g1_q[8:0], g1_q[2] ^ g1_q[9]};
  assign g1_two = {g1_one[8:0], g1_one[2] ^ g1_one[9]};
  assign g2_one = {g2_q[8:0], g2_q[1] ^ g2_q[2] ^ g2_q[5] ^ g2_q[7] ^ g2_q[8] ^ g2_q[9]};
  assign g2_two = {g2_one[8:0], g2_one[1] ^ g2_one[2] ^ g2_one[5] ^ g2_one[7] ^ g2_one[8] ^ g2_one[9]};

  always_ff @(posedge gclk) begin
    if (load) begin
      g1_q <= shadow_word0_q[9:0];
      g2_q <= shadow_word0_q[19:10];
      phase_q <= {shadow_word1_q[1:0], shadow_word0_q[27:20], 22'd0};
      rate_offset_q <= shadow_word1_q[17:2];
    end else if (advance) begin
      phase_q <= phase_two[31:0];
      if (steps == 2'd1) begin
        g1_q <= g1_one;
        g2_q <= g2_one;
      end else if (steps == 2'd2) begin
        g1_q <= g1_two;
        g2_q <= g2_two;
      end
    end
  end

  // CHIPS
  logic [1:0] chips_q;

  always_ff @(posedge gclk) begin
    chips_q[0] <= g1_q[9] ^ g2_q[9];
    chips_q[1] <= first_carry ? (g1_q[8] ^ g2_q[8]) : (g1_q[9] ^ g2_q[9]);
  end

  assign chips = chips_q;

endmodule

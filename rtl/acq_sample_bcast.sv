// Capture word reads and the sample pair broadcast to the lanes.
module acq_sample_bcast (
  input  logic         clk,
  input  logic         step,
  input  logic [13:0]  pair,
  input  logic         fill,
  input  logic         first,
  input  logic         ms_end,
  input  logic [3:0]   ms_index,
  input  logic [3:0]   pass,
  input  logic         map,
  output logic         rd_en,
  output logic [10:0]  rd_word,
  input  logic [319:0] ram_rdata,
  output logic         w_valid,
  output logic [7:0]   w_pair,
  output logic         w_first,
  output logic         w_ms_end,
  output logic [3:0]   w_ms_index,
  output logic [3:0]   w_pass,
  output logic         w_map,
  output logic         w_shift,
  output logic         e_valid,
  output logic [7:0]   e_pair,
  output logic         e_first,
  output logic         e_ms_end,
  output logic [3:0]   e_ms_index,
  output logic [3:0]   e_pass,
  output logic         e_map,
  output logic         e_shift
);

  // READ
  assign rd_en = step & (pair[2:0] == 3'd0);
  assign rd_word = pair[13:3];

  // RAM SELECT
  // The wrapper holds its data until the next read, and so must the select.
  logic       read_d1_q;
  logic [2:0] ram_d1_q;
  logic [2:0] ram_sel_q;

  always_ff @(posedge clk) begin
    read_d1_q <= rd_en;
    ram_d1_q <= rd_word[10:8];
    if (read_d1_q) begin
      ram_sel_q <= ram_d1_q;
    end
  end

  // MARKS TO THE RAM OUTPUT
  logic [2:0] slot_d1_q;
  logic [2:0] slot_d2_q;
  logic       valid_d1_q;
  logic       valid_d2_q;
  logic       shift_d1_q;
  logic       shift_d2_q;
  logic       first_d1_q;
  logic       first_d2_q;
  logic       ms_end_d1_q;
  logic       ms_end_d2_q;
  logic [3:0] ms_index_d1_q;
  logic [3:0] ms_index_d2_q;
  logic [3:0] pass_d1_q;
  logic [3:0] pass_d2_q;
  logic       map_d1_q;
  logic       map_d2_q;

  always_ff @(posedge clk) begin
    slot_d1_q <= pair[2:0];
    valid_d1_q <= step;
    shift_d1_q <= step | fill;
    first_d1_q <= first;
    ms_end_d1_q <= ms_end;
    ms_index_d1_q <= ms_index;
    pass_d1_q <= pass;
    map_d1_q <= map;

    slot_d2_q <= slot_d1_q;
    valid_d2_q <= valid_d1_q;
    shift_d2_q <= shift_d1_q;
    first_d2_q <= first_d1_q;
    ms_end_d2_q <= ms_end_d1_q;
    ms_index_d2_q <= ms_index_d1_q;
    pass_d2_q <= pass_d1_q;
    map_d2_q <= map_d1_q;
  end

  // PAIR SELECT
  logic [63:0] word;
  logic [7:0]  pair_data;

  always_comb begin
    case (ram_sel_q)
      3'd0: word = ram_rdata[0 +: 64];
      3'd1: word = ram_rdata[64 +: 64];
      3'd2: word = ram_rdata[128 +: 64];
      3'd3: word = ram_rdata[192 +: 64];
      default: word = ram_rdata[256 +: 64];
    endcase
  end

  assign pair_data = word[8*slot_d2_q +: 8];

  // BROADCAST STAGE 1
  logic       w1_valid_q;
  logic [7:0] w1_pair_q;
  logic       w1_first_q;
  logic       w1_ms_end_q;
  logic [3:0] w1_ms_index_q;
  logic [3:0] w1_pass_q;
  logic       w1_map_q;
  logic       w1_shift_q;
  logic       e1_valid_q;
  logic [7:0] e1_pair_q;
  logic       e1_first_q;
  logic       e1_ms_end_q;
  logic [3:0] e1_ms_index_q;
  logic [3:0] e1_pass_q;
  logic       e1_map_q;
  logic       e1_shift_q;

  always_ff @(posedge clk) begin
    w1_valid_q <= valid_d2_q;
    w1_pair_q <= pair_data;
    w1_first_q <= first_d2_q;
    w1_ms_end_q <= ms_end_d2_q;
    w1_ms_index_q <= ms_index_d2_q;
    w1_pass_q <= pass_d2_q;
    w1_map_q <= map_d2_q;
    w1_shift_q <= shift_d2_q;

    e1_valid_q <= valid_d2_q;
    e1_pair_q <= pair_data;
    e1_first_q <= first_d2_q;
    e1_ms_end_q <= ms_end_d2_q;
    e1_ms_index_q <= ms_index_d2_q;
    e1_pass_q <= pass_d2_q;
    e1_map_q <= map_d2_q;
    e1_shift_q <= shift_d2_q;
  end

  // BROADCAST STAGE 2
  logic       w2_valid_q;
  logic [7:0] w2_pair_q;
  logic       w2_first_q;
  logic       w2_ms_end_q;
  logic [3:0] w2_ms_index_q;
  logic [3:0] w2_pass_q;
  logic       w2_map_q;
  logic       w2_shift_q;
  logic       e2_valid_q;
  logic [7:0] e2_pair_q;
  logic       e2_first_q;
  logic       e2_ms_end_q;
  logic [3:0] e2_ms_index_q;
  logic [3:0] e2_pass_q;
  logic       e2_map_q;
  logic       e2_shift_q;

  always_ff @(posedge clk) begin
    w2_valid_q <= w1_valid_q;
    w2_pair_q <= w1_pair_q;
    w2_first_q <= w1_first_q;
    w2_ms_end_q <= w1_ms_end_q;
    w2_ms_index_q <= w1_ms_index_q;
    w2_pass_q <= w1_pass_q;
    w2_map_q <= w1_map_q;
    w2_shift_q <= w1_shift_q;

    e2_valid_q <= e1_valid_q;
    e2_pair_q <= e1_pair_q;
    e2_first_q <= e1_first_q;
    e2_ms_end_q <= e1_ms_end_q;
    e2_ms_index_q <= e1_ms_index_q;
    e2_pass_q <= e1_pass_q;
    e2_map_q <= e1_map_q;
    e2_shift_q <= e1_shift_q;
  end

  assign w_valid = w2_valid_q;
  assign w_pair = w2_pair_q;
  assign w_first = w2_first_q;
  assign w_ms_end = w2_ms_end_q;
  assign w_ms_index = w2_ms_index_q;
  assign w_pass = w2_pass_q;
  assign w_map = w2_map_q;
  assign w_shift = w2_shift_q;

  assign e_valid = e2_valid_q;
  assign e_pair = e2_pair_q;
  assign e_first = e2_first_q;
  assign e_ms_end = e2_ms_end_q;
  assign e_ms_index = e2_ms_index_q;
  assign e_pass = e2_pass_q;
  assign e_map = e2_map_q;
  assign e_shift = e2_shift_q;

endmodule

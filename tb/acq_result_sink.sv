`timescale 1ns / 1ps

module acq_result_sink (
  input  logic        core_clk,
  input  logic [63:0] res_tdata,
  input  logic        res_tvalid,
  input  logic        res_tlast,
  output logic        res_tready
);
  import acq_bench_pkg::*;

  localparam logic [67:0] END_MARK = 68'h2_0000_0000_0000_0000;
  localparam int          DEPTH = 4096;

  logic [64:0] expect_value [$];       // {tlast, tdata}
  logic [64:0] expect_mask [$];
  bit          expect_peak [$];         // beat 1 of a satellite packet
  logic [67:0] file_words [0:DEPTH-1];
  int          ready_mode = READY_HIGH;
  int          accept_limit = 0;
  int          beats = 0;
  int          stream_index = 0;
  int          mismatches = 0;
  int          peak_mismatches = 0;     // differ in the second peak field alone
  int          other_mismatches = 0;
  realtime     last_beat_time;

  initial res_tready = 1'b0;

  // EXPECTED STREAM
  // Packets are delimited by the beat count of their headers. Headers get the expected sequence_number number, and the invalid flag where the snapshot
  // ran without a valid capture. Payload beats are compared in full unless masked:
  // all of them with payload_free, and map packets of lanes that the snapshot ran for no
  // satellite (pair 8 * pass + lane at or above used_pairs), whose sums are undefined.
  task automatic load(string path, int sequence_number, bit force_invalid, bit payload_free,
                      int used_pairs, output int count);
    logic [64:0] value;
    logic [64:0] mask;
    logic [7:0]  packet_type;
    int          packet_pair;
    bit          header;
    int          next_header;
    count = -1;
    for (int i = 0; i < DEPTH; i++)
      file_words[i] = '1;
    $readmemh(path, file_words);
    for (int i = 0; i < DEPTH; i++)
      if (file_words[i] === END_MARK) begin
        count = i;
        break;
      end
    if (count < 1) begin
      fail($sformatf("%s: no end mark", path));
      count = 0;
    end
    packet_type = 8'd0;
    packet_pair = 0;
    next_header = 0;
    peak_mismatches = 0;
    other_mismatches = 0;
    for (int i = 0; i < count; i++) begin
      if (file_words[i][67:65] !== 3'd0)
        fail($sformatf("%s: line %0d is not a beat", path, i + 1));
      header = (i == next_header);
      value = file_words[i][64:0];
      mask = '1;
      if (header) begin
        next_header = i + 1 + int'(value[15:8]);
        value[31:16] = 16'(sequence_number);
        if (force_invalid)
          value[32] = 1'b1;
        packet_type = value[7:0];
        packet_pair = 8 * int'(value[36:33]) + int'(value[39:37]);
      end else if (payload_free || (packet_type == 8'h03 && packet_pair >= used_pairs)) begin
        mask = {1'b1, 64'd0};
      end
      expect_value.push_back(value);
      expect_mask.push_back(mask);
      expect_peak.push_back(!header && packet_type == 8'h01 && i == next_header - 2);
    end
    if (next_header != count)
      fail($sformatf("%s: header beat counts end at line %0d, end mark at line %0d", path,
                     next_header + 1, count + 1));
    stream_index = 0;
  endtask

  task automatic clear();
    expect_value.delete();
    expect_mask.delete();
    expect_peak.delete();
  endtask

  function automatic int pending();
    return expect_value.size();
  endfunction

  task automatic wait_empty(int cycles, string what);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (expect_value.size() == 0)
        return;
      @(posedge core_clk);
    end
    fail($sformatf("%s: %0d beats still expected after %0d cycles", what, expect_value.size(), cycles));
    clear();
  endtask

  // COLLECTOR
  // res_tready changes at falling edges. A beat is recorded at the falling edge before
  // the rising edge that takes it, where the outputs are stable. last_beat_time is the
  // time of that rising edge.
  realtime last_rise;

  always @(posedge core_clk)
    last_rise = $realtime;

  always @(negedge core_clk) begin
    logic [64:0] got;
    logic [64:0] want;
    logic [64:0] mask;
    bit          peak;
    case (ready_mode)
      READY_LOW:    res_tready = 1'b0;
      READY_HIGH:   res_tready = 1'b1;
      READY_TOGGLE: res_tready = !res_tready;
      READY_RANDOM: res_tready = 1'($urandom);
      default:      res_tready = (beats < accept_limit);
    endcase
    if (res_tvalid === 1'b1 && res_tready === 1'b1) begin
      beats++;
      last_beat_time = 2 * $realtime - last_rise;
      got = {res_tlast, res_tdata};
      if (expect_value.size() == 0) begin
        fail($sformatf("unexpected beat %h tlast %b", res_tdata, res_tlast));
      end else begin
        want = expect_value.pop_front();
        mask = expect_mask.pop_front();
        peak = expect_peak.pop_front();
        if (((got ^ want) & mask) !== 65'd0) begin
          mismatches++;
          if (peak && ((got ^ want) & mask & ~{33'd0, 16'hFFFF, 16'd0}) === 65'd0)
            peak_mismatches++;
          else
            other_mismatches++;
          fail($sformatf("beat %0d: tlast %b tdata %h, expected tlast %b tdata %h (mask %h)",
                         stream_index, got[64], got[63:0], want[64], want[63:0], mask[63:0]));
        end
        stream_index++;
      end
    end
  end

endmodule

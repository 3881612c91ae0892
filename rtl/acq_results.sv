// Merge of the packet sources into the registered result stream.
module acq_results (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        det_valid,
  input  logic [63:0] det_data,
  input  logic        det_last,
  output logic        det_ready,
  input  logic        ts_valid,
  input  logic [63:0] ts_data,
  input  logic        ts_last,
  output logic        ts_ready,
  input  logic        map_valid,
  input  logic [63:0] map_data,
  input  logic        map_last,
  output logic        map_ready,
  output logic [63:0] res_tdata,
  output logic        res_tvalid,
  output logic        res_tlast,
  input  logic        res_tready
);

  // SOURCE ORDER
  logic [2:0]  source_q;         // packet in flight, one-hot det, ts, map
  logic [2:0]  waiting;
  logic [2:0]  waiting_q;
  logic [2:0]  arrived;
  logic        det_before_ts_q;
  logic        det_before_map_q;
  logic        ts_before_map_q;
  logic        det_before_ts;
  logic        det_before_map;
  logic        ts_before_map;
  logic [2:0]  grant;

  assign waiting = {map_valid, ts_valid, det_valid} & ~source_q;
  assign arrived = waiting & ~waiting_q;

  // A source that arrives in the same cycle as another one of higher
  // priority is ordered behind it, and one that arrives later is behind
  // every source already waiting.
  always_comb begin
    det_before_ts = det_before_ts_q;
    det_before_map = det_before_map_q;
    ts_before_map = ts_before_map_q;
    if (arrived[1]) begin
      det_before_ts = 1'b1;
    end else if (arrived[0]) begin
      det_before_ts = 1'b0;
    end
    if (arrived[2]) begin
      det_before_map = 1'b1;
      ts_before_map = 1'b1;
    end else begin
      if (arrived[0]) begin
        det_before_map = 1'b0;
      end
      if (arrived[1]) begin
        ts_before_map = 1'b0;
      end
    end
  end

  assign grant[0] = waiting[0] & ~(waiting[1] & ~det_before_ts) & ~(waiting[2] & ~det_before_map);
  assign grant[1] = waiting[1] & ~(waiting[0] & det_before_ts) & ~(waiting[2] & ~ts_before_map);
  assign grant[2] = waiting[2] & ~(waiting[0] & det_before_map) & ~(waiting[1] & ts_before_map);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting_q <= 3'b000;
      det_before_ts_q <= 1'b0;
      det_before_map_q <= 1'b0;
      ts_before_map_q <= 1'b0;
    end else begin
      waiting_q <= waiting;
      det_before_ts_q <= det_before_ts;
      det_before_map_q <= det_before_map;
      ts_before_map_q <= ts_before_map;
    end
  end

  // PACKET SELECT
  logic        skid_valid_q;
  logic        in_valid;
  logic [63:0] in_data;
  logic        in_last;
  logic        in_fire;

  always_comb begin
    in_data = map_data;
    in_last = map_last;
    if (source_q[0]) begin
      in_data = det_data;
      in_last = det_last;
    end else if (source_q[1]) begin
      in_data = ts_data;
      in_last = ts_last;
    end
  end

  assign in_valid = |(source_q & {map_valid, ts_valid, det_valid});
  assign in_fire = in_valid & ~skid_valid_q;

  assign det_ready = source_q[0] & ~skid_valid_q;
  assign ts_ready = source_q[1] & ~skid_valid_q;
  assign map_ready = source_q[2] & ~skid_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      source_q <= 3'b000;
    end else if (source_q == 3'b000) begin
      source_q <= grant;
    end else if (in_fire && in_last) begin
      source_q <= 3'b000;
    end
  end

  // OUTPUT AND SKID REGISTERS
  logic        out_valid_q;
  logic [63:0] out_data_q;
  logic        out_last_q;
  logic [63:0] skid_data_q;
  logic        skid_last_q;
  logic        out_load;

  assign out_load = ~out_valid_q | res_tready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else if (out_load) begin
      out_valid_q <= skid_valid_q | in_fire;
      skid_valid_q <= 1'b0;
    end else if (in_fire) begin
      skid_valid_q <= 1'b1;
    end
  end

  // The skid register follows the input while it is empty, so only the
  // output register's enable hangs on res_tready.
  always_ff @(posedge clk) begin
    if (!skid_valid_q) begin
      skid_data_q <= in_data;
      skid_last_q <= in_last;
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      out_data_q <= skid_valid_q ? skid_data_q : in_data;
      out_last_q <= skid_valid_q ? skid_last_q : in_last;
    end
  end

  assign res_tdata = out_data_q;
  assign res_tlast = out_last_q;
  assign res_tvalid = out_valid_q & rst_n;

endmodule

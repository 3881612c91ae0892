`timescale 1ns / 1ps

module acq_ring_master (
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic       armed,
  output logic [7:0] ring_in_data,
  output logic       ring_in_frame,
  input  logic [7:0] ring_out_data,
  input  logic       ring_out_frame
);
  import acq_bench_pkg::*;

  // FRAME REQUESTS
  // Callers queue frames and hand them to the server process below, which owns ring_in.
  // Keeping the frame loop in one process keeps the compiled bench small.
  logic [7:0]   request_node [0:15];
  logic [7:0]   request_command [0:15];
  logic [7:0]   request_address [0:15];
  logic [31:0]  request_data [0:15];
  logic [7:0]   request_last [0:15];
  int           request_length [0:15];
  int           request_gap [0:15];
  int           request_count = 0;
  int           edge_count = -1;       // cycle of the running plan, for reset timing
  realtime      frame_end_time;        // edge that takes the last byte of the last frame
  int           probe_first = -1;      // first frame that may stop the plan, -1 for none
  int           probe_served = -1;     // first of those not refused

  initial begin
    ring_in_data = 8'h00;
    ring_in_frame = 1'b0;
  end

  function automatic void plan_clear();
    request_count = 0;
    edge_count = -1;
    probe_first = -1;
    probe_served = -1;
  endfunction

  // From frame index first on, the plan stops after the first frame that the node does not
  // refuse. Its status byte is back at ring_out just before the next frame would start.
  function automatic void plan_probes(int first);
    probe_first = first;
  endfunction

  // Bytes 0 to 7 are node, command, address, four data bytes and the last byte. Bytes
  // past the eighth are 0.
  function automatic void plan_frame(logic [7:0] node, logic [7:0] command, logic [7:0] address,
                                     logic [31:0] data, logic [7:0] last, int length, int gap);
    request_node[request_count] = node;
    request_command[request_count] = command;
    request_address[request_count] = address;
    request_data[request_count] = data;
    request_last[request_count] = last;
    request_length[request_count] = length;
    request_gap[request_count] = gap;
    request_count++;
  endfunction

  function automatic void plan_access(bit write, logic [7:0] address, logic [31:0] data, int gap = 1);
    plan_frame(NODE, {7'd0, write}, address, data, 8'h00, 8, gap);
  endfunction

  // CALLS
  localparam int OP_RUN         = 1;
  localparam int OP_JUDGE       = 2;
  localparam int OP_SINGLE      = 3;
  localparam int OP_READ_CHECK  = 4;
  localparam int OP_STATUS      = 5;
  localparam int OP_WAIT_STATUS = 6;
  localparam int OP_WAIT_DESC   = 7;

  int          operation = 0;
  bit          call_write;
  logic [7:0]  call_address;
  logic [31:0] call_data;
  int          call_index;
  int          call_kind;
  logic [31:0] call_mask;
  logic [31:0] call_value;
  int          call_limit;
  string       call_what;
  logic [31:0] call_result;

  task automatic call(int code);
    operation = code;
    wait (operation == 0);
  endtask

  task automatic plan_run();
    call(OP_RUN);
  endtask

  task automatic check_frame(int index, int kind, string what, output logic [31:0] data);
    call_index = index;
    call_kind = kind;
    call_what = what;
    call(OP_JUDGE);
    data = call_result;
  endtask

  task automatic write_expect(logic [7:0] address, logic [31:0] data, int kind);
    call_write = 1'b1;
    call_address = address;
    call_data = data;
    call_kind = kind;
    call_what = "";
    call(OP_SINGLE);
  endtask

  // Data and status byte of frame index of the last plan, as they came back.
  task automatic frame_reply(int index, output logic [31:0] data, output logic [7:0] status);
    data = echo_data(index);
    status = echo_status(index);
  endtask

  task automatic read_expect(logic [7:0] address, int kind, output logic [31:0] data);
    call_write = 1'b0;
    call_address = address;
    call_data = 32'd0;
    call_kind = kind;
    call_what = "";
    call(OP_SINGLE);
    data = call_result;
  endtask

  task automatic write_reg(logic [7:0] address, logic [31:0] data);
    write_expect(address, data, ACCESS_DONE);
  endtask

  task automatic read_reg(logic [7:0] address, output logic [31:0] data);
    read_expect(address, ACCESS_DONE, data);
  endtask

  task automatic read_check(logic [7:0] address, logic [31:0] expected, string what);
    call_write = 1'b0;
    call_address = address;
    call_data = 32'd0;
    call_value = expected;
    call_what = what;
    call(OP_READ_CHECK);
  endtask

  // STATUS is refused while the core is busy, so refused reads are retried.
  task automatic read_status(output logic [31:0] data);
    call(OP_STATUS);
    data = call_result;
  endtask

  task automatic wait_status(logic [31:0] mask, logic [31:0] value, int frames, string what,
                             output logic [31:0] data);
    call_mask = mask;
    call_value = value;
    call_limit = frames;
    call_what = what;
    call(OP_WAIT_STATUS);
    data = call_result;
  endtask

  task automatic wait_desc(string what, output logic [31:0] data);
    call_what = what;
    call(OP_WAIT_DESC);
    data = call_result;
  endtask

  // SERVER
  logic [8:0]  plan_word [0:255];      // {frame, data} a cycle
  logic [8:0]  echo_word [0:255];      // ring_out two cycles later
  int          plan_length;
  int          frame_first [0:15];
  logic [7:0]  idle_byte = 8'h5A;
  realtime     last_rise;

  always @(posedge ring_clk)
    last_rise = $realtime;

  // Bytes between frames change every cycle, so that their pass-through is checked.
  // Inputs change at falling edges only. Byte k is driven at falling edge k and taken by
  // the node at the next rising edge. Its echo is on ring_out at falling edge k + 2.
  task automatic run_plan();
    plan_length = 0;
    for (int frame = 0; frame < request_count; frame++) begin
      frame_first[frame] = plan_length;
      for (int i = 0; i < request_length[frame] + request_gap[frame]; i++) begin
        idle_byte = {idle_byte[6:0], idle_byte[7] ^ idle_byte[5] ^ idle_byte[4] ^ idle_byte[3]};
        case (i)
          0:       plan_word[plan_length] = {1'b1, request_node[frame]};
          1:       plan_word[plan_length] = {1'b1, request_command[frame]};
          2:       plan_word[plan_length] = {1'b1, request_address[frame]};
          3:       plan_word[plan_length] = {1'b1, request_data[frame][7:0]};
          4:       plan_word[plan_length] = {1'b1, request_data[frame][15:8]};
          5:       plan_word[plan_length] = {1'b1, request_data[frame][23:16]};
          6:       plan_word[plan_length] = {1'b1, request_data[frame][31:24]};
          7:       plan_word[plan_length] = {1'b1, request_last[frame]};
          default: plan_word[plan_length] = {1'b1, 8'h00};
        endcase
        if (i >= request_length[frame])
          plan_word[plan_length] = {1'b0, idle_byte};
        plan_length++;
      end
    end
    for (int cycle = 0; cycle < plan_length + 2; cycle++) begin
      @(negedge ring_clk);
      edge_count = cycle;
      if (cycle >= 2)
        echo_word[cycle - 2] = {ring_out_frame, ring_out_data};
      if (cycle >= 2 && probe_first >= 0 && probe_served < 0)
        for (int frame = probe_first; frame < request_count; frame++)
          if (frame_first[frame] + 7 == cycle - 2 && echo_word[cycle - 2][7:0] !== 8'h02) begin
            probe_served = frame;
            if (cycle < plan_length)
              plan_length = cycle;
          end
      if (cycle >= 1 && cycle <= plan_length && plan_word[cycle - 1][8] &&
          (cycle == plan_length || !plan_word[cycle][8]))
        frame_end_time = last_rise;
      if (cycle < plan_length)
        {ring_in_frame, ring_in_data} = plan_word[cycle];
    end
  endtask

  function automatic logic [31:0] echo_data(int index);
    int first;
    first = frame_first[index];
    return {echo_word[first + 6][7:0], echo_word[first + 5][7:0],
            echo_word[first + 4][7:0], echo_word[first + 3][7:0]};
  endfunction

  function automatic logic [7:0] echo_status(int index);
    return echo_word[frame_first[index] + 7][7:0];
  endfunction

  function automatic bit status_matches(logic [7:0] status, int kind);
    case (kind)
      ACCESS_DONE:    return status === 8'h01;
      ACCESS_REFUSED: return status === 8'h02;
      ACCESS_UNKNOWN: return status === 8'h04;
      default:        return status === 8'h00;
    endcase
  endfunction

  function automatic void judge(int index, int kind, string what, output logic [31:0] data);
    logic [7:0]   status;
    bit           write;
    string        name;
    write = request_command[index][0];
    data = echo_data(index);
    status = echo_status(index);
    case (kind)
      ACCESS_DONE:    name = "done";
      ACCESS_REFUSED: name = "refused";
      ACCESS_UNKNOWN: name = "unknown register";
      default:        name = "neither refused nor unknown";
    endcase
    if (what == "" && write)
      what = $sformatf("write %02h", request_address[index]);
    else if (what == "")
      what = $sformatf("read %02h", request_address[index]);
    if (!status_matches(status, kind))
      fail($sformatf("%s: status byte %02h, expected %s", what, status, name));
    if (write && data !== request_data[index])
      fail($sformatf("%s: write data returned as %08h, sent %08h", what, data, request_data[index]));
    if (!write && (kind == ACCESS_REFUSED || kind == ACCESS_UNKNOWN) && data !== 32'd0)
      fail($sformatf("%s: %s read returned %08h, expected 0", what, name, data));
  endfunction

  task automatic single_read(logic [7:0] address, output logic [31:0] data, output logic [7:0] status);
    request_count = 0;
    plan_access(1'b0, address, 32'd0);
    run_plan();
    data = echo_data(0);
    status = echo_status(0);
  endtask

  task automatic status_loop(output logic [31:0] data);
    logic [7:0] status;
    for (int attempt = 0; attempt < 200; attempt++) begin
      single_read(REG_STATUS, data, status);
      if (status === 8'h01)
        return;
      if (!status_matches(status, ACCESS_REFUSED) || data !== 32'd0)
        fail($sformatf("read STATUS: status byte %02h, data %08h", status, data));
    end
    fail("read STATUS: refused 200 times");
  endtask

  initial begin
    logic [31:0] data;
    logic [7:0]  status;
    bit          found;
    forever begin
      wait (operation != 0);
      case (operation)
        OP_RUN: begin
          run_plan();
        end
        OP_JUDGE: begin
          judge(call_index, call_kind, call_what, call_result);
        end
        OP_SINGLE: begin
          plan_clear();
          plan_access(call_write, call_address, call_data);
          run_plan();
          judge(0, call_kind, call_what, call_result);
        end
        OP_READ_CHECK: begin
          plan_clear();
          plan_access(call_write, call_address, call_data);
          run_plan();
          judge(0, ACCESS_DONE, call_what, call_result);
          if (call_result !== call_value)
            fail($sformatf("%s: register %02h reads %08h, expected %08h", call_what,
                           request_address[0], call_result, call_value));
        end
        OP_STATUS: begin
          status_loop(call_result);
        end
        OP_WAIT_STATUS: begin
          found = 1'b0;
          for (int attempt = 0; attempt < call_limit && !found; attempt++) begin
            status_loop(call_result);
            found = (call_result & call_mask) === call_value;
          end
          if (!found)
            fail($sformatf("%s: STATUS %08h after %0d reads", call_what, call_result, call_limit));
        end
        default: begin
          found = 1'b0;
          for (int attempt = 0; attempt < 200 && !found; attempt++) begin
            single_read(REG_DESC_STATUS, call_result, status);
            if (status !== 8'h01)
              fail($sformatf("read DESC_STATUS: status byte %02h", status));
            found = call_result[0] === 1'b0;
          end
          if (!found)
            fail($sformatf("%s: descriptor access still pending", call_what));
        end
      endcase
      operation = 0;
    end
  end

  // PASS-THROUGH MONITOR
  // ring_in is recorded at rising edges, where the node takes it, and ring_out is read
  // at falling edges, one cycle before the next node would take it. ring_out at falling
  // edge j must then equal ring_in at rising edge j - 1. Bytes 3 to 7 of frames for this
  // node carry read data and status and are left to the access checks. The node leaves
  // its reset at most three cycles after ring_rst_n rises, and the check resumes when the
  // bytes it then takes reach ring_out.
  typedef struct packed {
    logic       frame;
    logic [7:0] data;
    logic       addressed;
    logic [3:0] index;
  } ring_entry;

  ring_entry  history [0:1];
  logic       previous_frame = 1'b0;
  logic [3:0] byte_index = 4'd0;
  logic       addressed = 1'b0;
  int         settle = 0;
  bit         checking = 1'b0;
  int         reset_edges = 0;         // rising edges since ring_rst_n asserted
  realtime    reset_time = 0.0;

  // Last frame on ring_in
  logic [7:0] in_bytes [0:15];
  int         in_length = 0;
  logic [7:0] entered_bytes [0:15];
  int         entered_length = 0;
  int         entered_cycle = -10;
  int         ring_cycle = 0;

  always @(posedge ring_clk) begin
    ring_entry now;
    ring_cycle++;
    if (ring_in_frame && !previous_frame)
      in_length = 0;
    if (ring_in_frame) begin
      if (in_length < 16)
        in_bytes[in_length] = ring_in_data;
      in_length++;
    end else if (previous_frame) begin
      entered_bytes = in_bytes;
      entered_length = in_length;
      entered_cycle = ring_cycle;
    end
    if (ring_in_frame) begin
      if (!previous_frame) begin
        byte_index = 4'd0;
        addressed = (ring_in_data == NODE);
      end else if (byte_index != 4'd15) begin
        byte_index++;
      end
    end
    previous_frame = ring_in_frame;
    now.frame = ring_in_frame;
    now.data = ring_in_data;
    now.addressed = addressed;
    now.index = byte_index;
    history[1] = history[0];
    history[0] = now;
  end

  always @(negedge ring_clk) begin
    if (!armed || ring_rst_n !== 1'b1) begin
      settle = 0;
      checking = 1'b0;
    end else begin
      if (settle < 100)
        settle++;
      if (settle >= 5)
        checking = 1'b1;
    end

    if (armed && ring_rst_n !== 1'b1 && reset_edges >= 2 && ring_out_frame !== 1'b0)
      fail("ring_out_frame not low from the second ring_clk edge of a ring reset");
    if (armed && $isunknown(ring_out_frame))
      fail("ring_out_frame unknown");

    if (checking) begin
      if (ring_out_frame !== history[1].frame)
        fail($sformatf("ring_out_frame %b, ring_in_frame two cycles before %b",
                       ring_out_frame, history[1].frame));
      else if (!(history[1].frame && history[1].addressed && history[1].index >= 3) &&
               ring_out_data !== history[1].data)
        fail($sformatf("ring_out_data %02h, ring_in_data two cycles before %02h (byte %0d)",
                       ring_out_data, history[1].data, history[1].frame ? history[1].index : -1));
    end
  end

  // The frame output is low from the second rising edge after the ring reset asserts.
  // An edge in the same instant as the assertion is not counted.
  always @(negedge ring_rst_n) begin
    reset_edges = 0;
    reset_time = $realtime;
  end

  always @(posedge ring_clk) begin
    if (ring_rst_n !== 1'b1 && $realtime > reset_time)
      reset_edges++;
  end

  // A frame bit taken just before the reset can still rise at the first edge.
  always @(posedge ring_out_frame) begin
    if (armed && ring_rst_n !== 1'b1 && reset_edges >= 2)
      fail("ring_out_frame rises during ring reset");
  end

  // NEIGHBOUR CHECK
  // Frames leaving ring_out are assembled as the east neighbour would take them. One
  // of exactly eight bytes must be a whole frame that entered ring_in two cycles
  // earlier, with bytes 3 to 7 free only where this node answers. A shorter frame that
  // ends with such a frame is a cut frame's tail and must carry its last bytes.
  logic [7:0] out_bytes [0:15];
  int         out_length = 0;
  logic       out_previous = 1'b0;
  int         whole_frames_out = 0;
  int         short_frames_out = 0;

  function automatic string frame_text(logic [7:0] bytes [0:15], int length);
    string text = "";
    for (int i = 0; i < length && i < 16; i++)
      text = {text, $sformatf(" %02h", bytes[i])};
    return text;
  endfunction

  always @(negedge ring_clk) begin
    bit aligned;
    bit same;
    int offset;
    if (ring_out_frame === 1'b1) begin
      if (!out_previous)
        out_length = 0;
      if (out_length < 16)
        out_bytes[out_length] = ring_out_data;
      out_length++;
    end else if (out_previous && armed) begin
      aligned = (entered_cycle == ring_cycle - 1) && (entered_length >= out_length);
      offset = entered_length - out_length;
      same = aligned;
      for (int i = 0; i < out_length && i < 16 && aligned; i++)
        if (!(entered_bytes[0] == NODE && offset + i >= 3) && out_bytes[i] !== entered_bytes[offset + i])
          same = 1'b0;
      if (out_length == 8) begin
        if (entered_length == 8 && same)
          whole_frames_out++;
        else
          fail($sformatf("ring_out sent an eight-byte frame%s that did not enter ring_in whole (last in:%s)",
                         frame_text(out_bytes, 8), frame_text(entered_bytes, entered_length)));
      end else if (out_length < 8) begin
        short_frames_out++;
        if (aligned && !same)
          fail($sformatf("ring_out sent the tail%s of the frame%s with other bytes",
                         frame_text(out_bytes, out_length), frame_text(entered_bytes, entered_length)));
      end
    end
    out_previous = (ring_out_frame === 1'b1);
  end

endmodule

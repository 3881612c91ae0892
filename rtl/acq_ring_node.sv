// Register ring node with the command and descriptor handshakes to the core.
module acq_ring_node #(
  parameter int TAPS = 32
) (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        cmd_valid,
  output logic [2:0]  cmd_code,
  output logic [23:0] cfg_plan,
  output logic [15:0] cfg_bin_step,
  output logic [27:0] cfg_ts_time,
  output logic [26:0] cfg_ts_offset,
  output logic [10:0] cfg_ts_grid,
  output logic [23:0] cfg_ts_limit,
  input  logic [7:0]  core_status,
  output logic        desc_req,
  output logic        desc_we,
  output logic [5:0]  desc_addr,
  output logic [27:0] desc_wdata,
  input  logic        desc_grant,
  input  logic [27:0] desc_rdata
);

  localparam logic [7:0] NODE_ADDRESS = 8'h21;

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_ERROR = 8'h03;
  localparam logic [7:0] REG_PLAN = 8'h04;
  localparam logic [7:0] REG_BIN_STEP = 8'h05;
  localparam logic [7:0] REG_TS_TIME = 8'h06;
  localparam logic [7:0] REG_TS_OFFSET = 8'h07;
  localparam logic [7:0] REG_TS_GRID = 8'h08;
  localparam logic [7:0] REG_TS_LIMIT = 8'h09;
  localparam logic [7:0] REG_DESC_ADDR = 8'h10;
  localparam logic [7:0] REG_DESC_DATA = 8'h11;
  localparam logic [7:0] REG_DESC_CMD = 8'h12;
  localparam logic [7:0] REG_DESC_STATUS = 8'h13;

  localparam int ERR_REFUSED = 0;
  localparam int ERR_BAD_FRAME = 1;
  localparam int ERR_BAD_COMMAND = 2;
  localparam int ERR_DESC_ABORTED = 3;
  localparam int ERR_UNKNOWN = 4;

  // CROSSINGS
  logic       cmd_req_q;
  logic       cmd_req_out;
  logic       cmd_req_sync;
  logic       cmd_ack_q;
  logic       cmd_ack_out;
  logic       cmd_ack_sync;
  logic       desc_req_q;
  logic       desc_req_out;
  logic       desc_req_sync;
  logic       desc_ack_q;
  logic       desc_ack_sync;
  logic       desc_wrote_q;
  logic       core_ok_sync;
  logic       core_down_q;
  logic       down_sync;
  logic       down_seen_out;
  logic       down_seen_in;
  logic       down_seen_sync;
  logic       status_req_q;
  logic       status_req_sync;
  logic       status_ack_q;
  logic       status_ack_sync;
  logic [7:0] status_hold_q;
  logic       ring_down_q;
  logic       ring_down_out;
  logic       ring_down_sync;
  logic       ring_seen_q;
  logic       ring_echo_q;
  logic       ring_echo_out;
  logic       ring_echo_sync;
  logic       status_open1_q;
  logic       status_open_q;
  logic       status_copy;
  logic       status_fresh_q;
  logic       status_told_q;
  logic       ring_since_q;

  assign cmd_req_out = cmd_req_q & ring_rst_n;
  assign desc_req_out = desc_req_q & ring_rst_n;
  assign cmd_ack_out = cmd_ack_q & core_rst_n;
  assign down_seen_out = down_sync & ring_rst_n;
  assign down_seen_in = down_seen_out & core_rst_n;
  assign ring_down_out = ring_down_q | !ring_rst_n;
  assign ring_echo_out = ring_echo_q & core_rst_n;

  acq_sync u_cmd_req_sync (.clk(core_clk), .d(cmd_req_out), .q(cmd_req_sync));
  acq_sync u_desc_req_sync (.clk(core_clk), .d(desc_req_out), .q(desc_req_sync));
  acq_sync u_cmd_ack_sync (.clk(ring_clk), .d(cmd_ack_out), .q(cmd_ack_sync));
  acq_sync u_desc_ack_sync (.clk(ring_clk), .d(desc_ack_q), .q(desc_ack_sync));
  acq_sync u_core_rst_sync (.clk(ring_clk), .d(core_rst_n), .q(core_ok_sync));
  acq_sync u_down_sync (.clk(ring_clk), .d(core_down_q), .q(down_sync));
  acq_sync u_down_seen_sync (.clk(core_clk), .d(down_seen_in), .q(down_seen_sync));
  acq_sync u_status_req_sync (.clk(core_clk), .d(status_req_q), .q(status_req_sync));
  acq_sync u_status_ack_sync (.clk(ring_clk), .d(status_ack_q), .q(status_ack_sync));
  acq_sync u_ring_down_sync (.clk(core_clk), .d(ring_down_out), .q(ring_down_sync));
  acq_sync u_ring_echo_sync (.clk(ring_clk), .d(ring_echo_out), .q(ring_echo_sync));

  // FORWARDING
  logic [7:0] in_data_q;
  logic       in_frame_q;
  logic [7:0] out_data_q;
  logic [7:0] out_data_next;
  logic       out_frame_q;

  always_ff @(posedge ring_clk) begin
    in_data_q <= ring_in_data;
    out_data_q <= out_data_next;
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      in_frame_q <= 1'b0;
    end else begin
      in_frame_q <= ring_in_frame;
    end
  end

  // The neighbour samples the frame bit on ring_clk without a synchronizer, so it
  // comes straight from a register and no reset reaches it between clock edges.
  always_ff @(posedge ring_clk) begin
    out_frame_q <= in_frame_q;
  end

  assign ring_out_data = out_data_q;
  assign ring_out_frame = out_frame_q;

  // FRAME TRACKING
  // byte_index_q numbers the byte in in_data_q, and holds the frame length in the
  // cycle after the frame bit falls.
  logic [3:0] byte_index_q;
  logic       armed_q;
  logic       frame_end;
  logic       frame_whole;

  assign frame_end = out_frame_q & !in_frame_q;
  assign frame_whole = byte_index_q == 4'd8;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      byte_index_q <= 4'd0;
      armed_q <= 1'b0;
    end else begin
      if (!in_frame_q) begin
        byte_index_q <= 4'd0;
      end else if (byte_index_q != 4'd15) begin
        byte_index_q <= byte_index_q + 4'd1;
      end
      if (!ring_in_frame) begin
        armed_q <= 1'b1;
      end
    end
  end

  // DECODE
  logic        own_q;
  logic        access_write_q;
  logic [7:0]  reg_addr_q;
  logic        refused_q;
  logic        unknown_q;
  logic [31:0] read_data_q;
  logic [31:0] write_data_q;
  logic        at_address;
  logic        busy;
  logic        known;
  logic        guarded;
  logic        config_reg;
  logic        refused;
  logic [31:0] read_value;

  assign at_address = in_frame_q & (byte_index_q == 4'd2);

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      own_q <= 1'b0;
    end else if (in_frame_q & (byte_index_q == 4'd0)) begin
      own_q <= armed_q & (in_data_q == NODE_ADDRESS);
    end else if (frame_end) begin
      own_q <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (in_frame_q & (byte_index_q == 4'd1)) begin
      access_write_q <= in_data_q[0];
    end
    if (at_address) begin
      reg_addr_q <= in_data_q;
      refused_q <= refused;
      unknown_q <= !known;
      read_data_q <= refused ? 32'd0 : read_value;
    end
    for (int part = 0; part < 4; part++) begin
      if (in_frame_q & (byte_index_q == 4'(part + 3))) begin
        write_data_q[8*part +: 8] <= in_data_q;
      end
    end
  end

  // refusal, taken at byte 2
  logic cmd_pending_q;
  logic cmd_held_q;
  logic cmd_busy;
  logic desc_pending_q;
  logic desc_held_q;
  logic desc_busy;
  logic down_q;
  logic down_end;
  logic core_reset_q;
  logic status_valid_q;

  assign down_end = down_q & !down_sync;
  assign cmd_busy = cmd_pending_q & !(down_end & !cmd_held_q);
  assign desc_busy = desc_pending_q & !(down_end & !desc_held_q);
  assign busy = !core_ok_sync | (core_reset_q & !down_end) | down_sync | cmd_busy | desc_busy;

  always_comb begin
    known = 1'b1;
    guarded = 1'b0;
    config_reg = 1'b0;
    case (in_data_q)
      REG_ID, REG_ERROR, REG_DESC_STATUS: ;
      REG_CONTROL, REG_STATUS, REG_DESC_ADDR, REG_DESC_DATA, REG_DESC_CMD: guarded = 1'b1;
      REG_PLAN, REG_BIN_STEP, REG_TS_TIME, REG_TS_OFFSET, REG_TS_GRID, REG_TS_LIMIT: config_reg = 1'b1;
      default: known = 1'b0;
    endcase
  end

  assign refused = (guarded & busy) | ((in_data_q == REG_STATUS) & !status_valid_q) |
                   (config_reg & access_write_q & cmd_busy);

  // REGISTERS
  logic [3:0]  plan_nsat_q;
  logic [1:0]  plan_bins_q;
  logic [3:0]  plan_mag_shift_q;
  logic [7:0]  plan_thresh_q;
  logic [15:0] bin_step_q;
  logic [27:0] ts_time_q;
  logic [26:0] ts_offset_q;
  logic [10:0] ts_grid_q;
  logic [23:0] ts_limit_q;
  logic [5:0]  desc_addr_q;
  logic [27:0] desc_wdata_q;
  logic [27:0] desc_rdata_q;
  logic        desc_we_q;
  logic        desc_done_q;
  logic        desc_aborted_q;
  logic [4:0]  error_q;
  logic [2:0]  cmd_code_q;
  logic [7:0]  status_word_q;
  logic        status_take;

  assign cfg_plan = {plan_thresh_q, 4'd0, plan_mag_shift_q, 2'd0, plan_bins_q, plan_nsat_q};
  assign cfg_bin_step = bin_step_q;
  assign cfg_ts_time = ts_time_q;
  assign cfg_ts_offset = ts_offset_q;
  assign cfg_ts_grid = ts_grid_q;
  assign cfg_ts_limit = ts_limit_q;

  always_comb begin
    case (in_data_q)
      REG_ID: read_value = {16'h4D41, 8'h01, 8'(TAPS)};
      REG_STATUS: read_value = {24'd0, status_take ? status_hold_q : status_word_q};
      REG_ERROR: read_value = {27'd0, error_q};
      REG_PLAN: read_value = {8'd0, cfg_plan};
      REG_BIN_STEP: read_value = {16'd0, bin_step_q};
      REG_TS_TIME: read_value = {4'd0, ts_time_q};
      REG_TS_OFFSET: read_value = {5'd0, ts_offset_q};
      REG_TS_GRID: read_value = {21'd0, ts_grid_q};
      REG_TS_LIMIT: read_value = {8'd0, ts_limit_q};
      REG_DESC_ADDR: read_value = {26'd0, desc_addr_q};
      REG_DESC_DATA: read_value = {4'd0, desc_rdata_q};
      REG_DESC_STATUS: read_value = {29'd0, desc_aborted_q, desc_done_q, desc_pending_q};
      default: read_value = 32'd0;
    endcase
  end

  // ACCESS
  logic good_command;
  logic good_desc_command;
  logic bad_value;
  logic act;
  logic write;
  logic done;

  assign good_command = (write_data_q == 32'd1) | (write_data_q == 32'd2) | (write_data_q == 32'd4);
  assign good_desc_command = (write_data_q == 32'd1) | (write_data_q == 32'd2);
  assign bad_value = access_write_q & (((reg_addr_q == REG_CONTROL) & !good_command) | ((reg_addr_q == REG_DESC_CMD) & !good_desc_command));
  assign done = !refused_q & !unknown_q & !bad_value;

  assign act = frame_end & own_q & frame_whole;
  assign write = act & access_write_q & !refused_q & !unknown_q;

  // reply bytes
  always_comb begin
    out_data_next = in_data_q;
    if (in_frame_q & own_q) begin
      case (byte_index_q)
        4'd3: out_data_next = access_write_q ? in_data_q : read_data_q[7:0];
        4'd4: out_data_next = access_write_q ? in_data_q : read_data_q[15:8];
        4'd5: out_data_next = access_write_q ? in_data_q : read_data_q[23:16];
        4'd6: out_data_next = access_write_q ? in_data_q : read_data_q[31:24];
        4'd7: out_data_next = {5'd0, unknown_q, refused_q, done};
        default: out_data_next = in_data_q;
      endcase
    end
  end

  // register writes
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      plan_nsat_q <= 4'd0;
      plan_bins_q <= 2'd0;
      plan_mag_shift_q <= 4'd0;
      plan_thresh_q <= 8'd0;
      bin_step_q <= 16'd0;
      ts_time_q <= 28'd0;
      ts_offset_q <= 27'd0;
      ts_grid_q <= 11'd0;
      ts_limit_q <= 24'd0;
      desc_addr_q <= 6'd0;
      desc_wdata_q <= 28'd0;
    end else if (write) begin
      case (reg_addr_q)
        REG_PLAN: begin
          plan_nsat_q <= write_data_q[3:0];
          plan_bins_q <= write_data_q[5:4];
          plan_mag_shift_q <= write_data_q[11:8];
          plan_thresh_q <= write_data_q[23:16];
        end
        REG_BIN_STEP: bin_step_q <= write_data_q[15:0];
        REG_TS_TIME: ts_time_q <= write_data_q[27:0];
        REG_TS_OFFSET: ts_offset_q <= write_data_q[26:0];
        REG_TS_GRID: ts_grid_q <= write_data_q[10:0];
        REG_TS_LIMIT: ts_limit_q <= write_data_q[23:0];
        REG_DESC_ADDR: desc_addr_q <= write_data_q[5:0];
        REG_DESC_DATA: desc_wdata_q <= write_data_q[27:0];
        default: ;
      endcase
    end
  end

  // CORE RESET, RING SIDE
  // The core holds core_down_q from each of its resets until it has seen this side take it, so no reset
  // is missed. Handshakes still open when the reset is seen to end are closed here, and requests made
  // while it is seen go out only then, because the core takes no request before it.
  // core_reset_q holds the reset from the cycle that core_ok_sync shows it until the end is seen, so the
  // node stays busy even where it sees the reset released before it sees core_down_q.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      down_q <= 1'b0;
      core_reset_q <= 1'b0;
    end else begin
      down_q <= down_sync;
      if (!core_ok_sync) begin
        core_reset_q <= 1'b1;
      end else if (down_end) begin
        core_reset_q <= 1'b0;
      end
    end
  end

  // COMMAND HANDSHAKE, RING SIDE
  logic cmd_start;

  assign cmd_start = write & (reg_addr_q == REG_CONTROL) & good_command;

  always_ff @(posedge ring_clk) begin
    if (cmd_start) begin
      cmd_code_q <= write_data_q[2:0];
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      cmd_req_q <= 1'b0;
      cmd_pending_q <= 1'b0;
      cmd_held_q <= 1'b0;
    end else if (cmd_start) begin
      cmd_req_q <= !down_sync;
      cmd_pending_q <= 1'b1;
      cmd_held_q <= down_sync;
    end else if (down_end) begin
      cmd_req_q <= cmd_held_q;
      cmd_pending_q <= cmd_held_q;
      cmd_held_q <= 1'b0;
    end else if (cmd_req_q & cmd_ack_sync) begin
      cmd_req_q <= 1'b0;
    end else if (!cmd_req_q & !cmd_ack_sync & !cmd_held_q) begin
      cmd_pending_q <= 1'b0;
    end
  end

  assign cmd_code = cmd_code_q;

  // DESCRIPTOR HANDSHAKE, RING SIDE
  logic        desc_start;
  logic        desc_abort;
  logic        desc_taken;
  logic [27:0] desc_hold_q;

  assign desc_start = write & (reg_addr_q == REG_DESC_CMD) & good_desc_command;
  assign desc_taken = desc_req_q & desc_ack_sync;
  assign desc_abort = down_end & desc_req_q & !desc_ack_sync;

  always_ff @(posedge ring_clk) begin
    if (desc_start) begin
      desc_we_q <= write_data_q[0];
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      desc_rdata_q <= 28'd0;
    end else if (desc_taken & !desc_we_q) begin
      desc_rdata_q <= desc_hold_q;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      desc_req_q <= 1'b0;
      desc_pending_q <= 1'b0;
      desc_held_q <= 1'b0;
      desc_done_q <= 1'b0;
      desc_aborted_q <= 1'b0;
    end else if (desc_start) begin
      desc_req_q <= !down_sync;
      desc_pending_q <= 1'b1;
      desc_held_q <= down_sync;
      desc_done_q <= 1'b0;
      desc_aborted_q <= 1'b0;
    end else if (desc_taken) begin
      desc_req_q <= 1'b0;
      desc_done_q <= 1'b1;
    end else if (down_end) begin
      desc_req_q <= desc_held_q;
      desc_pending_q <= desc_held_q;
      desc_held_q <= 1'b0;
      desc_aborted_q <= desc_abort;
    end else if (!desc_req_q & !desc_ack_sync & !desc_held_q) begin
      desc_pending_q <= 1'b0;
    end
  end

  // RING RESET, RING SIDE
  // The ring reset raises ring_down_q, which falls once the core's echo shows that the core has seen it.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_down_q <= 1'b1;
    end else if (ring_echo_sync) begin
      ring_down_q <= 1'b0;
    end
  end

  // STATUS, RING SIDE
  // The core copies its status into status_hold_q when it sees status_req_q change, and answers on
  // status_ack_q. The word is taken only once the answer is seen, so its bits come from one core cycle.
  // After a ring reset the transfer waits until the core has seen that reset, when no answer can be on
  // its way, and the first answer then taken is to a request made after the reset. A read in the cycle
  // of a take returns the word taken.
  logic status_load;
  logic status_asked_q;

  assign status_load = ring_rst_n & !ring_down_q & (status_ack_sync == status_req_q);
  assign status_take = status_load & status_asked_q;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      status_req_q <= 1'b0;
      status_asked_q <= 1'b0;
      status_valid_q <= 1'b0;
    end else if (status_load) begin
      status_req_q <= !status_req_q;
      status_asked_q <= 1'b1;
      status_valid_q <= status_asked_q;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (status_take) begin
      status_word_q <= status_hold_q;
    end
  end

  // ERROR
  logic [4:0] error_set;
  logic [4:0] error_clear;

  always_comb begin
    error_set = 5'd0;
    error_set[ERR_REFUSED] = act & refused_q;
    error_set[ERR_BAD_FRAME] = frame_end & own_q & !frame_whole;
    error_set[ERR_BAD_COMMAND] = write & bad_value;
    error_set[ERR_DESC_ABORTED] = desc_abort;
    error_set[ERR_UNKNOWN] = act & unknown_q;
  end

  assign error_clear = (write & (reg_addr_q == REG_ERROR)) ? write_data_q[4:0] : 5'd0;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      error_q <= 5'd0;
    end else begin
      error_q <= (error_q & ~error_clear) | error_set;
    end
  end

  // CORE RESET, CORE SIDE
  // A reset sets down_event_q, which raises core_down_q once the ring side has let the last one fall.
  // core_down_q falls when the ring side has seen it, with no descriptor answer left outstanding, and either
  // two edges after the core has answered a STATUS request with a copy made since the reset, or once the
  // core has seen a ring reset since its reset began (ring_since_q), after which the ring side holds no copy.
  // The reset also clears the echo's synchronizer, so core_down_q rises within the reset from any
  // power-up state. An echo still high from the last reset then merges the two.
  logic down_event_q;
  logic link_up;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      down_event_q <= 1'b1;
    end else if (core_down_q) begin
      down_event_q <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    core_down_q <= core_down_q ? !(core_rst_n & !down_event_q & down_seen_sync & !desc_ack_q & !desc_wrote_q &
                                   (status_told_q | ring_since_q))
                               : (down_event_q | !core_rst_n) & !down_seen_sync;
  end

  assign link_up = core_rst_n & !core_down_q & !down_event_q;

  // COMMAND HANDSHAKE, CORE SIDE
  // A request is taken only once it has been seen low with the link up, so one left high from before
  // a core reset is never taken.
  logic cmd_valid_q;
  logic cmd_seen_low_q;
  logic cmd_take;

  assign cmd_take = cmd_req_sync & !cmd_ack_q & cmd_seen_low_q;

  always_ff @(posedge core_clk) begin
    if (!link_up) begin
      cmd_seen_low_q <= 1'b0;
    end else if (!cmd_req_sync) begin
      cmd_seen_low_q <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cmd_ack_q <= 1'b0;
      cmd_valid_q <= 1'b0;
    end else begin
      cmd_ack_q <= cmd_req_sync & (cmd_ack_q | cmd_take);
      cmd_valid_q <= cmd_take;
    end
  end

  assign cmd_valid = cmd_valid_q;

  // DESCRIPTOR HANDSHAKE, CORE SIDE
  typedef enum logic [2:0] {
    DESC_IDLE,
    DESC_ASK,
    DESC_WAIT1,
    DESC_WAIT2,
    DESC_ACK
  } desc_state_t;

  desc_state_t desc_state_q;
  logic        desc_seen_low_q;
  logic        core_desc_we_q;
  logic [5:0]  core_desc_addr_q;
  logic [27:0] core_desc_wdata_q;

  always_ff @(posedge core_clk) begin
    if (!link_up) begin
      desc_seen_low_q <= 1'b0;
    end else if (!desc_req_sync) begin
      desc_seen_low_q <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      desc_state_q <= DESC_IDLE;
    end else begin
      case (desc_state_q)
        DESC_IDLE: begin
          if (desc_req_sync & desc_seen_low_q) begin
            desc_state_q <= DESC_ASK;
          end
        end
        DESC_ASK: begin
          if (desc_grant) begin
            desc_state_q <= DESC_WAIT1;
          end else if (!desc_req_sync) begin
            desc_state_q <= DESC_IDLE;
          end
        end
        DESC_WAIT1: desc_state_q <= DESC_WAIT2;
        DESC_WAIT2: desc_state_q <= DESC_ACK;
        DESC_ACK: begin
          if (!desc_req_sync) begin
            desc_state_q <= DESC_IDLE;
          end
        end
        default: desc_state_q <= DESC_IDLE;
      endcase
    end
  end

  // The answer outlives a core reset: a write is recorded on the edge that writes the RAM and a read
  // on the edge that takes its data, so the ring side always learns of an access that had its effect.
  always_ff @(posedge core_clk) begin
    if (!desc_req_sync) begin
      desc_ack_q <= 1'b0;
      desc_wrote_q <= 1'b0;
    end else begin
      if (desc_req & desc_grant & core_desc_we_q) begin
        desc_wrote_q <= 1'b1;
      end
      if ((desc_state_q == DESC_WAIT2) | (desc_wrote_q & (desc_state_q == DESC_IDLE))) begin
        desc_ack_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if ((desc_state_q == DESC_IDLE) & desc_req_sync) begin
      core_desc_we_q <= desc_we_q;
      core_desc_addr_q <= desc_addr_q;
      core_desc_wdata_q <= desc_wdata_q;
    end
    if (desc_state_q == DESC_WAIT2) begin
      desc_hold_q <= desc_rdata;
    end
  end

  assign desc_req = desc_state_q == DESC_ASK;
  assign desc_we = core_desc_we_q;
  assign desc_addr = core_desc_addr_q;
  assign desc_wdata = core_desc_wdata_q;

  // RING RESET, CORE SIDE
  // The echo rises two edges after the core has seen ring_down_q, so the acknowledge that it cleared then
  // reaches the ring side no later than the echo.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      ring_seen_q <= 1'b0;
      ring_echo_q <= 1'b0;
    end else begin
      ring_seen_q <= ring_down_sync;
      ring_echo_q <= ring_seen_q & ring_down_sync;
    end
  end

  // ring_since_q is set at each edge from the first edge of a core reset on at which the core sees ring_down_q,
  // and cleared at an edge of a core reset at which it does not. The ring side had ring_down_q high, so no valid
  // copy, when the core's synchronizer took it. It takes a copy again only as the answer to a request made
  // after ring_down_q falls, which the core gives only once it sees the fall, so after the reset began.
  always_ff @(posedge core_clk) begin
    ring_since_q <= ring_down_sync | (core_rst_n & ring_since_q);
  end

  // STATUS, CORE SIDE
  // The core answers from the third edge after its reset ends, when its status shows the reset, and
  // not while it sees a ring reset, which clears the acknowledge. status_told_q lets core_down_q fall
  // two edges after such an answer, so the ring side takes it no later than it sees the reset end.
  assign status_copy = status_open_q & !ring_down_sync & (status_req_sync != status_ack_q);

  always_ff @(posedge core_clk) begin
    status_open1_q <= core_rst_n;
    status_open_q <= status_open1_q;
  end

  always_ff @(posedge core_clk) begin
    if (ring_down_sync) begin
      status_ack_q <= 1'b0;
    end else if (status_open_q) begin
      status_ack_q <= status_req_sync;
    end
    if (status_copy) begin
      status_hold_q <= core_status;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      status_fresh_q <= 1'b0;
      status_told_q <= 1'b0;
    end else begin
      if (status_copy) begin
        status_fresh_q <= 1'b1;
      end
      status_told_q <= status_fresh_q;
    end
  end

endmodule

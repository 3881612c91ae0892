// Snapshot capture from the front end into the five capture RAMs.
module acq_capture (
  input  logic        fe_clk,
  input  logic        fe_rst_n,
  input  logic [3:0]  sample_data,
  input  logic        sample_valid,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        start,
  output logic        busy,
  output logic        valid,
  output logic        error,
  output logic        fe_in_reset,
  output logic [4:0]  ram_ce,
  output logic        ram_we,
  output logic [7:0]  ram_addr,
  output logic [63:0] ram_wdata,
  input  logic        rd_en,
  input  logic [10:0] rd_word
);

  localparam logic [10:0] LAST_WORD = 11'd1278;
  localparam logic [3:0] LAST_WORD_SLOT = 4'd11;

  // CROSSINGS
  logic run_q;            // core: capture running
  logic fe_run_sync;
  logic fe_core_ok_sync;
  logic fe_active_q;      // fe: capture seen running
  logic core_active_sync;
  logic fe_overrun_q;     // fe: a word was lost
  logic core_overrun_sync;
  logic fe_req_q;
  logic req_out;
  logic core_req_sync;
  logic core_ack_q;
  logic ack_out;
  logic fe_ack_sync;
  logic core_fe_ok_sync;

  assign req_out = fe_req_q & fe_rst_n;
  assign ack_out = core_ack_q & core_rst_n;

  acq_sync u_fe_run_sync (.clk(fe_clk), .d(run_q), .q(fe_run_sync));
  acq_sync u_fe_core_rst_sync (.clk(fe_clk), .d(core_rst_n), .q(fe_core_ok_sync));
  acq_sync u_fe_ack_sync (.clk(fe_clk), .d(ack_out), .q(fe_ack_sync));
  acq_sync u_core_req_sync (.clk(core_clk), .d(req_out), .q(core_req_sync));
  acq_sync u_core_fe_rst_sync (.clk(core_clk), .d(fe_rst_n), .q(core_fe_ok_sync));
  acq_sync u_core_active_sync (.clk(core_clk), .d(fe_active_q), .q(core_active_sync));
  acq_sync u_core_overrun_sync (.clk(core_clk), .d(fe_overrun_q), .q(core_overrun_sync));

  // FE SIDE
  logic        fe_run;
  logic        fe_take;
  logic        fe_word_end;
  logic        fe_hold_free;
  logic [3:0]  fe_slot_q;     // sample within the word
  logic [10:0] fe_word_q;
  logic        fe_full_q;     // whole snapshot taken
  logic        fe_ready_q;    // packing register holds a whole word
  logic [63:0] pack_q;
  logic [63:0] hold_q;

  assign fe_run = fe_run_sync & fe_core_ok_sync;
  assign fe_take = sample_valid & fe_run & !fe_full_q;
  assign fe_word_end = (fe_slot_q == 4'd15) | ((fe_word_q == LAST_WORD) & (fe_slot_q == LAST_WORD_SLOT));
  assign fe_hold_free = !fe_req_q & !fe_ack_sync;

  // A capture restarts only after the fe side has seen the run level low, so the
  // core keeps busy high until this side has cleared its counters.
  always_ff @(posedge fe_clk) begin
    if (!fe_rst_n) begin
      fe_active_q <= 1'b0;
      fe_slot_q <= 4'd0;
      fe_word_q <= 11'd0;
      fe_full_q <= 1'b0;
      fe_ready_q <= 1'b0;
      fe_overrun_q <= 1'b0;
    end else if (!fe_run) begin
      fe_active_q <= 1'b0;
      fe_slot_q <= 4'd0;
      fe_word_q <= 11'd0;
      fe_full_q <= 1'b0;
      fe_ready_q <= 1'b0;
      fe_overrun_q <= 1'b0;
    end else begin
      fe_active_q <= 1'b1;
      fe_ready_q <= fe_take & fe_word_end;
      if (fe_take) begin
        fe_slot_q <= fe_word_end ? 4'd0 : fe_slot_q + 4'd1;
      end
      if (fe_take & fe_word_end) begin
        fe_word_q <= fe_word_q + 11'd1;
      end
      if (fe_take & fe_word_end & (fe_word_q == LAST_WORD)) begin
        fe_full_q <= 1'b1;
      end
      if (fe_ready_q & !fe_hold_free) begin
        fe_overrun_q <= 1'b1;
      end
    end
  end

  // packing register
  always_ff @(posedge fe_clk) begin
    for (int slot = 0; slot < 16; slot++) begin
      if (fe_take & (fe_slot_q == 4'(slot))) begin
        pack_q[4*slot +: 4] <= sample_data;
      end
    end
  end

  // holding register and request
  always_ff @(posedge fe_clk) begin
    if (fe_ready_q & fe_run & fe_hold_free) begin
      hold_q[47:0] <= pack_q[47:0];
      hold_q[63:48] <= fe_full_q ? 16'd0 : pack_q[63:48];
    end
  end

  always_ff @(posedge fe_clk) begin
    if (!fe_rst_n) begin
      fe_req_q <= 1'b0;
    end else if (fe_ready_q & fe_run & fe_hold_free) begin
      fe_req_q <= 1'b1;
    end else if (fe_ack_sync) begin
      fe_req_q <= 1'b0;
    end
  end

  // CORE SIDE
  // A request still high from before a core reset is acknowledged but not taken.
  logic        core_take;
  logic        core_seen_low_q;
  logic        write_q;
  logic [63:0] word_q;
  logic [10:0] word_index_q;
  logic        valid_q;
  logic        error_q;

  assign core_take = core_req_sync & !core_ack_q & core_seen_low_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_seen_low_q <= 1'b0;
    end else if (!core_req_sync) begin
      core_seen_low_q <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_ack_q <= 1'b0;
      write_q <= 1'b0;
      run_q <= 1'b0;
      valid_q <= 1'b0;
      error_q <= 1'b0;
    end else begin
      core_ack_q <= core_req_sync;
      write_q <= core_take & run_q;
      if (start) begin
        run_q <= 1'b1;
        valid_q <= 1'b0;
        error_q <= 1'b0;
      end else if (run_q & (!core_fe_ok_sync | core_overrun_sync)) begin
        run_q <= 1'b0;
        error_q <= 1'b1;
      end else if (write_q & (word_index_q == LAST_WORD)) begin
        run_q <= 1'b0;
        valid_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_take) begin
      word_q <= hold_q;
    end
  end

  always_ff @(posedge core_clk) begin
    if (start) begin
      word_index_q <= 11'd0;
    end else if (write_q) begin
      word_index_q <= word_index_q + 11'd1;
    end
  end

  // STATUS
  assign busy = run_q | (core_active_sync & core_fe_ok_sync);
  assign valid = valid_q;
  assign error = error_q;
  assign fe_in_reset = !core_fe_ok_sync;

  // RAM PORTS
  // Reads pass straight through, so the RAM sees them in the cycle they are issued.
  logic read;

  assign read = rd_en & !run_q;
  assign ram_we = write_q;
  assign ram_addr = write_q ? word_index_q[7:0] : rd_word[7:0];
  assign ram_wdata = word_q;

  always_comb begin
    for (int ram = 0; ram < 5; ram++) begin
      ram_ce[ram] = write_q ? (word_index_q[10:8] == 3'(ram)) : (read & (rd_word[10:8] == 3'(ram)));
    end
  end

endmodule

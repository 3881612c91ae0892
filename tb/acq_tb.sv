`timescale 1ns / 1ps

module acq_tb;
  import acq_bench_pkg::*;

  localparam real FE_PERIOD_REAL = 61.094;   // 16.368 MHz
  localparam real FE_PERIOD_FAST = 8.0;      // 16 cycles a word still outlast the handshake
  localparam real RING_PERIOD    = 10.0;
  localparam int  SNAPSHOT_LIMIT = 180000;

  // CLOCKS
  real core_period = 1.0;
  real fe_period = FE_PERIOD_FAST;
  bit  core_clk_enable = 1'b1;

  logic core_clk = 1'b0;
  logic fe_clk = 1'b0;
  logic ring_clk = 1'b0;

  // core_clk stops low when core_clk_enable falls.
  initial begin
    #0.25;
    forever begin
      #(core_period / 2.0);
      if (core_clk_enable || core_clk)
        core_clk = !core_clk;
    end
  end

  initial begin
    #1.7;
    forever #(fe_period / 2.0) fe_clk = !fe_clk;
  end

  initial begin
    #2.9;
    forever #(RING_PERIOD / 2.0) ring_clk = !ring_clk;
  end

  // RESETS
  // Asserted from time 0, except in the power-up runs, which start with every reset released. The cold
  // start releases them at time 0 and asserts them 0.1 ns later, so that every reset synchronizer clears
  // before the first clock edge, as at a power-on reset.
  bit   power_up = $test$plusargs("test=power_up");
  bit   cold_start = $test$plusargs("test=cold_start");
  bit   idle_power_up = $test$plusargs("test=idle_power_up");
  logic core_rst_n = power_up | cold_start | idle_power_up;
  logic fe_rst_n = power_up | cold_start | idle_power_up;
  logic ring_rst_n = power_up | cold_start | idle_power_up;
  bit   armed = 1'b0;

  // DESIGN
  logic [3:0]  sample_data;
  logic        sample_valid;
  logic [63:0] res_tdata;
  logic        res_tvalid;
  logic        res_tlast;
  logic        res_tready;
  logic [7:0]  ring_in_data;
  logic        ring_in_frame;
  logic [7:0]  ring_out_data;
  logic        ring_out_frame;
  logic [11:0] scan_out;
  logic        scan_en = 1'b0;

  acq_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fe_clk        (fe_clk),
    .fe_rst_n      (fe_rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .sample_data   (sample_data),
    .sample_valid  (sample_valid),
    .res_tdata     (res_tdata),
    .res_tvalid    (res_tvalid),
    .res_tlast     (res_tlast),
    .res_tready    (res_tready),
    .ring_in_data  (ring_in_data),
    .ring_in_frame (ring_in_frame),
    .ring_out_data (ring_out_data),
    .ring_out_frame(ring_out_frame),
    .scan_en       (scan_en),
    .scan_in       (12'd0),
    .scan_out      (scan_out)
  );

  // BENCH PARTS
  acq_ring_master ring (
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .armed         (armed),
    .ring_in_data  (ring_in_data),
    .ring_in_frame (ring_in_frame),
    .ring_out_data (ring_out_data),
    .ring_out_frame(ring_out_frame)
  );

  acq_sample_source source (
    .fe_clk      (fe_clk),
    .sample_data (sample_data),
    .sample_valid(sample_valid)
  );

  acq_result_sink sink (
    .core_clk  (core_clk),
    .res_tdata (res_tdata),
    .res_tvalid(res_tvalid),
    .res_tlast (res_tlast),
    .res_tready(res_tready)
  );

  acq_port_checks #(
    .RING_PERIOD(RING_PERIOD)
  ) checks (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .ring_clk      (ring_clk),
    .armed         (armed),
    .res_tdata     (res_tdata),
    .res_tvalid    (res_tvalid),
    .res_tlast     (res_tlast),
    .res_tready    (res_tready),
    .ring_out_data (ring_out_data),
    .ring_out_frame(ring_out_frame)
  );

  // RUN STATE
  string       test_name;
  int          taps;
  logic [31:0] plan;
  realtime     snapshot_start;
  int          snapshot_cycles;

  function automatic string case_file(string name, string file);
    return {"tests/cases/", name, "/", file};
  endfunction

  task automatic finish_bench();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic ring_cycles(int count);
    repeat (count) @(posedge ring_clk);
  endtask

  task automatic check_bits(string what, logic [31:0] got, logic [31:0] mask, logic [31:0] expected);
    if ((got & mask) !== (expected & mask))
      fail($sformatf("%s: %08h under mask %08h, expected %08h", what, got, mask, expected));
  endtask

  task automatic check_error(logic [31:0] expected, string what);
    ring.read_check(REG_ERROR, expected, what);
  endtask

  task automatic clear_error();
    ring.write_reg(REG_ERROR, 32'h1F);
    check_error(32'd0, "ERROR after clearing");
  endtask

  // BRING-UP
  task automatic reset_all();
    core_rst_n = 1'b0;
    fe_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_cycles(4);
    #1.3 core_rst_n = 1'b1;
    #2.1 fe_rst_n = 1'b1;
    ring_cycles(1);
    #3.0 ring_rst_n = 1'b1;
    ring_cycles(8);
    armed = 1'b1;
  endtask

  task automatic start_bench();
    logic [31:0] id;
    reset_all();
    ring.read_reg(REG_ID, id);
    taps = int'(id[7:0]);
    if (id[31:8] !== 24'h4D4101)
      fail($sformatf("ID reads %08h", id));
    if (taps != 24 && taps != 28 && taps != 32)
      fail($sformatf("ID gives %0d taps", taps));
    $display("[%0t] ID %08h, %0d taps", $realtime, id, taps);
  endtask

  // DESCRIPTORS AND CONFIGURATION
  task automatic desc_write(int address, logic [27:0] data);
    logic [31:0] status;
    ring.write_reg(REG_DESC_ADDR, address);
    ring.write_reg(REG_DESC_DATA, {4'd0, data});
    ring.write_reg(REG_DESC_CMD, DESC_WRITE);
    ring.wait_desc($sformatf("descriptor write %0d", address), status);
    check_bits($sformatf("DESC_STATUS after write %0d", address), status, 32'hFFFF_FFFF, DESC_DONE);
  endtask

  task automatic desc_read(int address, output logic [31:0] data);
    logic [31:0] status;
    ring.write_reg(REG_DESC_ADDR, address);
    ring.write_reg(REG_DESC_CMD, DESC_READ);
    ring.wait_desc($sformatf("descriptor read %0d", address), status);
    check_bits($sformatf("DESC_STATUS after read %0d", address), status, 32'hFFFF_FFFF, DESC_DONE);
    ring.read_reg(REG_DESC_DATA, data);
  endtask

  logic [31:0] desc_words [0:64];

  task automatic load_descriptors(string name, bit read_back);
    logic [31:0] words [0:64];
    logic [31:0] data;
    for (int i = 0; i <= 64; i++)
      words[i] = 32'hFFFF_FFFF;
    $readmemh(case_file(name, "desc.hex"), words);
    for (int i = 0; i < 64; i++)
      if (words[i][31:28] !== 4'd0)
        fail($sformatf("%s desc.hex: word %0d missing or wider than 28 bits", name, i));
    if (words[64] !== 32'hFFFF_FFFF)
      fail($sformatf("%s desc.hex: more than 64 words", name));
    desc_words = words;
    for (int i = 0; i < 64; i++)
      desc_write(i, words[i][27:0]);
    if (read_back)
      for (int i = 0; i < 64; i += 9) begin
        desc_read(i, data);
        if (data !== words[i])
          fail($sformatf("descriptor word %0d reads %08h, written %08h", i, data, words[i]));
      end
  endtask

  task automatic write_config(string name);
    logic [31:0] words [0:6];
    for (int i = 0; i <= 6; i++)
      words[i] = 'x;
    $readmemh(case_file(name, "config.hex"), words);
    for (int i = 0; i < 6; i++)
      if ($isunknown(words[i]))
        fail($sformatf("%s config.hex: line %0d missing", name, i + 1));
    for (int i = 0; i < 6; i++)
      ring.write_reg(REG_PLAN + i, words[i]);
    for (int i = 0; i < 6; i++)
      ring.read_check(REG_PLAN + i, words[i] & config_mask(REG_PLAN + i), "configuration read-back");
    plan = words[0];
  endtask

  // CAPTURE
  task automatic capture_begin(string name);
    logic [31:0] status;
    source.load(case_file(name, "samples.hex"));
    ring.write_reg(REG_CONTROL, COMMAND_CAPTURE);
    ring.wait_status(32'h1 << CAPTURE_BUSY, 32'h1 << CAPTURE_BUSY, 50, "capture start", status);
    check_bits("STATUS at capture start", status,
               (32'h1 << CAPTURE_VALID) | (32'h1 << CAPTURE_ERROR), 32'd0);
    repeat (8) @(posedge fe_clk);
    source.start(0, SAMPLES);
  endtask

  task automatic capture_end();
    logic [31:0] status;
    source.wait_idle();
    ring.wait_status(32'h1 << CAPTURE_BUSY, 32'd0, 100, "capture end", status);
    check_bits("STATUS after capture", status,
               (32'h1 << CAPTURE_VALID) | (32'h1 << CAPTURE_ERROR),
               (32'h1 << CAPTURE_VALID));
  endtask

  // SNAPSHOT AND READOUT
  int snapshot_beats;

  task automatic snapshot_expect(string name, int sequence_number, bit force_invalid, bit payload_free);
    sink.load(case_file(name, "expected.hex"), sequence_number, force_invalid, payload_free, 16,
              snapshot_beats);
  endtask

  task automatic snapshot_run(string name, int sequence_number, bit force_invalid, bit payload_free);
    snapshot_expect(name, sequence_number, force_invalid, payload_free);
    ring.write_reg(REG_CONTROL, COMMAND_SNAPSHOT);
    snapshot_start = ring.frame_end_time;
    snapshot_finish(name, sequence_number);
  endtask

  task automatic snapshot_finish(string name, int sequence_number);
    logic [31:0] status;
    sink.wait_empty(400000, $sformatf("snapshot %0d of %s", sequence_number, name));
    snapshot_cycles = int'((sink.last_beat_time - snapshot_start) / core_period + 0.5);
    ring.wait_status((32'h1 << SNAPSHOT_BUSY) | (32'h1 << SNAPSHOT_DONE), 32'h1 << SNAPSHOT_DONE,
                     50, "snapshot end", status);
    core_cycles(200);
    $display("[%0t] snapshot %0d of %s: %0d beats, %0d differ in the second peak alone, %0d elsewhere",
             $realtime, sequence_number, name, snapshot_beats, sink.peak_mismatches,
             sink.other_mismatches);
  endtask

  task automatic readout_run(string name, int sequence_number, int used_pairs,
                             bit force_invalid = 1'b0);
    int          beats;
    logic [31:0] status;
    sink.load(case_file(name, "map.hex"), sequence_number, force_invalid, 1'b0, used_pairs, beats);
    if (beats != 128 * (1 + taps / 4))
      fail($sformatf("%s map.hex: %0d beats for %0d taps", name, beats, taps));
    ring.write_reg(REG_CONTROL, COMMAND_READOUT);
    sink.wait_empty(100000, $sformatf("map readout of %s", name));
    ring.wait_status(32'h1 << READOUT_BUSY, 32'd0, 50, "readout end", status);
    core_cycles(200);
    $display("[%0t] map readout of %s: %0d beats, %0d lanes compared", $realtime, name, beats,
             used_pairs);
  endtask

  // Loads a case while its capture runs: descriptor and configuration accesses are not
  // refused during a capture.
  task automatic prepare(string name);
    capture_begin(name);
    load_descriptors(name, 1'b0);
    write_config(name);
    capture_end();
  endtask

  // LONG STALL
  // res_tready stays low from the first header for longer than two passes, so the
  // snapshot must hold the results of a whole pass while the next one finishes.
  localparam int STALL_CYCLES = 30000;

  task automatic stalled_snapshot(string name, int sequence_number);
    logic [31:0] status;
    int          taken;
    snapshot_expect(name, sequence_number, 1'b0, 1'b0);
    sink.ready_mode = READY_LOW;
    ring.write_reg(REG_CONTROL, COMMAND_SNAPSHOT);
    snapshot_start = ring.frame_end_time;
    wait (res_tvalid === 1'b1);
    taken = sink.beats;
    core_cycles(STALL_CYCLES);
    ring.read_status(status);
    check_bits("STATUS during the stall", status,
               (32'h1 << SNAPSHOT_BUSY) | (32'h1 << SNAPSHOT_DONE), 32'h1 << SNAPSHOT_BUSY);
    if (res_tvalid !== 1'b1 || sink.beats != taken)
      fail("first header not held through the stall");
    sink.ready_mode = READY_RANDOM;
    snapshot_finish(name, sequence_number);
  endtask

  // TEST WORKLOAD
  task automatic test_workload();
    start_bench();
    prepare("workload");
    snapshot_run("workload", 1, 1'b0, 1'b0);
    $display("FIGURE snapshot_cycles %0d", snapshot_cycles);
    if (snapshot_cycles > SNAPSHOT_LIMIT)
      fail($sformatf("snapshot took %0d cycles, limit %0d", snapshot_cycles, SNAPSHOT_LIMIT));
  endtask

  // TEST PASSES
  task automatic test_passes();
    start_bench();
    prepare("passes");
    snapshot_run("passes", 1, 1'b0, 1'b0);
    readout_run("passes", 1, plan_pairs(plan));
    stalled_snapshot("passes", 2);
  endtask

  // TEST BINS
  // The second configuration comes with samples of its own.
  task automatic test_bins();
    start_bench();
    prepare("bins");
    snapshot_run("bins", 1, 1'b0, 1'b0);
    readout_run("bins", 1, plan_pairs(plan));
    prepare("bins2");
    snapshot_run("bins2", 2, 1'b0, 1'b0);
  endtask

  // TEST BACKPRESSURE
  task automatic test_backpressure();
    logic [31:0] status;
    logic [31:0] data;
    int          beats;
    start_bench();
    prepare("small");
    sink.ready_mode = READY_TOGGLE;
    snapshot_run("small", 1, 1'b0, 1'b0);
    readout_run("small", 1, plan_pairs(plan));
    sink.ready_mode = READY_RANDOM;

    // Descriptor accesses meet the prefetches of a running snapshot. Slot 15 is not used
    // by the small case.
    snapshot_expect("small", 2, 1'b0, 1'b0);
    ring.write_reg(REG_CONTROL, COMMAND_SNAPSHOT);
    ring.read_status(status);
    for (int i = 0; i < 24; i++) begin
      desc_write(60 + i % 4, 28'h0123_456 + i);
      desc_read(i % 8, data);
      check_bits("descriptor read during the snapshot", data, 32'hFFFF_FFFF, desc_words[i % 8]);
    end
    snapshot_finish("small", 2);

    // A snapshot command during a readout is rejected and the readout goes on.
    sink.load(case_file("small", "map.hex"), 2, 1'b0, 1'b0, plan_pairs(plan), beats);
    ring.write_reg(REG_CONTROL, COMMAND_READOUT);
    ring.read_status(status);
    ring.write_reg(REG_CONTROL, COMMAND_SNAPSHOT);
    ring.wait_status(32'h1 << COMMAND_REJECTED, 32'h1 << COMMAND_REJECTED, 20, "snapshot rejected",
                     status);
    check_bits("STATUS with a rejected snapshot", status, 32'hFF,
               (32'h1 << CAPTURE_VALID) | (32'h1 << SNAPSHOT_DONE) | (32'h1 << READOUT_BUSY) |
               (32'h1 << COMMAND_REJECTED));
    sink.wait_empty(100000, "map readout of small");
    ring.wait_status(32'h1 << READOUT_BUSY, 32'd0, 50, "readout end", status);
    check_bits("STATUS after the readout", status, 32'hFF,
               (32'h1 << CAPTURE_VALID) | (32'h1 << SNAPSHOT_DONE) | (32'h1 << COMMAND_REJECTED));
    sink.ready_mode = READY_HIGH;
    snapshot_run("small", 3, 1'b0, 1'b0);
    ring.read_status(status);
    check_bits("STATUS after the next snapshot", status, 32'hFF,
               (32'h1 << CAPTURE_VALID) | (32'h1 << SNAPSHOT_DONE));
    stalled_snapshot("small", 4);
  endtask

  // TEST FE_RESET
  task automatic test_fe_reset();
    logic [31:0] status;
    start_bench();
    load_descriptors("small", 1'b0);
    write_config("small");

    // Reset in the middle of word 100 while samples keep coming.
    source.load(case_file("small", "samples.hex"));
    ring.write_reg(REG_CONTROL, COMMAND_CAPTURE);
    ring.wait_status(32'h1 << CAPTURE_BUSY, 32'h1 << CAPTURE_BUSY, 50, "capture start", status);
    repeat (8) @(posedge fe_clk);
    source.start(0, 16 * 100 + 7);
    source.wait_idle();
    source.start_junk();
    #(fe_period * 0.3);
    fe_rst_n = 1'b0;
    ring.wait_status(32'h1 << FE_IN_RESET, 32'h1 << FE_IN_RESET, 20, "fe reset seen", status);
    ring.wait_status(32'h1 << CAPTURE_BUSY, 32'd0, 20, "capture abort", status);
    check_bits("STATUS in fe reset", status, 32'hFF,
               (32'h1 << CAPTURE_ERROR) | (32'h1 << FE_IN_RESET));
    @(posedge fe_clk);
    #(fe_period * 0.4) fe_rst_n = 1'b1;
    ring.wait_status(32'h1 << FE_IN_RESET, 32'd0, 20, "fe reset end", status);
    repeat (64) @(posedge fe_clk);
    source.stop();
    ring.read_status(status);
    check_bits("STATUS after aborted capture", status, 32'hFF, 32'h1 << CAPTURE_ERROR);

    // Snapshot of the aborted capture: headers only, all invalid.
    snapshot_run("small", 1, 1'b1, 1'b1);
    ring.read_status(status);
    check_bits("STATUS after invalid snapshot", status, 32'hFF,
               (32'h1 << CAPTURE_ERROR) | (32'h1 << SNAPSHOT_DONE));

    // Second pulse, then the capture command as the next ring access.
    ring_cycles(3);
    fe_rst_n = 1'b0;
    repeat (5) @(posedge fe_clk);
    #(fe_period * 0.4) fe_rst_n = 1'b1;
    @(posedge ring_clk);
    ring.write_reg(REG_CONTROL, COMMAND_CAPTURE);
    ring.wait_status(32'h1 << CAPTURE_BUSY, 32'h1 << CAPTURE_BUSY, 50, "clean capture start", status);
    check_bits("STATUS at clean capture start", status,
               (32'h1 << CAPTURE_VALID) | (32'h1 << CAPTURE_ERROR), 32'd0);
    repeat (8) @(posedge fe_clk);
    source.start(0, SAMPLES);
    capture_end();
    snapshot_run("small", 2, 1'b0, 1'b0);
  endtask

  // TEST CORE_RESET
  // Descriptor word 62 is scratch: the small case uses slots 0 and 1 only.
  localparam int          SCRATCH_WORD  = 62;
  localparam int          SCRATCH_OTHER = 61;
  localparam logic [31:0] VALUE_BEFORE  = 32'h0A5C_3E1;
  localparam logic [31:0] VALUE_WRITTEN = 32'h0C3A_5E7;
  localparam logic [31:0] VALUE_REFUSED = 32'h0F0F_0F0;
  localparam logic [31:0] VALUE_OTHER   = 32'h0123_456;

  // Plan cycle k starts at the falling ring_clk edge that drives byte k, and the node
  // takes that byte half a ring_clk period later.
  task automatic release_core_at(int cycle, real delay);
    wait (ring.edge_count == cycle);
    #(delay) core_rst_n = 1'b1;
  endtask

  task automatic assert_core_at(int cycle, real delay);
    wait (ring.edge_count == cycle);
    #(delay) core_rst_n = 1'b0;
  endtask

  task automatic test_core_reset();
    logic [31:0] status;
    logic [31:0] data;
    start_bench();
    prepare("small");
    desc_write(SCRATCH_WORD, VALUE_BEFORE);
    desc_write(SCRATCH_OTHER, VALUE_OTHER);
    desc_read(SCRATCH_WORD, data);
    check_bits("descriptor before reset", data, 32'hFFFF_FFFF, VALUE_BEFORE);
    ring.write_reg(REG_DESC_DATA, VALUE_WRITTEN);

    // Stall the first packet after its first payload beat, then reset with core_clk stopped.
    snapshot_expect("small", 1, 1'b0, 1'b0);
    sink.accept_limit = sink.beats + 2;
    sink.ready_mode = READY_LIMIT;
    ring.write_reg(REG_CONTROL, COMMAND_SNAPSHOT);
    wait (sink.beats == sink.accept_limit);
    core_cycles(30);
    if (res_tvalid !== 1'b1)
      fail("no stalled beat before the core reset");
    core_clk_enable = 1'b0;
    #3.0;
    core_rst_n = 1'b0;
    ring_cycles(10);
    sink.clear();
    if (res_tvalid !== 1'b0)
      fail("res_tvalid high in core reset with core_clk stopped");
    ring.read_check(REG_ID, {24'h4D4101, 8'(taps)}, "ID in core reset");
    ring.read_expect(REG_STATUS, ACCESS_REFUSED, data);
    ring.write_expect(REG_CONTROL, COMMAND_CAPTURE, ACCESS_REFUSED);
    ring.write_expect(REG_PLAN, plan, ACCESS_DONE);
    ring.read_check(REG_DESC_STATUS, DESC_DONE, "DESC_STATUS in core reset");
    check_error(ERROR_REFUSED, "ERROR after refusals");
    clear_error();
    ring_cycles(20);
    core_clk_enable = 1'b1;
    core_cycles(20);

    // A descriptor write decided in the last ring cycle of the reset is refused, the
    // next frame is served, and a third frame meets the pending read.
    ring.plan_clear();
    ring.plan_access(1'b1, REG_DESC_CMD, DESC_WRITE);
    ring.plan_access(1'b1, REG_DESC_CMD, DESC_READ);
    ring.plan_access(1'b1, REG_DESC_CMD, DESC_WRITE);
    fork
      ring.plan_run();
      release_core_at(2, RING_PERIOD / 2.0 + 0.2);
    join
    ring.check_frame(0, ACCESS_REFUSED, "descriptor write in the last reset cycle", data);
    ring.check_frame(1, ACCESS_DONE, "descriptor read after the reset", data);
    ring.check_frame(2, ACCESS_REFUSED, "descriptor write while pending", data);
    ring.wait_desc("descriptor read after the reset", status);
    check_bits("DESC_STATUS after the read", status, 32'hFFFF_FFFF, DESC_DONE);
    ring.read_check(REG_DESC_DATA, VALUE_BEFORE, "descriptor word after refused write");
    check_error(ERROR_REFUSED, "ERROR after the first core reset");
    clear_error();

    // Short reset with core_clk running: a DESC_DATA write in its last cycle is refused and
    // the write after it is served.
    ring_cycles(2);
    core_rst_n = 1'b0;
    ring_cycles(6);
    ring.plan_clear();
    ring.plan_access(1'b1, REG_DESC_DATA, VALUE_REFUSED);
    ring.plan_access(1'b1, REG_DESC_CMD, DESC_WRITE);
    ring.plan_access(1'b1, REG_DESC_ADDR, SCRATCH_OTHER);
    fork
      ring.plan_run();
      release_core_at(2, RING_PERIOD / 2.0 + 0.2);
    join
    ring.check_frame(0, ACCESS_REFUSED, "DESC_DATA write in the last reset cycle", data);
    ring.check_frame(1, ACCESS_DONE, "descriptor write after the reset", data);
    ring.check_frame(2, ACCESS_REFUSED, "DESC_ADDR write while pending", data);
    ring.wait_desc("descriptor write after the reset", status);
    check_bits("DESC_STATUS after the write", status, 32'hFFFF_FFFF, DESC_DONE);
    desc_read(SCRATCH_WORD, data);
    check_bits("descriptor word after the accepted write", data, 32'hFFFF_FFFF, VALUE_WRITTEN);
    clear_error();

    // Core reset 2 ns before a descriptor read takes effect: the core never serves it, so it
    // stays pending through the reset and is aborted once the node sees the reset end.
    // DESC_DATA keeps the last completed read.
    ring.write_reg(REG_DESC_ADDR, SCRATCH_OTHER);
    ring.plan_clear();
    ring.plan_access(1'b1, REG_DESC_CMD, DESC_READ, 4);
    fork
      ring.plan_run();
      assert_core_at(9, 3.0);
    join
    ring.check_frame(0, ACCESS_DONE, "descriptor read before the reset", data);
    ring_cycles(10);
    ring.read_check(REG_DESC_STATUS, DESC_PENDING, "DESC_STATUS in the reset");
    #0.4 core_rst_n = 1'b1;
    ring.wait_desc("aborted descriptor read", status);
    check_bits("DESC_STATUS after abort", status, 32'h7, DESC_ABORTED);
    check_error(ERROR_DESC_ABORTED, "ERROR after abort");
    clear_error();
    ring.read_check(REG_DESC_DATA, VALUE_WRITTEN, "DESC_DATA after abort");

    // The core starts over: sequence 1, no valid capture, same RAM contents.
    ring.read_status(status);
    check_bits("STATUS after core reset", status, 32'hFF, 32'd0);
    desc_read(SCRATCH_OTHER, data);
    check_bits("descriptor word kept over the reset", data, 32'hFFFF_FFFF, VALUE_OTHER);
    sink.ready_mode = READY_HIGH;
    snapshot_run("small", 1, 1'b1, 1'b0);
  endtask

  // TEST RING_RESET
  task automatic ring_reset_at(int assert_edge, int release_edge);
    wait (ring.edge_count == assert_edge);
    #2.0 ring_rst_n = 1'b0;
    wait (ring.edge_count == release_edge);
    #3.0 ring_rst_n = 1'b1;
  endtask

  task automatic test_ring_reset();
    logic [31:0] status;
    logic [31:0] data;
    start_bench();
    load_descriptors("small", 1'b0);
    capture_begin("small");

    // Assert at byte k of one frame and release at byte k of the next, k = 0 to 7, and
    // 8 for the gap after the frame. Both frames write 0x21 to register 0x21 with 0x21 in
    // every byte, so any tail that the node took for a frame would set an error.
    ring.write_reg(REG_PLAN, 32'h0000_0F3F);
    for (int position = 0; position <= 8; position++) begin
      ring.plan_clear();
      ring.plan_frame(NODE, 8'h01, 8'h21, 32'h2121_2121, 8'h21, 8, 2);
      ring.plan_frame(NODE, 8'h01, 8'h21, 32'h2121_2121, 8'h21, 8, 6);
      fork
        ring.plan_run();
        ring_reset_at(position, 10 + position);
      join
      ring.read_check(REG_PLAN, 32'd0, $sformatf("PLAN after ring reset at byte %0d", position));
      check_error(32'd0, $sformatf("ERROR after ring reset at byte %0d", position));
      ring.read_status(status);
      check_bits("STATUS after ring reset", status, 32'h1 << CAPTURE_BUSY, 32'h1 << CAPTURE_BUSY);
      ring.write_reg(REG_PLAN, 32'h0000_0F00 | position);
    end

    // Reset with a descriptor access pending: the node starts over and serves the next one.
    ring.write_reg(REG_DESC_ADDR, 32'd0);
    ring.plan_clear();
    ring.plan_access(1'b1, REG_DESC_CMD, DESC_READ, 6);
    fork
      ring.plan_run();
      ring_reset_at(11, 13);
    join
    ring.read_check(REG_DESC_STATUS, 32'd0, "DESC_STATUS after ring reset");
    ring.read_check(REG_DESC_DATA, 32'd0, "DESC_DATA after ring reset");
    desc_read(0, data);
    check_bits("descriptor word 0 after ring reset", data, 32'hFFFF_FFFF, desc_words[0]);

    capture_end();
    write_config("small");

    // A ring reset during the snapshot leaves it running.
    fork
      snapshot_run("small", 1, 1'b0, 1'b0);
      begin
        core_cycles(5000);
        #1.0 ring_rst_n = 1'b0;
        ring_cycles(4);
        #1.0 ring_rst_n = 1'b1;
      end
    join
  endtask

  // TEST CAPTURE_START
  // A packer that ran outside captures would hold junk in word 0. The junk counts leave
  // phases 10 and 15 since the previous capture, and 10 and 5 since the reset.
  localparam int JUNK_FIRST  = 16 * 3 + 10;
  localparam int JUNK_SECOND = 16 * 2 + 15;

  task automatic capture_after_junk(string name, int junk);
    logic [31:0] status;
    source.load(case_file(name, "samples.hex"));
    source.start_junk(junk);
    source.wait_idle();
    ring.write_reg(REG_CONTROL, COMMAND_CAPTURE);
    ring.wait_status(32'h1 << CAPTURE_BUSY, 32'h1 << CAPTURE_BUSY, 50, "capture start", status);
    source.start(0, SAMPLES);
    capture_end();
  endtask

  task automatic test_capture_start();
    start_bench();
    load_descriptors("small", 1'b0);
    write_config("small");
    capture_after_junk("small", JUNK_FIRST);
    snapshot_run("small", 1, 1'b0, 1'b0);

    load_descriptors("bins2", 1'b0);
    write_config("bins2");
    capture_after_junk("bins2", JUNK_SECOND);
    snapshot_run("bins2", 2, 1'b0, 1'b0);
  endtask

  // TEST RING_CUT
  // Delays count from the falling edge that drives a byte. ring_rst_n asserts 0.5 ns after
  // the rising edge that takes byte 2, which keeps the output timing out of this run.
  task automatic ring_pulse(int assert_edge, int release_edge, real assert_delay,
                            real release_delay);
    wait (ring.edge_count == assert_edge);
    #(assert_delay) ring_rst_n = 1'b0;
    wait (ring.edge_count == release_edge);
    #(release_delay) ring_rst_n = 1'b1;
  endtask

  task automatic test_ring_cut();
    logic [31:0] data;
    int          whole_before;
    int          short_before;
    logic [31:0] tail_data;
    logic [7:0]  tail_last;
    start_bench();

    // The cut frame carries the start of a PLAN write to this node (21 01 04) from byte 3
    // or from byte 5, and the reset ends before byte 3, 4 or 5 is taken.
    for (int cut = 0; cut < 6; cut++) begin
      tail_data = (cut < 3) ? 32'h3F04_0121 : 32'h0121_0F3F;
      tail_last = (cut < 3) ? 8'h0F : 8'h04;
      ring.plan_clear();
      ring.plan_frame(8'h22, 8'h01, 8'h04, tail_data, tail_last, 8, 1);
      ring.plan_frame(8'h22, 8'h01, 8'h04, tail_data, tail_last, 8, 1);
      ring.plan_access(1'b0, REG_PLAN, 32'd0);
      whole_before = ring.whole_frames_out;
      short_before = ring.short_frames_out;
      fork
        ring.plan_run();
        ring_pulse(2, 3 + cut % 3, RING_PERIOD / 2.0 + 0.5, 0.5);
      join
      ring_cycles(2);
      ring.check_frame(2, ACCESS_DONE, "PLAN read after the cut frame", data);
      check_bits("PLAN read after the cut frame", data, 32'hFFFF_FFFF, 32'd0);
      if (ring.whole_frames_out - whole_before != 2)
        fail($sformatf("%0d whole frames left ring_out after the cut frame, expected 2",
                       ring.whole_frames_out - whole_before));
      if (ring.short_frames_out == short_before)
        fail("no tail of the cut frame left ring_out");
      ring.read_check(REG_PLAN, 32'd0, $sformatf("PLAN after cut %0d", cut));
      check_error(32'd0, $sformatf("ERROR after cut %0d", cut));
    end
  endtask

  // TEST RING_TIMING
  // ring_rst_n asserts in the middle of a cycle, 5.5 ns after the rising edge, which
  // keeps it off the falling edge where the bench samples ring_out.
  task automatic test_ring_timing();
    start_bench();
    ring.write_reg(REG_PLAN, 32'h0000_0F3F);

    ring.plan_clear();
    ring.plan_frame(8'h22, 8'h01, 8'h04, 32'h0403_0201, 8'h05, 8, 12);
    ring.plan_access(1'b1, REG_PLAN, 32'h0000_0F21, 12);
    fork
      ring.plan_run();
      begin
        ring_pulse(4, 7, 0.5, 0.5);
        ring_pulse(23, 26, 0.5, 0.5);
      end
    join
    ring.read_check(REG_PLAN, 32'd0, "PLAN after mid-cycle ring resets");
    check_error(32'd0, "ERROR after mid-cycle ring resets");
    ring.write_reg(REG_PLAN, 32'h0000_0F3F);
    ring.read_check(REG_PLAN, 32'h0000_0F3F, "PLAN written after mid-cycle ring resets");
  endtask

  // TEST COMMANDS
  task automatic test_commands();
    logic [31:0] status;
    logic [31:0] data;
    logic [31:0] config_words [0:6];
    start_bench();

    // Write-only registers read 0, DESC_DATA returns the last read and not the write data.
    ring.read_check(REG_CONTROL, 32'd0, "CONTROL read");
    ring.read_check(REG_DESC_CMD, 32'd0, "DESC_CMD read");
    ring.read_check(REG_STATUS, 32'd0, "STATUS after reset");
    ring.read_check(REG_ERROR, 32'd0, "ERROR after reset");
    ring.read_check(REG_DESC_STATUS, 32'd0, "DESC_STATUS after reset");
    for (int address = REG_PLAN; address <= REG_TS_LIMIT; address++) begin
      ring.read_check(address, 32'd0, "configuration after reset");
      ring.write_reg(address, 32'hFFFF_FFFF);
      ring.read_check(address, config_mask(address), "configuration with all bits written");
    end
    ring.write_reg(REG_DESC_ADDR, 32'hFFFF_FFFF);
    ring.read_check(REG_DESC_ADDR, config_mask(REG_DESC_ADDR), "DESC_ADDR with all bits written");
    ring.write_reg(REG_DESC_DATA, 32'hFFFF_FFFF);
    ring.read_check(REG_DESC_DATA, 32'd0, "DESC_DATA before any descriptor read");
    ring.write_reg(REG_ID, 32'h0000_0000);
    ring.read_check(REG_ID, {24'h4D4101, 8'(taps)}, "ID after a write");
    ring.write_reg(REG_STATUS, 32'hFFFF_FFFF);
    ring.read_check(REG_STATUS, 32'd0, "STATUS after a write");
    ring.write_reg(REG_DESC_STATUS, 32'hFFFF_FFFF);
    ring.read_check(REG_DESC_STATUS, 32'd0, "DESC_STATUS after a write");
    ring.read_check(REG_ERROR, 32'd0, "ERROR after writes to read-only registers");

    // Unknown registers
    ring.read_expect(8'h0A, ACCESS_UNKNOWN, data);
    ring.read_expect(8'h0F, ACCESS_UNKNOWN, data);
    ring.read_expect(8'h14, ACCESS_UNKNOWN, data);
    ring.read_expect(8'hFF, ACCESS_UNKNOWN, data);
    ring.write_expect(8'h0C, 32'h1234_5678, ACCESS_UNKNOWN);
    ring.write_expect(8'h90, COMMAND_CAPTURE, ACCESS_UNKNOWN);
    check_error(ERROR_UNKNOWN, "ERROR after unknown registers");

    // Bad command values are not done. ERROR is then cleared one bit
    // at a time.
    ring.write_expect(REG_CONTROL, 32'd0, ACCESS_IGNORED);
    ring.write_expect(REG_CONTROL, 32'd3, ACCESS_IGNORED);
    ring.write_expect(REG_CONTROL, 32'd6, ACCESS_IGNORED);
    ring.write_expect(REG_CONTROL, 32'd7, ACCESS_IGNORED);
    ring.write_expect(REG_DESC_CMD, 32'd0, ACCESS_IGNORED);
    ring.write_expect(REG_DESC_CMD, 32'd3, ACCESS_IGNORED);
    check_error(ERROR_UNKNOWN | ERROR_BAD_COMMAND, "ERROR after bad commands");
    ring.read_check(REG_STATUS, 32'd0, "STATUS after bad commands");
    ring.read_check(REG_DESC_STATUS, 32'd0, "DESC_STATUS after bad commands");
    ring.write_reg(REG_ERROR, ERROR_UNKNOWN);
    check_error(ERROR_BAD_COMMAND, "ERROR after clearing unknown");
    ring.write_reg(REG_ERROR, ERROR_BAD_COMMAND);
    check_error(32'd0, "ERROR after clearing bad_command");

    // Frames of the wrong length for this node do nothing; frames for other nodes pass.
    ring.write_reg(REG_BIN_STEP, 32'h0000_1111);
    ring.plan_clear();
    ring.plan_frame(NODE, 8'h01, REG_BIN_STEP, 32'h0000_2222, 8'h00, 7, 2);
    ring.plan_frame(NODE, 8'h01, REG_BIN_STEP, 32'h0000_3333, 8'h00, 9, 2);
    ring.plan_frame(8'h22, 8'h01, REG_BIN_STEP, 32'h0000_4444, 8'h00, 8, 1);
    ring.plan_frame(8'h20, 8'h00, REG_STATUS, 32'hFFFF_FFFF, 8'hFF, 8, 1);
    ring.plan_frame(8'hA1, 8'h01, REG_BIN_STEP, 32'h0000_5555, 8'h00, 5, 1);
    ring.plan_frame(8'hFF, 8'hFF, 8'hFF, 32'hFFFF_FFFF, 8'hFF, 3, 2);
    ring.plan_run();
    ring.read_check(REG_BIN_STEP, 32'h0000_1111, "BIN_STEP after bad frames");
    check_error(ERROR_BAD_FRAME, "ERROR after bad frames");
    clear_error();

    // Descriptors while idle, and accesses that meet a pending one
    load_descriptors("small", 1'b1);
    ring.write_reg(REG_DESC_ADDR, 32'd5);
    ring.plan_clear();
    ring.plan_access(1'b1, REG_DESC_CMD, DESC_READ);
    ring.plan_access(1'b0, REG_DESC_STATUS, 32'd0);
    ring.plan_access(1'b0, REG_STATUS, 32'd0);
    ring.plan_run();
    ring.check_frame(0, ACCESS_DONE, "descriptor read", data);
    ring.check_frame(1, ACCESS_DONE, "DESC_STATUS while pending", data);
    check_bits("DESC_STATUS while pending", data, 32'h7, DESC_PENDING);
    ring.wait_desc("descriptor read", status);
    ring.plan_clear();
    ring.plan_access(1'b1, REG_DESC_CMD, DESC_READ);
    ring.plan_access(1'b0, REG_STATUS, 32'd0);
    ring.plan_run();
    ring.check_frame(1, ACCESS_REFUSED, "STATUS while a descriptor access is pending", data);
    ring.wait_desc("descriptor read", status);
    ring.plan_clear();
    ring.plan_access(1'b1, REG_DESC_CMD, DESC_READ);
    ring.plan_access(1'b1, REG_DESC_CMD, DESC_READ);
    ring.plan_run();
    ring.check_frame(1, ACCESS_REFUSED, "DESC_CMD while pending", data);
    ring.wait_desc("descriptor read", status);
    ring.plan_clear();
    ring.plan_access(1'b1, REG_DESC_CMD, DESC_READ);
    ring.plan_access(1'b1, REG_DESC_ADDR, 32'd6);
    ring.plan_run();
    ring.check_frame(1, ACCESS_REFUSED, "DESC_ADDR while pending", data);
    ring.wait_desc("descriptor read", status);
    ring.read_check(REG_DESC_ADDR, 32'd5, "DESC_ADDR after refused write");
    check_error(ERROR_REFUSED, "ERROR after refused descriptor accesses");
    clear_error();

    // Capture, with commands refused during the handshake and rejected during the capture
    write_config("small");
    for (int i = 0; i < 6; i++)
      ring.read_reg(REG_PLAN + i, config_words[i]);
    source.load(case_file("small", "samples.hex"));
    ring.plan_clear();
    ring.plan_access(1'b1, REG_CONTROL, COMMAND_CAPTURE);
    ring.plan_access(1'b1, REG_CONTROL, COMMAND_READOUT);
    ring.plan_run();
    ring.check_frame(0, ACCESS_DONE, "capture command", data);
    ring.check_frame(1, ACCESS_REFUSED, "command during the handshake", data);
    ring.wait_status(32'h1 << CAPTURE_BUSY, 32'h1 << CAPTURE_BUSY, 50, "capture start", status);
    check_bits("STATUS at capture start", status, 32'hFF, 32'h1 << CAPTURE_BUSY);
    repeat (8) @(posedge fe_clk);
    source.start(0, SAMPLES);
    repeat (1000) @(posedge fe_clk);

    ring.write_reg(REG_CONTROL, COMMAND_SNAPSHOT);
    ring.wait_status(32'h1 << COMMAND_REJECTED, 32'h1 << COMMAND_REJECTED, 20, "snapshot rejected", status);
    check_bits("STATUS with a rejected snapshot", status, 32'hFF,
               (32'h1 << CAPTURE_BUSY) | (32'h1 << COMMAND_REJECTED));
    ring.write_reg(REG_CONTROL, COMMAND_READOUT);
    ring.read_status(status);
    ring.write_reg(REG_CONTROL, COMMAND_CAPTURE);
    ring.read_status(status);
    check_bits("STATUS after more rejected commands", status, 32'hFF,
               (32'h1 << CAPTURE_BUSY) | (32'h1 << COMMAND_REJECTED));
    source.wait_idle();
    ring.wait_status(32'h1 << CAPTURE_BUSY, 32'd0, 100, "capture end", status);
    check_bits("STATUS after capture", status, 32'hFF,
               (32'h1 << CAPTURE_VALID) | (32'h1 << COMMAND_REJECTED));
    check_error(ERROR_REFUSED, "ERROR after the handshake refusal");
    clear_error();

    // The snapshot takes the configuration at its command: a write refused during the
    // handshake and one made during the snapshot both leave the results alone.
    snapshot_expect("small", 1, 1'b0, 1'b0);
    ring.plan_clear();
    ring.plan_access(1'b1, REG_CONTROL, COMMAND_SNAPSHOT);
    ring.plan_access(1'b1, REG_PLAN, 32'h0000_0037);
    ring.plan_run();
    ring.check_frame(0, ACCESS_DONE, "snapshot command", data);
    ring.check_frame(1, ACCESS_REFUSED, "PLAN write during the snapshot handshake", data);
    ring.read_check(REG_PLAN, config_words[0], "PLAN after the refused write");
    ring.read_status(status);
    ring.write_reg(REG_PLAN, 32'h0000_0037);
    ring.write_reg(REG_TS_GRID, 32'h0000_0000);
    snapshot_finish("small", 1);
    ring.read_status(status);
    check_bits("STATUS after the snapshot", status, 32'hFF,
               (32'h1 << CAPTURE_VALID) | (32'h1 << SNAPSHOT_DONE));
    check_error(ERROR_REFUSED, "ERROR after the refused PLAN write");
    clear_error();
  endtask

  // TEST EARLY_READOUT
  // The small case's descriptors, configuration and capture stay in place over every core
  // reset below, so each snapshot after a reset gives the same results, flagged invalid.
  task automatic check_rejected(string what, logic [31:0] expected, int taken);
    logic [31:0] status;
    ring.wait_status(32'h1 << COMMAND_REJECTED, 32'h1 << COMMAND_REJECTED, 20, what, status);
    core_cycles(1000);
    ring.read_status(status);
    check_bits($sformatf("STATUS after the %s", what), status, 32'hFF,
               expected | (32'h1 << COMMAND_REJECTED));
    if (sink.beats != taken)
      fail($sformatf("%s: %0d beats streamed", what, sink.beats - taken));
    $display("[%0t] %s: STATUS %02h, %0d beats", $realtime, what, status[7:0], sink.beats - taken);
  endtask

  task automatic readout_rejected(string what, logic [31:0] expected);
    int taken;
    taken = sink.beats;
    ring.write_reg(REG_CONTROL, COMMAND_READOUT);
    check_rejected(what, expected, taken);
  endtask

  task automatic core_reset_now();
    core_rst_n = 1'b0;
    ring_cycles(4);
    sink.clear();
    #0.4 core_rst_n = 1'b1;
    ring_cycles(8);
  endtask

  task automatic test_early_readout();
    logic [31:0] status;
    logic [31:0] data;
    int          beats;
    int          taken;
    start_bench();

    // First command after the reset
    readout_rejected("readout as the first command", 32'd0);

    // Capture alone
    prepare("small");
    readout_rejected("readout after a capture", 32'h1 << CAPTURE_VALID);

    // Snapshot, then the readout as before
    snapshot_run("small", 1, 1'b0, 1'b0);
    readout_run("small", 1, plan_pairs(plan));
    ring.read_status(status);
    check_bits("STATUS after the first readout", status, 32'hFF,
               (32'h1 << CAPTURE_VALID) | (32'h1 << SNAPSHOT_DONE));

    // Core reset in the middle of a readout
    sink.load(case_file("small", "map.hex"), 1, 1'b0, 1'b0, plan_pairs(plan), beats);
    taken = sink.beats;
    ring.write_reg(REG_CONTROL, COMMAND_READOUT);
    wait (sink.beats >= taken + 100);
    @(posedge core_clk);
    #0.3;
    core_reset_now();
    readout_rejected("readout after a reset during a readout", 32'd0);

    // The first readout frame is decided in the last ring cycle of a reset and refused
    // by the node. The next one is the first access after the reset.
    ring_cycles(2);
    core_rst_n = 1'b0;
    ring_cycles(6);
    taken = sink.beats;
    ring.plan_clear();
    ring.plan_access(1'b1, REG_CONTROL, COMMAND_READOUT);
    ring.plan_access(1'b1, REG_CONTROL, COMMAND_READOUT);
    fork
      ring.plan_run();
      release_core_at(2, RING_PERIOD / 2.0 + 0.2);
    join
    ring.check_frame(0, ACCESS_REFUSED, "readout in the last ring cycle of the reset", data);
    ring.check_frame(1, ACCESS_DONE, "readout right after the reset", data);
    check_rejected("readout right after the reset", 32'd0, taken);
    check_error(ERROR_REFUSED, "ERROR after the readout in the reset");
    clear_error();

    // Core reset in the middle of pass 0
    snapshot_expect("small", 1, 1'b1, 1'b0);
    ring.write_reg(REG_CONTROL, COMMAND_SNAPSHOT);
    core_cycles(5000);
    ring.read_status(status);
    check_bits("STATUS before the reset in the snapshot", status, 32'hFF, 32'h1 << SNAPSHOT_BUSY);
    core_reset_now();
    readout_rejected("readout after a reset during a snapshot", 32'd0);

    // A snapshot without a valid capture arms the readout, and both stream with the
    // invalid flag.
    snapshot_run("small", 1, 1'b1, 1'b0);
    readout_run("small", 1, plan_pairs(plan), 1'b1);
    ring.read_status(status);
    check_bits("STATUS after the invalid readout", status, 32'hFF, 32'h1 << SNAPSHOT_DONE);
  endtask

  // TEST RESET_SWEEP
  // Core resets of each width start at each offset from the edge at which a CONTROL or
  // DESC_CMD write takes effect. Probe frames follow back to back, and the plan stops after
  // the first that the node serves. A descriptor probe replaces DESC_STATUS, so such a point
  // takes the outcome of the swept access from ERROR.desc_aborted alone. The probe therefore
  // alternates with a capture command.
  localparam int  SWEEP_COMMAND = 0;
  localparam int  SWEEP_READ    = 1;
  localparam int  SWEEP_WRITE   = 2;
  localparam int  PROBE_FRAMES  = 6;
  localparam real WRITE_EDGE    = 35.0;    // from the falling edge that drives byte 6
  localparam logic [31:0] STATUS_BUSY = (32'h1 << CAPTURE_BUSY) | (32'h1 << SNAPSHOT_BUSY) |
                                        (32'h1 << READOUT_BUSY);
  localparam logic [31:0] STATUS_WAIT = STATUS_BUSY | (32'h1 << COMMAND_REJECTED);

  string       sweep_names [3] = '{"command", "descriptor read", "descriptor write"};
  int          reset_widths [6] = '{1, 2, 5, 12, 25, 45};
  int          sweep_words [2] = '{SCRATCH_OTHER, SCRATCH_WORD};
  logic [27:0] sweep_values [2];
  logic [27:0] sweep_data;                 // DESC_DATA as the node should return it
  int          sweep_address;              // DESC_ADDR
  int          fresh_count = 0;
  int          done_count;
  int          aborted_count;
  int          capture_probes;
  int          desc_probes;

  function automatic logic [27:0] fresh_value();
    fresh_count++;
    return 28'hA50_0000 + 28'(fresh_count);
  endfunction

  // The two scratch words always differ, so one of them differs from DESC_DATA.
  function automatic int sweep_slot();
    return (sweep_values[0] != sweep_data) ? 0 : 1;
  endfunction

  task automatic sweep_point(int sweep, int width, real offset, bit capture_probe);
    string       what;
    logic [31:0] data;
    logic [31:0] status;
    logic [31:0] error;
    logic [31:0] desc_status;
    logic [31:0] expected;
    logic [27:0] value_new;
    int          slot;
    int          swept;
    int          taken;
    bit          uses_desc;
    bit          aborted;

    what = $sformatf("%s sweep, reset of %0d ns at %0.1f ns", sweep_names[sweep], width, offset);
    taken = sink.beats;
    slot = sweep_slot();
    uses_desc = (sweep != SWEEP_COMMAND) || !capture_probe;
    aborted = 1'b0;

    // Swept write and probes
    ring.plan_clear();
    if (uses_desc && sweep_address != sweep_words[slot])
      ring.plan_access(1'b1, REG_DESC_ADDR, sweep_words[slot]);
    if (sweep == SWEEP_WRITE) begin
      value_new = fresh_value();
      ring.plan_access(1'b1, REG_DESC_DATA, {4'd0, value_new});
    end
    case (sweep)
      SWEEP_COMMAND: ring.plan_access(1'b1, REG_CONTROL, COMMAND_SNAPSHOT);
      SWEEP_READ:    ring.plan_access(1'b1, REG_DESC_CMD, DESC_READ);
      default:       ring.plan_access(1'b1, REG_DESC_CMD, DESC_WRITE);
    endcase
    swept = ring.request_count - 1;
    for (int i = 0; i < PROBE_FRAMES; i++) begin
      if (capture_probe)
        ring.plan_access(1'b1, REG_CONTROL, COMMAND_CAPTURE);
      else
        ring.plan_access(1'b1, REG_DESC_CMD, DESC_READ);
    end
    ring.plan_probes(swept + 1);
    fork
      ring.plan_run();
      assert_core_at(9 * swept + 6, WRITE_EDGE + offset);
      release_core_at(9 * swept + 6, WRITE_EDGE + offset + width);
    join
    if (uses_desc)
      sweep_address = sweep_words[slot];

    for (int i = 0; i < swept; i++)
      ring.check_frame(i, ACCESS_DONE, {what, ": setup write"}, data);
    ring.check_frame(swept, ACCESS_DONE, {what, ": swept write"}, data);
    if (ring.probe_served < 0)
      fail($sformatf("%s: all %0d probe frames refused", what, PROBE_FRAMES));
    else
      ring.check_frame(ring.probe_served, ACCESS_DONE, {what, ": first probe served"}, data);

    // Registers once the node serves again
    if (uses_desc)
      ring.wait_desc(what, desc_status);
    expected = capture_probe ? (32'h1 << CAPTURE_BUSY) : 32'd0;
    ring.plan_clear();
    ring.plan_access(1'b0, REG_ERROR, 32'd0);
    ring.plan_access(1'b0, REG_STATUS, 32'd0);
    if (uses_desc)
      ring.plan_access(1'b0, REG_DESC_DATA, 32'd0);
    if (sweep == SWEEP_WRITE && capture_probe)
      ring.plan_access(1'b1, REG_DESC_CMD, DESC_READ);
    ring.plan_run();
    ring.check_frame(0, ACCESS_DONE, {what, ": ERROR read"}, error);
    if (uses_desc)
      ring.check_frame(2, ACCESS_DONE, {what, ": DESC_DATA read"}, data);
    status = ring.echo_data(1);
    if (ring.echo_status(1) !== 8'h01)
      ring.read_status(status);
    if ((status & STATUS_WAIT) !== expected)
      ring.wait_status(STATUS_WAIT, expected, 10, what, status);
    check_bits({what, ": STATUS"}, status, 32'hFF, expected);
    if ((error & ~ERROR_REFUSED) !== 32'd0)
      ring.write_reg(REG_ERROR, 32'h1F);

    // Outcome against the word and DESC_DATA
    if (sweep == SWEEP_COMMAND) begin
      check_bits({what, ": ERROR"}, error, ~ERROR_REFUSED, 32'd0);
      if (!capture_probe) begin
        check_bits({what, ": DESC_STATUS after the probe read"}, desc_status, 32'hFF, DESC_DONE);
        check_bits({what, ": DESC_DATA after the probe read"}, data, 32'hFFFF_FFFF,
                   sweep_values[slot]);
      end
    end else begin
      if (capture_probe) begin
        aborted = desc_status[2];
        if (desc_status !== DESC_DONE && desc_status !== DESC_ABORTED)
          fail($sformatf("%s: DESC_STATUS %08h, neither done nor aborted", what, desc_status));
      end else begin
        aborted = error[3];
        check_bits({what, ": DESC_STATUS after the probe read"}, desc_status, 32'hFF, DESC_DONE);
      end
      check_bits($sformatf("%s: ERROR with DESC_STATUS %08h", what, desc_status), error,
                 ~ERROR_REFUSED, aborted ? ERROR_DESC_ABORTED : 32'd0);
      if (aborted)
        aborted_count++;
      else
        done_count++;
    end

    if (sweep == SWEEP_READ && capture_probe) begin
      check_bits($sformatf("%s: DESC_DATA after the %s read", what, aborted ? "aborted" : "done"),
                 data, 32'hFFFF_FFFF, aborted ? sweep_data : sweep_values[slot]);
    end else if (sweep == SWEEP_READ) begin
      check_bits({what, ": DESC_DATA after the probe read"}, data, 32'hFFFF_FFFF,
                 sweep_values[slot]);
    end else if (sweep == SWEEP_WRITE && capture_probe) begin
      check_bits({what, ": DESC_DATA after a write"}, data, 32'hFFFF_FFFF, sweep_data);
      ring.check_frame(3, ACCESS_DONE, {what, ": read-back"}, data);
      ring.wait_desc({what, ": read-back"}, desc_status);
      ring.read_reg(REG_DESC_DATA, data);
      check_bits($sformatf("%s: word after the %s write", what, aborted ? "aborted" : "done"),
                 data, 32'hFFFF_FFFF, aborted ? sweep_values[slot] : value_new);
      sweep_values[slot] = data[27:0];
    end else if (sweep == SWEEP_WRITE) begin
      check_bits($sformatf("%s: word read by the probe after the %s write", what,
                           aborted ? "aborted" : "done"),
                 data, 32'hFFFF_FFFF, aborted ? sweep_values[slot] : value_new);
      sweep_values[slot] = data[27:0];
    end
    if (uses_desc)
      sweep_data = data[27:0];

    if (sink.beats != taken)
      fail($sformatf("%s: %0d beats streamed", what, sink.beats - taken));

    // A capture left running would reject the next swept command.
    if (sweep == SWEEP_COMMAND && (status & STATUS_BUSY) !== 32'd0) begin
      core_reset_now();
      ring.read_status(status);
    end
    if (capture_probe)
      capture_probes++;
    else
      desc_probes++;
  endtask

  task automatic reset_sweep(int sweep, real first_offset, real step, int steps);
    logic [31:0] status;
    real         offset;
    int          resets;
    done_count = 0;
    aborted_count = 0;
    capture_probes = 0;
    desc_probes = 0;
    resets = 0;
    for (int w = 0; w < 6; w++)
      for (int k = 0; k < steps; k++) begin
        offset = first_offset + k * step;

        // A command written after the reset has ended is an ordinary command. Every other
        // reset here asserts after the frame has ended, and the core must be idle after it.
        if (sweep == SWEEP_COMMAND && offset + reset_widths[w] <= 0.0)
          continue;
        sweep_point(sweep, reset_widths[w], offset, (k + w) % 2 == 1);
        resets++;
      end
    core_reset_now();
    ring.read_status(status);
    if (sweep == SWEEP_COMMAND)
      $display("[%0t] %s sweep: %0d resets, then %0d capture and %0d descriptor read probes",
               $realtime, sweep_names[sweep], resets, capture_probes, desc_probes);
    else
      $display("[%0t] %s sweep: %0d resets, %0d accesses done and %0d aborted, then %0d capture and %0d descriptor read probes",
               $realtime, sweep_names[sweep], resets, done_count, aborted_count, capture_probes,
               desc_probes);
  endtask

  task automatic test_reset_sweep();
    start_bench();
    sweep_values[0] = fresh_value();
    sweep_values[1] = fresh_value();
    desc_write(sweep_words[0], sweep_values[0]);
    desc_write(sweep_words[1], sweep_values[1]);
    sweep_address = sweep_words[1];
    sweep_data = 28'd0;
    reset_sweep(SWEEP_COMMAND, -5.5, 3.6, 22);
    reset_sweep(SWEEP_READ, -25.5, 4.2, 23);
    reset_sweep(SWEEP_WRITE, -25.5, 4.2, 23);
  endtask

  // TEST POWER_UP
  // The run starts from the power-up state of every register and latch, random in two states and
  // unknown in four, with the resets released. Each reset is then applied alone, the core's last,
  // because the core acts on the requests and levels that the other two domains hand it. After
  // each, the control outputs of the domains reset so far must be known, and the core may send
  // no beat before its first command.
  task automatic check_known(string after, bit core_outputs);
    int unknown = 0;
    repeat (40) begin
      @(negedge core_clk);
      if ($isunknown({ring_out_frame, ring_out_data}) ||
          (core_outputs && $isunknown({res_tvalid, res_tlast})))
        unknown++;
    end
    $display("[%0t] after the %s reset: res_tvalid %b res_tlast %b ring_out_frame %b ring_out_data %b",
             $realtime, after, res_tvalid, res_tlast, ring_out_frame, ring_out_data);
    if (unknown != 0)
      fail($sformatf("after the %s reset: control outputs unknown in %0d of 40 cycles", after, unknown));
  endtask

  task automatic test_power_up();
    logic [31:0] id;
    sink.ready_mode = READY_LOW;
    ring_cycles(4);

    ring_rst_n = 1'b0;
    ring_cycles(4);
    #3.0 ring_rst_n = 1'b1;
    ring_cycles(4);
    check_known("ring", 1'b0);

    #1.1 fe_rst_n = 1'b0;
    repeat (4) @(posedge fe_clk);
    #2.1 fe_rst_n = 1'b1;
    repeat (4) @(posedge fe_clk);
    check_known("front-end", 1'b0);

    #0.3 core_rst_n = 1'b0;
    ring_cycles(4);
    #1.3 core_rst_n = 1'b1;
    ring_cycles(8);
    check_known("core", 1'b1);
    armed = 1'b1;
    sink.ready_mode = READY_HIGH;

    ring.read_reg(REG_ID, id);
    taps = int'(id[7:0]);
    if (id !== 32'h4D41_0100 + taps || !(taps inside {24, 28, 32}))
      fail($sformatf("ID reads %08h after power-up", id));
    prepare("small");
    snapshot_run("small", 1, 1'b0, 1'b0);
  endtask

  // TEST COLD_START
  // The run starts from a random power-up state. A control flop whose clock gate stays closed through
  // the first core reset keeps its power-up value, and the first snapshot shows it. With +scan_phase,
  // which the gate check gives, scan_en is raised with the core idle and again in the first pass of a
  // snapshot. A core reset then ends that snapshot and the capture is taken again, because a scan
  // shift leaves the flops and the RAMs undefined.
  localparam int SCAN_CYCLES = 40;

  bit scan_phase = $test$plusargs("scan_phase");

  task automatic scan_window();
    @(negedge core_clk);
    scan_en = 1'b1;
    core_cycles(SCAN_CYCLES);
    @(negedge core_clk);
    scan_en = 1'b0;
  endtask

  task automatic test_cold_start();
    start_bench();
    if (scan_phase) begin
      scan_window();
      prepare("small");
      sink.ready_mode = READY_LOW;
      ring.write_reg(REG_CONTROL, COMMAND_SNAPSHOT);
      core_cycles(3000);
      scan_window();
      core_rst_n = 1'b0;
      ring_cycles(4);
      sink.clear();
      #0.4 core_rst_n = 1'b1;
      ring_cycles(8);
      sink.ready_mode = READY_HIGH;
    end
    prepare("small");
    snapshot_run("small", 1, 1'b0, 1'b0);
    readout_run("small", 1, plan_pairs(plan));
  endtask

  // TESTS STATUS_RESET AND IDLE_POWER_UP
  // STATUS after core resets that start and end while core_clk is stopped, during snapshots of a valid
  // capture, and from power-up with core_clk idle until each reset has been applied. core_clk restarts
  // against STATUS reads in back-to-back frames, at a range of offsets over one frame, and every read that
  // the node serves must show the core's state after the reset, which here is idle with no valid capture.
  // A copy that the core makes just before its clock stops is served only where core_clk stops in one
  // core cycle of each STATUS request, so a second sweep stops it at half-nanosecond steps over three
  // ring cycles, with command_rejected (a map readout before any snapshot) as the state before the reset.
  localparam int STATUS_FRAMES = 12;
  localparam int STATUS_OFFSETS = 2;
  localparam int STATUS_PHASES = 60;

  task automatic status_from_restart(string what, real offset);
    logic [31:0] data;
    logic [7:0]  status;
    int          served;
    int          first_served;
    served = 0;
    first_served = -1;
    ring.plan_clear();
    for (int frame = 0; frame < STATUS_FRAMES; frame++)
      ring.plan_access(1'b0, REG_STATUS, 32'd0);
    fork
      ring.plan_run();
      begin
        wait (ring.edge_count == 0);
        #(offset) core_clk_enable = 1'b1;
      end
    join
    for (int frame = 0; frame < STATUS_FRAMES; frame++) begin
      ring.frame_reply(frame, data, status);
      if (status === 8'h01) begin
        served++;
        if (first_served < 0)
          first_served = frame;
        if (data !== 32'd0)
          fail($sformatf("%s: frame %0d served STATUS %08h, expected 00000000", what, frame, data));
      end else if (status !== 8'h02 || data !== 32'd0) begin
        fail($sformatf("%s: frame %0d status byte %02h, data %08h", what, frame, status, data));
      end else if (first_served >= 0) begin
        fail($sformatf("%s: frame %0d refused after frame %0d was served", what, frame, first_served));
      end
    end
    if (served == 0)
      fail($sformatf("%s: all %0d reads refused", what, STATUS_FRAMES));
    $display("[%0t] %s: frames %0d to %0d of %0d served", $realtime, what, first_served,
             STATUS_FRAMES - 1, STATUS_FRAMES);
  endtask

  task automatic test_idle_power_up();
    logic [31:0] id;
    real         restart;
    if (!$value$plusargs("restart_ns=%f", restart))
      restart = 5.4;
    core_clk_enable = 1'b0;
    sink.ready_mode = READY_LOW;
    ring_cycles(4);
    ring_rst_n = 1'b0;
    ring_cycles(4);
    #3.0 ring_rst_n = 1'b1;
    ring_cycles(4);
    #1.1 fe_rst_n = 1'b0;
    repeat (4) @(posedge fe_clk);
    #2.1 fe_rst_n = 1'b1;
    repeat (4) @(posedge fe_clk);
    #0.3 core_rst_n = 1'b0;
    ring_cycles(4);
    #1.3 core_rst_n = 1'b1;
    ring_cycles(8);
    armed = 1'b1;
    status_from_restart("from power-up", restart);
    sink.ready_mode = READY_HIGH;
    ring.read_reg(REG_ID, id);
    taps = int'(id[7:0]);
    if (id !== 32'h4D41_0100 + taps || !(taps inside {24, 28, 32}))
      fail($sformatf("ID reads %08h after power-up", id));
    clear_error();
  endtask

  task automatic test_status_reset();
    logic [31:0] status;
    real         offset;
    start_bench();
    load_descriptors("small", 1'b0);
    write_config("small");
    for (int step = 0; step < STATUS_OFFSETS; step++) begin
      offset = 0.3 + step * 9.0 * RING_PERIOD / STATUS_OFFSETS + step * 2.9;  // 0.3 and 48.2 ns
      capture_begin("small");
      capture_end();
      sink.ready_mode = READY_LOW;
      ring.write_reg(REG_CONTROL, COMMAND_SNAPSHOT);
      ring.wait_status(32'h1 << SNAPSHOT_BUSY, 32'h1 << SNAPSHOT_BUSY, 20, "snapshot start", status);
      check_bits("STATUS in the snapshot", status, 32'hFF, (32'h1 << CAPTURE_VALID) | (32'h1 << SNAPSHOT_BUSY));
      core_cycles(40);
      core_clk_enable = 1'b0;
      #3.0 core_rst_n = 1'b0;
      ring_cycles(6);
      #1.7 core_rst_n = 1'b1;
      ring_cycles(4);
      sink.clear();
      status_from_restart($sformatf("core reset in a snapshot, core_clk restarted %0.1f ns into the reads", offset),
                          offset);
      sink.ready_mode = READY_HIGH;
      clear_error();
    end

    for (int step = 0; step < STATUS_PHASES; step++) begin
      offset = 0.3 + (step * 7.3) - 90.0 * $floor(step * 7.3 / 90.0);
      ring.write_reg(REG_CONTROL, COMMAND_READOUT);
      ring.wait_status(32'h1 << COMMAND_REJECTED, 32'h1 << COMMAND_REJECTED, 5, "readout rejected", status);
      check_bits("STATUS after the rejected readout", status, 32'hFF, 32'h1 << COMMAND_REJECTED);
      @(posedge ring_clk);
      #(0.2 + step * 0.5) core_clk_enable = 1'b0;
      #2.0 core_rst_n = 1'b0;
      ring_cycles(4);
      #1.7 core_rst_n = 1'b1;
      ring_cycles(3);
      status_from_restart($sformatf("core reset with command_rejected, core_clk stopped %0.1f ns after a ring edge and restarted %0.1f ns into the reads",
                                    0.2 + step * 0.5, offset), offset);
      clear_error();
    end
  endtask

  // TEST RING_IN_CORE_RESET
  // A ring reset inside a core reset, with core_rst_n rising 6, 17 or 30 ring cycles after ring_rst_n, then a
  // DESC_ADDR read whose byte 2 the node takes five ring cycles after core_rst_n rises, less 0.2 to 9.3 ns.
  // The node sees the end of a core reset within four ring cycles of the rise (Interface specification,
  // Register map), so the read is served, with DESC_ADDR at its reset value. At every other point core_clk stops
  // before the ring reset and runs again two ring cycles after it. STATUS then shows the state after the reset.
  // The ring reset clears ERROR, so each point starts clean.
  task automatic test_ring_in_core_reset();
    logic [31:0] data;
    logic [7:0]  status;
    int          gaps [3] = '{6, 17, 30};
    int          gap;
    real         early;
    bit          stop;
    start_bench();
    for (int point = 0; point < 24; point++) begin
      gap = gaps[point % 3];
      early = 0.2 + 1.3 * (point / 3);
      stop = point % 2;
      ring.write_reg(REG_DESC_ADDR, 32'h2A);
      ring.write_reg(REG_CONTROL, COMMAND_READOUT);
      ring.wait_status(32'h1 << COMMAND_REJECTED, 32'h1 << COMMAND_REJECTED, 5, "readout rejected", data);
      ring.plan_clear();
      // Frame 1 starts at cycle 48: byte 2 is driven at falling edge 50 and taken at the rising edge after it.
      ring.plan_frame(8'h22, 8'h01, 8'h04, 32'h0403_0201, 8'h05, 8, 40);
      ring.plan_access(1'b0, REG_DESC_ADDR, 32'd0);
      @(posedge ring_clk);
      #1.1 core_rst_n = 1'b0;
      fork
        ring.plan_run();
        begin
          wait (ring.edge_count == 40 - gap);
          if (stop)
            core_clk_enable = 1'b0;
          #12.0 ring_rst_n = 1'b0;
          wait (ring.edge_count == 44 - gap);
          #(15.0 - early) ring_rst_n = 1'b1;
          if (stop) begin
            wait (ring.edge_count == 46 - gap);
            #(15.0 - early) core_clk_enable = 1'b1;
          end
          wait (ring.edge_count == 44);
          #(15.0 - early) core_rst_n = 1'b1;
        end
      join
      ring.frame_reply(1, data, status);
      if (status !== 8'h01 || data !== 32'd0)
        fail($sformatf("ring reset %0d ring cycles before the end of a core reset%s: DESC_ADDR read five cycles after the end less %0.1f ns has status byte %02h, data %08h, expected 01, 00000000",
                       gap, stop ? ", core_clk stopped over it" : "", early, status, data));
      ring.read_status(data);
      check_bits("STATUS after a ring reset inside a core reset", data, 32'hFF, 32'd0);
    end
    $display("[%0t] ring resets inside core resets: 24 points done", $realtime);
  endtask

  // MAIN
  real watchdog_ns = 1.0e6;

  // Each test has its own process, which keeps the compiled bench small.
  initial begin
    $timeformat(-9, 3, " ns", 14);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.0;
    if (test_name == "workload") begin
      fe_period = FE_PERIOD_REAL;
      watchdog_ns = 2.2e6;
    end
    if (test_name == "core_reset")
      watchdog_ns = 2.5e6;
    if (test_name == "status_reset")
      watchdog_ns = 2.0e6;
    $display("[%0t] test %s, core_clk %0.3f ns", $realtime, test_name, core_period);
    if (!(test_name inside {"workload", "passes", "bins", "backpressure", "fe_reset", "core_reset",
                            "ring_reset", "commands", "capture_start", "ring_cut",
                            "ring_timing", "reset_sweep", "power_up", "cold_start", "status_reset",
                            "idle_power_up", "ring_in_core_reset"})) begin
      fail($sformatf("no test named '%s'", test_name));
      finish_bench();
    end
  end

  initial begin
    #0.1;
    if (test_name == "workload") begin
      test_workload();
      finish_bench();
    end
  end

  initial begin
    #0.1;
    if (test_name == "passes") begin
      test_passes();
      finish_bench();
    end
  end

  initial begin
    #0.1;
    if (test_name == "bins") begin
      test_bins();
      finish_bench();
    end
  end

  initial begin
    #0.1;
    if (test_name == "backpressure") begin
      test_backpressure();
      finish_bench();
    end
  end

  initial begin
    #0.1;
    if (test_name == "fe_reset") begin
      test_fe_reset();
      finish_bench();
    end
  end

  initial begin
    #0.1;
    if (test_name == "core_reset") begin
      test_core_reset();
      test_early_readout();
      test_reset_sweep();
      test_status_reset();
      finish_bench();
    end
  end

  initial begin
    #0.1;
    if (test_name == "reset_sweep") begin
      test_reset_sweep();
      finish_bench();
    end
  end

  initial begin
    #0.1;
    if (test_name == "ring_reset") begin
      test_ring_reset();
      finish_bench();
    end
  end

  initial begin
    #0.1;
    if (test_name == "commands") begin
      test_commands();
      finish_bench();
    end
  end

  initial begin
    #0.1;
    if (test_name == "capture_start") begin
      test_capture_start();
      finish_bench();
    end
  end

  initial begin
    #0.1;
    if (test_name == "ring_cut") begin
      test_ring_cut();
      test_ring_timing();
      test_ring_reset();
      test_ring_in_core_reset();
      finish_bench();
    end
  end

  initial begin
    #0.1;
    if (test_name == "ring_timing") begin
      test_ring_timing();
      finish_bench();
    end
  end

  initial begin
    #0.1;
    if (test_name == "power_up") begin
      test_power_up();
      finish_bench();
    end
  end

  initial begin
    #0.1;
    if (test_name == "cold_start") begin
      test_cold_start();
      finish_bench();
    end
  end

  initial begin
    #0.1;
    if (test_name == "status_reset") begin
      test_status_reset();
      finish_bench();
    end
  end

  initial begin
    #0.1;
    if (test_name == "idle_power_up") begin
      test_idle_power_up();
      finish_bench();
    end
  end

  initial begin
    #0.1;
    if (test_name == "ring_in_core_reset") begin
      test_ring_in_core_reset();
      finish_bench();
    end
  end

  // WATCHDOG
  initial begin
    #1.0;
    #(watchdog_ns);
    fail("watchdog expired");
    finish_bench();
  end

endmodule

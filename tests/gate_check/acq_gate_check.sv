`timescale 1ns / 1ps

module acq_gate_check (
  input logic       core_clk,
  input logic       core_rst_n,
  input logic       scan_en,
  input logic       snapshot_busy,
  input logic       readout_busy,
  input logic       entry_write,
  input logic       search_start,
  input logic       search_last_taken,
  input logic [7:0] lane_gclk,
  input logic [7:0] gen_gclk,
  input logic       search_gclk
);
  localparam int GATES = 17;                   // lanes 0 to 7, generators 0 to 7, time search
  localparam int REPORTED = 5;                 // faults printed for each gate

  function automatic string gate_name(int gate);
    if (gate < 8)
      return $sformatf("lane %0d", gate);
    if (gate < 16)
      return $sformatf("generator %0d", gate - 8);
    return "time search";
  endfunction

  // RESET WINDOW
  // Every unit is in reset from the assertion of core_rst_n to the second core_clk edge after its release,
  // which the checker takes from the port rather than from the units' own synchronizers.
  logic release_first;
  logic released;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      release_first <= 1'b0;
      released <= 1'b0;
    end else begin
      release_first <= 1'b1;
      released <= release_first;
    end
  end

  // TIME SEARCH ACTIVITY
  logic search_running = 1'b0;
  logic search_done = 1'b0;

  always @(posedge core_clk) begin
    if (released !== 1'b1) begin
      search_running <= 1'b0;
      search_done <= 1'b0;
    end else begin
      search_done <= search_last_taken;
      if (search_start)
        search_running <= 1'b1;
      else if (search_last_taken)
        search_running <= 1'b0;
    end
  end

  // CONDITIONS
  wire [GATES-1:0] gclk = {search_gclk, gen_gclk, lane_gclk};
  wire [GATES-1:0] busy = {entry_write | search_start | search_running | search_done, {8{snapshot_busy}},
                           {8{snapshot_busy | readout_busy}}};
  wire [GATES-1:0] in_reset = {GATES{~released}};

  // The conditions are taken at each rising edge, before the edge updates them, and judged at the
  // falling edge that follows, once every gated clock that the edge opened has risen.
  logic [GATES-1:0] busy_before;
  logic [GATES-1:0] reset_before;
  logic             scan_before;

  always @(posedge core_clk) begin
    busy_before <= busy;
    reset_before <= in_reset;
    scan_before <= scan_en;
  end

  int rises [GATES];
  int rises_seen [GATES];

  for (genvar gate = 0; gate < GATES; gate++) begin : g_gate
    initial rises[gate] = 0;

    always @(posedge gclk[gate])
      rises[gate]++;
  end

  // JUDGEMENT
  // A gate is judged from its first edge in reset, since the state before it is the power-up one.
  bit armed [GATES];
  int opened [GATES];                          // open while busy
  int closed [GATES];                          // closed while idle
  int open_idle [GATES];                       // faults
  int closed_busy [GATES];
  int unknown [GATES];
  int edges = 0;

  initial begin
    for (int gate = 0; gate < GATES; gate++) begin
      rises_seen[gate] = 0;
      armed[gate] = 1'b0;
      opened[gate] = 0;
      closed[gate] = 0;
      open_idle[gate] = 0;
      closed_busy[gate] = 0;
      unknown[gate] = 0;
    end
  end

  always @(negedge core_clk) begin
    bit   rose;
    logic expected;
    edges++;
    for (int gate = 0; gate < GATES; gate++) begin
      rose = (rises[gate] != rises_seen[gate]);
      rises_seen[gate] = rises[gate];
      if (!armed[gate]) begin
        armed[gate] = (reset_before[gate] === 1'b1);
        continue;
      end
      expected = busy_before[gate] | reset_before[gate] | scan_before;
      if ($isunknown(expected) || $isunknown(gclk[gate])) begin
        unknown[gate]++;
        if (unknown[gate] <= REPORTED)
          $display("[%0t] GATE ERROR %s: condition %b or gated clock %b unknown", $realtime,
                   gate_name(gate), expected, gclk[gate]);
      end else if (rose && !expected) begin
        open_idle[gate]++;
        if (open_idle[gate] <= REPORTED)
          $display("[%0t] GATE ERROR %s: gated clock rose while the unit was idle", $realtime,
                   gate_name(gate));
      end else if (!rose && expected) begin
        closed_busy[gate]++;
        if (closed_busy[gate] <= REPORTED)
          $display("[%0t] GATE ERROR %s: gated clock stayed low while the gate should be open",
                   $realtime, gate_name(gate));
      end
      if (!scan_before && !reset_before[gate]) begin
        if (rose && busy_before[gate])
          opened[gate]++;
        if (!rose && !busy_before[gate])
          closed[gate]++;
      end
    end
  end

  // SUMMARY
  // A gate never seen open while busy, or never seen closed while idle, fails as well.
  final begin
    int faults;
    faults = 0;
    for (int gate = 0; gate < GATES; gate++) begin
      $display("gate %s: opened %8d  closed %8d  open while idle %6d  closed while busy %6d  unknown %6d",
               gate_name(gate), opened[gate], closed[gate], open_idle[gate], closed_busy[gate],
               unknown[gate]);
      if (!armed[gate]) begin
        $display("GATE ERROR %s: never in reset, so never judged", gate_name(gate));
        faults++;
      end
      if (opened[gate] == 0) begin
        $display("GATE ERROR %s: never seen open", gate_name(gate));
        faults++;
      end
      if (closed[gate] == 0) begin
        $display("GATE ERROR %s: never seen closed", gate_name(gate));
        faults++;
      end
      faults += open_idle[gate] + closed_busy[gate] + unknown[gate];
    end
    $display("%0d core_clk edges, %0d gate faults", edges, faults);
    if (faults == 0)
      $display("GATE PASS");
    else
      $display("GATE FAIL");
  end

endmodule

`timescale 1ns / 1ps

module acq_gate_check (
  input logic        core_clk,
  input logic        core_rst_n,
  input logic        scan_en,
  input logic        snapshot_busy,
  input logic        readout_busy,
  input logic        detect_start,
  input logic [3:0]  detect_pass,
  input logic [1:0]  bins_log2,
  input logic [3:0]  nsat_m1,
  input logic        detect_last_taken,
  input logic        entry_write,
  input logic        search_start,
  input logic        search_last_taken,
  input logic [13:0] ram_ce,                   // at the macro pins
  input logic [13:0] ram_we,
  input logic [7:0]  lane_gclk,
  input logic [7:0]  gen_gclk,
  input logic        detect_gclk,
  input logic        search_gclk,
  input logic [13:0] macro_gclk,
  input logic [13:0] output_gclk
);
  localparam int RAMS = 14;                    // capture RAMs 0 to 4, descriptor RAM, lane RAMs 0 to 7
  localparam int LANE_RAM = 6;                 // first lane RAM
  localparam int UNITS = 18;                   // lanes 0 to 7, generators 0 to 7, detection, time search
  localparam int MACRO = UNITS;                // first RAM macro gate
  localparam int OUTPUT = UNITS + RAMS;        // first RAM output register gate
  localparam int GATES = UNITS + 2 * RAMS;
  localparam int GROUPS = 10;
  localparam int REPORTED = 5;                 // faults printed for each gate and kind

  // NAMES
  function automatic string ram_name(int ram);
    if (ram < 5)
      return $sformatf("capture RAM %0d", ram);
    if (ram == 5)
      return "descriptor RAM";
    return $sformatf("lane %0d RAM", ram - LANE_RAM);
  endfunction

  function automatic string gate_name(int gate);
    if (gate < 8)
      return $sformatf("lane %0d", gate);
    if (gate < 16)
      return $sformatf("generator %0d", gate - 8);
    if (gate == 16)
      return "detection";
    if (gate == 17)
      return "time search";
    if (gate < OUTPUT)
      return {ram_name(gate - MACRO), " macro"};
    return {ram_name(gate - OUTPUT), " output"};
  endfunction

  function automatic int group_of(int gate);
    int ram;
    int first;
    if (gate < 8)
      return 0;
    if (gate < 16)
      return 1;
    if (gate < UNITS)
      return gate - 14;
    ram = (gate < OUTPUT) ? gate - MACRO : gate - OUTPUT;
    first = (gate < OUTPUT) ? 4 : 7;
    if (ram < 5)
      return first;
    if (ram == 5)
      return first + 1;
    return first + 2;
  endfunction

  function automatic string group_name(int group);
    case (group)
      0: return "lanes";
      1: return "generators";
      2: return "detection";
      3: return "time search";
      4: return "capture RAM macros";
      5: return "descriptor RAM macro";
      6: return "lane RAM macros";
      7: return "capture RAM outputs";
      8: return "descriptor RAM output";
      default: return "lane RAM outputs";
    endcase
  endfunction

  function automatic string padded(string text);
    string line;
    line = text;
    while (line.len() < 22)
      line = {line, " "};
    return line;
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

  // DETECTION ACTIVITY
  // Detection runs from the cycle after its start to the cycle after the last beat of the pass's last
  // satellite, in which it finds no further satellite.
  logic       detect_running = 1'b0;
  logic [3:0] detect_left = 4'd0;              // satellites of the pass whose packets are still to come

  function automatic logic [3:0] pass_satellites(logic [3:0] pass, logic [1:0] bins_log2, logic [3:0] nsat_m1);
    int first;
    int per_pass;
    first = (int'(pass) * 8) >> bins_log2;
    per_pass = 8 >> bins_log2;
    if (first > int'(nsat_m1))
      return 4'd0;
    if (int'(nsat_m1) + 1 - first < per_pass)
      return 4'(int'(nsat_m1) + 1 - first);
    return 4'(per_pass);
  endfunction

  always @(posedge core_clk) begin
    if (released !== 1'b1) begin
      detect_running <= 1'b0;
      detect_left <= 4'd0;
    end else if (detect_start) begin
      detect_running <= 1'b1;
      detect_left <= pass_satellites(detect_pass, bins_log2, nsat_m1);
    end else if (detect_running) begin
      if (detect_left == 4'd0)
        detect_running <= 1'b0;
      else if (detect_last_taken)
        detect_left <= detect_left - 4'd1;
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
  // A lane RAM runs on its lane's gated clock, so its gates may open only where the lane's gate opens.
  logic [RAMS-1:0] read_held;
  logic            reset_held;

  wire             lane_busy = snapshot_busy | readout_busy;
  wire             lane_open = lane_busy | ~released | scan_en;
  wire [UNITS-1:0] unit_busy = {entry_write | search_start | search_running | search_done,
                                detect_start | detect_running, {8{snapshot_busy}}, {8{lane_busy}}};

  wire [GATES-1:0] gclk = {output_gclk, macro_gclk, search_gclk, detect_gclk, gen_gclk, lane_gclk};
  wire [GATES-1:0] need = {read_held, ram_ce, unit_busy};
  wire [GATES-1:0] reset_term = {{RAMS{1'b0}}, {(UNITS + RAMS){~released}}};
  wire [GATES-1:0] allowed = {{8{lane_open}}, {LANE_RAM{1'b1}}, {8{lane_open}}, {(LANE_RAM + UNITS){1'b1}}};

  // The reset that arms a gate must cover the cycle that its condition looks at.
  wire [GATES-1:0] arm_term = {{RAMS{reset_held}}, {(UNITS + RAMS){~released}}};

  // The conditions are taken at each rising edge, before the edge updates them, and judged at the
  // falling edge that follows, once every gated clock that the edge opened has risen.
  logic [GATES-1:0] need_before;
  logic [GATES-1:0] reset_before;
  logic [GATES-1:0] allowed_before;
  logic [GATES-1:0] arm_before;
  logic             scan_before;

  always @(posedge core_clk) begin
    read_held <= ram_ce & ~ram_we;
    reset_held <= ~released;
    need_before <= need;
    reset_before <= reset_term;
    allowed_before <= allowed;
    arm_before <= arm_term;
    scan_before <= scan_en;
  end

  // An enable that is unknown gives the gated clock a rise to X, not to 1.
  int rises [GATES];
  int rises_seen [GATES];
  bit rose_unknown [GATES];

  for (genvar gate = 0; gate < GATES; gate++) begin : g_gate
    initial begin
      rises[gate] = 0;
      rose_unknown[gate] = 1'b0;
    end

    always @(posedge gclk[gate]) begin
      rises[gate]++;
      if (gclk[gate] !== 1'b1)
        rose_unknown[gate] = 1'b1;
    end
  end

  // JUDGEMENT
  // A gate is judged from the edge after the first one whose condition lay in reset, since the state before
  // it is the power-up one.
  bit armed [GATES];
  int opened [GATES];                          // open while needed
  int closed [GATES];                          // closed while idle
  int open_idle [GATES];                       // faults
  int closed_busy [GATES];
  int lost [GATES];
  int unknown [GATES];
  int scan_opened [GATES];                     // open with scan_en alone
  int edges = 0;
  int scan_edges = 0;

  initial begin
    for (int gate = 0; gate < GATES; gate++) begin
      rises_seen[gate] = 0;
      armed[gate] = 1'b0;
      opened[gate] = 0;
      closed[gate] = 0;
      open_idle[gate] = 0;
      closed_busy[gate] = 0;
      lost[gate] = 0;
      unknown[gate] = 0;
      scan_opened[gate] = 0;
    end
  end

  always @(negedge core_clk) begin
    bit   rose;
    bit   rose_x;
    logic needed;
    logic expected;
    edges++;
    if (scan_before === 1'b1)
      scan_edges++;
    for (int gate = 0; gate < GATES; gate++) begin
      rose = (rises[gate] != rises_seen[gate]);
      rose_x = rose_unknown[gate];
      rises_seen[gate] = rises[gate];
      rose_unknown[gate] = 1'b0;
      if (!armed[gate]) begin
        armed[gate] = (arm_before[gate] === 1'b1);
        continue;
      end
      needed = need_before[gate] | reset_before[gate];
      expected = (needed & allowed_before[gate]) | scan_before;
      if ($isunknown(expected) || $isunknown(gclk[gate]) || rose_x) begin
        unknown[gate]++;
        if (unknown[gate] <= REPORTED)
          $display("[%0t] GATE ERROR %s: condition %b or gated clock %b unknown", $realtime, gate_name(gate),
                   expected, rose_x ? 1'bx : gclk[gate]);
      end else if (needed && !allowed_before[gate]) begin
        lost[gate]++;
        if (lost[gate] <= REPORTED)
          $display("[%0t] GATE ERROR %s: needed while its lane is idle", $realtime,
                   gate_name(gate));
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
        if (rose && expected)
          opened[gate]++;
        if (!rose && !expected)
          closed[gate]++;
      end
      if (scan_before && !(needed & allowed_before[gate]) && rose)
        scan_opened[gate]++;
    end
  end

  // SUMMARY
  // A gate never seen open while needed, or never seen closed while idle, fails as well. So does a gate that
  // scan_en never opened while its unit was idle, in a run that raised scan_en. The table gives the fewest
  // edges of any gate in each group.
  final begin
    int faults;
    int gate_faults;
    int group;
    int group_gates [GROUPS];
    int group_opened [GROUPS];
    int group_closed [GROUPS];
    int group_scan [GROUPS];
    int group_faults [GROUPS];
    faults = 0;
    for (group = 0; group < GROUPS; group++) begin
      group_gates[group] = 0;
      group_faults[group] = 0;
    end
    for (int gate = 0; gate < GATES; gate++) begin
      $display("gate %s: opened %8d  closed %8d  by scan %6d  open while idle %6d  closed while needed %6d  lost %6d  unknown %6d",
               gate_name(gate), opened[gate], closed[gate], scan_opened[gate], open_idle[gate], closed_busy[gate],
               lost[gate], unknown[gate]);
      gate_faults = open_idle[gate] + closed_busy[gate] + lost[gate] + unknown[gate];
      if (!armed[gate]) begin
        $display("GATE ERROR %s: never in reset, so never judged", gate_name(gate));
        gate_faults++;
      end
      if (opened[gate] == 0) begin
        $display("GATE ERROR %s: never seen open", gate_name(gate));
        gate_faults++;
      end
      if (closed[gate] == 0) begin
        $display("GATE ERROR %s: never seen closed", gate_name(gate));
        gate_faults++;
      end
      if (scan_edges > 0 && scan_opened[gate] == 0) begin
        $display("GATE ERROR %s: never seen opened by scan_en", gate_name(gate));
        gate_faults++;
      end
      faults += gate_faults;
      group = group_of(gate);
      if (group_gates[group] == 0 || opened[gate] < group_opened[group])
        group_opened[group] = opened[gate];
      if (group_gates[group] == 0 || closed[gate] < group_closed[group])
        group_closed[group] = closed[gate];
      if (group_gates[group] == 0 || scan_opened[gate] < group_scan[group])
        group_scan[group] = scan_opened[gate];
      group_gates[group]++;
      group_faults[group] += gate_faults;
    end
    $display("%s count  fewest opened  fewest closed  fewest by scan    faults", padded("gates"));
    for (group = 0; group < GROUPS; group++)
      $display("%s %5d %14d %14d %15d %9d", padded(group_name(group)), group_gates[group], group_opened[group],
               group_closed[group], group_scan[group], group_faults[group]);
    $display("%0d gates, %0d core_clk edges, %0d with scan_en high, %0d gate faults", GATES, edges, scan_edges,
             faults);
    if (faults == 0)
      $display("GATE PASS");
    else
      $display("GATE FAIL");
  end

endmodule

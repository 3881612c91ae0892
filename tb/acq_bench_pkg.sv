`timescale 1ns / 1ps

package acq_bench_pkg;

  // RING
  localparam logic [7:0] NODE = 8'h21;

  localparam logic [7:0] REG_ID          = 8'h00;
  localparam logic [7:0] REG_CONTROL     = 8'h01;
  localparam logic [7:0] REG_STATUS      = 8'h02;
  localparam logic [7:0] REG_ERROR       = 8'h03;
  localparam logic [7:0] REG_PLAN        = 8'h04;
  localparam logic [7:0] REG_BIN_STEP    = 8'h05;
  localparam logic [7:0] REG_TS_TIME     = 8'h06;
  localparam logic [7:0] REG_TS_OFFSET   = 8'h07;
  localparam logic [7:0] REG_TS_GRID     = 8'h08;
  localparam logic [7:0] REG_TS_LIMIT    = 8'h09;
  localparam logic [7:0] REG_DESC_ADDR   = 8'h10;
  localparam logic [7:0] REG_DESC_DATA   = 8'h11;
  localparam logic [7:0] REG_DESC_CMD    = 8'h12;
  localparam logic [7:0] REG_DESC_STATUS = 8'h13;

  // COMMANDS
  localparam logic [31:0] COMMAND_CAPTURE  = 32'd1;
  localparam logic [31:0] COMMAND_SNAPSHOT = 32'd2;
  localparam logic [31:0] COMMAND_READOUT  = 32'd4;
  localparam logic [31:0] DESC_WRITE       = 32'd1;
  localparam logic [31:0] DESC_READ        = 32'd2;

  // STATUS BITS
  localparam int CAPTURE_BUSY     = 0;
  localparam int CAPTURE_VALID    = 1;
  localparam int SNAPSHOT_BUSY    = 2;
  localparam int SNAPSHOT_DONE    = 3;
  localparam int READOUT_BUSY     = 4;
  localparam int CAPTURE_ERROR    = 5;
  localparam int COMMAND_REJECTED = 6;
  localparam int FE_IN_RESET      = 7;

  // ERROR BITS
  localparam logic [31:0] ERROR_REFUSED      = 32'h01;
  localparam logic [31:0] ERROR_BAD_FRAME    = 32'h02;
  localparam logic [31:0] ERROR_BAD_COMMAND  = 32'h04;
  localparam logic [31:0] ERROR_DESC_ABORTED = 32'h08;
  localparam logic [31:0] ERROR_UNKNOWN      = 32'h10;

  // DESCRIPTOR STATUS
  localparam logic [31:0] DESC_PENDING = 32'h1;
  localparam logic [31:0] DESC_DONE    = 32'h2;
  localparam logic [31:0] DESC_ABORTED = 32'h4;

  // FRAME OUTCOMES
  localparam int ACCESS_DONE    = 0;
  localparam int ACCESS_REFUSED = 1;
  localparam int ACCESS_UNKNOWN = 2;
  localparam int ACCESS_IGNORED = 3;     // bad command value, not done

  // SNAPSHOT
  localparam int SAMPLES = 20460;

  // READY PATTERNS
  localparam int READY_LOW    = 0;
  localparam int READY_HIGH   = 1;
  localparam int READY_TOGGLE = 2;
  localparam int READY_RANDOM = 3;
  localparam int READY_LIMIT  = 4;

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 30)
      $display("[%0t] ERROR %s", $realtime, message);
    else if (errors == 31)
      $display("[%0t] ERROR further errors not shown", $realtime);
  endfunction

  function automatic logic [31:0] config_mask(logic [7:0] address);
    case (address)
      REG_PLAN:      return 32'h00FF_0F3F;
      REG_BIN_STEP:  return 32'h0000_FFFF;
      REG_TS_TIME:   return 32'h0FFF_FFFF;
      REG_TS_OFFSET: return 32'h07FF_FFFF;
      REG_TS_GRID:   return 32'h0000_07FF;
      REG_TS_LIMIT:  return 32'h00FF_FFFF;
      REG_DESC_ADDR: return 32'h0000_003F;
      default:       return 32'h0000_0000;
    endcase
  endfunction

  function automatic int plan_pairs(logic [31:0] plan);
    return (int'(plan[3:0]) + 1) << plan[5:4];
  endfunction

endpackage

diff --git a/rtl/acq_pass_seq.sv b/rtl/acq_pass_seq.sv
index e6df0ff..1090ac0 100644
--- a/rtl/acq_pass_seq.sv
+++ b/rtl/acq_pass_seq.sv
@@ -90,18 +90,26 @@ module acq_pass_seq #(
   logic lane_en_q;
   logic [15:0] seq_number_q;
   logic invalid_q;
+  // A map readout is accepted only once a snapshot has run since the last core
+  // reset, because until then the map RAMs hold nothing that this core wrote.
+  // The flag is set while snap_busy_q is high, a cycle after the snapshot is
+  // accepted, when the core refuses a readout as busy anyway.
+  logic map_armed_q;
 
   logic idle;
   logic cmd_capture;
   logic cmd_snapshot;
   logic cmd_readout;
+  logic readout_early;
   logic snap_finish;
   logic ro_finish;
 
   assign idle = ~cap_busy & ~snap_busy_q & ~ro_busy_q;
   assign cmd_capture = cmd_valid & idle & cmd_code[0];
   assign cmd_snapshot = cmd_valid & idle & ~cmd_code[0] & cmd_code[1];
-  assign cmd_readout = cmd_valid & idle & ~cmd_code[0] & ~cmd_code[1] & cmd_code[2];
+  assign cmd_readout = cmd_valid & idle & ~cmd_code[0] & ~cmd_code[1] & cmd_code[2] & map_armed_q;
+  // A map readout to an idle core before any snapshot is refused like a command to a busy core.
+  assign readout_early = cmd_valid & idle & ~cmd_code[0] & ~cmd_code[1] & cmd_code[2] & ~map_armed_q;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -113,11 +121,16 @@ module acq_pass_seq #(
       lane_en_q <= 1'b0;
       seq_number_q <= 16'd0;
       invalid_q <= 1'b0;
+      map_armed_q <= 1'b0;
     end else begin
       cap_start_q <= cmd_capture;
 
       if (cmd_valid) begin
-        rejected_q <= ~idle;
+        rejected_q <= ~idle | readout_early;
+      end
+
+      if (snap_busy_q) begin
+        map_armed_q <= 1'b1;
       end
 
       if (cmd_snapshot) begin

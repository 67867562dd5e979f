--- a/rtl/common/chk_pkg.sv
+++ b/rtl/common/chk_pkg.sv
@@ -17,8 +17,8 @@
   localparam int BODY_START         = 9;
   localparam int REC_INDEX_W        = 4;
 
-  // Link flow control (revision A)
-  localparam int READY_THRESHOLD    = 2;
+  // Link flow control (revision B)
+  localparam int READY_THRESHOLD    = 10;
 
   // Scan chains per level
   localparam int TILE_SCAN_CHAINS   = 2;
--- a/rtl/top/checker_array.sv
+++ b/rtl/top/checker_array.sv
@@ -120,6 +120,7 @@
   logic [N-1:0][15:0]   status_cycles;
   logic [N-1:0][15:0]   status_retired;
   logic [3:0]           last_cause;
+  logic                 last_timeout;
   logic [15:0]          last_segment;
   logic [31:0]          commit_count;
   logic [31:0]          rollback_count;
@@ -178,6 +179,7 @@
     .retire_rollback (retire_rollback),
     .retire_segment  (retire_segment),
     .last_cause      (last_cause),
+    .last_timeout    (last_timeout),
     .last_segment    (last_segment),
     .commit_count    (commit_count),
     .rollback_count  (rollback_count),
@@ -534,6 +536,7 @@
     .lite_rresp     (lite_rresp),
     .busy           (busy),
     .last_cause     (last_cause),
+    .last_timeout   (last_timeout),
     .last_segment   (last_segment),
     .commit_count   (commit_count),
     .rollback_count (rollback_count),
--- a/rtl/top/lite_regs.sv
+++ b/rtl/top/lite_regs.sv
@@ -25,6 +25,7 @@
   output logic [1:0]              lite_rresp,
   input  logic [NUM_CHECKERS-1:0] busy,
   input  logic [3:0]              last_cause,
+  input  logic                    last_timeout,
   input  logic [15:0]             last_segment,
   input  logic [31:0]             commit_count,
   input  logic [31:0]             rollback_count,
@@ -159,7 +160,7 @@
       read_value = read_value | 32'(busy);
     end
     if (read_select[5]) begin
-      read_value = read_value | {last_segment, 12'd0, last_cause};
+      read_value = read_value | {last_segment, 7'd0, last_timeout, 4'd0, last_cause};
     end
     if (read_select[6]) begin
       read_value = read_value | commit_count;
--- a/rtl/top/retire_unit.sv
+++ b/rtl/top/retire_unit.sv
@@ -25,6 +25,7 @@
   output logic                       retire_rollback,
   output logic [15:0]                retire_segment,
   output logic [3:0]                 last_cause,
+  output logic                       last_timeout,
   output logic [15:0]                last_segment,
   output logic [31:0]                commit_count,
   output logic [31:0]                rollback_count,
@@ -199,16 +200,19 @@
   // Loaded with the pins. The decided checker's result is still held then,
   // because its start or abort cannot reach it sooner.
   logic [3:0]  decided_cause;
+  logic [3:0]  rollback_cause;
   logic [15:0] decided_cycles;
   logic [15:0] decided_retired;
 
   assign decided_cause   = seg_cause[4*decided_checker +: 4];
+  assign rollback_cause  = decided_overflow ? CAUSE_OVERFLOW : decided_cause;
   assign decided_cycles  = seg_cycles[16*decided_checker +: 16];
   assign decided_retired = seg_retired[16*decided_checker +: 16];
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       last_cause     <= CAUSE_NONE;
+      last_timeout   <= 1'b0;
       last_segment   <= '0;
       commit_count   <= '0;
       rollback_count <= '0;
@@ -216,7 +220,8 @@
       perf_retired   <= '0;
     end else begin
       if (rollback_q) begin
-        last_cause     <= decided_overflow ? CAUSE_OVERFLOW : decided_cause;
+        last_cause     <= rollback_cause;
+        last_timeout   <= rollback_cause == CAUSE_TIMEOUT;
         last_segment   <= event_segment;
         rollback_count <= rollback_count + 32'd1;
       end

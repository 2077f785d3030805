diff -ru a/rtl/kippen_pcd.sv b/rtl/kippen_pcd.sv
--- a/rtl/kippen_pcd.sv
+++ b/rtl/kippen_pcd.sv
@@ -157,6 +157,7 @@
   logic         cpi_half;
   logic [1:0]   cpi_wave;
   logic [3:0]   cpi_count;
+  logic         count_write;
   logic [5:0]   status_set;
   logic [1:0]   replica_busy;
   logic [15:0]  cpi_state;
@@ -263,7 +264,9 @@
     .cpi_count      (cpi_count),
     .status_set     (status_set),
     .replica_busy   (replica_busy),
-    .cpi_state      (cpi_state)
+    .cpi_state      (cpi_state),
+    .count_write    (count_write),
+    .count_value    (acc_wdata[3:0])
   );
 
   // work buffers
@@ -566,6 +569,7 @@
     .status_set     (status_set),
     .replica_busy   (replica_busy),
     .cpi_state      (cpi_state),
+    .count_write    (count_write),
     .set0_window    (set0_window),
     .set1_window    (set1_window),
     .set0_threshold (set0_threshold),
diff -ru a/rtl/kp_regs.sv b/rtl/kp_regs.sv
--- a/rtl/kp_regs.sv
+++ b/rtl/kp_regs.sv
@@ -23,6 +23,7 @@
   input  logic [5:0]   status_set,
   input  logic [1:0]   replica_busy,
   input  logic [15:0]  cpi_state,
+  output logic         count_write,
   output logic [255:0] set0_window,
   output logic [255:0] set1_window,
   output logic [11:0]  set0_threshold,
@@ -33,7 +34,7 @@
   output logic [3:0]   set1_cpi
 );
 
-  localparam logic [31:0]  IDENT_VALUE = 32'h4B50_0001;
+  localparam logic [31:0]  IDENT_VALUE = 32'h4B50_0002;
   localparam logic [255:0] WINDOW_RESET = {16{16'h7FFF}};
   localparam logic [11:0]  THRESHOLD_RESET = 12'h0C0;
 
@@ -83,6 +84,7 @@
   assign threshold_write = local_write && at_threshold;
   assign apply_write = local_write && at_control && acc_wdata[0];
   assign status_clear = (local_write && at_status) ? acc_wdata[6:0] : 7'd0;
+  assign count_write = local_write && at_cpi_state;
 
   // A replica write that lands while that replica is in use is flagged; it
   // still lands, as the interface states.
diff -ru a/rtl/kp_sequencer.sv b/rtl/kp_sequencer.sv
--- a/rtl/kp_sequencer.sv
+++ b/rtl/kp_sequencer.sv
@@ -66,7 +66,9 @@
   output logic [3:0]   cpi_count,
   output logic [5:0]   status_set,
   output logic [1:0]   replica_busy,
-  output logic [15:0]  cpi_state
+  output logic [15:0]  cpi_state,
+  input  logic         count_write,
+  input  logic [3:0]   count_value
 );
 
   localparam bit SINGLE = RANGE_UNITS == 1;
@@ -216,6 +218,14 @@
       end else if (frame) begin
         window_count <= window_count + 5'd1;
       end
+
+      // take the count from the host
+      // The CPI accepted in the same cycle carries the written count.
+      // Otherwise the next one does, so its increment is skipped.
+      if (count_write) begin
+        cpi_count <= count_value;
+        any_cpi <= cpi_accept;
+      end
     end
   end
 

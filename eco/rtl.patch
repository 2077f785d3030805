diff -ruN a/rtl/kippen_pcd.sv b/rtl/kippen_pcd.sv
--- a/rtl/kippen_pcd.sv
+++ b/rtl/kippen_pcd.sv
@@ -159,6 +159,8 @@
   logic [3:0]   cpi_count;
   logic         count_write;
   logic [5:0]   status_set;
+  logic         cpi_dropped;
+  logic [3:0]   dropped_cpi;
   logic [1:0]   replica_busy;
   logic [15:0]  cpi_state;
   logic [255:0] set0_window;
@@ -264,6 +266,8 @@
     .cpi_wave       (cpi_wave),
     .cpi_count      (cpi_count),
     .status_set     (status_set),
+    .cpi_dropped    (cpi_dropped),
+    .dropped_cpi    (dropped_cpi),
     .replica_busy   (replica_busy),
     .cpi_state      (cpi_state),
     .count_write    (count_write),
@@ -573,6 +577,8 @@
     .cpi_wave       (cpi_wave),
     .cpi_count      (cpi_count),
     .status_set     (status_set),
+    .cpi_dropped    (cpi_dropped),
+    .dropped_cpi    (dropped_cpi),
     .replica_busy   (replica_busy),
     .cpi_state      (cpi_state),
     .count_write    (count_write),
diff -ruN a/rtl/kp_pkg.sv b/rtl/kp_pkg.sv
--- a/rtl/kp_pkg.sv
+++ b/rtl/kp_pkg.sv
@@ -17,6 +17,12 @@
   parameter int T_CFAR = 8896;
   parameter int CFAR_REPORT_DELAY = 22;
 
+  // A CPI whose last window would start its forward transform more than
+  // LAST_LATE_LIMIT cycles late is dropped. The next CPI's first window
+  // cannot start before NEXT_CPI_START.
+  parameter int LAST_LATE_LIMIT = 64;
+  parameter int NEXT_CPI_START = 2048;
+
   // wave select
   parameter logic [1:0] WAVE_A = 2'd0;
   parameter logic [1:0] WAVE_B = 2'd1;
@@ -31,5 +37,6 @@
   parameter int ST_WAVE_RESERVED = 4;
   parameter int ST_WINDOW_LATE = 5;
   parameter int ST_REPLICA_CLASH = 6;
+  parameter int ST_CPI_DROPPED = 7;
 
 endpackage
diff -ruN a/rtl/kp_regs.sv b/rtl/kp_regs.sv
--- a/rtl/kp_regs.sv
+++ b/rtl/kp_regs.sv
@@ -23,6 +23,8 @@
   input  logic [5:0]   status_set,
   input  logic [1:0]   replica_busy,
   input  logic [15:0]  cpi_state,
+  input  logic         cpi_dropped,
+  input  logic [3:0]   dropped_cpi,
   output logic         count_write,
   output logic [255:0] set0_window,
   output logic [255:0] set1_window,
@@ -34,7 +36,7 @@
   output logic [3:0]   set1_cpi
 );
 
-  localparam logic [31:0]  IDENT_VALUE = 32'h4B50_0002;
+  localparam logic [31:0]  IDENT_VALUE = 32'h4B50_0003;
   localparam logic [255:0] WINDOW_RESET = {16{16'h7FFF}};
   localparam logic [11:0]  THRESHOLD_RESET = 12'h0C0;
 
@@ -42,7 +44,7 @@
   logic [11:0]  staged_threshold;
   logic         apply_pending;
   logic         last_half;
-  logic [6:0]   status;
+  logic [7:0]   status;
   logic         replica_write;
   logic         replica_clash;
 
@@ -57,7 +59,7 @@
   logic         window_write;
   logic         threshold_write;
   logic         apply_write;
-  logic [6:0]   status_clear;
+  logic [7:0]   status_clear;
   logic [15:0]  window_word;
   logic [31:0]  read_value;
   logic [255:0] load_window;
@@ -83,7 +85,7 @@
   assign window_write = local_write && in_window;
   assign threshold_write = local_write && at_threshold;
   assign apply_write = local_write && at_control && acc_wdata[0];
-  assign status_clear = (local_write && at_status) ? acc_wdata[6:0] : 7'd0;
+  assign status_clear = (local_write && at_status) ? acc_wdata[7:0] : 8'd0;
   assign count_write = local_write && at_cpi_state;
 
   // A replica write that lands while that replica is in use is flagged; it
@@ -106,7 +108,7 @@
       read_value = {31'd0, apply_pending};
     end
     if (at_status) begin
-      read_value = {25'd0, status};
+      read_value = {20'd0, dropped_cpi, status};
     end
     if (at_cpi_state) begin
       read_value = {16'd0, cpi_state};
@@ -173,9 +175,9 @@
   // update the sticky flags
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      status <= 7'd0;
+      status <= 8'd0;
     end else begin
-      status <= (status & ~status_clear) | {replica_clash, status_set};
+      status <= (status & ~status_clear) | {cpi_dropped, replica_clash, status_set};
     end
   end
 
diff -ruN a/rtl/kp_sequencer.sv b/rtl/kp_sequencer.sv
--- a/rtl/kp_sequencer.sv
+++ b/rtl/kp_sequencer.sv
@@ -67,6 +67,8 @@
   output logic [5:0]   status_set,
   output logic [1:0]   replica_busy,
   output logic [15:0]  cpi_state,
+  output logic         cpi_dropped,
+  output logic [3:0]   dropped_cpi,
   input  logic         count_write,
   input  logic [3:0]   count_value
 );
@@ -152,6 +154,9 @@
   logic          unit0_end;
   logic          fwd_go;
   logic          fwd_due;
+  logic          start_too_late;
+  logic          fwd_run;
+  logic          fwd_drop;
   logic          unit0_release;
   logic          ct_start_unit0;
 
@@ -162,6 +167,8 @@
   logic [POST_WIDTH-1:0] post_count;
   logic                  post_running;
   logic [1:0]            post_wave;
+  logic                  lost_half;
+  logic [3:0]            lost_cpi;
 
   // classify the strobe
   assign strobe_open = tb_pulse & window_open;
@@ -276,6 +283,20 @@
   assign unit0_end = unit0_ending & ~unit0_busy;
   assign fwd_due = |(unit0_ptr & is_ready & (buffer_due | ({WORK_BUFFERS{due_now}} & due_buffer)));
   assign fwd_go = (unit0_step == S_IDLE) & fwd_due;
+
+  // drop the CPI if its last window would start too late
+  // With two units, the only window that can start between these counts of
+  // the post-CPI timeline is the CPI's last one. Unit 0 then takes it
+  // straight to the end of its multiply step without starting the
+  // transform, and the CPI's Doppler and CFAR passes never start, so the
+  // corner-turn writer and the post clients never meet on one half. With one
+  // unit the earlier windows can start in that range too, so the rule is
+  // left out there.
+  assign start_too_late = !SINGLE & post_running
+                        & (post_count >= POST_WIDTH'(T_FWD_START + LAST_LATE_LIMIT))
+                        & (post_count < POST_WIDTH'(NEXT_CPI_START));
+  assign fwd_drop = fwd_go & start_too_late;
+  assign fwd_run = fwd_go & ~start_too_late;
   assign unit0_release = unit0_end & (SINGLE ? (unit0_step == S_CT) : (unit0_step == S_MULT));
   assign ct_start_unit0 = SINGLE & unit0_end & (unit0_step == S_INV);
   assign rtu0_inverse = unit0_step == S_INV;
@@ -288,14 +309,16 @@
       unit0_ptr <= FIRST_BUFFER;
       rtu0_start <= 1'b0;
     end else begin
-      rtu0_start <= fwd_go | (unit0_end & (unit0_step == S_FWD)) | (SINGLE & unit0_end & (unit0_step == S_MULT));
-      if (unit0_done) begin
+      rtu0_start <= fwd_run | (unit0_end & (unit0_step == S_FWD)) | (SINGLE & unit0_end & (unit0_step == S_MULT));
+      if (unit0_done | fwd_drop) begin
         unit0_ending <= 1'b1;
       end else if (unit0_end) begin
         unit0_ending <= 1'b0;
       end
-      if (fwd_go) begin
+      if (fwd_run) begin
         unit0_step <= S_FWD;
+      end else if (fwd_drop) begin
+        unit0_step <= S_MULT;
       end else if (unit0_end) begin
         case (unit0_step)
           S_FWD: unit0_step <= S_MULT;
@@ -499,9 +522,21 @@
           post_running <= 1'b0;
         end
       end
+
+      // stop the timeline of a dropped CPI
+      if (fwd_drop) begin
+        post_running <= 1'b0;
+      end
     end
   end
 
+  // name the CPI lost in the cycle before
+  // Its count is still in its half's parameter set: a dropped CPI's half is
+  // the processed one, and an early CPI's half is the one being refilled,
+  // whose set is rewritten only at the end of this cycle.
+  assign lost_half = status_set[ST_CPI_EARLY] ? fill_half : post_half;
+  assign lost_cpi = lost_half ? set1_cpi : set0_cpi;
+
   // select the parameter set of the processed half
   assign post_wave = post_half ? set1_wave : set0_wave;
   assign post_pair = post_wave == WAVE_PAIR;
@@ -522,7 +557,13 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       status_set <= '0;
+      cpi_dropped <= 1'b0;
+      dropped_cpi <= 4'd0;
     end else begin
+      cpi_dropped <= fwd_drop | cpi_early;
+      if (cpi_dropped) begin
+        dropped_cpi <= lost_cpi;
+      end
       status_set[ST_STROBE_IGNORED] <= strobe_open;
       status_set[ST_OVERRUN] <= overrun;
       status_set[ST_PULSE_EXTRA] <= pulse_extra;

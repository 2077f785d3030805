diff -ruN a/rtl/kp_regs.sv b/rtl/kp_regs.sv
--- a/rtl/kp_regs.sv
+++ b/rtl/kp_regs.sv
@@ -36,7 +36,7 @@
   output logic [3:0]   set1_cpi
 );
 
-  localparam logic [31:0]  IDENT_VALUE = 32'h4B50_0003;
+  localparam logic [31:0]  IDENT_VALUE = 32'h4B50_0004;
   localparam logic [255:0] WINDOW_RESET = {16{16'h7FFF}};
   localparam logic [11:0]  THRESHOLD_RESET = 12'h0C0;
 
diff -ruN a/rtl/kp_sequencer.sv b/rtl/kp_sequencer.sv
--- a/rtl/kp_sequencer.sv
+++ b/rtl/kp_sequencer.sv
@@ -81,6 +81,24 @@
   // so the count is 2 in the cycle after that report.
   localparam int COUNT_AFTER_DONE = 2;
   localparam int DUE_WIDTH = $clog2(T_FWD_START);
+
+  // late-window timer: a 7-bit LFSR (x^7 + x^6 + 1, period 127)
+  localparam logic [6:0] LATE_SEED = 7'd1;
+
+  function automatic logic [6:0] late_step(input logic [6:0] state);
+    return {state[5:0], state[6] ^ state[5]};
+  endfunction
+
+  function automatic logic [6:0] late_state_after(input int steps);
+    logic [6:0] state;
+    state = LATE_SEED;
+    for (int step = 0; step < steps; step++) begin
+      state = late_step(state);
+    end
+    return state;
+  endfunction
+
+  localparam logic [6:0] LATE_LAST_STATE = late_state_after(LAST_LATE_LIMIT - 1);
   localparam int POST_WIDTH = $clog2(T_CFAR);
 
   typedef enum logic [2:0] {
@@ -145,6 +163,9 @@
   logic                  due_running;
   logic [WORK_BUFFERS-1:0] due_buffer;
   logic                  due_now;
+  logic [6:0]            late_timer;
+  logic                  due_late;
+  logic                  due_same;
   logic                  window_late;
 
   step_t         unit0_step;
@@ -157,6 +178,10 @@
   logic          start_too_late;
   logic          fwd_run;
   logic          fwd_drop;
+  logic          last_drop;
+  logic          cpi_drop;
+  logic          discard;
+  logic          due_started;
   logic          unit0_release;
   logic          ct_start_unit0;
 
@@ -226,6 +251,11 @@
         window_count <= window_count + 5'd1;
       end
 
+      // end the framing of a CPI dropped while it is framed
+      if (cpi_drop & ~cpi_accept) begin
+        framing <= 1'b0;
+      end
+
       // take the count from the host
       // The CPI accepted in the same cycle carries the written count.
       // Otherwise the next one does, so its increment is skipped.
@@ -239,8 +269,23 @@
   assign cpi_half = fill_half;
   assign cpi_state = {replica_busy, framing, fill_half, 3'd0, window_count, cpi_count};
 
+  // discard the window that is loading when its CPI is dropped
+  // Its buffer returns to free when the window completes, with no turn in
+  // the range units, so that the next CPI's first strobe finds it. No strobe
+  // is taken while that window is open, so the next tbi_cpi ends the discard.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      discard <= 1'b0;
+    end else if (cpi_event) begin
+      discard <= 1'b0;
+    end else if (cpi_drop & (window_open | frame)) begin
+      discard <= 1'b1;
+    end
+  end
+
   // time the forward start of each completed window
   // Windows complete at least 2,048 cycles apart, so one timer serves them all.
+  // A discarded window does not start the timer, because it never waits.
   assign due_now = due_running & (due_count == DUE_WIDTH'(T_FWD_START - 1));
   assign window_late = due_now & ~(fwd_go & |(unit0_ptr & due_buffer));
 
@@ -252,7 +297,7 @@
     end else begin
       if (window_done) begin
         due_count <= DUE_WIDTH'(COUNT_AFTER_DONE);
-        due_running <= 1'b1;
+        due_running <= ~discard;
         due_buffer <= load_ptr;
       end else if (due_now) begin
         due_running <= 1'b0;
@@ -262,6 +307,37 @@
     end
   end
 
+  // time the wait of a due window for unit 0
+  // The timer restarts in the due cycle, and due_late rises once the window
+  // would start more than LAST_LATE_LIMIT cycles late. It is an LFSR, not
+  // a binary count, so that each stage is one gate deep: revision 4 is made
+  // in metal on spare cells spread over the block. Both flags restart in
+  // the cycle after the window completes, which the due count marks, to
+  // keep them off the late completion signal.
+  assign due_started = due_running & (due_count == DUE_WIDTH'(COUNT_AFTER_DONE));
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      late_timer <= '0;
+      due_late <= 1'b0;
+      due_same <= 1'b0;
+    end else begin
+      late_timer <= due_now ? LATE_SEED : late_step(late_timer);
+      if (due_started) begin
+        due_late <= 1'b0;
+      end else if (!due_running && late_timer == LATE_LAST_STATE) begin
+        due_late <= 1'b1;
+      end
+
+      // a tbi_cpi after the window leaves the window's CPI behind
+      if (cpi_event) begin
+        due_same <= 1'b0;
+      end else if (due_started) begin
+        due_same <= 1'b1;
+      end
+    end
+  end
+
   // unit 0 steps: forward transform, multiply, and with one unit also the rest
   always_comb begin
     unit0_busy = 1'b0;
@@ -284,19 +360,31 @@
   assign fwd_due = |(unit0_ptr & is_ready & (buffer_due | ({WORK_BUFFERS{due_now}} & due_buffer)));
   assign fwd_go = (unit0_step == S_IDLE) & fwd_due;
 
-  // drop the CPI if its last window would start too late
-  // With two units, the only window that can start between these counts of
-  // the post-CPI timeline is the CPI's last one. Unit 0 then takes it
-  // straight to the end of its multiply step without starting the
-  // transform, and the CPI's Doppler and CFAR passes never start, so the
-  // corner-turn writer and the post clients never meet on one half. With one
-  // unit the earlier windows can start in that range too, so the rule is
-  // left out there.
+  // drop every window that would start too late
+  // Unit 0 takes such a window straight to the end of its multiply step
+  // without starting the transform, so no window starts more than the limit
+  // late and no CPI inherits more lateness than that. With two units, the
+  // only window that can start between these counts of the post-CPI
+  // timeline is the CPI's last one, so its drop also stops the CPI's Doppler
+  // and CFAR passes, and the corner-turn writer and the post clients never
+  // meet on one half. The due count and the post-CPI count start together
+  // at a CPI's last window, so due_late rises for that window in the cycle
+  // in which start_too_late does. The drop of
+  // an earlier window of the CPI being framed ends its framing. A window of
+  // a CPI that a later tbi_cpi already ended is dropped without a flag.
   assign start_too_late = !SINGLE & post_running
                         & (post_count >= POST_WIDTH'(T_FWD_START + LAST_LATE_LIMIT))
                         & (post_count < POST_WIDTH'(NEXT_CPI_START));
-  assign fwd_drop = fwd_go & start_too_late;
-  assign fwd_run = fwd_go & ~start_too_late;
+  assign fwd_drop = fwd_go & due_late;
+  assign fwd_run = fwd_go & ~due_late;
+  assign last_drop = fwd_go & start_too_late;
+  assign cpi_drop = fwd_drop & framing & due_same;
+
+  // refuse one unit, where earlier windows of a CPI start in the range of
+  // its last one and the rule was not worked out
+  if (SINGLE) begin : g_one_unit_refused
+    $fatal(1, "kp_sequencer: the late-window rule of revision 4 needs two range units (design review R26), RANGE_UNITS = 1 is not supported");
+  end
   assign unit0_release = unit0_end & (SINGLE ? (unit0_step == S_CT) : (unit0_step == S_MULT));
   assign ct_start_unit0 = SINGLE & unit0_end & (unit0_step == S_INV);
   assign rtu0_inverse = unit0_step == S_INV;
@@ -417,7 +505,7 @@
         buffer_due[b] <= 1'b0;
       end
     end else begin
-      if (window_done) begin
+      if (window_done & ~discard) begin
         load_ptr <= {load_ptr[WORK_BUFFERS-2:0], load_ptr[WORK_BUFFERS-1]};
       end
       for (int b = 0; b < WORK_BUFFERS; b++) begin
@@ -432,6 +520,12 @@
             if (window_done & load_ptr[b]) begin
               buffer_state[b] <= B_READY;
             end
+
+            // The discard test holds through the window, so it stays off
+            // the late completion signal.
+            if (discard & load_ptr[b]) begin
+              buffer_state[b][1] <= 1'b0;
+            end
           end
           B_READY: begin
             if (due_now & due_buffer[b]) begin
@@ -524,15 +618,16 @@
       end
 
       // stop the timeline of a dropped CPI
-      if (fwd_drop) begin
+      if (last_drop) begin
         post_running <= 1'b0;
       end
     end
   end
 
   // name the CPI lost in the cycle before
-  // Its count is still in its half's parameter set: a dropped CPI's half is
-  // the processed one, and an early CPI's half is the one being refilled,
+  // Its count is still in its half's parameter set: a CPI dropped at its
+  // last window is in the processed half, and a CPI that ended early, by a
+  // tbi_cpi or by a drop while it is framed, is in the half being filled,
   // whose set is rewritten only at the end of this cycle.
   assign lost_half = status_set[ST_CPI_EARLY] ? fill_half : post_half;
   assign lost_cpi = lost_half ? set1_cpi : set0_cpi;
@@ -560,14 +655,14 @@
       cpi_dropped <= 1'b0;
       dropped_cpi <= 4'd0;
     end else begin
-      cpi_dropped <= fwd_drop | cpi_early;
+      cpi_dropped <= last_drop | cpi_drop | cpi_early;
       if (cpi_dropped) begin
         dropped_cpi <= lost_cpi;
       end
       status_set[ST_STROBE_IGNORED] <= strobe_open;
       status_set[ST_OVERRUN] <= overrun;
       status_set[ST_PULSE_EXTRA] <= pulse_extra;
-      status_set[ST_CPI_EARLY] <= cpi_early;
+      status_set[ST_CPI_EARLY] <= cpi_early | cpi_drop;
       status_set[ST_WAVE_RESERVED] <= cpi_reserved;
       status_set[ST_WINDOW_LATE] <= window_late;
     end

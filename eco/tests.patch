diff -ruN a/tests/chain/README.rst b/tests/chain/README.rst
--- a/tests/chain/README.rst
+++ b/tests/chain/README.rst
@@ -127,7 +127,7 @@
 4. It reads ``CPI_STATE`` of copy 0 again. If ``COUNT`` has changed, it
    writes the new count plus 1 to copy 2 and reads it back.
 
-Last, ``IDENT`` of copy 2 must read 0x4B500002. The reset lands 14,000
+Last, ``IDENT`` of copy 2 must read 0x4B500003. The reset lands 14,000
 cycles after the last sample of CPI 0, when every report of CPI 0 has left,
 so copy 2 keeps CPI 0 and drops CPI 1. The host finishes the procedure
 about 700 cycles after the release, in the middle of CPI 1, and copy 2 must
diff -ruN a/tests/chain/kippen_pcd_chain_tb.sv b/tests/chain/kippen_pcd_chain_tb.sv
--- a/tests/chain/kippen_pcd_chain_tb.sv
+++ b/tests/chain/kippen_pcd_chain_tb.sv
@@ -21,7 +21,7 @@
   localparam logic [9:0] ADDR_IDENT = 10'h214;
 
   localparam logic [11:0] THRESHOLD_RESET = 12'h0C0;
-  localparam logic [31:0] IDENT_VALUE = 32'h4B50_0002;
+  localparam logic [31:0] IDENT_VALUE = 32'h4B50_0003;
 
   // reset runs
   localparam int RESET_COPY = 2;
@@ -1178,7 +1178,7 @@
 
     // no flag in any copy
     reg_read(ADDR_STATUS, data);
-    if (data[6:0] !== 7'h00)
+    if (data[11:0] !== 12'h000)
       fail($sformatf("STATUS reads %08h after the last CPI, expected no flag", data));
     reg_read(ADDR_CPI_STATE, data);
     $display("[%0d] host: STATUS and CPI_STATE (%08h) as expected in every copy", cycle, data);
diff -ruN a/tests/unit/sequencer_tb.sv b/tests/unit/sequencer_tb.sv
--- a/tests/unit/sequencer_tb.sv
+++ b/tests/unit/sequencer_tb.sv
@@ -13,6 +13,7 @@
   localparam int UNIT0_HOLD = 2378;
   localparam int UNIT0_RESTART = UNIT0_HOLD + 2;
   localparam int CT_CYCLES = 144;
+  localparam int LAST_LATE_MOST = 64;
   localparam int REPORT_LIMIT = 10;
 
   logic        clk = 1'b0;
@@ -65,6 +66,8 @@
   logic [5:0]  status_set;
   logic [1:0]  replica_busy;
   logic [15:0] cpi_state;
+  logic        cpi_dropped;
+  logic [3:0]  dropped_cpi;
 
   int cycle = 0;
   int errors = 0;
@@ -77,6 +80,10 @@
   int mult_selects [$];
   int ct_tags [$];
   int late_flags [$];
+  int drops [$];
+  int dropped_counts [$];
+  bit drop_pending = 1'b0;
+  int drop_early = -1;
   int state_mismatches = 0;
 
   kp_timing_bus u_timing_bus (
@@ -167,6 +174,33 @@
     if (status_set[ST_WINDOW_LATE]) begin
       late_flags.push_back(cycle);
     end
+    // STATUS shows a drop in the cycle after the pulse, so take the count
+    // there. An early tbi_cpi drops the CPI of the half that it refills.
+    if (drop_pending) begin
+      $display("sequencer: cycle %0d, CPI %0d dropped", cycle - 1, dropped_cpi);
+      dropped_counts.push_back(int'(dropped_cpi));
+      if (drop_early >= 0) begin
+        $display("sequencer: the drop was early");
+      end
+      if (drop_early >= 0 && int'(dropped_cpi) != drop_early) begin
+        $display("ERROR cycle %0d: early CPI dropped with count %0d, its half's count is %0d", cycle - 1,
+                 dropped_cpi, drop_early);
+        errors++;
+      end
+      drop_pending = 1'b0;
+    end
+    if (status_set[ST_CPI_EARLY] && !cpi_dropped) begin
+      $display("ERROR cycle %0d: an early tbi_cpi without cpi_dropped", cycle);
+      errors++;
+    end
+    if (cpi_dropped) begin
+      drops.push_back(cycle);
+      drop_pending = 1'b1;
+      drop_early = -1;
+      if (status_set[ST_CPI_EARLY]) begin
+        drop_early = (cpi_loads.size() > 0 && cpi_loads[$][6]) ? 6 : 5;
+      end
+    end
     if (RANGE_UNITS > 1 && rtu0_start && rtu0_inverse) begin
       $display("ERROR cycle %0d: inverse transform started on unit 0 with two units", cycle);
       errors++;
@@ -218,6 +252,7 @@
   int unit0_started [$];
   logic [2:0] unit0_buffer [$];
   int mult_dones = 0;
+  int windows_dropped = 0;
   int handover_at = -1;
   logic [2:0] handover_buffer;
   int unit0_hold_max = 0;
@@ -228,9 +263,14 @@
       unit0_started.delete();
       unit0_buffer.delete();
       mult_dones = 0;
+      windows_dropped = 0;
       handover_at = -1;
       rtu1_starts = 0;
     end else begin
+      // A dropped last window skips the transform and goes on to unit 1.
+      if (cpi_dropped && !status_set[ST_CPI_EARLY]) begin
+        windows_dropped++;
+      end
       if (RANGE_UNITS > 1 && rtu0_start && !rtu0_inverse && !rtu0_multiply) begin
         if (unit0_started.size() != 0) begin
           $display("ERROR cycle %0d: forward transform started before the last multiply ended", cycle);
@@ -284,7 +324,7 @@
       end
       if (RANGE_UNITS > 1 && rtu1_start) begin
         rtu1_starts++;
-        if (rtu1_starts > mult_dones) begin
+        if (rtu1_starts > mult_dones + windows_dropped) begin
           $display("ERROR cycle %0d: inverse transform of a buffer whose multiply has not ended", cycle);
           errors++;
         end
@@ -370,6 +410,11 @@
       forget_uses();
     end
     if (track && rst_n) begin
+      // Unit 0 hands a dropped window on in the cycle of cpi_dropped, which
+      // ends its replica's use.
+      if (cpi_dropped && !status_set[ST_CPI_EARLY] && multiply_queue.size() > 0) begin
+        uses[multiply_queue.pop_front()].to = cycle;
+      end
       if (rtu0_start && rtu0_multiply) begin
         if (multiply_queue.size() == 0) begin
           $display("ERROR cycle %0d: multiply of a window that was not sent", cycle);
@@ -535,6 +580,8 @@
     mult_selects.delete();
     ct_tags.delete();
     late_flags.delete();
+    drops.delete();
+    dropped_counts.delete();
     busy_seen[0].delete();
     busy_seen[1].delete();
     flags = '0;
@@ -595,12 +642,24 @@
   endtask
 
   // check forward starts against the rule that a window waits for unit 0
+  // The last window of a CPI that would start more than LAST_LATE_MOST
+  // cycles late does not start, and the CPI is dropped.
   task automatic check_spaced(input string step, input int spacing, input int pulses);
     int due;
     int free_at;
     int late = 0;
-    expect_count({step, ": forward starts"}, fwd_starts.size(), pulses);
-    for (int n = 0; n < pulses && n < fwd_starts.size(); n++) begin
+    int starts;
+    starts = pulses;
+    if (pulses == CPI_PULSES && fwd_starts.size() >= CPI_PULSES - 1) begin
+      due = window_end[CPI_PULSES - 1] + T_FWD_START;
+      free_at = fwd_starts[CPI_PULSES - 2] + UNIT0_RESTART;
+      if (free_at - due > LAST_LATE_MOST) begin
+        starts = CPI_PULSES - 1;
+        late++;
+      end
+    end
+    expect_count({step, ": forward starts"}, fwd_starts.size(), starts);
+    for (int n = 0; n < starts && n < fwd_starts.size(); n++) begin
       due = window_end[n] + T_FWD_START;
       free_at = (n == 0) ? 0 : fwd_starts[n - 1] + UNIT0_RESTART;
       expect_count($sformatf("%s: window %0d forward start", step, n), fwd_starts[n], (due > free_at) ? due : free_at);
@@ -610,9 +669,50 @@
     end
     expect_count({step, ": late windows"}, late, (spacing < UNIT0_RESTART) ? pulses - 1 : 0);
     expect_count({step, ": WINDOW_LATE flags"}, late_flags.size(), late);
+    expect_count({step, ": dropped CPIs"}, drops.size(), (starts < pulses) ? 1 : 0);
+    expect_count({step, ": Doppler starts"}, doppler_starts.size(), (pulses == CPI_PULSES && starts == pulses) ? 1 : 0);
     expect_flags(step, (late > 0) ? 6'b100000 : 6'b000000);
   endtask
 
+  // send 15 windows 2,400 cycles apart and a 16th gap cycles after the 15th
+  task automatic last_gap_run(input int start, input int gap);
+    for (int n = 0; n < CPI_PULSES; n++) begin
+      pulse(start + 2400 * n - ((n == CPI_PULSES - 1) ? 2400 - gap : 0), n == 0, WAVE_A);
+    end
+    wait_cycle(window_end[$] + T_CFAR + 10);
+  endtask
+
+  // The last window starts late cycles late. Up to LAST_LATE_MOST the CPI
+  // keeps its timeline, and beyond it the CPI is dropped: the window does
+  // not start, no Doppler or CFAR pass follows, and the sequencer pulses
+  // cpi_dropped once with the count of the CPI's half.
+  task automatic check_last_gap(input string step, input int late);
+    int last;
+    int count;
+    bit dropped;
+    last = window_end[CPI_PULSES - 1];
+    dropped = late > LAST_LATE_MOST;
+    count = (cpi_loads.size() > 0 && cpi_loads[$][6]) ? 6 : 5;
+    expect_count({step, ": windows"}, window_end.size(), CPI_PULSES);
+    expect_count({step, ": forward starts"}, fwd_starts.size(), dropped ? CPI_PULSES - 1 : CPI_PULSES);
+    expect_count({step, ": last window late"}, fwd_starts[CPI_PULSES - 2] + UNIT0_RESTART - (last + T_FWD_START), late);
+    if (!dropped && fwd_starts.size() == CPI_PULSES) begin
+      expect_count({step, ": last forward start"}, fwd_starts[CPI_PULSES - 1] - last, T_FWD_START + late);
+    end
+    expect_count({step, ": dropped CPIs"}, drops.size(), dropped ? 1 : 0);
+    if (dropped && drops.size() == 1) begin
+      expect_count({step, ": dropped CPI count"}, dropped_counts[0], count);
+      $display("sequencer: %s, CPI %0d dropped %0d cycles after its last sample", step, dropped_counts[0], drops[0] - last);
+    end
+    expect_count({step, ": Doppler starts"}, doppler_starts.size(), dropped ? 0 : 1);
+    expect_count({step, ": CFAR starts"}, cfar_starts.size(), dropped ? 0 : 1);
+    if (!dropped && doppler_starts.size() == 1 && cfar_starts.size() == 1) begin
+      expect_count({step, ": Doppler start"}, doppler_starts[0] - last, T_DOPPLER);
+      expect_count({step, ": CFAR start"}, cfar_starts[0] - last, T_CFAR);
+    end
+    expect_flags(step, 6'b100000);
+  endtask
+
   // check that a replica stays busy until the last multiply of a CPI
   task automatic expect_busy_until(input string step, input int r, input int at, input int last_sample);
     int busy_end;
@@ -782,6 +882,21 @@
     spaced_run(cycle + 100, 2370, 16);
     check_spaced("2,370 apart", 2370, 16);
 
+    $display("sequencer: last window 64 cycles late");
+    compute_reset(cycle + 5, 4);
+    clear_records();
+    last_gap_run(cycle + 100, UNIT0_RESTART - LAST_LATE_MOST);
+    check_last_gap("last window 64 cycles late", LAST_LATE_MOST);
+
+    $display("sequencer: last window 65 cycles late");
+    compute_reset(cycle + 5, 4);
+    clear_records();
+    last_gap_run(cycle + 100, UNIT0_RESTART - LAST_LATE_MOST - 1);
+    check_last_gap("last window 65 cycles late", LAST_LATE_MOST + 1);
+    expect_count("dropped count held after the drop", int'(dropped_cpi), dropped_counts.size() > 0 ? dropped_counts[0] : -1);
+    compute_reset(cycle + 5, 4);
+    expect_count("dropped count after a compute reset", int'(dropped_cpi), 0);
+
     $display("sequencer: replica_busy checked in %0d cycles, %0d mismatches, %0d CPI_STATE mismatches",
              busy_checked, busy_mismatches, state_mismatches);
     $display("sequencer: longest unit 0 hold %0d cycles", unit0_hold_max);
diff -ruN a/tests/unit/smoke_tb.sv b/tests/unit/smoke_tb.sv
--- a/tests/unit/smoke_tb.sv
+++ b/tests/unit/smoke_tb.sv
@@ -212,7 +212,7 @@
 
     $display("smoke: IDENT and replicas");
     reg_access(1'b0, 10'h214, 32'd0, value);
-    if (value != 32'h4B50_0002) begin
+    if (value != 32'h4B50_0003) begin
       $error("IDENT reads 0x%08h", value);
       errors++;
     end
diff -ruN a/tests/unit/tb_cfg_port.sv b/tests/unit/tb_cfg_port.sv
--- a/tests/unit/tb_cfg_port.sv
+++ b/tests/unit/tb_cfg_port.sv
@@ -134,6 +134,8 @@
     .cpi_wave       (2'd0),
     .cpi_count      (4'd0),
     .status_set     (status_set),
+    .cpi_dropped    (1'b0),
+    .dropped_cpi    (4'd0),
     .replica_busy   (replica_busy),
     .cpi_state      ({replica_busy, 14'h1234}),
     .set0_window    (set0_window),
@@ -378,7 +380,7 @@
     for (int i = 0; i < 40; i++) begin
       raise(1'b0, 10'h214, 32'd0);
       finish(rdata, cycles);
-      check("IDENT", rdata, 32'h4B50_0002);
+      check("IDENT", rdata, 32'h4B50_0003);
       latency_min = (cycles < latency_min) ? cycles : latency_min;
       latency_max = (cycles > latency_max) ? cycles : latency_max;
       #(i * 1.37ns);
@@ -425,7 +427,7 @@
     replica_busy = 2'b01;
     write_reg(10'h212, 32'h7F);
     pulse_status(flags);
-    want = read_status ? {25'd0, !write_b, flags} : 32'h4B50_0002;
+    want = read_status ? {25'd0, !write_b, flags} : 32'h4B50_0003;
     issued.delete();
     landed.delete();
     acks.delete();
@@ -507,7 +509,7 @@
     expect_reg(old_addr, old_wdata);
     write_reg(10'h20E, 32'h0000_0E00 + 32'(wait_clk));
     expect_reg(10'h20E, 32'h0000_0E00 + 32'(wait_clk));
-    expect_reg(10'h214, 32'h4B50_0002);
+    expect_reg(10'h214, 32'h4B50_0003);
     write_reg(10'h20E, window_value(14));
     replica_busy = 2'b00;
   endtask
diff -ruN a/tests/unit/tb_regs.sv b/tests/unit/tb_regs.sv
--- a/tests/unit/tb_regs.sv
+++ b/tests/unit/tb_regs.sv
@@ -24,6 +24,8 @@
   logic [1:0]   cpi_wave = '0;
   logic [3:0]   cpi_count = '0;
   logic [5:0]   status_set = '0;
+  logic         cpi_dropped = 1'b0;
+  logic [3:0]   dropped_cpi = '0;
   logic [1:0]   replica_busy = '0;
   logic [13:0]  cpi_fields = '0;
   logic [15:0]  cpi_state;
@@ -194,7 +196,7 @@
     expect_reg(10'h211, 32'd0);
     expect_reg(10'h212, 32'd0);
     expect_reg(10'h213, 32'h0000_2A5C);
-    expect_reg(10'h214, 32'h4B50_0002);
+    expect_reg(10'h214, 32'h4B50_0003);
     check("set0 window", set0_window[31:0], 32'h7FFF_7FFF);
     check("set1 threshold", set1_threshold, 32'h0C0);
 
@@ -206,7 +208,7 @@
     write_reg(10'h213, 32'hFFFF_FFFF);
     write_reg(10'h214, 32'hFFFF_FFFF);
     expect_reg(10'h213, 32'h0000_2A5C);
-    expect_reg(10'h214, 32'h4B50_0002);
+    expect_reg(10'h214, 32'h4B50_0003);
     expect_reg(10'h211, 32'd0);
 
     $display("regs: window and threshold");
@@ -399,6 +401,43 @@
     write_reg(10'h212, 32'h0000_007F);
     expect_reg(10'h212, 32'h00);
 
+    // The sequencer holds DROPPED_CPI and pulses cpi_dropped for one cycle.
+    $display("regs: CPI_DROPPED and DROPPED_CPI");
+    dropped_cpi = 4'hA;
+    expect_reg(10'h212, 32'h0000_0A00);
+    @(posedge clk);
+    #1;
+    cpi_dropped = 1'b1;
+    @(posedge clk);
+    #1;
+    cpi_dropped = 1'b0;
+    expect_reg(10'h212, 32'h0000_0A80);
+    expect_reg(10'h212, 32'h0000_0A80);
+    write_reg(10'h212, 32'h0000_0000);
+    expect_reg(10'h212, 32'h0000_0A80);
+    write_reg(10'h212, 32'hFFFF_FF7F);
+    expect_reg(10'h212, 32'h0000_0A80);
+    write_reg(10'h212, 32'h0000_0080);
+    expect_reg(10'h212, 32'h0000_0A00);
+    @(posedge clk);
+    #1;
+    acc_req = 1'b1;
+    acc_we = 1'b1;
+    acc_addr = 10'h212;
+    acc_wdata = 32'h0000_0080;
+    cpi_dropped = 1'b1;
+    dropped_cpi = 4'h5;
+    @(posedge clk);
+    #1;
+    acc_req = 1'b0;
+    cpi_dropped = 1'b0;
+    @(posedge clk);
+    #1;
+    expect_reg(10'h212, 32'h0000_0580);
+    write_reg(10'h212, 32'h0000_0080);
+    dropped_cpi = 4'h0;
+    expect_reg(10'h212, 32'h00);
+
     $display("regs: busy bits that change while a replica write waits");
     host_delay = 40;
     write_during(10'h021, 32'h0012_0021, 2'b00, 2'b01);
@@ -424,6 +463,13 @@
     write_reg(10'h1A0, 32'h0000_01A0);
     replica_busy = 2'b00;
     expect_reg(10'h212, 32'h40);
+    @(posedge clk);
+    #1;
+    cpi_dropped = 1'b1;
+    @(posedge clk);
+    #1;
+    cpi_dropped = 1'b0;
+    expect_reg(10'h212, 32'hC0);
 
     $display("regs: reset in use");
     write_reg(10'h211, 32'd1);
diff -ruN a/tests/xcheck/xcheck_tb.sv b/tests/xcheck/xcheck_tb.sv
--- a/tests/xcheck/xcheck_tb.sv
+++ b/tests/xcheck/xcheck_tb.sv
@@ -188,7 +188,7 @@
     repeat (IDLE_CYCLES) @(negedge clk);
     $display("xcheck: %0d idle clk cycles done", IDLE_CYCLES);
 
-    expect_register("IDENT", 10'h214, 32'h4B50_0002);
+    expect_register("IDENT", 10'h214, 32'h4B50_0003);
     expect_register("STATUS", 10'h212, 32'd0);
     expect_register("CPI_STATE", 10'h213, 32'd0);
     expect_register("WINDOW[0]", 10'h200, 32'h0000_7FFF);

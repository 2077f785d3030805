diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -39,7 +39,23 @@
 second copy of that rule frames windows from the port signals alone and logs
 the cycle of each ``tbi_pulse`` and of each window's last sample. It knows no
 CPI state, so only the runs that frame every strobe (``jitter``,
-``port_reset`` and ``replica_busy``) read it.
+``port_reset``, ``replica_busy``, ``late_kept`` and ``late_dropped``) read
+it, and ``framing`` only for its last three CPIs.
+
+The runs with late windows (``late_kept``, ``late_dropped`` and the end of
+``framing``) place each late window from the completions that the port
+framing has measured. A window's forward transform starts 32 cycles after
+the window completes, or 2,380 cycles after the start of the window before
+if that is later (the 2,378 cycles of unit 0 and 2 of start-up). Its
+lateness is that start less the 32 cycles. The bench takes these starts
+from the measured completions, places a late window so that its start
+comes exactly the planned number of cycles late, and fails when a
+measured lateness differs from the plan. A CPI must then report only if
+its last window is measured at most 64 cycles late. The start itself is
+not seen at the ports, so these figures rest on the 2,380-cycle interval
+of the specification. The strobes after a late window follow it, and the
+next CPI keeps the 2,400-cycle grid of its CPI's first strobe, so its
+first window completes at least 2,485 cycles after a late last window.
 
 The cycle in which ``smp_valid`` is high for the last sample of a CPI's 16th
 window is that CPI's reference. Every report must match the next expected
@@ -144,7 +160,9 @@
        ``CPI_STATE`` during framing (busy bits included), and ``APPLY`` across a ``tbi_cpi``
        without and then with ``APPLY``. Replica words are read (and the free
        replica written) continuously while the CPIs are processed.
-       ``IDENT`` must read 0x4B500002. ``COUNT`` is written before the first
+       ``IDENT`` must read 0x4B500003. ``STATUS`` must read 0 in bits 11:0
+       after reset and after a write of all ones, so ``DROPPED_CPI``
+       (bits 11:8) ignores writes. ``COUNT`` is written before the first
        CPI (0xF with ones in every other bit, then 0xC), and again (7) while
        CPI 0 is framed, where no other field of ``CPI_STATE`` may change.
        CPI 0 must report count 12 and CPI 1 count 7. The case's last CPI is
@@ -179,7 +197,7 @@
        next request is raised in
        the first cycle after the reset (in the second CPI a write to another
        word of the same replica, then IDENT) and must be acknowledged within
-       the bench's limit. IDENT must read 0x4B500002 and ``STATUS`` 0, the
+       the bench's limit. IDENT must read 0x4B500003 and ``STATUS`` 0, the
        caught word must read its old or its new value whole, and 16 further
        accesses of every kind must give their values. Except for the last
        point of each CPI, the next request must rise while the caught write
@@ -220,8 +238,39 @@
        the first ``tbi_cpi``, a strobe inside a window, ``tbi_pulse`` with
        ``tbi_cpi`` inside the last window, a 17th pulse, ``tbi_wave`` = 3, an
        early ``tbi_cpi``, windows 2,104 cycles apart (``WINDOW_LATE``) and a
-       fourth such strobe (``OVERRUN``).
-     - R4
+       fourth such strobe (``OVERRUN``). The early ``tbi_cpi`` drops the CPI
+       of 3 windows, so it sets ``CPI_DROPPED`` as well, and ``DROPPED_CPI``
+       must read the count that ``COUNT`` read while that CPI was framed.
+       Then the case's first CPI three more times with the counts 5, 6 and
+       7: its last window 64 cycles late (reported bit for bit), 65 cycles
+       late (dropped, with ``CPI_DROPPED`` and ``DROPPED_CPI`` 6) and on the
+       grid (bit for bit). The first of them drops the CPI of the 2,104-cycle
+       windows early in the same way.
+     - R4, R24
+   * - ``late_kept``
+     - ``chirp``
+     - Three CPIs whose last windows are placed to start 64, 0 and 64 cycles
+       late. The first follows one short gap (2,316 cycles). The third has
+       its 9th window 100 cycles late, which carries over the next four
+       windows, and its 15th and 16th windows 30 and 64 cycles late. Every
+       CPI must report bit for bit in its slots. ``STATUS`` must read
+       ``WINDOW_LATE`` alone after each late CPI and 0 after the other.
+     - R24
+   * - ``late_dropped``
+     - ``chirp``
+     - Four CPIs with the counts 9 to 12, whose last windows are placed to
+       start 65, 0, 65 and 0 cycles late. The first drop follows one short
+       gap (2,315 cycles), the second follows a 15th window 30 cycles late.
+       The dropped CPIs must send no report, and the others must report bit
+       for bit. ``STATUS`` must read ``WINDOW_LATE``, ``CPI_DROPPED`` and
+       ``DROPPED_CPI`` 9 after the first drop, also in the first cycle after
+       a register-port reset. Writing 0, and then 1 to every other flag with
+       the complement of 9 in bits 11:8, leaves ``CPI_DROPPED`` and 9, and
+       writing 1 to bit 7 clears ``CPI_DROPPED`` alone. ``DROPPED_CPI`` holds
+       9 through the normal CPI, reads 11 after the second drop, holds 11
+       after every flag is cleared, and reads 0 in the first cycle after a
+       compute reset at the end.
+     - R24
 
 Cases
 -----
@@ -239,6 +288,7 @@
 - ``jitter`` and ``pri8000`` need at least 2 CPIs. ``jitter`` also fails
   when no checked CPI ends with a last window 2,394 cycles after its 15th.
 - ``port_reset`` needs a replica that no CPI of the case uses.
+- ``late_kept`` and ``late_dropped`` need at least 2 CPIs.
 - ``replica_busy`` needs a CPI on one replica followed by a CPI on the other.
   That earlier CPI must weight its last pulse by at least 0x4000 in its
   Doppler window, because a reload too early changes only the last pulse. A
@@ -275,6 +325,14 @@
   samples, which leaves room for a register stage behind the bit.
 - A replica write caught by a register-port reset may read back either the
   old or the new value.
+- The interface does not say whether a dropped last window holds range
+  unit 0, or when its replica stops being busy. The first window of the CPI
+  after a late last window therefore completes at least 2,485 cycles after
+  it, where neither changes its timing, and busy bits are not read around
+  a drop.
+- ``STATUS`` is read 300 cycles after the last sample of a CPI with a late
+  window, after the latest start of its last window. The cycle in which
+  ``CPI_DROPPED`` rises is not checked.
 - A ``CPI_STATE`` write is placed only well inside a CPI or between CPIs.
   The bench cannot choose the ``clk`` cycle in which the port performs an
   access, so the outcomes of a write in the cycle after a ``tbi_cpi`` and in
@@ -299,6 +357,8 @@
 
 The sign-off command takes at most 12 runs of the bench, and the design
 configuration uses all 12. The table shows where each run is made.
+``late_kept`` and ``late_dropped`` therefore stand outside the sign-off,
+and ``framing`` brings a kept, a dropped and a normal CPI into it.
 
 .. list-table::
    :header-rows: 1
@@ -321,6 +381,10 @@
      - no
      - yes, in the four-state simulator
      - yes
+   * - ``late_kept``, ``late_dropped``
+     - no
+     - no
+     - no, but it takes them by name
 
 The ``chirp`` case is still checked report for report in ``framing``,
 ``regs``, ``resets``, ``jitter``, ``pri8000`` and ``port_reset``. The
diff -ruN a/tb/kippen_pcd_tb.sv b/tb/kippen_pcd_tb.sv
--- a/tb/kippen_pcd_tb.sv
+++ b/tb/kippen_pcd_tb.sv
@@ -178,6 +178,10 @@
         run_port_reset();
       "replica_busy":
         run_replica_busy();
+      "late_kept":
+        run_late_kept();
+      "late_dropped":
+        run_late_dropped();
       default:
         fail($sformatf("unknown test %s", test_name));
     endcase
diff -ruN a/tb/kippen_pcd_tb_host.svh b/tb/kippen_pcd_tb_host.svh
--- a/tb/kippen_pcd_tb_host.svh
+++ b/tb/kippen_pcd_tb_host.svh
@@ -9,18 +9,19 @@
 localparam logic [9:0] ADDR_CPI_STATE = 10'h213;
 localparam logic [9:0] ADDR_IDENT = 10'h214;
 
-localparam logic [31:0] IDENT_VALUE = 32'h4B50_0002;
+localparam logic [31:0] IDENT_VALUE = 32'h4B50_0003;
 localparam logic [15:0] WINDOW_RESET = 16'h7FFF;
 localparam logic [11:0] THRESHOLD_RESET = 12'h0C0;
 
-localparam logic [6:0] STROBE_IGNORED = 7'h01;
-localparam logic [6:0] OVERRUN = 7'h02;
-localparam logic [6:0] PULSE_EXTRA = 7'h04;
-localparam logic [6:0] CPI_EARLY = 7'h08;
-localparam logic [6:0] WAVE_RESERVED = 7'h10;
-localparam logic [6:0] WINDOW_LATE = 7'h20;
-localparam logic [6:0] REPLICA_CLASH = 7'h40;
-localparam logic [31:0] STATUS_MASK = 32'h7F;
+localparam logic [7:0] STROBE_IGNORED = 8'h01;
+localparam logic [7:0] OVERRUN = 8'h02;
+localparam logic [7:0] PULSE_EXTRA = 8'h04;
+localparam logic [7:0] CPI_EARLY = 8'h08;
+localparam logic [7:0] WAVE_RESERVED = 8'h10;
+localparam logic [7:0] WINDOW_LATE = 8'h20;
+localparam logic [7:0] REPLICA_CLASH = 8'h40;
+localparam logic [7:0] CPI_DROPPED = 8'h80;
+localparam logic [31:0] STATUS_MASK = 32'hFFF;
 
 // CPI_STATE fields
 localparam logic [31:0] CPI_STATE_MASK = 32'hF1FF;
@@ -155,13 +156,18 @@
   end
 endtask
 
-task automatic expect_status(input logic [6:0] flags, input string what);
-  reg_expect(ADDR_STATUS, {25'h0, flags}, STATUS_MASK, what);
-  $display("[%0d] host: STATUS %02h checked, %s", cycle, flags, what);
+// STATUS bits 11:8 (DROPPED_CPI) hold the count of the last dropped CPI
+// until the next drop or a compute reset, so every STATUS check expects the
+// run's own value.
+logic [3:0] dropped_expected = 4'h0;
+
+task automatic expect_status(input logic [7:0] flags, input string what);
+  reg_expect(ADDR_STATUS, {20'h0, dropped_expected, flags}, STATUS_MASK, what);
+  $display("[%0d] host: STATUS %03h checked, %s", cycle, {dropped_expected, flags}, what);
 endtask
 
-task automatic clear_status(input logic [6:0] flags);
-  reg_write(ADDR_STATUS, {25'h0, flags});
+task automatic clear_status(input logic [7:0] flags);
+  reg_write(ADDR_STATUS, {24'h0, flags});
 endtask
 
 // busy bits that a CPI with this wave select sets while it is framed
diff -ruN a/tb/kippen_pcd_tb_runs.svh b/tb/kippen_pcd_tb_runs.svh
--- a/tb/kippen_pcd_tb_runs.svh
+++ b/tb/kippen_pcd_tb_runs.svh
@@ -2,13 +2,13 @@
 
 function automatic string default_case(input string test);
   case (test)
-    "regs", "resets", "framing", "jitter", "pri8000", "port_reset": return "chirp";
+    "regs", "resets", "framing", "jitter", "pri8000", "port_reset", "late_kept", "late_dropped": return "chirp";
     default: return test;
   endcase
 endfunction
 
-function automatic logic [6:0] case_flags();
-  logic [6:0] flags;
+function automatic logic [7:0] case_flags();
+  logic [7:0] flags;
 
   flags = '0;
   for (int c = 0; c < case_cpis; c++) begin
@@ -87,10 +87,10 @@
       @(posedge reg_clk);
     reg_read(ADDR_STATUS, data);
     if (data[5] !== 1'b0)
-      fail($sformatf("STATUS reads %02h %0d cycles after the last sample of run CPI %0d: WINDOW_LATE set",
-                     data[6:0], cycle - rc_last_sample[r], r));
+      fail($sformatf("STATUS reads %03h %0d cycles after the last sample of run CPI %0d: WINDOW_LATE set",
+                     data[11:0], cycle - rc_last_sample[r], r));
     else if ((data & STATUS_MASK) !== 32'h0)
-      fail($sformatf("STATUS reads %02h after the last sample of run CPI %0d, expected 00", data[6:0], r));
+      fail($sformatf("STATUS reads %03h after the last sample of run CPI %0d, expected 000", data[11:0], r));
     else
       $display("[%0d] host: STATUS 00 %0d cycles after the last sample of run CPI %0d", cycle,
                cycle - rc_last_sample[r], r);
@@ -140,7 +140,7 @@
 
 // Cases played back to back
 task automatic run_case_test(input int spacing, input bit aligned);
-  logic [6:0] flags;
+  logic [7:0] flags;
   longint latency;
 
   load_case(case_name);
@@ -253,6 +253,8 @@
   reg_expect(ADDR_THRESHOLD, {20'h0, THRESHOLD_RESET}, 32'hFFF, "THRESHOLD reset value");
   reg_expect(ADDR_CONTROL, 32'h0, 32'h1, "CONTROL reset value");
   reg_expect(ADDR_STATUS, 32'h0, STATUS_MASK, "STATUS reset value");
+  reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
+  reg_expect(ADDR_STATUS, 32'h0, STATUS_MASK, "STATUS after writing ones, DROPPED_CPI read-only");
   reg_expect(ADDR_CPI_STATE, 32'h0, CPI_STATE_MASK, "CPI_STATE reset value");
   reg_expect(ADDR_IDENT, IDENT_VALUE, 32'hFFFF_FFFF, "IDENT");
 
@@ -796,7 +798,12 @@
 endtask
 
 // Framing rule and error cases
+
+// count of the CPI that the late CPIs at the end drop early
+logic [3:0] framing_early_count = 4'h0;
+
 task automatic run_framing();
+  logic [31:0] data;
   longint planned;
   longint first_sample;
   longint at;
@@ -843,9 +850,16 @@
       host_wait_clk(6);
       reg_expect(ADDR_STATUS, 32'h0, STATUS_MASK & ~32'(CPI_EARLY), "tbi_cpi after a reserved one");
       clear_status(7'h7F);
+
+      // An early tbi_cpi drops the CPI being framed, whose count COUNT reads
+      // until then.
+      reg_read(ADDR_CPI_STATE, data);
       host_wait_clk(7);
-      expect_status(CPI_EARLY, "tbi_cpi after 3 windows");
-      clear_status(CPI_EARLY);
+      dropped_expected = data[3:0];
+      expect_status(CPI_EARLY | CPI_DROPPED, "tbi_cpi after 3 windows");
+      clear_status(CPI_EARLY | CPI_DROPPED);
+      reg_read(ADDR_CPI_STATE, data);
+      framing_early_count = data[3:0];
       host_wait_clk(8);
       expect_status(WINDOW_LATE, "window 2,104 cycles after the previous one");
       clear_status(WINDOW_LATE);
@@ -946,6 +960,7 @@
       clk_wait_host(10);
     end
   join
+  framing_late_cpis();
 endtask
 
 // Register-port resets while a replica write waits behind a multiply
@@ -1102,7 +1117,7 @@
                    data === 32'h0 ? ", the waiting write's read data" : ""));
   reg_transfer(1'b0, ADDR_STATUS, 32'h0, data, waited);
   if ((data & STATUS_MASK) !== 32'h0)
-    fail($sformatf("port reset %0d: STATUS reads %02h after the reset, expected 00", port_resets, data[6:0]));
+    fail($sformatf("port reset %0d: STATUS reads %03h after the reset, expected 000", port_resets, data[11:0]));
 
   // the waiting write lands whole or not at all
   reg_transfer(1'b0, replica_address(free, k), 32'h0, data, waited);
@@ -1526,3 +1541,369 @@
     end
   join
 endtask
+
+// Late last window
+
+// A window's forward transform is due 32 cycles after the window completes,
+// and starts no sooner than 2,380 cycles after the one before (the 2,378
+// cycles of unit 0 and 2 of start-up). A CPI whose last window starts more
+// than 64 cycles late is dropped.
+localparam int FORWARD_DUE = 32;
+localparam int UNIT0_INTERVAL = 2380;
+localparam int LATE_KEPT_MOST = 64;
+localparam int LATE_STATUS_AT = 300;
+
+// Lateness at which each window of the next played CPI is placed, 0 for the
+// grid
+int late_plan [16] = '{default: 0};
+
+// Port windows before late_port_base are left out of the lateness, and
+// late_windows counts the windows strobed since.
+int late_port_base = 0;
+int late_windows = 0;
+
+// Measured lateness of each run CPI: its last window, and whether any of
+// its windows started late
+int late_last [MAX_RUN_CPIS] = '{default: -1};
+bit late_any [MAX_RUN_CPIS];
+
+// Forward-transform start of port window i, from the completions measured
+// at the ports
+function automatic longint forward_start(input int i);
+  longint start;
+
+  start = port_window_done[late_port_base] + FORWARD_DUE;
+  for (int k = late_port_base + 1; k <= i; k++) begin
+    start += UNIT0_INTERVAL;
+    if (port_window_done[k] + FORWARD_DUE > start)
+      start = port_window_done[k] + FORWARD_DUE;
+  end
+  return start;
+endfunction
+
+function automatic int window_lateness(input int i);
+  return int'(forward_start(i) - port_window_done[i] - FORWARD_DUE);
+endfunction
+
+// Move the sample grid so that a sample falls in cycle first. The first
+// sample of the new grid comes at least 16 cycles after the last of the old
+// one, so samples stay at least 8 cycles apart.
+task automatic move_grid(input longint first);
+  if (feed_open || arm_pending || first < drive_cycle + 16) begin
+    fail($sformatf("bench: sample grid cannot move to cycle %0d at cycle %0d", first, drive_cycle));
+    return;
+  end
+  grid_origin = first - sample_spacing * ((first - drive_cycle - 16) / sample_spacing);
+endtask
+
+// Start counting lateness from the next window, once every earlier one has
+// completed at the ports.
+task automatic late_start();
+  while (feed_open || arm_pending || port_open || port_armed)
+    step();
+  idle(2);
+  late_port_base = port_window_done.size();
+  late_windows = 0;
+endtask
+
+// Play case CPI c with its strobes every pulse_interval cycles from planned.
+// A window with a lateness in late_plan is placed instead so that it starts
+// that late, going by the measured completions of the windows before it,
+// and the strobes after it follow it. The next CPI keeps the grid of the
+// first strobe. The CPI is expected to report only if its last window is
+// measured at most 64 cycles late.
+task automatic play_late_cpi(input int c, inout longint planned, output int run_cpi);
+  longint cpi_first;
+  longint at;
+  longint first;
+  longint gap;
+  int     base;
+  int     late;
+  string  lateness;
+  string  outcome;
+
+  base = late_port_base + late_windows;
+  run_cpi = -1;
+  for (int p = 0; p < 16; p++) begin
+    if (planned <= drive_cycle + 16)
+      planned = drive_cycle + 32;
+    at = aligned_strobe(planned, strobe_lead);
+    if (late_plan[p] > 0) begin
+      if (base + p == late_port_base)
+        fail("bench: the first window of a run cannot be placed late");
+      while (port_window_done.size() < base + p)
+        step();
+      first = forward_start(base + p - 1) + UNIT0_INTERVAL - FORWARD_DUE - late_plan[p] - 255 * sample_spacing;
+      move_grid(first);
+      at = first - strobe_lead;
+    end
+    if (p == 15)
+      run_cpi = expect_cpi(c, 1'b1);
+    strobe_at(at, p == 0, cpi_wave(c), 256 * (case_pulse_first[c] + p), p == 15 ? run_cpi : -1);
+    late_windows++;
+    if (p == 0) begin
+      cpi_first = at;
+      cpis_sent++;
+      $display("[%0d] case CPI %0d: tbi_cpi, wave %0d, last window placed %0d cycles late", drive_cycle, c,
+               cpi_wave(c), late_plan[15]);
+    end
+    planned = at + pulse_interval;
+  end
+  planned = cpi_first + 16 * pulse_interval;
+
+  // measure the CPI's windows at the ports
+  while (port_window_done.size() < base + 16)
+    step();
+  lateness = "";
+  late_any[run_cpi] = 1'b0;
+  for (int p = 0; p < 16; p++) begin
+    late = window_lateness(base + p);
+    lateness = {lateness, $sformatf(" %0d", late)};
+    if (late > 0)
+      late_any[run_cpi] = 1'b1;
+    if (late_plan[p] > 0 && late != late_plan[p])
+      fail($sformatf("bench: window %0d of run CPI %0d starts %0d cycles late, placed for %0d", p + 1, run_cpi,
+                     late, late_plan[p]));
+  end
+  gap = port_window_done[base + 15] - port_window_done[base + 14];
+  rc_expect[run_cpi] = late <= LATE_KEPT_MOST;
+  late_last[run_cpi] = late;
+  outcome = rc_expect[run_cpi] ? "reports" : "is dropped";
+  $display("[%0d] late: run CPI %0d: last window completes %0d cycles after window 15 and starts %0d cycles late, so the CPI %s; lateness of windows 1 to 16:%s",
+           cycle, run_cpi, gap, late, outcome, lateness);
+endtask
+
+// Read STATUS once run CPI r's last window is past its latest start, and
+// check WINDOW_LATE, CPI_DROPPED and DROPPED_CPI against the measured
+// lateness.
+task automatic late_status_check(input int r);
+  logic [7:0] flags;
+
+  while (run_cpis <= r || late_last[r] < 0 || rc_last_sample[r] < 0)
+    @(posedge reg_clk);
+  while (cycle < rc_last_sample[r] + LATE_STATUS_AT)
+    @(posedge reg_clk);
+  if (rc_count[r] < 0)
+    fail($sformatf("bench: run CPI %0d has no planned count", r));
+  flags = late_any[r] ? WINDOW_LATE : 8'h00;
+  if (!rc_expect[r]) begin
+    flags |= CPI_DROPPED;
+    dropped_expected = 4'(rc_count[r]);
+  end
+  expect_status(flags, $sformatf("run CPI %0d (count %0d), last window %0d cycles late", r, rc_count[r],
+                                 late_last[r]));
+endtask
+
+// Reset the compute domain alone between CPIs and read STATUS in the first
+// reg_clk cycle after.
+task automatic late_compute_reset();
+  host_acquire();
+  rst_n = 1'b0;
+  cut_reports(cycle);
+  repeat (30) @(posedge clk);
+  @(posedge reg_clk);
+  #1.0;
+  rst_n = 1'b1;
+  host_release();
+  dropped_expected = 4'h0;
+  expect_status(8'h00, "STATUS in the first cycle after a compute reset");
+endtask
+
+// Counts of the run CPIs, so that DROPPED_CPI differs from its reset value
+localparam logic [3:0] LATE_FIRST_COUNT = 4'h9;
+
+// A last window 64 cycles late after one short gap, a normal CPI, and a
+// last window 64 cycles late after a chain of late windows. The chain starts
+// with window 9 100 cycles late, whose lateness carries to window 13, and
+// ends with windows 15 and 16 30 and 64 cycles late.
+task automatic run_late_kept();
+  longint planned;
+  int     run_cpi;
+
+  load_case(case_name);
+  if (case_cpis == 0)
+    return;
+  if (case_cpis < 2)
+    fail($sformatf("case %s: late_kept needs at least 2 CPIs", case_name));
+  cycle_limit = case_budget(45000);
+  pulse_interval = 2400;
+  for (int r = 0; r < 3; r++)
+    planned_count[r] = r;
+  start_stream(8);
+
+  fork
+    begin
+      expect_status(8'h00, "STATUS after reset");
+      load_replicas(replica_used(0), replica_used(1));
+      host_cpi_jobs(1'b0);
+    end
+
+    begin
+      late_status_check(0);
+      clear_status(WINDOW_LATE);
+      late_status_check(1);
+      late_status_check(2);
+      clear_status(WINDOW_LATE);
+      expect_status(8'h00, "STATUS after writing 1 to WINDOW_LATE");
+    end
+
+    begin
+      late_start();
+      planned = drive_cycle + 64;
+      for (int k = 0; k < 3; k++) begin
+        while (k < case_cpis && jobs_done <= k)
+          step();
+        late_plan = '{default: 0};
+        if (k != 1)
+          late_plan[15] = LATE_KEPT_MOST;
+        if (k == 2) begin
+          late_plan[8] = 100;
+          late_plan[14] = 30;
+        end
+        play_late_cpi(k == 0 ? 0 : 1, planned, run_cpi);
+      end
+      wait_reports();
+    end
+  join
+
+  for (int r = 0; r < 3; r++) begin
+    if (!rc_expect[r] || rc_matched[r] != cpi_reports(rc_case[r]))
+      fail($sformatf("late_kept: run CPI %0d matched %0d of %0d reports", r, rc_matched[r], cpi_reports(rc_case[r])));
+  end
+  expect_status(8'h00, "STATUS at the end");
+endtask
+
+// Two dropped CPIs, each followed by a normal one. The first last window
+// starts 65 cycles late after one short gap, the second after windows 15
+// and 16 30 and 65 cycles late. Between them the run resets the register
+// port alone and checks that DROPPED_CPI is read-only and CPI_DROPPED is
+// cleared only by writing 1. A compute reset at the end clears both.
+task automatic run_late_dropped();
+  longint planned;
+  int     run_cpi;
+
+  load_case(case_name);
+  if (case_cpis == 0)
+    return;
+  if (case_cpis < 2)
+    fail($sformatf("case %s: late_dropped needs at least 2 CPIs", case_name));
+  cycle_limit = case_budget(2 * 45000);
+  pulse_interval = 2400;
+  for (int r = 0; r < 4; r++)
+    planned_count[r] = (int'(LATE_FIRST_COUNT) + r) % 16;
+  start_stream(8);
+
+  fork
+    begin
+      expect_status(8'h00, "STATUS after reset");
+      reg_write(ADDR_CPI_STATE, {28'h0, LATE_FIRST_COUNT});
+      load_replicas(replica_used(0), replica_used(1));
+      host_cpi_jobs(1'b0);
+    end
+
+    begin
+      late_status_check(0);
+
+      // a register-port reset alone keeps both fields
+      host_acquire();
+      reg_rst_n = 1'b0;
+      repeat (3) @(posedge reg_clk);
+      #1.5;
+      reg_rst_n = 1'b1;
+      host_release();
+      expect_status(WINDOW_LATE | CPI_DROPPED, "STATUS in the first cycle after a register-port reset");
+
+      // only a 1 in bit 7 clears CPI_DROPPED, and DROPPED_CPI ignores writes
+      clear_status(8'h00);
+      expect_status(WINDOW_LATE | CPI_DROPPED, "STATUS after writing 0");
+      reg_write(ADDR_STATUS, {20'h0, ~dropped_expected, 8'h7F});
+      expect_status(CPI_DROPPED, "STATUS after writing 1 to the other flags and the complement of DROPPED_CPI");
+      clear_status(CPI_DROPPED);
+      expect_status(8'h00, "STATUS after writing 1 to CPI_DROPPED");
+
+      late_status_check(1);
+      late_status_check(2);
+      clear_status(8'hFF);
+      expect_status(8'h00, "STATUS after writing 1 to every flag");
+      late_status_check(3);
+      host_stage = 1;
+
+      host_wait_clk(1);
+      late_compute_reset();
+      host_stage = 2;
+    end
+
+    begin
+      late_start();
+      planned = drive_cycle + 64;
+      for (int k = 0; k < 4; k++) begin
+        while (k < case_cpis && jobs_done <= k)
+          step();
+        late_plan = '{default: 0};
+        if (k == 0 || k == 2)
+          late_plan[15] = LATE_KEPT_MOST + 1;
+        if (k == 2)
+          late_plan[14] = 30;
+        play_late_cpi(k == 0 ? 0 : 1, planned, run_cpi);
+      end
+      wait_reports();
+      clk_stage = 1;
+      clk_wait_host(2);
+    end
+  join
+
+  for (int r = 0; r < 4; r++) begin
+    if (rc_expect[r] != (r % 2 == 1))
+      fail($sformatf("late_dropped: run CPI %0d %s", r, rc_expect[r] ? "was kept" : "was dropped"));
+    else if (rc_expect[r] && rc_matched[r] != cpi_reports(rc_case[r]))
+      fail($sformatf("late_dropped: run CPI %0d matched %0d of %0d reports", r, rc_matched[r], cpi_reports(rc_case[r])));
+  end
+endtask
+
+// Framing ends with case CPI 0 played three more times on its committed
+// set: with the last window 64 cycles late, 65 cycles late and on the grid.
+// The first tbi_cpi follows a CPI of 3 windows, which it drops early.
+localparam logic [3:0] FRAMING_LATE_COUNT = 4'h5;
+
+task automatic framing_late_cpis();
+  longint planned;
+  int     run_cpi;
+  int     first_run;
+
+  first_run = run_cpis;
+  for (int k = 0; k < 3; k++)
+    planned_count[first_run + k] = (int'(FRAMING_LATE_COUNT) + k) % 16;
+  cycle_limit = cycle + 4 * 45000;
+
+  fork
+    begin
+      reg_write(ADDR_CPI_STATE, {28'h0, FRAMING_LATE_COUNT});
+      host_stage = 11;
+      while (cpis_sent == 0)
+        @(posedge reg_clk);
+      repeat (4) @(posedge reg_clk);
+      dropped_expected = framing_early_count;
+      expect_status(CPI_EARLY | CPI_DROPPED, "tbi_cpi after a CPI of 3 windows");
+      clear_status(CPI_EARLY | CPI_DROPPED);
+      late_status_check(first_run);
+      clear_status(WINDOW_LATE);
+      late_status_check(first_run + 1);
+      clear_status(WINDOW_LATE | CPI_DROPPED);
+      late_status_check(first_run + 2);
+    end
+
+    begin
+      clk_wait_host(11);
+      late_start();
+      planned = drive_cycle + 64;
+      for (int k = 0; k < 3; k++) begin
+        late_plan = '{default: 0};
+        if (k < 2)
+          late_plan[15] = LATE_KEPT_MOST + k;
+        play_late_cpi(0, planned, run_cpi);
+      end
+      wait_reports();
+    end
+  join
+  expect_status(8'h00, "STATUS at the end, with DROPPED_CPI held");
+endtask
diff -ruN a/model/kp_model.py b/model/kp_model.py
--- a/model/kp_model.py
+++ b/model/kp_model.py
@@ -273,10 +273,11 @@
         self.reset()
 
     def reset(self):
-        # A compute reset returns the staging and committed sets, APPLY and the
-        # CPI count to their reset values and keeps the replica RAM. Reports of
-        # the CPIs in flight are lost, which the caller accounts for, because
-        # this model has no notion of time.
+        # A compute reset returns the staging and committed sets, APPLY, the
+        # CPI count and the dropped-CPI fields of STATUS to their reset values
+        # and keeps the replica RAM. Reports of the CPIs in flight are lost,
+        # which the caller accounts for, because this model has no notion of
+        # time.
         self.window = list(RESET_WINDOW)
         self.threshold = RESET_THRESHOLD
         self.staged_window = list(RESET_WINDOW)
@@ -284,6 +285,8 @@
         self.apply = False
         self.cpi_count = 0
         self.count_read = 0
+        self.cpi_dropped = False
+        self.dropped_cpi = 0
 
     def write(self, window=None, threshold=None, apply=False):
         if window is not None:
@@ -298,16 +301,34 @@
         self.cpi_count = value & 15
         self.count_read = value & 15
 
-    def start_cpi(self, pulses, wave):
+    def take_cpi(self):
+        # Copy the parameters at tbi_cpi and return the CPI's count.
         if self.apply:
             self.window = list(self.staged_window)
             self.threshold = self.staged_threshold
             self.apply = False
-        reports = process_cpi(pulses, wave, self.window, self.threshold,
-                              self.replica_a, self.replica_b, self.cpi_count)
-        self.count_read = self.cpi_count
-        self.cpi_count = (self.cpi_count + 1) & 15
-        return reports
+        count = self.cpi_count
+        self.count_read = count
+        self.cpi_count = (count + 1) & 15
+        return count
+
+    def start_cpi(self, pulses, wave):
+        count = self.take_cpi()
+        return process_cpi(pulses, wave, self.window, self.threshold,
+                           self.replica_a, self.replica_b, count)
+
+    def drop_cpi(self):
+        # A CPI whose last window starts more than 64 cycles late sends no
+        # report. It has taken its count and parameters like any other, and
+        # STATUS keeps its count in DROPPED_CPI.
+        self.dropped_cpi = self.take_cpi()
+        self.cpi_dropped = True
+        return []
+
+    def clear_status(self, value):
+        # DROPPED_CPI is read-only and holds until the next drop or reset.
+        if value & 0x80:
+            self.cpi_dropped = False
 
     def run_cpi(self, pulses, wave, apply=False, window=None, threshold=None):
         if apply:
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -266,6 +266,43 @@
     assert channel.count_read == 0 and channel.cpi_count == 0
 
 
+def test_channel_dropped_cpi():
+    replica = chirp_replica()
+    channel = model.Channel(replica, replica)
+    assert not channel.cpi_dropped and channel.dropped_cpi == 0
+    pulses = np.zeros((16, 256, 2), dtype=np.int64)
+    for pulse in range(16):
+        pulses[pulse] = quantize(np.pad(8000 * chirp() * np.exp(2j * np.pi * 3 * pulse / 16), (40, 152)))
+
+    # A dropped CPI sends nothing, but takes its count and APPLY.
+    channel.write_count(9)
+    channel.write([0x4000] * 16, 0x0A0, True)
+    assert channel.drop_cpi() == []
+    assert channel.cpi_dropped and channel.dropped_cpi == 9 and channel.count_read == 9
+    assert not channel.apply and channel.threshold == 0x0A0
+
+    # The next CPI runs on the committed set with the next count.
+    reports = channel.run_cpi(pulses, 0)
+    assert reports and all(word >> 28 == 10 for word in reports)
+    fresh = model.Channel(replica, replica)
+    fresh.write_count(10)
+    assert reports == fresh.run_cpi(pulses, 0, True, [0x4000] * 16, 0x0A0)
+    assert channel.cpi_dropped and channel.dropped_cpi == 9
+
+    # Writing 1 clears CPI_DROPPED only, and DROPPED_CPI holds until the
+    # next drop.
+    channel.clear_status(0x7F)
+    assert channel.cpi_dropped
+    channel.clear_status(0xF80)
+    assert not channel.cpi_dropped and channel.dropped_cpi == 9
+    channel.drop_cpi()
+    assert channel.cpi_dropped and channel.dropped_cpi == 11
+
+    # A compute reset clears both.
+    channel.reset()
+    assert not channel.cpi_dropped and channel.dropped_cpi == 0
+
+
 # Committed cases
 
 def read_hex(path):

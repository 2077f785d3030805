diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -40,22 +40,26 @@
 the cycle of each ``tbi_pulse`` and of each window's last sample. It knows no
 CPI state, so only the runs that frame every strobe (``jitter``,
 ``port_reset``, ``replica_busy``, ``late_kept`` and ``late_dropped``) read
-it, and ``framing`` only for its last three CPIs.
+it, and ``framing`` only for the CPIs after its 2,104-cycle windows.
 
 The runs with late windows (``late_kept``, ``late_dropped`` and the end of
 ``framing``) place each late window from the completions that the port
 framing has measured. A window's forward transform starts 32 cycles after
 the window completes, or 2,380 cycles after the start of the window before
 if that is later (the 2,378 cycles of unit 0 and 2 of start-up). Its
-lateness is that start less the 32 cycles. The bench takes these starts
-from the measured completions, places a late window so that its start
-comes exactly the planned number of cycles late, and fails when a
-measured lateness differs from the plan. A CPI must then report only if
-its last window is measured at most 64 cycles late. The start itself is
-not seen at the ports, so these figures rest on the 2,380-cycle interval
-of the specification. The strobes after a late window follow it, and the
-next CPI keeps the 2,400-cycle grid of its CPI's first strobe, so its
-first window completes at least 2,485 cycles after a late last window.
+lateness is that start less the 32 cycles. A window that would start 65 or
+more cycles late is not transformed, and unit 0 is free for the next window
+2 cycles after that start. The bench takes these starts from the measured
+completions, places a late window so that its start comes exactly the
+planned number of cycles late, and fails when a measured lateness differs
+from the plan. A CPI must then report only if every one of its windows is
+measured at most 64 cycles late. The start itself is not seen at the ports,
+so these figures rest on the 2,380-cycle interval of the specification.
+The strobes after a late window follow it, and the next CPI keeps the
+2,400-cycle grid of its CPI's first strobe, so its first window completes
+at least 2,485 cycles after a late last window. The windows that the port
+framing counts after a window that dropped its CPI are not framed by the
+block, but they keep the grid, so their computed lateness is 0 either way.
 
 The cycle in which ``smp_valid`` is high for the last sample of a CPI's 16th
 window is that CPI's reference. Every report must match the next expected
@@ -160,7 +164,7 @@
        ``CPI_STATE`` during framing (busy bits included), and ``APPLY`` across a ``tbi_cpi``
        without and then with ``APPLY``. Replica words are read (and the free
        replica written) continuously while the CPIs are processed.
-       ``IDENT`` must read 0x4B500003. ``STATUS`` must read 0 in bits 11:0
+       ``IDENT`` must read 0x4B500004. ``STATUS`` must read 0 in bits 11:0
        after reset and after a write of all ones, so ``DROPPED_CPI``
        (bits 11:8) ignores writes. ``COUNT`` is written before the first
        CPI (0xF with ones in every other bit, then 0xC), and again (7) while
@@ -197,7 +201,7 @@
        next request is raised in
        the first cycle after the reset (in the second CPI a write to another
        word of the same replica, then IDENT) and must be acknowledged within
-       the bench's limit. IDENT must read 0x4B500003 and ``STATUS`` 0, the
+       the bench's limit. IDENT must read 0x4B500004 and ``STATUS`` 0, the
        caught word must read its old or its new value whole, and 16 further
        accesses of every kind must give their values. Except for the last
        point of each CPI, the next request must rise while the caught write
@@ -236,41 +240,67 @@
      - Strobes 8 down to 1 cycles before the sample that must start each
        window, bit-exact, then each error case with its flag: strobes before
        the first ``tbi_cpi``, a strobe inside a window, ``tbi_pulse`` with
-       ``tbi_cpi`` inside the last window, a 17th pulse, ``tbi_wave`` = 3, an
-       early ``tbi_cpi``, windows 2,104 cycles apart (``WINDOW_LATE``) and a
-       fourth such strobe (``OVERRUN``). The early ``tbi_cpi`` drops the CPI
-       of 3 windows, so it sets ``CPI_DROPPED`` as well, and ``DROPPED_CPI``
-       must read the count that ``COUNT`` read while that CPI was framed.
-       Then the case's first CPI three more times with the counts 5, 6 and
-       7: its last window 64 cycles late (reported bit for bit), 65 cycles
-       late (dropped, with ``CPI_DROPPED`` and ``DROPPED_CPI`` 6) and on the
-       grid (bit for bit). The first of them drops the CPI of the 2,104-cycle
-       windows early in the same way.
-     - R4, R24
+       ``tbi_cpi`` inside the last window, a 17th pulse, ``tbi_wave`` = 3 and
+       an early ``tbi_cpi``. The early ``tbi_cpi`` drops the CPI of 3
+       windows, so it sets ``CPI_DROPPED`` as well, and ``DROPPED_CPI`` must
+       read the count that ``COUNT`` read while that CPI was framed. Then
+       windows 2,104 cycles apart: the second sets ``WINDOW_LATE`` and would
+       start 276 cycles late, so it drops its CPI while that CPI is framed
+       and the third window is loading. 500 cycles after the second window
+       ``STATUS`` must read ``CPI_EARLY`` and ``CPI_DROPPED`` with the CPI's
+       count, and ``CPI_STATE`` framing 0 in the same half. The third window is
+       discarded, and it and a fourth strobe after it must set no flag.
+       340 cycles after the third window's last sample the case's first CPI
+       is played again, while the buffer of the dropped CPI's first window
+       is still in range unit 1 for about 110 more cycles. Its ``tbi_cpi``
+       must set no flag (no ``CPI_EARLY`` and no ``OVERRUN``), and
+       ``CPI_STATE`` must read framing 1 in the same half with 1 window
+       framed, so the strobe found the discarded window's buffer free and
+       the load pointer still on it. That CPI reports bit for bit. Then the
+       case's first CPI five more times with the counts 5 to 8 and 10: its
+       last window 64 cycles late (reported bit for bit), 65 cycles late
+       (dropped, with ``CPI_DROPPED`` and ``DROPPED_CPI`` 6), on the grid
+       (bit for bit), 300 cycles late (dropped, ``DROPPED_CPI`` 8) and on
+       the grid (bit for bit). The first of them must start in the other
+       half without a flag. The 300-cycle drop comes 2,080
+       cycles after its 15th window, so its 14th window's buffer is free only
+       about 180 cycles after the last sample. A CPI with count 9 sends its
+       ``tbi_cpi`` 40 cycles after that sample, and it must set ``OVERRUN``
+       and leave ``CPI_STATE`` at 0 windows framed. After two more strobes the
+       last CPI's ``tbi_cpi`` drops it with ``CPI_EARLY``, ``CPI_DROPPED`` and
+       ``DROPPED_CPI`` 9.
+     - R4, R24, R28, R31, R36
    * - ``late_kept``
      - ``chirp``
      - Three CPIs whose last windows are placed to start 64, 0 and 64 cycles
        late. The first follows one short gap (2,316 cycles). The third has
-       its 9th window 100 cycles late, which carries over the next four
+       its 9th window 64 cycles late, which carries over the next three
        windows, and its 15th and 16th windows 30 and 64 cycles late. Every
        CPI must report bit for bit in its slots. ``STATUS`` must read
        ``WINDOW_LATE`` alone after each late CPI and 0 after the other.
-     - R24
+     - R24, R31
    * - ``late_dropped``
      - ``chirp``
-     - Four CPIs with the counts 9 to 12, whose last windows are placed to
-       start 65, 0, 65 and 0 cycles late. The first drop follows one short
-       gap (2,315 cycles), the second follows a 15th window 30 cycles late.
-       The dropped CPIs must send no report, and the others must report bit
-       for bit. ``STATUS`` must read ``WINDOW_LATE``, ``CPI_DROPPED`` and
-       ``DROPPED_CPI`` 9 after the first drop, also in the first cycle after
-       a register-port reset. Writing 0, and then 1 to every other flag with
-       the complement of 9 in bits 11:8, leaves ``CPI_DROPPED`` and 9, and
-       writing 1 to bit 7 clears ``CPI_DROPPED`` alone. ``DROPPED_CPI`` holds
-       9 through the normal CPI, reads 11 after the second drop, holds 11
-       after every flag is cleared, and reads 0 in the first cycle after a
-       compute reset at the end.
-     - R24
+     - Six CPIs with the counts 9 to 14. The last windows of the first four
+       are placed to start 65, 0, 65 and 0 cycles late. The first drop
+       follows one short gap (2,315 cycles), the second follows a 15th window
+       30 cycles late. The dropped CPIs must send no report, and the others
+       must report bit for bit. ``STATUS`` must read ``WINDOW_LATE``,
+       ``CPI_DROPPED`` and ``DROPPED_CPI`` 9 after the first drop, also in
+       the first cycle after a register-port reset. Writing 0, and then 1 to
+       every other flag with the complement of 9 in bits 11:8, leaves
+       ``CPI_DROPPED`` and 9, and writing 1 to bit 7 clears ``CPI_DROPPED``
+       alone. ``DROPPED_CPI`` holds 9 through the normal CPI, reads 11 after
+       the second drop and holds 11 after every flag is cleared. The fifth
+       CPI has its 9th window 65 cycles late, which drops it at once: 500
+       cycles after that window, ``STATUS`` must read ``WINDOW_LATE``,
+       ``CPI_EARLY``, ``CPI_DROPPED`` and ``DROPPED_CPI`` 13, and
+       ``CPI_STATE`` framing 0 in the half that the CPI filled. Its seven
+       later strobes and a 17th must set no flag (no ``PULSE_EXTRA``), and
+       the sixth CPI's ``tbi_cpi`` must start a CPI in the same half, without
+       a second ``CPI_EARLY``, that reports bit for bit. ``DROPPED_CPI``
+       reads 0 in the first cycle after a compute reset at the end.
+     - R24, R31
 
 Cases
 -----
@@ -309,8 +339,12 @@
   the reset value, because the reset may clear it after it landed.
 - After a ``tbi_cpi`` with ``tbi_wave`` = 3, the next ``tbi_cpi`` is not
   checked for ``CPI_EARLY``, and no pulse is sent between the two.
-- ``OVERRUN`` needs windows closer than the operating condition allows, so
-  only ``framing`` provokes it.
+- ``OVERRUN`` needs a CPI's first strobe less than 340 cycles after the
+  last sample of a CPI whose last window was late, so only ``framing``
+  provokes it. Inside a CPI, windows that come too close drop the CPI
+  before a later strobe can find all buffers taken. That the strobe finds
+  no free buffer rests on the buffer hold times of the specification
+  (2,378 cycles in unit 0 and 2,248 in unit 1).
 - A replica multiply is taken to start 32 + 2,112 = 2,144 cycles after its
   window completes and to last 263 cycles, as the specification gives.
   ``port_reset`` measures the wait of one placed write per CPI before it
@@ -325,14 +359,26 @@
   samples, which leaves room for a register stage behind the bit.
 - A replica write caught by a register-port reset may read back either the
   old or the new value.
-- The interface does not say whether a dropped last window holds range
-  unit 0, or when its replica stops being busy. The first window of the CPI
-  after a late last window therefore completes at least 2,485 cycles after
-  it, where neither changes its timing, and busy bits are not read around
-  a drop.
-- ``STATUS`` is read 300 cycles after the last sample of a CPI with a late
-  window, after the latest start of its last window. The cycle in which
-  ``CPI_DROPPED`` rises is not checked.
+- The specification frees unit 0 within two cycles of a drop, but does not
+  say when the replica of a dropped window stops being busy. The first
+  window of the CPI after a late last window therefore completes at least
+  2,485 cycles after it, and busy bits are not read around a drop.
+- A discarded window is seen at the ports only through the next CPI. In
+  ``framing`` the next ``tbi_cpi`` comes 340 cycles after the discarded
+  window, about 110 cycles before the buffer of the dropped CPI's first
+  window leaves range unit 1 by the hold times of the specification. It
+  must find a free buffer, which it would not if the discarded window had
+  kept its buffer or moved the load pointer on. That the discarded window
+  is never transformed is not seen, because unit 0 is idle then and a
+  transform of it would delay nothing.
+- ``STATUS`` is read 500 cycles after the last sample of a CPI with a late
+  window, after the latest drop (about 430 cycles by the specification).
+  The cycle in which ``CPI_DROPPED`` rises is not checked, so a read that
+  comes between a late window's ``WINDOW_LATE`` and the latest drop leaves
+  out ``CPI_DROPPED`` and ``DROPPED_CPI``.
+- ``CPI_STATE`` bits 8:4 are compared twice, as 1 window framed after the
+  first strobe that follows a discarded window and as 0 windows framed after
+  a CPI's first strobe has overrun.
 - A ``CPI_STATE`` write is placed only well inside a CPI or between CPIs.
   The bench cannot choose the ``clk`` cycle in which the port performs an
   access, so the outcomes of a write in the cycle after a ``tbi_cpi`` and in
@@ -358,7 +404,10 @@
 The sign-off command takes at most 12 runs of the bench, and the design
 configuration uses all 12. The table shows where each run is made.
 ``late_kept`` and ``late_dropped`` therefore stand outside the sign-off,
-and ``framing`` brings a kept, a dropped and a normal CPI into it.
+and ``framing`` brings into it a CPI dropped while it is framed with its
+discarded window, kept and
+dropped CPIs with a late last window, an overrun and a normal CPI after
+each drop.
 
 .. list-table::
    :header-rows: 1
diff -ruN a/tb/kippen_pcd_tb_host.svh b/tb/kippen_pcd_tb_host.svh
--- a/tb/kippen_pcd_tb_host.svh
+++ b/tb/kippen_pcd_tb_host.svh
@@ -9,7 +9,7 @@
 localparam logic [9:0] ADDR_CPI_STATE = 10'h213;
 localparam logic [9:0] ADDR_IDENT = 10'h214;
 
-localparam logic [31:0] IDENT_VALUE = 32'h4B50_0003;
+localparam logic [31:0] IDENT_VALUE = 32'h4B50_0004;
 localparam logic [15:0] WINDOW_RESET = 16'h7FFF;
 localparam logic [11:0] THRESHOLD_RESET = 12'h0C0;
 
diff -ruN a/tb/kippen_pcd_tb_runs.svh b/tb/kippen_pcd_tb_runs.svh
--- a/tb/kippen_pcd_tb_runs.svh
+++ b/tb/kippen_pcd_tb_runs.svh
@@ -799,21 +799,34 @@
 
 // Framing rule and error cases
 
-// count of the CPI that the late CPIs at the end drop early
+// count and corner-turn half of the CPI whose late window drops it while it
+// is framed
 logic [3:0] framing_early_count = 4'h0;
+logic       framing_drop_half = 1'b0;
+
+// The CPI after that drop starts 340 cycles after the discarded window's
+// last sample, when the buffer of the dropped CPI's first window is still
+// in range unit 1.
+localparam int FRAMING_NEXT_AFTER = 340;
+localparam int FRAMING_STATUS_AFTER = 500;
+localparam int FRAMING_UNIT0_FREE = 32 + 2380;
+localparam int UNIT1_HOLD = 2248;
 
 task automatic run_framing();
   logic [31:0] data;
   longint planned;
   longint first_sample;
   longint at;
+  longint done [4];
+  longint next_at;
+  longint busy_until;
   int run_cpi;
   int lead;
 
   load_case(case_name);
   if (case_cpis == 0)
     return;
-  cycle_limit = case_budget(70000);
+  cycle_limit = case_budget(120000);
   pulse_interval = 2400;
   strobe_aligned = 1'b1;
   strobe_lead = 4;
@@ -860,13 +873,40 @@
       clear_status(CPI_EARLY | CPI_DROPPED);
       reg_read(ADDR_CPI_STATE, data);
       framing_early_count = data[3:0];
+      framing_drop_half = data[12];
+
+      // The drop may come from 97 cycles after the late window's last
+      // sample on, so CPI_DROPPED is left out of this read.
       host_wait_clk(8);
-      expect_status(WINDOW_LATE, "window 2,104 cycles after the previous one");
+      reg_expect(ADDR_STATUS, {24'h0, WINDOW_LATE}, STATUS_MASK & ~32'hF80,
+                 "window 2,104 cycles after the previous one");
+      $display("[%0d] host: STATUS bits 6:0 %02h checked, window 2,104 cycles after the previous one", cycle,
+               WINDOW_LATE);
       clear_status(WINDOW_LATE);
+
+      // dropped while the third window loads
       host_wait_clk(9);
-      expect_status(WINDOW_LATE | OVERRUN, "4th pulse 2,104 cycles apart");
-      clear_status(WINDOW_LATE | OVERRUN);
+      dropped_expected = framing_early_count;
+      expect_status(CPI_EARLY | CPI_DROPPED, "CPI dropped by its second window, while the third one loads");
+      reg_read(ADDR_CPI_STATE, data);
+      if (data[FRAMING_BIT] !== 1'b0 || data[12] !== framing_drop_half || data[3:0] !== framing_early_count)
+        fail($sformatf("CPI_STATE reads %04h after the drop of a framed CPI, expected framing 0, half %0d, COUNT %0d",
+                       data[15:0], framing_drop_half, framing_early_count));
+      clear_status(CPI_EARLY | CPI_DROPPED);
+
+      // The discarded third window and the unframed 4th strobe set no flag.
       host_wait_clk(10);
+      expect_status(8'h00, "4th pulse 2,104 cycles apart, after the discarded third window");
+
+      // The next CPI finds the discarded window's buffer free.
+      host_wait_clk(11);
+      expect_status(8'h00, "tbi_cpi 340 cycles after the discarded window");
+      reg_read(ADDR_CPI_STATE, data);
+      if (data[FRAMING_BIT] !== 1'b1 || data[12] !== framing_drop_half || data[8:4] !== 5'd1
+          || data[3:0] !== 4'(framing_early_count + 1))
+        fail($sformatf("CPI_STATE reads %04h after the tbi_cpi that follows the dropped CPI, expected framing 1, half %0d, 1 window, COUNT %0d",
+                       data[15:0], framing_drop_half, 4'(framing_early_count + 1)));
+      host_wait_clk(12);
       expect_status(7'h00, "STATUS at the end");
       host_stage = 10;
     end
@@ -931,19 +971,24 @@
         planned += pulse_interval;
       end
 
-      // Windows 2,104 cycles apart: the second waits for range unit 0, and
-      // the fourth strobe finds all three work buffers taken, because a
-      // buffer is held for at least 2,048 + 2,304 + 2,176 cycles.
+      // Windows 2,104 cycles apart: the second would start 276 cycles late,
+      // so it drops its CPI while the third is loading, and the third is
+      // discarded. The fourth strobe comes after the third window.
       planned += 7000;
       for (int p = 0; p < 4; p++) begin
         strobe_at(planned, p == 0, 2'd0, p < 3 ? 256 * (case_pulse_first[0] + p) : -1, -1);
+        done[p] = next_grid(planned + 1) + 255 * sample_spacing;
         if (p == 0) begin
           idle(20);
           clk_stage = 7;
         end
+        if (p == 2) begin
+          step_until(done[1] + FRAMING_STATUS_AFTER);
+          clk_stage = 9;
+        end
         if (p == 3) begin
           idle(20);
-          clk_stage = 9;
+          clk_stage = 10;
         end
         at = planned;
         planned = next_grid(planned + 2104 + strobe_lead) - strobe_lead;
@@ -954,9 +999,30 @@
           clk_stage = 8;
         end
       end
+
+      // A next CPI 340 cycles after the discarded window. Had the window
+      // kept its buffer or moved the load pointer on, the first strobe would
+      // find the buffer of window 1 still in unit 1 (OVERRUN).
+      next_at = aligned_strobe(done[2] + FRAMING_NEXT_AFTER, strobe_lead);
+      busy_until = done[0] + FRAMING_UNIT0_FREE + UNIT1_HOLD;
+      if (next_at + 50 > busy_until)
+        fail($sformatf("bench: tbi_cpi at cycle %0d is too close to the release of window 1 at %0d", next_at,
+                       busy_until));
+      planned_count[run_cpis] = int'(4'(framing_early_count + 1));
+      for (int p = 0; p < 16; p++) begin
+        at = aligned_strobe(next_at + pulse_interval * p, strobe_lead);
+        run_cpi = p == 15 ? expect_cpi(0, 1'b1) : -1;
+        strobe_at(at, p == 0, cpi_wave(0), 256 * (case_pulse_first[0] + p), run_cpi);
+        if (p == 0) begin
+          $display("[%0d] case CPI 0: tbi_cpi %0d cycles after the discarded window, %0d before window 1 leaves unit 1",
+                   drive_cycle, at - done[2], busy_until - at);
+          idle(20);
+          clk_stage = 11;
+        end
+      end
       idle(3000);
       wait_reports();
-      clk_stage = 10;
+      clk_stage = 12;
       clk_wait_host(10);
     end
   join
@@ -1542,42 +1608,66 @@
   join
 endtask
 
-// Late last window
+// Late windows
 
 // A window's forward transform is due 32 cycles after the window completes,
 // and starts no sooner than 2,380 cycles after the one before (the 2,378
-// cycles of unit 0 and 2 of start-up). A CPI whose last window starts more
-// than 64 cycles late is dropped.
+// cycles of unit 0 and 2 of start-up). A window that would start more than
+// 64 cycles late is not transformed and drops its CPI, and unit 0 is free
+// again 2 cycles later.
 localparam int FORWARD_DUE = 32;
 localparam int UNIT0_INTERVAL = 2380;
+localparam int DROP_HANDOVER = 2;
 localparam int LATE_KEPT_MOST = 64;
-localparam int LATE_STATUS_AT = 300;
+localparam int LATE_STATUS_AT = 500;
 
 // Lateness at which each window of the next played CPI is placed, 0 for the
 // grid
 int late_plan [16] = '{default: 0};
 
+// Unframed strobes that the next played CPI sends after its 16th
+int late_extra_pulses = 0;
+
 // Port windows before late_port_base are left out of the lateness, and
-// late_windows counts the windows strobed since.
+// late_windows counts the windows strobed since. late_cpi_base is the first
+// port window of the CPI being played.
 int late_port_base = 0;
 int late_windows = 0;
+int late_cpi_base = 0;
 
-// Measured lateness of each run CPI: its last window, and whether any of
+// Measured lateness of each run CPI: its latest window, and whether any of
 // its windows started late
 int late_last [MAX_RUN_CPIS] = '{default: -1};
 bit late_any [MAX_RUN_CPIS];
+int late_dropped_at [MAX_RUN_CPIS] = '{default: 0};
 
-// Forward-transform start of port window i, from the completions measured
-// at the ports
-function automatic longint forward_start(input int i);
+// Cycle from which unit 0 is free for the window after port window i, from
+// the completions measured at the ports
+function automatic longint unit0_free(input int i);
   longint start;
+  longint free_at;
 
-  start = port_window_done[late_port_base] + FORWARD_DUE;
-  for (int k = late_port_base + 1; k <= i; k++) begin
-    start += UNIT0_INTERVAL;
-    if (port_window_done[k] + FORWARD_DUE > start)
-      start = port_window_done[k] + FORWARD_DUE;
+  free_at = 0;
+  for (int k = late_port_base; k <= i; k++) begin
+    start = port_window_done[k] + FORWARD_DUE;
+    if (free_at > start)
+      start = free_at;
+    if (start - port_window_done[k] - FORWARD_DUE > LATE_KEPT_MOST)
+      free_at = start + DROP_HANDOVER;
+    else
+      free_at = start + UNIT0_INTERVAL;
   end
+  return free_at;
+endfunction
+
+// Forward-transform start of port window i, or the cycle at which a dropped
+// window is handed on
+function automatic longint forward_start(input int i);
+  longint start;
+
+  start = port_window_done[i] + FORWARD_DUE;
+  if (i > late_port_base && unit0_free(i - 1) > start)
+    start = unit0_free(i - 1);
   return start;
 endfunction
 
@@ -1610,8 +1700,9 @@
 // A window with a lateness in late_plan is placed instead so that it starts
 // that late, going by the measured completions of the windows before it,
 // and the strobes after it follow it. The next CPI keeps the grid of the
-// first strobe. The CPI is expected to report only if its last window is
-// measured at most 64 cycles late.
+// first strobe. The CPI is expected to report only if every window is
+// measured at most 64 cycles late. Windows after one that drops the CPI are
+// not framed, and their measured lateness is 0 because they keep the grid.
 task automatic play_late_cpi(input int c, inout longint planned, output int run_cpi);
   longint cpi_first;
   longint at;
@@ -1619,64 +1710,88 @@
   longint gap;
   int     base;
   int     late;
+  int     latest;
+  int     dropped_at;
+  string  placed;
   string  lateness;
   string  outcome;
 
   base = late_port_base + late_windows;
+  late_cpi_base = base;
   run_cpi = -1;
+  placed = "";
   for (int p = 0; p < 16; p++) begin
+    if (late_plan[p] > 0)
+      placed = {placed, $sformatf(" window %0d %0d cycles late", p + 1, late_plan[p])};
+  end
+  for (int p = 0; p < 16 + late_extra_pulses; p++) begin
     if (planned <= drive_cycle + 16)
       planned = drive_cycle + 32;
     at = aligned_strobe(planned, strobe_lead);
-    if (late_plan[p] > 0) begin
+    if (p < 16 && late_plan[p] > 0) begin
       if (base + p == late_port_base)
         fail("bench: the first window of a run cannot be placed late");
       while (port_window_done.size() < base + p)
         step();
-      first = forward_start(base + p - 1) + UNIT0_INTERVAL - FORWARD_DUE - late_plan[p] - 255 * sample_spacing;
+      first = unit0_free(base + p - 1) - FORWARD_DUE - late_plan[p] - 255 * sample_spacing;
       move_grid(first);
       at = first - strobe_lead;
     end
     if (p == 15)
       run_cpi = expect_cpi(c, 1'b1);
-    strobe_at(at, p == 0, cpi_wave(c), 256 * (case_pulse_first[c] + p), p == 15 ? run_cpi : -1);
-    late_windows++;
+    if (p < 16) begin
+      strobe_at(at, p == 0, cpi_wave(c), 256 * (case_pulse_first[c] + p), p == 15 ? run_cpi : -1);
+      late_windows++;
+    end else begin
+      while (port_open || port_armed)
+        step();
+      strobe_at(at, 1'b0, 2'd0, -1, -1);
+      late_windows++;
+      $display("[%0d] case CPI %0d: strobe %0d", drive_cycle, c, p + 1);
+    end
     if (p == 0) begin
       cpi_first = at;
       cpis_sent++;
-      $display("[%0d] case CPI %0d: tbi_cpi, wave %0d, last window placed %0d cycles late", drive_cycle, c,
-               cpi_wave(c), late_plan[15]);
+      $display("[%0d] case CPI %0d: tbi_cpi, wave %0d,%s", drive_cycle, c, cpi_wave(c),
+               placed == "" ? " every window on the grid" : placed);
     end
     planned = at + pulse_interval;
   end
-  planned = cpi_first + 16 * pulse_interval;
+  planned = cpi_first + (16 + late_extra_pulses) * pulse_interval;
 
   // measure the CPI's windows at the ports
-  while (port_window_done.size() < base + 16)
+  while (port_window_done.size() < base + 16 + late_extra_pulses)
     step();
   lateness = "";
   late_any[run_cpi] = 1'b0;
+  latest = 0;
+  dropped_at = 0;
   for (int p = 0; p < 16; p++) begin
     late = window_lateness(base + p);
     lateness = {lateness, $sformatf(" %0d", late)};
     if (late > 0)
       late_any[run_cpi] = 1'b1;
+    if (late > latest)
+      latest = late;
+    if (late > LATE_KEPT_MOST && dropped_at == 0)
+      dropped_at = p + 1;
     if (late_plan[p] > 0 && late != late_plan[p])
       fail($sformatf("bench: window %0d of run CPI %0d starts %0d cycles late, placed for %0d", p + 1, run_cpi,
                      late, late_plan[p]));
   end
   gap = port_window_done[base + 15] - port_window_done[base + 14];
-  rc_expect[run_cpi] = late <= LATE_KEPT_MOST;
-  late_last[run_cpi] = late;
-  outcome = rc_expect[run_cpi] ? "reports" : "is dropped";
-  $display("[%0d] late: run CPI %0d: last window completes %0d cycles after window 15 and starts %0d cycles late, so the CPI %s; lateness of windows 1 to 16:%s",
-           cycle, run_cpi, gap, late, outcome, lateness);
+  rc_expect[run_cpi] = dropped_at == 0;
+  late_last[run_cpi] = latest;
+  late_dropped_at[run_cpi] = dropped_at;
+  outcome = rc_expect[run_cpi] ? "reports" : $sformatf("is dropped at window %0d", dropped_at);
+  $display("[%0d] late: run CPI %0d: last window completes %0d cycles after window 15, latest window %0d cycles late, so the CPI %s; lateness of windows 1 to 16:%s",
+           cycle, run_cpi, gap, latest, outcome, lateness);
 endtask
 
-// Read STATUS once run CPI r's last window is past its latest start, and
+// Read STATUS once run CPI r is past the latest drop of its last window, and
 // check WINDOW_LATE, CPI_DROPPED and DROPPED_CPI against the measured
-// lateness.
-task automatic late_status_check(input int r);
+// lateness, with the flags in also set as well.
+task automatic late_status_check(input int r, input logic [7:0] also);
   logic [7:0] flags;
 
   while (run_cpis <= r || late_last[r] < 0 || rc_last_sample[r] < 0)
@@ -1685,12 +1800,14 @@
     @(posedge reg_clk);
   if (rc_count[r] < 0)
     fail($sformatf("bench: run CPI %0d has no planned count", r));
-  flags = late_any[r] ? WINDOW_LATE : 8'h00;
+  flags = also | (late_any[r] ? WINDOW_LATE : 8'h00);
   if (!rc_expect[r]) begin
     flags |= CPI_DROPPED;
     dropped_expected = 4'(rc_count[r]);
   end
-  expect_status(flags, $sformatf("run CPI %0d (count %0d), last window %0d cycles late", r, rc_count[r],
+  if (late_dropped_at[r] > 0 && late_dropped_at[r] < 16)
+    flags |= CPI_EARLY;
+  expect_status(flags, $sformatf("run CPI %0d (count %0d), latest window %0d cycles late", r, rc_count[r],
                                  late_last[r]));
 endtask
 
@@ -1714,7 +1831,7 @@
 
 // A last window 64 cycles late after one short gap, a normal CPI, and a
 // last window 64 cycles late after a chain of late windows. The chain starts
-// with window 9 100 cycles late, whose lateness carries to window 13, and
+// with window 9 64 cycles late, whose lateness carries to window 12, and
 // ends with windows 15 and 16 30 and 64 cycles late.
 task automatic run_late_kept();
   longint planned;
@@ -1739,10 +1856,10 @@
     end
 
     begin
-      late_status_check(0);
+      late_status_check(0, 8'h00);
       clear_status(WINDOW_LATE);
-      late_status_check(1);
-      late_status_check(2);
+      late_status_check(1, 8'h00);
+      late_status_check(2, 8'h00);
       clear_status(WINDOW_LATE);
       expect_status(8'h00, "STATUS after writing 1 to WINDOW_LATE");
     end
@@ -1757,7 +1874,7 @@
         if (k != 1)
           late_plan[15] = LATE_KEPT_MOST;
         if (k == 2) begin
-          late_plan[8] = 100;
+          late_plan[8] = LATE_KEPT_MOST;
           late_plan[14] = 30;
         end
         play_late_cpi(k == 0 ? 0 : 1, planned, run_cpi);
@@ -1773,23 +1890,30 @@
   expect_status(8'h00, "STATUS at the end");
 endtask
 
-// Two dropped CPIs, each followed by a normal one. The first last window
+// Three dropped CPIs, each followed by a normal one. The first last window
 // starts 65 cycles late after one short gap, the second after windows 15
 // and 16 30 and 65 cycles late. Between them the run resets the register
 // port alone and checks that DROPPED_CPI is read-only and CPI_DROPPED is
-// cleared only by writing 1. A compute reset at the end clears both.
+// cleared only by writing 1. The third CPI is dropped by its 9th window,
+// 65 cycles late, and sends a 17th strobe. A compute reset at the end
+// clears both fields.
+localparam int LATE_EARLY_WINDOW = 9;
+
 task automatic run_late_dropped();
+  logic [31:0] data;
   longint planned;
+  longint done;
   int     run_cpi;
+  logic   half;
 
   load_case(case_name);
   if (case_cpis == 0)
     return;
   if (case_cpis < 2)
     fail($sformatf("case %s: late_dropped needs at least 2 CPIs", case_name));
-  cycle_limit = case_budget(2 * 45000);
+  cycle_limit = case_budget(4 * 45000);
   pulse_interval = 2400;
-  for (int r = 0; r < 4; r++)
+  for (int r = 0; r < 6; r++)
     planned_count[r] = (int'(LATE_FIRST_COUNT) + r) % 16;
   start_stream(8);
 
@@ -1802,7 +1926,7 @@
     end
 
     begin
-      late_status_check(0);
+      late_status_check(0, 8'h00);
 
       // a register-port reset alone keeps both fields
       host_acquire();
@@ -1821,14 +1945,53 @@
       clear_status(CPI_DROPPED);
       expect_status(8'h00, "STATUS after writing 1 to CPI_DROPPED");
 
-      late_status_check(1);
-      late_status_check(2);
+      late_status_check(1, 8'h00);
+      late_status_check(2, 8'h00);
       clear_status(8'hFF);
       expect_status(8'h00, "STATUS after writing 1 to every flag");
-      late_status_check(3);
-      host_stage = 1;
+      late_status_check(3, 8'h00);
 
+      // CPI 4 while it is framed
+      while (cpis_sent < 5)
+        @(posedge reg_clk);
+      reg_read(ADDR_CPI_STATE, data);
+      half = data[12];
+      if (data[FRAMING_BIT] !== 1'b1 || data[3:0] !== 4'(planned_count[4]))
+        fail($sformatf("CPI_STATE reads %04h while run CPI 4 is framed, expected framing 1, COUNT %0d",
+                       data[15:0], planned_count[4]));
+
+      // dropped at once by its late 9th window, so framing has ended
+      while (port_window_done.size() < late_cpi_base + LATE_EARLY_WINDOW)
+        @(posedge reg_clk);
+      done = port_window_done[late_cpi_base + LATE_EARLY_WINDOW - 1];
+      while (cycle < done + LATE_STATUS_AT)
+        @(posedge reg_clk);
+      dropped_expected = 4'(planned_count[4]);
+      expect_status(WINDOW_LATE | CPI_EARLY | CPI_DROPPED,
+                    $sformatf("run CPI 4 after its window %0d, 65 cycles late", LATE_EARLY_WINDOW));
+      reg_read(ADDR_CPI_STATE, data);
+      if (data[FRAMING_BIT] !== 1'b0 || data[12] !== half || data[3:0] !== 4'(planned_count[4]))
+        fail($sformatf("CPI_STATE reads %04h after run CPI 4 was dropped, expected framing 0, half %0d, COUNT %0d",
+                       data[15:0], half, planned_count[4]));
+      clear_status(WINDOW_LATE | CPI_EARLY | CPI_DROPPED);
+
+      // its later strobes, the 17th included, set no flag
       host_wait_clk(1);
+      expect_status(8'h00, "run CPI 4 after its 17th strobe");
+
+      // the next tbi_cpi starts a CPI in the same half, no second CPI_EARLY
+      while (cpis_sent < 6)
+        @(posedge reg_clk);
+      repeat (4) @(posedge reg_clk);
+      expect_status(8'h00, "tbi_cpi of run CPI 5 after the drop of run CPI 4");
+      reg_read(ADDR_CPI_STATE, data);
+      if (data[FRAMING_BIT] !== 1'b1 || data[12] !== half || data[3:0] !== 4'(planned_count[5]))
+        fail($sformatf("CPI_STATE reads %04h after the tbi_cpi of run CPI 5, expected framing 1, half %0d, COUNT %0d",
+                       data[15:0], half, planned_count[5]));
+      late_status_check(5, 8'h00);
+      host_stage = 1;
+
+      host_wait_clk(2);
       late_compute_reset();
       host_stage = 2;
     end
@@ -1836,23 +1999,33 @@
     begin
       late_start();
       planned = drive_cycle + 64;
-      for (int k = 0; k < 4; k++) begin
+      for (int k = 0; k < 6; k++) begin
         while (k < case_cpis && jobs_done <= k)
           step();
         late_plan = '{default: 0};
+        late_extra_pulses = 0;
         if (k == 0 || k == 2)
           late_plan[15] = LATE_KEPT_MOST + 1;
         if (k == 2)
           late_plan[14] = 30;
+        if (k == 4) begin
+          late_plan[LATE_EARLY_WINDOW - 1] = LATE_KEPT_MOST + 1;
+          late_extra_pulses = 1;
+        end
         play_late_cpi(k == 0 ? 0 : 1, planned, run_cpi);
+        if (k == 4) begin
+          idle(100);
+          clk_stage = 1;
+        end
       end
+      late_extra_pulses = 0;
       wait_reports();
-      clk_stage = 1;
+      clk_stage = 2;
       clk_wait_host(2);
     end
   join
 
-  for (int r = 0; r < 4; r++) begin
+  for (int r = 0; r < 6; r++) begin
     if (rc_expect[r] != (r % 2 == 1))
       fail($sformatf("late_dropped: run CPI %0d %s", r, rc_expect[r] ? "was kept" : "was dropped"));
     else if (rc_expect[r] && rc_matched[r] != cpi_reports(rc_case[r]))
@@ -1860,20 +2033,29 @@
   end
 endtask
 
-// Framing ends with case CPI 0 played three more times on its committed
-// set: with the last window 64 cycles late, 65 cycles late and on the grid.
-// The first tbi_cpi follows a CPI of 3 windows, which it drops early.
+// Framing ends with case CPI 0 played five more times on its committed
+// set: with the last window 64 cycles late, 65 cycles late, on the grid and
+// 300 cycles late, then, after a CPI whose first strobe overruns, on the
+// grid.
 localparam logic [3:0] FRAMING_LATE_COUNT = 4'h5;
+localparam int FRAMING_DROP_LATE = 300;
+localparam int FRAMING_OVERRUN_AFTER = 40;
 
 task automatic framing_late_cpis();
+  logic [31:0] data;
   longint planned;
+  longint last_done;
+  longint free_at;
+  longint at;
   int     run_cpi;
   int     first_run;
+  int     overrun_cpis;
 
   first_run = run_cpis;
-  for (int k = 0; k < 3; k++)
-    planned_count[first_run + k] = (int'(FRAMING_LATE_COUNT) + k) % 16;
-  cycle_limit = cycle + 4 * 45000;
+  for (int k = 0; k < 5; k++)
+    planned_count[first_run + k] = (int'(FRAMING_LATE_COUNT) + k + (k == 4 ? 1 : 0)) % 16;
+  cycle_limit = cycle + 7 * 45000;
+  overrun_cpis = -1;
 
   fork
     begin
@@ -1882,26 +2064,73 @@
       while (cpis_sent == 0)
         @(posedge reg_clk);
       repeat (4) @(posedge reg_clk);
-      dropped_expected = framing_early_count;
-      expect_status(CPI_EARLY | CPI_DROPPED, "tbi_cpi after a CPI of 3 windows");
-      clear_status(CPI_EARLY | CPI_DROPPED);
-      late_status_check(first_run);
+
+      // a new CPI in the other half, after the CPI that followed the drop
+      expect_status(8'h00, "tbi_cpi after the CPI that followed the drop");
+      reg_read(ADDR_CPI_STATE, data);
+      if (data[FRAMING_BIT] !== 1'b1 || data[12] !== !framing_drop_half || data[3:0] !== FRAMING_LATE_COUNT)
+        fail($sformatf("CPI_STATE reads %04h after the tbi_cpi that follows the normal CPI, expected framing 1, half %0d, COUNT %0d",
+                       data[15:0], !framing_drop_half, FRAMING_LATE_COUNT));
+
+      late_status_check(first_run, 8'h00);
       clear_status(WINDOW_LATE);
-      late_status_check(first_run + 1);
+      late_status_check(first_run + 1, 8'h00);
       clear_status(WINDOW_LATE | CPI_DROPPED);
-      late_status_check(first_run + 2);
+      late_status_check(first_run + 2, 8'h00);
+
+      // The strobe after the 300-cycle drop finds no free buffer, so that
+      // CPI starts with no window framed.
+      late_status_check(first_run + 3, OVERRUN);
+      reg_read(ADDR_CPI_STATE, data);
+      if (data[FRAMING_BIT] !== 1'b1 || data[8:4] !== 5'd0 || data[3:0] !== 4'(rc_count[first_run + 3] + 1))
+        fail($sformatf("CPI_STATE reads %04h after the overrun, expected framing 1, 0 windows, COUNT %0d",
+                       data[15:0], 4'(rc_count[first_run + 3] + 1)));
+      clear_status(8'hFF);
+
+      // the next tbi_cpi drops the CPI that lost its first pulse
+      while (overrun_cpis < 0 || cpis_sent <= overrun_cpis + 1)
+        @(posedge reg_clk);
+      repeat (4) @(posedge reg_clk);
+      dropped_expected = 4'(rc_count[first_run + 3] + 1);
+      expect_status(CPI_EARLY | CPI_DROPPED, "tbi_cpi after a CPI that lost its first pulse");
+      clear_status(CPI_EARLY | CPI_DROPPED);
+      late_status_check(first_run + 4, 8'h00);
     end
 
     begin
       clk_wait_host(11);
       late_start();
       planned = drive_cycle + 64;
-      for (int k = 0; k < 3; k++) begin
+      for (int k = 0; k < 4; k++) begin
         late_plan = '{default: 0};
         if (k < 2)
           late_plan[15] = LATE_KEPT_MOST + k;
+        if (k == 3)
+          late_plan[15] = FRAMING_DROP_LATE;
         play_late_cpi(0, planned, run_cpi);
       end
+
+      // The buffer of the dropped CPI's 14th window is free only after unit 0
+      // and unit 1 have held it, about 180 cycles after the last sample.
+      last_done = port_window_done[late_port_base + late_windows - 1];
+      free_at = forward_start(late_port_base + late_windows - 3) + UNIT0_INTERVAL - 2 + UNIT1_HOLD;
+      at = last_done + FRAMING_OVERRUN_AFTER;
+      if (at + 100 > free_at)
+        fail($sformatf("bench: strobe at cycle %0d is too close to the buffer's release at %0d", at, free_at));
+      for (int p = 0; p < 3; p++) begin
+        strobe_at(at, p == 0, cpi_wave(0), -1, -1);
+        if (p == 0) begin
+          $display("[%0d] CPI after the drop: tbi_cpi %0d cycles after the last sample, %0d before the buffer is free",
+                   drive_cycle, at - last_done, free_at - at);
+          overrun_cpis = cpis_sent;
+          cpis_sent++;
+        end
+        at = aligned_strobe(at + pulse_interval, strobe_lead);
+      end
+      planned = at;
+      late_start();
+      late_plan = '{default: 0};
+      play_late_cpi(0, planned, run_cpi);
       wait_reports();
     end
   join

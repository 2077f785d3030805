// Workload activity dump

module kp_activity_top;
  timeunit 1ns;
  timeprecision 1ps;

  kippen_pcd_tb bench ();

  // Dump the block for the whole run. Verilator writes the whole hierarchy
  // whatever the scope, so the estimate picks the block by its scope.
  initial begin
    string activity_file;
    if (!$value$plusargs("activity_file=%s", activity_file))
      activity_file = "activity.saif";
    $display("kp_activity_top: dumping bench.dut to %s", activity_file);
    $dumpfile(activity_file);
    $dumpvars(0, bench.dut);
  end
endmodule

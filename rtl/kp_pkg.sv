// Kippen-PCD package

package kp_pkg;

  // sizing
  parameter int RANGE_UNITS = 2;
  parameter int WORK_BUFFERS = 3;
  parameter int CPI_PULSES = 16;

  // client read latencies
  parameter int WORK_RD_LATENCY = 3;
  parameter int CT_RD_LATENCY = 3;

  // post-CPI timeline, in cycles from the CPI's last sample at the port
  parameter int T_FWD_START = 32;
  parameter int T_DOPPLER = 4736;
  parameter int T_CFAR = 8896;
  parameter int CFAR_REPORT_DELAY = 22;

  // A CPI whose last window would start its forward transform more than
  // LAST_LATE_LIMIT cycles late is dropped. The next CPI's first window
  // cannot start before NEXT_CPI_START.
  parameter int LAST_LATE_LIMIT = 64;
  parameter int NEXT_CPI_START = 2048;

  // wave select
  parameter logic [1:0] WAVE_A = 2'd0;
  parameter logic [1:0] WAVE_B = 2'd1;
  parameter logic [1:0] WAVE_PAIR = 2'd2;
  parameter logic [1:0] WAVE_RESERVED = 2'd3;

  // STATUS bits
  parameter int ST_STROBE_IGNORED = 0;
  parameter int ST_OVERRUN = 1;
  parameter int ST_PULSE_EXTRA = 2;
  parameter int ST_CPI_EARLY = 3;
  parameter int ST_WAVE_RESERVED = 4;
  parameter int ST_WINDOW_LATE = 5;
  parameter int ST_REPLICA_CLASH = 6;
  parameter int ST_CPI_DROPPED = 7;

endpackage

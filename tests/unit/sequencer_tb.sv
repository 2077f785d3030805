// Sequencer and loader testbench

`timescale 1ns / 1ps

module sequencer_tb;

  import kp_pkg::*;

  localparam int RTU_CYCLES = 2112;
  localparam int MULT_CYCLES = 264;
  localparam int CT_CYCLES = 144;
  localparam int PASS_CYCLES = 2080;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        tbi_pulse = 1'b0;
  logic        tbi_cpi = 1'b0;
  logic [1:0]  tbi_wave = '0;
  logic        tb_pulse;
  logic        tb_cpi;
  logic [1:0]  tb_wave;
  logic        smp_valid = 1'b0;
  logic [15:0] smp_i = '0;
  logic [15:0] smp_q = '0;

  logic        frame;
  logic        window_open;
  logic        window_done;
  logic        load_wr_en;
  logic [7:0]  load_wr_addr;
  logic [31:0] load_wr_data;
  logic [2:0]  role_load;
  logic [2:0]  role_unit0;
  logic [2:0]  role_unit1;
  logic        rtu0_start;
  logic        rtu0_inverse;
  logic        rtu0_multiply;
  logic        rtu0_use_b;
  logic        rtu0_busy;
  logic        rtu0_done;
  logic        rtu1_start;
  logic        rtu1_busy;
  logic        rtu1_done;
  logic        ct_start;
  logic [3:0]  ct_position;
  logic        ct_pair_add;
  logic        ct_half;
  logic        ct_busy;
  logic        ct_done;
  logic        doppler_start;
  logic        cfar_start;
  logic        post_half;
  logic        post_pair;
  logic [255:0] post_window;
  logic [11:0] post_threshold;
  logic [3:0]  post_cpi;
  logic        cpi_load;
  logic        cpi_half;
  logic [1:0]  cpi_wave;
  logic [3:0]  cpi_count;
  logic [5:0]  status_set;
  logic [13:0] cpi_state;

  int cycle = 0;
  int errors = 0;
  logic [5:0] flags = '0;
  int window_end [$];
  int fwd_starts [$];
  int doppler_starts [$];
  int cfar_starts [$];
  int cpi_loads [$];
  int mult_selects [$];
  int ct_tags [$];

  kp_timing_bus u_timing_bus (
    .clk       (clk),
    .tbi_pulse (tbi_pulse),
    .tbi_cpi   (tbi_cpi),
    .tbi_wave  (tbi_wave),
    .tbo_pulse (tb_pulse),
    .tbo_cpi   (tb_cpi),
    .tbo_wave  (tb_wave)
  );

  kp_sample_loader u_loader (
    .clk         (clk),
    .rst_n       (rst_n),
    .smp_valid   (smp_valid),
    .smp_i       (smp_i),
    .smp_q       (smp_q),
    .frame       (frame),
    .window_open (window_open),
    .window_done (window_done),
    .wr_en       (load_wr_en),
    .wr_addr     (load_wr_addr),
    .wr_data     (load_wr_data)
  );

  kp_sequencer u_sequencer (
    .set0_window    ({16{16'h1111}}),
    .set1_window    ({16{16'h2222}}),
    .set0_threshold (12'h111),
    .set1_threshold (12'h222),
    .set0_wave      (2'd2),
    .set1_wave      (2'd0),
    .set0_cpi       (4'd5),
    .set1_cpi       (4'd6),
    .*
  );

  // model each unit by its fixed duration: busy from the cycle after start,
  // done in its last busy cycle
  int rtu0_left = 0;
  int rtu1_left = 0;
  int ct_left = 0;

  assign rtu0_busy = rtu0_left > 0;
  assign rtu0_done = rtu0_left == 1;
  assign rtu1_busy = rtu1_left > 0;
  assign rtu1_done = rtu1_left == 1;
  assign ct_busy = ct_left > 0;
  assign ct_done = ct_left == 1;

  always @(posedge clk) begin
    if ((rtu0_start && rtu0_busy) || (rtu1_start && rtu1_busy) || (ct_start && ct_busy)) begin
      $error("cycle %0d: a unit started while busy", cycle);
      errors++;
    end
    rtu0_left <= rtu0_start ? (rtu0_multiply ? MULT_CYCLES : RTU_CYCLES) : (rtu0_left > 0 ? rtu0_left - 1 : 0);
    rtu1_left <= rtu1_start ? RTU_CYCLES : (rtu1_left > 0 ? rtu1_left - 1 : 0);
    ct_left <= ct_start ? CT_CYCLES : (ct_left > 0 ? ct_left - 1 : 0);
  end

  always #4.255 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // record what the sequencer does, by port-level cycle
  always @(negedge clk) begin
    flags = flags | status_set;
    if (status_set != 0) begin
      $display("sequencer: cycle %0d, status set %06b", cycle, status_set);
    end
    if (RANGE_UNITS > 1 && rtu0_start && rtu0_inverse) begin
      $error("cycle %0d: inverse transform started on unit 0 with two units", cycle);
      errors++;
    end
    if (rtu0_start && !rtu0_inverse && !rtu0_multiply) begin
      fwd_starts.push_back(cycle);
    end
    if (doppler_start) begin
      doppler_starts.push_back(cycle);
      if (post_half != 1'b0 || !post_pair || post_window[15:0] != 16'h1111 || post_threshold != 12'h111 || post_cpi != 4'd5) begin
        $error("Doppler start with the parameter set of the wrong half");
        errors++;
      end
    end
    if (cfar_start) begin
      cfar_starts.push_back(cycle);
    end
    if (cpi_load) begin
      cpi_loads.push_back({cpi_half, cpi_wave, cpi_count});
    end
    if (rtu0_start && rtu0_multiply) begin
      mult_selects.push_back(int'(rtu0_use_b));
    end
    if (ct_start) begin
      ct_tags.push_back({ct_half, ct_pair_add, ct_position});
    end
    if ((role_load & role_unit0) != 0 || (role_load & role_unit1) != 0 || (role_unit0 & role_unit1) != 0) begin
      $error("cycle %0d: a buffer has two roles", cycle);
      errors++;
    end
  end

  task automatic wait_cycle(input int target);
    while (cycle < target) begin
      @(negedge clk);
    end
  endtask

  task automatic strobe(input int at, input logic cpi, input logic [1:0] wave);
    wait_cycle(at);
    tbi_pulse = 1'b1;
    tbi_cpi = cpi;
    tbi_wave = wave;
    @(negedge clk);
    tbi_pulse = 1'b0;
    tbi_cpi = 1'b0;
  endtask

  // send a pulse strobe and 256 samples every 8 cycles from 8 cycles later
  task automatic pulse(input int at, input logic cpi, input logic [1:0] wave);
    strobe(at, cpi, wave);
    for (int n = 0; n < 256; n++) begin
      wait_cycle(at + 8 + 8 * n);
      smp_valid = 1'b1;
      if (n == 255) begin
        window_end.push_back(cycle);
      end
      @(negedge clk);
      smp_valid = 1'b0;
    end
  endtask

  task automatic expect_flags(input string step, input logic [5:0] expected);
    if (flags != expected) begin
      $error("%s: status set %06b, expected %06b", step, flags, expected);
      errors++;
    end
    flags = '0;
  endtask

  task automatic expect_count(input string step, input int seen, input int expected);
    if (seen != expected) begin
      $error("%s: %0d, expected %0d", step, seen, expected);
      errors++;
    end
  endtask

  initial begin
    int start;
    int last;

    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    $display("sequencer: pulse before the first CPI");
    pulse(20, 1'b0, WAVE_A);
    wait_cycle(2200);
    expect_count("windows framed before any CPI", fwd_starts.size(), 0);
    expect_flags("pulse before the first CPI", 6'b000000);
    window_end.delete();

    $display("sequencer: pair CPI of 16 pulses, a strobe inside a window");
    start = 3000;
    for (int n = 0; n < 16; n++) begin
      if (n == 3) begin
        fork
          pulse(start + 2400 * n, 1'b0, WAVE_A);
          strobe(start + 2400 * n + 500, 1'b1, WAVE_B);
        join
      end else begin
        pulse(start + 2400 * n, n == 0, WAVE_PAIR);
      end
    end
    last = window_end[15];
    wait_cycle(last + T_CFAR + 10);
    expect_flags("pair CPI", 6'b000001);
    for (int n = 0; n < 16; n++) begin
      expect_count($sformatf("pulse %0d forward start", n), fwd_starts[n] - window_end[n], T_FWD_START);
      expect_count($sformatf("pulse %0d replica", n), mult_selects[n], n % 2);
      expect_count($sformatf("pulse %0d corner-turn tag", n), ct_tags[n], {1'b0, 1'(n % 2), 4'(n / 2)});
    end
    expect_count("Doppler start", doppler_starts[0] - last, T_DOPPLER);
    expect_count("CFAR start", cfar_starts[0] - last, T_CFAR);
    expect_count("CPI loads", cpi_loads.size(), 1);
    expect_count("CPI load 0", cpi_loads[0], {1'b0, WAVE_PAIR, 4'd0});
    expect_count("CPI_STATE", int'(cpi_state), 14'h1100);

    $display("sequencer: 17th pulse");
    pulse(last + 8000, 1'b0, WAVE_A);
    wait_cycle(last + 10300);
    expect_flags("17th pulse", 6'b000100);
    expect_count("forward starts", fwd_starts.size(), 16);

    $display("sequencer: reserved wave, then an early CPI");
    start = last + 11000;
    pulse(start, 1'b1, WAVE_RESERVED);
    pulse(start + 2400, 1'b0, WAVE_A);
    expect_flags("reserved wave", 6'b010000);
    expect_count("CPI loads after the reserved wave", cpi_loads.size(), 1);
    for (int n = 0; n < 3; n++) begin
      pulse(start + 4800 + 2400 * n, n == 0, WAVE_B);
    end
    expect_flags("three pulses of a B CPI", 6'b000000);

    $display("sequencer: early CPI with late windows and an overrun");
    start = start + 4800 + 7200;
    for (int n = 0; n < 4; n++) begin
      pulse(start + 2070 * n, n == 0, WAVE_A);
    end
    wait_cycle(start + 20000);
    expect_flags("early CPI", 6'b101010);
    expect_count("CPI loads", cpi_loads.size(), 3);
    expect_count("CPI load 1", cpi_loads[1], {1'b1, WAVE_B, 4'd1});
    expect_count("CPI load 2", cpi_loads[2], {1'b1, WAVE_A, 4'd2});
    expect_count("forward starts", fwd_starts.size(), 16 + 3 + 3);
    expect_count("CPI_STATE", int'(cpi_state), 14'h3032);
    expect_count("Doppler starts", doppler_starts.size(), 1);

    if (errors != 0) begin
      $fatal(1, "sequencer: FAIL with %0d errors", errors);
    end
    $display("sequencer: PASS");
    $finish;
  end

endmodule

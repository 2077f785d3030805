// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam realtime SHIFT_HALF = 20ns;
  localparam int MAX_PATTERN = 4096;
  localparam int HEADER_LENGTH = 64;

  logic        clk = 1'b0;
  logic        rst_n;
  logic        smp_valid;
  logic [15:0] smp_i;
  logic [15:0] smp_q;
  logic        rpt_valid;
  logic [31:0] rpt_data;
  logic        tbi_pulse;
  logic        tbi_cpi;
  logic [1:0]  tbi_wave;
  logic        tbo_pulse;
  logic        tbo_cpi;
  logic [1:0]  tbo_wave;
  logic        reg_clk = 1'b0;
  logic        reg_rst_n;
  logic        reg_req;
  logic        reg_we;
  logic [9:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        test_mode;
  logic        scan_en;
  logic [8:0]  scan_in;
  logic [8:0]  scan_out;

  kippen_pcd dut (.*);

  // Chains, ports, clocks and flip-flops from the scan chain description
  `include "scan_chains.svh"

  // Both clocks run in phase at the shift period, so one loop can drive and
  // sample every chain. They stop low for the clock check at the end.
  bit clocks_running = 1'b1;
  always #(SHIFT_HALF) begin
    if (clocks_running) begin
      clk = ~clk;
      reg_clk = ~reg_clk;
    end
  end

  int pattern_length = 1024;
  logic pattern [CHAINS][MAX_PATTERN];
  logic captured [CHAINS][2 * MAX_PATTERN];
  int failures = 0;
  int flop_errors [CHAINS];
  int clock_errors [CHAINS];
  int reported = 0;

  // step a 32-bit xorshift generator
  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value = state;
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  // build a walking one, a walking zero, then random bits for each chain
  task automatic build_patterns(input int seed);
    logic [31:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9E37_79B9 ^ (32'(seed) * 32'd2654435761) ^ (32'(CHAIN_NUMBER[chain] + 1) << 20);
      for (int bit_index = 0; bit_index < pattern_length; bit_index++) begin
        if (bit_index < HEADER_LENGTH / 2) begin
          pattern[chain][bit_index] = (bit_index % 8) == ((bit_index / 8 + chain) % 8);
        end else if (bit_index < HEADER_LENGTH) begin
          pattern[chain][bit_index] = (bit_index % 8) != ((bit_index / 8 + chain) % 8);
        end else begin
          state = next_random(state);
          pattern[chain][bit_index] = state[7];
        end
      end
    end
  endtask

  // find the first delay at which the whole pattern comes out intact
  function automatic int measure_length(input int chain, input int cycles);
    for (int delay = 1; delay + pattern_length <= cycles; delay++) begin
      bit intact = 1'b1;
      for (int bit_index = 0; bit_index < pattern_length && intact; bit_index++) begin
        if (captured[chain][bit_index + delay] !== pattern[chain][bit_index]) begin
          intact = 1'b0;
        end
      end
      if (intact) begin
        return delay;
      end
    end
    return -1;
  endfunction

  // count the bits that differ at the described length
  function automatic int count_errors(input int chain, input int delay, output int first);
    int errors = 0;
    first = -1;
    for (int bit_index = 0; bit_index < pattern_length; bit_index++) begin
      if (captured[chain][bit_index + delay] !== pattern[chain][bit_index]) begin
        if (first < 0) begin
          first = bit_index;
        end
        errors++;
      end
    end
    return errors;
  endfunction

  // name a flip-flop on a chain, for the first few mismatches
  function automatic void report_flop(input int flop, input string what);
    if (reported < 10) begin
      $display("scan: chain %0d position %0d %s %s", CHAIN_NUMBER[FLOP_CHAIN[flop]],
               FLOP_POSITION[flop], FLOP_NAME[flop], what);
    end
    reported++;
  endfunction

  // Compare every described flip-flop with the bit that it must hold now.
  // Before the drive of a cycle, the flip-flop at position p holds the bit
  // driven p cycles earlier.
  task automatic check_flops(input int cycle);
    int source;
    for (int flop = 0; flop < FLOPS; flop++) begin
      source = cycle - FLOP_POSITION[flop];
      if (source >= 0 && source < pattern_length
          && flop_state[flop] !== pattern[FLOP_CHAIN[flop]][source]) begin
        flop_errors[FLOP_CHAIN[flop]]++;
        report_flop(flop, $sformatf("holds %b at cycle %0d, expected %b",
                                    flop_state[flop], cycle, pattern[FLOP_CHAIN[flop]][source]));
      end
    end
  endtask

  // Pulse one clock alone. The chains on it must shift by one place and
  // every other chain must hold.
  task automatic step_clock(input int clock);
    logic held [FLOPS];
    logic driven [CHAINS];
    for (int flop = 0; flop < FLOPS; flop++) begin
      held[flop] = flop_state[flop];
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      driven[chain] = $urandom_range(1);
      scan_in[CHAIN_IN[chain]] = driven[chain];
    end
    #(SHIFT_HALF);
    if (clock == 0) clk = 1'b1; else reg_clk = 1'b1;
    #(SHIFT_HALF);
    if (clock == 0) clk = 1'b0; else reg_clk = 1'b0;
    #(SHIFT_HALF);
    for (int flop = 0; flop < FLOPS; flop++) begin
      int chain = FLOP_CHAIN[flop];
      logic expected_bit;
      if (CHAIN_CLOCK[chain] != clock) begin
        expected_bit = held[flop];
      end else if (FLOP_POSITION[flop] == 1) begin
        expected_bit = driven[chain];
      end else begin
        expected_bit = held[flop - 1];
      end
      if (flop_state[flop] !== expected_bit) begin
        clock_errors[chain]++;
        report_flop(flop, $sformatf("holds %b after a pulse of %s alone, expected %b",
                                    flop_state[flop], clock == 0 ? "clk" : "reg_clk", expected_bit));
      end
    end
  endtask

  initial begin
    int seed;
    int longest;
    int cycles;
    int measured;
    int first_error;
    int errors;
    string clock_name;

    $timeformat(-9, 0, " ns", 8);
    seed = 1;
    longest = 0;

    // size the pattern from the described lengths
    void'($value$plusargs("pattern_length=%d", pattern_length));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      flop_errors[chain] = 0;
      clock_errors[chain] = 0;
      if (CHAIN_LENGTH[chain] > longest) begin
        longest = CHAIN_LENGTH[chain];
      end
      if (!CHAIN_RISE[chain]) begin
        $display("scan: chain %0d is described on the falling edge, which this testbench does not shift",
                 CHAIN_NUMBER[chain]);
        failures++;
      end
    end
    if (pattern_length > MAX_PATTERN || pattern_length <= longest) begin
      $display("scan: a pattern of %0d bits cannot fill a chain of %0d (limit %0d)",
               pattern_length, longest, MAX_PATTERN);
      failures++;
      pattern_length = longest < MAX_PATTERN ? longest + 1 : MAX_PATTERN;
    end
    cycles = 2 * pattern_length;
    build_patterns(seed);

    // hold the design in shift mode
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    smp_valid = 1'b0;
    smp_i = '0;
    smp_q = '0;
    tbi_pulse = 1'b0;
    tbi_cpi = 1'b0;
    tbi_wave = 2'd0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    $display("scan: shift mode, %0d chains, %0d flip-flops, %0d-bit pattern, %0d cycles of %0t, seed %0d",
             CHAINS, FLOPS, pattern_length, cycles, 2 * SHIFT_HALF, seed);

    // pulse the resets, then shift with both released
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    @(negedge clk);

    // sample every scan output and flip-flop, then drive the next input bit
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      check_flops(cycle);
      for (int chain = 0; chain < CHAINS; chain++) begin
        captured[chain][cycle] = scan_out[CHAIN_OUT[chain]];
        scan_in[CHAIN_IN[chain]] = cycle < pattern_length ? pattern[chain][cycle] : 1'b0;
      end
      if (cycle % 256 == 255) begin
        $display("scan: %t, %0d of %0d cycles shifted", $realtime, cycle + 1, cycles);
      end
    end

    // stop both clocks low, then pulse each alone twice
    clocks_running = 1'b0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[CHAIN_IN[chain]] = 1'b0;
    end
    for (int step = 0; step < 4; step++) begin
      step_clock(step % 2);
    end
    $display("scan: %t, clk and reg_clk pulsed alone twice each", $realtime);

    // judge each chain by its length, its flip-flops and its clock
    for (int chain = 0; chain < CHAINS; chain++) begin
      clock_name = CHAIN_CLOCK[chain] == 0 ? "clk    " : "reg_clk";
      measured = measure_length(chain, cycles);
      if (measured == CHAIN_LENGTH[chain] && measured > 0 && flop_errors[chain] == 0
          && clock_errors[chain] == 0) begin
        $display("scan: chain %0d on %s %0d flip-flops, described %0d, every flip-flop in place, PASS",
                 CHAIN_NUMBER[chain], clock_name, measured, CHAIN_LENGTH[chain]);
      end else begin
        failures++;
        if (measured < 0) begin
          errors = count_errors(chain, CHAIN_LENGTH[chain], first_error);
          $display("scan: chain %0d on %s pattern never came out intact, %0d of %0d bits wrong at the described length %0d (first at bit %0d), %0d flip-flop and %0d clock mismatches, FAIL",
                   CHAIN_NUMBER[chain], clock_name, errors, pattern_length, CHAIN_LENGTH[chain],
                   first_error, flop_errors[chain], clock_errors[chain]);
        end else begin
          $display("scan: chain %0d on %s %0d flip-flops, described %0d, %0d flip-flop and %0d clock mismatches, FAIL",
                   CHAIN_NUMBER[chain], clock_name, measured, CHAIN_LENGTH[chain],
                   flop_errors[chain], clock_errors[chain]);
        end
      end
    end

    if (failures == 0) begin
      $display("scan: PASS");
    end else begin
      $display("scan: FAIL (%0d)", failures);
      $error("scan: FAIL");
    end
    $finish;
  end

endmodule

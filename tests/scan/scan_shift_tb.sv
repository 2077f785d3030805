// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 9;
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

  // Both clocks run in phase at the shift period. Chain 8 is the only one
  // on reg_clk, so one loop can drive and sample all nine chains.
  always #(SHIFT_HALF) clk = ~clk;
  always #(SHIFT_HALF) reg_clk = ~reg_clk;

  int pattern_length = 1024;
  int expected [CHAINS];
  logic pattern [CHAINS][MAX_PATTERN];
  logic captured [CHAINS][2 * MAX_PATTERN];
  int failures = 0;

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
      state = 32'h9E37_79B9 ^ (32'(seed) * 32'd2654435761) ^ (32'(chain + 1) << 20);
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

  // count the bits that differ at the stitched length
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

    // read the stitched lengths
    void'($value$plusargs("pattern_length=%d", pattern_length));
    void'($value$plusargs("seed=%d", seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), expected[chain])) begin
        $display("scan: no stitched length given for chain %0d (+length%0d=N)", chain, chain);
        expected[chain] = 0;
        failures++;
      end
      if (expected[chain] > longest) begin
        longest = expected[chain];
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
    $display("scan: shift mode, %0d-bit pattern, %0d cycles of %0t, seed %0d",
             pattern_length, cycles, 2 * SHIFT_HALF, seed);

    // pulse the resets, then shift with both released
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    @(negedge clk);

    // sample every scan output, then drive the next input bit
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        captured[chain][cycle] = scan_out[chain];
        scan_in[chain] = cycle < pattern_length ? pattern[chain][cycle] : 1'b0;
      end
      if (cycle % 256 == 255) begin
        $display("scan: %t, %0d of %0d cycles shifted", $realtime, cycle + 1, cycles);
      end
    end

    // judge each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      clock_name = chain < 8 ? "clk    " : "reg_clk";
      measured = measure_length(chain, cycles);
      if (measured == expected[chain] && measured > 0) begin
        $display("scan: chain %0d on %s %0d flip-flops, stitched %0d, PASS",
                 chain, clock_name, measured, expected[chain]);
      end else begin
        failures++;
        if (measured < 0) begin
          errors = count_errors(chain, expected[chain], first_error);
          $display("scan: chain %0d on %s pattern never came out intact, %0d of %0d bits wrong at the stitched length %0d (first at bit %0d), FAIL",
                   chain, clock_name, errors, pattern_length, expected[chain], first_error);
        end else begin
          $display("scan: chain %0d on %s %0d flip-flops, stitched %0d, FAIL",
                   chain, clock_name, measured, expected[chain]);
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

// Doppler engine unit testbench

module kp_doppler_tb;

  localparam int PASS_CYCLES = 4142;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         start = 1'b0;
  logic         pair = 1'b0;
  logic [255:0] window;
  logic         busy;
  logic         done;
  logic         ct_rd_en;
  logic         ct_wr_en;
  logic         ct_macro;
  logic [8:0]   ct_addr;
  logic [63:0]  ct_wdata;
  logic [1:0]   ct_slot_we;
  logic [63:0]  ct_rdata;

  logic [15:0]  coefficients [16];
  logic [63:0]  expected [1024];
  string        vectors;
  int           errors = 0;
  longint       cycle = 0;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  kp_doppler u_dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (start),
    .pair       (pair),
    .window     (window),
    .busy       (busy),
    .done       (done),
    .ct_rd_en   (ct_rd_en),
    .ct_wr_en   (ct_wr_en),
    .ct_macro   (ct_macro),
    .ct_addr    (ct_addr),
    .ct_wdata   (ct_wdata),
    .ct_slot_we (ct_slot_we),
    .ct_rdata   (ct_rdata)
  );

  kp_ct_half_model u_half (
    .clk        (clk),
    .ct_rd_en   (ct_rd_en),
    .ct_wr_en   (ct_wr_en),
    .ct_macro   (ct_macro),
    .ct_addr    (ct_addr),
    .ct_wdata   (ct_wdata),
    .ct_slot_we (ct_slot_we),
    .ct_rdata   (ct_rdata)
  );

  // check the idle outputs
  always @(posedge clk) begin
    if (rst_n && !busy) begin
      assert (!ct_rd_en && !ct_wr_en && !ct_macro && ct_addr == '0 && ct_wdata == '0 && ct_slot_we == '0)
        else $error("outputs not idle while busy is low");
      assert (!done) else $error("done while busy is low");
    end
  end

  function automatic longint rne(input longint value, input int shift);
    longint quotient;
    longint remainder;
    quotient = value >>> shift;
    remainder = value - (quotient <<< shift);
    if (remainder > (longint'(1) <<< (shift - 1)) || (remainder == (longint'(1) <<< (shift - 1)) && quotient[0])) begin
      quotient++;
    end
    return quotient;
  endfunction

  function automatic longint sat16(input longint value);
    return value > 32767 ? 32767 : (value < -32768 ? -32768 : value);
  endfunction

  // compare the engine's arithmetic shortcuts with the plain formulas
  // W(0) = (2047, 0) and W(64) = (0, -2047) are checked for every 16-bit
  // part, the halving of a difference for every 17-bit value and the
  // halving of a sum for every part against 64 others.
  task automatic check_shortcuts();
    int failures;
    longint others [64];
    failures = 0;
    $display("kp_doppler_tb: shortcuts, W(0) and W(64) for every part");
    for (longint x = -32768; x < 32768; x++) begin
      if (u_dut.exit_value(16'(x), 1'b1, 1'b0) != 16'(sat16(rne(x * 2047 - 12345 * 0, 11)))) failures++;
      if (u_dut.exit_value(16'(x), 1'b1, 1'b1) != 16'(sat16(rne(x * -2047 + 12345 * 0, 11)))) failures++;
      if (u_dut.exit_value(16'(x), 1'b0, 1'b0) != 16'(x)) failures++;
    end
    $display("kp_doppler_tb: shortcuts, halving every difference");
    for (longint v = -65535; v < 65536; v++) begin
      if (u_dut.halve(17'(v)) != 16'(sat16(rne(v, 1)))) failures++;
    end
    $display("kp_doppler_tb: shortcuts, halving sums");
    for (int index = 0; index < 64; index++) begin
      others[index] = index < 8 ? longint'(index) - 4 : longint'($urandom_range(65535)) - 32768;
    end
    others[8] = 32767;
    others[9] = -32768;
    others[10] = 32766;
    others[11] = -32767;
    for (longint a = -32768; a < 32768; a++) begin
      foreach (others[index]) begin
        if (u_dut.half_sum(16'(a), 16'(others[index])) != 16'(sat16(rne(a + others[index], 1)))) failures++;
      end
    end
    $display("kp_doppler_tb: shortcuts, rounding with and without negation");
    for (longint f = -70000; f < 70000; f++) begin
      for (int bits = 0; bits < 4; bits++) begin
        // a value of f + bits[1] / 2 + bits[0] / 4, so bits[0] stands for any remainder below a half
        if (u_dut.round_part(18'(f), bits[1], bits[0], 1'b0) != 16'(sat16(rne(4 * f + 2 * bits[1] + bits[0], 2)))) failures++;
        if (u_dut.round_part(18'(f), bits[1], bits[0], 1'b1) != 16'(sat16(rne(-(4 * f + 2 * bits[1] + bits[0]), 2)))) failures++;
      end
    end
    if (failures != 0) begin
      $error("shortcuts: %0d results differ", failures);
      errors++;
    end else begin
      $display("kp_doppler_tb: shortcuts, all results match");
    end
  endtask

  task automatic run_pass(input string name, input logic pair_mode);
    longint start_cycle;
    longint done_cycle;
    int     mismatches;
    $display("kp_doppler_tb: %s, loading", name);
    $readmemh({vectors, "/", name, "_before.hex"}, u_half.memory);
    $readmemh({vectors, "/", name, "_after.hex"}, expected);
    $readmemh({vectors, "/", name, "_window.hex"}, coefficients);
    for (int p = 0; p < 16; p++) begin
      window[16 * p +: 16] = coefficients[p];
    end
    pair = pair_mode;
    @(negedge clk);
    start = 1'b1;
    start_cycle = cycle;
    @(negedge clk);
    start = 1'b0;
    assert (busy) else $error("busy not high after start");
    while (!done) begin
      @(negedge clk);
    end
    done_cycle = cycle;
    assert (busy) else $error("busy low with done");
    @(negedge clk);
    assert (!busy) else $error("busy still high after done");
    repeat (4) @(negedge clk);
    $display("kp_doppler_tb: %s, start to done %0d cycles, %0d reads, %0d writes", name,
             done_cycle - start_cycle, u_half.reads, u_half.writes);
    if (done_cycle - start_cycle != PASS_CYCLES) begin
      $error("%s pass takes %0d cycles, not %0d", name, done_cycle - start_cycle, PASS_CYCLES);
      errors++;
    end
    mismatches = 0;
    for (int index = 0; index < 1024; index++) begin
      if (u_half.memory[index] !== expected[index]) begin
        if (mismatches < 5) begin
          $display("kp_doppler_tb: %s macro %0d word %0d is %h, expected %h", name, index / 512, index % 512,
                   u_half.memory[index], expected[index]);
        end
        mismatches++;
      end
    end
    if (mismatches != 0) begin
      $error("%s: %0d words differ", name, mismatches);
      errors++;
    end else begin
      $display("kp_doppler_tb: %s, all 1024 words match", name);
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      $fatal(1, "kp_doppler_tb: +vectors=DIR is required");
    end
    window = '0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    check_shortcuts();
    run_pass("doppler16", 1'b0);
    run_pass("doppler8", 1'b1);
    run_pass("doppler16full", 1'b0);
    run_pass("doppler8full", 1'b1);
    run_pass("doppler16ties", 1'b0);
    if (errors != 0) begin
      $fatal(1, "kp_doppler_tb: FAIL, %0d checks failed", errors);
    end
    $display("kp_doppler_tb: PASS");
    $finish;
  end

endmodule

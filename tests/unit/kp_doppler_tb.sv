// Doppler engine unit testbench

module kp_doppler_tb;

  localparam int PASS_CYCLES = 4122;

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
    run_pass("doppler16", 1'b0);
    run_pass("doppler8", 1'b1);
    if (errors != 0) begin
      $fatal(1, "kp_doppler_tb: FAIL, %0d checks failed", errors);
    end
    $display("kp_doppler_tb: PASS");
    $finish;
  end

endmodule

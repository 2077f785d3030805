// CFAR detector unit testbench

module kp_cfar_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        start = 1'b0;
  logic        pair = 1'b0;
  logic [11:0] threshold = '0;
  logic [3:0]  cpi_count = '0;
  logic        busy;
  logic        done;
  logic        ct_rd_en;
  logic        ct_wr_en;
  logic        ct_macro;
  logic [8:0]  ct_addr;
  logic [63:0] ct_wdata;
  logic [1:0]  ct_slot_we;
  logic [63:0] ct_rdata;
  logic        rpt_valid;
  logic [31:0] rpt_data;

  logic [47:0] expected [256];
  logic [15:0] setup [3];
  string       vectors;
  int          errors = 0;
  longint      cycle = 0;
  longint      start_cycle = 0;
  int          received = 0;
  int          expected_count = 0;
  logic        checking = 1'b0;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  kp_cfar u_dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (start),
    .pair       (pair),
    .threshold  (threshold),
    .cpi_count  (cpi_count),
    .busy       (busy),
    .done       (done),
    .ct_rd_en   (ct_rd_en),
    .ct_wr_en   (ct_wr_en),
    .ct_macro   (ct_macro),
    .ct_addr    (ct_addr),
    .ct_wdata   (ct_wdata),
    .ct_slot_we (ct_slot_we),
    .ct_rdata   (ct_rdata),
    .rpt_valid  (rpt_valid),
    .rpt_data   (rpt_data)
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

  // check every report slot
  // cycle counts edges, so a report seen at edge start + n left n cycles
  // after the start cycle.
  always @(posedge clk) begin
    if (rst_n) begin
      assert (rpt_valid || rpt_data == '0) else $error("report data without rpt_valid");
      assert (!ct_wr_en) else $error("the CFAR wrote the corner turn");
      if (!busy) begin
        assert (!rpt_valid && !ct_rd_en && ct_addr == '0 && !ct_macro) else $error("outputs not idle while busy is low");
      end
    end
    if (checking && rpt_valid) begin
      if (received >= expected_count) begin
        $error("unexpected report %h at cycle %0d", rpt_data, cycle - start_cycle);
        errors++;
      end else if (rpt_data !== expected[received][31:0] || (cycle - start_cycle) != longint'(expected[received][47:32])) begin
        $error("report %0d is %h at cycle %0d, expected %h at cycle %0d", received, rpt_data, cycle - start_cycle,
               expected[received][31:0], expected[received][47:32]);
        errors++;
      end
      received <= received + 1;
    end
  end

  task automatic run_pass(input string name, input logic pair_mode);
    longint done_cycle;
    $display("kp_cfar_tb: %s, loading", name);
    $readmemh({vectors, "/", name, "_cells.hex"}, u_half.memory);
    $readmemh({vectors, "/", name, "_reports.hex"}, expected);
    $readmemh({vectors, "/", name, "_setup.hex"}, setup);
    threshold = setup[0][11:0];
    cpi_count = setup[1][3:0];
    expected_count = int'(setup[2]);
    pair = pair_mode;
    received = 0;
    @(negedge clk);
    start = 1'b1;
    start_cycle = cycle;
    checking = 1'b1;
    @(negedge clk);
    start = 1'b0;
    while (!done) begin
      @(negedge clk);
    end
    done_cycle = cycle;
    @(negedge clk);
    assert (!busy) else $error("busy still high after done");
    repeat (4) @(negedge clk);
    checking = 1'b0;
    $display("kp_cfar_tb: %s, start to done %0d cycles, %0d of %0d reports", name, done_cycle - start_cycle,
             received, expected_count);
    if (received != expected_count) begin
      $error("%s: %0d reports, expected %0d", name, received, expected_count);
      errors++;
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      $fatal(1, "kp_cfar_tb: +vectors=DIR is required");
    end
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    run_pass("cfar16", 1'b0);
    run_pass("cfar8", 1'b1);
    if (errors != 0) begin
      $fatal(1, "kp_cfar_tb: FAIL, %0d checks failed", errors);
    end
    $display("kp_cfar_tb: PASS, report of bin b, gate g at start + %0d + 129 b + g", kp_pkg::CFAR_REPORT_DELAY);
    $finish;
  end

endmodule

// Replica multiply testbench

module kp_replica_ram_tb;

  localparam int MAX_CASES = 8;
  localparam int MULTIPLY_CYCLES = 263;
  localparam int HOST_CYCLES = 3;

  logic        clk;
  logic        rst_n = 1'b0;
  logic        start = 1'b0;
  logic        inverse = 1'b0;
  logic        multiply = 1'b0;
  logic        use_b = 1'b0;
  logic        busy;
  logic        done;
  logic        multiplying;
  logic        rd_en;
  logic [7:0]  rd_addr;
  logic [31:0] rd_data;
  logic        wr_en;
  logic [7:0]  wr_addr;
  logic [31:0] wr_data;
  logic        replica_rd_en;
  logic [7:0]  replica_rd_addr;
  logic [47:0] replica_rd_data;
  logic        host_req = 1'b0;
  logic        host_we = 1'b0;
  logic [8:0]  host_addr = '0;
  logic [23:0] host_wdata = '0;
  logic        host_ack;
  logic [23:0] host_rdata;

  logic        unit_enable;
  logic        ram_enable;
  logic        unit_clk;
  logic        ram_clk;

  logic [3:0]  selects [MAX_CASES];
  logic [23:0] table_words [512];
  logic [31:0] inputs [MAX_CASES * 256];
  logic [31:0] expected [MAX_CASES * 256];

  int          cases;
  int          failures = 0;
  int          passes = 0;
  int          cycle = 0;
  int          done_cycle = 0;
  int          work_reads = 0;
  int          replica_reads = 0;
  int          writes = 0;
  string       folder;

  initial begin
    clk = 1'b0;
    forever #4.255 clk = ~clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // gate the clocks as the top does
  always_latch begin
    if (!clk) begin
      unit_enable = start | busy;
      ram_enable = multiplying | host_req;
    end
  end

  assign unit_clk = clk & unit_enable;
  assign ram_clk = clk & ram_enable;

  kp_rtu #(
    .REPLICA (1'b1)
  ) u_unit (
    .clk             (unit_clk),
    .rst_n           (rst_n),
    .test_en         (1'b0),
    .start           (start),
    .inverse         (inverse),
    .multiply        (multiply),
    .use_b           (use_b),
    .busy            (busy),
    .done            (done),
    .multiplying     (multiplying),
    .rd_en           (rd_en),
    .rd_addr         (rd_addr),
    .rd_data         (rd_data),
    .wr_en           (wr_en),
    .wr_addr         (wr_addr),
    .wr_data         (wr_data),
    .replica_rd_en   (replica_rd_en),
    .replica_rd_addr (replica_rd_addr),
    .replica_rd_data (replica_rd_data)
  );

  kp_replica_ram u_ram (
    .clk           (ram_clk),
    .rst_n         (rst_n),
    .reader_active (multiplying),
    .rd_en         (replica_rd_en),
    .rd_addr       (replica_rd_addr),
    .rd_data       (replica_rd_data),
    .host_req      (host_req),
    .host_we       (host_we),
    .host_addr     (host_addr),
    .host_wdata    (host_wdata),
    .host_ack      (host_ack),
    .host_rdata    (host_rdata)
  );

  kp_work_ram_model u_memory (
    .clk     (clk),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (rd_data),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data (wr_data)
  );

  // check the idle outputs and the replica stream
  // Inputs change 1 ns after the rising edge, like register outputs, and
  // outputs are sampled at the falling edge.
  always @(negedge clk) begin
    if (done) begin
      done_cycle = cycle;
    end
    if (rd_en) begin
      work_reads++;
    end
    if (replica_rd_en) begin
      replica_reads++;
    end
    if (wr_en) begin
      writes++;
    end
    if (rst_n && !busy && (rd_en !== 1'b0 || wr_en !== 1'b0 || rd_addr !== 8'd0 || wr_addr !== 8'd0 || wr_data !== 32'd0 || done !== 1'b0)) begin
      $error("work-buffer outputs not idle while busy is low (cycle %0d)", cycle);
      failures++;
    end
    if (rst_n && !multiplying && (replica_rd_en !== 1'b0 || replica_rd_addr !== 8'd0)) begin
      $error("replica port not idle outside a multiply (cycle %0d)", cycle);
      failures++;
    end
    if (replica_rd_en && (!rd_en || replica_rd_addr !== rd_addr)) begin
      $error("replica address %0d without the same work address (cycle %0d)", replica_rd_addr, cycle);
      failures++;
    end
    if (rst_n && host_ack !== 1'b0 && !host_req) begin
      $error("acknowledge without a request (cycle %0d)", cycle);
      failures++;
    end
  end

  // access the replica RAM as the register file does
  // The request is dropped after the edge that ends the acknowledge cycle.
  // The latency counts from the cycle in which the request is raised.
  task automatic host_access(input logic write, input logic [8:0] address, input logic [23:0] data,
                             output logic [23:0] read_data, output int latency, output int ack_cycle);
    int raised;
    @(posedge clk);
    #1;
    host_req = 1'b1;
    host_we = write;
    host_addr = address;
    host_wdata = data;
    raised = cycle;
    do begin
      @(negedge clk);
    end while (!host_ack);
    read_data = host_rdata;
    ack_cycle = cycle;
    latency = ack_cycle - raised;
    @(posedge clk);
    #1;
    host_req = 1'b0;
    host_we = 1'b0;
    host_addr = '0;
    host_wdata = '0;
  endtask

  task automatic load_table();
    logic [23:0] data;
    int latency;
    int ack_cycle;
    int wrong = 0;
    for (int i = 0; i < 512; i++) begin
      host_access(1'b1, 9'(i), table_words[i], data, latency, ack_cycle);
      if (latency != HOST_CYCLES) begin
        wrong++;
      end
    end
    for (int i = 0; i < 512; i++) begin
      host_access(1'b0, 9'(i), 24'd0, data, latency, ack_cycle);
      if (data !== table_words[i] || latency != HOST_CYCLES) begin
        if (wrong < 4) begin
          $display("  replica word %0d: read %06h after %0d cycles, expected %06h after %0d", i, data, latency, table_words[i], HOST_CYCLES);
        end
        wrong++;
      end
    end
    $display("replica table: 512 writes and 512 reads through the host port, %0d wrong", wrong);
    if (wrong == 0) begin
      passes++;
    end else begin
      failures++;
    end
  endtask

  // pulse start for one cycle
  task automatic pulse_start(input logic multiply_pass, input logic replica_b, output int started);
    @(posedge clk);
    #1;
    start = 1'b1;
    multiply = multiply_pass;
    use_b = replica_b;
    started = cycle;
    @(posedge clk);
    #1;
    start = 1'b0;
    multiply = 1'b0;
    use_b = 1'b0;
  endtask

  // Cases with select bit 1 run the forward transform first and start the
  // multiply 2 cycles after its done, as the sequencer does.
  task automatic start_case(input int index, output int started);
    int forward_started;
    for (int n = 0; n < 256; n++) begin
      u_memory.memory[n] = inputs[index * 256 + n];
    end
    replica_reads = 0;
    if (selects[index][1]) begin
      pulse_start(1'b0, 1'b0, forward_started);
      while (!(busy == 1'b0 && done_cycle > forward_started)) begin
        @(negedge clk);
      end
      if (replica_reads != 0) begin
        $display("  case %0d: the forward transform read the replica %0d times", index, replica_reads);
        failures++;
      end
    end
    work_reads = 0;
    replica_reads = 0;
    writes = 0;
    pulse_start(1'b1, selects[index][0], started);
  endtask

  task automatic finish_case(input int index, input int started, input string note);
    int mismatches = 0;
    string steps;
    steps = selects[index][1] ? "forward, then " : "";
    while (!(busy == 1'b0 && done_cycle > started)) begin
      @(negedge clk);
    end
    // let the last write land
    repeat (2) @(negedge clk);
    for (int n = 0; n < 256; n++) begin
      if (u_memory.memory[n] !== expected[index * 256 + n]) begin
        if (mismatches < 4) begin
          $display("  case %0d address %0d: got %08h, expected %08h", index, n, u_memory.memory[n], expected[index * 256 + n]);
        end
        mismatches++;
      end
    end
    $display("case %0d (%sreplica %s%s): %0d cycles from start to done, %0d work reads, %0d replica reads, %0d writes, %0d mismatches",
             index, steps, selects[index][0] ? "B" : "A", note,
             done_cycle - started, work_reads, replica_reads, writes, mismatches);
    if (mismatches == 0 && done_cycle - started == MULTIPLY_CYCLES && work_reads == 256 && replica_reads == 256 && writes == 256) begin
      passes++;
    end else begin
      failures++;
    end
  endtask

  task automatic check_access(input string what, input logic [23:0] data, input logic [23:0] expected_data,
                              input int ack_cycle, input int expected_cycle);
    if (data !== expected_data || ack_cycle != expected_cycle) begin
      $display("  %s: %06h in cycle %0d, expected %06h in cycle %0d", what, data, ack_cycle, expected_data, expected_cycle);
      failures++;
    end
  endtask

  initial begin
    logic [23:0] data;
    int started;
    int latency;
    int ack_cycle;
    int raised;
    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "no +vectors=FOLDER given");
    end
    for (int i = 0; i < MAX_CASES; i++) begin
      selects[i] = 4'hF;
    end
    $readmemh({folder, "/replica_selects.hex"}, selects);
    $readmemh({folder, "/replica_table.hex"}, table_words);
    $readmemh({folder, "/replica_in.hex"}, inputs);
    $readmemh({folder, "/replica_out.hex"}, expected);
    cases = 0;
    while (cases < MAX_CASES && selects[cases] != 4'hF) begin
      cases++;
    end
    if (cases < 6) begin
      $fatal(1, "expected 6 replica cases in %s, read %0d", folder, cases);
    end
    $display("running %0d replica cases from %s", cases, folder);

    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    if ($isunknown({busy, done, multiplying, rd_en, rd_addr, wr_en, wr_addr, wr_data, replica_rd_en, replica_rd_addr, host_ack})) begin
      $display("  control outputs unknown after reset");
      failures++;
    end
    repeat (2) @(posedge clk);

    load_table();

    // multiply alone
    start_case(0, started);
    finish_case(0, started, "");

    // start the multiply in the cycle after a host read begins
    fork
      begin
        host_access(1'b0, 9'h105, 24'd0, data, latency, ack_cycle);
      end
      begin
        @(posedge clk);
        start_case(1, started);
      end
    join
    check_access("host read begun before start", data, table_words[9'h105], ack_cycle, started - 1 + HOST_CYCLES);
    finish_case(1, started, ", host read in flight at start");

    // raise a host read in the cycle of start
    // It must wait for the whole multiply, and begins when busy falls.
    fork
      begin
        host_access(1'b0, 9'h0C7, 24'd0, data, latency, ack_cycle);
      end
      begin
        start_case(2, started);
      end
    join
    finish_case(2, started, ", host read raised at start");
    check_access("host read raised at start", data, table_words[9'h0C7], ack_cycle, done_cycle + 1 + HOST_CYCLES);

    // raise a host write to the idle replica during the multiply
    // It rewrites the word it holds, so the table stays the same.
    start_case(3, started);
    repeat (20) @(posedge clk);
    raised = cycle + 1;
    host_access(1'b1, 9'h033, table_words[9'h033], data, latency, ack_cycle);
    finish_case(3, started, ", host write waiting");
    if (ack_cycle != done_cycle + 1 + HOST_CYCLES) begin
      $display("  waiting host write raised in cycle %0d acknowledged in cycle %0d, expected %0d", raised, ack_cycle, done_cycle + 1 + HOST_CYCLES);
      failures++;
    end
    host_access(1'b0, 9'h033, 24'd0, data, latency, ack_cycle);
    if (data !== table_words[9'h033]) begin
      $display("  host read after the waiting write: %06h, expected %06h", data, table_words[9'h033]);
      failures++;
    end

    // run the forward transform and the multiply on one buffer
    for (int i = 4; i < cases; i++) begin
      start_case(i, started);
      finish_case(i, started, "");
    end

    $display("%0d passed, %0d failed", passes, failures);
    if (failures != 0) begin
      $fatal(1, "replica multiply unit test failed");
    end
    $finish;
  end

endmodule

// Range transform unit testbench

module kp_rtu_tb #(
  parameter bit REPLICA = 1'b0
);

  localparam int MAX_CASES = 8;
  localparam int TRANSFORM_CYCLES = 2112;

  logic        clk;
  logic        rst_n = 1'b0;
  logic        start = 1'b0;
  logic        inverse = 1'b0;
  logic        busy;
  logic        done;
  logic        rd_en;
  logic [7:0]  rd_addr;
  logic [31:0] rd_data;
  logic        wr_en;
  logic [7:0]  wr_addr;
  logic [31:0] wr_data;
  logic        multiplying;
  logic        replica_rd_en;
  logic [7:0]  replica_rd_addr;

  logic        gate_enable;
  logic        gclk;

  logic [3:0]  modes [MAX_CASES];
  logic [31:0] inputs [MAX_CASES * 256];
  logic [31:0] expected [MAX_CASES * 256];

  int          cases;
  int          failures = 0;
  int          passes = 0;
  int          cycle = 0;
  int          reads = 0;
  int          writes = 0;
  string       folder;
  int          started;
  int          started_before;
  int          finished;
  int          reads_before;
  int          writes_before;

  initial begin
    clk = 1'b0;
    forever #4.255 clk = ~clk;
  end

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // gate the clock as the top does
  // The latch is open while clk is low, like the kit's gate cell.
  always_latch begin
    if (!clk) begin
      gate_enable = start | busy;
    end
  end

  assign gclk = clk & gate_enable;

  kp_rtu #(
    .REPLICA (REPLICA)
  ) dut (
    .clk             (gclk),
    .rst_n           (rst_n),
    .test_en         (1'b0),
    .start           (start),
    .inverse         (inverse),
    .multiply        (1'b0),
    .use_b           (1'b0),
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
    .replica_rd_data (48'hDEAD_BEEF_0BAD)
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

  // check the idle outputs
  // A transform never reads the replica.
  always @(posedge clk) begin
    if (rst_n && (multiplying !== 1'b0 || replica_rd_en !== 1'b0 || replica_rd_addr !== 8'd0)) begin
      $error("replica port active in a transform (cycle %0d)", cycle);
      failures++;
    end
    if (rst_n && !busy && (rd_en !== 1'b0 || wr_en !== 1'b0 || rd_addr !== 8'd0 || wr_addr !== 8'd0 || wr_data !== 32'd0 || done !== 1'b0)) begin
      $error("outputs not idle while busy is low (cycle %0d)", cycle);
      failures++;
    end
    if (rd_en) begin
      reads++;
    end
    if (wr_en) begin
      writes++;
    end
  end

  task automatic load_case(input int index);
    for (int n = 0; n < 256; n++) begin
      u_memory.memory[n] = inputs[index * 256 + n];
    end
  endtask

  task automatic check_case(input int index, input int cycles, input int read_count, input int write_count);
    int mismatches;
    mismatches = 0;
    for (int n = 0; n < 256; n++) begin
      if (u_memory.memory[n] !== expected[index * 256 + n]) begin
        if (mismatches < 4) begin
          $display("  case %0d address %0d: got %08h, expected %08h", index, n, u_memory.memory[n], expected[index * 256 + n]);
        end
        mismatches++;
      end
    end
    $display("case %0d (%s): %0d cycles from start to done, %0d reads, %0d writes, %0d mismatches",
             index, modes[index][0] ? "inverse" : "forward", cycles, read_count, write_count, mismatches);
    if (mismatches == 0 && cycles == TRANSFORM_CYCLES && read_count == 2048 && write_count == 2048) begin
      passes++;
    end else begin
      failures++;
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "no +vectors=FOLDER given");
    end
    for (int i = 0; i < MAX_CASES; i++) begin
      modes[i] = 4'hF;
    end
    $readmemh({folder, "/rtu_modes.hex"}, modes);
    $readmemh({folder, "/rtu_in.hex"}, inputs);
    $readmemh({folder, "/rtu_out.hex"}, expected);
    cases = 0;
    while (cases < MAX_CASES && modes[cases] != 4'hF) begin
      cases++;
    end
    if (cases == 0) begin
      $fatal(1, "no cases read from %s", folder);
    end
    $display("running %0d transform cases from %s on a unit with REPLICA = %0d", cases, folder, REPLICA);

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    if ($isunknown({busy, done, rd_en, rd_addr, wr_en, wr_addr, wr_data})) begin
      $display("  control outputs unknown after reset");
      failures++;
    end
    repeat (2) @(negedge clk);

    // run the cases back to back
    // Each case starts in the first cycle after busy falls. The previous
    // result is checked and the next input loaded one cycle later, after the
    // last write has landed and before the first read reaches the memory.
    load_case(0);
    for (int i = 0; i <= cases; i++) begin
      if (i < cases) begin
        start = 1'b1;
        inverse = modes[i][0];
        started = cycle;
      end
      @(negedge clk);
      start = 1'b0;
      inverse = 1'b0;
      if (i > 0) begin
        check_case(i - 1, finished - started_before, reads_before, writes_before);
      end
      if (i == cases) begin
        break;
      end
      load_case(i);
      reads = 0;
      writes = 0;
      while (!done) begin
        @(negedge clk);
      end
      finished = cycle;
      started_before = started;
      @(negedge clk);
      reads_before = reads;
      writes_before = writes;
      if (busy) begin
        $error("busy still high in the cycle after done");
        failures++;
      end
    end

    $display("%0d passed, %0d failed", passes, failures);
    if (failures != 0) begin
      $fatal(1, "kp_rtu unit test failed");
    end
    $finish;
  end

endmodule

// Corner-turn writer and banks unit testbench

module kp_ct_writer_tb;

  localparam int WRITER_CYCLES = 144;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        start = 1'b0;
  logic [3:0]  position = '0;
  logic        pair_add = 1'b0;
  logic        busy;
  logic        done;
  logic        rd_en;
  logic [7:0]  rd_addr;
  logic [31:0] rd_data;
  logic        wr_en;
  logic [7:0]  wr_addr;
  logic [31:0] wr_data;
  logic        writer_half = 1'b1;
  logic        post_half = 1'b0;
  logic        w_rd_en;
  logic        w_wr_en;
  logic        w_macro;
  logic [8:0]  w_addr;
  logic        w_wr_macro;
  logic [8:0]  w_wr_addr;
  logic [63:0] w_wdata;
  logic [1:0]  w_slot_we;
  logic [63:0] w_rdata;
  logic        d_rd_en = 1'b0;
  logic        d_macro = 1'b0;
  logic [8:0]  d_addr = '0;
  logic [63:0] d_rdata;
  logic        f_rd_en = 1'b0;
  logic        f_macro = 1'b0;
  logic [8:0]  f_addr = '0;
  logic [63:0] f_rdata;

  logic [31:0] line_a [256];
  logic [31:0] line_b [256];
  logic [63:0] image [1024];
  logic [63:0] expected [1024];
  logic [3:0]  setup [2];
  string       vectors;
  int          errors = 0;
  longint      cycle = 0;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  kp_ct_writer u_dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (start),
    .position    (position),
    .pair_add    (pair_add),
    .busy        (busy),
    .done        (done),
    .rd_en       (rd_en),
    .rd_addr     (rd_addr),
    .rd_data     (rd_data),
    .wr_en       (wr_en),
    .wr_addr     (wr_addr),
    .wr_data     (wr_data),
    .ct_rd_en    (w_rd_en),
    .ct_wr_en    (w_wr_en),
    .ct_macro    (w_macro),
    .ct_addr     (w_addr),
    .ct_wr_macro (w_wr_macro),
    .ct_wr_addr  (w_wr_addr),
    .ct_wdata    (w_wdata),
    .ct_slot_we  (w_slot_we),
    .ct_rdata    (w_rdata)
  );

  kp_work_ram_model u_work (
    .clk     (clk),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (rd_data),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data (wr_data)
  );

  kp_ct_banks u_banks (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_en     (1'b0),
    .writer_half (writer_half),
    .post_half   (post_half),
    .w_rd_en     (w_rd_en),
    .w_wr_en     (w_wr_en),
    .w_macro     (w_macro),
    .w_addr      (w_addr),
    .w_wr_macro  (w_wr_macro),
    .w_wr_addr   (w_wr_addr),
    .w_wdata     (w_wdata),
    .w_slot_we   (w_slot_we),
    .w_rdata     (w_rdata),
    .d_rd_en     (d_rd_en),
    .d_wr_en     (1'b0),
    .d_macro     (d_macro),
    .d_addr      (d_addr),
    .d_wdata     (64'd0),
    .d_slot_we   (2'd0),
    .d_rdata     (d_rdata),
    .f_rd_en     (f_rd_en),
    .f_wr_en     (1'b0),
    .f_macro     (f_macro),
    .f_addr      (f_addr),
    .f_wdata     (64'd0),
    .f_slot_we   (2'd0),
    .f_rdata     (f_rdata)
  );

  // check the idle outputs
  always @(posedge clk) begin
    if (rst_n && !busy) begin
      assert (!rd_en && rd_addr == '0 && !w_rd_en && !w_wr_en && !w_macro && w_addr == '0 && !w_wr_macro
              && w_wr_addr == '0 && w_wdata == '0 && w_slot_we == '0)
        else $error("outputs not idle while busy is low");
    end
  end

  task automatic run_line(input string name, input logic [3:0] line_position, input logic add);
    longint start_cycle;
    longint done_cycle;
    position = line_position;
    pair_add = add;
    @(negedge clk);
    start = 1'b1;
    start_cycle = cycle;
    @(negedge clk);
    start = 1'b0;
    while (!done) begin
      @(negedge clk);
    end
    done_cycle = cycle;
    @(negedge clk);
    assert (!busy) else $error("busy still high after done");
    $display("kp_ct_writer_tb: %s at position %0d, start to done %0d cycles", name, line_position,
             done_cycle - start_cycle);
    if (done_cycle - start_cycle > WRITER_CYCLES) begin
      $error("%s takes %0d cycles, more than %0d", name, done_cycle - start_cycle, WRITER_CYCLES);
      errors++;
    end
  endtask

  // read one half back through a post port, one word a cycle
  task automatic read_back(input string port);
    logic [63:0] seen;
    int          mismatches;
    mismatches = 0;
    for (int index = 0; index < 1024 + 3; index++) begin
      @(negedge clk);
      if (index >= 3) begin
        seen = (port == "doppler") ? d_rdata : f_rdata;
        if (seen !== expected[index - 3]) begin
          if (mismatches < 5) begin
            $display("kp_ct_writer_tb: %s port, macro %0d word %0d is %h, expected %h", port, (index - 3) / 512,
                     (index - 3) % 512, seen, expected[index - 3]);
          end
          mismatches++;
        end
      end
      d_rd_en = (port == "doppler") && (index < 1024);
      f_rd_en = (port == "cfar") && (index < 1024);
      d_macro = d_rd_en && index[9];
      f_macro = f_rd_en && index[9];
      d_addr = d_rd_en ? index[8:0] : '0;
      f_addr = f_rd_en ? index[8:0] : '0;
    end
    if (mismatches != 0) begin
      $error("%s port read back %0d words that differ", port, mismatches);
      errors++;
    end else begin
      $display("kp_ct_writer_tb: %s port reads back all 1024 words of half %0d", port, post_half);
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      $fatal(1, "kp_ct_writer_tb: +vectors=DIR is required");
    end
    $readmemh({vectors, "/writer_line_a.hex"}, line_a);
    $readmemh({vectors, "/writer_line_b.hex"}, line_b);
    $readmemh({vectors, "/writer_initial.hex"}, image);
    $readmemh({vectors, "/writer_final.hex"}, expected);
    $readmemh({vectors, "/writer_setup.hex"}, setup);
    for (int word = 0; word < 512; word++) begin
      u_banks.g_bank[2].u_sram.u_macro.memory[word] = image[word];
      u_banks.g_bank[3].u_sram.u_macro.memory[word] = image[512 + word];
      u_banks.g_bank[0].u_sram.u_macro.memory[word] = '0;
      u_banks.g_bank[1].u_sram.u_macro.memory[word] = '0;
    end
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // store line A twice, then add line B to one copy
    $display("kp_ct_writer_tb: filling half 1 while half 0 is idle");
    u_work.memory = line_a;
    run_line("store", setup[0], 1'b0);
    run_line("store", setup[1], 1'b0);
    u_work.memory = line_b;
    run_line("pair add", setup[1], 1'b1);
    repeat (4) @(negedge clk);

    // read half 1 back through the post clients
    post_half = 1'b1;
    writer_half = 1'b0;
    read_back("doppler");
    read_back("cfar");
    for (int word = 0; word < 512; word++) begin
      assert (u_banks.g_bank[0].u_sram.u_macro.memory[word] == '0 && u_banks.g_bank[1].u_sram.u_macro.memory[word] == '0)
        else $error("half 0 was written");
    end

    if (errors != 0) begin
      $fatal(1, "kp_ct_writer_tb: FAIL, %0d checks failed", errors);
    end
    $display("kp_ct_writer_tb: PASS");
    $finish;
  end

endmodule

// Compute reset across a replica write

`timescale 1ns / 1ps

module tb_replica_reset;

  localparam realtime CLK_HALF = 4.255;
  localparam realtime REG_HALF = 20.0;
  localparam realtime REG_PHASE = 13.7;
  localparam realtime STEP = 0.1;
  localparam int      STEPS_BEFORE = 256;
  localparam int      STEPS_AFTER = 171;
  localparam int      RESET_CYCLES = 8;
  localparam int      ACK_LIMIT = 200;

  localparam logic [8:0]  WORD_A = 9'h000;
  localparam logic [8:0]  WORD_B = 9'h135;
  localparam logic [23:0] VALUE_A = 24'hAAAAAA;
  localparam logic [23:0] OLD_B = 24'hBBBBBB;
  localparam logic [23:0] NEW_B = 24'h123456;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        reg_clk = 1'b0;
  logic        reg_rst_n = 1'b1;
  logic        test_mode = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [9:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        rpt_valid;
  logic [31:0] rpt_data;
  logic        tbo_pulse;
  logic        tbo_cpi;
  logic [1:0]  tbo_wave;
  logic [8:0]  scan_out;

  bit          clk_run = 1'b0;
  bit          reg_run = 1'b0;
  bit          clk_stopped = 1'b1;
  bit          reg_stopped = 1'b1;
  bit          reset_done = 1'b1;
  bit          core_reset_seen = 1'b0;
  realtime     trial_start = 0.0;
  realtime     launch_at = -1.0;
  realtime     calibrated_launch = -1.0;
  int          errors = 0;
  logic [47:0] expected [256];

  kippen_pcd dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .smp_valid (1'b0),
    .smp_i     (16'd0),
    .smp_q     (16'd0),
    .rpt_valid (rpt_valid),
    .rpt_data  (rpt_data),
    .tbi_pulse (1'b0),
    .tbi_cpi   (1'b0),
    .tbi_wave  (2'd0),
    .tbo_pulse (tbo_pulse),
    .tbo_cpi   (tbo_cpi),
    .tbo_wave  (tbo_wave),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .test_mode (test_mode),
    .scan_en   (1'b0),
    .scan_in   (9'd0),
    .scan_out  (scan_out)
  );

  // run both clocks from the same phase in every trial
  always begin
    if (clk_run) begin
      clk_stopped = 1'b0;
      #(CLK_HALF);
      clk = 1'b1;
      #(CLK_HALF);
      clk = 1'b0;
    end else begin
      clk_stopped = 1'b1;
      @(clk_run);
    end
  end

  always begin
    if (reg_run) begin
      reg_stopped = 1'b0;
      #(REG_PHASE);
      while (reg_run) begin
        reg_clk = 1'b1;
        #(REG_HALF);
        reg_clk = 1'b0;
        #(REG_HALF);
      end
    end else begin
      reg_stopped = 1'b1;
      @(reg_run);
    end
  end

  // Model the skew of the reset tree. Each register of the replica path that
  // clears asynchronously keeps its value for its own delay after the
  // synchronizer's output falls, then takes its reset value. The force is
  // released while the reset still holds the register at that value. A
  // register that resets on the clk edge is left alone, because its clear
  // comes through its data input and the reset tree's skew is timed there.
  `define SKEWED_CLEAR(NAME, PATH, WIDTH, INDEX)                          \
    logic [WIDTH-1:0] NAME``_before;                                      \
    logic [WIDTH-1:0] NAME``_hold;                                        \
    always @(PATH) begin                                                  \
      if (dut.core_rst_n === 1'b1) begin                                  \
        NAME``_before = PATH;                                             \
      end                                                                 \
    end                                                                   \
    always @(negedge dut.core_rst_n) begin                                \
      if (classifying) begin                                              \
        #(0.05);                                                          \
        if (NAME``_before !== '0 && PATH === '0) begin                    \
          cleared_seen[INDEX] = 1'b1;                                     \
        end                                                               \
        if (NAME``_before !== '0 && PATH === NAME``_before) begin         \
          held_seen[INDEX] = 1'b1;                                        \
        end                                                               \
      end else if (clear_delay[INDEX] > 0.0 && async_clear[INDEX]) begin  \
        NAME``_hold = NAME``_before;                                      \
        force PATH = NAME``_hold;                                         \
        #(clear_delay[INDEX]);                                            \
        NAME``_hold = '0;                                                 \
        #(0.01);                                                          \
        release PATH;                                                     \
      end                                                                 \
    end

  // Delays of the clear in ns, one profile a row, in the order of the
  // registers below.
  localparam int REGISTERS = 6;
  localparam int PROFILES = 3;
  string   register_names [REGISTERS] = '{"host_addr", "host_wdata", "host_req", "host_we", "host_wait",
                                         "host_ack"};
  localparam realtime CLEAR_DELAYS [PROFILES][REGISTERS] = '{
    '{0.0, 0.0, 0.5, 0.5, 0.0, 0.0},
    '{0.0, 0.0, 0.5, 0.5, 0.3, 0.4},
    '{0.5, 0.5, 0.0, 0.0, 0.2, 0.0}
  };
  realtime clear_delay [REGISTERS];
  bit      classifying = 1'b0;
  bit      async_clear [REGISTERS];
  bit      cleared_seen [REGISTERS];
  bit      held_seen [REGISTERS];

  `SKEWED_CLEAR(host_addr, dut.u_regs.host_addr, 9, 0)
  `SKEWED_CLEAR(host_wdata, dut.u_regs.host_wdata, 24, 1)
  `SKEWED_CLEAR(host_req, dut.u_regs.host_req, 1, 2)
  `SKEWED_CLEAR(host_we, dut.u_regs.host_we, 1, 3)
  `SKEWED_CLEAR(host_wait, dut.u_replica_ram.host_wait, 2, 4)
  `SKEWED_CLEAR(host_ack, dut.u_replica_ram.host_ack, 1, 5)

  // note that the compute domain entered reset
  always @(negedge dut.core_rst_n) begin
    core_reset_seen = 1'b1;
  end

  // note the edge at which the RAM launches the write of WORD_B
  always @(posedge dut.replica_clk) begin
    if (dut.u_replica_ram.host_launch && dut.u_replica_ram.host_we && dut.u_replica_ram.host_addr == WORD_B
        && dut.u_replica_ram.host_wdata == NEW_B) begin
      if (launch_at < 0.0) begin
        launch_at = $realtime - trial_start;
      end
    end
  end

  task automatic reg_edge();
    @(posedge reg_clk);
    #1;
  endtask

  // one four-phase transfer
  task automatic transfer(input bit write, input logic [9:0] addr, input logic [31:0] wdata,
                          output logic [31:0] rdata, output bit acked);
    int cycles;
    reg_we = write;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req = 1'b1;
    cycles = 0;
    while (reg_ack !== 1'b1 && cycles < ACK_LIMIT) begin
      reg_edge();
      cycles++;
    end
    acked = reg_ack === 1'b1;
    rdata = reg_rdata;
    reg_req = 1'b0;
    cycles = 0;
    while (reg_ack === 1'b1 && cycles < ACK_LIMIT) begin
      reg_edge();
      cycles++;
    end
  endtask

  function automatic logic [7:0] bit_reverse(input logic [7:0] value);
    for (int i = 0; i < 8; i++) begin
      bit_reverse[i] = value[7 - i];
    end
  endfunction

  // word k of replica A or B in the macro's array
  function automatic logic [23:0] array_word(input logic [8:0] word);
    logic [47:0] line;
    line = dut.u_replica_ram.u_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[bit_reverse(word[7:0])];
    return word[8] ? line[23:0] : line[47:24];
  endfunction

  function automatic logic [23:0] expected_word(input logic [8:0] word);
    logic [47:0] line;
    line = expected[bit_reverse(word[7:0])];
    return word[8] ? line[23:0] : line[47:24];
  endfunction

  function automatic string offset_text(input realtime offset);
    if (offset > 0.0) begin
      return $sformatf("+%.1f", offset);
    end
    return $sformatf("%.1f", offset);
  endfunction

  function automatic logic [23:0] pattern(input logic [8:0] word);
    return 24'(word) * 24'h01_0F0B ^ 24'h5A_3C96;
  endfunction

  // Run one trial. A negative offset runs it without a reset. Otherwise rst_n
  // falls offset ns after the calibrated launch edge.
  task automatic trial(input realtime offset, output bit passed, output string outcome);
    logic [31:0] rdata;
    logic [23:0] got;
    logic [23:0] want;
    bit          acked;
    bit          caught;
    realtime     reset_at;
    realtime     reset_floor;
    string       wrong;

    passed = 1'b1;
    outcome = "";
    wrong = "";
    caught = offset > -1000.0;
    launch_at = -1.0;

    // start both clocks at the same phase
    wait (clk_stopped && reg_stopped);
    #10;
    trial_start = $realtime;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    clk_run = 1'b1;
    reg_run = 1'b1;
    repeat (4) reg_edge();
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (4) reg_edge();

    // set the words that a wrong write would show
    transfer(1'b1, {1'b0, WORD_A}, {8'd0, VALUE_A}, rdata, acked);
    transfer(1'b1, {1'b0, WORD_B}, {8'd0, OLD_B}, rdata, acked);
    expected[bit_reverse(WORD_A[7:0])][47:24] = VALUE_A;
    expected[bit_reverse(WORD_B[7:0])][23:0] = OLD_B;

    // the write that the reset catches
    if (caught) begin
      reset_at = trial_start + calibrated_launch + offset;
      reset_done = 1'b0;
      fork
        begin
          if (reset_at > $realtime) begin
            #(reset_at - $realtime);
          end
          rst_n = 1'b0;
          repeat (RESET_CYCLES) @(posedge clk);
          #(CLK_HALF);
          rst_n = 1'b1;
          reset_done = 1'b1;
        end
      join_none
    end
    reset_floor = $realtime;
    core_reset_seen = 1'b0;
    transfer(1'b1, {1'b0, WORD_B}, {8'd0, NEW_B}, rdata, acked);
    if (!acked) begin
      wrong = {wrong, " the write was never acknowledged,"};
    end
    if (caught) begin
      wait (reset_done);
      if (!core_reset_seen) begin
        wrong = {wrong, " the compute domain never entered reset,"};
      end
      if (reset_at < reset_floor) begin
        wrong = {wrong, " rst_n fell before the write was raised,"};
      end
    end
    if (!caught) begin
      calibrated_launch = launch_at;
    end else if (offset > 0.0 && (launch_at < calibrated_launch - 0.001 || launch_at > calibrated_launch + 0.001)) begin
      wrong = {wrong, $sformatf(" the launch moved to %.3f ns,", launch_at)};
    end

    // Read both words through the port. The first replica access after the
    // reset opens the RAM clock again, so a write left in the RAM's pin
    // registers lands by then.
    repeat (3) reg_edge();
    transfer(1'b0, {1'b0, WORD_A}, 32'd0, rdata, acked);
    if (!acked || rdata[23:0] !== VALUE_A) begin
      wrong = {wrong, $sformatf(" REPLICA_A[%02h] reads %06h,", WORD_A[7:0], rdata[23:0])};
    end
    transfer(1'b0, {1'b0, WORD_B}, 32'd0, rdata, acked);
    if (!acked || (rdata[23:0] !== OLD_B && rdata[23:0] !== NEW_B)) begin
      wrong = {wrong, $sformatf(" REPLICA_B[%02h] reads %06h,", WORD_B[7:0], rdata[23:0])};
    end

    // compare every word of the array
    got = array_word(WORD_B);
    if (got === NEW_B) begin
      outcome = "landed";
      expected[bit_reverse(WORD_B[7:0])][23:0] = NEW_B;
    end else if (got === OLD_B) begin
      outcome = "dropped";
    end else begin
      outcome = "mixed";
      wrong = {wrong, $sformatf(" REPLICA_B[%02h] holds %06h in the array,", WORD_B[7:0], got)};
      expected[bit_reverse(WORD_B[7:0])][23:0] = got;
    end
    for (int word = 0; word < 512; word++) begin
      got = array_word(9'(word));
      want = expected_word(9'(word));
      if (got !== want) begin
        wrong = {wrong, $sformatf(" REPLICA_%s[%02h] changed from %06h to %06h,", word < 256 ? "A" : "B",
                                  word % 256, want, got)};
        if (word < 256) begin
          expected[bit_reverse(8'(word))][47:24] = got;
        end else begin
          expected[bit_reverse(8'(word))][23:0] = got;
        end
      end
    end

    // stop the clocks for the next trial
    clk_run = 1'b0;
    reg_run = 1'b0;
    if (wrong != "") begin
      passed = 1'b0;
      outcome = {outcome, ",", wrong.substr(0, wrong.len() - 2)};
    end
  endtask

  // find the launch edge without a reset, then sweep the fall of rst_n
  // across it
  task automatic sweep(input int profile);
    bit      passed;
    string   outcome;
    realtime offset;
    int      failed_offsets;
    int      landed_offsets;
    int      dropped_offsets;
    string   failed_list;

    failed_offsets = 0;
    landed_offsets = 0;
    dropped_offsets = 0;
    failed_list = "";
    calibrated_launch = -1.0;
    trial(-2000.0, passed, outcome);
    if (calibrated_launch < 0.0) begin
      $display("ERROR replica reset: the write of REPLICA_B[%02h] was never launched", WORD_B[7:0]);
      errors++;
    end else begin
      $display("replica reset: launch edge of the third write %.3f ns after the trial start, %s", calibrated_launch,
               outcome);
    end
    if (!passed) begin
      $display("ERROR replica reset: calibration: %s", outcome);
      errors++;
    end

    $display("replica reset: rst_n falls from %0d to %0d steps of %.1f ns around the launch edge",
             -STEPS_BEFORE, STEPS_AFTER, STEP);
    for (int index = -STEPS_BEFORE; index <= STEPS_AFTER && calibrated_launch >= 0.0; index++) begin
      offset = index * STEP;
      trial(offset, passed, outcome);
      if (passed) begin
        $display("replica reset: offset %s ns: pass, %s", offset_text(offset), outcome);
      end else begin
        $display("ERROR replica reset: profile %0d, offset %s ns: %s", profile, offset_text(offset), outcome);
        errors++;
        failed_offsets++;
        failed_list = {failed_list, " ", offset_text(offset)};
      end
      if (outcome.substr(0, 5) == "landed") begin
        landed_offsets++;
      end
      if (outcome.substr(0, 6) == "dropped") begin
        dropped_offsets++;
      end
    end

    $display("replica reset: profile %0d, %0d offsets, write landed at %0d, dropped at %0d, wrong at %0d%s", profile,
             STEPS_BEFORE + STEPS_AFTER + 1, landed_offsets, dropped_offsets, failed_offsets,
             failed_offsets > 0 ? {":", failed_list, " ns"} : "");
  endtask

  // Find which registers clear asynchronously. With test_mode high the pin
  // reaches the domain at once, so rst_n falls in mid-cycle, 2 ns after an
  // edge, once while the write waits for its start and once while it is
  // being acknowledged, when each register holds a value other than 0.
  task automatic classify();
    bit    passed;
    string outcome;
    string kinds;

    cleared_seen = '{default: 1'b0};
    held_seen = '{default: 1'b0};
    classifying = 1'b1;
    test_mode = 1'b1;
    for (int point = 0; point < 2; point++) begin
      trial(2.0 + 4.0 * CLK_HALF * point, passed, outcome);
      if (!passed) begin
        $display("ERROR replica reset: mid-cycle reset %0d with test_mode high: %s", point, outcome);
        errors++;
      end
    end
    test_mode = 1'b0;
    classifying = 1'b0;
    kinds = "";
    for (int index = 0; index < REGISTERS; index++) begin
      async_clear[index] = cleared_seen[index];
      if (cleared_seen[index] == held_seen[index]) begin
        $display("ERROR replica reset: %s neither clears at once nor holds in a mid-cycle reset, or does both",
                 register_names[index]);
        errors++;
      end
      if (async_clear[index]) begin
        kinds = {kinds, " ", register_names[index], " at once,"};
      end else begin
        kinds = {kinds, " ", register_names[index], " on the edge,"};
      end
    end
    $display("replica reset: registers clear%s", kinds.substr(0, kinds.len() - 2));
    if (async_clear.sum() with (int'(item)) == 0) begin
      $display("replica reset: no register of the replica path clears at once, so the skew acts on none");
    end
  endtask

  initial begin
    bit    passed;
    string outcome;

    // fill the array with distinct words
    for (int line = 0; line < 256; line++) begin
      expected[line] = {pattern(9'(line)), pattern(9'(256 + line))};
      dut.u_replica_ram.u_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[line] = expected[line];
    end

    $display("replica reset: calibration without a reset");
    calibrated_launch = -1.0;
    trial(-2000.0, passed, outcome);
    classify();

    for (int profile = 0; profile < PROFILES; profile++) begin
      clear_delay = CLEAR_DELAYS[profile];
      $display("replica reset: profile %0d, clears %.1f %.1f %.1f %.1f %.1f %.1f ns after the synchronizer output falls (host_addr, host_wdata, host_req, host_we, host_wait, host_ack)",
               profile, clear_delay[0], clear_delay[1], clear_delay[2], clear_delay[3], clear_delay[4], clear_delay[5]);
      sweep(profile);
    end

    if (errors == 0) begin
      $display("replica reset: PASS");
    end else begin
      $error("replica reset: FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule

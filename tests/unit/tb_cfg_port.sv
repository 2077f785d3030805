// Register port handshake testbench

`timescale 1ns / 1ps

module tb_cfg_port;

  realtime      clk_half = 4.255;
  realtime      reg_half = 20.0;

  logic         clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         rst_pin_n = 1'b1;
  logic         reg_rst_pin_n = 1'b1;
  logic         rst_n;
  logic         reg_rst_n;

  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [9:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;

  logic         acc_req;
  logic         acc_we;
  logic [9:0]   acc_addr;
  logic [31:0]  acc_wdata;
  logic         acc_done;
  logic [31:0]  acc_rdata;
  logic         host_req;
  logic         host_we;
  logic [8:0]   host_addr;
  logic [23:0]  host_wdata;
  logic         host_ack;
  logic [23:0]  host_rdata;
  logic [255:0] set0_window;
  logic [255:0] set1_window;
  logic [11:0]  set0_threshold;
  logic [11:0]  set1_threshold;
  logic [1:0]   set0_wave;
  logic [1:0]   set1_wave;
  logic [3:0]   set0_cpi;
  logic [3:0]   set1_cpi;

  int           errors = 0;
  int           host_delay = 2;
  int           host_count;
  logic         host_served;
  logic [23:0]  replica [512];
  logic         ack_seen = 1'b0;
  logic         req_before = 1'b0;
  logic         open_access = 1'b0;
  int           latency_min;
  int           latency_max;
  logic [1:0]   replica_busy = 2'b00;
  logic [5:0]   status_set = 6'd0;

  typedef struct {
    logic        we;
    logic [9:0]  addr;
    logic [31:0] wdata;
    realtime     at;
  } access_t;

  typedef struct {
    logic [31:0] rdata;
    realtime     at;
  } ack_t;

  access_t      issued [$];
  access_t      landed [$];
  ack_t         acks [$];
  logic         ack_before = 1'b0;
  int           raised_before = 0;
  int           raised_after = 0;
  int           waited_min;
  int           waited_max;
  bit           pulse_watch = 1'b0;
  realtime      pulse_edges [$];
  int           low_edges;
  bit           domain_reset;
  int           pulses_reset = 0;
  int           pulses_filtered = 0;

  always #(clk_half) clk = ~clk;
  always #(reg_half) reg_clk = ~reg_clk;

  // synchronize the resets as the top does
  kp_reset_sync #(
    .ASSERT_ON_EDGE (1'b1)
  ) u_rst_sync (
    .clk       (clk),
    .rst_n_in  (rst_pin_n),
    .test_mode (1'b0),
    .rst_n_out (rst_n)
  );

  kp_reset_sync u_reg_rst_sync (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_pin_n),
    .test_mode (1'b0),
    .rst_n_out (reg_rst_n)
  );

  kp_cfg_port dut_port (
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .test_en   (1'b0),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .clk       (clk),
    .rst_n     (rst_n),
    .acc_req   (acc_req),
    .acc_we    (acc_we),
    .acc_addr  (acc_addr),
    .acc_wdata (acc_wdata),
    .acc_done  (acc_done),
    .acc_rdata (acc_rdata)
  );

  kp_regs dut_regs (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .acc_req        (acc_req),
    .acc_we         (acc_we),
    .acc_addr       (acc_addr),
    .acc_wdata      (acc_wdata),
    .acc_done       (acc_done),
    .acc_rdata      (acc_rdata),
    .host_req       (host_req),
    .host_we        (host_we),
    .host_addr      (host_addr),
    .host_wdata     (host_wdata),
    .host_ack       (host_ack),
    .host_rdata     (host_rdata),
    .cpi_load       (1'b0),
    .cpi_half       (1'b0),
    .cpi_wave       (2'd0),
    .cpi_count      (4'd0),
    .status_set     (status_set),
    .cpi_dropped    (1'b0),
    .dropped_cpi    (4'd0),
    .replica_busy   (replica_busy),
    .cpi_state      ({replica_busy, 14'h1234}),
    .set0_window    (set0_window),
    .set1_window    (set1_window),
    .set0_threshold (set0_threshold),
    .set1_threshold (set1_threshold),
    .set0_wave      (set0_wave),
    .set1_wave      (set1_wave),
    .set0_cpi       (set0_cpi),
    .set1_cpi       (set1_cpi)
  );

  // serve the replica RAM after a wait, as the multiplier does
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_ack <= 1'b0;
      host_count <= 0;
      host_served <= 1'b0;
    end else begin
      host_ack <= 1'b0;
      if (!host_req) begin
        host_served <= 1'b0;
        host_count <= 0;
      end else if (!host_served) begin
        if (host_count >= host_delay) begin
          host_ack <= 1'b1;
          host_rdata <= replica[host_addr];
          if (host_we) begin
            replica[host_addr] <= host_wdata;
            landed.push_back('{1'b1, {1'b0, host_addr}, {8'd0, host_wdata}, $realtime});
          end
          host_served <= 1'b1;
        end else begin
          host_count <= host_count + 1;
        end
      end
    end
  end

  // log the accesses that reach the register file
  always @(posedge clk) begin
    if (rst_n && acc_req) begin
      issued.push_back('{acc_we, acc_addr, acc_wdata, $realtime});
    end
  end

  // log every acknowledge that the host sees
  always @(posedge reg_clk) begin
    if (reg_ack === 1'b1 && ack_before !== 1'b1) begin
      acks.push_back('{reg_rdata, $realtime});
    end
    ack_before <= reg_ack;
  end

  // flag an acknowledge that no request asked for
  always @(posedge reg_clk) begin
    if (reg_ack && !ack_seen && !req_before) begin
      $display("ERROR %t: reg_ack rose while reg_req was low", $realtime);
      errors++;
    end
    ack_seen <= reg_ack;
    req_before <= reg_req;
  end

  // flag a second access while one is open
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_access <= 1'b0;
    end else begin
      if (acc_req && open_access) begin
        $display("ERROR %t: access issued while another was open", $realtime);
        errors++;
      end
      if (acc_req) begin
        open_access <= 1'b1;
      end else if (acc_done) begin
        open_access <= 1'b0;
      end
    end
  end

  // flag request fields that change while the compute side may capture them
  // A compute side in reset, or one not yet armed by a low request, takes
  // nothing from the synchronizer.
  always @(posedge reg_clk) begin
    if (dut_port.issue && rst_n
        && (dut_port.armed || !dut_port.req_sync)
        && (dut_port.u_req_sync.stage1 || dut_port.req_sync)) begin
      $display("ERROR %t: request fields changed while the request was crossing", $realtime);
      errors++;
    end
  end

  // flag read data that changes while the acknowledge is crossing
  always @(posedge clk) begin
    if (dut_port.finish && dut_port.req_sync && !dut_port.armed && dut_port.req_level
        && (dut_port.u_ack_sync.stage1 || dut_port.ack_sync)) begin
      $display("ERROR %t: read data changed while the acknowledge was crossing", $realtime);
      errors++;
    end
  end

  task automatic check(input string what, input logic [31:0] got, input logic [31:0] want);
    if (got !== want) begin
      $display("ERROR %t %s: got %h, expected %h", $realtime, what, got, want);
      errors++;
    end
  endtask

  // raise a request on the next reg_clk edge
  task automatic raise(input logic we, input logic [9:0] addr, input logic [31:0] wdata);
    @(posedge reg_clk);
    #1;
    reg_we = we;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req = 1'b1;
  endtask

  // wait for the acknowledge, then finish the handshake
  task automatic finish(output logic [31:0] rdata, output int cycles);
    cycles = 0;
    while (reg_ack !== 1'b1) begin
      @(posedge reg_clk);
      #1;
      cycles++;
      if (cycles > 2000) begin
        $display("ERROR %t: no acknowledge for %h", $realtime, reg_addr);
        errors++;
        break;
      end
    end
    rdata = reg_rdata;
    reg_req = 1'b0;
    while (reg_ack === 1'b1) begin
      @(posedge reg_clk);
      #1;
    end
  endtask

  task automatic access(input logic we, input logic [9:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata);
    int cycles;
    raise(we, addr, wdata);
    finish(rdata, cycles);
  endtask

  task automatic expect_reg(input logic [9:0] addr, input logic [31:0] want);
    logic [31:0] rdata;
    access(1'b0, addr, 32'd0, rdata);
    check($sformatf("read %h", addr), rdata, want);
  endtask

  task automatic write_reg(input logic [9:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    access(1'b1, addr, wdata, unused);
  endtask

  function automatic logic [31:0] window_value(input int p);
    return 32'h0000_1100 + 32'(p * 7);
  endfunction

  // load distinct window values
  task automatic fill_window();
    for (int p = 0; p < 16; p++) begin
      write_reg(10'h200 + 10'(p), window_value(p));
    end
  endtask

  // reset the register side while an access is open
  task automatic reg_reset_case(input int phase_ps, input int kind);
    logic [31:0] rdata;
    logic [9:0]  first_addr;
    logic [9:0]  next_addr;
    int          cycles;
    first_addr = (kind == 0) ? 10'h203 : ((kind == 1) ? 10'h0A0 + 10'(phase_ps % 64) : 10'h214);
    next_addr = (kind == 0) ? 10'h10C : ((kind == 1) ? 10'h20B : 10'h0C3);
    host_delay = (kind == 1) ? 60 : 3;
    raise(1'b0, first_addr, 32'd0);
    #(phase_ps * 1ps);
    reg_rst_pin_n = 1'b0;
    reg_req = 1'b0;
    #(reg_half * 3);
    reg_rst_pin_n = 1'b1;
    raise(1'b0, next_addr, 32'd0);
    finish(rdata, cycles);
    if (next_addr[9]) begin
      check($sformatf("after register reset, phase %0d ps", phase_ps), rdata, window_value(int'(next_addr[3:0])));
    end else begin
      check($sformatf("after register reset, phase %0d ps", phase_ps), rdata, {8'd0, replica[next_addr[8:0]]});
    end
  endtask

  // reset the compute side while an access is open
  task automatic compute_reset_case(input int phase_ps, input int length_ps, input int kind);
    logic [31:0] rdata;
    logic [31:0] want;
    logic [9:0]  addr;
    int          cycles;
    addr = 10'h040 + 10'(phase_ps % 200);
    host_delay = (kind == 0) ? 2 : 40;
    if (kind == 2) begin
      want = 32'h00C0_FFEE ^ 32'(phase_ps);
      want[31:24] = 8'd0;
      raise(1'b1, addr, want);
    end else begin
      want = {8'd0, replica[addr[8:0]]};
      raise(1'b0, addr, 32'd0);
    end
    #(phase_ps * 1ps);
    rst_pin_n = 1'b0;
    #(length_ps * 1ps);
    rst_pin_n = 1'b1;
    finish(rdata, cycles);
    if (kind == 2) begin
      access(1'b0, addr, 32'd0, rdata);
    end
    check($sformatf("across compute reset, phase %0d ps, length %0d ps", phase_ps, length_ps), rdata, want);
  endtask

  // count the clk edges that sample the compute reset pin low, and note
  // whether the domain behind the synchronizer entered reset
  always @(posedge clk) begin
    if (pulse_watch) begin
      pulse_edges.push_back($realtime);
      if (rst_pin_n === 1'b0) begin
        low_edges++;
      end
    end
  end

  always @(negedge rst_n) begin
    if (pulse_watch) begin
      domain_reset = 1'b1;
    end
  end

  // Reset the compute side with the port idle and access it at once. The
  // domain enters reset only when two clk edges sample the pin low, and
  // keeps the window value it had otherwise.
  task automatic compute_reset_idle(input int length_ps);
    logic [31:0] rdata;
    int          cycles;
    realtime     fell_at;
    realtime     rose_at;
    bit          on_edge;
    write_reg(10'h20A, 32'h0000_2A0A);
    @(posedge reg_clk);
    pulse_edges.delete();
    low_edges = 0;
    domain_reset = 1'b0;
    pulse_watch = 1'b1;
    #(length_ps * 1ps % 7000 * 1ps);
    rst_pin_n = 1'b0;
    fell_at = $realtime;
    #(length_ps * 1ps);
    rst_pin_n = 1'b1;
    rose_at = $realtime;
    repeat (3) @(posedge clk);
    pulse_watch = 1'b0;
    on_edge = 1'b0;
    foreach (pulse_edges[i]) begin
      if (pulse_edges[i] == fell_at || pulse_edges[i] == rose_at) begin
        on_edge = 1'b1;
      end
    end
    if (!on_edge && domain_reset != (low_edges >= 2)) begin
      $display("ERROR %t: a compute reset pulse of %0d ps sampled low by %0d clk edges %s the domain", $realtime,
               length_ps, low_edges, domain_reset ? "reset" : "did not reset");
      errors++;
    end
    if (domain_reset) begin
      pulses_reset++;
    end else begin
      pulses_filtered++;
    end
    raise(1'b0, 10'h1F0, 32'd0);
    finish(rdata, cycles);
    check("first access after compute reset", rdata, {8'd0, replica[9'h1F0]});
    expect_reg(10'h20A, domain_reset ? 32'h0000_7FFF : 32'h0000_2A0A);
  endtask

  // measure the handshake latency of local reads
  task automatic measure();
    logic [31:0] rdata;
    int cycles;
    latency_min = 1000;
    latency_max = 0;
    for (int i = 0; i < 40; i++) begin
      raise(1'b0, 10'h214, 32'd0);
      finish(rdata, cycles);
      check("IDENT", rdata, 32'h4B50_0005);
      latency_min = (cycles < latency_min) ? cycles : latency_min;
      latency_max = (cycles > latency_max) ? cycles : latency_max;
      #(i * 1.37ns);
    end
  endtask

  // set status flags from the compute side
  task automatic pulse_status(input logic [5:0] flags);
    @(posedge clk);
    #1;
    status_set = flags;
    @(posedge clk);
    #1;
    status_set = 6'd0;
  endtask

  // reset the register side while a replica write waits behind a multiply
  // The write reaches the RAM about 260 clk cycles after the compute side
  // takes it. The register side is reset wait_clk cycles into that wait, and
  // the next request, a read of IDENT or STATUS, rises raise_reg reg_clk
  // cycles after the reset ends, or after the write has landed if
  // after_landing is set.
  task automatic waiting_write_case(input int wait_clk, input int raise_reg, input bit after_landing,
                                    input bit read_status, input bit write_b);
    logic [31:0] rdata;
    logic [31:0] want;
    logic [9:0]  old_addr;
    logic [31:0] old_wdata;
    logic [9:0]  new_addr;
    logic [5:0]  flags;
    int          cycles;
    int          waited;
    string       name;

    name = $sformatf("waiting write, reset %0d clk in, next %s %0d reg_clk %s", wait_clk,
                     read_status ? "STATUS" : "IDENT", raise_reg, after_landing ? "after it lands" : "after the reset");
    old_addr = {1'b0, write_b, 8'(wait_clk * 3 + raise_reg)};
    old_wdata = {8'd0, 24'(24'h5A0000 + wait_clk * 97 + raise_reg)};
    new_addr = read_status ? 10'h212 : 10'h214;
    flags = 6'(wait_clk + raise_reg) | 6'd1;

    // start from a known STATUS
    host_delay = 2;
    replica_busy = 2'b01;
    write_reg(10'h212, 32'h7F);
    pulse_status(flags);
    want = read_status ? {25'd0, !write_b, flags} : 32'h4B50_0005;
    issued.delete();
    landed.delete();
    acks.delete();

    // start the write and reset the register side during its wait
    host_delay = 258;
    raise(1'b1, old_addr, old_wdata);
    cycles = 0;
    while (issued.size() == 0 && cycles < 100) begin
      @(posedge clk);
      cycles++;
    end
    repeat (wait_clk) @(posedge clk);
    #1;
    reg_rst_pin_n = 1'b0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = 10'h3FF;
    reg_wdata = 32'hFFFF_FFFF;
    #(reg_half * 4);
    reg_rst_pin_n = 1'b1;

    // raise the next request
    if (after_landing) begin
      cycles = 0;
      while (landed.size() == 0 && cycles < 400) begin
        @(posedge clk);
        cycles++;
      end
    end
    repeat (raise_reg) @(posedge reg_clk);
    raise(1'b0, new_addr, 32'd0);
    if (landed.size() == 0) begin
      raised_before++;
    end else begin
      raised_after++;
    end
    finish(rdata, cycles);

    // check what each side saw
    check({name, ": read data"}, rdata, want);
    if (issued.size() != 2) begin
      $display("ERROR %s: %0d accesses reached the register file, expected 2", name, issued.size());
      errors++;
    end else begin
      check({name, ": waiting write, write select"}, issued[0].we, 1'b1);
      check({name, ": waiting write, address"}, issued[0].addr, old_addr);
      check({name, ": waiting write, data"}, issued[0].wdata, old_wdata);
      check({name, ": next access, write select"}, issued[1].we, 1'b0);
      check({name, ": next access, address"}, issued[1].addr, new_addr);
    end
    if (landed.size() != 1) begin
      $display("ERROR %s: %0d replica writes, expected 1", name, landed.size());
      errors++;
    end else begin
      waited = int'((landed[0].at - issued[0].at) / (2 * clk_half));
      waited_min = (waited < waited_min) ? waited : waited_min;
      waited_max = (waited > waited_max) ? waited : waited_max;
      check({name, ": replica write, address"}, landed[0].addr, old_addr);
      check({name, ": replica write, data"}, landed[0].wdata, old_wdata);
      if (issued.size() == 2 && issued[1].at < landed[0].at) begin
        $display("ERROR %s: the next access started before the waiting write landed", name);
        errors++;
      end
    end
    if (acks.size() != 1) begin
      $display("ERROR %s: the host saw %0d acknowledges, expected 1", name, acks.size());
      errors++;
    end else begin
      check({name, ": acknowledged data"}, acks[0].rdata, want);
      if (issued.size() == 2 && acks[0].at < issued[1].at) begin
        $display("ERROR %s: acknowledge before the next access reached the register file", name);
        errors++;
      end
    end

    // check the write landed and the port still works
    host_delay = 2;
    expect_reg(old_addr, old_wdata);
    write_reg(10'h20E, 32'h0000_0E00 + 32'(wait_clk));
    expect_reg(10'h20E, 32'h0000_0E00 + 32'(wait_clk));
    expect_reg(10'h214, 32'h4B50_0005);
    write_reg(10'h20E, window_value(14));
    replica_busy = 2'b00;
  endtask

  task automatic waiting_write_all();
    int points [7] = '{2, 30, 90, 150, 210, 245, 256};
    $display("port: register reset while a replica write waits");
    raised_before = 0;
    raised_after = 0;
    waited_min = 1000;
    waited_max = 0;
    foreach (points[i]) begin
      for (int raise_reg = 0; raise_reg < 8; raise_reg += 3) begin
        waiting_write_case(points[i], raise_reg, 1'b0, (i + raise_reg) % 2 == 1, raise_reg == 3);
      end
      waiting_write_case(points[i], 0, 1'b1, i % 2 == 0, 1'b0);
      waiting_write_case(points[i], 2, 1'b1, i % 2 == 1, 1'b1);
    end
    write_reg(10'h212, 32'h7F);
    $display("port: the write waited %0d to %0d clk cycles, the next request rose before it landed in %0d cases and after in %0d",
             waited_min, waited_max, raised_before, raised_after);
    if (raised_before < 10 || raised_after < 10) begin
      $display("ERROR the waiting-write cases did not cover both orders");
      errors++;
    end
    if (waited_min < 255 || waited_max > 265) begin
      $display("ERROR the waiting write did not wait about 260 clk cycles");
      errors++;
    end
  endtask

  // write every named register and two unused addresses, and check the read
  // data that comes with each acknowledge
  task automatic write_ack_case(input string name, input logic [9:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    access(1'b1, addr, wdata, rdata);
    check($sformatf("reg_rdata with the acknowledge of a write of %s (%h)", name, addr), rdata, 32'd0);
  endtask

  task automatic write_acknowledges();
    $display("port: read data of write acknowledges");
    host_delay = 5;
    for (int p = 0; p < 16; p++) begin
      write_ack_case($sformatf("WINDOW[%0d]", p), 10'h200 + 10'(p), window_value(p));
    end
    write_ack_case("THRESHOLD", 10'h210, 32'h0000_0ABC);
    write_ack_case("CONTROL", 10'h211, 32'd1);
    pulse_status(6'b00_0101);
    write_ack_case("STATUS", 10'h212, 32'h0000_00FF);
    write_ack_case("CPI_STATE", 10'h213, 32'h0000_000F);
    write_ack_case("IDENT", 10'h214, 32'hFFFF_FFFF);
    write_ack_case("REPLICA_A[7]", 10'h007, {8'd0, replica[9'h007]});
    write_ack_case("REPLICA_B[7]", 10'h107, {8'd0, replica[9'h107]});
    write_ack_case("unused", 10'h215, 32'hFFFF_FFFF);
    write_ack_case("unused", 10'h3FF, 32'hFFFF_FFFF);
    expect_reg(10'h211, 32'd1);
    expect_reg(10'h214, 32'h4B50_0005);
  endtask

  task automatic run_all(input realtime clk_period, input realtime reg_period);
    logic [31:0] rdata;
    clk_half = clk_period / 2;
    reg_half = reg_period / 2;
    $display("port: clk %0.3f ns, reg_clk %0.3f ns", clk_period, reg_period);

    // reset both sides
    rst_pin_n = 1'b0;
    reg_rst_pin_n = 1'b0;
    #(reg_period * 3);
    rst_pin_n = 1'b1;
    reg_rst_pin_n = 1'b1;

    $display("port: latency");
    measure();
    $display("port: reg_req to reg_ack %0d to %0d reg_clk cycles", latency_min, latency_max);

    $display("port: every register");
    expect_reg(10'h213, 32'h0000_1234);
    expect_reg(10'h211, 32'd0);
    expect_reg(10'h212, 32'd0);
    fill_window();
    write_reg(10'h210, 32'h0000_0ABC);
    for (int p = 0; p < 16; p++) begin
      expect_reg(10'h200 + 10'(p), window_value(p));
    end
    expect_reg(10'h210, 32'h0000_0ABC);
    write_reg(10'h211, 32'd1);
    expect_reg(10'h211, 32'd1);
    expect_reg(10'h215, 32'd0);
    write_acknowledges();
    for (int k = 0; k < 512; k += 17) begin
      host_delay = k % 70;
      write_reg(10'(k), 32'h00A5_0000 + 32'(k));
      expect_reg(10'(k), 32'h00A5_0000 + 32'(k));
    end

    waiting_write_all();

    $display("port: register reset in flight");
    for (int phase = 0; phase < 700_000; phase += 13_100) begin
      reg_reset_case(phase, (phase / 13_100) % 3);
    end
    fill_window();

    $display("port: compute reset in flight");
    for (int phase = 0; phase < 700_000; phase += 11_900) begin
      compute_reset_case(phase, (phase % 3 == 0) ? 2_000 : 95_000, (phase / 11_900) % 3);
    end

    $display("port: compute reset while idle");
    for (int length = 1_000; length < 200_000; length += 23_000) begin
      compute_reset_idle(length);
    end
    $display("port: %0d idle compute reset pulses reset the domain so far, %0d left it running", pulses_reset,
             pulses_filtered);
  endtask

  initial begin
    for (int k = 0; k < 512; k++) begin
      replica[k] = 24'(k * 24'h2F3B1 + 24'h51);
    end
    #1;
    run_all(8.51, 40.0);
    run_all(8.51, 37.3);
    run_all(10.7, 41.9);
    run_all(7.3, 23.1);
    run_all(12.0, 25.0);
    if (errors == 0) begin
      $display("port: PASS");
    end else begin
      $error("port: FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule

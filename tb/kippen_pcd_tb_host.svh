// Register-port host

localparam logic [9:0] ADDR_REPLICA_A = 10'h000;
localparam logic [9:0] ADDR_REPLICA_B = 10'h100;
localparam logic [9:0] ADDR_WINDOW = 10'h200;
localparam logic [9:0] ADDR_THRESHOLD = 10'h210;
localparam logic [9:0] ADDR_CONTROL = 10'h211;
localparam logic [9:0] ADDR_STATUS = 10'h212;
localparam logic [9:0] ADDR_CPI_STATE = 10'h213;
localparam logic [9:0] ADDR_IDENT = 10'h214;

localparam logic [31:0] IDENT_VALUE = 32'h4B50_0005;
localparam logic [15:0] WINDOW_RESET = 16'h7FFF;
localparam logic [11:0] THRESHOLD_RESET = 12'h0C0;

localparam logic [7:0] STROBE_IGNORED = 8'h01;
localparam logic [7:0] OVERRUN = 8'h02;
localparam logic [7:0] PULSE_EXTRA = 8'h04;
localparam logic [7:0] CPI_EARLY = 8'h08;
localparam logic [7:0] WAVE_RESERVED = 8'h10;
localparam logic [7:0] WINDOW_LATE = 8'h20;
localparam logic [7:0] REPLICA_CLASH = 8'h40;
localparam logic [7:0] CPI_DROPPED = 8'h80;
localparam logic [31:0] STATUS_MASK = 32'hFFF;

// CPI_STATE fields
localparam logic [31:0] CPI_STATE_MASK = 32'hF1FF;
localparam int FRAMING_BIT = 13;
localparam int REPLICA_A_BUSY_BIT = 14;
localparam int REPLICA_B_BUSY_BIT = 15;

// An access takes about 8 reg_clk cycles, and up to about 60 more behind a
// replica multiply. Cycles spent in either reset do not count.
localparam int ACK_LIMIT = 150;

bit          host_lock = 1'b0;
realtime     host_ack_at = 0.0;
longint      host_req_cycle = 0;
longint      host_ack_cycle = 0;
bit          reg_checks_on = 1'b0;
int          host_accesses = 0;
int          host_slowest = 0;
logic [15:0] staged_window [16];
logic [11:0] staged_threshold = THRESHOLD_RESET;

// port monitor state
logic ack_last = 1'b0;
logic req_last = 1'b0;
logic [31:0] rdata_last = '0;
bit write_rdata_seen = 1'b0;

task automatic host_acquire();
  while (host_lock)
    @(posedge reg_clk);
  host_lock = 1'b1;
endtask

task automatic host_release();
  host_lock = 1'b0;
endtask

// Read the port 1 ns after each edge. Simulators differ in whether a thread
// woken by the edge sees the outputs from before or after it.
task automatic reg_edge();
  @(posedge reg_clk);
  #1.0;
endtask

// One four-phase transfer. It can start at any time and returns 1 ns after the
// edge that shows reg_ack low again, so the next request can rise in the
// following cycle.
task automatic reg_transfer(input bit write, input logic [9:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output int waited);
  int counted;

  rdata = 'x;
  waited = 0;
  host_req_cycle = cycle;
  reg_we <= write;
  reg_addr <= addr;
  reg_req <= 1'b1;

  // reg_wdata is don't-care on a read, so drive noise to catch a read that writes
  if (write)
    reg_wdata <= wdata;
  else
    reg_wdata <= $urandom;

  // wait for the acknowledge
  counted = 0;
  do begin
    reg_edge();
    waited++;
    if (rst_n === 1'b1 && reg_rst_n === 1'b1)
      counted++;
  end while (reg_ack !== 1'b1 && counted < ACK_LIMIT);
  if (reg_ack !== 1'b1) begin
    fail($sformatf("register %s of %03h: no reg_ack after %0d cycles", write ? "write" : "read", addr, counted));
    reg_req <= 1'b0;
    return;
  end
  host_ack_at = $realtime;
  host_ack_cycle = cycle;
  rdata = reg_rdata;
  if (!write && $isunknown(rdata))
    fail($sformatf("register read of %03h: reg_rdata unknown with reg_ack", addr));
  reg_req <= 1'b0;

  // wait for the acknowledge to fall
  counted = 0;
  do begin
    reg_edge();
    if (rst_n === 1'b1 && reg_rst_n === 1'b1)
      counted++;
  end while (reg_ack !== 1'b0 && counted < ACK_LIMIT);
  if (reg_ack !== 1'b0)
    fail($sformatf("register %s of %03h: reg_ack still high %0d cycles after reg_req fell",
                   write ? "write" : "read", addr, counted));
  host_accesses++;
  if (waited > host_slowest)
    host_slowest = waited;
endtask

task automatic reg_write(input logic [9:0] addr, input logic [31:0] data);
  logic [31:0] unused;
  int waited;

  host_acquire();
  reg_transfer(1'b1, addr, data, unused, waited);
  host_release();
  if (addr >= ADDR_WINDOW && addr < ADDR_WINDOW + 16)
    staged_window[addr - ADDR_WINDOW] = data[15:0];
  if (addr == ADDR_THRESHOLD)
    staged_threshold = data[11:0];
endtask

task automatic reg_read(input logic [9:0] addr, output logic [31:0] data);
  int waited;

  host_acquire();
  reg_transfer(1'b0, addr, 32'h0, data, waited);
  host_release();
endtask

// Compare only the bits in mask, because the interface does not say what the
// unused bits of a register read. Read twice, because a read must not change
// any register.
task automatic reg_expect(input logic [9:0] addr, input logic [31:0] expected, input logic [31:0] mask,
                          input string what);
  logic [31:0] data;

  for (int read_index = 0; read_index < 2; read_index++) begin
    reg_read(addr, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: register %03h reads %08h on read %0d, expected %08h under mask %08h",
                     what, addr, data, read_index + 1, expected, mask));
  end
endtask

// STATUS bits 11:8 (DROPPED_CPI) hold the count of the last dropped CPI
// until the next drop or a compute reset, so every STATUS check expects the
// run's own value.
logic [3:0] dropped_expected = 4'h0;

task automatic expect_status(input logic [7:0] flags, input string what);
  reg_expect(ADDR_STATUS, {20'h0, dropped_expected, flags}, STATUS_MASK, what);
  $display("[%0d] host: STATUS %03h checked, %s", cycle, {dropped_expected, flags}, what);
endtask

task automatic clear_status(input logic [7:0] flags);
  reg_write(ADDR_STATUS, {24'h0, flags});
endtask

// busy bits that a CPI with this wave select sets while it is framed
function automatic logic [1:0] busy_of_wave(input logic [1:0] wave);
  case (wave)
    2'd0: return 2'b01;
    2'd1: return 2'b10;
    2'd2: return 2'b11;
    default: return 2'b00;
  endcase
endfunction

function automatic logic [1:0] busy_bits(input logic [31:0] state);
  return {state[REPLICA_B_BUSY_BIT], state[REPLICA_A_BUSY_BIT]};
endfunction

task automatic host_wait_clk(input int stage);
  while (clk_stage < stage)
    @(posedge reg_clk);
endtask

task automatic write_params(input int c);
  for (int p = 0; p < 16; p++)
    reg_write(ADDR_WINDOW + 10'(p), {16'h0, case_window[16 * c + p][15:0]});
  reg_write(ADDR_THRESHOLD, {20'h0, cpi_threshold(c)});
endtask

task automatic load_replicas(input bit load_a, input bit load_b);
  $display("[%0d] host: loading replica%s%s", cycle, load_a ? " A" : "", load_b ? " B" : "");
  for (int k = 0; k < 256; k++) begin
    if (load_a)
      reg_write(ADDR_REPLICA_A + 10'(k), {8'h0, case_replica[k][23:0]});
    if (load_b)
      reg_write(ADDR_REPLICA_B + 10'(k), {8'h0, case_replica[256 + k][23:0]});
  end
  $display("[%0d] host: replicas loaded", cycle);
endtask

// Register writes for each CPI of the case, each after the previous CPI's
// tbi_cpi so that copy does not take them. A CPI without APPLY that comes
// before one with APPLY gets the next window staged ahead of its own tbi_cpi,
// which shows that a tbi_cpi without APPLY leaves the committed set alone.
task automatic host_cpi_jobs(input bit check_control);
  for (int c = 0; c < case_cpis; c++) begin
    while (cpis_sent < c)
      @(posedge reg_clk);
    if (check_control && c > 0 && cpi_apply(c - 1))
      reg_expect(ADDR_CONTROL, 32'h0, 32'h1, $sformatf("APPLY after the tbi_cpi of CPI %0d", c - 1));
    if (cpi_apply(c)) begin
      if (c == 0 || cpi_apply(c - 1))
        write_params(c);
      reg_write(ADDR_CONTROL, 32'h1);
      if (check_control) begin
        reg_expect(ADDR_CONTROL, 32'h1, 32'h1, $sformatf("APPLY before CPI %0d", c));
        reg_write(ADDR_CONTROL, 32'h0);
        reg_expect(ADDR_CONTROL, 32'h1, 32'h1, "APPLY after a write of 0");
      end
    end
    if (c + 1 < case_cpis && cpi_apply(c + 1) && !cpi_apply(c))
      write_params(c + 1);
    jobs_done = c + 1;
  end
  if (check_control && cpi_apply(case_cpis - 1)) begin
    while (cpis_sent < case_cpis)
      @(posedge reg_clk);
    reg_expect(ADDR_CONTROL, 32'h0, 32'h1, "APPLY after the last tbi_cpi");
  end
endtask

// reg_clk-domain monitor
always @(posedge reg_clk) begin
  if (reg_checks_on) begin
    if ($isunknown(reg_ack))
      fail("reg_ack is unknown");
    if (reg_rst_n !== 1'b1) begin
      if (reg_ack !== 1'b0)
        fail("reg_ack is high while reg_rst_n is low");
    end else begin
      if (!ack_last && reg_ack === 1'b1 && !req_last)
        fail("reg_ack rose without a request");
      if (ack_last && reg_ack === 1'b0 && req_last)
        fail("reg_ack fell while reg_req was still high");
      if (ack_last && reg_ack === 1'b1 && reg_we === 1'b0 && reg_rdata !== rdata_last)
        fail("reg_rdata changed while reg_ack stayed high");

      // one message for each write acknowledge whose read data is not 0
      if (reg_ack === 1'b1 && reg_we === 1'b1 && reg_rdata !== 32'h0 && !write_rdata_seen) begin
        fail($sformatf("reg_rdata is %08h with the acknowledge of a write of %03h, expected 0", reg_rdata, reg_addr));
        write_rdata_seen = 1'b1;
      end
    end
  end
  if (reg_ack !== 1'b1)
    write_rdata_seen = 1'b0;
  ack_last = reg_ack === 1'b1;
  req_last = reg_req === 1'b1;
  rdata_last = reg_rdata;
end

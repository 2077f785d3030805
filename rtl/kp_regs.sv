// Register file

module kp_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         acc_req,
  input  logic         acc_we,
  input  logic [9:0]   acc_addr,
  input  logic [31:0]  acc_wdata,
  output logic         acc_done,
  output logic [31:0]  acc_rdata,
  output logic         host_req,
  output logic         host_we,
  output logic [8:0]   host_addr,
  output logic [23:0]  host_wdata,
  input  logic         host_ack,
  input  logic [23:0]  host_rdata,
  input  logic         cpi_load,
  input  logic         cpi_half,
  input  logic [1:0]   cpi_wave,
  input  logic [3:0]   cpi_count,
  input  logic [5:0]   status_set,
  input  logic [1:0]   replica_busy,
  input  logic [15:0]  cpi_state,
  input  logic         cpi_dropped,
  input  logic [3:0]   dropped_cpi,
  output logic         count_write,
  output logic [255:0] set0_window,
  output logic [255:0] set1_window,
  output logic [11:0]  set0_threshold,
  output logic [11:0]  set1_threshold,
  output logic [1:0]   set0_wave,
  output logic [1:0]   set1_wave,
  output logic [3:0]   set0_cpi,
  output logic [3:0]   set1_cpi
);

  localparam logic [31:0]  IDENT_VALUE = 32'h4B50_0005;
  localparam logic [255:0] WINDOW_RESET = {16{16'h7FFF}};
  localparam logic [11:0]  THRESHOLD_RESET = 12'h0C0;

  logic [255:0] staged_window;
  logic [11:0]  staged_threshold;
  logic         apply_pending;
  logic         last_half;
  logic [7:0]   status;
  logic         replica_write;
  logic         replica_clash;

  logic         in_replica;
  logic         in_window;
  logic         at_threshold;
  logic         at_control;
  logic         at_status;
  logic         at_cpi_state;
  logic         at_ident;
  logic         local_write;
  logic         window_write;
  logic         threshold_write;
  logic         apply_write;
  logic [7:0]   status_clear;
  logic [15:0]  window_word;
  logic [31:0]  read_value;
  logic [255:0] load_window;
  logic [11:0]  load_threshold;

  logic         staged_enable;
  logic         set0_enable;
  logic         set1_enable;
  logic         staged_clk;
  logic         set0_clk;
  logic         set1_clk;

  // decode the access
  assign in_replica = !acc_addr[9];
  assign in_window = acc_addr[9:4] == 6'b10_0000;
  assign at_threshold = acc_addr == 10'h210;
  assign at_control = acc_addr == 10'h211;
  assign at_status = acc_addr == 10'h212;
  assign at_cpi_state = acc_addr == 10'h213;
  assign at_ident = acc_addr == 10'h214;

  assign local_write = acc_req && acc_we;
  assign window_write = local_write && in_window;
  assign threshold_write = local_write && at_threshold;
  assign apply_write = local_write && at_control && acc_wdata[0];
  assign status_clear = (local_write && at_status) ? acc_wdata[7:0] : 8'd0;
  assign count_write = local_write && at_cpi_state;

  // A replica write that lands while that replica is in use is flagged; it
  // still lands, as the interface states.
  assign replica_write = host_req && host_ack && host_we;
  assign replica_clash = replica_write && replica_busy[host_addr[8]];

  // select the read value
  assign window_word = staged_window[acc_addr[3:0] * 16 +: 16];

  always_comb begin
    read_value = 32'd0;
    if (in_window) begin
      read_value = {16'd0, window_word};
    end
    if (at_threshold) begin
      read_value = {20'd0, staged_threshold};
    end
    if (at_control) begin
      read_value = {31'd0, apply_pending};
    end
    if (at_status) begin
      read_value = {20'd0, dropped_cpi, status};
    end
    if (at_cpi_state) begin
      read_value = {16'd0, cpi_state};
    end
    if (at_ident) begin
      read_value = IDENT_VALUE;
    end
  end

  // complete local accesses in one cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_done <= 1'b0;
      acc_rdata <= 32'd0;
    end else begin
      acc_done <= 1'b0;
      if (acc_req && !in_replica) begin
        acc_done <= 1'b1;
        acc_rdata <= acc_we ? 32'd0 : read_value;
      end
      if (host_req && host_ack && host_we) begin
        acc_done <= 1'b1;
        acc_rdata <= 32'd0;
      end
      if (host_req && host_ack && !host_we) begin
        acc_done <= 1'b1;
        acc_rdata <= {8'd0, host_rdata};
      end
    end
  end

  // pass replica accesses to the multiplier
  // These registers drive the replica RAM's pin registers, which have no
  // reset, so they reset on the clk edge alone: a clear in mid-cycle could
  // reach those pins partly before and partly after their edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_req <= 1'b0;
      host_we <= 1'b0;
      host_addr <= 9'd0;
      host_wdata <= 24'd0;
    end else if (acc_req && in_replica) begin
      host_req <= 1'b1;
      host_we <= acc_we;
      host_addr <= acc_addr[8:0];
      host_wdata <= acc_wdata[23:0];
    end else if (host_ack) begin
      host_req <= 1'b0;
      host_we <= 1'b0;
      host_addr <= 9'd0;
      host_wdata <= 24'd0;
    end
  end

  // track APPLY
  // A write of 1 in the cycle of a copy keeps APPLY set for the next copy.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      apply_pending <= 1'b0;
    end else if (apply_write) begin
      apply_pending <= 1'b1;
    end else if (cpi_load) begin
      apply_pending <= 1'b0;
    end
  end

  // update the sticky flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status <= 8'd0;
    end else begin
      status <= (status & ~status_clear) | {cpi_dropped, replica_clash, status_set};
    end
  end

  // gate the window and threshold clocks
  assign staged_enable = window_write || threshold_write;
  assign set0_enable = cpi_load && !cpi_half;
  assign set1_enable = cpi_load && cpi_half;

  kp_clock_gate u_staged_gate (
    .clk     (clk),
    .en      (staged_enable),
    .test_en (scan_en),
    .gclk    (staged_clk)
  );

  kp_clock_gate u_set0_gate (
    .clk     (clk),
    .en      (set0_enable),
    .test_en (scan_en),
    .gclk    (set0_clk)
  );

  kp_clock_gate u_set1_gate (
    .clk     (clk),
    .en      (set1_enable),
    .test_en (scan_en),
    .gclk    (set1_clk)
  );

  // write the staging registers
  always_ff @(posedge staged_clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_window <= WINDOW_RESET;
      staged_threshold <= THRESHOLD_RESET;
    end else begin
      for (int p = 0; p < 16; p++) begin
        if (window_write && acc_addr[3:0] == p[3:0]) begin
          staged_window[p * 16 +: 16] <= acc_wdata[15:0];
        end
      end
      if (threshold_write) begin
        staged_threshold <= acc_wdata[11:0];
      end
    end
  end

  // remember the half loaded last
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_half <= 1'b0;
    end else if (cpi_load) begin
      last_half <= cpi_half;
    end
  end

  // choose the values for the new CPI
  // The committed window and threshold are not stored on their own. Every copy
  // leaves them in the half it loads, so the half loaded last holds them. An
  // early CPI that refills that same half keeps its values.
  always_comb begin
    if (apply_pending) begin
      load_window = staged_window;
      load_threshold = staged_threshold;
    end else if (last_half) begin
      load_window = set1_window;
      load_threshold = set1_threshold;
    end else begin
      load_window = set0_window;
      load_threshold = set0_threshold;
    end
  end

  // load the parameter set of the half being filled
  always_ff @(posedge set0_clk or negedge rst_n) begin
    if (!rst_n) begin
      set0_window <= WINDOW_RESET;
      set0_threshold <= THRESHOLD_RESET;
      set0_wave <= 2'd0;
      set0_cpi <= 4'd0;
    end else begin
      set0_window <= load_window;
      set0_threshold <= load_threshold;
      set0_wave <= cpi_wave;
      set0_cpi <= cpi_count;
    end
  end

  always_ff @(posedge set1_clk or negedge rst_n) begin
    if (!rst_n) begin
      set1_window <= WINDOW_RESET;
      set1_threshold <= THRESHOLD_RESET;
      set1_wave <= 2'd0;
      set1_cpi <= 4'd0;
    end else begin
      set1_window <= load_window;
      set1_threshold <= load_threshold;
      set1_wave <= cpi_wave;
      set1_cpi <= cpi_count;
    end
  end

endmodule

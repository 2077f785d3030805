// Register port and handshake crossing

module kp_cfg_port (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        test_en,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [9:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        clk,
  input  logic        rst_n,
  output logic        acc_req,
  output logic        acc_we,
  output logic [9:0]  acc_addr,
  output logic [31:0] acc_wdata,
  input  logic        acc_done,
  input  logic [31:0] acc_rdata
);

  // register side
  logic        req_level;
  logic        hold_we;
  logic [9:0]  hold_addr;
  logic [31:0] hold_wdata;
  logic        ack_sync;
  logic        ready_sync;
  logic        issue;
  logic        complete;
  logic        withdraw;
  logic        hold_clk;
  logic        rdata_clk;

  // compute side
  logic        req_sync;
  logic        armed;
  logic        ready;
  logic        busy;
  logic        ack_level;
  logic [31:0] rdata_hold;
  logic        start;
  logic        finish;
  logic        respond;
  logic        access_clk;
  logic        respond_clk;

  // bring the acknowledge and the compute status into reg_clk
  // The acknowledge resets to 1 and the status to 0, so that after a reset
  // of this side no request is raised before both show their real levels.
  kp_sync #(.RESET_VALUE(1'b1)) u_ack_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (ack_level),
    .q     (ack_sync)
  );

  kp_sync #(.RESET_VALUE(1'b0)) u_ready_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (ready),
    .q     (ready_sync)
  );

  // decide the register-side step
  assign issue = reg_req && !req_level && !reg_ack && ready_sync && !ack_sync;
  assign complete = req_level && ack_sync;
  assign withdraw = req_level && !ack_sync && !ready_sync;

  // raise and drop the request level
  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      req_level <= 1'b0;
    end else if (issue) begin
      req_level <= 1'b1;
    end else if (complete || withdraw) begin
      req_level <= 1'b0;
    end
  end

  // hold the request fields while they cross
  // These registers have no reset, so a reset of either side never changes
  // a field that the compute side may be capturing.
  kp_clock_gate u_hold_gate (
    .clk     (reg_clk),
    .en      (issue),
    .test_en (test_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_we <= reg_we;
    hold_addr <= reg_addr;
    hold_wdata <= reg_wdata;
  end

  // acknowledge the host
  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      reg_ack <= 1'b0;
    end else if (complete) begin
      reg_ack <= 1'b1;
    end else if (!reg_req) begin
      reg_ack <= 1'b0;
    end
  end

  // capture the read data with the acknowledge
  kp_clock_gate u_rdata_gate (
    .clk     (reg_clk),
    .en      (complete),
    .test_en (test_en),
    .gclk    (rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      reg_rdata <= 32'd0;
    end else begin
      reg_rdata <= rdata_hold;
    end
  end

  // bring the request into clk
  // The synchronizer resets to 1, so a request that is still high after a
  // compute reset is never taken as a new one.
  kp_sync #(.RESET_VALUE(1'b1)) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req_level),
    .q     (req_sync)
  );

  // decide the compute-side step
  assign start = req_sync && armed && !busy && !ack_level;
  assign finish = busy && acc_done;

  // arm on a low request
  // A request that falls during an access leaves the port armed, which also
  // withholds the acknowledge of that access.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (!req_sync) begin
      armed <= 1'b1;
    end else if (start) begin
      armed <= 1'b0;
    end
  end

  // report readiness once the request was seen low after reset
  // Holding the status until then makes even a short compute reset visible
  // to the register side, which must drop its request to end it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else if (!req_sync) begin
      ready <= 1'b1;
    end
  end

  // capture the fields and issue the access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_req <= 1'b0;
      busy <= 1'b0;
    end else begin
      acc_req <= start;
      if (start) begin
        busy <= 1'b1;
      end else if (finish) begin
        busy <= 1'b0;
      end
    end
  end

  kp_clock_gate u_access_gate (
    .clk     (clk),
    .en      (start),
    .test_en (test_en),
    .gclk    (access_clk)
  );

  always_ff @(posedge access_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_we <= 1'b0;
      acc_addr <= 10'd0;
      acc_wdata <= 32'd0;
    end else begin
      acc_we <= hold_we;
      acc_addr <= hold_addr;
      acc_wdata <= hold_wdata;
    end
  end

  // raise the acknowledge unless the request fell
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_level <= 1'b0;
    end else if (finish && req_sync && !armed) begin
      ack_level <= 1'b1;
    end else if (!req_sync) begin
      ack_level <= 1'b0;
    end
  end

  // hold the read data while it crosses
  assign respond = finish && req_sync && !armed;

  kp_clock_gate u_respond_gate (
    .clk     (clk),
    .en      (respond),
    .test_en (test_en),
    .gclk    (respond_clk)
  );

  always_ff @(posedge respond_clk) begin
    rdata_hold <= acc_rdata;
  end

endmodule

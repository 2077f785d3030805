// Kippen-PCD top

module kippen_pcd
  import kp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        smp_valid,
  input  logic [15:0] smp_i,
  input  logic [15:0] smp_q,

  output logic        rpt_valid,
  output logic [31:0] rpt_data,

  input  logic        tbi_pulse,
  input  logic        tbi_cpi,
  input  logic [1:0]  tbi_wave,
  output logic        tbo_pulse,
  output logic        tbo_cpi,
  output logic [1:0]  tbo_wave,

  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [9:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]  scan_out
);

  // resets
  logic         core_rst_n;
  logic         port_rst_n;

  // loader and sequencer
  logic         frame;
  logic         window_open;
  logic         window_done;
  logic         load_wr_en;
  logic [7:0]   load_wr_addr;
  logic [31:0]  load_wr_data;
  logic [2:0]   role_load;
  logic [2:0]   role_unit0;
  logic [2:0]   role_unit1;

  // unit 0 and the replica RAM
  logic         rtu0_start;
  logic         rtu0_inverse;
  logic         rtu0_multiply;
  logic         rtu0_use_b;
  logic         rtu0_busy;
  logic         rtu0_done;
  logic         rtu0_multiplying;
  logic         rtu0_clk;
  logic         rtu0_rd_en;
  logic [7:0]   rtu0_rd_addr;
  logic         rtu0_wr_en;
  logic [7:0]   rtu0_wr_addr;
  logic [31:0]  rtu0_wr_data;
  logic [31:0]  unit0_rd_data;
  logic         replica_clk;
  logic         replica_rd_en;
  logic [7:0]   replica_rd_addr;
  logic [47:0]  replica_rd_data;

  // unit 1 clients
  logic         rtu1_start;
  logic         rtu1_busy;
  logic         rtu1_done;
  logic         rtu1_rd_en;
  logic [7:0]   rtu1_rd_addr;
  logic         rtu1_wr_en;
  logic [7:0]   rtu1_wr_addr;
  logic [31:0]  rtu1_wr_data;
  logic         ct_start;
  logic [3:0]   ct_position;
  logic         ct_pair_add;
  logic         ct_half;
  logic         ct_busy;
  logic         ct_done;
  logic         ct_clk;
  logic         ctw_rd_en;
  logic [7:0]   ctw_rd_addr;
  logic         ctw_wr_en;
  logic [7:0]   ctw_wr_addr;
  logic [31:0]  ctw_wr_data;
  logic [31:0]  unit1_rd_data;

  // corner-turn clients
  logic         w_rd_en;
  logic         w_wr_en;
  logic         w_macro;
  logic [8:0]   w_addr;
  logic         w_wr_macro;
  logic [8:0]   w_wr_addr;
  logic [63:0]  w_wdata;
  logic [1:0]   w_slot_we;
  logic [63:0]  w_rdata;
  logic         d_rd_en;
  logic         d_wr_en;
  logic         d_macro;
  logic [8:0]   d_addr;
  logic [63:0]  d_wdata;
  logic [1:0]   d_slot_we;
  logic [63:0]  d_rdata;
  logic         f_rd_en;
  logic         f_wr_en;
  logic         f_macro;
  logic [8:0]   f_addr;
  logic [63:0]  f_wdata;
  logic [1:0]   f_slot_we;
  logic [63:0]  f_rdata;

  // post-CPI passes
  logic         doppler_start;
  logic         doppler_busy;
  logic         doppler_clk;
  logic         cfar_start;
  logic         cfar_busy;
  logic         cfar_clk;

  // The post-CPI passes run on a fixed timeline and nothing waits for
  // their done pulses.
  /* verilator lint_off UNUSEDSIGNAL */
  logic         doppler_done;
  logic         cfar_done;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         post_half;
  logic         post_pair;
  logic [255:0] post_window;
  logic [11:0]  post_threshold;
  logic [3:0]   post_cpi;

  // register file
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
  logic         cpi_load;
  logic         cpi_half;
  logic [1:0]   cpi_wave;
  logic [3:0]   cpi_count;
  logic         count_write;
  logic [5:0]   status_set;
  logic         cpi_dropped;
  logic [3:0]   dropped_cpi;
  logic [1:0]   replica_busy;
  logic [15:0]  cpi_state;
  logic [255:0] set0_window;
  logic [255:0] set1_window;
  logic [11:0]  set0_threshold;
  logic [11:0]  set1_threshold;
  logic [1:0]   set0_wave;
  logic [1:0]   set1_wave;
  logic [3:0]   set0_cpi;
  logic [3:0]   set1_cpi;

  // Scan chains are stitched after placement, so the outputs stay tied off
  // in the RTL.
  assign scan_out = '0;

  // synchronize resets
  // The compute reset asserts on a clk edge too. A clear in mid-cycle
  // could reach the pin registers of the replica RAM, which have no reset,
  // partly before and partly after their edge, and write a wrong word.
  kp_reset_sync #(
    .ASSERT_ON_EDGE (1'b1)
  ) u_rst_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  kp_reset_sync u_reg_rst_sync (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (port_rst_n)
  );

  // timing bus
  kp_timing_bus u_timing_bus (
    .clk       (clk),
    .tbi_pulse (tbi_pulse),
    .tbi_cpi   (tbi_cpi),
    .tbi_wave  (tbi_wave),
    .tbo_pulse (tbo_pulse),
    .tbo_cpi   (tbo_cpi),
    .tbo_wave  (tbo_wave)
  );

  // samples
  kp_sample_loader u_loader (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_en     (scan_en),
    .smp_valid   (smp_valid),
    .smp_i       (smp_i),
    .smp_q       (smp_q),
    .frame       (frame),
    .window_open (window_open),
    .window_done (window_done),
    .wr_en       (load_wr_en),
    .wr_addr     (load_wr_addr),
    .wr_data     (load_wr_data)
  );

  // sequencer
  kp_sequencer u_sequencer (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .tb_pulse       (tbo_pulse),
    .tb_cpi         (tbo_cpi),
    .tb_wave        (tbo_wave),
    .frame          (frame),
    .window_open    (window_open),
    .window_done    (window_done),
    .role_load      (role_load),
    .role_unit0     (role_unit0),
    .role_unit1     (role_unit1),
    .rtu0_start     (rtu0_start),
    .rtu0_inverse   (rtu0_inverse),
    .rtu0_multiply  (rtu0_multiply),
    .rtu0_use_b     (rtu0_use_b),
    .rtu0_busy      (rtu0_busy),
    .rtu0_done      (rtu0_done),
    .rtu1_start     (rtu1_start),
    .rtu1_busy      (rtu1_busy),
    .rtu1_done      (rtu1_done),
    .ct_start       (ct_start),
    .ct_position    (ct_position),
    .ct_pair_add    (ct_pair_add),
    .ct_half        (ct_half),
    .ct_busy        (ct_busy),
    .ct_done        (ct_done),
    .doppler_start  (doppler_start),
    .cfar_start     (cfar_start),
    .post_half      (post_half),
    .post_pair      (post_pair),
    .post_window    (post_window),
    .post_threshold (post_threshold),
    .post_cpi       (post_cpi),
    .set0_window    (set0_window),
    .set1_window    (set1_window),
    .set0_threshold (set0_threshold),
    .set1_threshold (set1_threshold),
    .set0_wave      (set0_wave),
    .set1_wave      (set1_wave),
    .set0_cpi       (set0_cpi),
    .set1_cpi       (set1_cpi),
    .cpi_load       (cpi_load),
    .cpi_half       (cpi_half),
    .cpi_wave       (cpi_wave),
    .cpi_count      (cpi_count),
    .status_set     (status_set),
    .cpi_dropped    (cpi_dropped),
    .dropped_cpi    (dropped_cpi),
    .replica_busy   (replica_busy),
    .cpi_state      (cpi_state),
    .count_write    (count_write),
    .count_value    (acc_wdata[3:0])
  );

  // work buffers
  kp_work_banks u_work_banks (
    .clk           (clk),
    .test_en       (scan_en),
    .role_load     (role_load),
    .role_unit0    (role_unit0),
    .role_unit1    (role_unit1),
    .load_wr_en    (load_wr_en),
    .load_wr_addr  (load_wr_addr),
    .load_wr_data  (load_wr_data),
    .rtu0_rd_en    (rtu0_rd_en),
    .rtu0_rd_addr  (rtu0_rd_addr),
    .rtu0_wr_en    (rtu0_wr_en),
    .rtu0_wr_addr  (rtu0_wr_addr),
    .rtu0_wr_data  (rtu0_wr_data),
    .rtu1_rd_en    (rtu1_rd_en),
    .rtu1_rd_addr  (rtu1_rd_addr),
    .rtu1_wr_en    (rtu1_wr_en),
    .rtu1_wr_addr  (rtu1_wr_addr),
    .rtu1_wr_data  (rtu1_wr_data),
    .ctw_rd_en     (ctw_rd_en),
    .ctw_rd_addr   (ctw_rd_addr),
    .ctw_wr_en     (ctw_wr_en),
    .ctw_wr_addr   (ctw_wr_addr),
    .ctw_wr_data   (ctw_wr_data),
    .unit0_rd_data (unit0_rd_data),
    .unit1_rd_data (unit1_rd_data)
  );

  // range unit 0
  // Its gate and the replica RAM's stay open in reset, so that the
  // registers that reset on the clk edge alone see that edge.
  kp_clock_gate u_cg_rtu0 (
    .clk     (clk),
    .en      (rtu0_start | rtu0_busy | ~core_rst_n),
    .test_en (scan_en),
    .gclk    (rtu0_clk)
  );

  kp_rtu #(
    .REPLICA (1'b1)
  ) u_rtu0 (
    .clk             (rtu0_clk),
    .rst_n           (core_rst_n),
    .test_en         (scan_en),
    .start           (rtu0_start),
    .inverse         (rtu0_inverse),
    .multiply        (rtu0_multiply),
    .use_b           (rtu0_use_b),
    .busy            (rtu0_busy),
    .done            (rtu0_done),
    .multiplying     (rtu0_multiplying),
    .rd_en           (rtu0_rd_en),
    .rd_addr         (rtu0_rd_addr),
    .rd_data         (unit0_rd_data),
    .wr_en           (rtu0_wr_en),
    .wr_addr         (rtu0_wr_addr),
    .wr_data         (rtu0_wr_data),
    .replica_rd_en   (replica_rd_en),
    .replica_rd_addr (replica_rd_addr),
    .replica_rd_data (replica_rd_data)
  );

  // replica RAM
  // The register port reaches the RAM through this unit, so its clock also
  // runs while a host request is pending.
  kp_clock_gate u_cg_replica (
    .clk     (clk),
    .en      (rtu0_multiplying | host_req | ~core_rst_n),
    .test_en (scan_en),
    .gclk    (replica_clk)
  );

  kp_replica_ram u_replica_ram (
    .clk           (replica_clk),
    .rst_n         (core_rst_n),
    .reader_active (rtu0_multiplying),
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

  // range unit 1
  if (RANGE_UNITS > 1) begin : g_unit1
    logic rtu1_clk;

    kp_clock_gate u_cg_rtu1 (
      .clk     (clk),
      .en      (rtu1_start | rtu1_busy | ~core_rst_n),
      .test_en (scan_en),
      .gclk    (rtu1_clk)
    );

    kp_rtu #(
      .REPLICA (1'b0)
    ) u_rtu1 (
      .clk             (rtu1_clk),
      .rst_n           (core_rst_n),
      .test_en         (scan_en),
      .start           (rtu1_start),
      .inverse         (1'b1),
      .multiply        (1'b0),
      .use_b           (1'b0),
      .busy            (rtu1_busy),
      .done            (rtu1_done),
      .multiplying     (),
      .rd_en           (rtu1_rd_en),
      .rd_addr         (rtu1_rd_addr),
      .rd_data         (unit1_rd_data),
      .wr_en           (rtu1_wr_en),
      .wr_addr         (rtu1_wr_addr),
      .wr_data         (rtu1_wr_data),
      .replica_rd_en   (),
      .replica_rd_addr (),
      .replica_rd_data (48'd0)
    );
  end else begin : g_no_unit1
    assign rtu1_busy = 1'b0;
    assign rtu1_done = 1'b0;
    assign rtu1_rd_en = 1'b0;
    assign rtu1_rd_addr = '0;
    assign rtu1_wr_en = 1'b0;
    assign rtu1_wr_addr = '0;
    assign rtu1_wr_data = '0;
  end

  // corner-turn writer
  kp_clock_gate u_cg_ct_writer (
    .clk     (clk),
    .en      (ct_start | ct_busy),
    .test_en (scan_en),
    .gclk    (ct_clk)
  );

  kp_ct_writer u_ct_writer (
    .clk         (ct_clk),
    .rst_n       (core_rst_n),
    .start       (ct_start),
    .position    (ct_position),
    .pair_add    (ct_pair_add),
    .busy        (ct_busy),
    .done        (ct_done),
    .rd_en       (ctw_rd_en),
    .rd_addr     (ctw_rd_addr),
    .rd_data     (unit1_rd_data),
    .wr_en       (ctw_wr_en),
    .wr_addr     (ctw_wr_addr),
    .wr_data     (ctw_wr_data),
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

  // corner turn
  kp_ct_banks u_ct_banks (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_en     (scan_en),
    .writer_half (ct_half),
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
    .d_wr_en     (d_wr_en),
    .d_macro     (d_macro),
    .d_addr      (d_addr),
    .d_wdata     (d_wdata),
    .d_slot_we   (d_slot_we),
    .d_rdata     (d_rdata),
    .f_rd_en     (f_rd_en),
    .f_wr_en     (f_wr_en),
    .f_macro     (f_macro),
    .f_addr      (f_addr),
    .f_wdata     (f_wdata),
    .f_slot_we   (f_slot_we),
    .f_rdata     (f_rdata)
  );

  // check the fixed timeline
  // The timeline starts each pass without looking at busy, so these checks
  // catch a pass that outlasts its slot. They skip the reset cycles, where
  // a four-state simulator still sees unknown starts.
  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clk) begin
    if (core_rst_n) begin
      assert (!(doppler_start & (doppler_busy | cfar_busy)));
      assert (!(cfar_start & (doppler_busy | cfar_busy)));
    end
  end
  /* verilator lint_on SYNCASYNCNET */

  // Doppler engine
  kp_clock_gate u_cg_doppler (
    .clk     (clk),
    .en      (doppler_start | doppler_busy),
    .test_en (scan_en),
    .gclk    (doppler_clk)
  );

  kp_doppler u_doppler (
    .clk        (doppler_clk),
    .rst_n      (core_rst_n),
    .start      (doppler_start),
    .pair       (post_pair),
    .window     (post_window),
    .busy       (doppler_busy),
    .done       (doppler_done),
    .ct_rd_en   (d_rd_en),
    .ct_wr_en   (d_wr_en),
    .ct_macro   (d_macro),
    .ct_addr    (d_addr),
    .ct_wdata   (d_wdata),
    .ct_slot_we (d_slot_we),
    .ct_rdata   (d_rdata)
  );

  // CFAR detector
  kp_clock_gate u_cg_cfar (
    .clk     (clk),
    .en      (cfar_start | cfar_busy),
    .test_en (scan_en),
    .gclk    (cfar_clk)
  );

  kp_cfar u_cfar (
    .clk        (cfar_clk),
    .rst_n      (core_rst_n),
    .start      (cfar_start),
    .pair       (post_pair),
    .threshold  (post_threshold),
    .cpi_count  (post_cpi),
    .busy       (cfar_busy),
    .done       (cfar_done),
    .ct_rd_en   (f_rd_en),
    .ct_wr_en   (f_wr_en),
    .ct_macro   (f_macro),
    .ct_addr    (f_addr),
    .ct_wdata   (f_wdata),
    .ct_slot_we (f_slot_we),
    .ct_rdata   (f_rdata),
    .rpt_valid  (rpt_valid),
    .rpt_data   (rpt_data)
  );

  // register port
  kp_cfg_port u_cfg_port (
    .reg_clk   (reg_clk),
    .reg_rst_n (port_rst_n),
    .test_en   (scan_en),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .clk       (clk),
    .rst_n     (core_rst_n),
    .acc_req   (acc_req),
    .acc_we    (acc_we),
    .acc_addr  (acc_addr),
    .acc_wdata (acc_wdata),
    .acc_done  (acc_done),
    .acc_rdata (acc_rdata)
  );

  kp_regs u_regs (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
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
    .cpi_load       (cpi_load),
    .cpi_half       (cpi_half),
    .cpi_wave       (cpi_wave),
    .cpi_count      (cpi_count),
    .status_set     (status_set),
    .cpi_dropped    (cpi_dropped),
    .dropped_cpi    (dropped_cpi),
    .replica_busy   (replica_busy),
    .cpi_state      (cpi_state),
    .count_write    (count_write),
    .set0_window    (set0_window),
    .set1_window    (set1_window),
    .set0_threshold (set0_threshold),
    .set1_threshold (set1_threshold),
    .set0_wave      (set0_wave),
    .set1_wave      (set1_wave),
    .set0_cpi       (set0_cpi),
    .set1_cpi       (set1_cpi)
  );

endmodule

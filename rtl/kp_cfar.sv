// CFAR detector

module kp_cfar
  import kp_pkg::CFAR_REPORT_DELAY;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        pair,
  input  logic [11:0] threshold,
  input  logic [3:0]  cpi_count,
  output logic        busy,
  output logic        done,
  // corner turn
  output logic        ct_rd_en,
  output logic        ct_wr_en,
  output logic        ct_macro,
  output logic [8:0]  ct_addr,
  output logic [63:0] ct_wdata,
  output logic [1:0]  ct_slot_we,
  // Magnitudes fill the low 16 bits of each slot.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] ct_rdata,
  /* verilator lint_on UNUSEDSIGNAL */
  // reports
  output logic        rpt_valid,
  output logic [31:0] rpt_data
);

  // The stream runs over 129 slots a bin, gate 128 being the spare slot
  // between bins, which is never read and never inside a sum that is used.
  // A read reaches the report register 19 cycles later, and the newest
  // cell leads the cell under test by 10, so reads begin far enough after
  // start to place the report of bin b, gate g exactly at
  // CFAR_REPORT_DELAY + 129 b + g.
  localparam int READ_START = CFAR_REPORT_DELAY - 20;
  localparam int SELECT_START = READ_START + 15;
  localparam int REPORT_START = READ_START + 18;
  localparam int FIRST_ENTRY = READ_START + 4;
  localparam logic [7:0] SPARE_GATE = 8'd128;
  localparam logic [7:0] LAST_GATE = 8'd127;
  localparam logic [7:0] FIRST_LEADING = 8'd10;
  localparam logic [7:0] LAST_LAGGING = 8'd117;

  logic        pair_q;
  logic [3:0]  last_bin;
  logic [4:0]  fill;

  // stream counters: read, noise select and report stages
  logic        read_live;
  logic [3:0]  read_bin;
  logic [7:0]  read_gate;
  logic        select_live;
  logic [3:0]  select_bin;
  logic [7:0]  select_gate;
  logic        report_live;
  logic [3:0]  report_bin;
  logic [7:0]  report_gate;

  // cells and sums
  logic        next_read;
  logic [3:0]  next_read_bin;
  logic [7:0]  next_read_gate;
  logic [2:0]  read_valid;
  logic [2:0]  read_upper;
  logic [15:0] cells [22];
  logic [18:0] lagging;
  logic [18:0] leading;
  logic [15:0] lagging_leave;
  logic [15:0] leading_enter;
  logic [15:0] leading_leave;
  logic [18:0] noise;
  logic [21:0] part_low;
  logic [20:0] part_high;
  logic [30:0] scaled_noise;
  logic [15:0] test_cell;
  logic        detect;
  logic        report_now;

  function automatic logic [11:0] advance(input logic [3:0] bin, input logic [7:0] gate);
    if (gate == SPARE_GATE) begin
      return {bin + 4'd1, 8'd0};
    end
    return {bin, gate + 8'd1};
  endfunction

  // the CFAR only reads
  assign ct_wr_en = 1'b0;
  assign ct_wdata = '0;
  assign ct_slot_we = '0;

  assign last_bin = pair_q ? 4'd7 : 4'd15;

  // pass control
  // fill counts cycles from start and stops once every tap holds a cell
  // of this pass.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_q <= 1'b0;
      busy <= 1'b0;
      fill <= '0;
    end else if (start) begin
      pair_q <= pair;
      busy <= 1'b1;
      fill <= '0;
    end else begin
      if (done) begin
        busy <= 1'b0;
      end
      if (fill != 5'd31) begin
        fill <= fill + 5'd1;
      end
    end
  end

  // read stage
  // Each counter is at bin 0, gate 0 in the cycle given by its start.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_live <= 1'b0;
      read_bin <= '0;
      read_gate <= '0;
      select_live <= 1'b0;
      select_bin <= '0;
      select_gate <= '0;
      report_live <= 1'b0;
      report_bin <= '0;
      report_gate <= '0;
    end else if (start) begin
      read_live <= 1'b0;
      read_bin <= '0;
      read_gate <= '0;
      select_live <= 1'b0;
      select_bin <= '0;
      select_gate <= '0;
      report_live <= 1'b0;
      report_bin <= '0;
      report_gate <= '0;
    end else begin
      if (fill == 5'(READ_START - 1)) begin
        read_live <= 1'b1;
      end else if (read_live) begin
        read_live <= !((read_bin == last_bin) && (read_gate == SPARE_GATE));
        {read_bin, read_gate} <= advance(read_bin, read_gate);
      end
      if (fill == 5'(SELECT_START - 1)) begin
        select_live <= 1'b1;
      end else if (select_live) begin
        {select_bin, select_gate} <= advance(select_bin, select_gate);
      end
      if (fill == 5'(REPORT_START - 1)) begin
        report_live <= 1'b1;
      end else if (report_live) begin
        {report_bin, report_gate} <= advance(report_bin, report_gate);
      end
    end
  end

  // issue reads
  // Cell (b, g) is at position b of gate g: macro g[0], word {g[6:1], b[3:1]}
  // and the slot b[0].
  always_comb begin
    next_read_bin = '0;
    next_read_gate = '0;
    if (read_live) begin
      {next_read_bin, next_read_gate} = advance(read_bin, read_gate);
    end
    next_read = busy && !start && (read_live || (fill == 5'(READ_START - 1)))
              && (next_read_gate <= LAST_GATE) && (next_read_bin <= last_bin)
              && !((read_bin == last_bin) && (read_gate == SPARE_GATE));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ct_rd_en <= 1'b0;
      ct_macro <= 1'b0;
      ct_addr <= '0;
      read_valid <= '0;
      read_upper <= '0;
    end else begin
      ct_rd_en <= next_read;
      ct_macro <= next_read & next_read_gate[0];
      ct_addr <= {next_read_gate[6:1], next_read_bin[3:1]} & {9{next_read}};
      read_valid <= {read_valid[1:0], ct_rd_en};
      read_upper <= {read_upper[1:0], ct_rd_en & read_bin[0]};
    end
  end

  // shift the cells in
  // The spare slot enters as zero, so no unknown value reaches the sums.
  always_ff @(posedge clk) begin
    if (read_valid[2]) begin
      cells[0] <= read_upper[2] ? ct_rdata[47:32] : ct_rdata[15:0];
    end else begin
      cells[0] <= '0;
    end
    for (int tap = 1; tap < 22; tap++) begin
      cells[tap] <= cells[tap - 1];
    end
  end

  // running sums
  // In the cycle that cell e is newest, the lagging sum gains cell e and
  // loses cell e - 8, and the leading sum gains cell e - 13 and loses cell
  // e - 21. Taps that still hold cells of an earlier pass count as zero.
  assign lagging_leave = (fill >= 5'(FIRST_ENTRY + 8)) ? cells[8] : '0;
  assign leading_enter = (fill >= 5'(FIRST_ENTRY + 13)) ? cells[13] : '0;
  assign leading_leave = (fill >= 5'(FIRST_ENTRY + 21)) ? cells[21] : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lagging <= '0;
      leading <= '0;
    end else if (start) begin
      lagging <= '0;
      leading <= '0;
    end else if (fill >= 5'(FIRST_ENTRY)) begin
      lagging <= lagging + 19'(cells[0]) - 19'(lagging_leave);
      leading <= leading + 19'(leading_enter) - 19'(leading_leave);
    end
  end

  // choose the noise sum, greatest-of inside the range
  always_ff @(posedge clk) begin
    if (select_gate < FIRST_LEADING) begin
      noise <= lagging;
    end else if (select_gate > LAST_LAGGING) begin
      noise <= leading;
    end else if (leading > lagging) begin
      noise <= leading;
    end else begin
      noise <= lagging;
    end
  end

  // scale by the threshold
  always_ff @(posedge clk) begin
    part_low <= threshold * noise[9:0];
    part_high <= threshold * noise[18:10];
  end

  always_ff @(posedge clk) begin
    scaled_noise <= (31'(part_high) << 10) + 31'(part_low);
  end

  // compare and report
  assign test_cell = cells[14];
  assign detect = 31'({test_cell, 7'd0}) > scaled_noise;
  assign report_now = report_live && (report_gate <= LAST_GATE) && (report_bin <= last_bin) && detect;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rpt_valid <= 1'b0;
      rpt_data <= '0;
      done <= 1'b0;
    end else begin
      rpt_valid <= report_now;
      rpt_data <= {cpi_count, report_bin, report_gate[6:0], pair_q, test_cell} & {32{report_now}};
      done <= report_live && (report_bin == last_bin) && (report_gate == LAST_GATE);
    end
  end

endmodule

// Corner-turn writer

module kp_ct_writer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [3:0]  position,
  input  logic        pair_add,
  output logic        busy,
  output logic        done,
  // work buffer
  output logic        rd_en,
  output logic [7:0]  rd_addr,
  input  logic [31:0] rd_data,
  output logic        wr_en,
  output logic [7:0]  wr_addr,
  output logic [31:0] wr_data,
  // corner turn
  output logic        ct_rd_en,
  output logic        ct_wr_en,
  output logic        ct_macro,
  output logic [8:0]  ct_addr,
  output logic        ct_wr_macro,
  output logic [8:0]  ct_wr_addr,
  output logic [63:0] ct_wdata,
  output logic [1:0]  ct_slot_we,
  input  logic [63:0] ct_rdata
);

  localparam logic [6:0] LAST_GATE = 7'd127;

  logic [3:0]  position_q;
  logic        pair_q;
  logic        reading;
  logic [6:0]  read_gate;
  logic [2:0]  in_flight;
  logic        captured;
  logic [6:0]  write_gate;
  logic [31:0] line_q;
  logic [31:0] stored_q;
  logic [31:0] stored_slot;
  logic [15:0] sum_i;
  logic [15:0] sum_q;

  function automatic logic [15:0] add_sat16(input logic [15:0] a, input logic [15:0] b);
    logic signed [16:0] sum;
    sum = $signed({a[15], a}) + $signed({b[15], b});
    if (sum > 17'sd32767) begin
      return 16'h7FFF;
    end
    if (sum < -17'sd32768) begin
      return 16'h8000;
    end
    return sum[15:0];
  endfunction

  // work-buffer writes are not used
  assign wr_en = 1'b0;
  assign wr_addr = '0;
  assign wr_data = '0;

  // issue one gate a cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position_q <= '0;
      pair_q <= 1'b0;
      reading <= 1'b0;
      read_gate <= '0;
      rd_en <= 1'b0;
      rd_addr <= '0;
      ct_rd_en <= 1'b0;
      ct_macro <= 1'b0;
      ct_addr <= '0;
    end else if (start) begin
      position_q <= position;
      pair_q <= pair_add;
      reading <= 1'b1;
      read_gate <= 7'd1;
      rd_en <= 1'b1;
      rd_addr <= '0;
      ct_rd_en <= pair_add;
      ct_macro <= 1'b0;
      ct_addr <= {6'd0, position[3:1]} & {9{pair_add}};
    end else if (reading) begin
      reading <= (read_gate != LAST_GATE);
      read_gate <= read_gate + 7'd1;
      rd_en <= 1'b1;
      rd_addr <= {1'b0, read_gate};
      ct_rd_en <= pair_q;
      ct_macro <= read_gate[0] & pair_q;
      ct_addr <= {read_gate[6:1], position_q[3:1]} & {9{pair_q}};
    end else begin
      rd_en <= 1'b0;
      rd_addr <= '0;
      ct_rd_en <= 1'b0;
      ct_macro <= 1'b0;
      ct_addr <= '0;
    end
  end

  // follow each read through the latency of both memories
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= '0;
      captured <= 1'b0;
    end else begin
      in_flight <= {in_flight[1:0], rd_en};
      captured <= in_flight[2];
    end
  end

  // capture the range gate and the stored A value
  // In store mode the stored value is taken as zero, so the same adder
  // passes the range gate through unchanged.
  assign stored_slot = position_q[0] ? ct_rdata[63:32] : ct_rdata[31:0];

  always_ff @(posedge clk) begin
    if (in_flight[2]) begin
      line_q <= rd_data;
      stored_q <= stored_slot & {32{pair_q}};
    end
  end

  // add and saturate each part
  assign sum_i = add_sat16(line_q[31:16], stored_q[31:16]);
  assign sum_q = add_sat16(line_q[15:0], stored_q[15:0]);

  // write one gate a cycle
  // A gate is written five cycles after its read, so the read of the next
  // gate and this write always fall on different macros.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_gate <= '0;
      ct_wr_en <= 1'b0;
      ct_wr_macro <= 1'b0;
      ct_wr_addr <= '0;
      ct_wdata <= '0;
      ct_slot_we <= '0;
      done <= 1'b0;
    end else begin
      if (start) begin
        write_gate <= '0;
      end else if (captured) begin
        write_gate <= write_gate + 7'd1;
      end
      ct_wr_en <= captured;
      ct_wr_macro <= captured & write_gate[0];
      ct_wr_addr <= {write_gate[6:1], position_q[3:1]} & {9{captured}};
      ct_wdata <= {sum_i, sum_q, sum_i, sum_q} & {64{captured}};
      ct_slot_we <= {position_q[0], ~position_q[0]} & {2{captured}};
      done <= captured & (write_gate == LAST_GATE);
    end
  end

  // busy from the cycle after start to the last write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
    end else if (done) begin
      busy <= 1'b0;
    end
  end

endmodule

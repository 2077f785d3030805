// SRAM and clock-gate activity monitor

module kp_power_monitor (
  input logic       clk,

  // clock-gate enables
  input logic       rtu0_enable,
  input logic       rtu1_enable,
  input logic       replica_enable,
  input logic       ct_writer_enable,
  input logic       doppler_enable,
  input logic       cfar_enable,
  input logic       staged_enable,
  input logic       set0_enable,
  input logic       set1_enable,

  // work buffers
  input logic [2:0] work_read,
  input logic [2:0] work_write,
  input logic [7:0] work_read_address [3],
  input logic [7:0] work_write_address [3],
  input logic [2:0] role_unit0,
  input logic [2:0] role_unit1,
  input logic       writer_capture,

  // replica RAM
  input logic       replica_macro_enable,
  input logic       replica_read,
  input logic       replica_write,
  input logic [7:0] replica_address,
  input logic       rtu0_multiply,
  input logic       host_read_taken,

  // corner turn
  input logic [3:0] ct_macro_enable,
  input logic [3:0] ct_read,
  input logic [3:0] ct_write,
  input logic [8:0] ct_address [4],
  input logic [1:0] writer_source,
  input logic [1:0] post_source,
  input logic       writer_pair,
  input logic       doppler_load,
  input logic       cfar_load
);

  localparam int GATES = 9;
  localparam string GATE_NAMES [GATES] = '{"u_cg_rtu0", "g_unit1.u_cg_rtu1", "u_cg_replica",
                                           "u_cg_ct_writer", "u_cg_doppler", "u_cg_cfar",
                                           "u_regs.u_staged_gate", "u_regs.u_set0_gate",
                                           "u_regs.u_set1_gate"};

  // Index 0 to 2 are W0 to W2, 3 is R and 4 to 7 are C0 to C3.
  localparam int SRAMS = 8;
  localparam string SRAM_NAMES [SRAMS] = '{"W0", "W1", "W2", "R", "C0", "C1", "C2", "C3"};

  longint cycles;
  longint gate_cycles [GATES];
  longint enabled [SRAMS];
  longint reads [SRAMS];
  longint writes [SRAMS];
  longint used [SRAMS];
  longint used_by [SRAMS][5];
  longint rereads [SRAMS];

  // One bit a word, set by a read and cleared by a write, to find words
  // that are read again although they have not changed.
  bit [511:0] read_since_write [SRAMS];

  logic [GATES-1:0] gate_enable;
  logic [SRAMS-1:0] read_now;
  logic [SRAMS-1:0] data_out;
  logic [SRAMS-1:0] data_held;
  logic [SRAMS-1:0] load_now;
  logic [SRAMS-1:0][4:0] load_by;

  assign gate_enable = {set1_enable, set0_enable, staged_enable, cfar_enable, doppler_enable,
                        ct_writer_enable, replica_enable, rtu1_enable, rtu0_enable};

  // A macro reads at the edge where its enable is sampled. Its data leave
  // the wrapper's read-data register one edge later, and the consumer loads
  // them at the edge after that. The replica RAM is clocked only while its
  // gate is open.
  assign read_now = {ct_read, replica_read & replica_enable, work_read};

  // find the consumers that load read data at this edge
  // Sources 0 to 4 are unit 0 (or the multiply for R), unit 1 (or the host
  // for R), the corner-turn writer, the Doppler engine and the CFAR.
  always_comb begin
    load_by = '0;
    for (int bank = 0; bank < 3; bank++) begin
      load_by[bank][0] = role_unit0[bank] & rtu0_enable;
      load_by[bank][1] = role_unit1[bank] & rtu1_enable;
      load_by[bank][2] = role_unit1[bank] & ct_writer_enable & writer_capture;
    end
    load_by[3][0] = rtu0_enable & rtu0_multiply;
    load_by[3][1] = host_read_taken;
    for (int bank = 0; bank < 4; bank++) begin
      load_by[4 + bank][2] = (writer_source == 2'(bank)) & ct_writer_enable & writer_capture & writer_pair;
      load_by[4 + bank][3] = (post_source == 2'(bank)) & doppler_enable & doppler_load;
      load_by[4 + bank][4] = (post_source == 2'(bank)) & cfar_enable & cfar_load;
    end
    for (int sram = 0; sram < SRAMS; sram++) begin
      load_now[sram] = |load_by[sram];
    end
  end

  // follow each read to its consumer
  always_ff @(posedge clk) begin
    data_out <= read_now;
    data_held <= data_out;
    data_held[3] <= data_out[3] & replica_enable;
  end

  // count cycles, enables and accesses
  initial begin
    cycles = 0;
    for (int gate = 0; gate < GATES; gate++) begin
      gate_cycles[gate] = 0;
    end
    for (int sram = 0; sram < SRAMS; sram++) begin
      enabled[sram] = 0;
      reads[sram] = 0;
      writes[sram] = 0;
      used[sram] = 0;
      rereads[sram] = 0;
      read_since_write[sram] = '0;
      for (int source = 0; source < 5; source++) begin
        used_by[sram][source] = 0;
      end
    end
  end

  always @(posedge clk) begin
    cycles++;
    for (int gate = 0; gate < GATES; gate++) begin
      if (gate_enable[gate] === 1'b1) begin
        gate_cycles[gate]++;
      end
    end
    for (int bank = 0; bank < 3; bank++) begin
      if ((work_read[bank] | work_write[bank]) === 1'b1) begin
        enabled[bank]++;
      end
      if (work_read[bank] === 1'b1) begin
        reads[bank]++;
        note_read(bank, 9'(work_read_address[bank]));
      end
      if (work_write[bank] === 1'b1) begin
        writes[bank]++;
        read_since_write[bank][work_write_address[bank]] = 1'b0;
      end
    end
    if ((replica_macro_enable & replica_enable) === 1'b1) begin
      enabled[3]++;
    end
    if ((replica_read & replica_enable) === 1'b1) begin
      reads[3]++;
      note_read(3, 9'(replica_address));
    end
    if ((replica_write & replica_enable) === 1'b1) begin
      writes[3]++;
      read_since_write[3][replica_address] = 1'b0;
    end
    for (int bank = 0; bank < 4; bank++) begin
      if (ct_macro_enable[bank] === 1'b1) begin
        enabled[4 + bank]++;
      end
      if (ct_read[bank] === 1'b1) begin
        reads[4 + bank]++;
        note_read(4 + bank, ct_address[bank]);
      end
      if (ct_write[bank] === 1'b1) begin
        writes[4 + bank]++;
        read_since_write[4 + bank][ct_address[bank]] = 1'b0;
      end
    end
    for (int sram = 0; sram < SRAMS; sram++) begin
      if ((data_held[sram] & load_now[sram]) === 1'b1) begin
        used[sram]++;
        for (int source = 0; source < 5; source++) begin
          if (load_by[sram][source] === 1'b1) begin
            used_by[sram][source]++;
          end
        end
      end
    end
  end

  // A write through a bit mask clears the word's bit as well, so a word
  // whose other field changed is not counted again.
  function automatic void note_read(input int sram, input logic [8:0] address);
    if (read_since_write[sram][address]) begin
      rereads[sram]++;
    end
    read_since_write[sram][address] = 1'b1;
  endfunction

  // report the counts when the run ends
  final begin
    $display("POWER cycles clk %0d", cycles);
    for (int gate = 0; gate < GATES; gate++) begin
      $display("POWER gate %s enabled %0d", GATE_NAMES[gate], gate_cycles[gate]);
    end
    for (int sram = 0; sram < SRAMS; sram++) begin
      $display("POWER sram %s enabled %0d reads %0d writes %0d used %0d rereads %0d by %0d %0d %0d %0d %0d",
               SRAM_NAMES[sram], enabled[sram], reads[sram], writes[sram], used[sram], rereads[sram],
               used_by[sram][0], used_by[sram][1], used_by[sram][2], used_by[sram][3], used_by[sram][4]);
    end
  end

endmodule

`timescale 1ns / 1ps
module chipkill_inject_tb;
  import chipkill_model_pkg::*;
  import chipkill_tb_pkg::*;

  chipkill_slice_tb u_bench ();

  // WRITE-QUEUE MEMORIES
  function automatic bit [63:0] stored_word(int memory, int row);
    case (memory)
      0:       return u_bench.dut.u_write_queue.g_ram[0].u_ram.memory[row];
      1:       return u_bench.dut.u_write_queue.g_ram[1].u_ram.memory[row];
      2:       return u_bench.dut.u_write_queue.g_ram[2].u_ram.memory[row];
      3:       return u_bench.dut.u_write_queue.g_ram[3].u_ram.memory[row];
      default: return u_bench.dut.u_write_queue.g_ram[4].u_ram.memory[row];
    endcase
  endfunction

  task automatic store_word(int memory, int row, bit [63:0] word);
    case (memory)
      0:       u_bench.dut.u_write_queue.g_ram[0].u_ram.memory[row] = word;
      1:       u_bench.dut.u_write_queue.g_ram[1].u_ram.memory[row] = word;
      2:       u_bench.dut.u_write_queue.g_ram[2].u_ram.memory[row] = word;
      3:       u_bench.dut.u_write_queue.g_ram[3].u_ram.memory[row] = word;
      default: u_bench.dut.u_write_queue.g_ram[4].u_ram.memory[row] = word;
    endcase
  endtask

  // The layout of a row is found from its content: each data memory holds one 64-bit part of
  // the flit, and the fifth holds the byte enables and the parity bits.
  task automatic flip_one_bit();
    int row;
    int data_memory [4];
    int control_memory;
    int position;
    bit [255:0] data;
    bit [31:0] enables;
    bit [31:0] parity;
    bit [63:0] word;
    bit [63:0] used;
    host_line_t line;

    row = 2 * (u_bench.flip_seq & 63) + u_bench.flip_half;
    line = u_bench.wq_lines[u_bench.flip_seq];
    data = line.data[256*u_bench.flip_half +: 256];
    enables = line.enables[32*u_bench.flip_half +: 32];
    parity = byte_parity(data, enables);
    u_bench.flip_ok = 1'b0;
    u_bench.flip_data_mask = '0;
    u_bench.flip_enable_mask = '0;

    used = '0;
    for (int part = 0; part < 4; part++) begin
      data_memory[part] = -1;
      for (int memory = 0; memory < 5; memory++)
        if (!used[memory] && stored_word(memory, row) == data[64*part +: 64]) begin
          data_memory[part] = memory;
          used[memory] = 1'b1;
          break;
        end
    end
    control_memory = -1;
    for (int memory = 0; memory < 5; memory++) if (!used[memory]) control_memory = memory;
    if (data_memory[0] < 0 || data_memory[1] < 0 || data_memory[2] < 0 || data_memory[3] < 0 ||
        control_memory < 0) begin
      $display("inject: row %0d does not hold the flit that was sent", row);
      return;
    end

    if (u_bench.flip_kind == 0) begin
      word = stored_word(data_memory[u_bench.flip_bit / 64], row);
      store_word(data_memory[u_bench.flip_bit / 64], row, word ^ (64'h1 << (u_bench.flip_bit % 64)));
      u_bench.flip_data_mask = 256'h1 << u_bench.flip_bit;
      u_bench.flip_ok = 1'b1;
      return;
    end

    word = stored_word(control_memory, row);
    if (word == {parity, enables}) position = (u_bench.flip_kind == 1) ? u_bench.flip_bit : 32 + u_bench.flip_bit;
    else if (word == {enables, parity}) position = (u_bench.flip_kind == 1) ? 32 + u_bench.flip_bit : u_bench.flip_bit;
    else begin
      $display("inject: row %0d holds enables and parity as 0x%016h, expected 0x%08h and 0x%08h", row, word,
               enables, parity);
      return;
    end
    store_word(control_memory, row, word ^ (64'h1 << position));
    if (u_bench.flip_kind == 1) u_bench.flip_enable_mask = 32'h1 << u_bench.flip_bit;
    u_bench.flip_ok = 1'b1;
  endtask

  initial begin
    forever begin
      @(u_bench.flip_request);
      #0.01;
      flip_one_bit();
      u_bench.flip_done = u_bench.flip_request;
    end
  end

endmodule

`timescale 1ns / 1ps
package chipkill_inject_pkg;
  int        request = 0;        // a new value asks one write-queue memory for one access
  int        done = 0;
  int        memory = 0;
  int        row = 0;
  bit        write = 1'b0;
  bit [63:0] word = '0;
  int        instances [5];

  function automatic int memory_index(string path);
    string part;
    for (int index = 0; index < 5; index++) begin
      part = $sformatf("u_write_queue.g_ram[%0d].", index);
      for (int i = 0; i + part.len() <= path.len(); i++)
        if (path.substr(i, i + part.len() - 1) == part) begin
          instances[index]++;
          return index;
        end
    end
    return -1;
  endfunction
endpackage

// Bound to the queue memory, so that it reaches the array in the hierarchical design and in a
// flattened netlist alike.
module chipkill_memory_access;
  int memory = -1;

  initial memory = chipkill_inject_pkg::memory_index($sformatf("%m"));

  always @(chipkill_inject_pkg::request)
    if (memory >= 0 && memory == chipkill_inject_pkg::memory) begin
      if (chipkill_inject_pkg::write)
        ram_1w1r_128x64.memory[chipkill_inject_pkg::row] = chipkill_inject_pkg::word;
      else
        chipkill_inject_pkg::word = ram_1w1r_128x64.memory[chipkill_inject_pkg::row];
      chipkill_inject_pkg::done = chipkill_inject_pkg::request;
    end
endmodule

module chipkill_inject_tb;
  import chipkill_model_pkg::*;
  import chipkill_tb_pkg::*;

  chipkill_slice_tb u_bench ();

  bind ram_1w1r_128x64 chipkill_memory_access u_memory_access ();

  initial begin
    #1;
    for (int memory = 0; memory < 5; memory++)
      if (chipkill_inject_pkg::instances[memory] != 1)
        u_bench.fail($sformatf("inject: %0d instances of write-queue memory %0d found",
                               chipkill_inject_pkg::instances[memory], memory));
  end

  // WRITE-QUEUE MEMORIES
  task automatic access(int memory, int row, bit write, inout bit [63:0] word);
    chipkill_inject_pkg::memory = memory;
    chipkill_inject_pkg::row = row;
    chipkill_inject_pkg::write = write;
    chipkill_inject_pkg::word = word;
    chipkill_inject_pkg::request++;
    wait (chipkill_inject_pkg::done == chipkill_inject_pkg::request);
    word = chipkill_inject_pkg::word;
  endtask

  task automatic stored_word(int memory, int row, output bit [63:0] word);
    word = '0;
    access(memory, row, 1'b0, word);
  endtask

  task automatic store_word(int memory, int row, bit [63:0] word);
    access(memory, row, 1'b1, word);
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
    bit [63:0] stored;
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
      for (int memory = 0; memory < 5; memory++) begin
        if (used[memory]) continue;
        stored_word(memory, row, stored);
        if (stored == data[64*part +: 64]) begin
          data_memory[part] = memory;
          used[memory] = 1'b1;
          break;
        end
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
      stored_word(data_memory[u_bench.flip_bit / 64], row, word);
      store_word(data_memory[u_bench.flip_bit / 64], row, word ^ (64'h1 << (u_bench.flip_bit % 64)));
      u_bench.flip_data_mask = 256'h1 << u_bench.flip_bit;
      u_bench.flip_ok = 1'b1;
      return;
    end

    stored_word(control_memory, row, word);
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

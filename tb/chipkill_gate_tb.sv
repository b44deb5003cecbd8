`timescale 1ns / 1ps
package chipkill_gate_pkg;

  // GATES AND QUEUE MEMORIES
  localparam int GATES = 16;
  localparam int FLIT_GATE     = 0;
  localparam int WQ_WRITE_GATE = 1;
  localparam int WQ_READ_GATE  = 2;
  localparam int RQ_WRITE_GATE = 3;
  localparam int RQ_READ_GATE  = 4;
  localparam int PIPELINE_GATE = 5;
  localparam int MERGE_GATE    = 6;
  localparam int OUTPUT0_GATE  = 7;
  localparam int OUTPUT1_GATE  = 8;
  localparam int EGRESS_GATE   = 9;
  localparam int SKID0_GATE    = 10;
  localparam int SKID1_GATE    = 11;
  localparam int TAGS0_GATE    = 12;
  localparam int TAGS1_GATE    = 13;
  localparam int SNAPSHOT_GATE = 14;
  localparam int COUNTER_GATE  = 15;

  localparam int WQ_MEMORIES = 5;
  localparam int MEMORIES    = 9;   // write queue first, then read queue

  function automatic string gate_path(int gate);
    case (gate)
      FLIT_GATE:     return "u_link_ingress.u_flit_gate.";
      WQ_WRITE_GATE: return "u_write_queue.u_wr_gate.";
      WQ_READ_GATE:  return "u_write_queue.u_rd_gate.";
      RQ_WRITE_GATE: return "u_read_queue.u_wr_gate.";
      RQ_READ_GATE:  return "u_read_queue.u_rd_gate.";
      PIPELINE_GATE: return "u_chipkill_decoder.u_pipeline_gate.";
      MERGE_GATE:    return "u_merge_encoder.u_merge_gate.";
      OUTPUT0_GATE:  return "u_merge_encoder.g_output[0].u_output_gate.";
      OUTPUT1_GATE:  return "u_merge_encoder.g_output[1].u_output_gate.";
      EGRESS_GATE:   return "u_link_egress.u_out_gate.";
      SKID0_GATE:    return "u_link_egress.u_skid0_gate.";
      SKID1_GATE:    return "u_link_egress.u_skid1_gate.";
      TAGS0_GATE:    return "u_slice_control.g_tags[0].u_tag_queue.u_storage_gate.";
      TAGS1_GATE:    return "u_slice_control.g_tags[1].u_tag_queue.u_storage_gate.";
      SNAPSHOT_GATE: return "u_error_counters.u_snapshot_gate.";
      default:       return "u_ahb_registers.u_counter_gate.";
    endcase
  endfunction

  function automatic string gate_name(int gate);
    case (gate)
      FLIT_GATE:     return "ingress flit register";
      WQ_WRITE_GATE: return "write-queue write port";
      WQ_READ_GATE:  return "write-queue read port";
      RQ_WRITE_GATE: return "read-queue write port";
      RQ_READ_GATE:  return "read-queue read port";
      PIPELINE_GATE: return "decoder pipeline";
      MERGE_GATE:    return "merge and encoder";
      OUTPUT0_GATE:  return "DFI output 0";
      OUTPUT1_GATE:  return "DFI output 1";
      EGRESS_GATE:   return "egress output";
      SKID0_GATE:    return "skid entry 0";
      SKID1_GATE:    return "skid entry 1";
      TAGS0_GATE:    return "tag queue 0";
      TAGS1_GATE:    return "tag queue 1";
      SNAPSHOT_GATE: return "counter snapshot";
      default:       return "counter registers";
    endcase
  endfunction

  function automatic string memory_path(int memory);
    if (memory < WQ_MEMORIES) return $sformatf("u_write_queue.g_ram[%0d]", memory);
    return $sformatf("u_read_queue.g_ram[%0d]", memory - WQ_MEMORIES);
  endfunction

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part) return 1'b1;
    return 1'b0;
  endfunction

  // WATCHED SIGNALS
  int unsigned gated_edges [GATES];
  int          gate_instances [GATES];
  logic        write_enable [MEMORIES];
  logic        read_enable [MEMORIES];
  int          memory_instances [MEMORIES];

  function automatic int gate_index(string path);
    for (int gate = 0; gate < GATES; gate++)
      if (contains(path, gate_path(gate))) begin
        gate_instances[gate]++;
        return gate;
      end
    return -1;
  endfunction

  function automatic int memory_index(string path);
    for (int memory = 0; memory < MEMORIES; memory++)
      if (contains(path, {memory_path(memory), "."})) begin
        memory_instances[memory]++;
        return memory;
      end
    return -1;
  endfunction

endpackage

// The watchers are bound to the kit's clock-gate cell and to the queue memory, so that they
// find their instances in the hierarchical design and in a flattened netlist alike.
module chipkill_gate_watch (
  input logic gated_clk
);
  int gate = -1;

  initial gate = chipkill_gate_pkg::gate_index($sformatf("%m"));

  always @(posedge gated_clk)
    if (gate >= 0) chipkill_gate_pkg::gated_edges[gate]++;
endmodule

module chipkill_memory_watch (
  input logic write_enable,
  input logic read_enable
);
  int memory = -1;

  initial memory = chipkill_gate_pkg::memory_index($sformatf("%m"));

  always @(memory, write_enable, read_enable)
    if (memory >= 0) begin
      chipkill_gate_pkg::write_enable[memory] = write_enable;
      chipkill_gate_pkg::read_enable[memory] = read_enable;
    end
endmodule

module chipkill_gate_tb;
  import chipkill_tb_pkg::*;
  import chipkill_gate_pkg::*;

  chipkill_slice_tb u_bench ();

  bind ICGx1_ASAP7_75t_R chipkill_gate_watch u_gate_watch (.gated_clk(GCLK));
  bind ram_1w1r_128x64 chipkill_memory_watch u_memory_watch (.write_enable(wr_en), .read_enable(rd_en));

  // REPORTING
  int unsigned counted_edges [GATES];
  int          quiet_edges [GATES];
  int          memory_quiet_edges [MEMORIES];

  function automatic int new_edges(int gate);
    int unsigned count;
    count = gated_edges[gate] - counted_edges[gate];
    counted_edges[gate] = gated_edges[gate];
    return int'(count);
  endfunction

  function automatic void judge(int gate, bit may_tick, int ticks, string domain, int edge_number, string rule);
    if (may_tick) return;
    quiet_edges[gate]++;
    if (ticks > 0)
      u_bench.fail($sformatf("internal observation: the %s clock ticked at %s edge %0d, which must be quiet (%s)",
                             gate_name(gate), domain, edge_number, rule));
  endfunction

  function automatic void judge_pin(int memory, bit may_act, logic pin, string pin_name, string domain,
                                    int edge_number);
    if (may_act) return;
    memory_quiet_edges[memory]++;
    if (pin !== 1'b0)
      u_bench.fail($sformatf("internal observation: %s of the queue memory %s was %b before %s edge %0d, at which its port must be idle",
                             pin_name, memory_path(memory), pin, domain, edge_number));
  endfunction

  initial begin
    #1;
    for (int gate = 0; gate < GATES; gate++)
      if (gate_instances[gate] != 1)
        u_bench.fail($sformatf("internal observation: %0d instances of the %s gate found inside the design",
                               gate_instances[gate], gate_name(gate)));
    for (int memory = 0; memory < MEMORIES; memory++)
      if (memory_instances[memory] != 1)
        u_bench.fail($sformatf("internal observation: %0d instances of the queue memory %s found inside the design",
                               memory_instances[memory], memory_path(memory)));
  end

  // SNAPSHOT WINDOWS
  // Each CONTROL write with SNAPSHOT set lets each of the two gates tick once before its deadline.
  // The counter registers load at most snapshot_load_last fabric edges after the data phase, and
  // their gate is given two edges more.
  real snapshot_deadlines [$];
  real counter_deadlines [$];
  real fab_period = u_bench.FAB_PERIOD;

  function automatic bit take_window(ref real deadlines [$]);
    while (deadlines.size() > 0 && deadlines[0] < $realtime) void'(deadlines.pop_front());
    if (deadlines.size() == 0) return 1'b0;
    void'(deadlines.pop_front());
    return 1'b1;
  endfunction

  // A core reset holds the handshake, and the windows start again when it ends.
  function automatic void hold_windows();
    real core_period;
    core_period = u_bench.core_period;
    foreach (snapshot_deadlines[i])
      if (snapshot_deadlines[i] < $realtime + 7.0 * core_period) snapshot_deadlines[i] = $realtime + 7.0 * core_period;
    foreach (counter_deadlines[i])
      if (counter_deadlines[i] < $realtime + 7.0 * core_period + (u_bench.snapshot_load_last + 2.5) * fab_period)
        counter_deadlines[i] = $realtime + 7.0 * core_period + (u_bench.snapshot_load_last + 2.5) * fab_period;
  endfunction

  // CORE DOMAIN
  bit [GATES-1:0] core_allowed [int];   // by core edge: gates that may tick there
  int             slots_seen = 0;
  bit [3:0]       core_reset_history = '0;
  int             core_reset_cycles = 0;
  logic [MEMORIES-1:0] core_pins_before = '0;

  function automatic void allow_core(int edge_number, int gate);
    bit [GATES-1:0] gates;
    gates = core_allowed.exists(edge_number) ? core_allowed[edge_number] : '0;
    gates[gate] = 1'b1;
    core_allowed[edge_number] = gates;
  endfunction

  // Slots that the bench committed, with the edges that the timing table gives them
  function automatic void schedule_slots();
    slot_t slot;
    int e;
    while (slots_seen < u_bench.slot_total) begin
      if (u_bench.slots.exists(slots_seen)) begin
        slot = u_bench.slots[slots_seen];
        e = slot.transfer_edge;
        if (slot.kind != KIND_WRITE) allow_core(e + 1, slot.sub ? TAGS1_GATE : TAGS0_GATE);
        if (slot.kind == KIND_READ && slot.good) begin
          allow_core(e + 20, RQ_WRITE_GATE);
          allow_core(e + 21, RQ_WRITE_GATE);
        end
        if (slot.kind == KIND_WRITE) begin
          if (slot.good) begin
            allow_core(e + 2, WQ_READ_GATE);
            allow_core(e + 3, WQ_READ_GATE);
          end
          for (int k = 3; k <= 5; k++) allow_core(e + k, MERGE_GATE);
        end
        if (slot.kind == KIND_RMW) begin
          if (slot.good) begin
            allow_core(e + 19, WQ_READ_GATE);
            allow_core(e + 20, WQ_READ_GATE);
          end
          for (int k = 20; k <= 22; k++) allow_core(e + k, MERGE_GATE);
        end
      end
      slots_seen++;
    end
  endfunction

  function automatic string quiet_rule(int gate);
    case (gate)
      WQ_READ_GATE:  return "no write or read-modify-write on a held line has a row read at this edge";
      RQ_WRITE_GATE: return "no read on a free line has a row written at this edge";
      PIPELINE_GATE: return "no read data sampled at this edge or the three before";
      MERGE_GATE:    return "no write or read-modify-write has a row in the merge stages at this edge";
      OUTPUT0_GATE:  return "dfi_wrdata_en[0] low after the edge";
      OUTPUT1_GATE:  return "dfi_wrdata_en[1] low after the edge";
      TAGS0_GATE:    return "no read or read-modify-write on subchannel 0 at the edge before";
      default:       return "no read or read-modify-write on subchannel 1 at the edge before";
    endcase
  endfunction

  int core_gates [8] = '{WQ_READ_GATE, RQ_WRITE_GATE, PIPELINE_GATE, MERGE_GATE, OUTPUT0_GATE, OUTPUT1_GATE,
                         TAGS0_GATE, TAGS1_GATE};

  function automatic void core_cycle();
    int n;
    bit skip;
    bit judging;
    bit [GATES-1:0] allowed;
    logic [MEMORIES-1:0] pins;
    int ticks;

    n = u_bench.core_edge;
    schedule_slots();

    // read data sampled at the next edge keep the pipeline running for four edges
    if (u_bench.dfi_rddata_valid != 2'b00)
      for (int k = 1; k <= 4; k++) allow_core(n + k, PIPELINE_GATE);

    // the first two edges after rst_core_n falls belong to the running domain
    core_reset_history = {core_reset_history[2:0], u_bench.rst_core_n};
    skip = (!core_reset_history[1] && core_reset_history[2]) || (!core_reset_history[2] && core_reset_history[3]);
    judging = u_bench.dfi_checks_on && !skip;
    if (!u_bench.rst_core_n) core_reset_cycles = 0;
    else core_reset_cycles++;
    if (core_reset_cycles < 8) hold_windows();

    allowed = core_allowed.exists(n) ? core_allowed[n] : '0;
    if (core_allowed.exists(n)) core_allowed.delete(n);
    allowed[OUTPUT0_GATE] = u_bench.dfi_wrdata_en[0];
    allowed[OUTPUT1_GATE] = u_bench.dfi_wrdata_en[1];

    foreach (core_gates[i]) begin
      ticks = new_edges(core_gates[i]);
      if (judging) judge(core_gates[i], allowed[core_gates[i]], ticks, "core", n, quiet_rule(core_gates[i]));
    end

    ticks = new_edges(SNAPSHOT_GATE);
    if (judging) begin
      if (snapshot_deadlines.size() == 0) quiet_edges[SNAPSHOT_GATE]++;
      for (int i = 0; i < ticks; i++)
        if (!take_window(snapshot_deadlines))
          u_bench.fail($sformatf("internal observation: the %s clock ticked at core edge %0d with no CONTROL write with SNAPSHOT set in the six core cycles before",
                                 gate_name(SNAPSHOT_GATE), n));
    end

    // memory enables seen in the cycle before this edge
    for (int memory = 0; memory < MEMORIES; memory++)
      if (judging) begin
        if (memory < WQ_MEMORIES) judge_pin(memory, allowed[WQ_READ_GATE], core_pins_before[memory], "rd_en", "core", n);
        else judge_pin(memory, allowed[RQ_WRITE_GATE], core_pins_before[memory], "wr_en", "core", n);
      end
    for (int memory = 0; memory < MEMORIES; memory++)
      pins[memory] = memory < WQ_MEMORIES ? read_enable[memory] : write_enable[memory];
    core_pins_before = pins;
  endfunction

  initial forever begin
    @(negedge u_bench.clk_core);
    core_cycle();
  end

  // LINK DOMAIN
  bit [3:0]  link_reset_history = '0;
  bit [2:0]  in_valid_history = '0;      // bit 0 this cycle, bit 1 the cycle before
  bit [2:0]  in_ready_history = '0;
  bit [1:0]  out_valid_history = '0;
  bit [1:0]  out_ready_history = '0;
  bit [2:0]  flush_history = '0;
  int        reads_ahead [MEMORIES];     // rows read less flits departed since the flush fell
  int        gate_reads_ahead = 0;
  logic [MEMORIES-1:0] link_pins_before = '0;

  function automatic void link_cycle();
    int n;
    bit skip;
    bit judging;
    bit flit_now;
    bit flit_before;
    bit depart;
    bit closed;
    bit loads;
    bit after_close;
    int ticks;
    logic [MEMORIES-1:0] pins;

    n = u_bench.link_edge;
    link_reset_history = {link_reset_history[2:0], u_bench.rst_lnk_n};
    in_valid_history = {in_valid_history[1:0], u_bench.lnk_in_valid === 1'b1};
    in_ready_history = {in_ready_history[1:0], u_bench.lnk_in_ready === 1'b1};
    out_valid_history = {out_valid_history[0], u_bench.lnk_out_valid === 1'b1};
    out_ready_history = {out_ready_history[0], u_bench.lnk_out_ready === 1'b1};
    flush_history = {flush_history[1:0], u_bench.lnk_out_flush !== 1'b0};
    skip = (!link_reset_history[1] && link_reset_history[2]) || (!link_reset_history[2] && link_reset_history[3]);
    judging = u_bench.dfi_checks_on && !skip;

    flit_now = in_valid_history[1] && in_ready_history[1];
    flit_before = in_valid_history[2] && in_ready_history[2];
    depart = out_valid_history[1] && out_ready_history[1];
    loads = out_valid_history[0] && (!out_valid_history[1] || depart);
    after_close = flush_history[1] && !flush_history[2];
    closed = flush_history[1] && flush_history[2];

    ticks = new_edges(FLIT_GATE);
    if (judging) judge(FLIT_GATE, flit_now, ticks, "link", n, "no flit transferred on lnk_in_ at this edge");
    ticks = new_edges(WQ_WRITE_GATE);
    if (judging) judge(WQ_WRITE_GATE, flit_before, ticks, "link", n, "no flit transferred at the edge before");
    ticks = new_edges(EGRESS_GATE);
    if (judging) judge(EGRESS_GATE, loads, ticks, "link", n, "no new flit on lnk_out_ after the edge");
    ticks = new_edges(SKID0_GATE);
    if (judging) judge(SKID0_GATE, out_valid_history[0] || after_close, ticks, "link", n, "lnk_out_valid low after the edge");
    ticks = new_edges(SKID1_GATE);
    if (judging) judge(SKID1_GATE, out_valid_history[0] || after_close, ticks, "link", n, "lnk_out_valid low after the edge");

    // the read-queue read port runs at most three rows ahead of the flits that departed
    ticks = new_edges(RQ_READ_GATE);
    if (judging) begin
      if (closed) judge(RQ_READ_GATE, 1'b0, ticks, "link", n, "lnk_out_flush high since the edge before last");
      else if (!after_close) begin
        if (gate_reads_ahead - int'(depart) >= 3) quiet_edges[RQ_READ_GATE]++;
        gate_reads_ahead += ticks - int'(depart);
        if (gate_reads_ahead > 3) begin
          u_bench.fail($sformatf("internal observation: the %s clock ticked at link edge %0d, %0d rows ahead of the flits that departed (3 at most)",
                                 gate_name(RQ_READ_GATE), n, gate_reads_ahead));
          gate_reads_ahead = 3;
        end
      end
    end
    for (int memory = 0; memory < WQ_MEMORIES; memory++)
      if (judging) judge_pin(memory, flit_before, link_pins_before[memory], "wr_en", "link", n);
    for (int memory = WQ_MEMORIES; memory < MEMORIES; memory++)
      if (judging) begin
        if (closed) judge_pin(memory, 1'b0, link_pins_before[memory], "rd_en", "link", n);
        else if (!after_close) begin
          if (reads_ahead[memory] - int'(depart) >= 3) memory_quiet_edges[memory]++;
          reads_ahead[memory] += int'(link_pins_before[memory] === 1'b1) - int'(depart);
          if (reads_ahead[memory] > 3) begin
            u_bench.fail($sformatf("internal observation: rd_en of the queue memory %s was high before link edge %0d, %0d rows ahead of the flits that departed (3 at most)",
                                   memory_path(memory), n, reads_ahead[memory]));
            reads_ahead[memory] = 3;
          end
        end
      end
    if (flush_history[0]) begin
      gate_reads_ahead = 0;
      for (int memory = 0; memory < MEMORIES; memory++) reads_ahead[memory] = 0;
    end

    for (int memory = 0; memory < MEMORIES; memory++)
      pins[memory] = memory < WQ_MEMORIES ? write_enable[memory] : read_enable[memory];
    link_pins_before = pins;
  endfunction

  initial forever begin
    @(negedge u_bench.clk_lnk);
    link_cycle();
  end

  // FABRIC DOMAIN
  bit [4:0] fab_reset_history = '0;
  int       control_data_cycle = -1;

  function automatic void fab_cycle();
    int n;
    bit judging;
    bit in_reset;
    int ticks;

    n = u_bench.fab_edge;
    fab_reset_history = {fab_reset_history[3:0], u_bench.rst_fab_n};
    in_reset = fab_reset_history[4:1] != 4'b1111;
    judging = u_bench.dfi_checks_on;

    // a CONTROL write with SNAPSHOT set takes effect at the edge that ends its data phase
    if (n == control_data_cycle && u_bench.rst_fab_n && u_bench.ahb_hwdata[0]) begin
      snapshot_deadlines.push_back($realtime + 0.5 * fab_period + 6.0 * u_bench.core_period);
      counter_deadlines.push_back($realtime + (u_bench.snapshot_load_last + 2.5) * fab_period);
    end
    if (u_bench.rst_fab_n && u_bench.ahb_hsel && u_bench.ahb_hready && u_bench.ahb_htrans[1] && u_bench.ahb_hwrite &&
        u_bench.ahb_haddr[11:2] == REG_CONTROL[11:2])
      control_data_cycle = n + 2;

    ticks = new_edges(COUNTER_GATE);
    if (judging && !in_reset) begin
      if (counter_deadlines.size() == 0) quiet_edges[COUNTER_GATE]++;
      for (int i = 0; i < ticks; i++)
        if (!take_window(counter_deadlines))
          u_bench.fail($sformatf("internal observation: the %s clock ticked at fabric edge %0d, out of reset and with no CONTROL write with SNAPSHOT set in the %0d fabric cycles before",
                                 gate_name(COUNTER_GATE), n, u_bench.snapshot_load_last + 2));
    end
  endfunction

  initial forever begin
    @(negedge u_bench.clk_fab);
    fab_cycle();
  end

  // SUMMARY ON REQUEST
  final
    if ($test$plusargs("gate_summary")) begin
      for (int gate = 0; gate < GATES; gate++)
        $display("gate %s: %0d edges, %0d quiet edges judged", gate_name(gate), gated_edges[gate], quiet_edges[gate]);
      for (int memory = 0; memory < MEMORIES; memory++)
        $display("memory %s: %0d idle edges judged", memory_path(memory), memory_quiet_edges[memory]);
    end

endmodule

`timescale 1ns / 1ps
package chipkill_power_gate_pkg;

  // GATES
  localparam int DECODER_GATES        = 8;    // stage k of subchannel s at 2k + s
  localparam int SHARED_SYNDROME_GATE = 8;
  localparam int SHARED_LANE_GATE     = 9;
  localparam int MERGE_GATE           = 10;
  localparam int ENCODER_GATE         = 11;
  localparam int COUNT_GATE           = 12;
  localparam int POISON_GATE          = 13;   // row group g at POISON_GATE + g
  localparam int RQ_WRITE_GATE        = 17;   // the read queue's write port, a reference only
  localparam int GATES                = 18;
  localparam int EITHER               = 2;    // subchannel of a shared-lane gate

  function automatic string gate_path(int gate);
    string stage_gate;
    if (gate < DECODER_GATES) begin
      case (gate / 2)
        0:       return gate % 2 == 0 ? "u_chipkill_decoder.u_pipeline_gate." : "u_chipkill_decoder.u_input1_gate.";
        1:       stage_gate = "u_syndrome_gate";
        2:       stage_gate = "u_delay_gate";
        default: stage_gate = "u_correct_gate";
      endcase
      return $sformatf("u_chipkill_decoder.g_sub[%0d].%s.", gate % 2, stage_gate);
    end
    if (gate == RQ_WRITE_GATE) return "u_read_queue.u_wr_gate.";
    if (gate >= POISON_GATE) return $sformatf("u_read_queue.g_poison[%0d].u_poison_gate.", gate - POISON_GATE);
    case (gate)
      SHARED_SYNDROME_GATE: return "u_chipkill_decoder.g_shared.u_syndrome_gate.";
      SHARED_LANE_GATE:     return "u_chipkill_decoder.g_shared.u_lane_gate.";
      MERGE_GATE:           return "u_merge_encoder.u_merge_gate.";
      ENCODER_GATE:         return "u_merge_encoder.u_encoder_gate.";
      default:              return "u_error_counters.u_count_gate.";
    endcase
  endfunction

  function automatic int gate_stage(int gate);
    if (gate < DECODER_GATES) return gate / 2;
    case (gate)
      SHARED_SYNDROME_GATE: return 1;
      SHARED_LANE_GATE:     return 2;
      MERGE_GATE:           return 4;
      ENCODER_GATE:         return 5;
      default:              return -1;
    endcase
  endfunction

  function automatic int gate_sub(int gate);
    return gate < DECODER_GATES ? gate % 2 : EITHER;
  endfunction

  function automatic string gate_name(int gate);
    if (gate < DECODER_GATES) return $sformatf("decoder stage %0d of subchannel %0d", gate / 2, gate % 2);
    if (gate == RQ_WRITE_GATE) return "read-queue write port";
    if (gate >= POISON_GATE) return $sformatf("poison group %0d", gate - POISON_GATE);
    case (gate)
      SHARED_SYNDROME_GATE: return "shared-lane stage 1";
      SHARED_LANE_GATE:     return "shared-lane stage 2";
      MERGE_GATE:           return "merge stage 4";
      ENCODER_GATE:         return "encoder stage 5";
      default:              return "error counter";
    endcase
  endfunction

  function automatic bit path_has(string path, string part);
    int last;
    last = path.len() - part.len();
    for (int start = 0; start <= last; start++)
      if (path.substr(start, start + part.len() - 1) == part) return 1'b1;
    return 1'b0;
  endfunction

  // WATCHED SIGNALS
  int unsigned gated_edges [GATES];
  int          gate_instances [GATES];
  int          counter_units = 0;
  int          queue_units = 0;
  bit          counter_reset = 1'b1;
  bit          counter_clear = 1'b0;
  bit          counter_increment = 1'b0;
  bit          queue_reset = 1'b1;
  bit [3:0]    poison_writes = '0;     // by row group

  function automatic int gate_index(string path);
    for (int gate = 0; gate < GATES; gate++)
      if (path_has(path, gate_path(gate))) begin
        gate_instances[gate]++;
        return gate;
      end
    return -1;
  endfunction

endpackage

module chipkill_power_gate_watch (
  input logic gated_clk
);
  int gate = -1;

  initial gate = chipkill_power_gate_pkg::gate_index($sformatf("%m"));

  always @(posedge gated_clk)
    if (gate >= 0) chipkill_power_gate_pkg::gated_edges[gate]++;
endmodule

module chipkill_counter_watch (
  input logic       clk,
  input logic       rst_n,
  input logic       take,
  input logic [1:0] snapshot_cmd,
  input logic [2:0] count_corrected0,
  input logic [2:0] count_corrected1,
  input logic [2:0] count_uncorrectable0,
  input logic [2:0] count_uncorrectable1,
  input logic       parity_error,
  input logic       poisoned_write,
  input logic       poisoned_read,
  input logic       bad_slot,
  input logic       untagged_burst,
  input logic       lost_lines_valid,
  input logic [7:0] lost_lines
);
  // A fabric reset can drop the held command within the low phase, where the gate's latch still
  // follows its enable, so the events are taken just before the unit's own edge.
  clocking sample @(posedge clk);
    input rst_n, take, snapshot_cmd, count_corrected0, count_corrected1, count_uncorrectable0,
          count_uncorrectable1, parity_error, poisoned_write, poisoned_read, bad_slot, untagged_burst,
          lost_lines_valid, lost_lines;
  endclocking

  initial chipkill_power_gate_pkg::counter_units++;

  always @(sample) begin
    chipkill_power_gate_pkg::counter_reset = sample.rst_n !== 1'b1;
    chipkill_power_gate_pkg::counter_clear = sample.take === 1'b1;
    chipkill_power_gate_pkg::counter_increment =
      (|{sample.count_corrected0, sample.count_corrected1, sample.count_uncorrectable0,
         sample.count_uncorrectable1, sample.parity_error, sample.poisoned_write, sample.poisoned_read,
         sample.bad_slot, sample.untagged_burst}) === 1'b1 ||
      (sample.lost_lines_valid === 1'b1 && (|sample.lost_lines) === 1'b1);
  end
endmodule

module chipkill_poison_watch (
  input logic       wr_clk,
  input logic       wr_rst_n,
  input logic       wr_en,
  input logic [6:0] wr_addr
);
  clocking sample @(posedge wr_clk);
    input wr_rst_n, wr_en, wr_addr;
  endclocking

  initial chipkill_power_gate_pkg::queue_units++;

  always @(sample) begin
    chipkill_power_gate_pkg::queue_reset = sample.wr_rst_n !== 1'b1;
    for (int group = 0; group < 4; group++)
      chipkill_power_gate_pkg::poison_writes[group] = sample.wr_en === 1'b1 && sample.wr_addr[6:5] === 2'(group);
  end
endmodule

module chipkill_power_gate_tb;
  import chipkill_power_gate_pkg::*;

  chipkill_slice_tb u_bench ();

  // The gates are found through the kit's cell, and the counter and poison rules through their
  // own units, since their enables come from signals that no port shows. A flattened design has
  // no units to bind to, so those two rules are built only with CHIPKILL_POWER_GATE_UNITS.
  bind ICGx1_ASAP7_75t_R chipkill_power_gate_watch u_power_gate_watch (.gated_clk(GCLK));

`ifdef CHIPKILL_POWER_GATE_UNITS
  localparam bit UNIT_RULES = 1'b1;

  bind error_counters chipkill_counter_watch u_counter_watch (
    .clk                  (clk),
    .rst_n                (rst_n),
    .take                 (take),
    .snapshot_cmd         (snapshot_cmd),
    .count_corrected0     (count_corrected0),
    .count_corrected1     (count_corrected1),
    .count_uncorrectable0 (count_uncorrectable0),
    .count_uncorrectable1 (count_uncorrectable1),
    .parity_error         (parity_error),
    .poisoned_write       (poisoned_write),
    .poisoned_read        (poisoned_read),
    .bad_slot             (bad_slot),
    .untagged_burst       (untagged_burst),
    .lost_lines_valid     (lost_lines_valid),
    .lost_lines           (lost_lines)
  );

  bind read_queue chipkill_poison_watch u_poison_watch (
    .wr_clk   (wr_clk),
    .wr_rst_n (wr_rst_n),
    .wr_en    (wr_en),
    .wr_addr  (wr_addr)
  );
`else
  localparam bit UNIT_RULES = 1'b0;
`endif

  function automatic bit judged(int gate);
    return gate != RQ_WRITE_GATE && (UNIT_RULES || gate != COUNT_GATE);
  endfunction

  // INSTANCES
  bit shared_lanes;

  function automatic int expected_instances(int gate);
    if (gate == SHARED_SYNDROME_GATE || gate == SHARED_LANE_GATE) return shared_lanes ? 1 : 0;
    return 1;
  endfunction

  initial begin
    shared_lanes = u_bench.LANES != 8;
    #1;
    for (int gate = 0; gate < GATES; gate++)
      if (gate_instances[gate] != expected_instances(gate))
        u_bench.fail($sformatf("internal observation: %0d instances of the %s gate (%s) found inside the design, %0d expected",
                               gate_instances[gate], gate_name(gate), gate_path(gate), expected_instances(gate)));
    if (UNIT_RULES && counter_units != 1)
      u_bench.fail($sformatf("internal observation: %0d instances of error_counters found inside the design, 1 expected",
                             counter_units));
    if (UNIT_RULES && queue_units != 1)
      u_bench.fail($sformatf("internal observation: %0d instances of read_queue found inside the design, 1 expected",
                             queue_units));
  end

  // JUDGING
  int unsigned counted_edges [GATES];
  int unsigned judged_ticks [GATES];
  int unsigned quiet_edges [GATES];
  int unsigned load_edges [GATES];

  function automatic int edges_since_last(int gate);
    int count;
    count = int'(gated_edges[gate] - counted_edges[gate]);
    counted_edges[gate] = gated_edges[gate];
    return count;
  endfunction

  function automatic string rule(int gate, int edge_number, bit load);
    int stage;
    int first_row;
    stage = gate_stage(gate);
    if (gate < ENCODER_GATE && gate_sub(gate) == EITHER)
      return load ? $sformatf("dfi_rddata_valid high on a subchannel before core edge %0d", edge_number - stage)
                  : $sformatf("dfi_rddata_valid low on both subchannels before core edge %0d", edge_number - stage);
    if (gate < ENCODER_GATE)
      return $sformatf("dfi_rddata_valid[%0d] %s before core edge %0d", gate_sub(gate), load ? "high" : "low",
                       edge_number - stage);
    if (gate == ENCODER_GATE)
      return load ? "the merge stage 4 clock ticked at the edge before" : "the merge stage 4 clock was quiet at the edge before";
    if (gate == COUNT_GATE)
      return load ? "an increment, a command taken or rst_n low before the edge"
                  : "no increment, no command taken and rst_n high before the edge";
    first_row = 32 * (gate - POISON_GATE);
    if (!UNIT_RULES)
      return "no tick of the read-queue write port at the edge and rst_core_n high for four edges";
    return load ? $sformatf("a write to rows %0d to %0d or wr_rst_n low before the edge", first_row, first_row + 31)
                : $sformatf("no write to rows %0d to %0d and wr_rst_n high before the edge", first_row, first_row + 31);
  endfunction

  function automatic void judge(int gate, int edge_number, int ticks, bit may_tick, bit must_tick);
    if (ticks > 0) judged_ticks[gate]++;
    if (!may_tick) begin
      quiet_edges[gate]++;
      if (ticks > 0)
        u_bench.fail($sformatf("internal observation: the %s clock ticked at core edge %0d, which must be quiet (%s)",
                               gate_name(gate), edge_number, rule(gate, edge_number, 1'b0)));
    end else if (must_tick) begin
      load_edges[gate]++;
      if (ticks == 0)
        u_bench.fail($sformatf("internal observation: the %s clock did not tick at core edge %0d, at which its bank must load (%s)",
                               gate_name(gate), edge_number, rule(gate, edge_number, 1'b1)));
    end
  endfunction

  // CORE EDGES
  // Each edge is judged at the falling edge after it, where the ports are sampled for the cycle
  // before the next edge. The units' events are those taken just before the edge judged.
  bit [3:0] core_reset_history = '0;
  int       settled_edges = 0;        // edges in a row with rst_core_n high in the cycle before
  bit [1:0] valid_before [4];         // dfi_rddata_valid before edge n - j
  bit       merge_ticked = 1'b0;      // at the edge before

  function automatic void core_cycle();
    int n;
    bit judging;
    bit loaded;
    bit counter_event;
    bit [3:0] poison_event;
    bit near_reset;
    int written;
    int stage;
    int ticks [GATES];

    n = u_bench.core_edge;
    core_reset_history = {core_reset_history[2:0], u_bench.rst_core_n === 1'b1};
    judging = u_bench.dfi_checks_on && !(!core_reset_history[1] && core_reset_history[2]) &&
              !(!core_reset_history[2] && core_reset_history[3]);
    settled_edges = core_reset_history[1] ? settled_edges + 1 : 0;

    for (int gate = 0; gate < GATES; gate++) ticks[gate] = edges_since_last(gate);
    counter_event = counter_reset || counter_clear || counter_increment;
    poison_event = queue_reset ? 4'b1111 : poison_writes;

    // A core reset clears the valid bits of the stages behind the input register, so a load is
    // demanded only where the synchronized reset, three edges behind rst_core_n, cannot have
    // cut the stages in between.
    if (judging) begin
      for (int gate = 0; gate < MERGE_GATE; gate++) begin
        if (expected_instances(gate) == 0) continue;
        stage = gate_stage(gate);
        loaded = gate_sub(gate) == EITHER ? |valid_before[stage] : valid_before[stage][gate_sub(gate)];
        judge(gate, n, ticks[gate], loaded, loaded && settled_edges >= stage + 4);
      end
      judge(ENCODER_GATE, n, ticks[ENCODER_GATE], merge_ticked, merge_ticked && settled_edges >= 5);
      if (UNIT_RULES) begin
        judge(COUNT_GATE, n, ticks[COUNT_GATE], counter_event, counter_event);
        for (int group = 0; group < 4; group++)
          judge(POISON_GATE + group, n, ticks[POISON_GATE + group], poison_event[group], poison_event[group]);
      end else begin
        // Without the unit, a poison group may tick only with the read queue's write port, whose
        // enable is the write itself, or near a core reset, and a write ticks exactly one group.
        near_reset = settled_edges < 4;
        written = 0;
        for (int group = 0; group < 4; group++) begin
          judge(POISON_GATE + group, n, ticks[POISON_GATE + group], ticks[RQ_WRITE_GATE] > 0 || near_reset, 1'b0);
          if (ticks[POISON_GATE + group] > 0) written++;
        end
        if (ticks[RQ_WRITE_GATE] > 0 && !near_reset && written != 1)
          u_bench.fail($sformatf("internal observation: the read-queue write port ticked at core edge %0d with %0d poison groups, one expected",
                                 n, written));
      end
    end

    merge_ticked = ticks[MERGE_GATE] > 0;
    for (int j = 3; j > 0; j--) valid_before[j] = valid_before[j - 1];
    valid_before[0] = {u_bench.dfi_rddata_valid[1] === 1'b1, u_bench.dfi_rddata_valid[0] === 1'b1};
  endfunction

  initial forever begin
    @(negedge u_bench.clk_core);
    core_cycle();
  end

  // SUMMARY
  // The main bench prints its verdict before $finish, so the verdict is printed again after the
  // gate lines to stay the last line.
  final begin
    for (int gate = 0; gate < GATES; gate++) begin
      if (expected_instances(gate) == 0 || !judged(gate)) continue;
      if (gate == MERGE_GATE) begin
        $display("power gate %s: %0d edges, the reference of the encoder gate", gate_name(gate), gated_edges[gate]);
        continue;
      end
      $display("power gate %s: %0d edges, %0d ticks and %0d quiet edges judged, %0d loads required",
               gate_name(gate), gated_edges[gate], judged_ticks[gate], quiet_edges[gate], load_edges[gate]);
      if (gated_edges[gate] == 0)
        u_bench.fail($sformatf("internal observation: the %s clock never ticked", gate_name(gate)));
      if (quiet_edges[gate] == 0)
        u_bench.fail($sformatf("internal observation: the %s clock was never judged at an edge at which it must be quiet",
                               gate_name(gate)));
    end
    if (u_bench.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
  end

endmodule

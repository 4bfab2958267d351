`timescale 1ns/1ps

module gating_tb;

  cpr_tb bench ();

  // must match the default of cpr
  localparam int LANES = 2;

  localparam int ENTRIES = 21;
  localparam int TAPS = 11;

  // must match cpr_wiener at the default LANES
  localparam int PAIR_WIDTH = 16;
  localparam int PRODUCT_WIDTH = 24;

  localparam int MACROS = 4;
  localparam int DRAIN = 30;
  localparam int RESTART_EDGES = 9;
  localparam int GATE_LIMIT = 256;
  localparam int REPORT_LIMIT = 20;

  // probes
  logic [2*LANES-1:0] lane_enable;
  logic [2*LANES-1:0] estimate_enable;
  logic [2*LANES-1:0] tentative_enable;
  logic [2*LANES-1:0] delay_enable;
  logic [2*LANES-1:0] slice_enable;
  logic [2*LANES-1:0] final_enable;
  logic [2*LANES-1:0] round_enable;
  logic [2*LANES-1:0] out_enable;
  logic [ENTRIES-1:0] entry_enable;
  logic [TAPS-1:0]    pair_enable;
  logic [TAPS-1:0]    product_enable;
  logic [TAPS-1:0][2*PAIR_WIDTH-1:0]    pair_next;
  logic [TAPS-1:0][2*PAIR_WIDTH-1:0]    pair_value;
  logic [TAPS-1:0][2*PRODUCT_WIDTH-1:0] product_next;
  logic [TAPS-1:0][2*PRODUCT_WIDTH-1:0] product_value;
  logic [5:2]         smooth_stage_enable;
  logic [5:2]         causal_stage_enable;
  logic [MACROS-1:0]  ram_flag_enable;
  logic [MACROS-1:0]  ram_write_enable;
  logic [MACROS-1:0]  ram_read_enable;
  logic [MACROS-1:0]  ram_data_enable;
  logic [MACROS-1:0]  macro_write;
  logic [MACROS-1:0]  macro_read;

  for (genvar k = 0; k < 2*LANES; k++) begin : gen_lane_probe
    assign lane_enable[k]      = bench.dut.u_in.gen_lane[k].u_cg_lane.enable;
    assign estimate_enable[k]  = bench.dut.u_derot_tent[k].gen_estimate.u_cg_est.enable;
    assign tentative_enable[k] = bench.dut.u_derot_tent[k].u_cg_product.enable;
    assign delay_enable[k]     = bench.dut.u_corr.gen_lane[k].u_cg_delay.enable;
    assign slice_enable[k]     = bench.dut.u_corr.gen_lane[k].u_cg_slice.enable;
    assign final_enable[k]     = bench.dut.u_derot_final[k].u_cg_product.enable;
    assign round_enable[k]     = bench.dut.gen_out[k].u_cg_round.enable;
    assign out_enable[k]       = bench.dut.gen_out[k].u_cg_out.enable;
  end

  for (genvar k = 0; k < ENTRIES; k++) begin : gen_entry_probe
    assign entry_enable[k] = bench.dut.u_history.gen_entry[k].u_cg_entry.enable;
  end

  function automatic logic [PRODUCT_WIDTH-1:0] weighted(input logic signed [PAIR_WIDTH-1:0] pair,
                                                         input logic [7:0] weight);
    logic signed [PRODUCT_WIDTH-1:0] wide;
    wide = pair;
    return wide * PRODUCT_WIDTH'(weight);
  endfunction

  for (genvar k = 0; k < TAPS; k++) begin : gen_tap_probe
    assign pair_enable[k]    = bench.dut.u_wiener.gen_tap[k].u_cg_pair.enable;
    assign product_enable[k] = bench.dut.u_wiener.gen_tap[k].u_cg_product.enable;
    assign pair_next[k]      = {bench.dut.u_wiener.gen_tap[k].pair_sum_i, bench.dut.u_wiener.gen_tap[k].pair_sum_q};
    assign pair_value[k]     = {bench.dut.u_wiener.gen_tap[k].pair_i, bench.dut.u_wiener.gen_tap[k].pair_q};
    assign product_next[k]   = {weighted(bench.dut.u_wiener.gen_tap[k].pair_i, bench.dut.u_wiener.weights[8*k +: 8]),
                                weighted(bench.dut.u_wiener.gen_tap[k].pair_q, bench.dut.u_wiener.weights[8*k +: 8])};
    assign product_value[k]  = {bench.dut.u_wiener.gen_tap[k].tap_product_i,
                                bench.dut.u_wiener.gen_tap[k].tap_product_q};
  end

  for (genvar s = 2; s <= 5; s++) begin : gen_stage_probe
    assign smooth_stage_enable[s] = bench.dut.u_cordic_smooth.gen_stage[s].u_cg_stage.enable;
    assign causal_stage_enable[s] = bench.dut.u_cordic_causal.gen_stage[s].u_cg_stage.enable;
  end

  for (genvar k = 0; k < MACROS; k++) begin : gen_ram_probe
    assign ram_flag_enable[k]  = bench.dut.u_delay.gen_ram[k].u_ram.u_cg_flag.enable;
    assign ram_write_enable[k] = bench.dut.u_delay.gen_ram[k].u_ram.u_cg_write.enable;
    assign ram_read_enable[k]  = bench.dut.u_delay.gen_ram[k].u_ram.u_cg_read.enable;
    assign ram_data_enable[k]  = bench.dut.u_delay.gen_ram[k].u_ram.u_cg_data.enable;
    assign macro_write[k]      = bench.dut.u_delay.gen_ram[k].u_ram.u_macro.wen_in;
    assign macro_read[k]       = bench.dut.u_delay.gen_ram[k].u_ram.u_macro.ren_in;
  end

  // rule of the design under test
  string rule = "";
  logic  eco1 = 1'b0;

  initial begin
    void'($value$plusargs("rule=%s", rule));
    eco1 = rule == "eco1";
  end

  // state at the edge being judged
  int          edge_index = 0;
  logic        reset;
  logic        started = 1'b0;
  logic        idle;
  logic        commit_load;
  logic        restart;
  logic [4:0]  window;
  logic [31:0] block = '0;
  logic [7:0]  sum_loads = '0;
  logic [7:0]  sum_keeps = '0;
  logic        armed = 1'b0;
  int          last_capture = -1;
  int          last_load = -1000;

  // gate table, filled on the first edge
  string gate_name [GATE_LIMIT];
  logic  gate_is_instance [GATE_LIMIT];
  logic  gate_reported [GATE_LIMIT];
  int    gate = 0;
  int    gate_total = 0;
  int    instance_total = 0;
  int    judged_gates = 0;
  int    judged_enables = 0;
  int    violations = 0;
  int    gates_failed = 0;
  int    first_edge = -1;
  int    required_loads = 0;
  int    undecided = 0;
  string first_undecided = "";
  string setup_error = "";

  task automatic enter(input string format, input int index, input logic is_instance, input logic checked);
    if (gate_total == 0) begin
      if (gate >= GATE_LIMIT) begin
        setup_error = "more gates than GATE_LIMIT";
      end else begin
        if (index < 0)
          gate_name[gate] = format;
        else
          gate_name[gate] = $sformatf(format, index);
        gate_is_instance[gate] = is_instance;
        gate_reported[gate] = 1'b0;
        instance_total += is_instance;
        judged_gates += is_instance && checked;
        judged_enables += !is_instance && checked;
      end
    end
    gate++;
  endtask

  task automatic violation(input string reason);
    int id;
    id = gate - 1;
    if (!gate_reported[id]) begin
      gate_reported[id] = 1'b1;
      gates_failed++;
      if (gates_failed <= REPORT_LIMIT)
        $display("violation %s at edge %0d: %s", gate_name[id], edge_index, reason);
    end
    if (first_edge < 0)
      first_edge = edge_index;
    violations++;
  endtask

  // The idle rule comes after the gate's own rule. A commit at idle enables
  // the restart gates for a few edges, which after_commit allows.
  task automatic judge(input logic enable, input logic allowed, input string reason, input logic after_commit);
    if (!started || enable === 1'b0)
      return;
    if (enable !== 1'b1)
      violation("enable unknown");
    else if (!allowed)
      violation(reason);
    else if (idle && !(after_commit && edge_index - last_load <= RESTART_EDGES))
      if (last_capture < 0)
        violation("idle, no valid block yet");
      else
        violation($sformatf("idle, %0d edges after the last valid block", edge_index - last_capture));
  endtask

  // A reset drops the blocks and passes in flight, so a missed load is
  // judged only out of reset.
  task automatic require(input logic enable, input logic needed, input string reason);
    if (!started || reset !== 1'b0 || !needed)
      return;
    if (enable === 1'b0)
      violation({"missed load, ", reason});
    else
      required_loads++;
  endtask

  task automatic undecidable(input string reason);
    if (undecided == 0)
      first_undecided = $sformatf("%s at edge %0d: %s", gate_name[gate - 1], edge_index, reason);
    undecided++;
  endtask

  // gates that follow one block, and the macro enables
  task automatic block_gate(input string format, input int index, input logic enable, input int cycle,
                            input logic reset_value, input logic is_instance = 1'b1);
    enter(format, index, is_instance, 1'b1);
    judge(enable, block[cycle] || (reset_value && reset),
          $sformatf("no valid block at cycle %0d", cycle), 1'b0);
  endtask

  // gates that follow a load of the running sum
  task automatic chain_gate(input string format, input int index, input logic enable, input int delay,
                            input logic reset_value, input logic after_commit);
    enter(format, index, 1'b1, 1'b1);
    judge(enable, sum_loads[delay] || (reset_value && reset),
          $sformatf("no running-sum load at edge %0d", edge_index - delay), after_commit);
  endtask

  // eco1: a causal pass starts only on a running-sum load with A set, and
  // every such pass loads each of its stages
  task automatic pass_gate(input string format, input int index, input logic enable, input int delay);
    enter(format, index, 1'b1, 1'b1);
    judge(enable, sum_keeps[delay], $sformatf("no running-sum load with A set at edge %0d", edge_index - delay),
          1'b1);
    require(enable, sum_keeps[delay],
            $sformatf("the pass of the running-sum load with A set at edge %0d", edge_index - delay));
  endtask

  // eco1: an odd tap's bank loads with its block only when the new value can
  // differ from the held one, and must load when it does. The eco1 enables
  // also open in reset, which clears the bank, so a load in reset is allowed
  // as for a bank with a reset value.
  task automatic bank_gate(input string format, input int index, input logic enable, input int cycle,
                           input logic source, input logic [2*PRODUCT_WIDTH-1:0] next,
                           input logic [2*PRODUCT_WIDTH-1:0] held);
    string reason;
    enter(format, index, 1'b1, 1'b1);
    if (started && block[cycle] && ($isunknown(source) || $isunknown(next) || $isunknown(held))) begin
      undecidable("bank value unknown");
      return;
    end
    if (block[cycle])
      reason = "no valid input and nothing held to clear";
    else
      reason = $sformatf("no valid block at cycle %0d", cycle);
    judge(enable, (block[cycle] && (source || held != '0)) || reset === 1'b1, reason, 1'b0);
    require(enable, block[cycle] && next != held, "the bank holds a different value");
  endtask

  // flag gates, restricted at idle only
  task automatic flag_gate(input string format, input int index, input logic enable, input logic after_commit);
    enter(format, index, 1'b1, 1'b1);
    judge(enable, 1'b1, "", after_commit);
  endtask

  task automatic free_gate(input string format, input int index);
    enter(format, index, 1'b1, 1'b0);
  endtask

  always @(posedge bench.clk) begin
    logic sum_enable;

    // events at this edge
    reset = bench.dut.rst;
    commit_load = bench.dut.u_cfg_xfer.u_commit_request_sync.q === 1'b1 && armed && reset === 1'b0;
    if (commit_load)
      last_load = edge_index;
    restart = last_load == edge_index - 1;
    window = bench.dut.active_window;
    if (window == 5'd0)
      window = 5'd1;
    else if (window > 5'd16)
      window = 5'd16;
    block[0] = bench.eq_valid === 1'b1;
    idle = reset === 1'b0 && !block[0] && (last_capture < 0 || edge_index - last_capture > DRAIN);
    sum_enable = bench.dut.u_runsum.u_cg_sum.enable;
    gate = 0;

    // A of the running-sum load on the edge before
    sum_keeps[1] = sum_loads[1] && bench.dut.u_runsum.any_valid === 1'b1;

    // data path
    for (int k = 0; k < 2*LANES; k++) begin
      block_gate("u_in.gen_lane[%0d].u_cg_lane", k, lane_enable[k], 0, 1'b0);
      block_gate("u_derot_tent[%0d].gen_estimate.u_cg_est", k, estimate_enable[k], 0, 1'b0);
      block_gate("u_derot_tent[%0d].u_cg_product", k, tentative_enable[k], 1, 1'b0);
      block_gate("u_corr.gen_lane[%0d].u_cg_delay", k, delay_enable[k], 1, 1'b0);
      block_gate("u_corr.gen_lane[%0d].u_cg_slice", k, slice_enable[k], 2, 1'b0);
    end
    block_gate("u_corr.u_cg_sum", -1, bench.dut.u_corr.u_cg_sum.enable, 3, 1'b0);
    for (int k = 0; k < ENTRIES; k++)
      block_gate("u_history.gen_entry[%0d].u_cg_entry", k, entry_enable[k], 4 + k, 1'b0);
    for (int k = 0; k < TAPS; k++) begin
      if (eco1 && k % 2 == 1) begin
        bank_gate("u_wiener.gen_tap[%0d].u_cg_pair", k, pair_enable[k], 15, block[15 - k] || block[15 + k],
                  (2*PRODUCT_WIDTH)'(pair_next[k]), (2*PRODUCT_WIDTH)'(pair_value[k]));
        bank_gate("u_wiener.gen_tap[%0d].u_cg_product", k, product_enable[k], 16, pair_value[k] != '0,
                  product_next[k], product_value[k]);
      end else begin
        block_gate("u_wiener.gen_tap[%0d].u_cg_pair", k, pair_enable[k], 15, 1'b0);
        block_gate("u_wiener.gen_tap[%0d].u_cg_product", k, product_enable[k], 16, 1'b0);
      end
    end
    block_gate("u_wiener.u_cg_partial_i", -1, bench.dut.u_wiener.u_cg_partial_i.enable, 17, 1'b0);
    block_gate("u_wiener.u_cg_partial_q", -1, bench.dut.u_wiener.u_cg_partial_q.enable, 17, 1'b0);
    block_gate("u_wiener.u_cg_sum", -1, bench.dut.u_wiener.u_cg_sum.enable, 18, 1'b0);
    block_gate("u_cordic_smooth.u_cg_fold", -1, bench.dut.u_cordic_smooth.u_cg_fold.enable, 19, 1'b0);
    for (int s = 2; s <= 5; s++)
      block_gate("u_cordic_smooth.gen_stage[%0d].u_cg_stage", s, smooth_stage_enable[s], 18 + s, 1'b0);
    block_gate("u_cordic_smooth.u_cg_phase", -1, bench.dut.u_cordic_smooth.u_cg_phase.enable, 24, 1'b1);
    block_gate("u_sincos_smooth.u_cg_table", -1, bench.dut.u_sincos_smooth.u_cg_table.enable, 25, 1'b1);
    block_gate("u_cg_final_est", -1, bench.dut.u_cg_final_est.enable, 26, 1'b0);
    for (int k = 0; k < 2*LANES; k++) begin
      block_gate("u_derot_final[%0d].u_cg_product", k, final_enable[k], 27, 1'b0);
      block_gate("gen_out[%0d].u_cg_round", k, round_enable[k], 28, 1'b0);
      block_gate("gen_out[%0d].u_cg_out", k, out_enable[k], 29, 1'b1);
    end

    // delay line
    for (int k = 0; k < MACROS; k++) begin
      block_gate("u_delay.gen_ram[%0d].u_ram.u_cg_write", k, ram_write_enable[k], 1, 1'b0);
      block_gate("u_delay.gen_ram[%0d].u_ram.u_macro.wen_in", k, macro_write[k], 2, 1'b0, 1'b0);
      block_gate("u_delay.gen_ram[%0d].u_ram.u_cg_read", k, ram_read_enable[k], 24, 1'b0);
      block_gate("u_delay.gen_ram[%0d].u_ram.u_macro.ren_in", k, macro_read[k], 25, 1'b0, 1'b0);
      block_gate("u_delay.gen_ram[%0d].u_ram.u_cg_data", k, ram_data_enable[k], 26, 1'b0);
      flag_gate("u_delay.gen_ram[%0d].u_ram.u_cg_flag", k, ram_flag_enable[k], 1'b0);
    end

    // valid flags
    flag_gate("u_in.u_cg_flag", -1, bench.dut.u_in.u_cg_flag.enable, 1'b0);
    flag_gate("u_corr.u_cg_flag", -1, bench.dut.u_corr.u_cg_flag.enable, 1'b0);
    flag_gate("u_history.u_cg_flag", -1, bench.dut.u_history.u_cg_flag.enable, 1'b0);
    flag_gate("u_wiener.u_cg_valid", -1, bench.dut.u_wiener.u_cg_valid.enable, 1'b0);
    flag_gate("u_delay.u_cg_valid", -1, bench.dut.u_delay.u_cg_valid.enable, 1'b0);
    flag_gate("u_cordic_smooth.u_cg_flag", -1, bench.dut.u_cordic_smooth.u_cg_flag.enable, 1'b0);
    flag_gate("u_sincos_smooth.u_cg_flag", -1, bench.dut.u_sincos_smooth.u_cg_flag.enable, 1'b0);
    flag_gate("u_cg_out_flag", -1, bench.dut.u_cg_out_flag.enable, 1'b0);

    // running sum and causal chain
    enter("u_runsum.u_cg_sum", -1, 1'b1, 1'b1);
    judge(sum_enable, reset || restart || block[4] || block[4 + window],
          $sformatf("no valid block at cycle 4 or 4+W (W = %0d) and no restart", window), 1'b1);
    flag_gate("u_runsum.u_cg_flag", -1, bench.dut.u_runsum.u_cg_flag.enable, 1'b1);
    flag_gate("u_cordic_causal.u_cg_flag", -1, bench.dut.u_cordic_causal.u_cg_flag.enable, 1'b1);
    if (eco1) begin
      pass_gate("u_cordic_causal.u_cg_fold", -1, bench.dut.u_cordic_causal.u_cg_fold.enable, 1);
      for (int s = 2; s <= 5; s++)
        pass_gate("u_cordic_causal.gen_stage[%0d].u_cg_stage", s, causal_stage_enable[s], s);
    end else begin
      chain_gate("u_cordic_causal.u_cg_fold", -1, bench.dut.u_cordic_causal.u_cg_fold.enable, 1, 1'b0, 1'b1);
      for (int s = 2; s <= 5; s++)
        chain_gate("u_cordic_causal.gen_stage[%0d].u_cg_stage", s, causal_stage_enable[s], s, 1'b0, 1'b1);
    end
    chain_gate("u_cordic_causal.u_cg_phase", -1, bench.dut.u_cordic_causal.u_cg_phase.enable, 6, 1'b1, 1'b0);
    chain_gate("u_sincos_causal.u_cg_table", -1, bench.dut.u_sincos_causal.u_cg_table.enable, 7, 1'b1, 1'b0);
    flag_gate("u_sincos_causal.u_cg_flag", -1, bench.dut.u_sincos_causal.u_cg_flag.enable, 1'b0);

    // configuration transfer
    enter("u_cfg_xfer.u_cg_active", -1, 1'b1, 1'b1);
    judge(bench.dut.u_cfg_xfer.u_cg_active.enable, reset || commit_load, "no commit load", 1'b1);
    free_gate("u_cfg_xfer.u_cg_acknowledge", -1);
    free_gate("u_cfg_xfer.u_cg_snapshot", -1);

    // ring_clk gates, outside the rule
    free_gate("u_cfg_xfer.u_cg_commit", -1);
    free_gate("u_cfg_xfer.u_cg_status", -1);
    free_gate("u_cfg_xfer.u_cg_mirror", -1);
    for (int k = 0; k < 11; k++)
      free_gate("u_ring.gen_weight[%0d].u_cg", k);
    free_gate("u_ring.u_cg_out_valid", -1);
    free_gate("u_ring.u_cg_out_beat", -1);
    free_gate("u_ring.u_cg_packet", -1);
    free_gate("u_ring.u_cg_address", -1);
    free_gate("u_ring.u_cg_window", -1);
    free_gate("u_ring.u_cg_slice", -1);
    free_gate("u_ring.u_cg_clear", -1);
    free_gate("u_ring.u_cg_flags", -1);
    free_gate("u_ring.u_cg_hold", -1);

    if (gate_total == 0) begin
      gate_total = gate;
      compare_inventory();
    end

    // A clk reset clears every valid and changed flag, so nothing in flight
    // survives it.
    if (reset === 1'b0 && block[0])
      last_capture = edge_index;
    if (reset !== 1'b0) begin
      block = '0;
      sum_loads = '0;
      sum_keeps = '0;
    end else begin
      block = {block[30:0], 1'b0};
      sum_loads = {sum_loads[6:1], sum_enable === 1'b1, 1'b0};
      sum_keeps = {sum_keeps[6:1], 2'b00};
    end
    armed = reset !== 1'b0 || bench.dut.u_cfg_xfer.u_commit_request_sync.q !== 1'b1;
    if (reset === 1'b1)
      started = 1'b1;
    edge_index++;
  end

  // every cpr_cg instance of the compiled design must have a rule
  task automatic compare_inventory();
    string file_name;
    string line;
    string path;
    int file;
    int found;
    int listed;
    if (!$value$plusargs("gates=%s", file_name)) begin
      setup_error = "no +gates=FILE with the cpr_cg instances of the design";
      return;
    end
    file = $fopen(file_name, "r");
    if (file == 0) begin
      setup_error = {"cannot read ", file_name};
      return;
    end
    listed = 0;
    while ($fgets(line, file)) begin
      if ($sscanf(line, "%s", path) != 1)
        continue;
      listed++;
      found = 0;
      for (int i = 0; i < gate_total; i++)
        if (gate_is_instance[i] && gate_name[i] == path)
          found = 1;
      if (!found && setup_error == "")
        setup_error = {"the design gate ", path, " has no rule"};
    end
    $fclose(file);
    if (setup_error == "" && listed != instance_total)
      setup_error = $sformatf("the design has %0d cpr_cg instances and the rules name %0d", listed, instance_total);
  endtask

  final begin
    if (rule != "frozen" && rule != "eco1")
      $display("GATING ERROR no +rule=frozen or +rule=eco1");
    else if (violations > 0)
      $display("GATING FAIL %0d gates out of rule, %0d edges in all, first at edge %0d",
               gates_failed, violations, first_edge);
    else if (setup_error != "")
      $display("GATING ERROR %s", setup_error);
    else if (!started)
      $display("GATING ERROR the clk domain was never reset");
    else if (bench.clk_count == 0 || edge_index != bench.clk_count)
      $display("GATING ERROR the run ended at edge %0d of %0d", edge_index, bench.clk_count);
    else if (bench.clk_mismatches + bench.ring_mismatches + bench.setup_errors > 0)
      $display("GATING ERROR the bench failed, so the run cannot pass");
    else if (undecided > 0)
      $display("GATING ERROR the rule is undecided at %0d edges, first %s", undecided, first_undecided);
    else if (eco1)
      $display("GATING PASS %0d edges, %0d gates and %0d macro enables judged by the eco1 rule, %0d required loads seen",
               edge_index, judged_gates, judged_enables, required_loads);
    else
      $display("GATING PASS %0d edges, %0d gates and %0d macro enables judged by the frozen rule", edge_index,
               judged_gates, judged_enables);
  end

endmodule

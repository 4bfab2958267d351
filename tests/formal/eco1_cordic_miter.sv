module eco1_cordic_miter #(
  parameter int WIDTH = 19,
  parameter bit FACTS = 0
) (
  input logic                    clk,
  input logic                    rst,
  input logic                    in_changed,
  input logic                    in_keep,
  input logic signed [WIDTH-1:0] in_x,
  input logic signed [WIDTH-1:0] in_y
);

  logic [9:0] frozen_phase;
  logic       frozen_phase_changed;
  logic [9:0] eco1_phase;
  logic       eco1_phase_changed;

  cpr_cordic_frozen #(
    .WIDTH(WIDTH)
  ) frozen (
    .clk          (clk),
    .rst          (rst),
    .test_enable  (1'b0),
    .in_changed   (in_changed),
    .in_keep      (in_keep),
    .in_x         (in_x),
    .in_y         (in_y),
    .phase        (frozen_phase),
    .phase_changed(frozen_phase_changed)
  );

  cpr_cordic_eco1 #(
    .WIDTH(WIDTH)
  ) eco1 (
    .clk          (clk),
    .rst          (rst),
    .test_enable  (1'b0),
    .in_changed   (in_changed),
    .in_keep      (in_keep),
    .in_x         (in_x),
    .in_y         (in_y),
    .phase        (eco1_phase),
    .phase_changed(eco1_phase_changed)
  );

  // Both copies run the same micro-rotations, so the main proof cuts their
  // outputs (x2_up, x2_down, y2_up, y2_down, up1, phase_next) and assumes only
  // that equal inputs give equal outputs. The facts run proves that on the
  // uncut logic, with the stage registers cut instead.
  for (genvar s = 2; s <= 5; s++) begin : gen_rotation_fact
    logic same_input;

    assign same_input = eco1.stage_x[s-1] == frozen.stage_x[s-1] && eco1.stage_y[s-1] == frozen.stage_y[s-1];

    always_comb begin
      if (same_input) begin
        if (FACTS) begin
          assert (eco1.gen_stage[s].x2_up == frozen.gen_stage[s].x2_up);
          assert (eco1.gen_stage[s].x2_down == frozen.gen_stage[s].x2_down);
          assert (eco1.gen_stage[s].y2_up == frozen.gen_stage[s].y2_up);
          assert (eco1.gen_stage[s].y2_down == frozen.gen_stage[s].y2_down);
          assert (eco1.gen_stage[s].up1 == frozen.gen_stage[s].up1);
        end else begin
          assume (eco1.gen_stage[s].x2_up == frozen.gen_stage[s].x2_up);
          assume (eco1.gen_stage[s].x2_down == frozen.gen_stage[s].x2_down);
          assume (eco1.gen_stage[s].y2_up == frozen.gen_stage[s].y2_up);
          assume (eco1.gen_stage[s].y2_down == frozen.gen_stage[s].y2_down);
          assume (eco1.gen_stage[s].up1 == frozen.gen_stage[s].up1);
        end
      end
    end
  end

  logic same_last;

  assign same_last = eco1.stage_x[5] == frozen.stage_x[5] && eco1.stage_y[5] == frozen.stage_y[5] &&
                     eco1.stage_z[5] == frozen.stage_z[5] && eco1.stage_negate[5] == frozen.stage_negate[5];

  always_comb begin
    if (same_last) begin
      if (FACTS) begin
        assert (eco1.phase_next == frozen.phase_next);
      end else begin
        assume (eco1.phase_next == frozen.phase_next);
      end
    end
  end

  if (FACTS) begin : gen_facts
    // cut stage registers, equal in both copies
    for (genvar s = 1; s <= 5; s++) begin : gen_stage
      always_comb begin
        assume (eco1.stage_x[s] == frozen.stage_x[s]);
        assume (eco1.stage_y[s] == frozen.stage_y[s]);
        assume (eco1.stage_z[s] == frozen.stage_z[s]);
        assume (eco1.stage_negate[s] == frozen.stage_negate[s]);
      end
    end
  end else begin : gen_equivalence
    // common start state
    logic started = 1'b0;

    always_ff @(posedge clk) begin
      started <= 1'b1;
    end

    always_comb begin
      if (!started) begin
        assume (eco1.stage_changed == frozen.stage_changed);
        assume (eco1.phase == frozen.phase);
      end
    end

    for (genvar s = 1; s <= 5; s++) begin : gen_start
      always_comb begin
        if (!started) begin
          assume (eco1.stage_x[s] == frozen.stage_x[s]);
          assume (eco1.stage_y[s] == frozen.stage_y[s]);
          assume (eco1.stage_z[s] == frozen.stage_z[s]);
          assume (eco1.stage_negate[s] == frozen.stage_negate[s]);
          assume (eco1.stage_zero[s] == frozen.stage_zero[s]);
          assume (eco1.stage_keep[s] == frozen.stage_keep[s]);
        end
      end
    end

    // The frozen copy also runs passes with in_keep clear, which the patched
    // copy skips. Such a pass never loads the phase register, so the copies
    // need to agree only on the stages that hold a pass that both started.
    for (genvar s = 1; s <= 5; s++) begin : gen_stage_match
      always_comb begin
        if (eco1.stage_changed[s]) begin
          assert (frozen.stage_changed[s]);
          assert (eco1.stage_x[s] == frozen.stage_x[s]);
          assert (eco1.stage_y[s] == frozen.stage_y[s]);
          assert (eco1.stage_z[s] == frozen.stage_z[s]);
          assert (eco1.stage_negate[s] == frozen.stage_negate[s]);
          assert (eco1.stage_zero[s] == frozen.stage_zero[s]);
          assert (eco1.stage_keep[s] == frozen.stage_keep[s]);
        end else if (frozen.stage_changed[s]) begin
          assert (!frozen.stage_keep[s]);
        end
      end
    end

    always_comb begin
      assert (eco1.stage_changed[6] == frozen.stage_changed[6]);
      assert (eco1.phase == frozen.phase);
    end

    // outputs
    always_comb begin
      assert (eco1_phase == frozen_phase);
      assert (eco1_phase_changed == frozen_phase_changed);
    end

    // skipped pass, divergent stages and a phase load, each after a reset
    logic reset_seen = 1'b0;

    always_ff @(posedge clk) begin
      if (rst) begin
        reset_seen <= 1'b1;
      end
    end

    always_comb begin
      if (reset_seen) begin
        cover (frozen.stage_changed[5] && !eco1.stage_changed[5]);
        cover (eco1.stage_changed[1] && eco1.stage_x[2] != frozen.stage_x[2]);
        cover (eco1_phase_changed);
      end
    end
  end

endmodule

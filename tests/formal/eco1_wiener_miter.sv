module eco1_wiener_miter #(
  parameter int CW = 15,
  parameter bit FACTS = 0
) (
  input logic             clk,
  input logic             rst,
  input logic [21*CW-1:0] hist_i,
  input logic [21*CW-1:0] hist_q,
  input logic [20:0]      hist_valid,
  input logic [87:0]      weights
);

  localparam int TAPS = 11;

  logic          frozen_f_valid;
  logic [CW+3:0] frozen_f_i;
  logic [CW+3:0] frozen_f_q;
  logic          eco1_f_valid;
  logic [CW+3:0] eco1_f_i;
  logic [CW+3:0] eco1_f_q;

  cpr_wiener_frozen #(
    .CW(CW)
  ) frozen (
    .clk        (clk),
    .rst        (rst),
    .test_enable(1'b0),
    .hist_i     (hist_i),
    .hist_q     (hist_q),
    .hist_valid (hist_valid),
    .weights    (weights),
    .f_valid    (frozen_f_valid),
    .f_i        (frozen_f_i),
    .f_q        (frozen_f_q)
  );

  cpr_wiener_eco1 #(
    .CW(CW)
  ) eco1 (
    .clk        (clk),
    .rst        (rst),
    .test_enable(1'b0),
    .hist_i     (hist_i),
    .hist_q     (hist_q),
    .hist_valid (hist_valid),
    .weights    (weights),
    .f_valid    (eco1_f_valid),
    .f_i        (eco1_f_i),
    .f_q        (eco1_f_q)
  );

  // The weight multipliers have no net of their own, so the main proof cuts
  // the data input of every product bank and checks one edge later instead:
  // two banks that load equal pairs load equal products, and a bank that
  // loads a zero pair loads zero. The facts run proves both on the uncut
  // multipliers, with the pair banks cut instead.
  for (genvar k = 0; k < TAPS; k++) begin : gen_product_fact
    logic frozen_load;
    logic eco1_load;
    logic same_i = 1'b0;
    logic same_q = 1'b0;
    logic frozen_zero_i = 1'b0;
    logic frozen_zero_q = 1'b0;
    logic eco1_zero_i = 1'b0;
    logic eco1_zero_q = 1'b0;

    assign frozen_load = frozen.gen_tap[k].u_cg_product.enable;
    assign eco1_load   = eco1.gen_tap[k].u_cg_product.enable;

    always_ff @(posedge clk) begin
      same_i        <= frozen_load & eco1_load & (eco1.gen_tap[k].pair_i == frozen.gen_tap[k].pair_i);
      same_q        <= frozen_load & eco1_load & (eco1.gen_tap[k].pair_q == frozen.gen_tap[k].pair_q);
      frozen_zero_i <= frozen_load & (frozen.gen_tap[k].pair_i == '0);
      frozen_zero_q <= frozen_load & (frozen.gen_tap[k].pair_q == '0);
      eco1_zero_i   <= eco1_load & (eco1.gen_tap[k].pair_i == '0);
      eco1_zero_q   <= eco1_load & (eco1.gen_tap[k].pair_q == '0);
    end

    always_comb begin
      if (FACTS) begin
        if (same_i) assert (eco1.gen_tap[k].tap_product_i == frozen.gen_tap[k].tap_product_i);
        if (same_q) assert (eco1.gen_tap[k].tap_product_q == frozen.gen_tap[k].tap_product_q);
        if (frozen_zero_i) assert (frozen.gen_tap[k].tap_product_i == '0);
        if (frozen_zero_q) assert (frozen.gen_tap[k].tap_product_q == '0);
        if (eco1_zero_i) assert (eco1.gen_tap[k].tap_product_i == '0);
        if (eco1_zero_q) assert (eco1.gen_tap[k].tap_product_q == '0);
      end else begin
        if (same_i) assume (eco1.gen_tap[k].tap_product_i == frozen.gen_tap[k].tap_product_i);
        if (same_q) assume (eco1.gen_tap[k].tap_product_q == frozen.gen_tap[k].tap_product_q);
        if (frozen_zero_i) assume (frozen.gen_tap[k].tap_product_i == '0);
        if (frozen_zero_q) assume (frozen.gen_tap[k].tap_product_q == '0);
        if (eco1_zero_i) assume (eco1.gen_tap[k].tap_product_i == '0);
        if (eco1_zero_q) assume (eco1.gen_tap[k].tap_product_q == '0);
      end
    end
  end

  if (FACTS) begin : gen_facts
    // cut pair banks, equal in both copies
    for (genvar k = 0; k < TAPS; k++) begin : gen_tap
      always_comb begin
        assume (eco1.gen_tap[k].pair_i == frozen.gen_tap[k].pair_i);
        assume (eco1.gen_tap[k].pair_q == frozen.gen_tap[k].pair_q);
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
        assume (eco1.valid == frozen.valid);
        assume (eco1.first_partial_i == frozen.first_partial_i);
        assume (eco1.first_partial_q == frozen.first_partial_q);
        assume (eco1.second_partial_i == frozen.second_partial_i);
        assume (eco1.second_partial_q == frozen.second_partial_q);
        assume (eco1.f_i == frozen.f_i);
        assume (eco1.f_q == frozen.f_q);
      end
    end

    for (genvar k = 0; k < TAPS; k++) begin : gen_start
      always_comb begin
        if (!started) begin
          assume (eco1.gen_tap[k].pair_i == frozen.gen_tap[k].pair_i);
          assume (eco1.gen_tap[k].pair_q == frozen.gen_tap[k].pair_q);
          assume (eco1.gen_tap[k].tap_product_i == frozen.gen_tap[k].tap_product_i);
          assume (eco1.gen_tap[k].tap_product_q == frozen.gen_tap[k].tap_product_q);
        end
      end
    end

    // The patched copy clears the odd pair and product banks in reset and the
    // frozen copy keeps them, so the banks need to agree only while the valid
    // pipeline says that they hold a block.
    always_comb begin
      assert (eco1.valid == frozen.valid);
      if (frozen.valid[3]) begin
        assert (eco1.first_partial_i == frozen.first_partial_i);
        assert (eco1.first_partial_q == frozen.first_partial_q);
        assert (eco1.second_partial_i == frozen.second_partial_i);
        assert (eco1.second_partial_q == frozen.second_partial_q);
      end
    end

    for (genvar k = 0; k < TAPS; k++) begin : gen_tap_match
      always_comb begin
        if (frozen.valid[1]) begin
          assert (eco1.gen_tap[k].pair_i == frozen.gen_tap[k].pair_i);
          assert (eco1.gen_tap[k].pair_q == frozen.gen_tap[k].pair_q);
        end
        if (frozen.valid[2]) begin
          assert (eco1.gen_tap[k].tap_product_i == frozen.gen_tap[k].tap_product_i);
          assert (eco1.gen_tap[k].tap_product_q == frozen.gen_tap[k].tap_product_q);
        end
      end
    end

    // outputs
    always_comb begin
      assert (eco1_f_valid == frozen_f_valid);
      assert (eco1_f_i == frozen_f_i);
      assert (eco1_f_q == frozen_f_q);
    end

    // skipped loads, divergent banks and a block at the output, each after a reset
    logic reset_seen = 1'b0;

    always_ff @(posedge clk) begin
      if (rst) begin
        reset_seen <= 1'b1;
      end
    end

    always_comb begin
      if (reset_seen) begin
        cover (frozen.gen_tap[1].u_cg_pair.enable && !eco1.gen_tap[1].u_cg_pair.enable);
        cover (frozen.valid[1] && !eco1.gen_tap[1].u_cg_product.enable);
        cover (!frozen.valid[1] && eco1.gen_tap[1].pair_i != frozen.gen_tap[1].pair_i);
        cover (eco1_f_valid);
      end
    end
  end

endmodule

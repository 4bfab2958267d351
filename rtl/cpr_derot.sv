module cpr_derot #(
  parameter bit OWN_ESTIMATE = 1'b1
) (
  input  logic              clk,
  input  logic              test_enable,
  input  logic              est_load,
  input  logic signed [9:0] est_cos,
  input  logic signed [9:0] est_sin,
  input  logic              sample_valid,
  input  logic [19:0]       sample,
  output logic [19:0]       result
);

  // estimate register, or a register shared with other lanes
  logic signed [9:0] cos_q;
  logic signed [9:0] sin_q;

  if (OWN_ESTIMATE) begin : gen_estimate
    logic est_clk;

    cpr_cg u_cg_est (
      .clk        (clk),
      .enable     (est_load),
      .test_enable(test_enable),
      .gated_clk  (est_clk)
    );

    always_ff @(posedge est_clk) begin
      cos_q <= est_cos;
      sin_q <= est_sin;
    end
  end else begin : gen_shared
    // verilator lint_off UNUSEDSIGNAL
    logic unused_load;
    // verilator lint_on UNUSEDSIGNAL

    assign unused_load = est_load;
    assign cos_q       = est_cos;
    assign sin_q       = est_sin;
  end

  // products
  logic               product_clk;
  logic signed [9:0]  sample_i;
  logic signed [9:0]  sample_q;
  logic signed [18:0] i_cos;
  logic signed [18:0] q_sin;
  logic signed [18:0] q_cos;
  logic signed [18:0] i_sin;

  assign sample_i = sample[9:0];
  assign sample_q = sample[19:10];

  cpr_cg u_cg_product (
    .clk        (clk),
    .enable     (sample_valid),
    .test_enable(test_enable),
    .gated_clk  (product_clk)
  );

  always_ff @(posedge product_clk) begin
    i_cos <= 19'(sample_i * cos_q);
    q_sin <= 19'(sample_q * sin_q);
    q_cos <= 19'(sample_q * cos_q);
    i_sin <= 19'(sample_i * sin_q);
  end

  // sum, round, saturate
  logic signed [19:0] sum_i;
  logic signed [19:0] sum_q;

  assign sum_i = 20'(i_cos) + 20'(q_sin);
  assign sum_q = 20'(q_cos) - 20'(i_sin);

  assign result[9:0]   = round_saturate(sum_i);
  assign result[19:10] = round_saturate(sum_q);

  // ties round away from zero, so a negative tie (low byte 0x80) is not incremented
  function automatic logic [9:0] round_saturate(input logic signed [19:0] value);
    logic               increment;
    logic signed [11:0] rounded;
    increment = value[7] & (~value[19] | (value[6:0] != 7'd0));
    rounded   = value[19:8] + 12'(increment);
    if (rounded > 12'sd511) begin
      return 10'h1ff;
    end
    if (rounded < -12'sd512) begin
      return 10'h200;
    end
    return rounded[9:0];
  endfunction

endmodule

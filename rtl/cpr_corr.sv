module cpr_corr #(
  parameter int LANES = 2,
  parameter int CW    = 13 + $clog2(2*LANES)
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    test_enable,
  input  logic                    in_valid,
  input  logic [40*LANES-1:0]     in_data,
  input  logic [8*LANES-1:0]      decision,
  output logic                    c_valid,
  output logic signed [CW-1:0]    c_i,
  output logic signed [CW-1:0]    c_q
);

  // valid flags of cycles 1 to 3
  logic valid1;
  logic valid2;
  logic flag_clk;

  cpr_cg u_cg_flag (
    .clk        (clk),
    .enable     (in_valid | valid1 | valid2 | c_valid | rst),
    .test_enable(test_enable),
    .gated_clk  (flag_clk)
  );

  always_ff @(posedge flag_clk) begin
    if (rst) begin
      valid1  <= 1'b0;
      valid2  <= 1'b0;
      c_valid <= 1'b0;
    end else begin
      valid1  <= in_valid;
      valid2  <= valid1;
      c_valid <= valid2;
    end
  end

  // sample delay, triple samples and decisions
  // three times the sample is formed a cycle early, off the slicer path, so the
  // block sum has a single term per product
  logic [40*LANES-1:0] sample2;
  logic [48*LANES-1:0] triple2;
  logic [8*LANES-1:0]  decision2;

  for (genvar k = 0; k < 2*LANES; k++) begin : gen_lane
    logic        delay_clk;
    logic        slice_clk;
    logic [19:0] sample1;
    logic [19:0] sample_hold;
    logic [23:0] triple_hold;
    logic [3:0]  decision_hold;

    cpr_cg u_cg_delay (
      .clk        (clk),
      .enable     (in_valid),
      .test_enable(test_enable),
      .gated_clk  (delay_clk)
    );

    always_ff @(posedge delay_clk) begin
      sample1 <= in_data[20*k +: 20];
    end

    cpr_cg u_cg_slice (
      .clk        (clk),
      .enable     (valid1),
      .test_enable(test_enable),
      .gated_clk  (slice_clk)
    );

    always_ff @(posedge slice_clk) begin
      sample_hold   <= sample1;
      triple_hold   <= {triple(sample1[19:10]), triple(sample1[9:0])};
      decision_hold <= decision[4*k +: 4];
    end

    assign sample2[20*k +: 20] = sample_hold;
    assign triple2[24*k +: 24] = triple_hold;
    assign decision2[4*k +: 4] = decision_hold;
  end

  // block sum
  logic signed [CW-1:0] sum_i;
  logic signed [CW-1:0] sum_q;
  logic [9:0]           sample_i;
  logic [9:0]           sample_q;
  logic [11:0]          triple_i;
  logic [11:0]          triple_q;
  logic [1:0]           decision_i;
  logic [1:0]           decision_q;
  logic                 sum_clk;

  always_comb begin
    sum_i = '0;
    sum_q = '0;
    for (int k = 0; k < 2*LANES; k++) begin
      sample_i   = sample2[20*k +: 10];
      sample_q   = sample2[20*k+10 +: 10];
      triple_i   = triple2[24*k +: 12];
      triple_q   = triple2[24*k+12 +: 12];
      decision_i = decision2[4*k +: 2];
      decision_q = decision2[4*k+2 +: 2];

      sum_i = sum_i + term(sample_i, triple_i, decision_i[1], decision_i[0])
                    + term(sample_q, triple_q, decision_q[1], decision_q[0]);

      sum_q = sum_q + term(sample_q, triple_q, decision_i[1], decision_i[0])
                    + term(sample_i, triple_i, decision_q[1], ~decision_q[0]);
    end
  end

  cpr_cg u_cg_sum (
    .clk        (clk),
    .enable     (valid2),
    .test_enable(test_enable),
    .gated_clk  (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    c_i <= sum_i;
    c_q <= sum_q;
  end

  function automatic logic [11:0] triple(input logic signed [9:0] value);
    return 12'(value) + 12'(value <<< 1);
  endfunction

  // a negated term is inverted here and gets its +1 as a separate carry bit
  function automatic logic signed [CW-1:0] term(input logic signed [9:0] value, input logic signed [11:0] value3,
                                                input logic three, input logic negative);
    logic signed [CW-1:0] magnitude;
    magnitude = three ? CW'(value3) : CW'(value);
    return (magnitude ^ {CW{negative}}) + CW'(negative);
  endfunction

endmodule

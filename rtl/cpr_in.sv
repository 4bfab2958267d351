module cpr_in #(
  parameter int LANES = 2
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_enable,
  input  logic                  eq_valid,
  input  logic                  eq_frame,
  input  logic [40*LANES-1:0]   eq_data,
  output logic                  valid,
  output logic                  frame,
  output logic [40*LANES-1:0]   data
);

  // valid and frame
  logic valid_next;
  logic flag_clk;

  assign valid_next = eq_valid & ~rst;

  cpr_cg u_cg_flag (
    .clk        (clk),
    .enable     (valid_next | valid | rst),
    .test_enable(test_enable),
    .gated_clk  (flag_clk)
  );

  // the frame bit follows the flag gate and is only read with valid
  always_ff @(posedge flag_clk) begin
    valid <= valid_next;
    frame <= eq_frame;
  end

  // lane samples
  for (genvar k = 0; k < 2*LANES; k++) begin : gen_lane
    logic        lane_clk;
    logic [19:0] sample;

    cpr_cg u_cg_lane (
      .clk        (clk),
      .enable     (eq_valid),
      .test_enable(test_enable),
      .gated_clk  (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      sample <= eq_data[20*k +: 20];
    end

    assign data[20*k +: 20] = sample;
  end

endmodule

module cpr_runsum #(
  parameter int CW = 15,
  parameter int SW = CW + 4
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 test_enable,
  input  logic                 restart,
  input  logic [4:0]           window,
  input  logic                 in_valid,
  input  logic [CW-1:0]        in_i,
  input  logic [CW-1:0]        in_q,
  input  logic [16*CW-1:0]     hist_i,
  input  logic [16*CW-1:0]     hist_q,
  input  logic [15:0]          hist_valid,
  input  logic [15:0]          hist_inside,
  output logic signed [SW-1:0] sum_i,
  output logic signed [SW-1:0] sum_q,
  output logic                 any_valid,
  output logic                 changed
);

  // entry that leaves the window on this edge
  logic [3:0]  last;
  logic [15:0] leave_select;
  logic [15:0] leave_entry;
  logic [15:0] remain;
  logic        leaving;

  assign last = (window == 5'd0) ? 4'd0 : (window[4] ? 4'd15 : window[3:0] - 4'd1);

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      leave_select[k] = (last == 4'(k));
      remain[k]       = (4'(k) < last) & hist_valid[k] & hist_inside[k];
    end
  end

  assign leave_entry = leave_select & hist_valid & hist_inside;
  assign leaving     = |leave_entry;

  // isolated adder operands
  logic signed [CW-1:0] enter_i;
  logic signed [CW-1:0] enter_q;
  logic signed [CW-1:0] leave_i;
  logic signed [CW-1:0] leave_q;

  assign enter_i = in_valid ? in_i : '0;
  assign enter_q = in_valid ? in_q : '0;

  always_comb begin
    leave_i = '0;
    leave_q = '0;
    for (int k = 0; k < 16; k++) begin
      leave_i = leave_i | (hist_i[k*CW +: CW] & {CW{leave_entry[k]}});
      leave_q = leave_q | (hist_q[k*CW +: CW] & {CW{leave_entry[k]}});
    end
  end

  // running sum and flag A
  logic sum_clk;
  logic load;

  assign load = in_valid | leaving | restart;

  cpr_cg u_cg_sum (
    .clk        (clk),
    .enable     (load | rst),
    .test_enable(test_enable),
    .gated_clk  (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    if (rst) begin
      sum_i     <= '0;
      sum_q     <= '0;
      any_valid <= 1'b0;
    end else if (restart) begin
      sum_i     <= SW'(enter_i);
      sum_q     <= SW'(enter_q);
      any_valid <= in_valid;
    end else begin
      sum_i     <= sum_i + SW'(enter_i) - SW'(leave_i);
      sum_q     <= sum_q + SW'(enter_q) - SW'(leave_q);
      any_valid <= in_valid | (|remain);
    end
  end

  // sum changed flag
  logic changed_next;
  logic flag_clk;

  assign changed_next = load & ~rst;

  cpr_cg u_cg_flag (
    .clk        (clk),
    .enable     (changed_next | changed | rst),
    .test_enable(test_enable),
    .gated_clk  (flag_clk)
  );

  always_ff @(posedge flag_clk) begin
    changed <= changed_next;
  end

endmodule

module cpr_history #(
  parameter int CW = 15
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               test_enable,
  input  logic               restart,
  input  logic               in_valid,
  input  logic [CW-1:0]      in_i,
  input  logic [CW-1:0]      in_q,
  output logic [21*CW-1:0]   hist_i,
  output logic [21*CW-1:0]   hist_q,
  output logic [20:0]        hist_valid,
  output logic [15:0]        hist_inside
);

  // valid and inside flags
  logic flag_clk;

  cpr_cg u_cg_flag (
    .clk        (clk),
    .enable     (in_valid | (|hist_valid) | rst),
    .test_enable(test_enable),
    .gated_clk  (flag_clk)
  );

  // a restart marks every older entry outside, so it leaves the window unsubtracted
  always_ff @(posedge flag_clk) begin
    if (rst) begin
      hist_valid  <= '0;
      hist_inside <= '0;
    end else begin
      hist_valid  <= {hist_valid[19:0], in_valid};
      hist_inside <= {hist_inside[14:0] & {15{~restart}}, 1'b1};
    end
  end

  // entry data, loaded only with a valid entry
  for (genvar k = 0; k < 21; k++) begin : gen_entry
    logic          entry_clk;
    logic          entry_load;
    logic [CW-1:0] entry_i;
    logic [CW-1:0] entry_q;
    logic [CW-1:0] data_i;
    logic [CW-1:0] data_q;

    if (k == 0) begin : gen_head
      assign entry_load = in_valid;
      assign entry_i    = in_i;
      assign entry_q    = in_q;
    end else begin : gen_tail
      assign entry_load = hist_valid[k-1];
      assign entry_i    = hist_i[(k-1)*CW +: CW];
      assign entry_q    = hist_q[(k-1)*CW +: CW];
    end

    cpr_cg u_cg_entry (
      .clk        (clk),
      .enable     (entry_load),
      .test_enable(test_enable),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_i <= entry_i;
      data_q <= entry_q;
    end

    assign hist_i[k*CW +: CW] = data_i;
    assign hist_q[k*CW +: CW] = data_q;
  end

endmodule

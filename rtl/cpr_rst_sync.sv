module cpr_rst_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst
);

  logic stage1;
  logic stage2;

  // no asynchronous clear, so assertion and release both take one clean edge
  always_ff @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
  end

  assign rst = scan_mode ? ~rst_n_in : ~stage2;

endmodule

`timescale 1ns/1ps

module reset_xcheck_tb;

  // must match the default of cpr
  localparam int LANES = 2;

  localparam int DATA_BITS = 40 * LANES;
  localparam int RST_CYCLES = 24;
  localparam int RING_RST_CYCLES = 8;
  localparam int CLK_CYCLES = 800;
  localparam int TRAFFIC_START = 80;
  localparam int TRAFFIC_END = 400;

  // the reset synchroniser has two stages, so a reset held from the start acts on edge 2
  localparam int ACT_EDGE = 2;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic eq_valid = 1'b0;
  logic eq_frame = 1'b0;
  logic [DATA_BITS-1:0] eq_data = '0;
  logic dm_valid;
  logic dm_frame;
  logic [DATA_BITS-1:0] dm_data;

  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic ring_in_valid = 1'b0;
  logic ring_in_sop = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic ring_out_valid;
  logic ring_out_sop;
  logic [7:0] ring_out_data;

  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  cpr dut (
    .clk(clk),
    .rst_n(rst_n),
    .eq_valid(eq_valid),
    .eq_frame(eq_frame),
    .eq_data(eq_data),
    .dm_valid(dm_valid),
    .dm_frame(dm_frame),
    .dm_data(dm_data),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_sop(ring_in_sop),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_sop(ring_out_sop),
    .ring_out_data(ring_out_data),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int failures = 0;
  int clk_checked = 0;
  int ring_checked = 0;
  int blocks = 0;
  int beats = 0;

  // clocks
  initial begin
    #0.935;
    forever begin
      clk = 1'b1;
      #0.467;
      clk = 1'b0;
      #0.468;
    end
  end

  initial begin
    #2.003;
    forever begin
      ring_clk = 1'b1;
      #2.0;
      ring_clk = 1'b0;
      #2.0;
    end
  end

  // clk side: reset, quiet inputs, then traffic
  initial begin
    #0.235;
    for (int k = 0; k < CLK_CYCLES; k++) begin
      rst_n = k >= RST_CYCLES;
      eq_valid = k >= TRAFFIC_START && k < TRAFFIC_END && k % 7 != 3;
      eq_frame = eq_valid && k % 56 == 0;
      for (int lane = 0; lane < 4 * LANES; lane++)
        eq_data[10*lane +: 10] = eq_valid ? 10'($urandom) : 10'd0;
      #0.935;
    end
    $display("checked %0d clk edges with %0d valid blocks and %0d ring edges with %0d beats",
             clk_checked, blocks, ring_checked, beats);
    if (failures == 0 && blocks > 0 && beats > 0) begin
      $display("XCHECK PASS");
      $finish;
    end
    $fatal(1, "XCHECK FAIL %0d edges with unknown outputs", failures);
  end

  // ring side: reset, then reads of STATUS and the phases and one commit
  task automatic beat(input logic sop, input logic [7:0] data);
    ring_in_valid = 1'b1;
    ring_in_sop = sop;
    ring_in_data = data;
    #4.0;
  endtask

  task automatic packet(input logic [1:0] op, input logic [7:0] address, input logic [7:0] data);
    beat(1'b1, {op, 6'd0});
    beat(1'b0, address);
    beat(1'b0, data);
  endtask

  initial begin
    #0.003;
    #(4.0 * RING_RST_CYCLES);
    ring_rst_n = 1'b1;
    #(4.0 * 4);
    packet(2'd2, 8'h0E, 8'h00);
    packet(2'd1, 8'h0B, 8'h07);
    packet(2'd1, 8'h0D, 8'h01);
    repeat (8) begin
      packet(2'd2, 8'h0E, 8'h00);
      packet(2'd2, 8'h10, 8'h00);
      packet(2'd2, 8'h11, 8'h00);
      packet(2'd2, 8'h12, 8'h00);
      packet(2'd2, 8'h13, 8'h00);
    end
    ring_in_valid = 1'b0;
    ring_in_sop = 1'b0;
    ring_in_data = '0;
  end

  // checks, from the edge on which each reset acts
  int clk_edge = 0;
  int ring_edge = 0;

  always @(posedge clk) begin
    #0.3;
    if (clk_edge >= ACT_EDGE) begin
      clk_checked++;
      if ($isunknown({dm_valid, dm_frame, dm_data})) begin
        if (failures < 8)
          $display("clk edge %0d at %0.3f ns: dm_valid %b dm_frame %b dm_data %h",
                   clk_edge, $realtime, dm_valid, dm_frame, dm_data);
        failures++;
      end
      blocks += dm_valid === 1'b1;
    end
    clk_edge++;
  end

  always @(posedge ring_clk) begin
    #1.0;
    if (ring_edge >= ACT_EDGE) begin
      ring_checked++;
      if ($isunknown({ring_out_valid, ring_out_sop, ring_out_data})) begin
        if (failures < 8)
          $display("ring edge %0d at %0.3f ns: ring_out_valid %b ring_out_sop %b ring_out_data %h",
                   ring_edge, $realtime, ring_out_valid, ring_out_sop, ring_out_data);
        failures++;
      end
      beats += ring_out_valid === 1'b1;
    end
    ring_edge++;
  end

endmodule

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int LANES = 2;
  localparam int CHAINS = 9;
  localparam int WALK_BITS = 64;
  localparam int RANDOM_BITS = 256;
  localparam int MAX_LENGTH = 4096;
  localparam real PERIOD_NS = 10.0;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic dm_valid;
  logic dm_frame;
  logic [40*LANES-1:0] dm_data;
  logic ring_out_valid;
  logic ring_out_sop;
  logic [7:0] ring_out_data;

  // shift mode, both resets released
  cpr dut (
    .clk(clk),
    .rst_n(1'b1),
    .eq_valid(1'b0),
    .eq_frame(1'b0),
    .eq_data('0),
    .dm_valid(dm_valid),
    .dm_frame(dm_frame),
    .dm_data(dm_data),
    .ring_clk(ring_clk),
    .ring_rst_n(1'b1),
    .ring_in_valid(1'b0),
    .ring_in_sop(1'b0),
    .ring_in_data('0),
    .ring_out_valid(ring_out_valid),
    .ring_out_sop(ring_out_sop),
    .ring_out_data(ring_out_data),
    .scan_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  logic [15:0] chain_table [CHAINS];
  int length [CHAINS];
  logic invert [CHAINS];
  logic sent [CHAINS][MAX_LENGTH + WALK_BITS + RANDOM_BITS];
  int checked [CHAINS];
  int errors [CHAINS];
  logic [31:0] lfsr [CHAINS];
  string table_file;
  int longest = 0;
  int total_errors = 0;

  // a walking one first, then a pseudo-random sequence of its own for each chain
  function automatic logic pattern_bit(input int chain, input int cycle);
    if (cycle < WALK_BITS)
      return cycle % 16 == chain;
    lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
    return lfsr[chain][0];
  endfunction

  initial begin
    if (!$value$plusargs("chains=%s", table_file)) begin
      $display("SCAN FAIL no +chains=FILE");
      $finish;
    end
    for (int k = 0; k < CHAINS; k++)
      chain_table[k] = 'x;
    $readmemh(table_file, chain_table);
    for (int k = 0; k < CHAINS; k++) begin
      if ($isunknown(chain_table[k]) || chain_table[k][14:0] == 0 || chain_table[k][14:0] > MAX_LENGTH) begin
        $display("SCAN FAIL chain %0d has no usable length in %s", k, table_file);
        $finish;
      end
      length[k] = chain_table[k][14:0];
      invert[k] = chain_table[k][15];
      lfsr[k] = 32'h1234_5679 + 32'(k) * 32'h0101_0101;
      checked[k] = 0;
      errors[k] = 0;
      if (length[k] > longest)
        longest = length[k];
      for (int cycle = 0; cycle < length[k] + WALK_BITS + RANDOM_BITS; cycle++)
        sent[k][cycle] = pattern_bit(k, cycle);
    end

    // Inputs change while the clocks are low, and scan_out is read just
    // before the rising edge, when the chain has taken every earlier bit.
    for (int cycle = 0; cycle < longest + WALK_BITS + RANDOM_BITS; cycle++) begin
      for (int k = 0; k < CHAINS; k++)
        scan_in[k] = cycle < length[k] + WALK_BITS + RANDOM_BITS ? sent[k][cycle] : 1'b0;
      #(PERIOD_NS / 2 - 1.0);
      for (int k = 0; k < CHAINS; k++) begin
        if (cycle >= length[k] && cycle - length[k] < WALK_BITS + RANDOM_BITS) begin
          checked[k]++;
          if (scan_out[k] !== (sent[k][cycle - length[k]] ^ invert[k])) begin
            if (errors[k] < 4)
              $display("mismatch chain %0d cycle %0d: scan_out %b, expected %b", k, cycle, scan_out[k],
                       sent[k][cycle - length[k]] ^ invert[k]);
            errors[k]++;
          end
        end
      end
      #1.0;
      clk = 1'b1;
      ring_clk = 1'b1;
      #(PERIOD_NS / 2);
      clk = 1'b0;
      ring_clk = 1'b0;
    end

    for (int k = 0; k < CHAINS; k++) begin
      $display("chain %0d: %0d flops, %0d bits checked, %0d mismatches", k, length[k], checked[k], errors[k]);
      total_errors += errors[k];
    end
    if (total_errors == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL %0d mismatches", total_errors);
    $finish;
  end

endmodule

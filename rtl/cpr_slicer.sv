module cpr_slicer (
  input  logic [19:0] sample,
  input  logic [7:0]  slice_level,
  output logic [3:0]  decision
);

  // bit 0 negative and bit 1 magnitude three on each axis
  assign decision[1:0] = slice_axis(sample[9:0], slice_level);
  assign decision[3:2] = slice_axis(sample[19:10], slice_level);

  function automatic logic [1:0] slice_axis(input logic signed [9:0] value, input logic [7:0] level);
    logic signed [10:0] threshold;
    logic               negative;
    logic               outer;
    threshold = signed'({2'b00, level, 1'b0});
    negative  = value[9];
    outer     = negative ? (11'(value) < -threshold) : (11'(value) >= threshold);
    return {outer, negative};
  endfunction

endmodule

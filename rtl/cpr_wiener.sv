module cpr_wiener #(
  parameter int CW = 15
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             test_enable,
  input  logic [21*CW-1:0] hist_i,
  input  logic [21*CW-1:0] hist_q,
  input  logic [20:0]      hist_valid,
  input  logic [87:0]      weights,
  output logic             f_valid,
  output logic [CW+3:0]    f_i,
  output logic [CW+3:0]    f_q
);

  localparam int TAPS = 11;
  localparam int CENTRE = 10;
  localparam int PAIR_WIDTH = CW + 1;
  localparam int PRODUCT_WIDTH = CW + 9;
  localparam int SUM_WIDTH = CW + 12;

  typedef logic [SUM_WIDTH-1:0] word_t;

  function automatic word_t carry(word_t a, word_t b, word_t c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // Partial products are reduced in carry-save form before one carry-propagate add.
  // The inferred multiplier misses the product stage at the slow corner.
  function automatic word_t multiply(logic [PAIR_WIDTH-1:0] pair, logic [7:0] weight);
    word_t row [8];
    word_t sum [6];
    word_t carries [6];

    for (int j = 0; j < 8; j++) begin
      row[j] = weight[j] ? word_t'($signed(pair)) << j : '0;
    end

    sum[0] = row[0] ^ row[1] ^ row[2];
    carries[0] = carry(row[0], row[1], row[2]);
    sum[1] = row[3] ^ row[4] ^ row[5];
    carries[1] = carry(row[3], row[4], row[5]);

    sum[2] = sum[0] ^ carries[0] ^ sum[1];
    carries[2] = carry(sum[0], carries[0], sum[1]);
    sum[3] = carries[1] ^ row[6] ^ row[7];
    carries[3] = carry(carries[1], row[6], row[7]);

    sum[4] = sum[2] ^ carries[2] ^ sum[3];
    carries[4] = carry(sum[2], carries[2], sum[3]);

    sum[5] = sum[4] ^ carries[4] ^ carries[3];
    carries[5] = carry(sum[4], carries[4], carries[3]);

    return sum[5] + carries[5];
  endfunction

  function automatic word_t group_of_six(word_t a, word_t b, word_t c, word_t d, word_t e, word_t f);
    word_t sum [4];
    word_t carries [4];

    sum[0] = a ^ b ^ c;
    carries[0] = carry(a, b, c);
    sum[1] = d ^ e ^ f;
    carries[1] = carry(d, e, f);

    sum[2] = sum[0] ^ carries[0] ^ sum[1];
    carries[2] = carry(sum[0], carries[0], sum[1]);

    sum[3] = sum[2] ^ carries[2] ^ carries[1];
    carries[3] = carry(sum[2], carries[2], carries[1]);

    return sum[3] + carries[3];
  endfunction

  function automatic word_t group_of_five(word_t a, word_t b, word_t c, word_t d, word_t e);
    word_t sum [3];
    word_t carries [3];

    sum[0] = a ^ b ^ c;
    carries[0] = carry(a, b, c);

    sum[1] = sum[0] ^ carries[0] ^ d;
    carries[1] = carry(sum[0], carries[0], d);

    sum[2] = sum[1] ^ carries[1] ^ e;
    carries[2] = carry(sum[1], carries[1], e);

    return sum[2] + carries[2];
  endfunction

  logic [4:1] valid;
  logic       valid_clk;

  word_t product_i [TAPS];
  word_t product_q [TAPS];

  word_t first_sum_i;
  word_t first_sum_q;
  word_t second_sum_i;
  word_t second_sum_q;
  word_t first_partial_i;
  word_t first_partial_q;
  word_t second_partial_i;
  word_t second_partial_q;
  logic  partial_i_clk;
  logic  partial_q_clk;
  logic  sum_clk;

  // valid pipeline, valid[n] belongs to edge t+n
  cpr_cg u_cg_valid (
    .clk        (clk),
    .enable     (rst | hist_valid[CENTRE] | (|valid)),
    .test_enable(test_enable),
    .gated_clk  (valid_clk)
  );

  always_ff @(posedge valid_clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[3:1], hist_valid[CENTRE]};
    end
  end

  assign f_valid = valid[4];

  // pre-adds, one bank per tap
  for (genvar k = 0; k < TAPS; k++) begin : gen_tap
    logic                            pair_clk;
    logic                            product_clk;
    logic signed [PAIR_WIDTH-1:0]    pair_sum_i;
    logic signed [PAIR_WIDTH-1:0]    pair_sum_q;
    logic signed [PAIR_WIDTH-1:0]    pair_i;
    logic signed [PAIR_WIDTH-1:0]    pair_q;
    logic signed [PRODUCT_WIDTH-1:0] tap_product_i;
    logic signed [PRODUCT_WIDTH-1:0] tap_product_q;

    cpr_cg u_cg_pair (
      .clk        (clk),
      .enable     (hist_valid[CENTRE]),
      .test_enable(test_enable),
      .gated_clk  (pair_clk)
    );

    if (k == 0) begin : gen_centre
      // h[10] is not isolated because this bank loads only while it is valid
      assign pair_sum_i = PAIR_WIDTH'($signed(hist_i[CENTRE*CW +: CW]));
      assign pair_sum_q = PAIR_WIDTH'($signed(hist_q[CENTRE*CW +: CW]));
    end else begin : gen_pair
      logic signed [CW-1:0] newer_i;
      logic signed [CW-1:0] newer_q;
      logic signed [CW-1:0] older_i;
      logic signed [CW-1:0] older_q;

      // isolation of invalid entries
      assign newer_i = hist_valid[CENTRE-k] ? hist_i[(CENTRE-k)*CW +: CW] : '0;
      assign newer_q = hist_valid[CENTRE-k] ? hist_q[(CENTRE-k)*CW +: CW] : '0;
      assign older_i = hist_valid[CENTRE+k] ? hist_i[(CENTRE+k)*CW +: CW] : '0;
      assign older_q = hist_valid[CENTRE+k] ? hist_q[(CENTRE+k)*CW +: CW] : '0;

      assign pair_sum_i = PAIR_WIDTH'(newer_i) + PAIR_WIDTH'(older_i);
      assign pair_sum_q = PAIR_WIDTH'(newer_q) + PAIR_WIDTH'(older_q);
    end

    always_ff @(posedge pair_clk) begin
      pair_i <= pair_sum_i;
      pair_q <= pair_sum_q;
    end

    // weight products
    cpr_cg u_cg_product (
      .clk        (clk),
      .enable     (valid[1]),
      .test_enable(test_enable),
      .gated_clk  (product_clk)
    );

    always_ff @(posedge product_clk) begin
      tap_product_i <= PRODUCT_WIDTH'(multiply(pair_i, weights[8*k +: 8]));
      tap_product_q <= PRODUCT_WIDTH'(multiply(pair_q, weights[8*k +: 8]));
    end

    assign product_i[k] = word_t'(tap_product_i);
    assign product_q[k] = word_t'(tap_product_q);
  end

  // adder tree, first level
  always_comb begin
    first_sum_i = group_of_six(product_i[0], product_i[1], product_i[2], product_i[3], product_i[4], product_i[5]);
    first_sum_q = group_of_six(product_q[0], product_q[1], product_q[2], product_q[3], product_q[4], product_q[5]);
    second_sum_i = group_of_five(product_i[6], product_i[7], product_i[8], product_i[9], product_i[10]);
    second_sum_q = group_of_five(product_q[6], product_q[7], product_q[8], product_q[9], product_q[10]);
  end

  cpr_cg u_cg_partial_i (
    .clk        (clk),
    .enable     (valid[2]),
    .test_enable(test_enable),
    .gated_clk  (partial_i_clk)
  );

  cpr_cg u_cg_partial_q (
    .clk        (clk),
    .enable     (valid[2]),
    .test_enable(test_enable),
    .gated_clk  (partial_q_clk)
  );

  always_ff @(posedge partial_i_clk) begin
    first_partial_i <= first_sum_i;
    second_partial_i <= second_sum_i;
  end

  always_ff @(posedge partial_q_clk) begin
    first_partial_q <= first_sum_q;
    second_partial_q <= second_sum_q;
  end

  // adder tree, second level
  cpr_cg u_cg_sum (
    .clk        (clk),
    .enable     (valid[3]),
    .test_enable(test_enable),
    .gated_clk  (sum_clk)
  );

  // only F >>> 8 is registered, because the smoothed CORDIC reads nothing below bit 8
  // verilator lint_off UNUSEDSIGNAL
  logic [CW+11:0] total_i;
  logic [CW+11:0] total_q;
  // verilator lint_on UNUSEDSIGNAL

  assign total_i = first_partial_i + second_partial_i;
  assign total_q = first_partial_q + second_partial_q;

  always_ff @(posedge sum_clk) begin
    f_i <= total_i[CW+11:8];
    f_q <= total_q[CW+11:8];
  end

endmodule

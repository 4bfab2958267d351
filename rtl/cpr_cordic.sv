module cpr_cordic #(
  parameter int WIDTH = 19
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    test_enable,
  input  logic                    in_changed,
  input  logic                    in_keep,
  input  logic signed [WIDTH-1:0] in_x,
  input  logic signed [WIDTH-1:0] in_y,
  output logic [9:0]              phase,
  output logic                    phase_changed
);

  localparam int XW = WIDTH + 3;

  // the angle is kept modulo one turn in 2^-14 turn
  localparam int ZW = 14;

  // changed flags
  logic [6:1] stage_changed;
  logic       flag_clk;
  logic       phase_load;

  cpr_cg u_cg_flag (
    .clk        (clk),
    .enable     (in_changed | (|stage_changed) | rst),
    .test_enable(test_enable),
    .gated_clk  (flag_clk)
  );

  always_ff @(posedge flag_clk) begin
    if (rst) begin
      stage_changed <= '0;
    end else begin
      stage_changed <= {phase_load, stage_changed[4:1], in_changed};
    end
  end

  // stage 1, octant fold
  // the angle starts at the octant base and each micro-rotation steps it with the
  // fold sign, so stage 6 needs no unfold
  logic [WIDTH-1:0] abs_x;
  logic [WIDTH-1:0] abs_y;
  logic             swap;
  logic [1:0]       base_swap;
  logic [1:0]       base_x;
  logic [1:0]       base_y;

  assign abs_x     = in_x[WIDTH-1] ? WIDTH'(-in_x) : in_x;
  assign abs_y     = in_y[WIDTH-1] ? WIDTH'(-in_y) : in_y;
  assign swap      = abs_y > abs_x;
  assign base_swap = {1'b0, swap};
  assign base_x    = in_x[WIDTH-1] ? 2'd2 - base_swap : base_swap;
  assign base_y    = in_y[WIDTH-1] ? 2'd0 - base_x : base_x;

  logic             fold_clk;
  logic [WIDTH-1:0] fold_x;
  logic [WIDTH-1:0] fold_y;
  logic [1:0]       fold_base;
  logic             fold_negate;
  logic             fold_zero;
  logic             fold_keep;

  cpr_cg u_cg_fold (
    .clk        (clk),
    .enable     (in_changed),
    .test_enable(test_enable),
    .gated_clk  (fold_clk)
  );

  always_ff @(posedge fold_clk) begin
    fold_x      <= swap ? abs_y : abs_x;
    fold_y      <= swap ? abs_x : abs_y;
    fold_base   <= base_y;
    fold_negate <= swap ^ in_x[WIDTH-1] ^ in_y[WIDTH-1];
    fold_zero   <= (in_x == '0) & (in_y == '0);
    fold_keep   <= in_keep;
  end

  // stages 2 to 5, two micro-rotations each
  logic [5:1][XW-1:0] stage_x;
  logic [5:1][XW-1:0] stage_y;
  logic [5:1][ZW-1:0] stage_z;
  logic [5:1]         stage_negate;
  logic [5:1]         stage_zero;
  logic [5:1]         stage_keep;

  assign stage_x[1]      = XW'(fold_x);
  assign stage_y[1]      = XW'(fold_y);
  assign stage_z[1]      = {fold_base, 12'd0};
  assign stage_negate[1] = fold_negate;
  assign stage_zero[1]   = fold_zero;
  assign stage_keep[1]   = fold_keep;

  for (genvar s = 2; s <= 5; s++) begin : gen_stage
    localparam int I = 2 * (s - 2);
    localparam int J = I + 1;

    logic signed [XW-1:0] x0;
    logic signed [XW-1:0] y0;
    logic                 up0;
    logic signed [XW-1:0] step_x;
    logic signed [XW-1:0] step_y;
    logic                 carry_x;
    logic                 carry_y;
    logic signed [XW-1:0] y1;
    logic                 up1;
    logic [J:0]           low_x;
    logic [J:0]           low_y;
    logic signed [XW-1:0] x0_shift;
    logic signed [XW-1:0] y0_shift;
    logic signed [XW-1:0] step_x_shift;
    logic signed [XW-1:0] step_y_shift;
    logic [XW-1:0]        x2_up;
    logic [XW-1:0]        x2_down;
    logic [XW-1:0]        y2_up;
    logic [XW-1:0]        y2_down;
    logic [ZW-1:0]        z1;
    logic [ZW-1:0]        z2_up;
    logic [ZW-1:0]        z2_down;

    // first micro-rotation, x1 and y1 left as two operands and a carry
    assign x0      = stage_x[s-1];
    assign y0      = stage_y[s-1];
    assign up0     = ~y0[XW-1];
    assign step_x  = up0 ? y0 >>> I : ~(y0 >>> I);
    assign step_y  = up0 ? ~(x0 >>> I) : x0 >>> I;
    assign carry_x = ~up0;
    assign carry_y = up0;
    assign y1      = y0 + step_y + XW'(carry_y);
    assign up1     = ~y1[XW-1];

    // (a + b + c) >>> J is (a >>> J) + (b >>> J) plus the carry out of the low J bits
    assign low_x        = (J+1)'(x0[J-1:0]) + (J+1)'(step_x[J-1:0]) + (J+1)'(carry_x);
    assign low_y        = (J+1)'(y0[J-1:0]) + (J+1)'(step_y[J-1:0]) + (J+1)'(carry_y);
    assign x0_shift     = x0 >>> J;
    assign y0_shift     = y0 >>> J;
    assign step_x_shift = step_x >>> J;
    assign step_y_shift = step_y >>> J;

    // both directions of the second micro-rotation are added before its sign is known
    // a subtraction is formed as ~(~a + b) to keep every sum at four rows and two carry bits
    assign x2_up   = sum4(x0, step_x, y0_shift, step_y_shift, carry_x, low_y[J]);
    assign x2_down = ~sum4(~x0, ~step_x, y0_shift, step_y_shift, ~carry_x, low_y[J]);
    assign y2_up   = ~sum4(~y0, ~step_y, x0_shift, step_x_shift, ~carry_y, low_x[J]);
    assign y2_down = sum4(y0, step_y, x0_shift, step_x_shift, carry_y, low_x[J]);

    assign z1      = stage_z[s-1] + ((up0 ^ stage_negate[s-1]) ? atan(I) : -atan(I));
    assign z2_up   = z1 + (stage_negate[s-1] ? -atan(J) : atan(J));
    assign z2_down = z1 + (stage_negate[s-1] ? atan(J) : -atan(J));

    // Every step adds or subtracts a fixed angle, so the parity of the angle
    // after this stage is known, and its bit 0 is a constant, not a register.
    localparam logic PARITY = parity_through(J);

    logic                 stage_clk;
    logic signed [XW-1:0] x_q;
    logic signed [XW-1:0] y_q;
    logic [ZW-1:1]        z_high_q;
    logic [ZW-1:0]        z_q;
    logic                 negate_q;
    logic                 zero_q;
    logic                 keep_q;

    cpr_cg u_cg_stage (
      .clk        (clk),
      .enable     (stage_changed[s-1]),
      .test_enable(test_enable),
      .gated_clk  (stage_clk)
    );

    // an and-or select keeps synthesis from sharing the two directions in one adder
    always_ff @(posedge stage_clk) begin
      x_q      <= (x2_up & {XW{up1}}) | (x2_down & {XW{~up1}});
      y_q      <= (y2_up & {XW{up1}}) | (y2_down & {XW{~up1}});
      z_high_q <= (z2_up[ZW-1:1] & {(ZW-1){up1}}) | (z2_down[ZW-1:1] & {(ZW-1){~up1}});
      negate_q <= stage_negate[s-1];
      zero_q   <= stage_zero[s-1];
      keep_q   <= stage_keep[s-1];
    end

    assign stage_x[s]      = x_q;
    assign stage_y[s]      = y_q;
    always_comb begin
      assert (z2_up[0] == PARITY && z2_down[0] == PARITY);
    end

    assign z_q             = {z_high_q, PARITY};
    assign stage_z[s]      = z_q;
    assign stage_negate[s] = negate_q;
    assign stage_zero[s]   = zero_q;
    assign stage_keep[s]   = keep_q;
  end

  // stage 6, last two micro-rotations and the phase register
  // only the sign of y after i = 8 is needed, and the rounding offset of 8 joins the angle steps
  logic signed [XW-1:0] last_x;
  logic signed [XW-1:0] last_y;
  logic                 last_up0;
  logic                 last_up1;
  logic signed [XW-1:0] last_step;
  logic signed [XW-1:0] last_y1;
  logic [ZW-1:0]        last_z1;
  // verilator lint_off UNUSEDSIGNAL
  logic [ZW-1:0]        angle_up;
  logic [ZW-1:0]        angle_down;
  // verilator lint_on UNUSEDSIGNAL
  logic [9:0]           phase_next;
  logic                 phase_clk;

  assign last_x     = stage_x[5];
  assign last_y     = stage_y[5];
  assign last_up0   = ~last_y[XW-1];
  assign last_step  = last_up0 ? ~(last_x >>> 8) : last_x >>> 8;
  assign last_y1    = last_y + last_step + XW'(last_up0);
  assign last_up1   = ~last_y1[XW-1];
  assign last_z1    = stage_z[5] + ((last_up0 ^ stage_negate[5]) ? atan(8) + 14'd8 : 14'd8 - atan(8));
  assign angle_up   = last_z1 + (stage_negate[5] ? -atan(9) : atan(9));
  assign angle_down = last_z1 + (stage_negate[5] ? atan(9) : -atan(9));
  assign phase_next = (angle_up[13:4] & {10{last_up1}}) | (angle_down[13:4] & {10{~last_up1}});
  assign phase_load = stage_changed[5] & stage_keep[5];

  cpr_cg u_cg_phase (
    .clk        (clk),
    .enable     (phase_load | rst),
    .test_enable(test_enable),
    .gated_clk  (phase_clk)
  );

  always_ff @(posedge phase_clk) begin
    if (rst) begin
      phase <= '0;
    end else begin
      phase <= stage_zero[5] ? 10'd0 : phase_next;
    end
  end

  assign phase_changed = stage_changed[6];

  // parity of the angle after the steps 0 to last
  function automatic logic parity_through(input int last);
    logic parity;
    parity = 1'b0;
    for (int i = 0; i <= last; i++) begin
      parity = parity ^ atan(i)[0];
    end
    return parity;
  endfunction

  // atan(2^-i) in 2^-14 turn
  function automatic logic [ZW-1:0] atan(input int i);
    case (i)
      0: return 14'd2048;
      1: return 14'd1209;
      2: return 14'd639;
      3: return 14'd324;
      4: return 14'd163;
      5: return 14'd81;
      6: return 14'd41;
      7: return 14'd20;
      8: return 14'd10;
      default: return 14'd5;
    endcase
  endfunction

  // a + b + c + d + e + f with two carry-save levels and one carry-propagate add
  function automatic logic [XW-1:0] sum4(input logic [XW-1:0] a, input logic [XW-1:0] b, input logic [XW-1:0] c,
                                         input logic [XW-1:0] d, input logic e, input logic f);
    logic [XW-1:0] sum1;
    logic [XW-1:0] carry1;
    logic [XW-1:0] sum2;
    logic [XW-1:0] carry2;
    sum1   = a ^ b ^ c;
    carry1 = {(a[XW-2:0] & b[XW-2:0]) | (a[XW-2:0] & c[XW-2:0]) | (b[XW-2:0] & c[XW-2:0]), e};
    sum2   = sum1 ^ carry1 ^ d;
    carry2 = {(sum1[XW-2:0] & carry1[XW-2:0]) | (sum1[XW-2:0] & d[XW-2:0]) | (carry1[XW-2:0] & d[XW-2:0]), f};
    return sum2 + carry2;
  endfunction
endmodule

module cpr #(
  parameter int LANES = 2
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                eq_valid,
  input  logic                eq_frame,
  input  logic [40*LANES-1:0] eq_data,
  output logic                dm_valid,
  output logic                dm_frame,
  output logic [40*LANES-1:0] dm_data,
  input  logic                ring_clk,
  input  logic                ring_rst_n,
  input  logic                ring_in_valid,
  input  logic                ring_in_sop,
  input  logic [7:0]          ring_in_data,
  output logic                ring_out_valid,
  output logic                ring_out_sop,
  output logic [7:0]          ring_out_data,
  input  logic                scan_mode,
  input  logic                scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [8:0]          scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [8:0]          scan_out
);

  localparam int CW = 13 + $clog2(2*LANES);
  localparam int SW = CW + 4;

  // chains are stitched after placement
  assign scan_out = '0;

  // resets
  logic rst;
  logic ring_rst;

  cpr_rst_sync u_rst_sync (
    .clk      (clk),
    .rst_n_in (rst_n),
    .scan_mode(scan_mode),
    .rst      (rst)
  );

  cpr_rst_sync u_ring_rst_sync (
    .clk      (ring_clk),
    .rst_n_in (ring_rst_n),
    .scan_mode(scan_mode),
    .rst      (ring_rst)
  );

  // configuration
  logic [87:0] shadow_weights;
  logic [4:0]  shadow_window;
  logic [7:0]  shadow_slice;
  logic        commit_start;
  logic        busy;
  logic        compute_in_reset;
  logic        active_default;
  logic [9:0]  mirror_causal;
  logic [9:0]  mirror_smooth;
  logic [87:0] active_weights;
  logic [4:0]  active_window;
  logic [7:0]  active_slice;
  logic        cfg_restart;
  logic [9:0]  causal_phase;
  logic [9:0]  smooth_phase;

  cpr_ring u_ring (
    .ring_clk        (ring_clk),
    .ring_rst        (ring_rst),
    .test_enable     (scan_en),
    .ring_in_valid   (ring_in_valid),
    .ring_in_sop     (ring_in_sop),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_sop    (ring_out_sop),
    .ring_out_data   (ring_out_data),
    .shadow_weights  (shadow_weights),
    .shadow_window   (shadow_window),
    .shadow_slice    (shadow_slice),
    .commit_start    (commit_start),
    .busy            (busy),
    .compute_in_reset(compute_in_reset),
    .active_default  (active_default),
    .mirror_causal   (mirror_causal),
    .mirror_smooth   (mirror_smooth)
  );

  cpr_cfg_xfer u_cfg_xfer (
    .clk             (clk),
    .rst             (rst),
    .ring_clk        (ring_clk),
    .ring_rst        (ring_rst),
    .test_enable     (scan_en),
    .commit_start    (commit_start),
    .shadow_weights  (shadow_weights),
    .shadow_window   (shadow_window),
    .shadow_slice    (shadow_slice),
    .busy            (busy),
    .compute_in_reset(compute_in_reset),
    .active_default  (active_default),
    .mirror_causal   (mirror_causal),
    .mirror_smooth   (mirror_smooth),
    .active_weights  (active_weights),
    .active_window   (active_window),
    .active_slice    (active_slice),
    .cfg_restart     (cfg_restart),
    .causal_phase    (causal_phase),
    .smooth_phase    (smooth_phase)
  );

  // input register, cycle 0
  logic                in_valid;
  logic                in_frame;
  logic [40*LANES-1:0] in_data;

  cpr_in #(
    .LANES(LANES)
  ) u_in (
    .clk        (clk),
    .rst        (rst),
    .test_enable(scan_en),
    .eq_valid   (eq_valid),
    .eq_frame   (eq_frame),
    .eq_data    (eq_data),
    .valid      (in_valid),
    .frame      (in_frame),
    .data       (in_data)
  );

  // tentative derotation and slicing, cycles 0 to 2
  logic signed [9:0]   causal_cos;
  logic signed [9:0]   causal_sin;
  logic [40*LANES-1:0] tentative;
  logic [8*LANES-1:0]  decision;

  cpr_derot u_derot_tent [2*LANES-1:0] (
    .clk         (clk),
    .test_enable (scan_en),
    .est_load    (eq_valid),
    .est_cos     (causal_cos),
    .est_sin     (causal_sin),
    .sample_valid(in_valid),
    .sample      (in_data),
    .result      (tentative)
  );

  cpr_slicer u_slicer [2*LANES-1:0] (
    .sample     (tentative),
    .slice_level(active_slice),
    .decision   (decision)
  );

  // block correlation, cycle 3
  logic                 c_valid;
  logic signed [CW-1:0] c_i;
  logic signed [CW-1:0] c_q;

  cpr_corr #(
    .LANES(LANES),
    .CW   (CW)
  ) u_corr (
    .clk        (clk),
    .rst        (rst),
    .test_enable(scan_en),
    .in_valid   (in_valid),
    .in_data    (in_data),
    .decision   (decision),
    .c_valid    (c_valid),
    .c_i        (c_i),
    .c_q        (c_q)
  );

  // history and running sum, cycle 4
  logic [21*CW-1:0]     hist_i;
  logic [21*CW-1:0]     hist_q;
  logic [20:0]          hist_valid;
  logic [15:0]          hist_inside;
  logic signed [SW-1:0] sum_i;
  logic signed [SW-1:0] sum_q;
  logic                 sum_any_valid;
  logic                 sum_changed;

  cpr_history #(
    .CW(CW)
  ) u_history (
    .clk        (clk),
    .rst        (rst),
    .test_enable(scan_en),
    .restart    (cfg_restart),
    .in_valid   (c_valid),
    .in_i       (c_i),
    .in_q       (c_q),
    .hist_i     (hist_i),
    .hist_q     (hist_q),
    .hist_valid (hist_valid),
    .hist_inside(hist_inside)
  );

  cpr_runsum #(
    .CW(CW),
    .SW(SW)
  ) u_runsum (
    .clk        (clk),
    .rst        (rst),
    .test_enable(scan_en),
    .restart    (cfg_restart),
    .window     (active_window),
    .in_valid   (c_valid),
    .in_i       (c_i),
    .in_q       (c_q),
    .hist_i     (hist_i[16*CW-1:0]),
    .hist_q     (hist_q[16*CW-1:0]),
    .hist_valid (hist_valid[15:0]),
    .hist_inside(hist_inside),
    .sum_i      (sum_i),
    .sum_q      (sum_q),
    .any_valid  (sum_any_valid),
    .changed    (sum_changed)
  );

  // causal estimate, cycles 5 to 11
  logic causal_changed;

  cpr_cordic #(
    .WIDTH(SW)
  ) u_cordic_causal (
    .clk          (clk),
    .rst          (rst),
    .test_enable  (scan_en),
    .in_changed   (sum_changed),
    .in_keep      (sum_any_valid),
    .in_x         (sum_i),
    .in_y         (sum_q),
    .phase        (causal_phase),
    .phase_changed(causal_changed)
  );

  // the table change flag has no reader on the causal side
  cpr_sincos u_sincos_causal (
    .clk        (clk),
    .rst        (rst),
    .test_enable(scan_en),
    .in_changed (causal_changed),
    .phase      (causal_phase),
    .cos_out    (causal_cos),
    .sin_out    (causal_sin),
    // verilator lint_off PINCONNECTEMPTY
    .out_changed()
    // verilator lint_on PINCONNECTEMPTY
  );

  // smoothing filter, cycles 15 to 18
  logic                f_valid;
  logic [SW-1:0]       f_i;
  logic [SW-1:0]       f_q;

  cpr_wiener #(
    .CW(CW)
  ) u_wiener (
    .clk        (clk),
    .rst        (rst),
    .test_enable(scan_en),
    .hist_i     (hist_i),
    .hist_q     (hist_q),
    .hist_valid (hist_valid),
    .weights    (active_weights),
    .f_valid    (f_valid),
    .f_i        (f_i),
    .f_q        (f_q)
  );

  // smoothed estimate, cycles 19 to 25
  logic              smooth_changed;
  logic signed [9:0] smooth_cos;
  logic signed [9:0] smooth_sin;
  logic              smooth_valid;

  cpr_cordic #(
    .WIDTH(SW)
  ) u_cordic_smooth (
    .clk          (clk),
    .rst          (rst),
    .test_enable  (scan_en),
    .in_changed   (f_valid),
    .in_keep      (1'b1),
    .in_x         (f_i),
    .in_y         (f_q),
    .phase        (smooth_phase),
    .phase_changed(smooth_changed)
  );

  cpr_sincos u_sincos_smooth (
    .clk        (clk),
    .rst        (rst),
    .test_enable(scan_en),
    .in_changed (smooth_changed),
    .phase      (smooth_phase),
    .cos_out    (smooth_cos),
    .sin_out    (smooth_sin),
    .out_changed(smooth_valid)
  );

  // delay line, cycles 1 to 26
  logic                rd_valid;
  logic                rd_frame;
  logic [40*LANES-1:0] rd_data;

  cpr_delay #(
    .LANES(LANES)
  ) u_delay (
    .clk        (clk),
    .rst        (rst),
    .test_enable(scan_en),
    .in_valid   (in_valid),
    .in_frame   (in_frame),
    .in_data    (in_data),
    .rd_valid   (rd_valid),
    .rd_frame   (rd_frame),
    .rd_data    (rd_data)
  );

  // final estimate, cycle 26
  // The lanes of one polarization sit in neighbouring row bands, so each
  // polarization shares one estimate register to keep the compute flops
  // within eight scan chains of under 500.
  logic              final_est_clk;
  logic signed [9:0] final_cos_x;
  logic signed [9:0] final_sin_x;
  logic signed [9:0] final_cos_y;
  logic signed [9:0] final_sin_y;

  cpr_cg u_cg_final_est (
    .clk        (clk),
    .enable     (smooth_valid),
    .test_enable(scan_en),
    .gated_clk  (final_est_clk)
  );

  always_ff @(posedge final_est_clk) begin
    final_cos_x <= smooth_cos;
    final_sin_x <= smooth_sin;
    final_cos_y <= smooth_cos;
    final_sin_y <= smooth_sin;
  end

  // final derotation, cycles 27 and 28
  logic [40*LANES-1:0] final_result;

  cpr_derot #(
    .OWN_ESTIMATE(1'b0)
  ) u_derot_final [2*LANES-1:0] (
    .clk         (clk),
    .test_enable (scan_en),
    .est_load    (smooth_valid),
    .est_cos     ({{LANES{final_cos_y}}, {LANES{final_cos_x}}}),
    .est_sin     ({{LANES{final_sin_y}}, {LANES{final_sin_x}}}),
    .sample_valid(rd_valid),
    .sample      (rd_data),
    .result      (final_result)
  );

  // output valid and frame
  logic valid27;
  logic valid28;
  logic frame27;
  logic frame28;
  logic out_flag_clk;

  cpr_cg u_cg_out_flag (
    .clk        (clk),
    .enable     (rd_valid | valid27 | valid28 | dm_valid | rst),
    .test_enable(scan_en),
    .gated_clk  (out_flag_clk)
  );

  // frame27 and frame28 are only read with their valid, so they load unconditionally
  always_ff @(posedge out_flag_clk) begin
    if (rst) begin
      valid27  <= 1'b0;
      valid28  <= 1'b0;
      dm_valid <= 1'b0;
      dm_frame <= 1'b0;
    end else begin
      valid27  <= rd_valid;
      valid28  <= valid27;
      dm_valid <= valid28;
      if (valid28) begin
        dm_frame <= frame28;
      end
    end
  end

  always_ff @(posedge out_flag_clk) begin
    frame27 <= rd_frame;
    frame28 <= frame27;
  end

  // rounded samples and output register, cycles 28 and 29
  for (genvar k = 0; k < 2*LANES; k++) begin : gen_out
    logic        round_clk;
    logic        out_clk;
    logic [19:0] rounded;
    logic [19:0] out_sample;

    cpr_cg u_cg_round (
      .clk        (clk),
      .enable     (valid27),
      .test_enable(scan_en),
      .gated_clk  (round_clk)
    );

    always_ff @(posedge round_clk) begin
      rounded <= final_result[20*k +: 20];
    end

    cpr_cg u_cg_out (
      .clk        (clk),
      .enable     (valid28 | rst),
      .test_enable(scan_en),
      .gated_clk  (out_clk)
    );

    always_ff @(posedge out_clk) begin
      if (rst) begin
        out_sample <= '0;
      end else begin
        out_sample <= rounded;
      end
    end

    assign dm_data[20*k +: 20] = out_sample;
  end

endmodule

module cpr_cfg_xfer (
  input  logic        clk,
  input  logic        rst,
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        test_enable,
  input  logic        commit_start,
  input  logic [87:0] shadow_weights,
  input  logic [4:0]  shadow_window,
  input  logic [7:0]  shadow_slice,
  output logic        busy,
  output logic        compute_in_reset,
  output logic        active_default,
  output logic [9:0]  mirror_causal,
  output logic [9:0]  mirror_smooth,
  output logic [87:0] active_weights,
  output logic [4:0]  active_window,
  output logic [7:0]  active_slice,
  output logic        cfg_restart,
  input  logic [9:0]  causal_phase,
  input  logic [9:0]  smooth_phase
);

  logic commit_request;
  logic commit_request_sync;
  logic commit_acknowledge;
  logic commit_acknowledge_sync;
  logic status_request;
  logic status_request_sync;
  logic status_acknowledge;
  logic status_acknowledge_sync;

  // synchronisers
  cpr_sync u_commit_request_sync (
    .clk (clk),
    .d   (commit_request),
    .q   (commit_request_sync)
  );

  cpr_sync u_status_request_sync (
    .clk (clk),
    .d   (status_request),
    .q   (status_request_sync)
  );

  cpr_sync u_commit_acknowledge_sync (
    .clk (ring_clk),
    .d   (commit_acknowledge),
    .q   (commit_acknowledge_sync)
  );

  cpr_sync u_status_acknowledge_sync (
    .clk (ring_clk),
    .d   (status_acknowledge),
    .q   (status_acknowledge_sync)
  );

  cpr_sync u_compute_reset_sync (
    .clk (ring_clk),
    .d   (rst),
    .q   (compute_in_reset)
  );

  // compute side
  logic commit_load;
  logic status_load;
  logic compute_active_default;

  assign commit_load = commit_request_sync && !commit_acknowledge && !rst;
  assign status_load = status_request_sync && !status_acknowledge && !rst;

  logic active_clk;

  cpr_cg u_cg_active (
    .clk         (clk),
    .enable      (rst | commit_load),
    .test_enable (test_enable),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk) begin
    if (rst) begin
      for (int k = 0; k < 11; k++)
        active_weights[8*k +: 8] <= 8'(64 - 4 * k);
      active_window <= 5'd16;
      active_slice <= 8'd128;
      compute_active_default <= 1'b1;
    end else begin
      active_weights <= shadow_weights;
      active_window <= shadow_window;
      active_slice <= shadow_slice;
      compute_active_default <= 1'b0;
    end
  end

  logic acknowledge_clk;

  cpr_cg u_cg_acknowledge (
    .clk         (clk),
    .enable      (rst | commit_request_sync | commit_acknowledge | status_request_sync | status_acknowledge | cfg_restart),
    .test_enable (test_enable),
    .gated_clk   (acknowledge_clk)
  );

  always_ff @(posedge acknowledge_clk) begin
    if (rst) begin
      commit_acknowledge <= 1'b0;
      status_acknowledge <= 1'b0;
      cfg_restart <= 1'b0;
    end else begin
      commit_acknowledge <= commit_request_sync;
      status_acknowledge <= status_request_sync;
      cfg_restart <= commit_load;
    end
  end

  // The snapshot has no reset and loads only while the compute domain is out
  // of reset, so it cannot change while the ring side may be copying it.
  logic       snapshot_clk;
  logic [9:0] snapshot_causal;
  logic [9:0] snapshot_smooth;
  logic       snapshot_active_default;

  cpr_cg u_cg_snapshot (
    .clk         (clk),
    .enable      (status_load),
    .test_enable (test_enable),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot_causal <= causal_phase;
    snapshot_smooth <= smooth_phase;
    snapshot_active_default <= compute_active_default;
  end

  // ring side commit state
  logic wait_acknowledge_low;
  logic wait_snapshot;
  logic snapshot_fresh;
  logic status_raise;
  logic status_capture;

  assign busy = commit_request || wait_acknowledge_low || wait_snapshot;
  assign status_raise = !status_request && !status_acknowledge_sync;
  assign status_capture = status_request && status_acknowledge_sync;

  logic commit_clk;

  cpr_cg u_cg_commit (
    .clk         (ring_clk),
    .enable      (ring_rst | commit_start | busy),
    .test_enable (test_enable),
    .gated_clk   (commit_clk)
  );

  always_ff @(posedge commit_clk) begin
    if (ring_rst) begin
      commit_request <= 1'b0;
      wait_acknowledge_low <= 1'b0;
      wait_snapshot <= 1'b0;
      snapshot_fresh <= 1'b0;
    end else if (commit_start) begin
      commit_request <= 1'b1;
    end else if (commit_request) begin
      if (commit_acknowledge_sync) begin
        commit_request <= 1'b0;
        wait_acknowledge_low <= 1'b1;
      end
    end else if (wait_acknowledge_low) begin
      if (!commit_acknowledge_sync) begin
        wait_acknowledge_low <= 1'b0;
        wait_snapshot <= 1'b1;
      end
    end else if (wait_snapshot) begin
      if (status_raise)
        snapshot_fresh <= 1'b1;
      if (status_capture && snapshot_fresh) begin
        wait_snapshot <= 1'b0;
        snapshot_fresh <= 1'b0;
      end
    end
  end

  // status mirror
  logic status_clk;

  cpr_cg u_cg_status (
    .clk         (ring_clk),
    .enable      (ring_rst | status_raise | status_capture),
    .test_enable (test_enable),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk) begin
    if (ring_rst)
      status_request <= 1'b0;
    else
      status_request <= status_raise;
  end

  logic mirror_clk;

  cpr_cg u_cg_mirror (
    .clk         (ring_clk),
    .enable      (ring_rst | status_capture),
    .test_enable (test_enable),
    .gated_clk   (mirror_clk)
  );

  always_ff @(posedge mirror_clk) begin
    if (ring_rst) begin
      mirror_causal <= 10'd0;
      mirror_smooth <= 10'd0;
      active_default <= 1'b0;
    end else begin
      mirror_causal <= snapshot_causal;
      mirror_smooth <= snapshot_smooth;
      active_default <= snapshot_active_default;
    end
  end

endmodule

module cpr_ring (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        test_enable,
  input  logic        ring_in_valid,
  input  logic        ring_in_sop,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_sop,
  output logic [7:0]  ring_out_data,
  output logic [87:0] shadow_weights,
  output logic [4:0]  shadow_window,
  output logic [7:0]  shadow_slice,
  output logic        commit_start,
  input  logic        busy,
  input  logic        compute_in_reset,
  input  logic        active_default,
  input  logic [9:0]  mirror_causal,
  input  logic [9:0]  mirror_smooth
);

  localparam logic [1:0] OP_DONE = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_READ = 2'd2;
  localparam logic [1:0] OP_BROADCAST = 2'd3;

  localparam logic [7:0] ADDRESS_WINDOW = 8'h0B;
  localparam logic [7:0] ADDRESS_SLICE = 8'h0C;
  localparam logic [7:0] ADDRESS_COMMIT = 8'h0D;
  localparam logic [7:0] ADDRESS_STATUS = 8'h0E;
  localparam logic [7:0] ADDRESS_CAUSAL_LOW = 8'h10;
  localparam logic [7:0] ADDRESS_CAUSAL_HIGH = 8'h11;
  localparam logic [7:0] ADDRESS_SMOOTH_LOW = 8'h12;
  localparam logic [7:0] ADDRESS_SMOOTH_HIGH = 8'h13;

  logic       expect_address;
  logic       expect_data;
  logic       packet_read;
  logic [7:0] packet_address;

  logic       status_dropped;
  logic       shadow_default;
  logic [1:0] hold_causal_high;
  logic [9:0] hold_smooth;

  logic       shadow_clear;

  // header decode
  logic [1:0] header_op;
  logic [5:0] header_hop;
  logic       header_routed;
  logic       header_addressed;
  logic       header_executes;
  logic [7:0] header_out;

  assign header_op = ring_in_data[7:6];
  assign header_hop = ring_in_data[5:0];
  assign header_routed = (header_op == OP_WRITE) || (header_op == OP_READ);
  assign header_addressed = header_routed && (header_hop == 6'd0);
  assign header_executes = header_addressed || (header_op == OP_BROADCAST);

  always_comb begin
    header_out = ring_in_data;
    if (header_addressed)
      header_out = {OP_DONE, 6'd0};
    else if (header_routed)
      header_out = {header_op, header_hop - 6'd1};
  end

  // beat classes
  logic address_beat;
  logic data_beat;
  logic write_beat;
  logic read_beat;
  logic config_address;
  logic write_accepted;
  logic write_dropped;
  logic phase_capture;

  assign address_beat = ring_in_valid && !ring_in_sop && expect_address;
  assign data_beat = ring_in_valid && !ring_in_sop && expect_data && !ring_rst;
  assign write_beat = data_beat && !packet_read;
  assign read_beat = data_beat && packet_read;
  assign config_address = packet_address <= ADDRESS_COMMIT;
  assign write_accepted = write_beat && !busy;
  assign write_dropped = write_beat && busy && config_address;
  assign phase_capture = read_beat && (packet_address == ADDRESS_CAUSAL_LOW);
  assign commit_start = write_accepted && (packet_address == ADDRESS_COMMIT) && ring_in_data[0];

  // register read
  logic [7:0] status_value;
  logic [7:0] read_value;

  assign status_value = {3'b000, shadow_default, active_default, compute_in_reset, status_dropped, busy};

  always_comb begin
    case (packet_address)
      ADDRESS_WINDOW: read_value = {3'b000, shadow_window};
      ADDRESS_SLICE: read_value = shadow_slice;
      ADDRESS_STATUS: read_value = status_value;
      ADDRESS_CAUSAL_LOW: read_value = mirror_causal[7:0];
      ADDRESS_CAUSAL_HIGH: read_value = {6'd0, hold_causal_high};
      ADDRESS_SMOOTH_LOW: read_value = hold_smooth[7:0];
      ADDRESS_SMOOTH_HIGH: read_value = {6'd0, hold_smooth[9:8]};
      default: read_value = 8'h00;
    endcase

    for (int k = 0; k < 11; k++) begin
      if (packet_address == 8'(k))
        read_value = shadow_weights[8*k +: 8];
    end
  end

  // output valid
  logic out_valid_clk;

  cpr_cg u_cg_out_valid (
    .clk         (ring_clk),
    .enable      (ring_rst | ring_in_valid | ring_out_valid),
    .test_enable (test_enable),
    .gated_clk   (out_valid_clk)
  );

  always_ff @(posedge out_valid_clk) begin
    ring_out_valid <= ring_in_valid && !ring_rst;
  end

  // output beat
  logic out_beat_clk;

  cpr_cg u_cg_out_beat (
    .clk         (ring_clk),
    .enable      (ring_rst | ring_in_valid),
    .test_enable (test_enable),
    .gated_clk   (out_beat_clk)
  );

  always_ff @(posedge out_beat_clk) begin
    if (ring_rst) begin
      ring_out_sop <= 1'b0;
      ring_out_data <= 8'h00;
    end else begin
      ring_out_sop <= ring_in_sop;
      if (ring_in_sop)
        ring_out_data <= header_out;
      else if (read_beat)
        ring_out_data <= read_value;
      else
        ring_out_data <= ring_in_data;
    end
  end

  // packet state
  logic packet_clk;

  cpr_cg u_cg_packet (
    .clk         (ring_clk),
    .enable      (ring_rst | ring_in_valid),
    .test_enable (test_enable),
    .gated_clk   (packet_clk)
  );

  always_ff @(posedge packet_clk) begin
    if (ring_rst) begin
      expect_address <= 1'b0;
      expect_data <= 1'b0;
    end else if (ring_in_sop) begin
      expect_address <= header_executes;
      expect_data <= 1'b0;
      packet_read <= header_op == OP_READ;
    end else if (expect_address) begin
      expect_address <= 1'b0;
      expect_data <= 1'b1;
    end else begin
      expect_data <= 1'b0;
    end
  end

  logic address_clk;

  cpr_cg u_cg_address (
    .clk         (ring_clk),
    .enable      (address_beat),
    .test_enable (test_enable),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    packet_address <= ring_in_data;
  end

  // shadow registers
  for (genvar k = 0; k < 11; k++) begin : gen_weight
    logic       weight_clk;
    logic [7:0] weight;

    cpr_cg u_cg (
      .clk         (ring_clk),
      .enable      (shadow_clear | (write_accepted && packet_address == 8'(k))),
      .test_enable (test_enable),
      .gated_clk   (weight_clk)
    );

    always_ff @(posedge weight_clk) begin
      if (shadow_clear)
        weight <= 8'(64 - 4 * k);
      else
        weight <= ring_in_data;
    end

    assign shadow_weights[8*k +: 8] = weight;
  end

  logic window_clk;

  cpr_cg u_cg_window (
    .clk         (ring_clk),
    .enable      (shadow_clear | (write_accepted && packet_address == ADDRESS_WINDOW)),
    .test_enable (test_enable),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    if (shadow_clear)
      shadow_window <= 5'd16;
    else
      shadow_window <= ring_in_data[4:0];
  end

  logic slice_clk;

  cpr_cg u_cg_slice (
    .clk         (ring_clk),
    .enable      (shadow_clear | (write_accepted && packet_address == ADDRESS_SLICE)),
    .test_enable (test_enable),
    .gated_clk   (slice_clk)
  );

  always_ff @(posedge slice_clk) begin
    if (shadow_clear)
      shadow_slice <= 8'd128;
    else
      shadow_slice <= ring_in_data;
  end

  // Clear the shadow set only from the third reset edge on. The commit
  // request has then been low for two ring cycles, so a load in flight on the
  // compute side still samples stable shadow values.
  logic clear_clk;
  logic ring_rst_delayed;
  logic ring_rst_held;

  cpr_cg u_cg_clear (
    .clk         (ring_clk),
    .enable      (ring_rst | ring_rst_delayed | ring_rst_held),
    .test_enable (test_enable),
    .gated_clk   (clear_clk)
  );

  always_ff @(posedge clear_clk) begin
    ring_rst_delayed <= ring_rst;
    ring_rst_held <= ring_rst_delayed;
  end

  assign shadow_clear = ring_rst && ring_rst_delayed && ring_rst_held;

  // status flags
  logic flags_clk;

  cpr_cg u_cg_flags (
    .clk         (ring_clk),
    .enable      (ring_rst | commit_start | write_dropped),
    .test_enable (test_enable),
    .gated_clk   (flags_clk)
  );

  always_ff @(posedge flags_clk) begin
    if (ring_rst) begin
      status_dropped <= 1'b0;
      shadow_default <= 1'b1;
    end else if (commit_start) begin
      status_dropped <= 1'b0;
      shadow_default <= 1'b0;
    end else begin
      status_dropped <= 1'b1;
    end
  end

  // A read of 0x10 returns the low causal byte straight from the mirror, so
  // the hold keeps only the 18 bits that later reads return.
  logic hold_clk;

  cpr_cg u_cg_hold (
    .clk         (ring_clk),
    .enable      (ring_rst | phase_capture),
    .test_enable (test_enable),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (ring_rst) begin
      hold_causal_high <= 2'd0;
      hold_smooth <= 10'd0;
    end else begin
      hold_causal_high <= mirror_causal[9:8];
      hold_smooth <= mirror_smooth;
    end
  end

endmodule

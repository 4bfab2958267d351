`timescale 1ns/1ps

module cpr_tb;

  // must match the default of cpr
  localparam int LANES = 2;

  localparam int DATA_BITS = 40 * LANES;
  localparam int CLK_BITS = 2 * DATA_BITS + 8;
  localparam int CLK_PRESENT = CLK_BITS - 1;
  localparam int CLK_SCAN_MODE = CLK_BITS - 2;
  localparam int CLK_RST_N = CLK_BITS - 3;
  localparam int CLK_EQ_VALID = CLK_BITS - 4;
  localparam int CLK_EQ_FRAME = CLK_BITS - 5;
  localparam int CLK_EQ_DATA = CLK_BITS - 6;
  localparam int RING_BITS = 23;
  localparam int CLK_DEPTH = 65536;
  localparam int RING_DEPTH = 16384;
  localparam real CLK_PERIOD_NS = 0.935;
  localparam int REPORT_LIMIT = 8;
  localparam int STEADY_MIN = 64;
  localparam int FULL = 0;
  localparam int PARTIAL = 1;
  localparam int IDLE = 2;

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

  logic [CLK_BITS-1:0] clk_lines [CLK_DEPTH];
  logic [RING_BITS-1:0] ring_lines [RING_DEPTH];
  int clk_count = 0;
  int ring_count = 0;
  string test_name = "";
  real period_ns = CLK_PERIOD_NS;
  int setup_errors = 0;
  int clk_mismatches = 0;
  int ring_mismatches = 0;
  int clk_checked = 0;
  int ring_checked = 0;
  int reported = 0;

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

  task automatic report_mismatch(input string domain, input int line, input string port,
                                 input logic [DATA_BITS-1:0] expected, input logic [DATA_BITS-1:0] got);
    if (reported < REPORT_LIMIT)
      $display("mismatch %s line %0d at %0.3f ns port %s expected %0h got %0h",
               domain, line, $realtime, port, expected, got);
    reported++;
  endtask

  // stimulus and checks, clk side
  task automatic drive_clk();
    #0.235;
    for (int k = 0; k < clk_count; k++) begin
      scan_mode = clk_lines[k][CLK_SCAN_MODE];
      rst_n = clk_lines[k][CLK_RST_N];
      eq_valid = clk_lines[k][CLK_EQ_VALID];
      eq_frame = clk_lines[k][CLK_EQ_FRAME];
      eq_data = clk_lines[k][CLK_EQ_DATA -: DATA_BITS];
      #0.935;
    end
  endtask

  // throughput and steady windows, measured at the outputs
  int first_valid = -1;
  int last_valid = -1;
  int valid_blocks = 0;
  int run_start [3] = '{-1, -1, -1};
  int best_start [3] = '{-1, -1, -1};
  int best_end [3] = '{-1, -1, -1};
  logic last_eq_valid = 1'b0;
  logic last_dm_valid = 1'b0;

  function automatic void track_load(input int k, input logic line_rst_n, input logic line_valid,
                                     input logic out_valid);
    logic [2:0] kind;
    kind[FULL] = line_rst_n && line_valid && out_valid;
    kind[PARTIAL] = line_rst_n && line_valid != last_eq_valid && out_valid != last_dm_valid;
    kind[IDLE] = line_rst_n && !line_valid && !out_valid;
    for (int i = 0; i < 3; i++) begin
      if (!kind[i]) begin
        run_start[i] = -1;
      end else begin
        if (run_start[i] < 0)
          run_start[i] = k;
        if (k - run_start[i] > best_end[i] - best_start[i]) begin
          best_start[i] = run_start[i];
          best_end[i] = k;
        end
      end
    end
    last_eq_valid = line_valid;
    last_dm_valid = out_valid;
  endfunction

  task automatic check_clk();
    logic [CLK_BITS-1:0] line;
    #1.435;
    for (int k = 0; k < clk_count; k++) begin
      line = clk_lines[k];
      if (line[DATA_BITS+2]) begin
        clk_checked++;
        if (dm_valid !== line[DATA_BITS+1]) begin
          report_mismatch("clk", k, "dm_valid", DATA_BITS'(line[DATA_BITS+1]), DATA_BITS'(dm_valid));
          clk_mismatches++;
        end
        if (dm_frame !== line[DATA_BITS]) begin
          report_mismatch("clk", k, "dm_frame", DATA_BITS'(line[DATA_BITS]), DATA_BITS'(dm_frame));
          clk_mismatches++;
        end
        if (dm_data !== line[DATA_BITS-1:0]) begin
          report_mismatch("clk", k, "dm_data", line[DATA_BITS-1:0], dm_data);
          clk_mismatches++;
        end
      end
      if (dm_valid === 1'b1) begin
        if (first_valid < 0)
          first_valid = k;
        last_valid = k;
        valid_blocks++;
      end
      track_load(k, line[CLK_RST_N], line[CLK_EQ_VALID], dm_valid === 1'b1);
      if (k < clk_count - 1)
        #0.935;
    end
  endtask

  // stimulus and checks, ring side
  task automatic drive_ring();
    #0.003;
    for (int k = 0; k < ring_count; k++) begin
      ring_rst_n = ring_lines[k][21];
      ring_in_valid = ring_lines[k][20];
      ring_in_sop = ring_lines[k][19];
      ring_in_data = ring_lines[k][18:11];
      #4.0;
    end
    ring_rst_n = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_sop = 1'b0;
    ring_in_data = '0;
  endtask

  task automatic check_ring();
    logic [RING_BITS-1:0] line;
    #3.003;
    for (int k = 0; k < ring_count; k++) begin
      line = ring_lines[k];
      if (line[10]) begin
        ring_checked++;
        if (ring_out_valid !== line[9]) begin
          report_mismatch("ring", k, "ring_out_valid", DATA_BITS'(line[9]), DATA_BITS'(ring_out_valid));
          ring_mismatches++;
        end
        if (ring_out_sop !== line[8]) begin
          report_mismatch("ring", k, "ring_out_sop", DATA_BITS'(line[8]), DATA_BITS'(ring_out_sop));
          ring_mismatches++;
        end
        if (ring_out_data !== line[7:0]) begin
          report_mismatch("ring", k, "ring_out_data", DATA_BITS'(line[7:0]), DATA_BITS'(ring_out_data));
          ring_mismatches++;
        end
      end
      #4.0;
    end
  endtask

  function automatic void print_window(input string name, input int kind);
    if (best_start[kind] >= 0 && best_end[kind] - best_start[kind] + 1 >= STEADY_MIN) begin
      $display("FIGURE %s_start_ns %0.3f", name, CLK_PERIOD_NS * (best_start[kind] + 1));
      $display("FIGURE %s_end_ns %0.3f", name, CLK_PERIOD_NS * (best_end[kind] + 1));
    end else begin
      $display("BENCH FAIL no steady %s window of %0d cycles", name, STEADY_MIN);
      setup_errors++;
    end
  endfunction

  task automatic finish_test();
    int span;
    $display("test %s: %0d of %0d clk lines and %0d of %0d ring lines checked, %0d valid output blocks",
             test_name, clk_checked, clk_count, ring_checked, ring_count, valid_blocks);
    $display("FIGURE cycles %0d", clk_count);
    if (test_name == "workload") begin
      span = last_valid - first_valid + 1;
      if (valid_blocks == 0) begin
        $display("BENCH FAIL no valid output");
        setup_errors++;
      end else begin
        $display("FIGURE symbols_per_cycle %0.4f", real'(2 * LANES * valid_blocks) / span);
        $display("FIGURE estimates_per_cycle %0.4f", real'(valid_blocks) / span);
      end
      print_window("full_load", FULL);
    end
    if (test_name == "partial")
      print_window("partial_load", PARTIAL);
    if (test_name == "idle")
      print_window("idle", IDLE);
    if (clk_mismatches + ring_mismatches + setup_errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d clk mismatches, %0d ring mismatches, %0d setup errors",
               clk_mismatches, ring_mismatches, setup_errors);
    end
    $finish;
  endtask

  // setup
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL no +test=NAME");
      $finish;
    end
    void'($value$plusargs("period_ns=%f", period_ns));
    if (period_ns < 0.99 * CLK_PERIOD_NS || period_ns > 1.01 * CLK_PERIOD_NS) begin
      $display("BENCH FAIL period_ns %0.4f does not match the case files (%0.3f)", period_ns, CLK_PERIOD_NS);
      $finish;
    end

    for (int i = 0; i < CLK_DEPTH; i++)
      clk_lines[i] = '0;
    for (int i = 0; i < RING_DEPTH; i++)
      ring_lines[i] = '0;
    $readmemh({"tests/cases/", test_name, ".clk.hex"}, clk_lines);
    $readmemh({"tests/cases/", test_name, ".ring.hex"}, ring_lines);
    while (clk_count < CLK_DEPTH && clk_lines[clk_count][CLK_PRESENT] === 1'b1)
      clk_count++;
    while (ring_count < RING_DEPTH && ring_lines[ring_count][RING_BITS-1] === 1'b1)
      ring_count++;
    if (clk_count == 0 || ring_count == 0) begin
      $display("BENCH FAIL no lines in the case files of %s", test_name);
      $finish;
    end
    if (clk_count == CLK_DEPTH || ring_count == RING_DEPTH) begin
      $display("BENCH FAIL the case files of %s are longer than the bench arrays", test_name);
      $finish;
    end

    // the run ends with the last clk line; later ring lines are never reached
    fork
      drive_clk();
      drive_ring();
      check_ring();
      begin
        repeat (clk_count + 64)
          #0.935;
        $display("BENCH FAIL watchdog at %0.3f ns", $realtime);
        $finish;
      end
    join_none
    check_clk();
    finish_test();
  end

  initial begin
    #(CLK_PERIOD_NS * (CLK_DEPTH + 256));
    $display("BENCH FAIL watchdog at %0.3f ns", $realtime);
    $finish;
  end

endmodule

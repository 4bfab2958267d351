`timescale 1ns/1ps

module power_window;

  cpr_tb bench ();

  real from_ns = 0.0;
  real to_ns = 0.0;
  string dump_file = "";

  // The run stops when the window closes, so that the trace ends there.
  initial begin
    if (!$value$plusargs("dump_file=%s", dump_file) || !$value$plusargs("dump_from_ns=%f", from_ns)
        || !$value$plusargs("dump_to_ns=%f", to_ns) || to_ns <= from_ns) begin
      $display("BENCH FAIL give +dump_file, +dump_from_ns and +dump_to_ns");
      $finish;
    end
    #(from_ns);
`ifdef VERILATOR
    // The RTL run counts toggles with toggle coverage, because tracing this
    // bench stops Verilator with an internal error. The counts are cleared
    // when the window opens and kept per instance.
    $c("Verilated::threadContextp()->coveragep()->forcePerInstance(true);");
    $c("Verilated::threadContextp()->coveragep()->zero();");
`else
    $dumpfile(dump_file);
    $dumpvars(0, bench.dut);
`endif
    #(to_ns - from_ns);
    $display("WINDOW %0.3f %0.3f", from_ns, $realtime);
    $finish;
  end

endmodule

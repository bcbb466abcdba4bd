// ==============================================================================
// power_estimate_trace.sv : bench wrapper tracing activity after reset
// ==============================================================================

module power_estimate_trace;
  timeunit 1ps;
  timeprecision 1ps;

  rda_ctb_tb bench ();

  // Both resets rise after the first fall, and counting starts then. The
  // trace file records the whole run as its duration, so the start is
  // printed for the script to subtract.
  string saif_file;

  initial begin
    if (!$value$plusargs("saif=%s", saif_file)) saif_file = "activity.saif";
    @(negedge bench.core_rst_n);
    wait (bench.core_rst_n === 1'b1 && bench.reg_rst_n === 1'b1);
    $display("power: trace from %0d ps", $time);
    $dumpfile(saif_file);
    $dumpvars(0, bench.dut);
  end

  final $display("power: trace to %0d ps", $time);
endmodule

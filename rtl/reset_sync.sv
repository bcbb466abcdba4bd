// ------------------------------------------------------------------
// reset_sync.sv : two-stage reset synchroniser with scan bypass
// ------------------------------------------------------------------

module reset_sync #(
  // Cycles by which the assertion of sync_rst_n follows that of
  // lead_rst_n: 0, or 2 for the core domain (interface specification 5.1).
  parameter int LAG = 0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic lead_rst_n,
  output logic sync_rst_n
);

  // Assertion is synchronised as well as release, so the registers of
  // a domain never change between two edges of its clock.
  logic [1:0] stage;

  always_ff @(posedge clk) begin
    stage <= {stage[0], rst_n};
  end

  assign lead_rst_n = scan_mode ? rst_n : stage[1];

  if (LAG == 0) begin : no_lag
    assign sync_rst_n = lead_rst_n;
  end else if (LAG == 2) begin : lag
    // The domain's reset asserts two cycles after lead_rst_n and releases
    // with it. Only one input of the OR changes at an edge as long as the
    // reset is low for its minimum time, so the OR does not glitch.
    logic [1:0] delay;

    always_ff @(posedge clk) begin
      delay <= {delay[0], stage[1]};
    end

    assign sync_rst_n = scan_mode ? rst_n : (stage[1] | delay[1]);
  end else begin : bad_lag
    $error("reset_sync: LAG must be 0 or 2");
  end

endmodule

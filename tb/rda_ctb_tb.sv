// ============================================================================
// rda_ctb_tb.sv    Self-checking top-level testbench of rda_ctb
// ============================================================================

module rda_ctb_tb;

  import rda_ctb_tb_pkg::*;

  // --------------------------------------------------------------------------
  // Ports of the design
  // --------------------------------------------------------------------------

  logic        core_clk;
  logic        reg_clk;
  logic        core_rst_n;
  logic        reg_rst_n;
  logic [63:0] link_data;
  logic [79:0] out_data;
  logic [15:0] out_status;
  logic        out_valid;
  logic        out_ready;
  logic        out_first;
  logic        out_last;
  logic [4:0]  out_bin;
  logic [15:0] out_window;

  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic [2:0]  s_axi_awprot;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [11:0] s_axi_araddr;
  logic [2:0]  s_axi_arprot;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;

  logic        scan_en;
  logic        scan_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  rda_ctb dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .link_data     (link_data),
    .out_data      (out_data),
    .out_status    (out_status),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_first     (out_first),
    .out_last      (out_last),
    .out_bin       (out_bin),
    .out_window    (out_window),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (s_axi_awprot),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (s_axi_arprot),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // --------------------------------------------------------------------------
  // Run state, random numbers and errors
  // --------------------------------------------------------------------------

  string       test_name;
  longint      cycle;
  longint      cycle_limit;
  longint      end_cycle;
  longint      tail_cycles;
  int          error_count;
  logic [31:0] random_state;

  function automatic int random_below(int range);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return int'(random_state % 32'(range));
  endfunction

  function automatic void bench_error(string message);
    error_count++;
    if (error_count <= 40) $display("ERROR cycle %0d: %s", cycle, message);
    if (error_count == 40) $display("further errors not shown");
  endfunction

  // Loops in the included files carry unroll_disable: Verilator would
  // otherwise unroll them into every inlined call and the build would take
  // minutes instead of seconds.
  `include "link_source.svh"
  `include "reference_model.svh"
  `include "beat_checker.svh"
  `include "axi_master.svh"

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  real period_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 7.14;
    core_clk = 1'b0;
    reg_clk  = 1'b0;
    cycle    = -1;
    forever begin
      #(period_ns / 2.0);
      cycle    = cycle + 1;
      core_clk = 1'b1;
      reg_clk  = ~reg_clk;
      #(period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Vector port ready
  // --------------------------------------------------------------------------

  int          ready_low_percent;
  logic [15:0] stall_window;
  int          stall_cycles;
  int          stall_done;
  bit          stall_armed;
  int          stall_from;
  bit          stall_started;

  // Stalls queued by a run, each taken up when the one before has ended:
  // out_ready falls when beat stall_from of the window is on the port and
  // stays low for the given number of cycles. A stall armed directly has
  // stall_from -1 and holds out_ready low from the moment it is armed.
  logic [15:0] queued_window [$];
  int          queued_from   [$];
  int          queued_cycles [$];

  function automatic bit next_ready();
    bit ready;

    if (!stall_armed && queued_window.size() > 0) begin
      stall_window  = queued_window.pop_front();
      stall_from    = queued_from.pop_front();
      stall_cycles  = queued_cycles.pop_front();
      stall_done    = 0;
      stall_started = 0;
      stall_armed   = 1;
    end
    if (stall_armed && !stall_started)
      stall_started = stall_from < 0 ||
                      (out_valid === 1'b1 && out_window == stall_window && ring_count != 0 &&
                       exp_window[ring_head] == stall_window && beat_index >= stall_from);
    if (stall_armed && !stall_started) return 1'b1;
    if (stall_armed) begin
      ready = stall_done >= stall_cycles;
      if (ready) stall_armed = 0;
      else if (out_valid === 1'b1 && out_window == stall_window) stall_done++;
      return ready;
    end
    if (ready_low_percent > 0) return random_below(100) >= ready_low_percent;
    return 1'b1;
  endfunction

  // --------------------------------------------------------------------------
  // Per-cycle stimulus, model and checks
  // --------------------------------------------------------------------------

  // Inputs change and outputs are sampled at the falling edge of core_clk,
  // so the bench never races with the flip-flops of the design.
  always @(negedge core_clk) begin
    out_ready = next_ready();
    output_monitor(cycle);
    if (model_hold && cycle > core_reset_to + 2) model_hold = 0;
    config_apply(cycle);
    link_data = drive_links(cycle);
    reader_step(cycle);
  end

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  // Called at a falling edge of core_clk: the reset is low for the next
  // length rising edges.
  task automatic core_reset_pulse(int length);
    // A window that is leaving with out_ready free keeps out_valid high for
    // at least one more vector, so out_valid low after this fall shows that
    // the core's own reset has acted.
    reset_in_emission = out_valid === 1'b1 && out_bin != 5'd31 && ready_low_percent == 0 &&
                        !stall_armed;
    core_rst_n = 1'b0;
    core_reset_from = cycle;
    core_reset_to   = cycle + length;
    last_core_reset = cycle;
    model_hold      = 1;
    model_reset();
    checker_reset();
    stall_armed = 0;
    queued_window.delete();
    queued_from.delete();
    queued_cycles.delete();
    repeat (length) @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  task automatic reg_reset_pulse(int length);
    reg_rst_n = 1'b0;
    reg_reset_from = cycle;
    reg_reset_to   = cycle + length;
    repeat (length) @(negedge core_clk);
    reg_rst_n = 1'b1;
  endtask

  task automatic both_resets_pulse();
    fork
      core_reset_pulse(CORE_RESET_MIN);
      reg_reset_pulse(REG_RESET_MIN);
    join
  endtask

  task automatic wait_cycle(longint target);
    while (cycle < target) @(negedge core_clk);
  endtask

  // --------------------------------------------------------------------------
  // Runs
  // --------------------------------------------------------------------------

  `include "scenarios.svh"

  initial begin
    int seed;

    core_rst_n    = 1'b1;
    reg_rst_n     = 1'b1;
    link_data     = '0;
    out_ready     = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr  = '0;
    s_axi_awprot  = '0;
    s_axi_wvalid  = 1'b0;
    s_axi_wdata   = '0;
    s_axi_wstrb   = '0;
    s_axi_bready  = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr  = '0;
    s_axi_arprot  = '0;
    s_axi_rready  = 1'b0;
    scan_en       = 1'b0;
    scan_mode     = 1'b0;
    scan_in       = '0;

    error_count       = 0;
    outputs_judged    = 0;
    reset_in_emission = 0;
    core_reset_from   = 0;
    core_reset_to     = 0;
    reg_reset_from    = 0;
    reg_reset_to      = 0;
    last_core_reset   = -100000;
    last_ready_low    = -100000;
    last_window_end   = -100000;
    worst_latency     = -1;
    worst_window      = -1;
    windows_seen      = 0;
    windows_measured  = 0;
    ready_low_percent = 0;
    stall_armed       = 0;
    stall_done        = 0;
    stall_from        = -1;
    stall_started     = 0;
    axi_prev_bvalid   = 0;
    axi_prev_rvalid   = 0;
    response_wait     = -1;
    model_hold        = 1;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = mix(32'(seed) ^ 32'h9e3779b9);
    if (random_state == 0) random_state = 1;
    data_seed = mix(random_state);

    tail_cycles = 0;
    source_reset();
    model_reset();
    checker_reset();
    setup_run();
    cycle_limit = latest_frame_end(window_total - 1) + 3000 + tail_cycles;

    // Both resets are held high for four reg_clk cycles before they fall, so
    // that the reset synchronisers leave their random start state and every
    // flip-flop with an asynchronous reset sees a falling edge, gated or not.
    repeat (8) @(negedge core_clk);
    core_rst_n = 1'b0;
    reg_rst_n  = 1'b0;
    core_reset_from = cycle;
    core_reset_to   = cycle + startup_core_reset;
    reg_reset_from  = cycle;
    reg_reset_to    = cycle + startup_reg_reset;
    fork
      begin
        wait_cycle(core_reset_to);
        core_rst_n = 1'b1;
      end
      begin
        wait_cycle(reg_reset_to);
        reg_rst_n = 1'b1;
      end
    join
    outputs_judged = 1;

    run_body();

    end_cycle = latest_frame_end(window_total - 1) + 700;
    wait_cycle(end_cycle);
    while ((ring_count != 0 || pend_valid) && cycle < end_cycle + 1500) @(negedge core_clk);
    if (ring_count != 0 || pend_valid)
      bench_error($sformatf("%0d windows expected but not emitted", ring_count + pend_valid));
    final_checks();
    finish_run();
  end

  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
    if (test_name == "workload") begin
      $display("FIGURE latency_cycles %0d", worst_latency);
      $display("FIGURE window_cycles %0d", worst_window);
    end
    $display("run %s: %0d windows emitted, %0d timed, worst latency %0d, worst window %0d cycles",
             test_name, windows_seen, windows_measured, worst_latency, worst_window);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  endtask

  // --------------------------------------------------------------------------
  // Watchdog
  // --------------------------------------------------------------------------

  initial begin
    #1;
    wait (cycle > 0 && cycle >= cycle_limit);
    bench_error($sformatf("watchdog: run %s did not end by cycle %0d", test_name, cycle_limit));
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule

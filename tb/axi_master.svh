// ============================================================================
// axi_master.svh    AXI4-Lite master and register port checks
// ============================================================================

localparam int AXI_PATIENCE = 64;

longint      reg_reset_from;
longint      reg_reset_to;
longint      write_presented_cycle;
longint      write_taken_cycle;
longint      read_presented_cycle;
longint      read_taken_cycle;
longint      write_response_cycle;
longint      read_response_cycle;

// Fixed wait in reg_clk cycles before a response is taken, or -1 for a
// random wait of up to two cycles
int          response_wait;

bit          axi_prev_bvalid;
bit          axi_prev_bready;
logic [1:0]  axi_prev_bresp;
bit          axi_prev_rvalid;
bit          axi_prev_rready;
logic [31:0] axi_prev_rdata;
logic [1:0]  axi_prev_rresp;

// ----------------------------------------------------------------------------
// Channel timing
// ----------------------------------------------------------------------------

// The master drives and samples in the middle of a reg_clk cycle, at the
// core_clk falling edge after the rising edge of reg_clk, so it never races
// with the flip-flops of the design.
task automatic axi_step();
  @(posedge reg_clk);
  @(negedge core_clk);
endtask

// ----------------------------------------------------------------------------
// Write channel
// ----------------------------------------------------------------------------

task automatic axi_write(input logic [11:0] address, input logic [31:0] data,
                         output logic [1:0] response, output bit done);
  bit address_done;
  bit data_done;
  bit address_now;
  bit data_now;
  int delay;

  done         = 0;
  response     = 2'bxx;
  address_done = 0;
  data_done    = 0;
  axi_step();
  s_axi_awaddr  = address;
  s_axi_awvalid = 1'b1;
  s_axi_wdata   = data;
  s_axi_wstrb   = 4'hf;
  s_axi_wvalid  = 1'b1;
  write_presented_cycle = cycle;

  for (int patience = 0; !(address_done && data_done); patience++) begin
    address_now = s_axi_awvalid && s_axi_awready === 1'b1;
    data_now    = s_axi_wvalid && s_axi_wready === 1'b1;
    axi_step();
    if (!reg_rst_n || patience > AXI_PATIENCE) begin
      if (reg_rst_n) bench_error($sformatf("write to %h not taken", address));
      s_axi_awvalid = 1'b0;
      s_axi_wvalid  = 1'b0;
      return;
    end
    if (address_now) begin
      address_done  = 1;
      s_axi_awvalid = 1'b0;
    end
    if (data_now) begin
      data_done    = 1;
      s_axi_wvalid = 1'b0;
    end
  end
  write_taken_cycle    = cycle;
  write_response_cycle = -1;

  delay = (response_wait >= 0) ? response_wait : random_below(3);
  for (int patience = 0; ; patience++) begin
    if (!reg_rst_n) begin
      s_axi_bready = 1'b0;
      return;
    end
    if (s_axi_bvalid === 1'b1 && write_response_cycle < 0) write_response_cycle = cycle;
    if (s_axi_bvalid === 1'b1 && delay <= 0) begin
      s_axi_bready = 1'b1;
      response     = s_axi_bresp;
      axi_step();
      s_axi_bready = 1'b0;
      done = reg_rst_n;
      return;
    end
    if (s_axi_bvalid === 1'b1) delay--;
    if (patience > AXI_PATIENCE) begin
      bench_error($sformatf("no write response from %h", address));
      return;
    end
    axi_step();
  end
endtask

// ----------------------------------------------------------------------------
// Read channel
// ----------------------------------------------------------------------------

task automatic axi_read(input logic [11:0] address, output logic [31:0] data,
                        output logic [1:0] response, output bit done);
  bit address_now;
  int delay;

  done     = 0;
  data     = 'x;
  response = 2'bxx;
  axi_step();
  s_axi_araddr  = address;
  s_axi_arvalid = 1'b1;
  read_presented_cycle = cycle;

  for (int patience = 0; ; patience++) begin
    address_now = s_axi_arready === 1'b1;
    axi_step();
    if (!reg_rst_n || patience > AXI_PATIENCE) begin
      if (reg_rst_n) bench_error($sformatf("read of %h not taken", address));
      s_axi_arvalid = 1'b0;
      return;
    end
    if (address_now) begin
      s_axi_arvalid = 1'b0;
      break;
    end
  end
  read_taken_cycle    = cycle;
  read_response_cycle = -1;

  delay = (response_wait >= 0) ? response_wait : random_below(3);
  for (int patience = 0; ; patience++) begin
    if (!reg_rst_n) begin
      s_axi_rready = 1'b0;
      return;
    end
    if (s_axi_rvalid === 1'b1 && read_response_cycle < 0) read_response_cycle = cycle;
    if (s_axi_rvalid === 1'b1 && delay <= 0) begin
      s_axi_rready = 1'b1;
      data         = s_axi_rdata;
      response     = s_axi_rresp;
      axi_step();
      s_axi_rready = 1'b0;
      done = reg_rst_n;
      return;
    end
    if (s_axi_rvalid === 1'b1) delay--;
    if (patience > AXI_PATIENCE) begin
      bench_error($sformatf("no read response from %h", address));
      return;
    end
    axi_step();
  end
endtask

// ----------------------------------------------------------------------------
// Checked accesses
// ----------------------------------------------------------------------------

// Writes and tells the model when the core acts on the value.
task automatic write_register(input logic [11:0] address, input logic [31:0] data,
                              input logic [1:0] expected_response);
  logic [1:0] response;
  bit         done;

  axi_write(address, data, response, done);
  if (!done) return;
  if (response !== expected_response)
    bench_error($sformatf("write %h to %h: response %b, expected %b", data, address, response,
                          expected_response));
  if (response === RESP_OKAY) config_write(write_taken_cycle + 2, address, data);
endtask

task automatic read_register(input logic [11:0] address, output logic [31:0] data);
  logic [1:0] response;
  bit         done;

  axi_read(address, data, response, done);
  if (done && response !== RESP_OKAY)
    bench_error($sformatf("read of %h: response %b", address, response));
endtask

task automatic expect_register(input logic [11:0] address, input logic [31:0] expected);
  logic [31:0] data;

  read_register(address, data);
  if (data !== expected)
    bench_error($sformatf("register %h reads %h, expected %h", address, data, expected));
endtask

task automatic expect_slverr_read(input logic [11:0] address);
  logic [31:0] data;
  logic [1:0]  response;
  bit          done;

  axi_read(address, data, response, done);
  if (done && (response !== RESP_SLVERR || data !== 32'd0))
    bench_error($sformatf("read of unmapped %h: response %b data %h", address, response, data));
endtask

task automatic expect_counter(int index);
  logic [31:0] data;

  read_register(counter_address(index), data);
  if (data > count_max[index] || data < count_min[index])
    bench_error($sformatf("counter at %h reads %0d, expected %0d to %0d",
                          counter_address(index), data, count_min[index], count_max[index]));
endtask

task automatic check_counters();
  for (int index = 0; index < COUNTERS; index++) expect_counter(index);
endtask

// ----------------------------------------------------------------------------
// Port monitor
// ----------------------------------------------------------------------------

// Sampled in the second half of each reg_clk cycle, after the master has
// driven its ready outputs for the cycle.
always @(negedge core_clk) if (cycle % 2 == 1) begin
  bit in_core_reset;
  bit in_reg_reset;
  bit core_cleared;
  bit handshake;

  // The core reset reaches axil_regfile through the two stages of its
  // synchroniser, and the ready outputs follow on the next reg_clk edge.
  in_core_reset = cycle >= core_reset_from + 4 && cycle <= core_reset_to + 3;
  in_reg_reset  = cycle >= reg_reset_from + 6 && cycle <= reg_reset_to;

  if (outputs_judged && (in_core_reset || in_reg_reset))
    if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0)
      bench_error("register port ready during a reset");
  if (outputs_judged && in_reg_reset && (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0))
    bench_error("register port response valid during its reset");

  // Transfer taken behind a core in reset
  core_cleared = reset_in_emission && cycle > core_reset_from && cycle <= core_reset_to + 1 &&
                 out_valid === 1'b0;
  handshake    = (s_axi_awvalid && s_axi_awready === 1'b1) ||
                 (s_axi_wvalid && s_axi_wready === 1'b1) ||
                 (s_axi_arvalid && s_axi_arready === 1'b1);
  if (outputs_judged && core_cleared && handshake)
    bench_error("register port takes a transfer after the core reset has cleared out_valid");

  if (outputs_judged && !in_reg_reset && cycle > reg_reset_to + 6) begin
    if (axi_prev_bvalid && !axi_prev_bready && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== axi_prev_bresp))
      bench_error("write response changed before it was taken");
    if (axi_prev_rvalid && !axi_prev_rready &&
        (s_axi_rvalid !== 1'b1 || s_axi_rdata !== axi_prev_rdata || s_axi_rresp !== axi_prev_rresp))
      bench_error("read response changed before it was taken");
  end

  axi_prev_bvalid = (s_axi_bvalid === 1'b1);
  axi_prev_bready = s_axi_bready;
  axi_prev_bresp  = s_axi_bresp;
  axi_prev_rvalid = (s_axi_rvalid === 1'b1);
  axi_prev_rready = s_axi_rready;
  axi_prev_rdata  = s_axi_rdata;
  axi_prev_rresp  = s_axi_rresp;
end

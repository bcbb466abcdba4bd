// ============================================================================
// bank_probes.sv    Read path assertions bound into the design
// ============================================================================

// The sign-off bench must not reach inside the design, so these binds are
// built only by tests/probes/run.sh, beside the bench of design.json.

// ----------------------------------------------------------------------------
// Capture register of one bank
// ----------------------------------------------------------------------------

module capture_check (
  input logic        clk,
  input logic        rst_n,
  input logic        capture,
  input logic        capture_select,
  input logic [47:0] read_data
);

  import rda_ctb_tb_pkg::*;

  // The register starts unknown, so nothing is judged before the first
  // clock edge with the reset applied.
  bit armed   = 0;
  bit cleared = 0;

  always @(posedge clk) begin
    if (!rst_n) armed <= 1;
    if (!rst_n) cleared <= 0;
    else if (capture) cleared <= !capture_select;
  end

  cleared_bank_zero: assert property (
    @(posedge clk) disable iff (!armed || !rst_n) cleared |-> read_data == 48'd0)
    else $error("capture register of a cleared bank holds %h", read_data);

  // Fault case: a non-zero word forced into one cleared bank
  bit fault_on = $test$plusargs("fault=capture");

  always @(negedge clk) begin
    if (fault_on && !fault_planted && armed && rst_n && cleared && capture) begin
      fault_planted = 1;
      $display("fault: capture register of %m forced to 400 in cycle %0d", rda_ctb_tb.cycle);
      force sram_bank.read_data = 48'h400;
      @(negedge clk);
      release sram_bank.read_data;
    end
  end

endmodule

// ----------------------------------------------------------------------------
// Bank selects and reader events
// ----------------------------------------------------------------------------

module reader_check (
  input logic       clk,
  input logic       rst_n,
  input logic [3:0] close_valid,
  input logic [7:0] bank_read,
  input logic [7:0] read_address,
  input logic       bank_capture,
  input logic [7:0] bank_select
);

  import rda_ctb_tb_pkg::*;

  bit armed = 0;

  always @(posedge clk) if (!rst_n) armed <= 1;

  // The low word is the OR of banks 0, 1, 4 and 5, the high word of banks
  // 2, 3, 6 and 7.
  one_low_bank: assert property (
    @(posedge clk) disable iff (!armed || !rst_n)
    bank_capture |-> $onehot0({bank_select[5:4], bank_select[1:0]}))
    else $error("banks %b of the low word selected together", {bank_select[5:4], bank_select[1:0]});

  one_high_bank: assert property (
    @(posedge clk) disable iff (!armed || !rst_n)
    bank_capture |-> $onehot0({bank_select[7:6], bank_select[3:2]}))
    else $error("banks %b of the high word selected together", {bank_select[7:6], bank_select[3:2]});

  // Event cycles for the release delays of the backpressure run. Beat 0
  // of bin 0 is the only read of banks 0 to 3 at address 0.
  initial begin
    reader_probed     = 1;
    probe_start_cycle = -1;
    foreach (probe_close_cycle[chip]) probe_close_cycle[chip] = -1;
    foreach (probe_read_cycle[bank]) probe_read_cycle[bank] = -1;
  end

  always @(negedge clk) if (armed && rst_n) begin
    for (int chip = 0; chip < 4; chip++)
      if (close_valid[chip]) probe_close_cycle[chip] = rda_ctb_tb.cycle;
    for (int bank = 0; bank < 8; bank++)
      if (bank_read[bank]) probe_read_cycle[bank] = rda_ctb_tb.cycle;
    if ((|bank_read[3:0]) && read_address == 8'd0) probe_start_cycle = rda_ctb_tb.cycle;
  end

  // Fault case: bank 4 selected beside bank 0 in one capture cycle
  bit         fault_on = $test$plusargs("fault=select");
  logic [7:0] select_forced;

  always @(negedge clk) begin
    if (fault_on && !fault_planted && armed && rst_n && bank_capture && bank_select[0]) begin
      fault_planted = 1;
      $display("fault: bank_select forced to %b in cycle %0d", bank_select | 8'h10,
               rda_ctb_tb.cycle);
      select_forced = bank_select | 8'h10;
      force bank_reader.bank_select = select_forced;
      @(negedge clk);
      release bank_reader.bank_select;
    end
  end

endmodule

// ----------------------------------------------------------------------------
// OVERRUN once a window
// ----------------------------------------------------------------------------

// A take-back belongs to the window of the bank that the chip closed before
// it, either a started window or a waiting one that the take-back drops. A
// pulse of overrun_pulse counts one window taken back in the cycles before
// it. One cycle can cut a window and drop waiting ones, and their counts
// follow one a cycle, so a pulse can come up to RECENT cycles after its
// take-back. No window may be counted twice, and no pulse may come without
// a take-back.

module overrun_check (
  input logic        clk,
  input logic        rst_n,
  input logic [3:0]  close_valid,
  input logic [63:0] close_window,
  input logic [3:0]  takeback,
  input logic        overrun_event,
  input logic        overrun_pulse
);

  import rda_ctb_tb_pkg::*;

  localparam int RECENT = 6;

  bit          armed = 0;
  logic [15:0] bank_window [4];
  bit          counted [logic [15:0]];
  bit          taken;
  logic [15:0] taken_window;
  bit          fresh;
  logic [15:0] recent_window [$];
  longint      recent_cycle  [$];

  // Fault case: a take-back of a window that has already been counted
  // counts again
  bit fault_on = $test$plusargs("fault=overrun");
  bit forced   = 0;

  always @(posedge clk) if (!rst_n) armed <= 1;

  always @(negedge clk) begin
    if (forced) begin
      release bank_reader.overrun_event;
      forced = 0;
    end

    if (!armed || !rst_n) begin
      counted.delete();
      recent_window.delete();
      recent_cycle.delete();
      taken = 0;
    end else begin
      while (recent_cycle.size() > 0 && recent_cycle[0] < rda_ctb_tb.cycle - RECENT) begin
        void'(recent_window.pop_front());
        void'(recent_cycle.pop_front());
      end

      // The list holds only windows not counted yet, earliest first
      if (overrun_pulse) begin
        fresh = recent_window.size() > 0;
        overrun_once: assert (fresh)
          else $error("OVERRUN counted %s", taken ? $sformatf("a second time for window %h", taken_window)
                                                  : "without a take-back");
        if (fresh) begin
          counted[recent_window.pop_front()] = 1;
          void'(recent_cycle.pop_front());
        end
      end

      taken = 0;
      for (int chip = 0; chip < 4; chip++)
        if (takeback[chip]) begin
          bit known;
          if (!taken) begin
            taken        = 1;
            taken_window = bank_window[chip];
          end
          known = counted.exists(bank_window[chip]);
          foreach (recent_window[index])
            if (recent_window[index] == bank_window[chip]) known = 1;
          if (!known) begin
            recent_window.push_back(bank_window[chip]);
            recent_cycle.push_back(rda_ctb_tb.cycle);
          end
        end

      if (fault_on && !fault_planted && taken && counted.exists(taken_window) && !overrun_event) begin
        fault_planted = 1;
        forced        = 1;
        $display("fault: overrun_event forced high for window %h in cycle %0d", taken_window,
                 rda_ctb_tb.cycle);
        force bank_reader.overrun_event = 1'b1;
      end

      for (int chip = 0; chip < 4; chip++)
        if (close_valid[chip]) bank_window[chip] = close_window[16 * chip +: 16];
    end
  end

endmodule

bind sram_bank capture_check capture_check (
  .clk            (clk),
  .rst_n          (rst_n),
  .capture        (capture),
  .capture_select (capture_select),
  .read_data      (read_data)
);

bind bank_reader reader_check reader_check (
  .clk          (clk),
  .rst_n        (rst_n),
  .close_valid  (close_valid),
  .bank_read    (bank_read),
  .read_address (read_address),
  .bank_capture (bank_capture),
  .bank_select  (bank_select)
);

bind bank_reader overrun_check overrun_check (
  .clk           (clk),
  .rst_n         (rst_n),
  .close_valid   (close_valid),
  .close_window  (close_window),
  .takeback      (takeback),
  .overrun_event (overrun_event),
  .overrun_pulse (overrun_pulse)
);

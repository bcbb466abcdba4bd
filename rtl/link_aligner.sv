// ------------------------------------------------------------------
// link_aligner.sv : word alignment and framing of one link
// ------------------------------------------------------------------

module link_aligner (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        enable,
  input  logic [9:0]  sync_pattern,
  input  logic        clear_counters,
  input  logic [3:0]  link_bits,
  output logic        word_valid,
  output logic [1:0]  word_type,
  output logic [9:0]  word,
  output logic        locked,
  output logic [15:0] biterr_count,
  output logic [15:0] loss_count
);

  // ----------------------------------------------------------------
  // Constants
  // ----------------------------------------------------------------

  localparam int         LOCK_GOOD     = 4;
  localparam int         LOSS_BAD      = 4;
  localparam int         PACKET_WORDS  = 37;
  localparam int         HEADER_WORDS  = 5;
  localparam logic [5:0] MARKER        = 6'b110001;

  localparam logic [1:0] TYPE_HEADER_START = 2'd0;
  localparam logic [1:0] TYPE_HEADER       = 2'd1;
  localparam logic [1:0] TYPE_SAMPLE       = 2'd2;

  // Bit offset (0 to 9) of a word that ends at window bit j in phase p.
  function automatic int offset_of(input int p, input int j);
    return (4 * p + 3 - j) % 10;
  endfunction

  function automatic logic within_two(input logic [9:0] difference);
    int ones;
    ones = 0;
    for (int i = 0; i < 10; i++)
      ones = ones + int'(difference[i]);
    return ones <= 2;
  endfunction

  // ----------------------------------------------------------------
  // Clock gates
  // ----------------------------------------------------------------

  logic link_clk;
  logic counter_clk;
  logic search_clk;
  logic word_clk;
  logic search_step;
  logic word_here;
  logic biterr_event;
  logic loss_event;

  clock_gate link_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (link_clk)
  );

  clock_gate counter_gate (
    .clk         (clk),
    .enable      (biterr_event | loss_event | clear_counters),
    .test_enable (test_enable),
    .gated_clk   (counter_clk)
  );

  // The search counts and the word register are gated from clk, not from
  // link_clk, because the clock tree takes one gate on each branch. Both
  // enables include enable, so they stop with link_clk.
  clock_gate search_gate (
    .clk         (clk),
    .enable      (search_step),
    .test_enable (test_enable),
    .gated_clk   (search_clk)
  );

  clock_gate word_gate (
    .clk         (clk),
    .enable      (word_here),
    .test_enable (test_enable),
    .gated_clk   (word_clk)
  );

  // ----------------------------------------------------------------
  // Input register and bit window
  // ----------------------------------------------------------------

  logic [3:0]  input_bits;
  logic [9:0]  history;
  logic [13:0] window;
  logic [2:0]  phase;
  logic [2:0]  phase_next;

  assign window     = {history, input_bits};
  assign phase_next = (phase == 3'd4) ? 3'd0 : phase + 3'd1;

  // The bit window feeds the SYNC search directly, so it is reset
  // like a control register.
  always_ff @(posedge link_clk or negedge rst_n) begin
    if (!rst_n) begin
      input_bits <= '0;
      history    <= '0;
      phase      <= '0;
    end else begin
      input_bits <= link_bits;
      history    <= window[9:0];
      phase      <= phase_next;
    end
  end

  // ----------------------------------------------------------------
  // Candidate words
  // ----------------------------------------------------------------

  logic [9:0] candidate [4];
  logic [3:0] sync_match;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      candidate[j]  = window[j +: 10];
      sync_match[j] = (candidate[j] == sync_pattern);
    end
  end

  // ----------------------------------------------------------------
  // SYNC search
  // ----------------------------------------------------------------

  logic       enabled_before;
  logic       searching;
  logic [1:0] match_count      [10];
  logic [1:0] match_count_next [10];
  logic       lock_now;
  logic [3:0] lock_offset;

  assign searching = enable & enabled_before & ~locked;

  // Once locked, the counts only return to zero.
  logic counts_nonzero;

  always_comb begin
    counts_nonzero = 1'b0;
    for (int o = 0; o < 10; o++)
      counts_nonzero = counts_nonzero | (match_count[o] != 2'd0);
  end

  assign search_step = searching | (enable & counts_nonzero);

  always_comb begin
    lock_now    = 1'b0;
    lock_offset = '0;
    for (int o = 0; o < 10; o++)
      match_count_next[o] = searching ? match_count[o] : 2'd0;
    for (int p = 0; p < 5; p++) begin
      for (int j = 0; j < 4; j++) begin
        if (searching && phase == 3'(p)) begin
          if (!sync_match[j]) begin
            match_count_next[offset_of(p, j)] = 2'd0;
          end else if (match_count[offset_of(p, j)] == 2'(LOCK_GOOD - 1)) begin
            lock_now    = 1'b1;
            lock_offset = 4'(offset_of(p, j));
          end else begin
            match_count_next[offset_of(p, j)] = match_count[offset_of(p, j)] + 2'd1;
          end
        end
      end
    end
  end

  always_ff @(posedge search_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int o = 0; o < 10; o++)
        match_count[o] <= '0;
    end else begin
      for (int o = 0; o < 10; o++)
        match_count[o] <= match_count_next[o];
    end
  end

  // ----------------------------------------------------------------
  // Gearbox at the locked offset
  // ----------------------------------------------------------------

  // The word position is decoded one cycle ahead so that the data
  // path from the input register is only the 4-to-1 word multiplexer.
  logic [3:0] offset;
  logic       select_valid;
  logic [1:0] select_position;
  logic       select_valid_next;
  logic [1:0] select_position_next;
  logic [9:0] selected_word;

  always_comb begin
    select_valid_next    = 1'b0;
    select_position_next = '0;
    for (int p = 0; p < 5; p++) begin
      for (int j = 0; j < 4; j++) begin
        if (phase_next == 3'(p) && offset == 4'(offset_of(p, j))) begin
          select_valid_next    = locked;
          select_position_next = 2'(j);
        end
      end
    end
  end

  // lock_now comes only while searching, so the offset sits on search_clk.
  always_ff @(posedge search_clk or negedge rst_n) begin
    if (!rst_n)
      offset <= '0;
    else if (lock_now)
      offset <= lock_offset;
  end

  always_ff @(posedge link_clk or negedge rst_n) begin
    if (!rst_n) begin
      select_valid    <= 1'b0;
      select_position <= '0;
    end else begin
      select_valid    <= select_valid_next;
      select_position <= select_position_next;
    end
  end

  assign selected_word = candidate[select_position];

  // ----------------------------------------------------------------
  // Word classification
  // ----------------------------------------------------------------

  logic idle_exact;
  logic idle_near;
  logic marker_near;

  assign word_here   = select_valid & locked & enable;
  assign idle_exact  = (selected_word == sync_pattern);
  assign idle_near   = within_two(selected_word ^ sync_pattern);
  assign marker_near = within_two({selected_word[9:4] ^ MARKER, 4'd0});

  // ----------------------------------------------------------------
  // Lock, loss and framing
  // ----------------------------------------------------------------

  logic       in_packet;
  logic [5:0] word_count;
  logic [1:0] bad_run;
  logic       locked_next;
  logic       in_packet_next;
  logic [5:0] word_count_next;
  logic [1:0] bad_run_next;
  logic       emit;
  logic [1:0] emit_type;
  logic       biterr_next;
  logic       loss_next;

  always_comb begin
    locked_next     = locked;
    in_packet_next  = in_packet;
    word_count_next = word_count;
    bad_run_next    = bad_run;
    emit            = 1'b0;
    emit_type       = TYPE_SAMPLE;
    biterr_next     = 1'b0;
    loss_next       = 1'b0;

    if (!enable) begin
      locked_next    = 1'b0;
      in_packet_next = 1'b0;
      bad_run_next   = '0;
    end else if (!locked) begin
      locked_next    = lock_now;
      in_packet_next = 1'b0;
      bad_run_next   = '0;
    end else if (word_here) begin
      if (in_packet) begin
        emit            = 1'b1;
        emit_type       = (word_count < 6'(HEADER_WORDS)) ? TYPE_HEADER : TYPE_SAMPLE;
        word_count_next = word_count + 6'd1;
        in_packet_next  = (word_count != 6'(PACKET_WORDS - 1));
      end else if (idle_near) begin
        biterr_next  = ~idle_exact;
        bad_run_next = '0;
      end else if (marker_near) begin
        emit            = 1'b1;
        emit_type       = TYPE_HEADER_START;
        word_count_next = 6'd1;
        in_packet_next  = 1'b1;
        bad_run_next    = '0;
      end else if (bad_run == 2'(LOSS_BAD - 1)) begin
        locked_next  = 1'b0;
        loss_next    = 1'b1;
        bad_run_next = '0;
      end else begin
        bad_run_next = bad_run + 2'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enabled_before <= 1'b0;
      locked         <= 1'b0;
      in_packet      <= 1'b0;
      word_count     <= '0;
      bad_run        <= '0;
      word_valid     <= 1'b0;
      biterr_event   <= 1'b0;
      loss_event     <= 1'b0;
    end else begin
      enabled_before <= enable;
      locked         <= locked_next;
      in_packet      <= in_packet_next;
      word_count     <= word_count_next;
      bad_run        <= bad_run_next;
      word_valid     <= emit;
      biterr_event   <= biterr_next;
      loss_event     <= loss_next;
    end
  end

  // The word and its type load only with a word at the gearbox, so that
  // the deskew entries behind them see no toggles between words. Both are
  // qualified by word_valid.
  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n)
      word_type <= '0;
    else
      word_type <= emit_type;
  end

  always_ff @(posedge word_clk) begin
    word <= selected_word;
  end

  // ----------------------------------------------------------------
  // Counters
  // ----------------------------------------------------------------

  event_counter biterr_counter (
    .clk       (counter_clk),
    .rst_n     (rst_n),
    .increment (biterr_event),
    .clear     (clear_counters),
    .count     (biterr_count)
  );

  event_counter loss_counter (
    .clk       (counter_clk),
    .rst_n     (rst_n),
    .increment (loss_event),
    .clear     (clear_counters),
    .count     (loss_count)
  );

endmodule

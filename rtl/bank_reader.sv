// ------------------------------------------------------------------
// bank_reader.sv : bank hand-over, window order and vector output
// ------------------------------------------------------------------

module bank_reader (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  input  logic [3:0]   close_valid,
  input  logic [3:0]   close_side,
  input  logic [63:0]  close_window,
  input  logic [127:0] close_complete,
  input  logic [127:0] close_dropped,
  input  logic [3:0]   chip_live,

  output logic [7:0]   bank_read,
  output logic [7:0]   read_address,
  output logic         bank_capture,
  output logic [7:0]   bank_select,
  input  logic [383:0] bank_data,

  output logic [79:0]  out_data,
  output logic [15:0]  out_status,
  output logic         out_valid,
  input  logic         out_ready,
  output logic         out_first,
  output logic         out_last,
  output logic [4:0]   out_bin,
  output logic [15:0]  out_window,

  output logic [3:0]   wait_set,
  input  logic         clear_chip_counters,
  input  logic         clear_block_counters,
  output logic [63:0]  timeout_count,
  output logic [15:0]  overrun_count,
  output logic [15:0]  late_count
);

  localparam int         CHIPS        = 4;
  localparam logic [6:0] CHIP_TIMEOUT = 7'd64;

  localparam logic [1:0] MODE_WORD    = 2'b00;
  localparam logic [1:0] MODE_ABSENT  = 2'b10;
  localparam logic [1:0] MODE_LOST    = 2'b11;

  // ----------------------------------------------------------------
  // Close inputs by chip
  // ----------------------------------------------------------------

  logic [15:0] closed_window   [CHIPS];
  logic [31:0] closed_complete [CHIPS];
  logic [31:0] closed_dropped  [CHIPS];

  for (genvar c = 0; c < CHIPS; c++) begin : close_fields
    assign closed_window[c]   = close_window[16*c +: 16];
    assign closed_complete[c] = close_complete[32*c +: 32];
    assign closed_dropped[c]  = close_dropped[32*c +: 32];
  end

  // ----------------------------------------------------------------
  // State
  // ----------------------------------------------------------------

  // Each chip has at most one bank with the reader, because a close
  // of side p always takes side 1-p back.
  logic [3:0]  held;
  logic [3:0]  held_side;
  logic [3:0]  started;
  logic [3:0]  done;
  logic [3:0]  timed_out;
  logic [3:0]  older [CHIPS];
  logic [15:0] held_window   [CHIPS];
  logic [31:0] held_complete [CHIPS];
  logic [31:0] held_dropped  [CHIPS];

  logic        collect_active;
  logic [15:0] collect_window;
  logic [6:0]  collect_timer;

  logic        last_valid;
  logic [15:0] last_window;
  logic        prior_valid;
  logic [15:0] prior_window;

  logic        address_valid;
  logic [4:0]  address_bin;
  logic [3:0]  address_beat;
  logic [3:0]  members;
  logic [3:0]  lost;
  logic        stop;

  logic        stall;

  // ----------------------------------------------------------------
  // Close classification
  // ----------------------------------------------------------------

  logic [3:0] takeback;
  logic [3:0] late;
  logic [3:0] accepted;
  logic [3:0] member_takeback;
  logic [3:0] cut_takeback;
  logic [3:0] members_now;
  logic [3:0] lost_now;
  logic       stop_now;

  // A close is late when its window is one of the last two that the reader
  // started (5.6): a chip that timed out in a window, or that ran one window
  // ahead on a miscorrected header, closes at most the last two started
  // windows again. Any other number is a new window, also one that lies
  // below the last started one after a front-end restart.
  always_comb begin
    for (int c = 0; c < CHIPS; c++) begin
      takeback[c] = close_valid[c] & held[c];
      late[c]     = close_valid[c]
                  & ((last_valid & (closed_window[c] == last_window))
                   | (prior_valid & (closed_window[c] == prior_window)));
    end
  end

  assign accepted        = close_valid & ~late;
  assign member_takeback = members & takeback;
  assign members_now     = members & ~close_valid;
  assign lost_now        = lost | member_takeback;
  assign stop_now        = stop | (|member_takeback);

  // A bank whose last read has been issued goes back to its chip without a
  // cut, because the read in flight keeps its data. Such a take-back counts
  // nothing and leaves stop clear for a later cut of the window.
  assign cut_takeback    = takeback & ~done;

  // ----------------------------------------------------------------
  // Window to collect
  // ----------------------------------------------------------------

  logic [3:0]  old_pending;
  logic [3:0]  oldest;
  logic [3:0]  first_close;
  logic [15:0] pending_window;
  logic [15:0] first_close_window;
  logic [15:0] target_window;
  logic [3:0]  has_target;
  logic [3:0]  waiting_takeback;

  assign old_pending = held & ~started & ~close_valid;

  always_comb begin
    for (int c = 0; c < CHIPS; c++) begin
      oldest[c] = old_pending[c];
      for (int j = 0; j < CHIPS; j++) begin
        if (j != c && old_pending[j] && older[j][c])
          oldest[c] = 1'b0;
      end
    end
  end

  assign first_close = accepted & ~{accepted[2:0] | {accepted[1:0], 1'b0} | {accepted[0], 2'b0}, 1'b0};

  always_comb begin
    pending_window     = '0;
    first_close_window = '0;
    for (int c = 0; c < CHIPS; c++) begin
      pending_window     = pending_window | (held_window[c] & {16{oldest[c]}});
      first_close_window = first_close_window | (closed_window[c] & {16{first_close[c]}});
    end
  end

  always_comb begin
    if (collect_active)
      target_window = collect_window;
    else if (|old_pending)
      target_window = pending_window;
    else
      target_window = first_close_window;
  end

  // Membership is found from equalities between close windows and
  // registers, not from the selected target, to keep the close to start
  // path short. A window taken from the pending banks starts at the
  // earliest in the cycle after it becomes the collect window.
  logic [3:0] close_is_collect;
  logic [3:0] held_is_collect;
  logic [3:0] same_close [CHIPS];

  always_comb begin
    for (int c = 0; c < CHIPS; c++) begin
      close_is_collect[c] = (closed_window[c] == collect_window);
      held_is_collect[c]  = (held_window[c] == collect_window);
      same_close[c][c]    = 1'b1;
      for (int j = 0; j < CHIPS; j++) begin
        if (j < c) begin
          same_close[c][j] = (closed_window[c] == closed_window[j]);
          same_close[j][c] = same_close[c][j];
        end
      end
    end
  end

  always_comb begin
    for (int c = 0; c < CHIPS; c++) begin
      if (collect_active)
        has_target[c] = (accepted[c] & close_is_collect[c]) | (old_pending[c] & held_is_collect[c]);
      else if (|old_pending)
        has_target[c] = 1'b0;
      else
        has_target[c] = accepted[c] & (|(first_close & same_close[c]));
    end
  end

  // ----------------------------------------------------------------
  // Wait set, timeout and start
  // ----------------------------------------------------------------

  logic       expired;
  logic [3:0] timeout_hit;
  logic       ready;
  logic       last_beat;
  logic       first_beat;
  logic       address_advance;
  logic       cancel;
  logic       window_end;
  logic       free;
  logic       start;
  logic       transfer;

  // A take-back of a waiting bank of the collect window drops that window
  // (5.7) and releases its other banks at the same edge, so it holds the
  // start.
  logic target_dropped;

  assign target_dropped = collect_active & (|(waiting_takeback & held_is_collect));
  assign wait_set    = chip_live & ~timed_out;
  assign expired     = collect_active & (collect_timer == CHIP_TIMEOUT);
  assign ready       = (|has_target) & ~target_dropped
                     & (((wait_set & ~has_target) == '0) | expired);
  assign timeout_hit = {4{start}} & wait_set & ~has_target;

  // A vector of which nothing was read when its window lost a bank is
  // not started, so a cut window always ends on a whole vector.
  assign last_beat       = (address_beat == 4'd15);
  assign first_beat      = (address_beat == 4'd0);
  assign address_advance = address_valid & ~stall;
  assign cancel          = first_beat & stop_now;
  assign window_end      = (last_beat & ((address_bin == 5'd31) | stop_now)) | cancel;
  assign free            = ~address_valid | (address_advance & window_end);
  assign start           = ready & free;
  assign transfer        = address_advance & ~cancel;

  // ----------------------------------------------------------------
  // Collect window and timer
  // ----------------------------------------------------------------

  logic collect_clk;

  clock_gate collect_gate (
    .clk         (clk),
    .enable      (~collect_active & ~start & ((|old_pending) | (|accepted))),
    .test_enable (test_enable),
    .gated_clk   (collect_clk)
  );

  always_ff @(posedge collect_clk) begin
    collect_window <= target_window;
  end

  // The timer counts from 1 in the cycle after the first close, so it
  // reaches CHIP_TIMEOUT exactly CHIP_TIMEOUT cycles after it, and stops.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      collect_active <= 1'b0;
      collect_timer  <= '0;
    end else if (start || (collect_active && !(|has_target))) begin
      collect_active <= 1'b0;
    end else if (!collect_active) begin
      collect_active <= (|old_pending) | (|accepted);
      collect_timer  <= 7'd1;
    end else if (collect_timer != CHIP_TIMEOUT) begin
      collect_timer  <= collect_timer + 7'd1;
    end
  end

  // ----------------------------------------------------------------
  // Last two started windows
  // ----------------------------------------------------------------

  logic last_window_clk;

  clock_gate last_window_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (test_enable),
    .gated_clk   (last_window_clk)
  );

  always_ff @(posedge last_window_clk) begin
    last_window  <= target_window;
    prior_window <= last_window;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_valid  <= 1'b0;
      prior_valid <= 1'b0;
    end else if (start) begin
      last_valid  <= 1'b1;
      prior_valid <= last_valid;
    end
  end

  // ----------------------------------------------------------------
  // Banks held by the reader
  // ----------------------------------------------------------------

  logic [3:0] done_set;
  logic [3:0] release_bank;
  logic [3:0] drop_bank;

  // A take-back of a window that has not started drops the whole window. The
  // other chips' banks of that window are released at once, so that a later
  // close of those chips finds its other bank free and OVERRUN counts once.
  assign waiting_takeback = takeback & ~members & ~started;

  always_comb begin
    for (int c = 0; c < CHIPS; c++) begin
      drop_bank[c] = 1'b0;
      for (int j = 0; j < CHIPS; j++)
        if (j != c && waiting_takeback[j] && held[c] && !started[c] && !close_valid[c]
            && held_window[c] == held_window[j])
          drop_bank[c] = 1'b1;
    end
  end

  logic [7:0] data_bank;
  logic       data_valid;

  always_comb begin
    for (int c = 0; c < CHIPS; c++) begin
      done_set[c]     = address_advance & members_now[c] & started[c]
                      & (window_end
                       | ((c < 2) && address_beat == 4'd7 && (address_bin == 5'd31 || stop_now)));
      release_bank[c] = done[c] & ~(data_valid & stall & (|data_bank[2*c +: 2]));
    end
  end

  for (genvar c = 0; c < CHIPS; c++) begin : chips
    logic chip_clk;

    clock_gate map_gate (
      .clk         (clk),
      .enable      (close_valid[c]),
      .test_enable (test_enable),
      .gated_clk   (chip_clk)
    );

    logic [15:0] window_value;
    logic [31:0] complete_map;
    logic [31:0] dropped_map;

    always_ff @(posedge chip_clk) begin
      window_value <= closed_window[c];
      complete_map <= closed_complete[c];
      dropped_map  <= closed_dropped[c];
    end

    assign held_window[c]   = window_value;
    assign held_complete[c] = complete_map;
    assign held_dropped[c]  = dropped_map;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        held[c]      <= 1'b0;
        held_side[c] <= 1'b0;
        started[c]   <= 1'b0;
        done[c]      <= 1'b0;
        timed_out[c] <= 1'b0;
      end else if (close_valid[c]) begin
        held[c]      <= ~late[c];
        held_side[c] <= close_side[c];
        started[c]   <= start & has_target[c];
        done[c]      <= 1'b0;
        timed_out[c] <= 1'b0;
      end else begin
        if (release_bank[c] || drop_bank[c]) begin
          held[c]    <= 1'b0;
          started[c] <= 1'b0;
          done[c]    <= 1'b0;
        end else begin
          started[c] <= started[c] | (start & has_target[c]);
          done[c]    <= done[c] | done_set[c];
        end
        timed_out[c] <= timed_out[c] | timeout_hit[c];
      end
    end

    // Close order of pending banks, ties broken by chip number
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        older[c] <= '0;
      end else begin
        for (int j = 0; j < CHIPS; j++) begin
          if (accepted[c])
            older[c][j] <= accepted[j] & (c < j);
          else if (accepted[j])
            older[c][j] <= old_pending[c];
        end
      end
    end
  end

  // ----------------------------------------------------------------
  // Read sequence (address stage)
  // ----------------------------------------------------------------

  logic address_clk;

  clock_gate address_gate (
    .clk         (clk),
    .enable      (address_advance | start),
    .test_enable (test_enable),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk or negedge rst_n) begin
    if (!rst_n) begin
      address_beat <= '0;
      address_bin  <= '0;
    end else if (address_advance && !window_end) begin
      address_beat <= address_beat + 4'd1;
      if (last_beat)
        address_bin <= address_bin + 5'd1;
    end else begin
      address_beat <= '0;
      address_bin  <= '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address_valid <= 1'b0;
      members       <= '0;
      lost          <= '0;
      stop          <= 1'b0;
    end else if (start) begin
      address_valid <= 1'b1;
      members       <= has_target;
      lost          <= '0;
      stop          <= 1'b0;
    end else if (address_advance && window_end) begin
      address_valid <= 1'b0;
      members       <= '0;
      lost          <= '0;
      stop          <= 1'b0;
    end else begin
      members       <= members_now;
      lost          <= lost_now;
      stop          <= stop | (|(cut_takeback & members));
    end
  end

  // Beat b reads word {b mod 8, bin} of chips 2(b div 8) and 2(b div 8)+1.
  always_comb begin
    for (int m = 0; m < 8; m++)
      bank_read[m] = address_valid & ~stall
                   & (address_beat[3] == m[2])
                   & members[m / 2]
                   & (held_side[m / 2] == m[0]);
  end

  assign read_address = {address_beat[2:0], address_bin};

  // ----------------------------------------------------------------
  // Lane modes
  // ----------------------------------------------------------------

  logic [15:0] lane_mode;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      logic [1:0] chip;
      logic [4:0] channel;
      chip    = {address_beat[3], 1'(s / 4)};
      channel = {address_beat[2:0], 2'(s % 4)};
      if (lost_now[chip])
        lane_mode[2*s +: 2] = MODE_LOST;
      else if (!members_now[chip])
        lane_mode[2*s +: 2] = MODE_ABSENT;
      else if (held_dropped[chip][channel])
        lane_mode[2*s +: 2] = MODE_LOST;
      else if (held_complete[chip][channel])
        lane_mode[2*s +: 2] = MODE_WORD;
      else
        lane_mode[2*s +: 2] = MODE_ABSENT;
    end
  end

  // ----------------------------------------------------------------
  // Data stage (SRAM output)
  // ----------------------------------------------------------------

  logic        data_clk;
  logic [4:0]  data_bin;
  logic [3:0]  data_beat;
  logic [15:0] data_window;
  logic [15:0] data_mode;

  clock_gate data_gate (
    .clk         (clk),
    .enable      (transfer),
    .test_enable (test_enable),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_bin    <= address_bin;
    data_beat   <= address_beat;
    data_window <= last_window;
    data_mode   <= lane_mode;
    data_bank   <= bank_read;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      data_valid <= 1'b0;
    else if (!stall)
      data_valid <= transfer;
  end

  // Every bank sees the capture strobe, and only the banks read in the
  // data stage are selected. The others load zero, or hold it.
  assign bank_capture = data_valid & ~stall;
  assign bank_select  = data_bank;

  // ----------------------------------------------------------------
  // Capture stage
  // ----------------------------------------------------------------

  logic        capture_clk;
  logic        capture_valid;
  logic [4:0]  capture_bin;
  logic [3:0]  capture_beat;
  logic [15:0] capture_window;
  logic [15:0] capture_mode;

  clock_gate capture_gate (
    .clk         (clk),
    .enable      (data_valid & ~stall),
    .test_enable (test_enable),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_bin     <= data_bin;
    capture_beat    <= data_beat;
    capture_window  <= data_window;
    capture_mode    <= data_mode;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      capture_valid <= 1'b0;
    else if (!stall)
      capture_valid <= data_valid;
  end

  // ----------------------------------------------------------------
  // Bank select and status merge
  // ----------------------------------------------------------------

  logic [47:0] bank_word [8];
  logic [47:0] low_word;
  logic [47:0] high_word;
  logic [79:0] merged_data;
  logic [15:0] merged_status;

  for (genvar m = 0; m < 8; m++) begin : bank_words
    assign bank_word[m] = bank_data[48*m +: 48];
  end

  // Beat b reads chips 2(b div 8) and 2(b div 8)+1, one side of each.
  // The banks that were not read hold zero, so the low word, from chips
  // 0 and 2, and the high word, from chips 1 and 3, are ORs of their
  // four banks. No select signal crosses the read bus.
  assign low_word  = bank_word[0] | bank_word[1] | bank_word[4] | bank_word[5];
  assign high_word = bank_word[2] | bank_word[3] | bank_word[6] | bank_word[7];

  // Samples read as zero unless their status is valid or corrected.
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      logic [11:0] lane;
      logic [1:0]  status;
      lane   = (s < 4) ? low_word[12*(s % 4) +: 12] : high_word[12*(s % 4) +: 12];
      status = (capture_mode[2*s +: 2] == MODE_WORD) ? lane[11:10] : capture_mode[2*s +: 2];
      merged_status[2*s +: 2]  = status;
      merged_data[10*s +: 10]  = status[1] ? 10'd0 : lane[9:0];
    end
  end

  // ----------------------------------------------------------------
  // Select stage
  // ----------------------------------------------------------------

  logic        select_clk;
  logic        select_valid;
  logic [79:0] select_data;
  logic [15:0] select_status;
  logic        select_first;
  logic        select_last;
  logic [4:0]  select_bin;
  logic [15:0] select_window;

  clock_gate select_gate (
    .clk         (clk),
    .enable      (capture_valid & ~stall),
    .test_enable (test_enable),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    select_data   <= merged_data;
    select_status <= merged_status;
    select_first  <= (capture_beat == 4'd0);
    select_last   <= (capture_beat == 4'd15);
    select_bin    <= capture_bin;
    select_window <= capture_window;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      select_valid <= 1'b0;
    else if (!stall)
      select_valid <= capture_valid;
  end

  // ----------------------------------------------------------------
  // Output register and skid buffer
  // ----------------------------------------------------------------

  // out_ready reaches only these three registers. The pipeline above
  // stops on the registered full state of the skid buffer.
  localparam int BEAT_BITS = 119;

  logic [BEAT_BITS-1:0] select_beat;
  logic [BEAT_BITS-1:0] output_beat;
  logic [BEAT_BITS-1:0] skid0_beat;
  logic [BEAT_BITS-1:0] skid1_beat;
  logic [1:0]           skid_count;
  logic                 push;
  logic                 output_free;
  logic                 output_load;
  logic                 skid0_load;
  logic                 skid1_load;
  logic                 output_clk;
  logic                 skid0_clk;
  logic                 skid1_clk;

  assign select_beat = {select_window, select_bin, select_last, select_first,
                        select_status, select_data};
  assign stall       = skid_count[1];
  assign push        = select_valid & ~stall;
  assign output_free = ~out_valid | out_ready;
  assign output_load = output_free & ((skid_count != 2'd0) | push);
  assign skid0_load  = output_free ? (skid_count != 2'd0) : (push & (skid_count == 2'd0));
  assign skid1_load  = ~output_free & push & (skid_count == 2'd1);

  clock_gate output_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (test_enable),
    .gated_clk   (output_clk)
  );

  clock_gate skid0_gate (
    .clk         (clk),
    .enable      (skid0_load),
    .test_enable (test_enable),
    .gated_clk   (skid0_clk)
  );

  clock_gate skid1_gate (
    .clk         (clk),
    .enable      (skid1_load),
    .test_enable (test_enable),
    .gated_clk   (skid1_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n)
      output_beat <= '0;
    else
      output_beat <= (skid_count != 2'd0) ? skid0_beat : select_beat;
  end

  always_ff @(posedge skid0_clk) begin
    skid0_beat <= skid_count[1] ? skid1_beat : select_beat;
  end

  always_ff @(posedge skid1_clk) begin
    skid1_beat <= select_beat;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      skid_count <= '0;
    end else begin
      if (output_free)
        out_valid <= (skid_count != 2'd0) | push;
      if (output_free && skid_count != 2'd0)
        skid_count <= skid_count - 2'd1 + {1'b0, push};
      else if (!output_free && push)
        skid_count <= skid_count + 2'd1;
    end
  end

  assign {out_window, out_bin, out_last, out_first, out_status, out_data} = output_beat;

  // ----------------------------------------------------------------
  // Counters
  // ----------------------------------------------------------------

  // Several banks can be late in one cycle, and one cycle can cut the
  // window being read and drop waiting windows, so late closes and
  // overrun windows wait in small backlogs and are counted one a cycle.
  // Events are registered to keep the counter carry chains off the close
  // path.
  logic       overrun_event;
  logic       late_event;
  logic [3:0] drop_first;
  logic       cut_first;
  logic [2:0] overrun_backlog;
  logic [2:0] overrun_total;
  logic [2:0] late_backlog;
  logic [2:0] late_total;
  logic [3:0] timeout_pulse;
  logic       overrun_pulse;
  logic       late_pulse;
  logic       counter_clk;

  // A drop counts once for each waiting window: a take-back counts unless
  // a lower chip takes back a bank of the same window in that cycle.
  always_comb begin
    for (int c = 0; c < CHIPS; c++) begin
      drop_first[c] = cut_takeback[c] & ~members[c];
      for (int j = 0; j < c; j++)
        if (cut_takeback[j] && !members[j] && held_window[j] == held_window[c])
          drop_first[c] = 1'b0;
    end
  end

  assign cut_first     = (|(cut_takeback & members)) & ~stop;
  assign overrun_total = overrun_backlog + 3'(cut_first) + 3'(drop_first[0]) + 3'(drop_first[1])
                       + 3'(drop_first[2]) + 3'(drop_first[3]);
  assign overrun_event = (overrun_total != 3'd0);
  assign late_total    = late_backlog + 3'(late[0]) + 3'(late[1]) + 3'(late[2]) + 3'(late[3]);
  assign late_event    = (late_total != 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun_backlog <= '0;
      late_backlog    <= '0;
      timeout_pulse   <= '0;
      overrun_pulse   <= 1'b0;
      late_pulse      <= 1'b0;
    end else begin
      overrun_backlog <= clear_block_counters ? 3'd0 : overrun_total - 3'(overrun_event);
      late_backlog    <= clear_block_counters ? 3'd0 : late_total - 3'(late_event);
      timeout_pulse   <= timeout_hit;
      overrun_pulse   <= overrun_event;
      late_pulse      <= late_event;
    end
  end

  clock_gate counter_gate (
    .clk         (clk),
    .enable      ((|timeout_pulse) | overrun_pulse | late_pulse
                | clear_chip_counters | clear_block_counters),
    .test_enable (test_enable),
    .gated_clk   (counter_clk)
  );

  for (genvar c = 0; c < CHIPS; c++) begin : timeout_counters
    event_counter timeout_counter (
      .clk       (counter_clk),
      .rst_n     (rst_n),
      .increment (timeout_pulse[c]),
      .clear     (clear_chip_counters),
      .count     (timeout_count[16*c +: 16])
    );
  end

  event_counter overrun_counter (
    .clk       (counter_clk),
    .rst_n     (rst_n),
    .increment (overrun_pulse),
    .clear     (clear_block_counters),
    .count     (overrun_count)
  );

  event_counter late_counter (
    .clk       (counter_clk),
    .rst_n     (rst_n),
    .increment (late_pulse),
    .clear     (clear_block_counters),
    .count     (late_count)
  );

endmodule

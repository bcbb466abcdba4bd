// ------------------------------------------------------------------
// header_decoder.sv : SEC-DED decode and window checks of a chip
// ------------------------------------------------------------------

module header_decoder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        clear_counters,
  input  logic        chip_live,
  input  logic [3:0]  popped_valid,
  input  logic [7:0]  popped_type,
  input  logic [39:0] popped_word,
  input  logic        popped_last_header,
  output logic        decode_done,
  output logic [3:0]  lane_accept,
  output logic [3:0]  lane_corrected,
  output logic [23:0] lane_length,
  output logic        release_valid,
  output logic [2:0]  release_group,
  output logic        release_advance,
  output logic        release_adopt,
  output logic [3:0]  release_dropped,
  output logic [15:0] current_window,
  output logic        window_set,
  output logic [15:0] corr_count,
  output logic [15:0] drop_count
);

  localparam logic [5:0] MARKER = 6'b110001;

  // Code position of data bit i: the i-th integer from 3 up that is not
  // a power of two.
  function automatic logic [257:0] position_table();
    logic [257:0] table_bits;
    int           found;
    found      = 0;
    table_bits = '0;
    for (int n = 3; n < 50; n++) begin
      if ((n & (n - 1)) != 0) begin
        table_bits[6*found +: 6] = 6'(n);
        found = found + 1;
      end
    end
    return table_bits;
  endfunction

  localparam logic [257:0] POSITION = position_table();

  // ----------------------------------------------------------------
  // Header words 0 to 3 of each lane
  // ----------------------------------------------------------------

  // Word 4 stays in the popped word register, since samples are not
  // popped until the decode is done.
  logic [39:0] header_words [4];

  for (genvar l = 0; l < 4; l++) begin : lanes
    logic        shift;
    logic        shift_clk;
    logic [39:0] value;

    assign shift = popped_valid[l] & (popped_type[2*l +: 2] != 2'd2) & ~popped_last_header;

    clock_gate shift_gate (
      .clk         (clk),
      .enable      (shift),
      .test_enable (test_enable),
      .gated_clk   (shift_clk)
    );

    always_ff @(posedge shift_clk) begin
      value <= {value[29:0], popped_word[10*l +: 10]};
    end

    assign header_words[l] = value;
  end

  // ----------------------------------------------------------------
  // Lane sequence
  // ----------------------------------------------------------------

  logic       sequence_running;
  logic [1:0] sequence_lane;
  logic [3:0] complete;
  logic [3:0] complete_now;
  logic       stage0_valid;
  logic [1:0] stage0_lane;

  assign complete_now = popped_last_header ? popped_valid : complete;
  assign stage0_valid = (popped_last_header | sequence_running) & chip_live;
  assign stage0_lane  = popped_last_header ? 2'd0 : sequence_lane;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sequence_running <= 1'b0;
      sequence_lane    <= '0;
      complete         <= '0;
    end else begin
      sequence_running <= stage0_valid & (stage0_lane != 2'd3);
      sequence_lane    <= stage0_lane + 2'd1;
      complete         <= complete_now;
    end
  end

  // ----------------------------------------------------------------
  // Stage 1: syndrome and parity
  // ----------------------------------------------------------------

  logic [49:0] code_word;
  logic [5:0]  syndrome;
  logic        parity;

  logic        s1_valid;
  logic [1:0]  s1_lane;
  logic        s1_present;
  logic [5:0]  s1_syndrome;
  logic        s1_parity;
  logic [32:0] s1_fields;
  logic        s1_clk;

  assign code_word = {header_words[stage0_lane], popped_word[10*stage0_lane +: 10]};
  assign parity    = ^code_word;

  always_comb begin
    for (int j = 0; j < 6; j++) begin
      syndrome[j] = code_word[j];
      for (int i = 0; i < 43; i++) begin
        if (POSITION[6*i + j])
          syndrome[j] = syndrome[j] ^ code_word[i + 7];
      end
    end
  end

  clock_gate s1_gate (
    .clk         (clk),
    .enable      (stage0_valid),
    .test_enable (test_enable),
    .gated_clk   (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_lane     <= stage0_lane;
    s1_present  <= complete_now[stage0_lane];
    s1_syndrome <= syndrome;
    s1_parity   <= parity;
    s1_fields   <= code_word[49:17];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      s1_valid <= 1'b0;
    else
      s1_valid <= stage0_valid;
  end

  // ----------------------------------------------------------------
  // Stage 2: correction and field checks
  // ----------------------------------------------------------------

  logic [32:0] corrected_fields;
  logic        uncorrectable;
  logic        fields_ok;

  logic        s2_valid;
  logic [1:0]  s2_lane;
  logic        s2_present;
  logic        s2_header_ok;
  logic        s2_corrected;
  logic [2:0]  s2_group;
  logic [15:0] s2_window;
  logic [5:0]  s2_length;
  logic        s2_clk;

  // Data bits d[42:10] hold the fields. A single error in the reserved
  // bits or in a check bit leaves them as received.
  always_comb begin
    corrected_fields = s1_fields;
    for (int i = 10; i < 43; i++) begin
      if (s1_parity && s1_syndrome == POSITION[6*i +: 6])
        corrected_fields[i - 10] = ~s1_fields[i - 10];
    end
  end

  assign uncorrectable = s1_parity ? (s1_syndrome > 6'd49) : (s1_syndrome != '0);
  assign fields_ok     = (corrected_fields[32:27] == MARKER) &&
                         (corrected_fields[23:22] == s1_lane) &&
                         (corrected_fields[5:0] <= 6'd32);

  clock_gate s2_gate (
    .clk         (clk),
    .enable      (s1_valid),
    .test_enable (test_enable),
    .gated_clk   (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_lane      <= s1_lane;
    s2_present   <= s1_present;
    s2_header_ok <= ~uncorrectable & fields_ok;
    s2_corrected <= s1_parity;
    s2_group     <= corrected_fields[26:24];
    s2_window    <= corrected_fields[21:6];
    s2_length    <= corrected_fields[5:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid    <= 1'b0;
      decode_done <= 1'b0;
    end else begin
      s2_valid    <= s1_valid & chip_live;
      decode_done <= s1_valid & chip_live & (s1_lane == 2'd3);
    end
  end

  // ----------------------------------------------------------------
  // Stage 3: window and group checks, one lane a cycle
  // ----------------------------------------------------------------

  logic [15:0] next_window;
  logic [15:0] candidate_window;
  logic        candidate_valid;
  logic [2:0]  last_group;
  logic        reference_set;
  logic        reference_accept;
  logic [2:0]  reference_group;
  logic        advance;
  logic        adopt;

  logic        first_lane;
  logic        reference_set_now;
  logic        accept;
  logic        drop;
  logic        is_reference;
  logic        take_window;
  logic        take_candidate;
  logic        reference_set_next;
  logic        reference_accept_next;
  logic [2:0]  reference_group_next;
  logic        advance_next;
  logic        adopt_next;
  logic [2:0]  group_final;
  logic        mark_dropped;

  assign first_lane        = (s2_lane == 2'd0);
  assign reference_set_now = reference_set & ~first_lane;
  assign is_reference      = s2_valid & s2_present & s2_header_ok & ~reference_set_now;

  always_comb begin
    accept         = 1'b0;
    take_window    = 1'b0;
    take_candidate = 1'b0;
    advance_next   = advance & ~first_lane;
    adopt_next     = adopt & ~first_lane;

    if (is_reference) begin
      if (!window_set || s2_window == current_window) begin
        accept      = 1'b1;
        take_window = ~window_set;
      end else if (s2_window == next_window) begin
        accept       = 1'b1;
        take_window  = 1'b1;
        advance_next = 1'b1;
      end else if (candidate_valid && s2_window == candidate_window) begin
        accept      = 1'b1;
        take_window = 1'b1;
        adopt_next  = 1'b1;
      end else begin
        take_candidate = 1'b1;
      end
    end else if (s2_valid && s2_present && s2_header_ok) begin
      accept = reference_accept & (s2_group == reference_group) & (s2_window == current_window);
    end

    drop = s2_valid & s2_present & ~accept;
  end

  assign reference_set_next    = reference_set_now | is_reference;
  assign reference_accept_next = is_reference ? accept : reference_accept & ~first_lane;
  assign reference_group_next  = is_reference ? s2_group : reference_group;
  assign group_final           = reference_set_next ? reference_group_next : last_group + 3'd1;

  // Drops are marked in the dropped map only when the release belongs
  // to the current window. A release with no valid header belongs to it
  // only while the window has not had its group 7; after that it is the
  // first group of a next window that no header has named yet.
  logic window_done;

  assign mark_dropped = reference_set_next ? reference_accept_next : window_set & ~window_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reference_set    <= 1'b0;
      reference_accept <= 1'b0;
      reference_group  <= '0;
      advance          <= 1'b0;
      adopt            <= 1'b0;
    end else if (s2_valid) begin
      reference_set    <= reference_set_next;
      reference_accept <= reference_accept_next;
      reference_group  <= reference_group_next;
      advance          <= advance_next;
      adopt            <= adopt_next;
    end
  end

  // ----------------------------------------------------------------
  // Window state
  // ----------------------------------------------------------------

  logic window_clk;
  logic candidate_clk;

  clock_gate window_gate (
    .clk         (clk),
    .enable      (take_window),
    .test_enable (test_enable),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      current_window <= '0;
      next_window    <= '0;
    end else begin
      current_window <= s2_window;
      next_window    <= s2_window + 16'd1;
    end
  end

  clock_gate candidate_gate (
    .clk         (clk),
    .enable      (take_candidate),
    .test_enable (test_enable),
    .gated_clk   (candidate_clk)
  );

  always_ff @(posedge candidate_clk) begin
    candidate_window <= s2_window;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_set      <= 1'b0;
      window_done     <= 1'b0;
      candidate_valid <= 1'b0;
      last_group      <= 3'd7;
    end else if (!chip_live) begin
      window_set      <= 1'b0;
      window_done     <= 1'b0;
      candidate_valid <= 1'b0;
      last_group      <= 3'd7;
    end else begin
      if (take_window)
        window_set <= 1'b1;
      if (take_candidate)
        candidate_valid <= 1'b1;
      else if (is_reference && accept)
        candidate_valid <= 1'b0;
      if (s2_valid && s2_lane == 2'd3)
        last_group <= group_final;
      // A release of the current window sets or clears the group-7 mark.
      if (s2_valid && s2_lane == 2'd3 && mark_dropped)
        window_done <= (group_final == 3'd7);
    end
  end

  // ----------------------------------------------------------------
  // Lane results
  // ----------------------------------------------------------------

  logic [2:0] earlier_dropped;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_accept     <= '0;
      lane_corrected  <= '0;
      earlier_dropped <= '0;
      lane_length     <= '0;
    end else if (s2_valid) begin
      for (int l = 0; l < 4; l++) begin
        if (s2_lane == 2'(l)) begin
          lane_accept[l]        <= accept;
          lane_corrected[l]     <= s2_corrected;
          lane_length[6*l +: 6] <= s2_length;
        end
      end
      for (int l = 0; l < 3; l++)
        if (s2_lane == 2'(l))
          earlier_dropped[l] <= drop;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_valid   <= 1'b0;
      release_group   <= '0;
      release_advance <= 1'b0;
      release_adopt   <= 1'b0;
      release_dropped <= '0;
    end else begin
      release_valid <= s2_valid & (s2_lane == 2'd3) & chip_live;
      if (s2_valid && s2_lane == 2'd3) begin
        release_group   <= group_final;
        release_advance <= advance_next;
        release_adopt   <= adopt_next;
        release_dropped <= {drop, earlier_dropped} & {4{mark_dropped}};
      end
    end
  end

  // ----------------------------------------------------------------
  // Counters
  // ----------------------------------------------------------------

  logic corr_event;
  logic drop_event;
  logic counter_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_event <= 1'b0;
      drop_event <= 1'b0;
    end else begin
      corr_event <= accept & s2_corrected;
      drop_event <= drop;
    end
  end

  clock_gate counter_gate (
    .clk         (clk),
    .enable      (corr_event | drop_event | clear_counters),
    .test_enable (test_enable),
    .gated_clk   (counter_clk)
  );

  event_counter corr_counter (
    .clk       (counter_clk),
    .rst_n     (rst_n),
    .increment (corr_event),
    .clear     (clear_counters),
    .count     (corr_count)
  );

  event_counter drop_counter (
    .clk       (counter_clk),
    .rst_n     (rst_n),
    .increment (drop_event),
    .clear     (clear_counters),
    .count     (drop_count)
  );

endmodule

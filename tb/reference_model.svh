// ============================================================================
// reference_model.svh    Transaction-level model of links, chips and reader
// ============================================================================

// ----------------------------------------------------------------------------
// Configuration
// ----------------------------------------------------------------------------

logic [15:0] cfg_link_en;
logic [3:0]  cfg_chip_en;
logic [9:0]  cfg_sync;

longint      config_cycle [$];
logic [11:0] config_address [$];
logic [31:0] config_data [$];

bit          model_hold;

// ----------------------------------------------------------------------------
// Counters as ranges
// ----------------------------------------------------------------------------

// Events near a clear or a reset edge may land on either side, so each
// counter is held as a range.
int unsigned count_min [COUNTERS];
int unsigned count_max [COUNTERS];
longint      event_cycle [COUNTERS][8];
int          event_next [COUNTERS];
longint      clear_until [3];

function automatic void count_event(int index, longint now, bit certain);
  event_cycle[index][event_next[index]] = now;
  event_next[index] = (event_next[index] + 1) % 8;
  if (count_max[index] < 16'hffff) count_max[index]++;
  if (certain && now > clear_until[counter_group(index)] && count_min[index] < 16'hffff)
    count_min[index]++;
endfunction

function automatic void clear_counters(logic [2:0] groups, longint now);
  /*verilator unroll_disable*/
  for (int index = 0; index < COUNTERS; index++) begin
    int recent;
    if (!groups[counter_group(index)]) continue;
    recent = 0;
    /*verilator unroll_disable*/
    for (int slot = 0; slot < 8; slot++)
      if (event_cycle[index][slot] >= now - 12) recent++;
    count_min[index] = 0;
    if (recent < int'(count_max[index])) count_max[index] = recent;
  end
  /*verilator unroll_disable*/
  for (int group = 0; group < 3; group++)
    if (groups[group]) clear_until[group] = now + 10;
endfunction

// ----------------------------------------------------------------------------
// Link and lane state
// ----------------------------------------------------------------------------

localparam int LANE_IDLE    = 0;
localparam int LANE_WAITING = 1;
localparam int LANE_MEMBER  = 2;

bit          rx_locked      [LINKS];
int          rx_good        [LINKS];
int          rx_bad         [LINKS];
int          rx_index       [LINKS];
logic [49:0] rx_header      [LINKS];
logic [9:0]  rx_sample      [LINKS][32];
int          rx_tag_group   [LINKS];

int          lane_state     [LINKS];
bit          lane_header    [LINKS];
bit          lane_cut       [LINKS];
bit          lane_accepted  [LINKS];
bit          lane_corrected [LINKS];
int          lane_channel   [LINKS];
int          lane_length    [LINKS];

// Set by a run for a lane that it disables after the header decode and
// before the first sample pop, so that the cut packet writes nothing
bit          cut_unwritten  [LINKS];

// ----------------------------------------------------------------------------
// Chip state
// ----------------------------------------------------------------------------

bit          group_formed   [CHIPS];
bit          group_decoded  [CHIPS];
bit [3:0]    group_members  [CHIPS];
bit [3:0]    group_ended    [CHIPS];
longint      group_end_cycle [CHIPS][4];
bit          group_seven    [CHIPS];
longint      chip_frame_end [CHIPS];

bit          win_set        [CHIPS];
logic [15:0] win_current    [CHIPS];
bit          win_closed     [CHIPS];
bit          unexpected_seen [CHIPS];
logic [15:0] unexpected_window [CHIPS];

bit          bank_complete  [CHIPS][32];
bit          bank_corrected [CHIPS][32];
bit          bank_dropped   [CHIPS][32];
int          bank_length    [CHIPS][32];
logic [9:0]  bank_data      [CHIPS][32][32];
bit          bank_used      [CHIPS];    // written or marked in the current window

// ----------------------------------------------------------------------------
// Reader state and expected windows
// ----------------------------------------------------------------------------

localparam int RING = 8;

// Loop bounds held in variables keep Verilator from unrolling the copies.
int          bank_words;
int          content_words;

bit          timed_out      [CHIPS];
bit          pend_valid;
logic [15:0] pend_window;
longint      pend_first_close;
bit [3:0]    pend_closed;
bit          pend_regular;
longint      pend_frame_end;
logic [11:0] pend_content   [CHIPS * 1024];
logic [15:0] decided_window [$];

logic [15:0] exp_window     [RING];
logic [11:0] exp_content    [RING * 4096];
bit          exp_bound      [RING];
longint      exp_frame_end  [RING];
bit          exp_overrun    [RING];
int          exp_cut_beat   [RING];
int          exp_chip_cut   [RING][CHIPS];
int          exp_length     [RING];
int          ring_head;
int          ring_count;

// Take-backs planned by a run: the window of the bank, the beat in the
// reader's address register when the close is seen, and the chips that
// close. A window may have several, one for each cycle with take-backs.
// After the final vector of a window the beat is the one that would follow
// it, and WINDOW_BEATS after a whole window.
logic [15:0] overrun_window [$];
int          overrun_beat   [$];
logic [3:0]  overrun_chips  [$];

// Whether the model counted OVERRUN for a window, by window number
bit          overrun_counted [logic [15:0]];

// ----------------------------------------------------------------------------
// Reset
// ----------------------------------------------------------------------------

function automatic void model_reset();
  bank_words    = 1024;
  content_words = CHIPS * 1024;
  cfg_link_en = 16'hffff;
  cfg_chip_en = 4'hf;
  cfg_sync    = SYNC_DEFAULT;
  config_cycle.delete();
  config_address.delete();
  config_data.delete();

  /*verilator unroll_disable*/
  for (int index = 0; index < COUNTERS; index++) begin
    count_min[index]  = 0;
    count_max[index]  = 0;
    event_next[index] = 0;
    /*verilator unroll_disable*/
    for (int slot = 0; slot < 8; slot++) event_cycle[index][slot] = -100;
  end
  /*verilator unroll_disable*/
  for (int group = 0; group < 3; group++) clear_until[group] = -100;

  /*verilator unroll_disable*/
  for (int link = 0; link < LINKS; link++) begin
    rx_locked[link]  = 0;
    rx_good[link]    = 0;
    rx_bad[link]     = 0;
    rx_index[link]      = -1;
    lane_state[link]    = LANE_IDLE;
    cut_unwritten[link] = 0;
  end

  /*verilator unroll_disable*/
  for (int chip = 0; chip < CHIPS; chip++) begin
    group_formed[chip]    = 0;
    win_set[chip]         = 0;
    win_closed[chip]      = 0;
    unexpected_seen[chip] = 0;
    timed_out[chip]       = 0;
    bank_clear(chip);
  end

  pend_valid = 0;
  decided_window.delete();
  overrun_window.delete();
  overrun_beat.delete();
  overrun_chips.delete();
  overrun_counted.delete();
  ring_head  = 0;
  ring_count = 0;
endfunction

function automatic void bank_clear(int chip);
  bank_used[chip] = 0;
  /*verilator unroll_disable*/
  for (int channel = 0; channel < 32; channel++) begin
    bank_complete[chip][channel]  = 0;
    bank_corrected[chip][channel] = 0;
    bank_dropped[chip][channel]   = 0;
    bank_length[chip][channel]    = 0;
  end
endfunction

// ----------------------------------------------------------------------------
// Configuration writes
// ----------------------------------------------------------------------------

function automatic bit link_enabled(int link);
  return cfg_link_en[link] && cfg_chip_en[link / 4];
endfunction

function automatic void config_write(longint now, logic [11:0] address, logic [31:0] data);
  config_cycle.push_back(now);
  config_address.push_back(address);
  config_data.push_back(data);
endfunction

function automatic void config_apply(longint now);
  while (config_cycle.size() > 0 && config_cycle[0] <= now) begin
    logic [11:0] address;
    logic [31:0] data;
    logic [15:0] link_before;
    logic [3:0]  chip_before;

    address = config_address.pop_front();
    data    = config_data.pop_front();
    void'(config_cycle.pop_front());
    link_before = cfg_link_en;
    chip_before = cfg_chip_en;

    case (address)
      A_LINK_EN: cfg_link_en = data[15:0];
      A_CHIP_EN: cfg_chip_en = data[3:0];
      A_SYNC:    if (sync_allowed(data[9:0])) cfg_sync = data[9:0];
      A_CLEAR:   clear_counters(data[2:0], now);
      default:   ;
    endcase

    /*verilator unroll_disable*/
    for (int chip = 0; chip < CHIPS; chip++)
      if (chip_before[chip] && !cfg_chip_en[chip]) chip_disable(chip);
    /*verilator unroll_disable*/
    for (int link = 0; link < LINKS; link++)
      if ((link_before[link] && chip_before[link / 4]) && !link_enabled(link))
        lane_unlock(link, now, 0);
      else if (!link_enabled(link)) begin
        rx_locked[link] = 0;
        rx_good[link]   = 0;
      end
  end
endfunction

function automatic void chip_disable(int chip);
  win_set[chip]         = 0;
  win_closed[chip]      = 0;
  unexpected_seen[chip] = 0;
  timed_out[chip]       = 0;
  bank_clear(chip);
endfunction

// ----------------------------------------------------------------------------
// Link receiver
// ----------------------------------------------------------------------------

function automatic void model_word(int link, longint slot, logic [9:0] word, longint now);
  int chip;

  chip = link / 4;
  if (model_hold || !link_enabled(link)) return;

  if (!rx_locked[link]) begin
    rx_good[link] = (word == cfg_sync) ? rx_good[link] + 1 : 0;
    if (rx_good[link] == LOCK_GOOD) begin
      rx_locked[link] = 1;
      rx_bad[link]    = 0;
      rx_index[link]  = -1;
      try_form_group(chip, now);
    end
    return;
  end

  if (rx_index[link] >= 0) begin
    int index;
    index = rx_index[link];
    if (index < 5) rx_header[link][49 - 10 * index -: 10] = word;
    else           rx_sample[link][index - 5] = word;

    if (index == 4) begin
      lane_header[link] = 1;
      try_decode(chip, now);
    end
    if (lane_state[link] == LANE_WAITING && index + 1 >= DESKEW_DEPTH - 1)
      form_group(chip, now);
    if (index == PACKET_WORDS - 1) begin
      rx_index[link] = -1;
      lane_end(link, now);
    end else begin
      rx_index[link] = index + 1;
    end
    return;
  end

  case (word_kind(word, cfg_sync))
    WORD_IDLE: rx_bad[link] = 0;
    WORD_IDLE_ERROR: begin
      rx_bad[link] = 0;
      count_event(C_BITERR + link, now, 1);
    end
    WORD_HEADER: begin
      int n;
      rx_bad[link]          = 0;
      rx_header[link][49:40] = word;
      rx_index[link]        = 1;
      rx_tag_group[link]    = scheduled_group(chip, slot, n);
      lane_state[link]      = LANE_WAITING;
      lane_header[link]     = 0;
      lane_cut[link]        = 0;
      lane_accepted[link]   = 0;
      try_form_group(chip, now);
    end
    default: begin
      rx_bad[link]++;
      if (rx_bad[link] == LOSS_BAD) begin
        count_event(C_LOSS + link, now, 1);
        lane_unlock(link, now, 1);
      end
    end
  endcase
endfunction

function automatic void lane_unlock(int link, longint now, bit by_loss);
  int chip;
  bit any_locked;

  chip = link / 4;
  rx_locked[link] = 0;
  rx_good[link]   = 0;
  rx_bad[link]    = 0;
  rx_index[link]  = -1;

  if (lane_state[link] == LANE_WAITING) begin
    lane_state[link] = LANE_IDLE;
  end else if (lane_state[link] == LANE_MEMBER && !group_ended[chip][link % 4]) begin
    if (lane_accepted[link] && !cut_unwritten[link]) bank_used[chip] = 1;
    lane_cut[link] = 1;
    if (!lane_header[link]) count_event(C_MISS + chip, now, 0);
    lane_end(link, now);
  end

  any_locked = 0;
  /*verilator unroll_disable*/
  for (int lane = 0; lane < 4; lane++)
    if (rx_locked[4 * chip + lane]) any_locked = 1;
  if (!any_locked) begin
    win_set[chip]         = 0;
    win_closed[chip]      = 0;
    unexpected_seen[chip] = 0;
    bank_clear(chip);
  end

  try_form_group(chip, now);
  try_decode(chip, now);
endfunction

// ----------------------------------------------------------------------------
// Deskew
// ----------------------------------------------------------------------------

function automatic bit lane_takes_part(int link);
  return link_enabled(link) && rx_locked[link];
endfunction

function automatic void try_form_group(int chip, longint now);
  bit any_waiting;
  bit all_waiting;

  if (group_formed[chip]) return;
  any_waiting = 0;
  all_waiting = 1;
  /*verilator unroll_disable*/
  for (int lane = 0; lane < 4; lane++) begin
    int link;
    link = 4 * chip + lane;
    if (lane_state[link] == LANE_WAITING) any_waiting = 1;
    else if (lane_takes_part(link)) all_waiting = 0;
  end
  if (any_waiting && all_waiting) form_group(chip, now);
endfunction

function automatic void form_group(int chip, longint now);
  if (group_formed[chip]) return;
  group_formed[chip]  = 1;
  group_decoded[chip] = 0;
  group_seven[chip]   = 0;
  group_members[chip] = '0;
  group_ended[chip]   = '0;
  /*verilator unroll_disable*/
  for (int lane = 0; lane < 4; lane++) begin
    int link;
    link = 4 * chip + lane;
    if (lane_state[link] == LANE_WAITING) begin
      lane_state[link] = LANE_MEMBER;
      group_members[chip][lane] = 1;
    end else if (lane_takes_part(link)) begin
      count_event(C_MISS + chip, now, 1);
    end
  end
  try_decode(chip, now);
endfunction

// ----------------------------------------------------------------------------
// Header decode and window tracking
// ----------------------------------------------------------------------------

function automatic void try_decode(int chip, longint now);
  bit       first_done;
  bit       first_refused;
  bit [3:0] dropped;

  if (!group_formed[chip] || group_decoded[chip]) return;
  /*verilator unroll_disable*/
  for (int lane = 0; lane < 4; lane++) begin
    int link;
    link = 4 * chip + lane;
    if (group_members[chip][lane] && !lane_cut[link] && !lane_header[link]) return;
  end

  group_decoded[chip] = 1;
  first_done    = 0;
  first_refused = 0;
  dropped       = '0;
  /*verilator unroll_disable*/
  for (int lane = 0; lane < 4; lane++) begin
    int link;
    link = 4 * chip + lane;
    if (group_members[chip][lane] && !lane_cut[link])
      decode_lane(chip, lane, now, first_done, first_refused, dropped);
  end
  mark_dropped(chip, dropped, first_done, first_refused);
  group_check_end(chip, now);
endfunction

// Dropped headers are marked once the window of the release is known, so
// a release that closes the current window marks the next one. A release
// belongs to the current window when its first valid header is accepted.
// One with no valid header belongs to it only until the window has closed
// on group 7. After that it starts a window that no header has named yet,
// and its lanes read as no sample there.
function automatic void mark_dropped(int chip, bit [3:0] dropped, bit named, bit refused);
  if (dropped == '0) return;
  if (named ? refused : (!win_set[chip] || win_closed[chip])) return;

  /*verilator unroll_disable*/
  for (int lane = 0; lane < 4; lane++) begin
    int g;
    if (!dropped[lane]) continue;
    g = rx_tag_group[4 * chip + lane];
    if (g >= 0) bank_dropped[chip][4 * g + lane] = 1;
    bank_used[chip] = 1;
  end
endfunction

function automatic void decode_lane(int chip, int lane, longint now, inout bit first_done,
                                    inout bit first_refused, inout bit [3:0] dropped);
  header_outcome_t outcome;
  logic [42:0]     data;
  logic [4:0]      channel;
  logic [15:0]     window;
  logic [5:0]      length;
  int              link;
  bit              first_valid;

  link    = 4 * chip + lane;
  outcome = header_decode(rx_header[link], data);
  channel = data[36:32];
  window  = data[31:16];
  length  = data[15:10];

  if (outcome == HEADER_UNCORRECTABLE || data[42:37] != MARKER ||
      int'(channel) % 4 != lane || length > 32) begin
    count_event(C_DROP + chip, now, 1);
    dropped[lane] = 1;
    return;
  end

  first_valid = !first_done;
  first_done  = 1;

  // Window check. A closed window takes no more headers, which is the
  // bench's reading of "the current window" once group 7 has closed it.
  if (!win_set[chip]) begin
    win_set[chip]     = 1;
    win_current[chip] = window;
    win_closed[chip]  = 0;
  end else if (window == win_current[chip] + 16'd1) begin
    // A window with nothing written or marked in it is not closed
    if (!win_closed[chip] && bank_used[chip]) chip_close(chip, now + 8, 0);
    else if (!win_closed[chip]) bank_clear(chip);
    win_current[chip] = window;
    win_closed[chip]  = 0;
  end else if (first_valid && unexpected_seen[chip] && unexpected_window[chip] == window) begin
    // Adoption abandons the window in progress (interface section 4.3).
    bank_clear(chip);
    win_current[chip] = window;
    win_closed[chip]  = 0;
  end else if (window != win_current[chip] || win_closed[chip]) begin
    if (first_valid) begin
      unexpected_seen[chip]   = 1;
      unexpected_window[chip] = window;
      first_refused           = 1;
    end
    count_event(C_DROP + chip, now, 1);
    return;
  end

  if (first_valid) unexpected_seen[chip] = 0;
  lane_accepted[link]  = 1;
  lane_corrected[link] = (outcome == HEADER_CORRECTED);
  lane_channel[link]   = int'(channel);
  lane_length[link]    = int'(length);
  if (outcome == HEADER_CORRECTED) count_event(C_CORR + chip, now, 1);
  if (channel[4:2] == 3'd7) group_seven[chip] = 1;
endfunction

// ----------------------------------------------------------------------------
// Packet end, bank writes and window close
// ----------------------------------------------------------------------------

function automatic void lane_end(int link, longint now);
  int chip;
  int channel;

  chip = link / 4;
  if (lane_state[link] != LANE_MEMBER) begin
    lane_state[link] = LANE_IDLE;
    return;
  end
  group_ended[chip][link % 4]     = 1;
  group_end_cycle[chip][link % 4] = now;

  if (lane_accepted[link] && !lane_cut[link]) begin
    channel = lane_channel[link];
    bank_used[chip]               = 1;
    bank_complete[chip][channel]  = 1;
    bank_corrected[chip][channel] = lane_corrected[link];
    bank_length[chip][channel]    = lane_length[link];
    /*verilator unroll_disable*/
    for (int bin = 0; bin < 32; bin++) bank_data[chip][channel][bin] = rx_sample[link][bin];
  end
  group_check_end(chip, now);
endfunction

function automatic void group_check_end(int chip, longint now);
  longint frame_end;

  if (!group_formed[chip] || !group_decoded[chip]) return;
  frame_end = 0;
  /*verilator unroll_disable*/
  for (int lane = 0; lane < 4; lane++) begin
    int link;
    link = 4 * chip + lane;
    if (!group_members[chip][lane]) continue;
    if (!group_ended[chip][lane]) return;
    if (group_end_cycle[chip][lane] > frame_end) frame_end = group_end_cycle[chip][lane];
  end

  /*verilator unroll_disable*/
  for (int lane = 0; lane < 4; lane++)
    if (group_members[chip][lane] && lane_state[4 * chip + lane] == LANE_MEMBER)
      lane_state[4 * chip + lane] = LANE_IDLE;
  group_formed[chip] = 0;

  if (group_seven[chip] && win_set[chip] && !win_closed[chip]) begin
    chip_frame_end[chip] = frame_end;
    chip_close(chip, frame_end + 6, 1);
  end
  try_form_group(chip, now);
endfunction

function automatic void chip_close(int chip, longint when, bit regular);
  logic [15:0] window;
  bit          known;

  window = win_current[chip];
  win_closed[chip] = 1;
  timed_out[chip]  = 0;

  known = 0;
  /*verilator unroll_disable*/
  foreach (decided_window[index])
    if (decided_window[index] == window) known = 1;
  if (known) begin
    count_event(C_LATE, when, 1);
    bank_clear(chip);
    return;
  end

  if (pend_valid && pend_window != window) reader_decide(when, 1);
  if (!pend_valid) begin
    pend_valid       = 1;
    pend_window      = window;
    pend_first_close = when;
    pend_closed      = '0;
    pend_regular     = 1;
    pend_frame_end   = 0;
    /*verilator unroll_disable*/
    for (int index = 0; index < content_words; index++) pend_content[index] = {ST_NONE, 10'd0};
  end

  pend_closed[chip] = 1;
  if (!regular) pend_regular = 0;
  if (regular && chip_frame_end[chip] > pend_frame_end) pend_frame_end = chip_frame_end[chip];

  /*verilator unroll_disable*/
  for (int index = 0; index < bank_words; index++) begin
    logic [11:0] sample;
    int          channel;
    int          bin;
    channel = index / 32;
    bin     = index % 32;
    if (bank_complete[chip][channel] && bin < bank_length[chip][channel])
      sample = {bank_corrected[chip][channel] ? ST_CORRECTED : ST_VALID,
                bank_data[chip][channel][bin]};
    else if (bank_complete[chip][channel])
      sample = {ST_NONE, 10'd0};
    else if (bank_dropped[chip][channel])
      sample = {ST_LOST, 10'd0};
    else
      sample = {ST_NONE, 10'd0};
    pend_content[1024 * chip + index] = sample;
  end
  bank_clear(chip);
endfunction

// ----------------------------------------------------------------------------
// Reader
// ----------------------------------------------------------------------------

function automatic bit chip_waited(int chip);
  bit live;

  live = 0;
  /*verilator unroll_disable*/
  for (int lane = 0; lane < 4; lane++)
    if (lane_takes_part(4 * chip + lane)) live = 1;
  return cfg_chip_en[chip] && live && !timed_out[chip];
endfunction

function automatic logic [3:0] wait_set();
  logic [3:0] set;

  /*verilator unroll_disable*/
  for (int chip = 0; chip < CHIPS; chip++) set[chip] = chip_waited(chip);
  return set;
endfunction

// Closes are entered at the frame end, six cycles before the reader sees
// them, so the timeout is decided six cycles early. A chip that closes
// exactly CHIP_TIMEOUT cycles after the first close is still emitted.
function automatic void reader_step(longint now);
  if (!pend_valid) return;
  if ((wait_set() & ~pend_closed) == 0) reader_decide(now, 0);
  else if (now >= pend_first_close + CHIP_TIMEOUT - 6) reader_decide(now, 1);
endfunction

function automatic void reader_decide(longint now, bit by_timeout);
  int slot;
  bit any_timeout;

  any_timeout = 0;
  if (by_timeout) begin
    /*verilator unroll_disable*/
    for (int chip = 0; chip < CHIPS; chip++)
      if (chip_waited(chip) && !pend_closed[chip]) begin
        timed_out[chip] = 1;
        any_timeout     = 1;
        count_event(C_TIMEOUT + chip, now, 1);
      end
  end

  pend_valid = 0;
  decided_window.push_back(pend_window);
  if (decided_window.size() > 8) void'(decided_window.pop_front());

  if (ring_count == RING) begin
    bench_error($sformatf("model: more than %0d windows waiting for output", RING));
    return;
  end
  slot = (ring_head + ring_count) % RING;
  ring_count++;
  exp_window[slot]    = pend_window;
  exp_bound[slot]     = pend_regular && !any_timeout;
  exp_frame_end[slot] = pend_frame_end;
  exp_overrun[slot]   = 0;
  exp_cut_beat[slot]  = WINDOW_BEATS + 1;
  exp_length[slot]    = WINDOW_BEATS;
  /*verilator unroll_disable*/
  for (int chip = 0; chip < CHIPS; chip++) exp_chip_cut[slot][chip] = WINDOW_BEATS + 1;

  resolve_takebacks(slot, pend_window);
  overrun_counted[pend_window] = exp_overrun[slot];
  if (exp_overrun[slot]) begin
    exp_length[slot] = overrun_length(exp_cut_beat[slot]);
    count_event(C_OVERRUN, now, 1);
  end

  // A window taken back before its first beat shows nothing at the port
  if (exp_length[slot] == 0) begin
    ring_count--;
    return;
  end
  /*verilator unroll_disable*/
  for (int index = 0; index < content_words; index++)
    exp_content[4096 * slot + index] = pend_content[index];
endfunction

// ----------------------------------------------------------------------------
// Overrun
// ----------------------------------------------------------------------------

function automatic void plan_overrun(logic [15:0] window, int beat, logic [3:0] chips = 4'hf);
  overrun_window.push_back(window);
  overrun_beat.push_back((beat < WINDOW_BEATS) ? beat : WINDOW_BEATS);
  overrun_chips.push_back(chips);
endfunction

// Last beat that reads a chip in a window first cut at the given beat, or
// in a whole window when that beat is past the end. A cut at beat 0 of a
// vector leaves the vector before it as the last one.
function automatic int last_read(int chip, int cut_beat);
  int vector;

  if (cut_beat >= WINDOW_BEATS)  vector = WINDOW_BEATS / 16 - 1;
  else if (cut_beat % 16 == 0)   vector = cut_beat / 16 - 1;
  else                           vector = cut_beat / 16;
  return 16 * vector + ((chip < 2) ? 7 : 15);
endfunction

// Take-backs of one window in order of their beats. A chip that still has
// a read of the window to issue cuts it, and one whose last read has been
// issued hands its bank back, which changes nothing at the port. Closes
// with the same beat in the address register judge the window as it was
// before that beat, so take-backs in one cycle cut it together. A stall can
// hold that beat across closes in several cycles, and a chip that this
// counts as cut instead of handed back has no sample left in the vector, so
// the port shows the same. The window counts in OVERRUN once if any
// take-back cut it.
function automatic void resolve_takebacks(int slot, logic [15:0] window);
  int first_cut;
  int beat_done;

  first_cut = WINDOW_BEATS + 1;
  beat_done = -1;
  while (1) begin
    int beat;
    int cut_before;

    beat = WINDOW_BEATS + 1;
    foreach (overrun_window[index])
      if (overrun_window[index] == window && overrun_beat[index] > beat_done &&
          overrun_beat[index] < beat)
        beat = overrun_beat[index];
    if (beat > WINDOW_BEATS) break;

    cut_before = first_cut;
    foreach (overrun_window[index]) begin
      if (overrun_window[index] != window || overrun_beat[index] != beat) continue;
      /*verilator unroll_disable*/
      for (int chip = 0; chip < CHIPS; chip++) begin
        if (!overrun_chips[index][chip] || beat > last_read(chip, cut_before)) continue;
        exp_overrun[slot] = 1;
        if (beat < first_cut) first_cut = beat;
        if (beat < exp_chip_cut[slot][chip]) exp_chip_cut[slot][chip] = beat;
      end
    end
    beat_done = beat;
  end
  exp_cut_beat[slot] = first_cut;
endfunction

// Beats that a window cut at the given beat still emits. The vector in
// progress completes, and one whose beat 0 was not yet read is not emitted.
function automatic int overrun_length(int beat);
  if (beat >= WINDOW_BEATS) return WINDOW_BEATS;
  if (beat % 16 == 0) return beat;
  return (beat / 16 + 1) * 16;
endfunction

// ----------------------------------------------------------------------------
// Register read expectations
// ----------------------------------------------------------------------------

function automatic logic [31:0] locked_value();
  logic [31:0] value;

  value = '0;
  /*verilator unroll_disable*/
  for (int link = 0; link < LINKS; link++) value[link] = rx_locked[link] && link_enabled(link);
  return value;
endfunction

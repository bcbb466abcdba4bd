// ============================================================================
// link_source.svh    Front-end schedule and bit-exact link drivers
// ============================================================================

// ----------------------------------------------------------------------------
// Schedule
// ----------------------------------------------------------------------------

localparam int WINDOWS_MAX = 88;
localparam int LEAD_SLOTS  = 64;

int           window_total;
longint       window_start  [WINDOWS_MAX+1];
logic [15:0]  window_number [WINDOWS_MAX];
bit           window_active [WINDOWS_MAX][CHIPS];
int           group_gap     [WINDOWS_MAX][CHIPS][8];
int           packet_length [WINDOWS_MAX][CHIPS][32];
logic [31:0]  data_seed;

// Link delays are in bits, so they hold the bit phase and the skew together.
int           link_delay    [LINKS];
longint       stop_from     [LINKS];
longint       stop_to       [LINKS];
bit           stop_level    [LINKS];

logic [9:0]   tx_sync_old;
logic [9:0]   tx_sync_new;
longint       tx_sync_switch;

// Word overrides keyed by slot * LINKS + link: bit 31 forces bits 9:0,
// otherwise bits 9:0 are flipped.
int unsigned  word_error [longint];

longint       cache_slot    [LINKS];
logic [9:0]   cache_word    [LINKS];
logic [9:0]   rx_shift      [LINKS];

// ----------------------------------------------------------------------------
// Schedule helpers
// ----------------------------------------------------------------------------

function automatic void schedule_windows(int count, logic [15:0] first_number, int idle_words);
  window_total = count;
  /*verilator unroll_disable*/
  for (int n = 0; n <= count; n++)
    window_start[n] = LEAD_SLOTS + longint'((n * 1792) / 5);

  /*verilator unroll_disable*/
  for (int n = 0; n < count; n++) begin
    window_number[n] = first_number + 16'(n);
    /*verilator unroll_disable*/
    for (int chip = 0; chip < CHIPS; chip++) begin
      window_active[n][chip] = 1;
      /*verilator unroll_disable*/
      for (int channel = 0; channel < 32; channel++)
        packet_length[n][chip][channel] = 32;
    end
    spread_gaps(n, idle_words);
  end
endfunction

// Adds windows behind those of schedule_windows. Their gaps are drawn after
// every other draw of the set-up, so the earlier windows keep theirs.
function automatic void append_windows(int count, int idle_words);
  int first;

  first        = window_total;
  window_total = first + count;
  /*verilator unroll_disable*/
  for (int n = first; n <= window_total; n++)
    window_start[n] = LEAD_SLOTS + longint'((n * 1792) / 5);

  /*verilator unroll_disable*/
  for (int n = first; n < window_total; n++) begin
    window_number[n] = window_number[first - 1] + 16'(n - first + 1);
    /*verilator unroll_disable*/
    for (int chip = 0; chip < CHIPS; chip++) begin
      window_active[n][chip] = 1;
      /*verilator unroll_disable*/
      for (int channel = 0; channel < 32; channel++)
        packet_length[n][chip][channel] = 32;
    end
    spread_gaps(n, idle_words);
  end
endfunction

// Spread the idle words of a window over its eight gaps. Every chip uses the
// same gaps, so group 7 ends at the same slot of each window.
function automatic void spread_gaps(int n, int idle_words);
  int gap [8];
  int left;

  left = idle_words;
  /*verilator unroll_disable*/
  for (int g = 0; g < 8; g++) gap[g] = 0;
  while (left > 0) begin
    int g;
    g = random_below(8);
    if (gap[g] < 16) begin
      gap[g]++;
      left--;
    end
  end

  /*verilator unroll_disable*/
  for (int chip = 0; chip < CHIPS; chip++)
    for (int g = 0; g < 8; g++)
      group_gap[n][chip][g] = gap[g];
endfunction

function automatic void set_gap(int n, int g, int words);
  /*verilator unroll_disable*/
  for (int chip = 0; chip < CHIPS; chip++)
    group_gap[n][chip][g] = words;
endfunction

function automatic longint group_slot(int n, int chip, int g);
  longint slot;

  slot = window_start[n];
  /*verilator unroll_disable*/
  for (int index = 0; index <= g; index++) begin
    slot += group_gap[n][chip][index];
    if (index < g) slot += PACKET_WORDS;
  end
  return slot;
endfunction

function automatic longint slot_first_cycle(int link, longint slot);
  return (10 * slot + link_delay[link]) / 4;
endfunction

function automatic longint slot_last_cycle(int link, longint slot);
  return (10 * slot + 9 + link_delay[link]) / 4;
endfunction

function automatic longint frame_end_cycle(int n, int link);
  return slot_last_cycle(link, group_slot(n, link / 4, 7) + PACKET_WORDS - 1);
endfunction

function automatic longint latest_frame_end(int n);
  longint latest;

  latest = 0;
  /*verilator unroll_disable*/
  for (int link = 0; link < LINKS; link++)
    if (frame_end_cycle(n, link) > latest) latest = frame_end_cycle(n, link);
  return latest;
endfunction

function automatic void flip_word(int link, longint slot, logic [9:0] mask);
  word_error[slot * LINKS + link] = {22'd0, mask};
endfunction

function automatic void force_word(int link, longint slot, logic [9:0] word);
  word_error[slot * LINKS + link] = {1'b1, 21'd0, word};
endfunction

function automatic void stop_link(int link, longint from_cycle, longint to_cycle, bit level);
  stop_from[link]  = 4 * from_cycle;
  stop_to[link]    = 4 * to_cycle;
  stop_level[link] = level;
endfunction

// Flip two or one bits of a 50-bit header word in place.
function automatic void flip_header(int n, int link, int g, int first_bit, int second_bit);
  logic [49:0] mask;
  longint      start;

  mask = '0;
  mask[first_bit] = 1'b1;
  if (second_bit >= 0) mask[second_bit] = 1'b1;
  start = group_slot(n, link / 4, g);
  /*verilator unroll_disable*/
  for (int index = 0; index < 5; index++)
    if (mask[49 - 10 * index -: 10] != 0)
      flip_word(link, start + index, mask[49 - 10 * index -: 10]);
endfunction

// Replaces the 50-bit header of a packet by another code word.
function automatic void force_header(int n, int link, int g, logic [49:0] code);
  longint start;

  start = group_slot(n, link / 4, g);
  /*verilator unroll_disable*/
  for (int index = 0; index < 5; index++)
    force_word(link, start + index, code[49 - 10 * index -: 10]);
endfunction

// ----------------------------------------------------------------------------
// Words and bits
// ----------------------------------------------------------------------------

function automatic int window_of_slot(longint slot);
  /*verilator unroll_disable*/
  for (int n = window_total - 1; n >= 0; n--)
    if (slot >= window_start[n]) return (slot < window_start[n+1]) ? n : -1;
  return -1;
endfunction

function automatic logic [9:0] packet_word(int n, int chip, int lane, int g, int index);
  logic [49:0] code;
  int          channel;
  int          length;
  int          bin;

  channel = 4 * g + lane;
  length  = packet_length[n][chip][channel];
  if (index < 5) begin
    code = header_encode(header_data(5'(channel), window_number[n], 6'(length)));
    return code[49 - 10 * index -: 10];
  end

  bin = index - 5;
  if (bin < length) return sample_value(data_seed, window_number[n], chip, channel, bin);
  return sample_value(~data_seed, window_number[n], chip, channel, bin);
endfunction

function automatic logic [9:0] tx_word(int link, longint slot);
  logic [9:0]  word;
  int unsigned error;
  int          n;
  int          chip;

  word = (slot >= tx_sync_switch) ? tx_sync_new : tx_sync_old;
  chip = link / 4;
  n    = window_of_slot(slot);
  if (n >= 0 && window_active[n][chip]) begin
    /*verilator unroll_disable*/
    for (int g = 0; g < 8; g++) begin
      longint start;
      start = group_slot(n, chip, g);
      if (slot >= start && slot < start + PACKET_WORDS) begin
        word = packet_word(n, chip, link % 4, g, int'(slot - start));
        break;
      end
    end
  end

  if (word_error.exists(slot * LINKS + link)) begin
    error = word_error[slot * LINKS + link];
    word  = error[31] ? error[9:0] : word ^ error[9:0];
  end
  return word;
endfunction

function automatic bit link_bit(int link, longint bit_time);
  longint source;
  longint slot;
  int     position;

  if (bit_time >= stop_from[link] && bit_time < stop_to[link]) return stop_level[link];

  source = bit_time - link_delay[link];
  if (source < 0) begin
    position = int'(((source % 10) + 10) % 10);
    return tx_sync_old[9 - position];
  end

  slot     = source / 10;
  position = int'(source % 10);
  if (slot != cache_slot[link]) begin
    cache_slot[link] = slot;
    cache_word[link] = tx_word(link, slot);
  end
  return cache_word[link][9 - position];
endfunction

// Scheduled packet start at this slot: returns the group, or -1.
function automatic int scheduled_group(int chip, longint slot, output int n);
  n = window_of_slot(slot);
  if (n < 0 || !window_active[n][chip]) return -1;
  /*verilator unroll_disable*/
  for (int g = 0; g < 8; g++)
    if (group_slot(n, chip, g) == slot) return g;
  return -1;
endfunction

// ----------------------------------------------------------------------------
// Packet stream
// ----------------------------------------------------------------------------

// Back-to-back copies of one packet a lane, the same on every chip, driven
// without the schedule so that a run of a million cycles stays fast. The
// reference model sees none of these words. The stream starts and ends on a
// word boundary of links with no delay.
localparam int PACKET_BITS = 10 * PACKET_WORDS;

bit                     stream_on;
longint                 stream_from;
longint                 stream_to;
logic [PACKET_BITS-1:0] stream_packet [4];

function automatic void stream_setup(longint from_cycle, int packets, logic [49:0] flip);
  stream_on   = 1;
  stream_from = 5 * ((from_cycle + 4) / 5);
  stream_to   = stream_from + longint'(PACKET_BITS) * longint'(packets) / 4;
  if (packets % 2 != 0) bench_error("scenario: stream must hold an even number of packets");

  /*verilator unroll_disable*/
  for (int lane = 0; lane < 4; lane++) begin
    logic [49:0] code;
    code = header_encode(header_data(5'(lane), 16'd0, 6'd32)) ^ flip;
    stream_packet[lane] = {code, {32{10'(10'h2a5 ^ lane)}}};
  end
endfunction

function automatic logic [63:0] stream_links(longint now);
  logic [63:0] value;
  int          first;

  first = int'((4 * (now - stream_from)) % PACKET_BITS);
  /*verilator unroll_disable*/
  for (int link = 0; link < LINKS; link++) begin
    /*verilator unroll_disable*/
    for (int index = 0; index < 4; index++)
      value[4 * link + 3 - index] = stream_packet[link % 4][PACKET_BITS - 1 - (first + index) % PACKET_BITS];
  end
  return value;
endfunction

// ----------------------------------------------------------------------------
// Driver
// ----------------------------------------------------------------------------

function automatic void source_reset();
  /*verilator unroll_disable*/
  for (int link = 0; link < LINKS; link++) begin
    link_delay[link] = 0;
    stop_from[link]  = -1;
    stop_to[link]    = -1;
    stop_level[link] = 0;
    cache_slot[link] = -1;
    cache_word[link] = '0;
    rx_shift[link]   = '0;
  end
  tx_sync_old    = SYNC_DEFAULT;
  tx_sync_new    = SYNC_DEFAULT;
  tx_sync_switch = 64'h7fff_ffff_ffff;
  stream_on      = 0;
  word_error.delete();
endfunction

// Drives the four bits of every link for one cycle and hands each completed
// word to the reference model.
function automatic logic [63:0] drive_links(longint now);
  logic [63:0] value;

  if (stream_on && now >= stream_from && now < stream_to) return stream_links(now);
  value = '0;
  /*verilator unroll_disable*/
  for (int position = 0; position < 4 * LINKS; position++) begin
    int     link;
    int     index;
    longint bit_time;
    longint source;
    bit     level;

    link     = position / 4;
    index    = position % 4;
    bit_time = 4 * now + index;
    level    = link_bit(link, bit_time);
    value[4 * link + 3 - index] = level;
    rx_shift[link] = {rx_shift[link][8:0], level};

    source = bit_time - link_delay[link];
    if (source >= 9 && source % 10 == 9)
      model_word(link, source / 10, rx_shift[link], now);
  end
  return value;
endfunction

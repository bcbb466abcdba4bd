// ============================================================================
// scenarios.svh    Stimulus and register sequences of each run
// ============================================================================

int          startup_core_reset;
int          startup_reg_reset;
logic [9:0]  sync_new;
bit          gap_pinned [WINDOWS_MAX][8];

// ----------------------------------------------------------------------------
// Helpers
// ----------------------------------------------------------------------------

function automatic void random_skew(int spread_bits);
  int base;

  base = random_below(10);
  for (int link = 0; link < LINKS; link++)
    link_delay[link] = base + random_below(spread_bits + 1);
endfunction

// Sets one gap of window n for every chip and takes the difference from the
// other unpinned gaps, so group 7 still ends in the same slot.
function automatic void pin_gap(int n, int g, int words);
  int delta;

  delta = words - group_gap[n][0][g];
  set_gap(n, g, words);
  gap_pinned[n][g] = 1;
  while (delta != 0) begin
    int pick;
    pick = -1;
    for (int other = 0; other < 8; other++) begin
      if (gap_pinned[n][other]) continue;
      if (pick < 0) pick = other;
      else if (delta > 0 && group_gap[n][0][other] > group_gap[n][0][pick]) pick = other;
      else if (delta < 0 && group_gap[n][0][other] < group_gap[n][0][pick]) pick = other;
    end
    if (pick < 0 || (delta > 0 && group_gap[n][0][pick] == 0)) begin
      bench_error("scenario: gaps of a window cannot be pinned");
      return;
    end
    set_gap(n, pick, group_gap[n][0][pick] + (delta > 0 ? -1 : 1));
    delta += (delta > 0) ? -1 : 1;
  end
endfunction

function automatic bit packet_slot(int n, int chip, longint slot);
  for (int g = 0; g < 8; g++)
    if (slot >= group_slot(n, chip, g) && slot < group_slot(n, chip, g) + PACKET_WORDS) return 1;
  return 0;
endfunction

// First cycle of a word of group g of window n on a link.
function automatic longint word_cycle(int n, int link, int g, int word);
  return slot_first_cycle(link, group_slot(n, link / 4, g) + word);
endfunction

function automatic logic [9:0] choose_sync();
  logic [9:0] candidate [4];

  candidate = '{10'b0011100101, 10'b0011011100, 10'b0001101011, 10'b0011110100};
  foreach (candidate[index])
    if (sync_allowed(candidate[index]) && distance(candidate[index], SYNC_DEFAULT) >= 3)
      return candidate[index];
  bench_error("scenario: no second SYNC value");
  return SYNC_DEFAULT;
endfunction

task automatic write_at(longint when, logic [11:0] address, logic [31:0] data);
  wait_cycle(when);
  write_register(address, data, RESP_OKAY);
endtask

// ----------------------------------------------------------------------------
// Set-up of each run
// ----------------------------------------------------------------------------

function automatic void setup_run();
  startup_core_reset = 12;
  startup_reg_reset  = 16;
  sync_new           = choose_sync();
  for (int n = 0; n < WINDOWS_MAX; n++)
    for (int g = 0; g < 8; g++) gap_pinned[n][g] = 0;

  case (test_name)
    "workload":     setup_workload();
    "link_errors":  setup_link_errors();
    "skew":         setup_skew();
    "chips":        setup_chips();
    "enables":      setup_enables();
    "backpressure": setup_backpressure();
    "stalls":       setup_stalls();
    "windows":      setup_windows();
    "axi":          setup_axi();
    "resets":       setup_resets();
    "lock":         setup_lock();
    "saturation":   setup_saturation();
    default: begin
      bench_error($sformatf("unknown run %s", test_name));
      schedule_windows(1, 16'd0, 50);
    end
  endcase
endfunction

task automatic run_body();
  case (test_name)
    "link_errors":  body_link_errors();
    "skew":         body_skew();
    "enables":      body_enables();
    "backpressure": body_backpressure();
    "windows":      body_windows();
    "axi":          body_axi();
    "resets":       body_resets();
    "lock":         body_lock();
    "saturation":   body_saturation();
    default:        ;
  endcase
endtask

// ----------------------------------------------------------------------------
// Workload
// ----------------------------------------------------------------------------

function automatic void setup_workload();
  schedule_windows(8, 16'(random_below(60000)), 50);
  random_skew(56);
endfunction

// ----------------------------------------------------------------------------
// Link errors
// ----------------------------------------------------------------------------

function automatic void setup_link_errors();
  longint start;
  int     lost_links [8];

  schedule_windows(8, 16'(random_below(60000)), 50);
  random_skew(40);

  // Idle bit errors, one and two bits, two just before a header
  pin_gap(1, 2, 6);
  pin_gap(1, 3, 5);
  flip_word(0,  group_slot(1, 0, 2) - 1, 10'b0000100000);
  flip_word(5,  group_slot(1, 1, 2) - 2, 10'b0100000000);
  flip_word(10, group_slot(1, 2, 2) - 3, 10'b0000000001);
  flip_word(15, group_slot(1, 3, 2) - 1, 10'b0000001000);
  flip_word(1,  group_slot(1, 0, 3) - 1, 10'b1000000001);
  flip_word(12, group_slot(1, 3, 3) - 1, 10'b0000110000);

  // Single header errors: data, parity, check and marker bits
  flip_header(1, 1,  3, 20, -1);
  flip_header(1, 4,  4, 6,  -1);
  flip_header(1, 11, 5, 2,  -1);
  flip_header(1, 14, 6, 47, -1);
  flip_header(2, 2,  0, 45, -1);

  // Double header errors, two of them in header word 0
  flip_header(2, 6,  4, 30, 11);
  flip_header(2, 8,  1, 49, 44);
  flip_header(2, 13, 7, 8,  33);

  // Lock loss and relock on link 9, three bad words on link 10
  pin_gap(3, 5, 14);
  pin_gap(3, 6, 8);
  for (int index = 1; index <= 4; index++)
    force_word(9, group_slot(3, 2, 5) - 14 + index, 10'h000);
  for (int index = 5; index <= 7; index++)
    force_word(10, group_slot(3, 2, 6) - index, 10'h3ff);

  // Header word 0 lost on link 6, the rest of its packet idle
  start = group_slot(3, 1, 2);
  force_word(6, start, 10'h000);
  for (int index = 1; index < PACKET_WORDS; index++) force_word(6, start + index, SYNC_DEFAULT);

  // SYNC change in a long gap at the start of window 4
  pin_gap(4, 0, 30);
  tx_sync_new    = sync_new;
  tx_sync_switch = window_start[4] + 14;

  // Two marker bits of header word 0 wrong on every link, in windows 5 and
  // 6 with disjoint pairs. Each packet must still start and be dropped. The
  // packets follow each other without idle words, so a packet that starts
  // one word late also breaks the next one.
  for (int n = 5; n <= 6; n++)
    for (int g = 1; g < 8; g++) pin_gap(n, g, 0);
  for (int link = 0; link < LINKS; link++) begin
    int g;
    g = (3 * link) % 7;
    flip_header(5, link, g, 49 - link % 6, 49 - (link + 1) % 6);
    flip_header(6, link, g, 49 - (link + 2) % 6, 49 - (link + 4) % 6);
  end

  // A dropped group-7 header on one lane of each chip in window 5. The same
  // channel must read as valid again in window 6.
  for (int chip = 0; chip < CHIPS; chip++)
    flip_header(5, 4 * chip + (chip + 1) % 4, 7, 38 - 5 * chip, 21 + chip);

  // Header word 0 lost on two lanes of each chip in window 7
  lost_links = '{0, 3, 5, 6, 9, 10, 12, 15};
  foreach (lost_links[index]) begin
    longint slot;
    slot = group_slot(7, lost_links[index] / 4, index % 7);
    force_word(lost_links[index], slot, 10'h000);
    for (int word = 1; word < PACKET_WORDS; word++)
      force_word(lost_links[index], slot + word, sync_new);
  end
endfunction

task automatic body_link_errors();
  write_at(slot_first_cycle(0, window_start[4] + 1), A_SYNC, {22'd0, sync_new});
endtask

// ----------------------------------------------------------------------------
// Skew
// ----------------------------------------------------------------------------

function automatic void setup_skew();
  int base;
  int ascending [4];

  schedule_windows(7, 16'(random_below(60000)), 50);
  ascending = '{0, 19, 38, 56};
  base = random_below(10);
  for (int lane = 0; lane < 4; lane++) begin
    link_delay[lane]      = base + ascending[lane];
    link_delay[4 + lane]  = base + ascending[3 - lane];
    link_delay[8 + lane]  = base + ((lane % 2) ? 56 : 0);
    link_delay[12 + lane] = base + ((lane % 2) ? 0 : 56);
  end

  for (int chip = 0; chip < CHIPS; chip++)
    for (int channel = 28; channel < 32; channel++) begin
      packet_length[3][chip][channel] = 20;
      packet_length[4][chip][channel] = random_below(32);
    end

  // Room to relock after the lane cuts of body_skew
  pin_gap(1, 3, 16);
  pin_gap(1, 6, 16);
  pin_gap(2, 4, 16);
  pin_gap(2, 7, 16);
endfunction

// Disables the latest lane of a chip near bin 24 of group g and enables it
// again before group g + 1. The channel must read as no sample in every
// bin, although the lane wrote most of its bins.
task automatic cut_lane(int n, int link, int g);
  write_at(word_cycle(n, link, g, 5 + 24), A_LINK_EN, 32'h0000_ffff & ~(32'd1 << link));
  write_at(word_cycle(n, link, g + 1, -12), A_LINK_EN, 32'h0000_ffff);
endtask

task automatic body_skew();
  cut_lane(1, 3, 2);
  cut_lane(1, 4, 5);
  cut_lane(2, 9, 3);
  cut_lane(2, 14, 6);
endtask

// ----------------------------------------------------------------------------
// Chips late
// ----------------------------------------------------------------------------

function automatic void setup_chips();
  int base;

  schedule_windows(8, 16'(random_below(60000)), 30);
  base = random_below(10);
  for (int link = 0; link < LINKS; link++)
    link_delay[link] = base + ((link / 4 == 3) ? 54 : 0);

  // Chip 2 40 cycles late in window 2, chip 1 75 cycles late in window 4
  group_gap[2][2][0] += 16;
  group_gap[4][1][0] += 30;

  // One chip just inside and just outside CHIP_TIMEOUT. In window 7 the
  // close comes in the cycle of the timeout and must count.
  make_late(1, 0, CHIP_TIMEOUT - 1);
  make_late(3, 3, CHIP_TIMEOUT + 1);
  make_late(5, 1, CHIP_TIMEOUT + 1);
  make_late(6, 2, CHIP_TIMEOUT - 1);
  make_late(7, 0, CHIP_TIMEOUT);

  for (int chip = 0; chip < CHIPS; chip++)
    for (int channel = 28; channel < 32; channel++)
      packet_length[6][chip][channel] = 5;
endfunction

function automatic longint scheduled_frame_end(int n, int chip);
  longint latest;

  latest = 0;
  for (int lane = 0; lane < 4; lane++)
    if (frame_end_cycle(n, 4 * chip + lane) > latest) latest = frame_end_cycle(n, 4 * chip + lane);
  return latest;
endfunction

// Delays the packets of one chip in window n so that its last frame word
// comes exactly the given number of cycles after that of the earliest
// other chip. A chip whose delays do not allow the figure passes the task
// on to the next chip.
function automatic void make_late(int n, int chip, int cycles);
  for (int step = 0; step < CHIPS; step++) begin
    int     late;
    longint first;

    late  = (chip + step) % CHIPS;
    first = 64'h7fff_ffff_ffff;
    for (int other = 0; other < CHIPS; other++)
      if (other != late && scheduled_frame_end(n, other) < first) first = scheduled_frame_end(n, other);
    for (int words = 0; words < 40; words++) begin
      if (scheduled_frame_end(n, late) - first == cycles) return;
      group_gap[n][late][0]++;
    end
    group_gap[n][late][0] -= 40;
  end
  bench_error($sformatf("scenario: no chip can close %0d cycles late in window %0d", cycles, n));
endfunction

// ----------------------------------------------------------------------------
// Enables and a silent chip
// ----------------------------------------------------------------------------

function automatic void setup_enables();
  schedule_windows(7, 16'(random_below(60000)), 30);
  random_skew(56);
  pin_gap(3, 3, 14);
  pin_gap(4, 4, 14);
  pin_gap(5, 0, 24);

  // Chip 0 silent from the end of window 1 to the middle of window 3
  for (int link = 0; link < 4; link++)
    stop_link(link, slot_first_cycle(link, group_slot(1, 0, 7) + PACKET_WORDS + 8),
              slot_first_cycle(link, group_slot(3, 0, 3) - 12), 0);
endfunction

task automatic body_enables();
  write_at(30, A_LINK_EN, 32'h0000_bfdf);
  write_at(word_cycle(2, 8, 3, 18), A_CHIP_EN, 32'h0000_000b);
  write_at(word_cycle(4, 8, 4, -13), A_CHIP_EN, 32'h0000_000f);

  // One link a chip from window 5 on, each chip still waited for
  write_at(word_cycle(5, 0, 0, -14), A_LINK_EN, 32'h0000_2841);
endtask

// ----------------------------------------------------------------------------
// Back-pressure at the overrun budget
// ----------------------------------------------------------------------------

// Each stall leaves a chosen beat of window n in the reader's address
// register in the cycle in which every chip's close of window n + 1 is seen.
// Beat 513 puts the close one cycle after the release of the banks of chips
// 2 and 3 (the budget), 512 in the release cycle and 511 one cycle before
// it. The last two cut the window in the middle of a vector of chips 0 and 1
// and at the start of a vector.
localparam int STALLED_WINDOWS = 5;

int stall_beat [STALLED_WINDOWS];

function automatic int stalled_window(int index);
  return 2 * index + 1;
endfunction

function automatic int stall_for_beat(int n, int beat);
  return int'(latest_frame_end(n + 1) - latest_frame_end(n)) - beat;
endfunction

// After these, chip 0 runs alone and out_ready stays low from the first
// beat of a window until that chip has closed the two windows after it.
// The first close takes back the bank of the vector in progress. The
// second takes back the bank of the next window, which has not started,
// in the same vector. Each take-back is an overrun, and the waiting window
// is dropped without a beat.
localparam int LONG_STALL = 2 * STALLED_WINDOWS + 2;

// While the stall lasts, beats 0 to 5 wait in the macro output, the capture,
// select and output registers and the two-entry skid buffer (design
// specification, sections 5.9 and 6.1), and the address register holds
// beat 6.
localparam int LONG_STALL_BEAT = 6;

function automatic void setup_backpressure();
  int base;

  schedule_windows(LONG_STALL + 3, 16'(random_below(60000)), 50);
  base = random_below(10);
  for (int link = 0; link < LINKS; link++) link_delay[link] = base;

  stall_beat = '{K_OVR, K_OVR - 1, K_OVR - 2, 16 * 29 + 3, 16 * 30};
  for (int index = 0; index < STALLED_WINDOWS; index++)
    if (stall_beat[index] <= WINDOW_BEATS)
      plan_overrun(window_number[stalled_window(index)], stall_beat[index]);
  plan_overrun(window_number[LONG_STALL], LONG_STALL_BEAT, 4'b0001);
  plan_overrun(window_number[LONG_STALL + 1], 0, 4'b0001);
endfunction

task automatic stall_window_at(int n, int cycles);
  wait_cycle(latest_frame_end(n) - 30);
  stall_window = window_number[n];
  stall_cycles = cycles;
  stall_done   = 0;
  stall_armed  = 1;
  $display("window %h: out_ready low for %0d cycles, budget %0d", window_number[n], cycles,
           latest_frame_end(n + 1) - latest_frame_end(n) - K_OVR);
endtask

task automatic body_backpressure();
  for (int index = 0; index < STALLED_WINDOWS; index++) begin
    int n;
    n = stalled_window(index);
    stall_window_at(n, stall_for_beat(n, stall_beat[index]));
    if (stall_beat[index] <= WINDOW_BEATS) begin
      wait_cycle(latest_frame_end(n + 1));
      count_event(C_OVERRUN, cycle, 1);
    end
  end

  // Chips 1 to 3 off once they have closed the window before
  write_at(slot_first_cycle(0, window_start[LONG_STALL]) - 4, A_CHIP_EN, 32'h0000_0001);
  stall_window_at(LONG_STALL,
                  int'(latest_frame_end(LONG_STALL + 2) - latest_frame_end(LONG_STALL)) + 40);
  for (int n = LONG_STALL + 1; n <= LONG_STALL + 2; n++) begin
    wait_cycle(latest_frame_end(n));
    count_event(C_OVERRUN, cycle, 1);
  end
endtask

// ----------------------------------------------------------------------------
// Random back-pressure
// ----------------------------------------------------------------------------

function automatic void setup_stalls();
  schedule_windows(6, 16'(random_below(60000)), 50);
  random_skew(56);
  ready_low_percent = 35;
  flip_header(2, 3, 2, 17, -1);
  flip_header(3, 9, 5, 40, 41);
endfunction

// ----------------------------------------------------------------------------
// Window tracking
// ----------------------------------------------------------------------------

function automatic void setup_windows();
  longint stop;

  schedule_windows(15, 16'hfffe, 56);
  random_skew(56);

  // Every group-7 header of chip 1 lost in window 2, window 3 follows closely
  pin_gap(3, 0, 4);
  for (int lane = 0; lane < 4; lane++) flip_header(2, 4 + lane, 7, 25, 12);

  // Three idle windows, then the count has jumped
  for (int n = 4; n <= 6; n++)
    for (int chip = 0; chip < CHIPS; chip++) window_active[n][chip] = 0;

  // Link 2 disabled in the middle of a packet, link 7 stuck at one. Link 7 is
  // made the latest lane of chip 1, so none of its packet is still buffered
  // when it unlocks four words after the packet ends.
  for (int link = 4; link < 7; link++)
    if (link_delay[link] > link_delay[7]) link_delay[7] = link_delay[link];
  pin_gap(9, 5, 14);
  pin_gap(10, 3, 14);
  stop = slot_first_cycle(7, group_slot(10, 1, 3) - 8);
  stop_link(7, word_cycle(10, 7, 2, 20), stop, 1);

  // Chips 0 and 1 send only idle words, still locked, from group 3 of
  // window 11 to the end of window 12. They time out in window 11 and are
  // left out of window 12. Their group 0 of window 13 is dropped and group 1
  // adopts the window, which abandons the part of window 11 that they
  // wrote, so window 11 must not leave a second time.
  for (int chip = 0; chip < 2; chip++) begin
    for (int g = 3; g < 8; g++)
      for (int lane = 0; lane < 4; lane++) idle_packet(11, 4 * chip + lane, g);
    window_active[12][chip] = 0;
  end

  // Chip 1 is outside the wait set in window 13, so it must close 30 cycles
  // ahead of the others to be emitted in that window.
  pin_gap(13, 0, 14);
  group_gap[13][1][0] = 2;

  // In chip 0 only link 0 sends the adopting packet, and body_windows
  // disables that link before any of its samples is written. The chip then
  // sends idle words to the end of window 13, so nothing is written in the
  // adopted window and the header of window 14 must not close it. Chip 0 is
  // still outside the wait set in window 14 and closes that window 30
  // cycles ahead of the others.
  for (int g = 1; g < 8; g++)
    for (int lane = (g == 1) ? 1 : 0; lane < 4; lane++) idle_packet(13, lane, g);
  pin_gap(14, 0, 14);
  group_gap[14][0][0] = 2;
endfunction

function automatic void idle_packet(int n, int link, int g);
  for (int word = 0; word < PACKET_WORDS; word++)
    force_word(link, group_slot(n, link / 4, g) + word, SYNC_DEFAULT);
endfunction

// Link 0 holds DESKEW_DEPTH - 1 words when its three idle partners are
// released as missing, 3 cycles after its word 7 ends. Its five header words
// are then popped, and the decoder holds the sample pops for 6 cycles after
// header word 4 (design specification, sections 6.1 and 6.3). The disable
// acts 10 or 11 cycles after word 7 ends, in the middle of that wait.
task automatic cut_before_samples(int n, int g);
  longint word_end;
  longint taken;

  word_end = slot_last_cycle(0, group_slot(n, 0, g) + 7);
  taken    = word_end + 9 + (word_end + 9) % 2;
  cut_unwritten[0] = 1;
  write_at(taken - 6, A_LINK_EN, 32'h0000_fffe);
  if (write_taken_cycle != taken)
    bench_error($sformatf("scenario: link 0 disable taken in cycle %0d, planned %0d",
                          write_taken_cycle, taken));
  write_at(word_cycle(n, 0, g + 2, 0), A_LINK_EN, 32'h0000_ffff);
  cut_unwritten[0] = 0;
endtask

task automatic body_windows();
  write_at(word_cycle(9, 2, 3, 18), A_LINK_EN, 32'h0000_fffb);
  write_at(word_cycle(9, 2, 5, -13), A_LINK_EN, 32'h0000_ffff);
  cut_before_samples(13, 1);
endtask

// ----------------------------------------------------------------------------
// Lock search at every bit offset
// ----------------------------------------------------------------------------

// Each of windows 1 to 10 starts with all links disabled for 20 cycles, in
// which every link moves one bit earlier, so the ten visits place the word
// boundary at all ten bit offsets of the 4-bit input. After the enable each
// link sees bad words and then four idle patterns before groups 0 to 4.
// Three of them carry one bit error and must keep the link from locking.
// The fourth is exact, so the link locks right before the header of
// group 4 and every chip sets its window there.
localparam int LOCK_VISITS = 10;
localparam int LOCK_FREEZE = 20;

function automatic void setup_lock();
  int base;

  schedule_windows(LOCK_VISITS + 2, 16'(random_below(60000)), 50);
  base = random_below(10);
  for (int link = 0; link < LINKS; link++)
    link_delay[link] = LOCK_VISITS + base + 12 * (link / 4);

  for (int visit = 0; visit < LOCK_VISITS; visit++) begin
    int n;
    n = visit + 1;
    set_gap(n, 0, 34);
    for (int g = 1; g < 8; g++) set_gap(n, g, 4);

    for (int link = 0; link < LINKS; link++) begin
      int chip;
      chip = link / 4;
      for (longint slot = window_start[n] + 12; slot < group_slot(n, chip, 0) - 4; slot++)
        force_word(link, slot, 10'h000);
      flip_word(link, group_slot(n, chip, 0) - 1, 10'(1 << random_below(10)));
      flip_word(link, group_slot(n, chip, 1) - 3, 10'(1 << random_below(10)));
      flip_word(link, group_slot(n, chip, 2) - 4, 10'(1 << random_below(10)));
      flip_word(link, group_slot(n, chip, 3) - 4, 10'(1 << random_below(10)));
    end
  end
endfunction

task automatic body_lock();
  for (int visit = 0; visit < LOCK_VISITS; visit++) begin
    longint start;
    longint disabled;

    // Disable after every chip has closed the window before
    start = slot_first_cycle(LINKS - 1, window_start[visit + 1] + 4);
    write_at(start, A_LINK_EN, 32'h0000_0000);
    disabled = write_taken_cycle;

    wait_cycle(start + LOCK_FREEZE / 2);
    if (visit > 0)
      for (int link = 0; link < LINKS; link++) link_delay[link]--;

    write_at(start + LOCK_FREEZE, A_LINK_EN, 32'h0000_ffff);
    if (write_taken_cycle - disabled != LOCK_FREEZE)
      bench_error($sformatf("scenario: links disabled for %0d cycles, planned %0d",
                            write_taken_cycle - disabled, LOCK_FREEZE));
  end
endtask

// ----------------------------------------------------------------------------
// Register port
// ----------------------------------------------------------------------------

function automatic void setup_axi();
  longint slot;

  schedule_windows(6, 16'(random_below(60000)), 30);
  random_skew(56);
  pin_gap(3, 4, 16);
  pin_gap(4, 5, 16);

  flip_header(1, 12, 3, 31, 5);

  // One-bit errors in every idle word of link 4 in window 3
  for (slot = window_start[3]; slot < window_start[4]; slot++)
    if (!packet_slot(3, 1, slot)) flip_word(4, slot, 10'(1 << random_below(10)));
endfunction

task automatic body_axi();
  logic [31:0] data;
  logic [31:0] read_data;
  logic [1:0]  response;
  logic [1:0]  read_response;
  bit          done;
  bit          read_done;
  longint      read_cycle;
  longint      write_cycle;
  logic [11:0] unmapped [6];
  logic [11:0] read_only [6];

  // Identity and reset values
  wait_cycle(startup_reg_reset + 4);
  expect_register(A_ID, ID_VALUE);
  expect_register(A_LINK_EN, 32'h0000_ffff);
  expect_register(A_CHIP_EN, 32'h0000_000f);
  expect_register(A_SYNC, {22'd0, SYNC_DEFAULT});

  // Unmapped and read-only addresses
  unmapped  = '{12'h01c, 12'h030, 12'h0fc, 12'h1c8, 12'h200, 12'hffc};
  read_only = '{A_ID, A_LOCKED, A_WAIT_SET, A_WINDOW + 12'h4, A_BITERR + 12'h8, A_LATE};
  foreach (unmapped[index]) expect_slverr_read(unmapped[index]);
  foreach (unmapped[index]) write_register(unmapped[index], 32'hffff_ffff, RESP_SLVERR);
  foreach (read_only[index]) write_register(read_only[index], 32'h0000_0000, RESP_SLVERR);
  expect_register(A_ID, ID_VALUE);

  // SYNC values that are not allowed
  write_register(A_SYNC, {22'd0, 10'b1100010000}, RESP_SLVERR);
  write_register(A_SYNC, {22'd0, 10'b0010100101}, RESP_SLVERR);
  write_register(A_SYNC, 32'h0000_0000, RESP_SLVERR);
  expect_register(A_SYNC, {22'd0, SYNC_DEFAULT});

  // Read and write together, to different addresses
  wait_cycle(word_cycle(1, 0, 1, 10));
  fork
    write_register(A_CHIP_EN, 32'h0000_000f, RESP_OKAY);
    expect_register(A_ID, ID_VALUE);
  join

  // Read and write of LINK_EN presented together in the middle of a packet
  wait_cycle(word_cycle(1, 0, 2, 15));
  fork
    begin
      axi_write(A_LINK_EN, 32'h0000_fffe, response, done);
      write_cycle = write_taken_cycle;
    end
    begin
      axi_read(A_LINK_EN, read_data, read_response, read_done);
      read_cycle = read_taken_cycle;
    end
  join
  if (done && response === RESP_OKAY) config_write(write_cycle + 2, A_LINK_EN, 32'h0000_fffe);
  if (!done || response !== RESP_OKAY) bench_error("LINK_EN write beside a read failed");
  if (read_done) begin
    logic [31:0] expected;
    expected = (read_cycle <= write_cycle) ? 32'h0000_ffff : 32'h0000_fffe;
    $display("LINK_EN write taken in cycle %0d, read in cycle %0d", write_cycle, read_cycle);
    if (read_data !== expected || read_response !== RESP_OKAY)
      bench_error($sformatf("LINK_EN read beside its write: %h, expected %h", read_data, expected));
  end

  // Link 0 back on in the middle of a packet of window 2
  write_at(word_cycle(2, 0, 1, 12), A_LINK_EN, 32'h0000_ffff);

  // Chip counters cleared, then link counters cleared while link 4 counts
  write_at(word_cycle(2, 0, 5, 10), A_CLEAR, 32'h0000_0002);
  write_at(word_cycle(3, 4, 4, -9), A_CLEAR, 32'h0000_0001);

  // Chip 3 off in the middle of a packet, back on before group 5
  write_at(word_cycle(4, 12, 2, 16), A_CHIP_EN, 32'h0000_0007);
  write_at(word_cycle(4, 12, 5, -14), A_CHIP_EN, 32'h0000_000f);
  write_at(word_cycle(4, 12, 7, 10), A_CLEAR, 32'h0000_0004);
endtask

// ----------------------------------------------------------------------------
// Resets
// ----------------------------------------------------------------------------

function automatic void setup_resets();
  schedule_windows(7, 16'(random_below(60000)), 30);
  random_skew(56);
  startup_core_reset = CORE_RESET_MIN;
  startup_reg_reset  = REG_RESET_MIN;
  tail_cycles        = 8000;

  // Long gaps after the mid-traffic resets, so that every lane of a chip has
  // locked again well before the next header.
  pin_gap(2, 4, 16);
  pin_gap(4, 6, 16);
  tx_sync_new    = sync_new;
  tx_sync_switch = 30;
endfunction

// Presents an access in the first reg_clk cycle after a reset ends and
// checks how many reg_clk cycles pass before it is taken.
task automatic access_after_reset(longint release_cycle, int allowed, logic [11:0] address,
                                  logic [31:0] data, bit is_write);
  longint presented;
  int     waited;

  wait_cycle(release_cycle - 1);
  if (is_write) write_register(address, data, RESP_OKAY);
  else          expect_register(address, data);
  presented = is_write ? write_presented_cycle : read_presented_cycle;
  waited = int'(((is_write ? write_taken_cycle : read_taken_cycle) - presented) / 2) - 1;
  $display("access after reset taken %0d reg_clk cycles after it was presented", waited);
  if (waited > allowed)
    bench_error($sformatf("access after reset taken after %0d reg_clk cycles", waited));
endtask

task automatic body_resets();
  logic [31:0] data;
  logic [1:0]  response;
  bit          done;
  logic [15:0] link_enable;

  // SYNC and enables away from their defaults
  wait_cycle(startup_reg_reset + 2);
  write_register(A_SYNC, {22'd0, sync_new}, RESP_OKAY);
  write_register(A_LINK_EN, 32'h0000_dfff, RESP_OKAY);

  // Register port reset alone, with a read in flight
  wait_cycle(word_cycle(1, 0, 4, 10) - 4);
  fork
    axi_read(A_CHIP_EN, data, response, done);
    begin
      repeat (3) @(negedge core_clk);
      reg_reset_pulse(REG_RESET_MIN);
    end
  join
  if (done && (response !== RESP_OKAY || data !== 32'h0000_000f))
    bench_error($sformatf("read cut by a register reset returned %b %h", response, data));
  access_after_reset(reg_reset_to + 1, 3, A_SYNC, {22'd0, sync_new}, 0);
  expect_register(A_LINK_EN, 32'h0000_dfff);

  // Core reset alone, with an access at its first edge
  wait_cycle(word_cycle(2, 0, 3, 10));
  fork
    core_reset_pulse(CORE_RESET_MIN);
    begin
      axi_read(A_ID, data, response, done);
      if (done && !(response === RESP_SLVERR || (response === RESP_OKAY && data === ID_VALUE)))
        bench_error($sformatf("read at a core reset returned %b %h", response, data));
    end
  join
  access_after_reset(core_reset_to + 1, 4, A_SYNC, {22'd0, sync_new}, 1);
  expect_register(A_LINK_EN, 32'h0000_ffff);

  // Both resets together at their minimum lengths
  wait_cycle(word_cycle(4, 0, 5, 10));
  both_resets_pulse();
  access_after_reset(reg_reset_to + 1, 4, A_SYNC, {22'd0, sync_new}, 1);

  // Register reset in each cycle of a write and of a read
  wait_cycle(latest_frame_end(window_total - 1) + 600);
  link_enable = 16'hffff;
  for (int offset = 0; offset < 6; offset++) begin
    logic [15:0] written;
    written = link_enable ^ 16'h1000;
    fork
      axi_write(A_LINK_EN, {16'd0, written}, response, done);
      begin
        longint previous;
        previous = write_taken_cycle;
        while (write_taken_cycle == previous) @(negedge core_clk);
        repeat (offset) @(negedge core_clk);
        reg_reset_pulse(REG_RESET_MIN);
      end
    join
    wait_cycle(reg_reset_to + 3);
    read_register(A_LINK_EN, data);
    if (data[15:0] !== link_enable && data[15:0] !== written)
      bench_error($sformatf("LINK_EN %h after a register reset in a write, expected %h or %h",
                            data[15:0], link_enable, written));
    link_enable = data[15:0];
    config_write(cycle, A_LINK_EN, {16'd0, link_enable});

    fork
      axi_read(A_ID, data, response, done);
      begin
        longint previous;
        previous = read_taken_cycle;
        while (read_taken_cycle == previous) @(negedge core_clk);
        repeat (offset) @(negedge core_clk);
        reg_reset_pulse(REG_RESET_MIN);
      end
    join
    if (done && (response !== RESP_OKAY || data !== ID_VALUE))
      bench_error($sformatf("read cut by a register reset returned %b %h", response, data));
    wait_cycle(reg_reset_to + 3);
  end
  expect_register(A_ID, ID_VALUE);

  core_reset_sweep();
endtask

// ----------------------------------------------------------------------------
// Core reset across the register crossings
// ----------------------------------------------------------------------------

// The core reset falls at each offset from the cycle in which a write or a
// read is presented, from a reset that has ended before the ready output
// would rise to one that comes while the response waits to be taken. In
// between it meets the ready, the take, the write strobe, the read data
// and the response of the access.
localparam int SWEEP_FIRST = -6;
localparam int SWEEP_LAST  = 8;

task automatic core_reset_sweep();
  for (int offset = SWEEP_FIRST; offset <= SWEEP_LAST; offset++) core_reset_in_access(1, offset);
  for (int offset = SWEEP_FIRST; offset <= SWEEP_LAST; offset++) core_reset_in_access(0, offset);
endtask

task automatic core_reset_in_access(bit is_write, int offset);
  logic [31:0] data;
  logic [1:0]  response;
  bit          done;
  longint      start;
  longint      presented;
  longint      reset_cycle;
  longint      reset_end;
  longint      taken;
  longint      answered;
  logic [3:0]  chip_enable;
  int          link;
  int          chip;

  // Configuration away from its reset values and one counted event
  write_register(A_LINK_EN, 32'h0000_7fff, RESP_OKAY);
  write_register(A_SYNC, {22'd0, sync_new}, RESP_OKAY);
  link = 4 + (offset - SWEEP_FIRST) % 8;
  chip = (offset - SWEEP_FIRST) % 4;
  wait_cycle(cycle + 30);
  flip_word(link, (4 * (cycle + 4) - link_delay[link]) / 10 + 2, 10'b0000010000);
  wait_cycle(cycle + 24);
  expect_counter(C_BITERR + link);

  // Access and reset. The master holds the response for six reg_clk
  // cycles, so a late reset finds it waiting.
  start     = cycle + 10 + cycle % 2;
  presented = start + 2;
  response_wait = 6;
  fork
    begin
      wait_cycle(start);
      if (is_write) begin
        axi_write(A_CHIP_EN, 32'h0000_0006, response, done);
        taken    = write_taken_cycle;
        answered = write_response_cycle;
      end else begin
        axi_read(A_SYNC, data, response, done);
        taken    = read_taken_cycle;
        answered = read_response_cycle;
      end
    end
    begin
      wait_cycle(presented + offset);
      reset_cycle = cycle;
      reset_end   = cycle + CORE_RESET_MIN;
      core_reset_pulse(CORE_RESET_MIN);
      if (is_write) access_after_reset(core_reset_to + 1, 4, A_LINK_EN, 32'h0000_ffff, 0);
      else          access_after_reset(core_reset_to + 1, 4, A_LINK_EN, 32'h0000_3fff, 1);
    end
  join
  response_wait = -1;

  // Response. The two synchroniser stages put the core in reset after the
  // second core_clk edge with core_rst_n low. An access answered up to that
  // edge keeps OKAY, one taken earlier and answered later ends with SLVERR,
  // and one taken after the reset works.
  $display("core reset at %0d in a %s presented at %0d: taken %0d, response %b at %0d",
           reset_cycle, is_write ? "write" : "read", presented, taken, response, answered);
  if (!done)
    bench_error("access lost in a core reset");
  else if (taken > reset_end && response !== RESP_OKAY)
    bench_error($sformatf("access taken after a core reset: response %b", response));
  else if (taken <= reset_end && answered <= reset_cycle + 2 && response !== RESP_OKAY)
    bench_error($sformatf("access answered before a core reset acted: response %b", response));
  else if (taken <= reset_end && answered > reset_cycle + 2 && response !== RESP_SLVERR)
    bench_error($sformatf("access cut by a core reset: response %b", response));
  if (done && !is_write && response === RESP_OKAY &&
      data !== {22'd0, (taken > reset_end) ? SYNC_DEFAULT : sync_new})
    bench_error($sformatf("SYNC read across a core reset returned %h", data));

  // Configuration, status and counters after the reset. Only a write
  // taken after the reset keeps its value.
  chip_enable = (done && is_write && taken > reset_end) ? 4'h6 : 4'hf;
  if (chip_enable != 4'hf) config_write(taken + 2, A_CHIP_EN, {28'd0, chip_enable});
  expect_register(A_CHIP_EN, {28'd0, chip_enable});
  expect_register(A_SYNC, {22'd0, SYNC_DEFAULT});
  if (!is_write) expect_register(A_LINK_EN, 32'h0000_3fff);
  expect_register(A_LOCKED, locked_value());
  expect_register(A_WINDOW + 12'(4 * chip), {15'd0, win_set[chip], win_set[chip] ? win_current[chip] : 16'd0});
  expect_counter(C_BITERR + link);
endtask

// ----------------------------------------------------------------------------
// Counter saturation
// ----------------------------------------------------------------------------

// Every link sends back-to-back packets whose headers carry a double error
// in cw[1:0]. Only the links of chip 3 are enabled, which keeps the run
// short, and that chip drops four headers every 92.5 cycles. DROP[3] passes
// 0xFFFF in packet 16,384 and must stay there to the end of the stream.
localparam int SATURATION_PACKETS = 16400;
localparam int SATURATION_CHECK   = 16392;
localparam int PROGRESS_CHECK     = 16000;

function automatic void setup_saturation();
  schedule_windows(1, 16'(random_below(60000)), 50);
  for (int chip = 0; chip < CHIPS; chip++) window_active[0][chip] = 0;
  stream_setup(200, SATURATION_PACKETS, 50'h3);
  tail_cycles = stream_to;
endfunction

function automatic longint stream_packet_cycle(int packet);
  return stream_from + longint'(PACKET_BITS) * longint'(packet) / 4;
endfunction

task automatic body_saturation();
  logic [31:0] data;
  int          headers;

  wait_cycle(startup_reg_reset + 2);
  write_register(A_LINK_EN, 32'h0000_f000, RESP_OKAY);

  // Count on the way up, within two packet groups of the headers sent
  wait_cycle(stream_packet_cycle(PROGRESS_CHECK));
  read_register(A_DROP + 12'hc, data);
  headers = 4 * int'((4 * (read_taken_cycle - stream_from) + PACKET_BITS - 50) / PACKET_BITS);
  if (data > 32'(headers) || data + 32'd8 < 32'(headers))
    bench_error($sformatf("DROP[3] reads %0d after %0d dropped headers", data, headers));

  // Saturated, then still saturated at the end of the stream
  wait_cycle(stream_packet_cycle(SATURATION_CHECK));
  expect_register(A_DROP + 12'hc, 32'h0000_ffff);
  wait_cycle(stream_to + 40);
  count_min[C_DROP + 3] = 16'hffff;
  count_max[C_DROP + 3] = 16'hffff;
endtask

// ----------------------------------------------------------------------------
// End of every run
// ----------------------------------------------------------------------------

task automatic final_checks();
  logic [31:0] data;

  expect_register(A_ID, ID_VALUE);
  expect_register(A_LINK_EN, {16'd0, cfg_link_en});
  expect_register(A_CHIP_EN, {28'd0, cfg_chip_en});
  expect_register(A_SYNC, {22'd0, cfg_sync});
  expect_register(A_LOCKED, locked_value());
  expect_register(A_WAIT_SET, {28'd0, wait_set()});

  for (int chip = 0; chip < CHIPS; chip++) begin
    read_register(A_WINDOW + 12'(4 * chip), data);
    if (data[16] !== win_set[chip] ||
        (win_set[chip] && data[15:0] !== win_current[chip] &&
         !(win_closed[chip] && data[15:0] === win_current[chip] + 16'd1)))
      bench_error($sformatf("WINDOW[%0d] reads %h, expected set %b window %h", chip, data,
                            win_set[chip], win_current[chip]));
  end

  check_counters();
endtask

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

// Bits of an idle word to flip so that its first six bits come within two
// bits of the marker: every bit in which they differ from it but two.
function automatic logic [9:0] marker_flips(logic [9:0] sync);
  logic [5:0] differ;
  int         kept;

  differ = sync[9:4] ^ MARKER;
  kept   = 0;
  for (int position = 0; position < 6 && kept < 2; position++)
    if (differ[position]) begin
      differ[position] = 1'b0;
      kept++;
    end
  return {differ, 4'd0};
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
    "chips":        body_chips();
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

  setup_run_ahead();
  append_restart(3, 3);
endfunction

task automatic body_chips();
  restart_case();
endtask

// Chip 3 runs one window ahead in window RUN_AHEAD, after the plain window
// 8. Its group-5 header on lane 0 carries two bit errors, and the one on
// lane 1 arrives as the code word of channel 29, window RUN_AHEAD + 1,
// length 32 with one bit error, as a triple error can leave it. Chip 3
// closes RUN_AHEAD on that header, after the banks of window 8 have been
// read, and RUN_AHEAD + 1 after its samples. It then adopts RUN_AHEAD
// again by the two-group rule and closes it at group 7. RUN_AHEAD starts
// with chip 3 alone when chips 0 to 2 time out, and RUN_AHEAD + 1 follows
// with chip 3 alone. Both stall from their first beat, so chip 3's next
// close takes its bank back at beat 6. Every later close of either window
// is late, and neither may leave a second time.
localparam int RUN_AHEAD   = 9;
localparam int AHEAD_GROUP = 5;

function automatic longint group_end(int n, int chip, int g);
  longint latest;

  latest = 0;
  for (int lane = 0; lane < 4; lane++) begin
    longint last;
    last = slot_last_cycle(4 * chip + lane, group_slot(n, chip, g) + PACKET_WORDS - 1);
    if (last > latest) latest = last;
  end
  return latest;
endfunction

function automatic void setup_run_ahead();
  logic [49:0] code;
  longint      ahead_end;

  append_windows(4, 30);
  code = header_encode(header_data(5'd29, window_number[RUN_AHEAD + 1], 6'd32));
  flip_header(RUN_AHEAD, 12, AHEAD_GROUP, 43, 9);
  force_header(RUN_AHEAD, 13, AHEAD_GROUP, code ^ (50'd1 << 20));
  plan_overrun(window_number[RUN_AHEAD], LONG_STALL_BEAT, 4'b1000);
  plan_overrun(window_number[RUN_AHEAD + 1], LONG_STALL_BEAT, 4'b1000);

  // The first stall outlasts the close of RUN_AHEAD + 1 at the end of the
  // miscorrected packet. The second starts after it and outlasts the close
  // of RUN_AHEAD at group 7.
  ahead_end = group_end(RUN_AHEAD, 3, AHEAD_GROUP);
  queue_stall(RUN_AHEAD, 0, 60);
  queue_stall(RUN_AHEAD + 1, 0, int'(scheduled_frame_end(RUN_AHEAD, 3) - ahead_end) + 20);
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

  // Chip 2 has link 11 alone from window 5 on. Two bit errors in its
  // group-0 header of window 6 leave that release with no valid header
  // after window 5 has closed on group 7.
  flip_header(6, 11, 0, 44, 21);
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
// 2 and 3, and 512 in the release cycle, where the close hands the banks
// back (the budget). Beat 511 puts it in the cycle of their last read, which
// cuts the window. The last two cut the window in the middle of a vector of
// chips 0 and 1 and at the start of a vector.
localparam int STALLED_WINDOWS = 5;

int stall_beat [STALLED_WINDOWS];

function automatic int stalled_window(int index);
  return 2 * index + 1;
endfunction

function automatic int stall_for_beat(int n, int beat);
  return int'(latest_frame_end(n + 1) - latest_frame_end(n)) - beat;
endfunction

// Staggered closes. Chips 2 and 3 send the next window of STAGGER_CUT and
// the two windows after STAGGER_DROP and STAGGER_RACE four words (10
// cycles) after chips 0 and 1. In STAGGER_CUT the first closes cut the
// window at beat 2 of vector 20, and the later ones find the banks of chips
// 2 and 3 still in that vector. In STAGGER_DROP out_ready stays low from
// the first beat until both groups have closed the two windows after it,
// so the first of them is dropped before its first beat by take-backs in
// two cycles. STAGGER_RACE ends its stall so that its last vector leaves
// the address register between those two take-backs, and the dropped
// window must still show nothing. Every cut or dropped window counts once
// in OVERRUN.
localparam int STAGGER_WORDS = 4;
localparam int STAGGER_CUT   = 2 * STALLED_WINDOWS + 1;
localparam int STAGGER_BEAT  = 16 * 20 + 2;
localparam int STAGGER_DROP  = STAGGER_CUT + 3;
localparam int STAGGER_RACE  = STAGGER_DROP + 4;

// Take-back cases of GAP_CASES windows from GAP_FIRST on, every other one,
// then DROP_CASES waiting windows dropped in one cycle, every third one.
localparam int GAP_FIRST  = STAGGER_RACE + 4;
localparam int GAP_CASES  = 23;
localparam int DROP_FIRST = GAP_FIRST + 2 * GAP_CASES;
localparam int DROP_CASES = 2;

// CHIP_EN leaves chips 2 and 3 alone in window PAIR_FIRST and chips 0
// and 1 alone in the window after it, and out_ready stays low from the
// first beat of PAIR_FIRST until 50 cycles after the last frame word of
// PAIR_FIRST + 2, which all four chips send. Their closes of that window
// come in one cycle: chips 2 and 3 cut PAIR_FIRST at beat 6 and chips 0
// and 1 drop the waiting window, two overruns in one cycle.
localparam int PAIR_FIRST = DROP_FIRST + 3 * DROP_CASES + 1;

// Window START_DROP waits with the banks of all four chips while a stall
// holds the window before it, which the closes of START_DROP cut at beat
// 6. The stall ends so that the reader is free to start START_DROP in the
// cycle in which chips 0 and 1 close the window after it, four words
// before chips 2 and 3. Their take-backs drop START_DROP whole.
localparam int START_DROP = PAIR_FIRST + 4;

// After these, chip 0 runs alone and out_ready stays low from the first
// beat of a window until that chip has closed the two windows after it.
// The first close takes back the bank of the vector in progress. The
// second takes back the bank of the next window, which has not started,
// in the same vector. Each take-back is an overrun, and the waiting window
// is dropped without a beat.
localparam int LONG_STALL = START_DROP + 2;

// While the stall lasts, beats 0 to 5 wait in the macro output, the capture,
// select and output registers and the two-entry skid buffer (design
// specification, sections 5.9 and 6.1), and the address register holds
// beat 6.
localparam int LONG_STALL_BEAT = 6;

function automatic int stagger_cycles(int n);
  return int'(scheduled_frame_end(n, 2) - scheduled_frame_end(n, 0));
endfunction

// ----------------------------------------------------------------------------
// Closes around the gap after the last read
// ----------------------------------------------------------------------------

// A chip's gap runs from the cycle after its last read of the window is
// issued to the cycle in which that read is captured, and the reader still
// holds the bank through it. A close in the gap hands the bank back, and
// nothing is counted or marked lost. In each case window n stalls from its
// first beat for as long as puts a chosen beat, the anchor, in the address
// register when the early chips close window n + 1, leaving the later
// stalls aside. The late chips close 2, 4 or 8 words (5, 10 or 20 cycles)
// after the early ones.
//
// After the first stall the skid buffer keeps one beat, so the address
// register runs five beats ahead of the port. A later stall that starts
// with beat j on the port in cycle T issues beat j + 5 in cycle T, then
// holds beat j + 6 in the address register for its L cycles and issues it
// in cycle T + L + 1. A bank whose last read is beat j + 5 therefore stays
// with the reader from T + 1 to T + L + 1, the cycle in which that read is
// captured. Window n is whole, cut at beat 0 of vector 21 (beat 336), or
// cut at a middle beat or at beat 15 of vector 20 (beats 320 to 335).
string       gap_label       [$];
logic [3:0]  gap_late        [$];
int          gap_words       [$];
int          gap_anchor_beat [$];
int          gap_from        [$];
int          gap_length      [$];
int          gap_from_next   [$];
int          gap_length_next [$];
int          gap_early_beat  [$];
int          gap_late_beat   [$];
logic [3:0]  gap_probed      [$];
int          gap_offset      [$];

// The early and late beats are those of the address register at the two
// closes, as the model takes them. The probed chips must close the given
// number of cycles after their last read.
function automatic void add_gap_case(string label, logic [3:0] late, int words, int anchor_beat,
                                     int from_first, int length_first, int from_second,
                                     int length_second, int early_beat, int late_beat,
                                     logic [3:0] probed, int offset);
  gap_label.push_back(label);
  gap_late.push_back(late);
  gap_words.push_back(words);
  gap_anchor_beat.push_back(anchor_beat);
  gap_from.push_back(from_first);
  gap_length.push_back(length_first);
  gap_from_next.push_back(from_second);
  gap_length_next.push_back(length_second);
  gap_early_beat.push_back(early_beat);
  gap_late_beat.push_back(late_beat);
  gap_probed.push_back(probed);
  gap_offset.push_back(offset);
endfunction

function automatic void gap_cases();
  // Whole window, chips 2 and 3 with beat 511 held in the output stage
  add_gap_case("chips 2, 3 in the first cycle of their gap", 4'b0000, 0, 512, 506, 6, 0, 0,
               512, 512, 4'b1100, 1);
  add_gap_case("chips 2, 3 in the last cycle of their gap", 4'b0000, 0, 518, 506, 6, 0, 0,
               512, 512, 4'b1100, 7);
  add_gap_case("chips 2, 3 one cycle after their gap", 4'b0000, 0, 519, 506, 6, 0, 0,
               512, 512, 4'b1100, 8);

  // A gap of 100 cycles, in which the packers of chips 2 and 3 write the
  // next window's first packets into the banks handed back
  add_gap_case("chips 2, 3 at the start of a 100-cycle gap", 4'b0000, 0, 512, 506, 100, 0, 0,
               512, 512, 4'b1100, 1);

  // Whole window, chips 0 and 1 with beat 503 held, chips 2 and 3 late
  add_gap_case("chips 0, 1 at their last read", 4'b1100, 8, 503, 498, 6, 0, 0,
               503, 512, 4'b0011, 0);
  add_gap_case("chips 0, 1 in the first cycle of their gap", 4'b1100, 8, 504, 498, 6, 0, 0,
               504, 512, 4'b0011, 1);
  add_gap_case("chips 0, 1 in the last cycle of their gap", 4'b1100, 8, 510, 498, 6, 0, 0,
               504, 512, 4'b0011, 7);
  add_gap_case("chips 0, 1 in their one-cycle gap", 4'b1100, 8, 504, 0, 0, 0, 0,
               504, 512, 4'b0011, 1);
  add_gap_case("chips 0, 1 in their gap, chips 2, 3 cut at beat 504", 4'b1100, 2, 504,
               498, 12, 0, 0, 504, 504, 4'b0011, 1);

  // Cut by chips 0 and 1 in the middle of vector 20, chips 2 and 3 late
  add_gap_case("cut at beat 325, chips 2, 3 at their last read", 4'b1100, 4, 325, 330, 4, 0, 0,
               325, 335, 4'b1100, 0);
  add_gap_case("cut at beat 326, chips 2, 3 in the first cycle of their gap", 4'b1100, 4, 326,
               330, 4, 0, 0, 326, 336, 4'b1100, 1);
  add_gap_case("cut at beat 330, chips 2, 3 in the last cycle of their gap", 4'b1100, 4, 330,
               330, 4, 0, 0, 330, 336, 4'b1100, 5);

  // Cut by chips 2 and 3 in the first half of vector 20, chips 0 and 1 late
  add_gap_case("cut at beat 322, chips 0, 1 at their last read", 4'b0011, 2, 322, 322, 3, 0, 0,
               322, 327, 4'b0011, 0);
  add_gap_case("cut at beat 323, chips 0, 1 in the first cycle of their gap", 4'b0011, 2, 323,
               322, 3, 0, 0, 323, 328, 4'b0011, 1);
  add_gap_case("cut at beat 326, chips 0, 1 in the last cycle of their gap", 4'b0011, 2, 326,
               322, 3, 0, 0, 326, 328, 4'b0011, 4);

  // Cut by chip 2 at beat 15 of vector 20, held in the address register
  // for 8 cycles, then beat 335 held in the output stage for 4 cycles.
  // Chips 0, 1 and 3 late.
  add_gap_case("cut at beat 335, chips 0, 1, 3 at the last read of chip 3", 4'b1011, 2, 338,
               329, 8, 330, 4, 335, 335, 4'b1000, 0);
  add_gap_case("cut at beat 335, chips 0, 1, 3 in the first cycle of their gaps", 4'b1011, 2,
               339, 329, 8, 330, 4, 335, 336, 4'b1000, 1);
  add_gap_case("cut at beat 335, chip 3 in the last cycle of its gap", 4'b1011, 2, 343,
               329, 8, 330, 4, 335, 336, 4'b1000, 5);

  // Cut by chips 0 and 1 at beat 336, held in the address register for 8
  // cycles and not emitted. Chips 2 and 3 late.
  add_gap_case("cut at beat 336, chips 2, 3 as the vector is dropped", 4'b1100, 2, 339,
               330, 8, 0, 0, 336, 336, 4'b1100, 9);
  add_gap_case("cut at beat 336, chips 2, 3 in their gap", 4'b1100, 2, 340,
               330, 8, 0, 0, 336, 337, 4'b1100, 10);
  add_gap_case("cut at beat 336, chips 2, 3 one cycle after their gap", 4'b1100, 2, 341,
               330, 8, 0, 0, 336, 337, 4'b1100, 11);

  // Several chips in one cycle
  add_gap_case("chips 1, 2 cut at beat 324 in one cycle, chips 0, 3 late", 4'b1001, 4, 324,
               0, 0, 0, 0, 324, 334, 4'b0000, 0);
  add_gap_case("all chips cut at beat 331 in one cycle", 4'b0000, 0, 331, 0, 0, 0, 0,
               331, 331, 4'b0000, 0);
endfunction

function automatic int lowest_chip(logic [3:0] chips);
  for (int chip = 0; chip < CHIPS; chip++)
    if (chips[chip]) return chip;
  return 0;
endfunction

function automatic void setup_gap_cases();
  gap_cases();
  if (gap_label.size() != GAP_CASES)
    bench_error($sformatf("scenario: %0d gap cases, planned %0d", gap_label.size(), GAP_CASES));

  foreach (gap_label[index]) begin
    int n;
    n = GAP_FIRST + 2 * index;
    for (int chip = 0; chip < CHIPS; chip++)
      if (gap_late[index][chip]) group_gap[n + 1][chip][0] += gap_words[index];
    plan_overrun(window_number[n], gap_early_beat[index], ~gap_late[index]);
    if (gap_late[index] != 0) plan_overrun(window_number[n], gap_late_beat[index], gap_late[index]);
  end

  // Waiting windows dropped in one cycle by all chips, and by chips 0 and 3
  // with chips 1 and 2 four words later
  for (int index = 0; index < DROP_CASES; index++) begin
    int n;
    n = DROP_FIRST + 3 * index;
    plan_overrun(window_number[n], LONG_STALL_BEAT);
    plan_overrun(window_number[n + 1], 0, (index == 0) ? 4'b1111 : 4'b1001);
    if (index == 1)
      for (int chip = 1; chip <= 2; chip++) group_gap[n + 2][chip][0] += STAGGER_WORDS;
  end
endfunction

function automatic void queue_stall(int n, int from_beat, int cycles);
  queued_window.push_back(window_number[n]);
  queued_from.push_back(from_beat);
  queued_cycles.push_back(cycles);
endfunction

function automatic bit model_counted(int n);
  return overrun_counted.exists(window_number[n]) && overrun_counted[window_number[n]];
endfunction

task automatic gap_case(int index);
  logic [31:0] count_before;
  logic [31:0] count_after;
  logic [3:0]  early;
  longint      early_close;
  longint      late_close;
  int          n;
  int          expected;

  n           = GAP_FIRST + 2 * index;
  early       = ~gap_late[index];
  early_close = scheduled_frame_end(n + 1, lowest_chip(early)) + 6;
  late_close  = early_close;
  if (gap_late[index] != 0)
    late_close = scheduled_frame_end(n + 1, lowest_chip(gap_late[index])) + 6;

  wait_cycle(latest_frame_end(n) - 60);
  read_register(A_OVERRUN, count_before);
  queue_stall(n, 0, int'(early_close - 6 - latest_frame_end(n)) - gap_anchor_beat[index]);
  if (gap_length[index] > 0) queue_stall(n, gap_from[index], gap_length[index]);
  if (gap_length_next[index] > 0) queue_stall(n, gap_from_next[index], gap_length_next[index]);

  // Close after the last read, measured by the probes
  probe_after(late_close);
  if (reader_probed)
    for (int chip = 0; chip < CHIPS; chip++) begin
      longint last_read;
      if (!gap_probed[index][chip]) continue;
      last_read = probe_read_cycle[2 * chip] > probe_read_cycle[2 * chip + 1] ?
                  probe_read_cycle[2 * chip] : probe_read_cycle[2 * chip + 1];
      if (probe_close_cycle[chip] - last_read != gap_offset[index])
        bench_error($sformatf("probe: window %h: %s: chip %0d closes %0d cycles after its %s %0d",
                              window_number[n], gap_label[index], chip,
                              probe_close_cycle[chip] - last_read, "last read, planned",
                              gap_offset[index]));
    end

  wait_cycle(late_close + 40);
  read_register(A_OVERRUN, count_after);
  expected = model_counted(n);
  $display("window %h: %s, OVERRUN +%0d", window_number[n], gap_label[index],
           count_after - count_before);
  if (count_after - count_before != expected)
    bench_error($sformatf("window %h: %s: OVERRUN from %0d to %0d, expected +%0d", window_number[n],
                          gap_label[index], count_before, count_after, expected));
endtask

// As drop_staggered, with the take-backs of window n + 1 planned by the
// case, and OVERRUN compared with the model's count of the case.
task automatic drop_case(int n, string label);
  logic [31:0] count_before;
  logic [31:0] count_after;
  int          expected;

  wait_cycle(latest_frame_end(n) - 60);
  read_register(A_OVERRUN, count_before);
  queue_stall(n, 0, int'(latest_frame_end(n + 2) - latest_frame_end(n)) + 40);
  wait_cycle(latest_frame_end(n + 2) + 30);
  read_register(A_OVERRUN, count_after);
  expected = int'(model_counted(n)) + int'(model_counted(n + 1));
  $display("window %h: dropped while waiting by %s, OVERRUN +%0d", window_number[n + 1], label,
           count_after - count_before);
  if (count_after - count_before != expected)
    bench_error($sformatf("window %h: dropped while waiting by %s: OVERRUN from %0d to %0d, %s +%0d",
                          window_number[n + 1], label, count_before, count_after, "expected",
                          expected));
endtask

// Reads OVERRUN around a case and compares the change with the model's
// count of the given windows.
task automatic check_overruns(string label, int first, int count, logic [31:0] count_before);
  logic [31:0] count_after;
  int          expected;

  read_register(A_OVERRUN, count_after);
  expected = 0;
  for (int n = first; n < first + count; n++) expected += int'(model_counted(n));
  $display("window %h: %s, OVERRUN +%0d", window_number[first], label, count_after - count_before);
  if (count_after - count_before != expected)
    bench_error($sformatf("window %h: %s: OVERRUN from %0d to %0d, expected +%0d",
                          window_number[first], label, count_before, count_after, expected));
endtask

task automatic overrun_pair_case();
  logic [31:0] count_before;
  longint      last_end;

  last_end = latest_frame_end(PAIR_FIRST + 2);
  write_at(slot_first_cycle(0, window_start[PAIR_FIRST]) - 4, A_CHIP_EN, 32'h0000_000c);
  wait_cycle(latest_frame_end(PAIR_FIRST) - 60);
  read_register(A_OVERRUN, count_before);
  stall_window_at(PAIR_FIRST, int'(last_end - latest_frame_end(PAIR_FIRST)) + 40);
  write_at(slot_first_cycle(0, window_start[PAIR_FIRST + 1]) - 4, A_CHIP_EN, 32'h0000_0003);
  write_at(slot_first_cycle(0, window_start[PAIR_FIRST + 2]) - 4, A_CHIP_EN, 32'h0000_000f);
  wait_cycle(last_end + 80);
  check_overruns("cut and drop in one cycle", PAIR_FIRST, 2, count_before);
endtask

// Beat b of a window is in the reader's address register 7 + b cycles
// after the window's last frame word, and S cycles of out_ready low delay
// every later beat by S - 1 (design specification, section 6.2). The
// window cut at beat 6 ends with beat 15, which frees the reader 21 + S
// cycles after the frame end.
task automatic start_drop_case();
  logic [31:0] count_before;
  longint      early_close;
  int          held;

  held        = START_DROP - 1;
  early_close = scheduled_frame_end(START_DROP + 1, 0) + 6;
  wait_cycle(latest_frame_end(held) - 60);
  read_register(A_OVERRUN, count_before);
  stall_window_at(held, int'(early_close - latest_frame_end(held)) - 21);
  wait_cycle(latest_frame_end(START_DROP + 1) + 40);
  check_overruns("take-back in the start cycle", held, 2, count_before);
endtask

// ----------------------------------------------------------------------------
// Back-pressure run
// ----------------------------------------------------------------------------

function automatic void setup_backpressure();
  int base;

  schedule_windows(LONG_STALL + 3, 16'(random_below(60000)), 50);
  base = random_below(10);
  for (int link = 0; link < LINKS; link++) link_delay[link] = base;

  for (int chip = 2; chip < CHIPS; chip++) begin
    group_gap[STAGGER_CUT + 1][chip][0] += STAGGER_WORDS;
    for (int n = 1; n <= 2; n++) begin
      group_gap[STAGGER_DROP + n][chip][0] += STAGGER_WORDS;
      group_gap[STAGGER_RACE + n][chip][0] += STAGGER_WORDS;
    end
  end

  stall_beat = '{K_OVR + 1, K_OVR, K_OVR - 1, 16 * 29 + 3, 16 * 30};
  for (int index = 0; index < STALLED_WINDOWS; index++)
    plan_overrun(window_number[stalled_window(index)], stall_beat[index]);

  plan_overrun(window_number[STAGGER_CUT], STAGGER_BEAT, 4'b0011);
  plan_overrun(window_number[STAGGER_CUT], STAGGER_BEAT + stagger_cycles(STAGGER_CUT + 1), 4'b1100);
  plan_overrun(window_number[STAGGER_DROP], LONG_STALL_BEAT);
  plan_overrun(window_number[STAGGER_DROP + 1], 0);
  plan_overrun(window_number[STAGGER_RACE], LONG_STALL_BEAT);
  plan_overrun(window_number[STAGGER_RACE + 1], 0);

  setup_gap_cases();

  // Lock again after each CHIP_EN write
  for (int n = PAIR_FIRST; n < PAIR_FIRST + 3; n++) pin_gap(n, 0, 16);
  plan_overrun(window_number[PAIR_FIRST], LONG_STALL_BEAT, 4'b1100);
  plan_overrun(window_number[PAIR_FIRST + 1], 0, 4'b0011);

  for (int chip = 2; chip < CHIPS; chip++) group_gap[START_DROP + 1][chip][0] += STAGGER_WORDS;
  plan_overrun(window_number[START_DROP - 1], LONG_STALL_BEAT);
  plan_overrun(window_number[START_DROP], 0, 4'b0011);

  plan_overrun(window_number[LONG_STALL], LONG_STALL_BEAT, 4'b0001);
  plan_overrun(window_number[LONG_STALL + 1], 0, 4'b0001);
endfunction

task automatic stall_window_at(int n, int cycles);
  wait_cycle(latest_frame_end(n) - 30);
  stall_window  = window_number[n];
  stall_cycles  = cycles;
  stall_done    = 0;
  stall_from    = -1;
  stall_started = 0;
  stall_armed   = 1;
  $display("window %h: out_ready low for %0d cycles, budget %0d", window_number[n], cycles,
           latest_frame_end(n + 1) - latest_frame_end(n) - K_OVR);
endtask

// Returns at a rising edge, once the probes hold the events of the cycle.
task automatic probe_after(longint target);
  wait_cycle(target);
  @(posedge core_clk);
endtask

// Delays behind K_OVR, measured at the reader's ports for window n with
// stalled cycles of out_ready low from its first beat. The probes exist
// only in the build of tests/probes/run.sh. A bank is released at the edge
// at which its capture register takes the last word, one cycle after its
// last read, and a close in that cycle hands it back.
task automatic measure_release(int n, int stalled);
  longint frame_end;
  longint next_end;
  longint last_close;
  longint low_read;
  longint high_read;
  longint next_close;
  int     read_delay;
  int     slack;

  frame_end  = latest_frame_end(n);
  next_end   = latest_frame_end(n + 1);
  read_delay = (stalled > 0) ? stalled - 1 : 0;
  probe_after(frame_end + 12);
  if (!reader_probed) begin
    $display("window %h: no reader probe in this build, release delays not measured",
             window_number[n]);
    return;
  end

  // Close and start
  last_close = 0;
  for (int chip = 0; chip < CHIPS; chip++) begin
    if (probe_close_cycle[chip] - frame_end != 6)
      bench_error($sformatf("probe: window %h: close of chip %0d seen in cycle %0d",
                            window_number[n], chip, probe_close_cycle[chip] - frame_end));
    if (probe_close_cycle[chip] > last_close) last_close = probe_close_cycle[chip];
  end
  if (probe_start_cycle != last_close + 1)
    bench_error($sformatf("probe: window %h: first read %0d cycles after the last close",
                          window_number[n], probe_start_cycle - last_close));

  // Last reads and the next close
  probe_after(next_end + 6);
  low_read   = 0;
  high_read  = 0;
  next_close = next_end + 1000;
  for (int bank = 0; bank < 8; bank++) begin
    if (bank < 4 && probe_read_cycle[bank] > low_read)  low_read  = probe_read_cycle[bank];
    if (bank >= 4 && probe_read_cycle[bank] > high_read) high_read = probe_read_cycle[bank];
  end
  for (int chip = 2; chip < CHIPS; chip++)
    if (probe_close_cycle[chip] < next_close) next_close = probe_close_cycle[chip];
  slack = int'(next_close - high_read - 1);

  $display("window %h: closes seen in cycle %0d, first read in %0d, last reads in %0d and %0d",
           window_number[n], last_close - frame_end, probe_start_cycle - frame_end,
           low_read - frame_end, high_read - frame_end);
  $display("window %h: out_ready low %0d cycles, next closes seen in cycle D + %0d (D = %0d), %0d %s",
           window_number[n], stalled, next_close - next_end, next_end - frame_end, slack,
           "cycles after the release cycle of the banks of chips 2 and 3");
  if (low_read - frame_end != 510 + read_delay || high_read - frame_end != 518 + read_delay)
    bench_error($sformatf("probe: window %h: last reads in cycles %0d and %0d, expected %0d and %0d",
                          window_number[n], low_read - frame_end, high_read - frame_end,
                          510 + read_delay, 518 + read_delay));
  if (next_close - next_end != 6)
    bench_error($sformatf("probe: window %h: next close seen in cycle D + %0d", window_number[n],
                          next_close - next_end));
  if (stalled > 0) begin
    $display("window %h: measured K_OVR %0d", window_number[n], next_end - frame_end - stalled - slack);
    if (next_end - frame_end - stalled - slack != K_OVR)
      bench_error($sformatf("probe: window %h: measured K_OVR %0d, expected %0d", window_number[n],
                            next_end - frame_end - stalled - slack, K_OVR));
  end
endtask

// Window n stalls from its first beat, so the closes of n + 1 cut it at
// beat 6 and those of n + 2 drop n + 1 while it waits.
task automatic drop_staggered(int n, int stalled);
  logic [31:0] data;

  stall_window_at(n, stalled);
  wait_cycle(latest_frame_end(n + 2) + 30);
  read_register(A_OVERRUN, data);
  $display("window %h: dropped while waiting by take-backs in cycles %0d and %0d, OVERRUN %0d",
           window_number[n + 1], scheduled_frame_end(n + 2, 0) + 6, scheduled_frame_end(n + 2, 2) + 6,
           data);
  if (data != count_max[C_OVERRUN])
    bench_error($sformatf("OVERRUN reads %0d after window %h was dropped by %s, expected %0d",
                          data, window_number[n + 1], "take-backs in two cycles",
                          count_max[C_OVERRUN]));
endtask

task automatic body_backpressure();
  logic [31:0] overruns_before;
  logic [31:0] overruns_after;
  string       outcome;

  fork
    measure_release(0, 0);
    measure_release(1, stall_for_beat(1, stall_beat[0]));
  join_none

  // The budget at the port: D - K_OVR cycles of out_ready low leave the
  // window whole, one cycle more gives an overrun.
  for (int index = 0; index < STALLED_WINDOWS; index++) begin
    int n;
    int expected;
    n = stalled_window(index);
    stall_window_at(n, stall_for_beat(n, stall_beat[index]));
    wait_cycle(latest_frame_end(n + 1) - 40);
    read_register(A_OVERRUN, overruns_before);
    wait_cycle(latest_frame_end(n + 1) + 30);
    read_register(A_OVERRUN, overruns_after);
    expected = model_counted(n);
    outcome = (overruns_after != overruns_before) ? "overrun" : "no overrun";
    $display("window %h: out_ready low D - %0d cycles, %s", window_number[n], stall_beat[index],
             outcome);
    if (overruns_after - overruns_before != expected)
      bench_error($sformatf("window %h: out_ready low D - %0d cycles, OVERRUN from %0d to %0d",
                            window_number[n], stall_beat[index], overruns_before, overruns_after));
  end

  // Staggered closes, one overrun a window
  stall_window_at(STAGGER_CUT, int'(scheduled_frame_end(STAGGER_CUT + 1, 0) -
                                    latest_frame_end(STAGGER_CUT)) - STAGGER_BEAT);

  drop_staggered(STAGGER_DROP,
                 int'(latest_frame_end(STAGGER_DROP + 2) - latest_frame_end(STAGGER_DROP)) + 40);

  // The stall ends 10 cycles before the first take-back of the waiting
  // window. The frozen vector needs about 11 more cycles to leave the
  // address register, so the reader is free between the two take-backs.
  drop_staggered(STAGGER_RACE,
                 int'(scheduled_frame_end(STAGGER_RACE + 2, 0) - latest_frame_end(STAGGER_RACE)) - 10);

  for (int index = 0; index < GAP_CASES; index++) gap_case(index);
  drop_case(DROP_FIRST, "all chips in one cycle");
  drop_case(DROP_FIRST + 3, "chips 0 and 3 in one cycle");
  overrun_pair_case();
  start_drop_case();

  // Chips 1 to 3 off once they have closed the window before
  write_at(slot_first_cycle(0, window_start[LONG_STALL]) - 4, A_CHIP_EN, 32'h0000_0001);
  stall_window_at(LONG_STALL,
                  int'(latest_frame_end(LONG_STALL + 2) - latest_frame_end(LONG_STALL)) + 40);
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
// Front-end restart
// ----------------------------------------------------------------------------

// Every front end sends two whole windows, then only idle words for a number
// of window slots, and then restarts at the window 32,768 + ahead after the
// last one sent and counts on from it. The links stay locked. Section 3.2 of
// the interface specification allows the restart as long as ahead is not
// above the number of idle slots. The group-0 headers of the first new window
// are dropped and group 1 adopts it (section 4.3), so its channels 0 to 3 read
// as no sample. Every new window must leave, and none is late.
localparam int RESTART_WINDOWS = 3;

int restart_last;
int restart_idle;

function automatic void append_restart(int idle_slots, int ahead);
  int first;

  append_windows(2 + idle_slots + RESTART_WINDOWS, 30);
  restart_idle = idle_slots;
  restart_last = window_total - RESTART_WINDOWS - idle_slots - 1;
  first        = restart_last + idle_slots + 1;

  for (int n = restart_last + 1; n < first; n++)
    for (int chip = 0; chip < CHIPS; chip++) window_active[n][chip] = 0;
  for (int n = first; n < window_total; n++)
    window_number[n] = window_number[restart_last] + 16'(32768 + ahead + n - first);
endfunction

task automatic restart_case();
  logic [31:0] late_before;
  logic [31:0] late_after;
  int          seen_before;
  int          emitted;
  int          first;

  first = restart_last + restart_idle + 1;
  wait_cycle(latest_frame_end(restart_last) + 600);
  read_register(A_LATE, late_before);
  seen_before = windows_seen;

  // The last new window has left its first beat by now
  wait_cycle(latest_frame_end(window_total - 1) + 40);
  read_register(A_LATE, late_after);
  emitted = windows_seen - seen_before;
  $display("restart at window %h after %h and %0d idle slots: %0d of %0d windows emitted, LATE +%0d",
           window_number[first], window_number[restart_last], restart_idle, emitted,
           RESTART_WINDOWS, late_after - late_before);
  if (emitted != RESTART_WINDOWS)
    bench_error($sformatf("restart at window %h after %h: %0d of %0d windows emitted",
                          window_number[first], window_number[restart_last], emitted,
                          RESTART_WINDOWS));
  if (late_after != late_before)
    bench_error($sformatf("restart at window %h after %h: LATE from %0d to %0d",
                          window_number[first], window_number[restart_last], late_before,
                          late_after));
endtask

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

  // Two bit errors in every group-0 header of chip 1 in window 1. The
  // release has no valid header and comes after window 0 has closed on
  // group 7, so it must not reopen window 0, which the reader is emitting.
  // Channels 0 to 3 of chip 1 read as no sample in window 1.
  flip_header(1, 4, 0, 40, 17);
  flip_header(1, 5, 0, 33, 8);
  flip_header(1, 6, 0, 25, 3);
  flip_header(1, 7, 0, 46, 14);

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

  // An idle word on link 14 in the long gap after group 7 of window 7, with
  // bit errors that bring it within two bits of the marker. A packet starts
  // there, its header is dropped and the other three lanes of chip 3 are
  // released as missing. The packet ends well before the headers of window
  // 8, and window 7 must leave whole.
  pin_gap(8, 0, 44);
  flip_word(14, group_slot(7, 3, 7) + PACKET_WORDS + 1, marker_flips(SYNC_DEFAULT));

  append_restart(1, 0);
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
  restart_case();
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
  tail_cycles = 3000;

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

  scan_mode_case();
endtask

// ----------------------------------------------------------------------------
// Reset bypass in test mode
// ----------------------------------------------------------------------------

// At a quiet point after the last window has left, scan_mode is raised with
// both resets high, and the configuration and counters must keep their
// values through it. It is then raised again with a core reset pulse, which
// reaches the core without the synchroniser and must clear them.
localparam logic [31:0] SCAN_LINK_EN = 32'h0000_b7ed;
localparam logic [31:0] SCAN_CHIP_EN = 32'h0000_000d;

task automatic scan_mode_case();
  logic [31:0] counts [COUNTERS];
  logic [31:0] data;
  int          counting;

  // Configuration away from its reset values
  wait_cycle(latest_frame_end(window_total - 1) + 600);
  write_register(A_LINK_EN, SCAN_LINK_EN, RESP_OKAY);
  write_register(A_CHIP_EN, SCAN_CHIP_EN, RESP_OKAY);
  wait_cycle(cycle + 20);

  counting = 0;
  for (int index = 0; index < COUNTERS; index++) begin
    read_register(counter_address(index), counts[index]);
    if (counts[index] != 0) counting++;
  end
  if (counting == 0) bench_error("scenario: every counter reads 0 before scan_mode");

  // scan_mode with both resets high
  scan_mode = 1'b1;
  repeat (16) @(negedge core_clk);
  scan_mode = 1'b0;
  repeat (4) @(negedge core_clk);

  expect_register(A_LINK_EN, SCAN_LINK_EN);
  expect_register(A_CHIP_EN, SCAN_CHIP_EN);
  expect_register(A_SYNC, {22'd0, SYNC_DEFAULT});
  expect_register(A_LOCKED, locked_value());
  for (int index = 0; index < COUNTERS; index++) begin
    read_register(counter_address(index), data);
    if (data != counts[index])
      bench_error($sformatf("counter at %h reads %0d after scan_mode, %0d before",
                            counter_address(index), data, counts[index]));
  end

  // Core reset through the bypass. scan_mode falls only once the
  // synchroniser holds ones again, because the core's reset would
  // otherwise drop for another cycle or two.
  scan_mode = 1'b1;
  repeat (2) @(negedge core_clk);
  core_reset_pulse(CORE_RESET_MIN);
  repeat (4) @(negedge core_clk);
  scan_mode = 1'b0;
  repeat (4) @(negedge core_clk);

  expect_register(A_LINK_EN, 32'h0000_ffff);
  expect_register(A_CHIP_EN, 32'h0000_000f);
  expect_register(A_SYNC, {22'd0, SYNC_DEFAULT});
  check_counters();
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

  // Windows for the core resets during emission, each falling in group 0
  append_windows(EMISSION_CASES - 1, 30);
  for (int n = EMISSION_FIRST + 1; n < window_total; n++) pin_gap(n, 1, 16);

  append_system_restarts();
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

  // Core reset during emission, an access at each parity of the fall
  reset_in_emission_case(EMISSION_FIRST, 0, 0);
  reset_in_emission_case(EMISSION_FIRST + 1, 0, 1);
  reset_in_emission_case(EMISSION_FIRST + 2, 1, 0);
  reset_in_emission_case(EMISSION_FIRST + 3, 1, 1);

  // Whole-system restarts at window numbers started before the reset
  for (int restart = 0; restart < SYSTEM_RESTARTS; restart++) system_restart_case(restart);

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
// Core reset during emission
// ----------------------------------------------------------------------------

// Window n is on the port with out_ready high when core_rst_n falls, in the
// group-0 packet of window n + 1, and a read or write of SYNC is presented
// in the cycle after a reg_clk edge. The fall comes in that cycle or one
// core cycle later. The register port sees the reset too late to hold back
// the ready that it raises at the next reg_clk edge, so the access is taken
// at the edge after that and ends with SLVERR (interface specification,
// section 5.1). The port monitor fails the take if the core reset has
// already cleared out_valid. The links lock again in the long gap before
// group 1.
localparam int EMISSION_FIRST = 5;
localparam int EMISSION_CASES = 4;

task automatic reset_in_emission_case(int n, bit is_write, bit odd);
  logic [31:0] data;
  logic [1:0]  response;
  bit          done;
  longint      presented;
  longint      fall;
  longint      taken;
  string       access;

  access    = is_write ? "write" : "read";
  presented = word_cycle(n + 1, 0, 1, -30);
  presented -= presented % 2;
  fall = presented + odd;
  fork
    begin
      wait_cycle(presented - 1);
      if (is_write) begin
        axi_write(A_SYNC, {22'd0, sync_new}, response, done);
        taken = write_taken_cycle;
      end else begin
        axi_read(A_SYNC, data, response, done);
        taken = read_taken_cycle;
      end
    end
    begin
      wait_cycle(fall);
      core_reset_pulse(CORE_RESET_MIN);
    end
  join

  $display("core reset at %0d with window %h on the port: %s presented at %0d, taken %0d, response %b",
           fall, window_number[n], access, presented, taken, response);
  if (!reset_in_emission)
    bench_error($sformatf("scenario: window %h not on the port when core_rst_n fell",
                          window_number[n]));
  if (!done || response !== RESP_SLVERR || (!is_write && data !== 32'd0))
    bench_error($sformatf("%s at a core reset in cycle %0d: response %b data %h, expected SLVERR",
                          access, fall, response, data));
  access_after_reset(core_reset_to + 1, 4, A_SYNC, {22'd0, sync_new}, 1);
endtask

// ----------------------------------------------------------------------------
// Whole-system restart
// ----------------------------------------------------------------------------

// Each restart takes a core reset in an idle window slot, after the last
// window has left, and the front ends then start again at a window number
// that the reader started before the reset. The first restart sends the
// last started window again and counts on from it, the second goes back to
// the window before the last. The reader keeps the numbers of its last two
// windows through a core reset, but their valid flags are cleared, so both
// windows after each reset must leave and LATE must stay 0.
localparam int SYSTEM_RESTARTS = 2;

int system_idle [SYSTEM_RESTARTS];

function automatic void append_system_restarts();
  for (int restart = 0; restart < SYSTEM_RESTARTS; restart++) begin
    logic [15:0] last;
    int          idle;

    last = window_number[window_total - 1];
    idle = window_total;
    append_windows(3, 30);
    for (int chip = 0; chip < CHIPS; chip++) window_active[idle][chip] = 0;
    window_number[idle + 1] = last - 16'(restart);
    window_number[idle + 2] = last - 16'(restart) + 16'd1;
    system_idle[restart] = idle;
  end
endfunction

task automatic system_restart_case(int restart);
  logic [31:0] late;
  int          seen_before;
  int          idle;

  // Core reset once the window before the idle slot has left
  idle = system_idle[restart];
  wait_cycle(latest_frame_end(idle - 1) + 600);
  seen_before = windows_seen;
  core_reset_pulse(CORE_RESET_MIN);
  access_after_reset(core_reset_to + 1, 4, A_SYNC, {22'd0, sync_new}, 1);

  // Each window must have left its first beat shortly after its frame end
  for (int n = idle + 1; n <= idle + 2; n++) begin
    wait_cycle(latest_frame_end(n) + 40);
    read_register(A_LATE, late);
    $display("window %h after a core reset, last before it %h: %0d of %0d emitted, LATE %0d",
             window_number[n], window_number[idle - 1], windows_seen - seen_before, n - idle, late);
    if (windows_seen - seen_before != n - idle)
      bench_error($sformatf("window %h after a core reset not emitted (last before the reset %h)",
                            window_number[n], window_number[idle - 1]));
    if (late != 0)
      bench_error($sformatf("window %h after a core reset: LATE reads %0d, expected 0",
                            window_number[n], late));
  end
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

  // Response. The two synchroniser stages start the core reset for the
  // register port after the second core_clk edge with core_rst_n low. An
  // access answered up to that edge keeps OKAY, one taken earlier and
  // answered later ends with SLVERR, and one taken after the reset works.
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

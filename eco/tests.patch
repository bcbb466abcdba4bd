Bench: take-backs around the gap after a chip's last read, OVERRUN counted by the model

--- a/tb/beat_checker.svh
+++ b/tb/beat_checker.svh
@@ -137,10 +137,8 @@
     status   = out_status[2 * sample +: 2];
     data     = out_data[10 * sample +: 10];
 
-    // Taken back by an overrun
-    if (exp_overrun[slot] && beat_index >= exp_chip_cut[slot][chip] &&
-        chip_taken_back(chip, exp_chip_cut[slot][chip]))
-      expected = {ST_LOST, 10'd0};
+    // Taken back by a cut
+    if (beat_index >= exp_chip_cut[slot][chip]) expected = {ST_LOST, 10'd0};
 
     if (status !== expected[11:10] || data !== expected[9:0])
       bench_error($sformatf("window %h bin %0d chip %0d channel %0d: status %b data %h, expected %b %h",
--- a/tb/link_source.svh
+++ b/tb/link_source.svh
@@ -6,7 +6,7 @@
 // Schedule
 // ----------------------------------------------------------------------------
 
-localparam int WINDOWS_MAX = 28;
+localparam int WINDOWS_MAX = 80;
 localparam int LEAD_SLOTS  = 64;
 
 int           window_total;
--- a/tb/rda_ctb_tb.sv
+++ b/tb/rda_ctb_tb.sv
@@ -151,10 +151,33 @@
   int          stall_cycles;
   int          stall_done;
   bit          stall_armed;
+  int          stall_from;
+  bit          stall_started;
+
+  // Stalls queued by a run, each taken up when the one before has ended:
+  // out_ready falls when beat stall_from of the window is on the port and
+  // stays low for the given number of cycles. A stall armed directly has
+  // stall_from -1 and holds out_ready low from the moment it is armed.
+  logic [15:0] queued_window [$];
+  int          queued_from   [$];
+  int          queued_cycles [$];
 
   function automatic bit next_ready();
     bit ready;
 
+    if (!stall_armed && queued_window.size() > 0) begin
+      stall_window  = queued_window.pop_front();
+      stall_from    = queued_from.pop_front();
+      stall_cycles  = queued_cycles.pop_front();
+      stall_done    = 0;
+      stall_started = 0;
+      stall_armed   = 1;
+    end
+    if (stall_armed && !stall_started)
+      stall_started = stall_from < 0 ||
+                      (out_valid === 1'b1 && out_window == stall_window && ring_count != 0 &&
+                       exp_window[ring_head] == stall_window && beat_index >= stall_from);
+    if (stall_armed && !stall_started) return 1'b1;
     if (stall_armed) begin
       ready = stall_done >= stall_cycles;
       if (ready) stall_armed = 0;
@@ -195,6 +218,9 @@
     model_reset();
     checker_reset();
     stall_armed = 0;
+    queued_window.delete();
+    queued_from.delete();
+    queued_cycles.delete();
     repeat (length) @(negedge core_clk);
     core_rst_n = 1'b1;
   endtask
@@ -262,6 +288,8 @@
     ready_low_percent = 0;
     stall_armed       = 0;
     stall_done        = 0;
+    stall_from        = -1;
+    stall_started     = 0;
     axi_prev_bvalid   = 0;
     axi_prev_rvalid   = 0;
     response_wait     = -1;
--- a/tb/rda_ctb_tb_pkg.sv
+++ b/tb/rda_ctb_tb_pkg.sv
@@ -16,7 +16,7 @@
   localparam int         CHIP_TIMEOUT  = 64;
   localparam int         LATENCY_MAX   = 14;
   localparam int         WINDOW_BEATS  = 512;
-  localparam int         K_OVR         = 513;
+  localparam int         K_OVR         = 512;
   localparam int         PACKET_WORDS  = 37;
   localparam logic [5:0] MARKER        = 6'b110001;
   localparam logic [9:0] SYNC_DEFAULT  = 10'b0011111010;
--- a/tb/reference_model.svh
+++ b/tb/reference_model.svh
@@ -137,13 +137,18 @@
 int          ring_head;
 int          ring_count;
 
-// Overruns planned by a run: the window, the beat in the reader's address
-// register when the take-back is seen, and the chips that take back. A
-// window may have several, one for each cycle with take-backs.
+// Take-backs planned by a run: the window of the bank, the beat in the
+// reader's address register when the close is seen, and the chips that
+// close. A window may have several, one for each cycle with take-backs.
+// After the final vector of a window the beat is the one that would follow
+// it, and WINDOW_BEATS after a whole window.
 logic [15:0] overrun_window [$];
 int          overrun_beat   [$];
 logic [3:0]  overrun_chips  [$];
 
+// Whether the model counted OVERRUN for a window, by window number
+bit          overrun_counted [logic [15:0]];
+
 // ----------------------------------------------------------------------------
 // Reset
 // ----------------------------------------------------------------------------
@@ -194,6 +199,7 @@
   overrun_window.delete();
   overrun_beat.delete();
   overrun_chips.delete();
+  overrun_counted.delete();
   ring_head  = 0;
   ring_count = 0;
 endfunction
@@ -688,17 +694,12 @@
   /*verilator unroll_disable*/
   for (int chip = 0; chip < CHIPS; chip++) exp_chip_cut[slot][chip] = WINDOW_BEATS + 1;
 
-  // The first take-back ends the window after the vector in progress
-  foreach (overrun_window[index])
-    if (overrun_window[index] == pend_window) begin
-      exp_overrun[slot] = 1;
-      if (overrun_beat[index] < exp_cut_beat[slot]) exp_cut_beat[slot] = overrun_beat[index];
-      /*verilator unroll_disable*/
-      for (int chip = 0; chip < CHIPS; chip++)
-        if (overrun_chips[index][chip] && overrun_beat[index] < exp_chip_cut[slot][chip])
-          exp_chip_cut[slot][chip] = overrun_beat[index];
-    end
-  if (exp_overrun[slot]) exp_length[slot] = overrun_length(exp_cut_beat[slot]);
+  resolve_takebacks(slot, pend_window);
+  overrun_counted[pend_window] = exp_overrun[slot];
+  if (exp_overrun[slot]) begin
+    exp_length[slot] = overrun_length(exp_cut_beat[slot]);
+    count_event(C_OVERRUN, now, 1);
+  end
 
   // A window taken back before its first beat shows nothing at the port
   if (exp_length[slot] == 0) begin
@@ -716,15 +717,62 @@
 
 function automatic void plan_overrun(logic [15:0] window, int beat, logic [3:0] chips = 4'hf);
   overrun_window.push_back(window);
-  overrun_beat.push_back(beat);
+  overrun_beat.push_back((beat < WINDOW_BEATS) ? beat : WINDOW_BEATS);
   overrun_chips.push_back(chips);
 endfunction
 
-// A chip still holds its bank at the take-back if the last read of it
-// (beat 503 for chips 0 and 1, beat 511 for chips 2 and 3) has not yet
-// left the SRAM output stage.
-function automatic bit chip_taken_back(int chip, int beat);
-  return beat <= ((chip < 2) ? WINDOW_BEATS - 8 : WINDOW_BEATS);
+// Last beat that reads a chip in a window first cut at the given beat, or
+// in a whole window when that beat is past the end. A cut at beat 0 of a
+// vector leaves the vector before it as the last one.
+function automatic int last_read(int chip, int cut_beat);
+  int vector;
+
+  if (cut_beat >= WINDOW_BEATS)  vector = WINDOW_BEATS / 16 - 1;
+  else if (cut_beat % 16 == 0)   vector = cut_beat / 16 - 1;
+  else                           vector = cut_beat / 16;
+  return 16 * vector + ((chip < 2) ? 7 : 15);
+endfunction
+
+// Take-backs of one window in order of their beats. A chip that still has
+// a read of the window to issue cuts it, and one whose last read has been
+// issued hands its bank back, which changes nothing at the port. Closes
+// with the same beat in the address register judge the window as it was
+// before that beat, so take-backs in one cycle cut it together. A stall can
+// hold that beat across closes in several cycles, and a chip that this
+// counts as cut instead of handed back has no sample left in the vector, so
+// the port shows the same. The window counts in OVERRUN once if any
+// take-back cut it.
+function automatic void resolve_takebacks(int slot, logic [15:0] window);
+  int first_cut;
+  int beat_done;
+
+  first_cut = WINDOW_BEATS + 1;
+  beat_done = -1;
+  while (1) begin
+    int beat;
+    int cut_before;
+
+    beat = WINDOW_BEATS + 1;
+    foreach (overrun_window[index])
+      if (overrun_window[index] == window && overrun_beat[index] > beat_done &&
+          overrun_beat[index] < beat)
+        beat = overrun_beat[index];
+    if (beat > WINDOW_BEATS) break;
+
+    cut_before = first_cut;
+    foreach (overrun_window[index]) begin
+      if (overrun_window[index] != window || overrun_beat[index] != beat) continue;
+      /*verilator unroll_disable*/
+      for (int chip = 0; chip < CHIPS; chip++) begin
+        if (!overrun_chips[index][chip] || beat > last_read(chip, cut_before)) continue;
+        exp_overrun[slot] = 1;
+        if (beat < first_cut) first_cut = beat;
+        if (beat < exp_chip_cut[slot][chip]) exp_chip_cut[slot][chip] = beat;
+      end
+    end
+    beat_done = beat;
+  end
+  exp_cut_beat[slot] = first_cut;
 endfunction
 
 // Beats that a window cut at the given beat still emits. The vector in
--- a/tb/scenarios.svh
+++ b/tb/scenarios.svh
@@ -350,9 +350,10 @@
 // Each stall leaves a chosen beat of window n in the reader's address
 // register in the cycle in which every chip's close of window n + 1 is seen.
 // Beat 513 puts the close one cycle after the release of the banks of chips
-// 2 and 3 (the budget), 512 in the release cycle and 511 one cycle before
-// it. The last two cut the window in the middle of a vector of chips 0 and 1
-// and at the start of a vector.
+// 2 and 3, and 512 in the release cycle, where the close hands the banks
+// back (the budget). Beat 511 puts it in the cycle of their last read, which
+// cuts the window. The last two cut the window in the middle of a vector of
+// chips 0 and 1 and at the start of a vector.
 localparam int STALLED_WINDOWS = 5;
 
 int stall_beat [STALLED_WINDOWS];
@@ -382,13 +383,20 @@
 localparam int STAGGER_DROP  = STAGGER_CUT + 3;
 localparam int STAGGER_RACE  = STAGGER_DROP + 4;
 
+// Take-back cases of GAP_CASES windows from GAP_FIRST on, every other one,
+// then DROP_CASES waiting windows dropped in one cycle, every third one.
+localparam int GAP_FIRST  = STAGGER_RACE + 4;
+localparam int GAP_CASES  = 23;
+localparam int DROP_FIRST = GAP_FIRST + 2 * GAP_CASES;
+localparam int DROP_CASES = 2;
+
 // After these, chip 0 runs alone and out_ready stays low from the first
 // beat of a window until that chip has closed the two windows after it.
 // The first close takes back the bank of the vector in progress. The
 // second takes back the bank of the next window, which has not started,
 // in the same vector. Each take-back is an overrun, and the waiting window
 // is dropped without a beat.
-localparam int LONG_STALL = STAGGER_RACE + 4;
+localparam int LONG_STALL = DROP_FIRST + 3 * DROP_CASES + 1;
 
 // While the stall lasts, beats 0 to 5 wait in the macro output, the capture,
 // select and output registers and the two-entry skid buffer (design
@@ -400,6 +408,243 @@
   return int'(scheduled_frame_end(n, 2) - scheduled_frame_end(n, 0));
 endfunction
 
+// ----------------------------------------------------------------------------
+// Closes around the gap after the last read
+// ----------------------------------------------------------------------------
+
+// A chip's gap runs from the cycle after its last read of the window is
+// issued to the cycle in which that read is captured, and the reader still
+// holds the bank through it. A close in the gap hands the bank back, and
+// nothing is counted or marked lost. In each case window n stalls from its
+// first beat for as long as puts a chosen beat, the anchor, in the address
+// register when the early chips close window n + 1, leaving the later
+// stalls aside. The late chips close 2, 4 or 8 words (5, 10 or 20 cycles)
+// after the early ones.
+//
+// After the first stall the skid buffer keeps one beat, so the address
+// register runs five beats ahead of the port. A later stall that starts
+// with beat j on the port in cycle T issues beat j + 5 in cycle T, then
+// holds beat j + 6 in the address register for its L cycles and issues it
+// in cycle T + L + 1. A bank whose last read is beat j + 5 therefore stays
+// with the reader from T + 1 to T + L + 1, the cycle in which that read is
+// captured. Window n is whole, cut at beat 0 of vector 21 (beat 336), or
+// cut at a middle beat or at beat 15 of vector 20 (beats 320 to 335).
+string       gap_label       [$];
+logic [3:0]  gap_late        [$];
+int          gap_words       [$];
+int          gap_anchor_beat [$];
+int          gap_from        [$];
+int          gap_length      [$];
+int          gap_from_next   [$];
+int          gap_length_next [$];
+int          gap_early_beat  [$];
+int          gap_late_beat   [$];
+logic [3:0]  gap_probed      [$];
+int          gap_offset      [$];
+
+// The early and late beats are those of the address register at the two
+// closes, as the model takes them. The probed chips must close the given
+// number of cycles after their last read.
+function automatic void add_gap_case(string label, logic [3:0] late, int words, int anchor_beat,
+                                     int from_first, int length_first, int from_second,
+                                     int length_second, int early_beat, int late_beat,
+                                     logic [3:0] probed, int offset);
+  gap_label.push_back(label);
+  gap_late.push_back(late);
+  gap_words.push_back(words);
+  gap_anchor_beat.push_back(anchor_beat);
+  gap_from.push_back(from_first);
+  gap_length.push_back(length_first);
+  gap_from_next.push_back(from_second);
+  gap_length_next.push_back(length_second);
+  gap_early_beat.push_back(early_beat);
+  gap_late_beat.push_back(late_beat);
+  gap_probed.push_back(probed);
+  gap_offset.push_back(offset);
+endfunction
+
+function automatic void gap_cases();
+  // Whole window, chips 2 and 3 with beat 511 held in the output stage
+  add_gap_case("chips 2, 3 in the first cycle of their gap", 4'b0000, 0, 512, 506, 6, 0, 0,
+               512, 512, 4'b1100, 1);
+  add_gap_case("chips 2, 3 in the last cycle of their gap", 4'b0000, 0, 518, 506, 6, 0, 0,
+               512, 512, 4'b1100, 7);
+  add_gap_case("chips 2, 3 one cycle after their gap", 4'b0000, 0, 519, 506, 6, 0, 0,
+               512, 512, 4'b1100, 8);
+
+  // A gap of 100 cycles, in which the packers of chips 2 and 3 write the
+  // next window's first packets into the banks handed back
+  add_gap_case("chips 2, 3 at the start of a 100-cycle gap", 4'b0000, 0, 512, 506, 100, 0, 0,
+               512, 512, 4'b1100, 1);
+
+  // Whole window, chips 0 and 1 with beat 503 held, chips 2 and 3 late
+  add_gap_case("chips 0, 1 at their last read", 4'b1100, 8, 503, 498, 6, 0, 0,
+               503, 512, 4'b0011, 0);
+  add_gap_case("chips 0, 1 in the first cycle of their gap", 4'b1100, 8, 504, 498, 6, 0, 0,
+               504, 512, 4'b0011, 1);
+  add_gap_case("chips 0, 1 in the last cycle of their gap", 4'b1100, 8, 510, 498, 6, 0, 0,
+               504, 512, 4'b0011, 7);
+  add_gap_case("chips 0, 1 in their one-cycle gap", 4'b1100, 8, 504, 0, 0, 0, 0,
+               504, 512, 4'b0011, 1);
+  add_gap_case("chips 0, 1 in their gap, chips 2, 3 cut at beat 504", 4'b1100, 2, 504,
+               498, 12, 0, 0, 504, 504, 4'b0011, 1);
+
+  // Cut by chips 0 and 1 in the middle of vector 20, chips 2 and 3 late
+  add_gap_case("cut at beat 325, chips 2, 3 at their last read", 4'b1100, 4, 325, 330, 4, 0, 0,
+               325, 335, 4'b1100, 0);
+  add_gap_case("cut at beat 326, chips 2, 3 in the first cycle of their gap", 4'b1100, 4, 326,
+               330, 4, 0, 0, 326, 336, 4'b1100, 1);
+  add_gap_case("cut at beat 330, chips 2, 3 in the last cycle of their gap", 4'b1100, 4, 330,
+               330, 4, 0, 0, 330, 336, 4'b1100, 5);
+
+  // Cut by chips 2 and 3 in the first half of vector 20, chips 0 and 1 late
+  add_gap_case("cut at beat 322, chips 0, 1 at their last read", 4'b0011, 2, 322, 322, 3, 0, 0,
+               322, 327, 4'b0011, 0);
+  add_gap_case("cut at beat 323, chips 0, 1 in the first cycle of their gap", 4'b0011, 2, 323,
+               322, 3, 0, 0, 323, 328, 4'b0011, 1);
+  add_gap_case("cut at beat 326, chips 0, 1 in the last cycle of their gap", 4'b0011, 2, 326,
+               322, 3, 0, 0, 326, 328, 4'b0011, 4);
+
+  // Cut by chip 2 at beat 15 of vector 20, held in the address register
+  // for 8 cycles, then beat 335 held in the output stage for 4 cycles.
+  // Chips 0, 1 and 3 late.
+  add_gap_case("cut at beat 335, chips 0, 1, 3 at the last read of chip 3", 4'b1011, 2, 338,
+               329, 8, 330, 4, 335, 335, 4'b1000, 0);
+  add_gap_case("cut at beat 335, chips 0, 1, 3 in the first cycle of their gaps", 4'b1011, 2,
+               339, 329, 8, 330, 4, 335, 336, 4'b1000, 1);
+  add_gap_case("cut at beat 335, chip 3 in the last cycle of its gap", 4'b1011, 2, 343,
+               329, 8, 330, 4, 335, 336, 4'b1000, 5);
+
+  // Cut by chips 0 and 1 at beat 336, held in the address register for 8
+  // cycles and not emitted. Chips 2 and 3 late.
+  add_gap_case("cut at beat 336, chips 2, 3 as the vector is dropped", 4'b1100, 2, 339,
+               330, 8, 0, 0, 336, 336, 4'b1100, 9);
+  add_gap_case("cut at beat 336, chips 2, 3 in their gap", 4'b1100, 2, 340,
+               330, 8, 0, 0, 336, 337, 4'b1100, 10);
+  add_gap_case("cut at beat 336, chips 2, 3 one cycle after their gap", 4'b1100, 2, 341,
+               330, 8, 0, 0, 336, 337, 4'b1100, 11);
+
+  // Several chips in one cycle
+  add_gap_case("chips 1, 2 cut at beat 324 in one cycle, chips 0, 3 late", 4'b1001, 4, 324,
+               0, 0, 0, 0, 324, 334, 4'b0000, 0);
+  add_gap_case("all chips cut at beat 331 in one cycle", 4'b0000, 0, 331, 0, 0, 0, 0,
+               331, 331, 4'b0000, 0);
+endfunction
+
+function automatic int lowest_chip(logic [3:0] chips);
+  for (int chip = 0; chip < CHIPS; chip++)
+    if (chips[chip]) return chip;
+  return 0;
+endfunction
+
+function automatic void setup_gap_cases();
+  gap_cases();
+  if (gap_label.size() != GAP_CASES)
+    bench_error($sformatf("scenario: %0d gap cases, planned %0d", gap_label.size(), GAP_CASES));
+
+  foreach (gap_label[index]) begin
+    int n;
+    n = GAP_FIRST + 2 * index;
+    for (int chip = 0; chip < CHIPS; chip++)
+      if (gap_late[index][chip]) group_gap[n + 1][chip][0] += gap_words[index];
+    plan_overrun(window_number[n], gap_early_beat[index], ~gap_late[index]);
+    if (gap_late[index] != 0) plan_overrun(window_number[n], gap_late_beat[index], gap_late[index]);
+  end
+
+  // Waiting windows dropped in one cycle by all chips, and by chips 0 and 3
+  // with chips 1 and 2 four words later
+  for (int index = 0; index < DROP_CASES; index++) begin
+    int n;
+    n = DROP_FIRST + 3 * index;
+    plan_overrun(window_number[n], LONG_STALL_BEAT);
+    plan_overrun(window_number[n + 1], 0, (index == 0) ? 4'b1111 : 4'b1001);
+    if (index == 1)
+      for (int chip = 1; chip <= 2; chip++) group_gap[n + 2][chip][0] += STAGGER_WORDS;
+  end
+endfunction
+
+function automatic void queue_stall(int n, int from_beat, int cycles);
+  queued_window.push_back(window_number[n]);
+  queued_from.push_back(from_beat);
+  queued_cycles.push_back(cycles);
+endfunction
+
+function automatic bit model_counted(int n);
+  return overrun_counted.exists(window_number[n]) && overrun_counted[window_number[n]];
+endfunction
+
+task automatic gap_case(int index);
+  logic [31:0] count_before;
+  logic [31:0] count_after;
+  logic [3:0]  early;
+  longint      early_close;
+  longint      late_close;
+  int          n;
+  int          expected;
+
+  n           = GAP_FIRST + 2 * index;
+  early       = ~gap_late[index];
+  early_close = scheduled_frame_end(n + 1, lowest_chip(early)) + 6;
+  late_close  = early_close;
+  if (gap_late[index] != 0)
+    late_close = scheduled_frame_end(n + 1, lowest_chip(gap_late[index])) + 6;
+
+  wait_cycle(latest_frame_end(n) - 60);
+  read_register(A_OVERRUN, count_before);
+  queue_stall(n, 0, int'(early_close - 6 - latest_frame_end(n)) - gap_anchor_beat[index]);
+  if (gap_length[index] > 0) queue_stall(n, gap_from[index], gap_length[index]);
+  if (gap_length_next[index] > 0) queue_stall(n, gap_from_next[index], gap_length_next[index]);
+
+  // Close after the last read, measured by the probes
+  probe_after(late_close);
+  if (reader_probed)
+    for (int chip = 0; chip < CHIPS; chip++) begin
+      longint last_read;
+      if (!gap_probed[index][chip]) continue;
+      last_read = probe_read_cycle[2 * chip] > probe_read_cycle[2 * chip + 1] ?
+                  probe_read_cycle[2 * chip] : probe_read_cycle[2 * chip + 1];
+      if (probe_close_cycle[chip] - last_read != gap_offset[index])
+        bench_error($sformatf("probe: window %h: %s: chip %0d closes %0d cycles after its %s %0d",
+                              window_number[n], gap_label[index], chip,
+                              probe_close_cycle[chip] - last_read, "last read, planned",
+                              gap_offset[index]));
+    end
+
+  wait_cycle(late_close + 40);
+  read_register(A_OVERRUN, count_after);
+  expected = model_counted(n);
+  $display("window %h: %s, OVERRUN +%0d", window_number[n], gap_label[index],
+           count_after - count_before);
+  if (count_after - count_before != expected)
+    bench_error($sformatf("window %h: %s: OVERRUN from %0d to %0d, expected +%0d", window_number[n],
+                          gap_label[index], count_before, count_after, expected));
+endtask
+
+// As drop_staggered, with the take-backs of window n + 1 planned by the
+// case, and OVERRUN compared with the model's count of the case.
+task automatic drop_case(int n, string label);
+  logic [31:0] count_before;
+  logic [31:0] count_after;
+  int          expected;
+
+  wait_cycle(latest_frame_end(n) - 60);
+  read_register(A_OVERRUN, count_before);
+  queue_stall(n, 0, int'(latest_frame_end(n + 2) - latest_frame_end(n)) + 40);
+  wait_cycle(latest_frame_end(n + 2) + 30);
+  read_register(A_OVERRUN, count_after);
+  expected = int'(model_counted(n)) + int'(model_counted(n + 1));
+  $display("window %h: dropped while waiting by %s, OVERRUN +%0d", window_number[n + 1], label,
+           count_after - count_before);
+  if (count_after - count_before != expected)
+    bench_error($sformatf("window %h: dropped while waiting by %s: OVERRUN from %0d to %0d, %s +%0d",
+                          window_number[n + 1], label, count_before, count_after, "expected",
+                          expected));
+endtask
+
+// ----------------------------------------------------------------------------
+// Back-pressure run
+// ----------------------------------------------------------------------------
+
 function automatic void setup_backpressure();
   int base;
 
@@ -415,10 +660,9 @@
     end
   end
 
-  stall_beat = '{K_OVR, K_OVR - 1, K_OVR - 2, 16 * 29 + 3, 16 * 30};
+  stall_beat = '{K_OVR + 1, K_OVR, K_OVR - 1, 16 * 29 + 3, 16 * 30};
   for (int index = 0; index < STALLED_WINDOWS; index++)
-    if (stall_beat[index] <= WINDOW_BEATS)
-      plan_overrun(window_number[stalled_window(index)], stall_beat[index]);
+    plan_overrun(window_number[stalled_window(index)], stall_beat[index]);
 
   plan_overrun(window_number[STAGGER_CUT], STAGGER_BEAT, 4'b0011);
   plan_overrun(window_number[STAGGER_CUT], STAGGER_BEAT + stagger_cycles(STAGGER_CUT + 1), 4'b1100);
@@ -427,16 +671,20 @@
   plan_overrun(window_number[STAGGER_RACE], LONG_STALL_BEAT);
   plan_overrun(window_number[STAGGER_RACE + 1], 0);
 
+  setup_gap_cases();
+
   plan_overrun(window_number[LONG_STALL], LONG_STALL_BEAT, 4'b0001);
   plan_overrun(window_number[LONG_STALL + 1], 0, 4'b0001);
 endfunction
 
 task automatic stall_window_at(int n, int cycles);
   wait_cycle(latest_frame_end(n) - 30);
-  stall_window = window_number[n];
-  stall_cycles = cycles;
-  stall_done   = 0;
-  stall_armed  = 1;
+  stall_window  = window_number[n];
+  stall_cycles  = cycles;
+  stall_done    = 0;
+  stall_from    = -1;
+  stall_started = 0;
+  stall_armed   = 1;
   $display("window %h: out_ready low for %0d cycles, budget %0d", window_number[n], cycles,
            latest_frame_end(n + 1) - latest_frame_end(n) - K_OVR);
 endtask
@@ -449,9 +697,9 @@
 
 // Delays behind K_OVR, measured at the reader's ports for window n with
 // stalled cycles of out_ready low from its first beat. The probes exist
-// only in the build of tests/probes/run.sh. A bank is free two cycles
-// after its last read, at the edge at which its capture register takes
-// the word.
+// only in the build of tests/probes/run.sh. A bank is released at the edge
+// at which its capture register takes the last word, one cycle after its
+// last read, and a close in that cycle hands it back.
 task automatic measure_release(int n, int stalled);
   longint frame_end;
   longint next_end;
@@ -495,14 +743,14 @@
   end
   for (int chip = 2; chip < CHIPS; chip++)
     if (probe_close_cycle[chip] < next_close) next_close = probe_close_cycle[chip];
-  slack = int'(next_close - high_read - 2);
+  slack = int'(next_close - high_read - 1);
 
   $display("window %h: closes seen in cycle %0d, first read in %0d, last reads in %0d and %0d",
            window_number[n], last_close - frame_end, probe_start_cycle - frame_end,
            low_read - frame_end, high_read - frame_end);
   $display("window %h: out_ready low %0d cycles, next closes seen in cycle D + %0d (D = %0d), %0d %s",
            window_number[n], stalled, next_close - next_end, next_end - frame_end, slack,
-           "cycles after the banks of chips 2 and 3 are free");
+           "cycles after the release cycle of the banks of chips 2 and 3");
   if (low_read - frame_end != 510 + read_delay || high_read - frame_end != 518 + read_delay)
     bench_error($sformatf("probe: window %h: last reads in cycles %0d and %0d, expected %0d and %0d",
                           window_number[n], low_read - frame_end, high_read - frame_end,
@@ -524,10 +772,6 @@
   logic [31:0] data;
 
   stall_window_at(n, stalled);
-  for (int next = n + 1; next <= n + 2; next++) begin
-    wait_cycle(scheduled_frame_end(next, 0) + 6);
-    count_event(C_OVERRUN, cycle, 1);
-  end
   wait_cycle(latest_frame_end(n + 2) + 30);
   read_register(A_OVERRUN, data);
   $display("window %h: dropped while waiting by take-backs in cycles %0d and %0d, OVERRUN %0d",
@@ -553,20 +797,18 @@
   // window whole, one cycle more gives an overrun.
   for (int index = 0; index < STALLED_WINDOWS; index++) begin
     int n;
+    int expected;
     n = stalled_window(index);
     stall_window_at(n, stall_for_beat(n, stall_beat[index]));
     wait_cycle(latest_frame_end(n + 1) - 40);
     read_register(A_OVERRUN, overruns_before);
-    if (stall_beat[index] <= WINDOW_BEATS) begin
-      wait_cycle(latest_frame_end(n + 1));
-      count_event(C_OVERRUN, cycle, 1);
-    end
     wait_cycle(latest_frame_end(n + 1) + 30);
     read_register(A_OVERRUN, overruns_after);
+    expected = model_counted(n);
     outcome = (overruns_after != overruns_before) ? "overrun" : "no overrun";
     $display("window %h: out_ready low D - %0d cycles, %s", window_number[n], stall_beat[index],
              outcome);
-    if ((overruns_after != overruns_before) != (stall_beat[index] <= WINDOW_BEATS))
+    if (overruns_after - overruns_before != expected)
       bench_error($sformatf("window %h: out_ready low D - %0d cycles, OVERRUN from %0d to %0d",
                             window_number[n], stall_beat[index], overruns_before, overruns_after));
   end
@@ -574,8 +816,6 @@
   // Staggered closes, one overrun a window
   stall_window_at(STAGGER_CUT, int'(scheduled_frame_end(STAGGER_CUT + 1, 0) -
                                     latest_frame_end(STAGGER_CUT)) - STAGGER_BEAT);
-  wait_cycle(scheduled_frame_end(STAGGER_CUT + 1, 0) + 6);
-  count_event(C_OVERRUN, cycle, 1);
 
   drop_staggered(STAGGER_DROP,
                  int'(latest_frame_end(STAGGER_DROP + 2) - latest_frame_end(STAGGER_DROP)) + 40);
@@ -586,14 +826,14 @@
   drop_staggered(STAGGER_RACE,
                  int'(scheduled_frame_end(STAGGER_RACE + 2, 0) - latest_frame_end(STAGGER_RACE)) - 10);
 
+  for (int index = 0; index < GAP_CASES; index++) gap_case(index);
+  drop_case(DROP_FIRST, "all chips in one cycle");
+  drop_case(DROP_FIRST + 3, "chips 0 and 3 in one cycle");
+
   // Chips 1 to 3 off once they have closed the window before
   write_at(slot_first_cycle(0, window_start[LONG_STALL]) - 4, A_CHIP_EN, 32'h0000_0001);
   stall_window_at(LONG_STALL,
                   int'(latest_frame_end(LONG_STALL + 2) - latest_frame_end(LONG_STALL)) + 40);
-  for (int n = LONG_STALL + 1; n <= LONG_STALL + 2; n++) begin
-    wait_cycle(latest_frame_end(n));
-    count_event(C_OVERRUN, cycle, 1);
-  end
 endtask
 
 // ----------------------------------------------------------------------------

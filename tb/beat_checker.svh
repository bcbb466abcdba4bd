// ============================================================================
// beat_checker.svh    Vector port checks, latency and window figures
// ============================================================================

bit          outputs_judged;
longint      core_reset_from;
longint      core_reset_to;
bit          reset_in_emission;

int          beat_index;
longint      first_beat_cycle;
int          window_stalls;
longint      last_ready_low;
longint      last_window_end;
longint      last_core_reset;
int          worst_latency;
int          worst_window;
int          windows_seen;
int          windows_measured;

logic [15:0] stray_window;
bit          stray_active;

bit          prev_valid;
bit          prev_ready;
logic [79:0] prev_data;
logic [15:0] prev_status;
bit          prev_first;
bit          prev_last;
logic [4:0]  prev_bin;
logic [15:0] prev_window;

function automatic void checker_reset();
  beat_index      = 0;
  window_stalls   = 0;
  prev_valid      = 0;
  stray_active    = 0;
endfunction

function automatic void pop_window();
  ring_head   = (ring_head + 1) % RING;
  ring_count--;
  beat_index    = 0;
  window_stalls = 0;
endfunction

// ----------------------------------------------------------------------------
// Per-cycle monitor
// ----------------------------------------------------------------------------

function automatic void output_monitor(longint now);
  if (now >= core_reset_from + 4 && now <= core_reset_to + 1) begin
    if (out_valid !== 1'b0) bench_error("out_valid not low during core reset");
    prev_valid = 0;
    return;
  end
  if (!outputs_judged || now < core_reset_from + 4 || now <= core_reset_to + 1) begin
    prev_valid = 0;
    return;
  end

  if (prev_valid && !prev_ready)
    if (out_valid !== 1'b1 || out_data !== prev_data || out_status !== prev_status ||
        out_first !== prev_first || out_last !== prev_last || out_bin !== prev_bin ||
        out_window !== prev_window)
      bench_error("vector port changed while out_valid was high and out_ready low");

  if (out_valid === 1'bx || out_valid === 1'bz) bench_error("out_valid unknown");
  if (!out_ready) last_ready_low = now;
  if (out_valid && !out_ready) window_stalls++;
  if (out_valid === 1'b1 && out_ready) accept_beat(now);

  prev_valid  = (out_valid === 1'b1);
  prev_ready  = out_ready;
  prev_data   = out_data;
  prev_status = out_status;
  prev_first  = out_first;
  prev_last   = out_last;
  prev_bin    = out_bin;
  prev_window = out_window;
endfunction

// ----------------------------------------------------------------------------
// One accepted beat
// ----------------------------------------------------------------------------

function automatic void accept_beat(longint now);
  int slot;
  int beat;
  int bin;
  int group;
  int half;
  int errors_before;

  if (ring_count == 0) begin
    bench_error($sformatf("unexpected beat: window %h bin %0d first %b", out_window, out_bin,
                          out_first));
    return;
  end

  // A window other than the next expected one, such as one that should
  // have been dropped, is reported once a vector and its beats are
  // skipped, so that the windows after it are still compared.
  if (beat_index == 0 && out_window !== exp_window[ring_head]) begin
    if (!stray_active || out_window !== stray_window || out_first)
      bench_error($sformatf("window %h bin %0d emitted, expected window %h next", out_window, out_bin,
                            exp_window[ring_head]));
    stray_active = 1;
    stray_window = out_window;
    return;
  end
  stray_active = 0;

  slot = ring_head;
  beat  = beat_index % 16;
  bin   = beat_index / 16;
  group = beat % 8;
  half  = beat / 8;
  errors_before = error_count;

  if (out_window !== exp_window[slot] || out_bin !== 5'(bin) ||
      out_first !== (beat == 0) || out_last !== (beat == 15))
    bench_error($sformatf("beat %0d: window %h bin %0d first %b last %b, expected window %h bin %0d",
                          beat_index, out_window, out_bin, out_first, out_last,
                          exp_window[slot], bin));

  /*verilator unroll_disable*/
  for (int sample = 0; sample < 8; sample++) begin
    int          chip;
    int          channel;
    logic [11:0] expected;
    logic [1:0]  status;
    logic [9:0]  data;

    chip     = 2 * half + sample / 4;
    channel  = 4 * group + sample % 4;
    expected = exp_content[4096 * slot + 1024 * chip + 32 * channel + bin];
    status   = out_status[2 * sample +: 2];
    data     = out_data[10 * sample +: 10];

    // Taken back by a cut
    if (beat_index >= exp_chip_cut[slot][chip]) expected = {ST_LOST, 10'd0};

    if (status !== expected[11:10] || data !== expected[9:0])
      bench_error($sformatf("window %h bin %0d chip %0d channel %0d: status %b data %h, expected %b %h",
                            exp_window[slot], bin, chip, channel, status, data,
                            expected[11:10], expected[9:0]));
    if (error_count > errors_before + 4) break;
  end

  if (beat_index == 0) begin
    first_beat_cycle = now;
    windows_seen++;
    if (exp_bound[slot] && last_ready_low < exp_frame_end[slot] &&
        last_window_end < exp_frame_end[slot] && last_core_reset < exp_frame_end[slot] - 1000) begin
      int latency;
      latency = int'(now - exp_frame_end[slot]);
      if (latency > worst_latency) worst_latency = latency;
      if (latency > LATENCY_MAX)
        bench_error($sformatf("window %h: latency %0d cycles", exp_window[slot], latency));
    end
  end

  if (exp_overrun[slot] && beat_index == exp_cut_beat[slot])
    $display("window %h: overrun from bin %0d beat %0d", exp_window[slot], bin, beat);
  beat_index++;
  if (beat_index == exp_length[slot]) begin
    if (window_stalls == 0) begin
      int length;
      length = int'(now - first_beat_cycle) + 1;
      windows_measured++;
      if (length > worst_window) worst_window = length;
      if (length > WINDOW_BEATS)
        bench_error($sformatf("window %h took %0d cycles", exp_window[slot], length));
    end
    last_window_end = now;
    pop_window();
  end
endfunction

// ============================================================================
// rda_ctb_tb_pkg.sv    Header code and word helpers for the testbench
// ============================================================================

package rda_ctb_tb_pkg;

  // --------------------------------------------------------------------------
  // Figures of the specification
  // --------------------------------------------------------------------------

  localparam int         LINKS         = 16;
  localparam int         CHIPS         = 4;
  localparam int         LOCK_GOOD     = 4;
  localparam int         LOSS_BAD      = 4;
  localparam int         DESKEW_DEPTH  = 9;
  localparam int         CHIP_TIMEOUT  = 64;
  localparam int         LATENCY_MAX   = 14;
  localparam int         WINDOW_BEATS  = 512;
  localparam int         K_OVR         = 512;
  localparam int         PACKET_WORDS  = 37;
  localparam logic [5:0] MARKER        = 6'b110001;
  localparam logic [9:0] SYNC_DEFAULT  = 10'b0011111010;
  localparam int         CORE_RESET_MIN = 4;
  localparam int         REG_RESET_MIN  = 8;

  localparam logic [1:0] ST_VALID     = 2'b00;
  localparam logic [1:0] ST_CORRECTED = 2'b01;
  localparam logic [1:0] ST_NONE      = 2'b10;
  localparam logic [1:0] ST_LOST      = 2'b11;

  localparam logic [1:0] RESP_OKAY    = 2'b00;
  localparam logic [1:0] RESP_SLVERR  = 2'b10;

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [11:0] A_ID       = 12'h000;
  localparam logic [11:0] A_LINK_EN  = 12'h004;
  localparam logic [11:0] A_CHIP_EN  = 12'h008;
  localparam logic [11:0] A_SYNC     = 12'h00C;
  localparam logic [11:0] A_CLEAR    = 12'h010;
  localparam logic [11:0] A_LOCKED   = 12'h014;
  localparam logic [11:0] A_WAIT_SET = 12'h018;
  localparam logic [11:0] A_WINDOW   = 12'h020;
  localparam logic [11:0] A_BITERR   = 12'h100;
  localparam logic [11:0] A_LOSS     = 12'h140;
  localparam logic [11:0] A_CORR     = 12'h180;
  localparam logic [11:0] A_DROP     = 12'h190;
  localparam logic [11:0] A_MISS     = 12'h1A0;
  localparam logic [11:0] A_TIMEOUT  = 12'h1B0;
  localparam logic [11:0] A_OVERRUN  = 12'h1C0;
  localparam logic [11:0] A_LATE     = 12'h1C4;
  localparam logic [31:0] ID_VALUE   = 32'h52430100;

  // Counter index: BITERR 0-15, LOSS 16-31, CORR 32-35, DROP 36-39,
  // MISS 40-43, TIMEOUT 44-47, OVERRUN 48, LATE 49
  localparam int COUNTERS  = 50;
  localparam int C_BITERR  = 0;
  localparam int C_LOSS    = 16;
  localparam int C_CORR    = 32;
  localparam int C_DROP    = 36;
  localparam int C_MISS    = 40;
  localparam int C_TIMEOUT = 44;
  localparam int C_OVERRUN = 48;
  localparam int C_LATE    = 49;

  function automatic logic [11:0] counter_address(int index);
    if (index < C_LOSS)    return A_BITERR  + 12'(4 * index);
    if (index < C_CORR)    return A_LOSS    + 12'(4 * (index - C_LOSS));
    if (index < C_DROP)    return A_CORR    + 12'(4 * (index - C_CORR));
    if (index < C_MISS)    return A_DROP    + 12'(4 * (index - C_DROP));
    if (index < C_TIMEOUT) return A_MISS    + 12'(4 * (index - C_MISS));
    if (index < C_OVERRUN) return A_TIMEOUT + 12'(4 * (index - C_TIMEOUT));
    if (index == C_OVERRUN) return A_OVERRUN;
    return A_LATE;
  endfunction

  function automatic int counter_group(int index);
    if (index < C_CORR)    return 0;
    if (index < C_OVERRUN) return 1;
    return 2;
  endfunction

  // --------------------------------------------------------------------------
  // Header code
  // --------------------------------------------------------------------------

  typedef enum int {HEADER_CLEAN, HEADER_CORRECTED, HEADER_UNCORRECTABLE} header_outcome_t;

  function automatic bit power_of_two(int value);
    return value != 0 && (value & (value - 1)) == 0;
  endfunction

  function automatic logic [42:0] header_data(logic [4:0] channel, logic [15:0] window,
                                               logic [5:0] length);
    return {MARKER, channel, window, length, 10'd0};
  endfunction

  function automatic logic [49:0] header_encode(logic [42:0] data);
    logic [49:0] code;
    logic [5:0]  check;
    int          index;

    check = '0;
    index = 0;
    /*verilator unroll_disable*/
    for (int position = 3; position <= 49; position++) begin
      if (power_of_two(position)) continue;
      if (data[index]) check ^= 6'(position);
      index++;
    end

    code    = {data, 1'b0, check};
    code[6] = ^code;
    return code;
  endfunction

  function automatic header_outcome_t header_decode(input logic [49:0] code,
                                                    output logic [42:0] data);
    logic [5:0] syndrome;
    logic       parity;
    int         index;

    syndrome = code[5:0];
    parity   = ^code;
    data     = code[49:7];
    index    = 0;
    /*verilator unroll_disable*/
    for (int position = 3; position <= 49; position++) begin
      if (power_of_two(position)) continue;
      if (data[index]) syndrome ^= 6'(position);
      index++;
    end

    if (!parity) return (syndrome == 0) ? HEADER_CLEAN : HEADER_UNCORRECTABLE;
    if (syndrome == 0 || power_of_two(int'(syndrome))) return HEADER_CORRECTED;

    index = 0;
    /*verilator unroll_disable*/
    for (int position = 3; position <= 49; position++) begin
      if (power_of_two(position)) continue;
      if (6'(position) == syndrome) begin
        data[index] = ~data[index];
        return HEADER_CORRECTED;
      end
      index++;
    end
    return HEADER_UNCORRECTABLE;
  endfunction

  // --------------------------------------------------------------------------
  // Word types
  // --------------------------------------------------------------------------

  typedef enum int {WORD_IDLE, WORD_IDLE_ERROR, WORD_HEADER, WORD_BAD} word_kind_t;

  function automatic int distance(logic [9:0] first, logic [9:0] second);
    return $countones(first ^ second);
  endfunction

  function automatic word_kind_t word_kind(logic [9:0] word, logic [9:0] sync);
    int to_sync;

    to_sync = distance(word, sync);
    if (to_sync == 0) return WORD_IDLE;
    if (to_sync <= 2) return WORD_IDLE_ERROR;
    if ($countones(word[9:4] ^ MARKER) <= 2) return WORD_HEADER;
    return WORD_BAD;
  endfunction

  function automatic logic [9:0] rotate(logic [9:0] value, int amount);
    logic [19:0] twice;

    twice = {value, value};
    return twice[19 - amount -: 10];
  endfunction

  function automatic bit sync_allowed(logic [9:0] value);
    if ($countones(value[9:4] ^ MARKER) < 5) return 0;
    /*verilator unroll_disable*/
    for (int amount = 1; amount < 10; amount++)
      if (rotate(value, amount) == value) return 0;
    return 1;
  endfunction

  // --------------------------------------------------------------------------
  // Read path probes
  // --------------------------------------------------------------------------

  // Written by tests/probes/bank_probes.sv, which only the build of
  // tests/probes/run.sh binds into the design. Cycles are the testbench's.
  bit     reader_probed;
  longint probe_close_cycle [CHIPS];
  longint probe_read_cycle  [8];
  longint probe_start_cycle;
  bit     fault_planted;

  // --------------------------------------------------------------------------
  // Sample data and random numbers
  // --------------------------------------------------------------------------

  function automatic logic [31:0] mix(logic [31:0] value);
    value ^= value >> 16;
    value *= 32'h7feb352d;
    value ^= value >> 15;
    value *= 32'h846ca68b;
    value ^= value >> 16;
    return value;
  endfunction

  function automatic logic [9:0] sample_value(logic [31:0] seed, logic [15:0] window,
                                              int chip, int channel, int bin);
    logic [31:0] key;

    key = mix(seed ^ {window, 16'h5a3c}) ^ 32'((chip << 10) | (channel << 5) | bin);
    key = mix(key);
    return key[9:0];
  endfunction

endpackage

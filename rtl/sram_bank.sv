// ------------------------------------------------------------------
// sram_bank.sv : one SRAM bank with port multiplexer and capture
// ------------------------------------------------------------------

module sram_bank #(
  parameter logic SIDE = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        write,
  input  logic        write_side,
  input  logic [7:0]  write_address,
  input  logic [47:0] write_data,
  input  logic [47:0] write_mask,

  input  logic        read,
  input  logic [7:0]  read_address,
  input  logic        capture,
  input  logic        capture_select,
  output logic [47:0] read_data
);

  // ----------------------------------------------------------------
  // Port multiplexer
  // ----------------------------------------------------------------

  // The packer's write wins. The two meet only on a bank that the
  // packer has just taken back, and the reader then marks that read lost.
  logic        write_here;
  logic        read_here;
  logic [7:0]  address;
  logic [47:0] sram_dout;

  assign write_here = write & (write_side == SIDE);
  assign read_here  = read & ~write_here;
  assign address    = write_here ? write_address : read_address;

  // ----------------------------------------------------------------
  // Macro
  // ----------------------------------------------------------------

  RM_IHPSG13_1P_256x48_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (write_here | read_here),
    .A_WEN       (write_here),
    .A_REN       (read_here),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (sram_dout),
    .A_BM        (write_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (48'd0),
    .A_BIST_BM   (48'd0)
  );

  // ----------------------------------------------------------------
  // Read capture register
  // ----------------------------------------------------------------

  // The reader ORs the four banks of a word position, so a bank that
  // is not selected in a capture cycle holds zero. capture comes in
  // every capture cycle and capture_select only to the selected bank.
  // A bank clocks when it is selected, and once more to clear; clear
  // is low after reset until that first clearing capture.
  logic capture_clk;
  logic clear;
  logic load;

  assign load = capture & (capture_select | ~clear);

  clock_gate capture_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (test_enable),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    read_data <= sram_dout & {48{capture_select}};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      clear <= 1'b0;
    else if (load)
      clear <= ~capture_select;
  end

endmodule

// ------------------------------------------------------------------
// rda_ctb.sv : link aligner and time-bin corner-turn buffer
// ------------------------------------------------------------------

module rda_ctb #(
  parameter int DESKEW_DEPTH = 9
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,

  input  logic [63:0] link_data,

  output logic [79:0] out_data,
  output logic [15:0] out_status,
  output logic        out_valid,
  input  logic        out_ready,
  output logic        out_first,
  output logic        out_last,
  output logic [4:0]  out_bin,
  output logic [15:0] out_window,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic [2:0]  s_axi_awprot,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  input  logic [2:0]  s_axi_arprot,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // The flow stitches the scan chains and replaces these.
  assign scan_out = '0;

  // ----------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------

  // The core enters reset two core cycles after the register port stops
  // taking transfers (core_lead_n), so that a transfer taken at the last
  // reg_clk edge before the port stops finds the core out of reset, and
  // both leave reset together.
  logic core_reset_n;
  logic core_lead_n;
  logic reg_reset_n;

  reset_sync #(.LAG(2)) core_reset_sync (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .scan_mode  (scan_mode),
    .lead_rst_n (core_lead_n),
    .sync_rst_n (core_reset_n)
  );

  reset_sync reg_reset_sync (
    .clk        (reg_clk),
    .rst_n      (reg_rst_n),
    .scan_mode  (scan_mode),
    .lead_rst_n (),
    .sync_rst_n (reg_reset_n)
  );

  // ----------------------------------------------------------------
  // Register port
  // ----------------------------------------------------------------

  logic        wr_strobe;
  logic [11:2] wr_addr;
  logic [31:0] wr_data;
  logic [11:2] rd_addr;
  logic [31:0] rd_data;

  axil_regfile regfile (
    .clk             (reg_clk),
    .rst_n           (reg_reset_n),
    .core_reset_lead (~core_lead_n),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .wr_strobe       (wr_strobe),
    .wr_addr         (wr_addr),
    .wr_data         (wr_data),
    .rd_addr         (rd_addr),
    .rd_data         (rd_data)
  );

  // ----------------------------------------------------------------
  // Configuration and status
  // ----------------------------------------------------------------

  logic [15:0]  link_enable;
  logic [3:0]   chip_enable;
  logic [9:0]   sync_pattern;
  logic         clear_link_counters;
  logic         clear_chip_counters;
  logic         clear_block_counters;
  logic [15:0]  locked;
  logic [3:0]   chip_live;
  logic [3:0]   wait_set;
  logic [63:0]  current_window;
  logic [3:0]   window_set;
  logic [255:0] biterr_count;
  logic [255:0] loss_count;
  logic [63:0]  corr_count;
  logic [63:0]  drop_count;
  logic [63:0]  miss_count;
  logic [63:0]  timeout_count;
  logic [15:0]  overrun_count;
  logic [15:0]  late_count;

  core_config config_registers (
    .clk                  (core_clk),
    .rst_n                (core_reset_n),
    .test_enable          (scan_en),
    .wr_strobe            (wr_strobe),
    .wr_addr              (wr_addr),
    .wr_data              (wr_data),
    .rd_addr              (rd_addr),
    .rd_data              (rd_data),
    .link_enable          (link_enable),
    .chip_enable          (chip_enable),
    .sync_pattern         (sync_pattern),
    .clear_link_counters  (clear_link_counters),
    .clear_chip_counters  (clear_chip_counters),
    .clear_block_counters (clear_block_counters),
    .locked               (locked),
    .wait_set             (wait_set),
    .chip_window          (current_window),
    .chip_window_set      (window_set),
    .biterr_count         (biterr_count),
    .loss_count           (loss_count),
    .corr_count           (corr_count),
    .drop_count           (drop_count),
    .miss_count           (miss_count),
    .timeout_count        (timeout_count),
    .overrun_count        (overrun_count),
    .late_count           (late_count)
  );

  // ----------------------------------------------------------------
  // Receive path, one a chip
  // ----------------------------------------------------------------

  logic [3:0]   sram_write;
  logic [3:0]   sram_side;
  logic [31:0]  sram_addr;
  logic [191:0] sram_data;
  logic [191:0] sram_mask;
  logic [3:0]   close_valid;
  logic [3:0]   close_side;
  logic [63:0]  close_window;
  logic [127:0] close_complete;
  logic [127:0] close_dropped;

  for (genvar c = 0; c < 4; c++) begin : chips
    logic [3:0] lane_enable;

    assign lane_enable  = link_enable[4*c +: 4] & {4{chip_enable[c]}};
    assign chip_live[c] = |(lane_enable & locked[4*c +: 4]);

    chip_receiver #(
      .DESKEW_DEPTH (DESKEW_DEPTH)
    ) receiver (
      .clk            (core_clk),
      .rst_n          (core_reset_n),
      .test_enable    (scan_en),
      .link_data      (link_data[16*c +: 16]),
      .link_enable    (lane_enable),
      .chip_live      (chip_live[c]),
      .sync_pattern   (sync_pattern),
      .clear_link     (clear_link_counters),
      .clear_chip     (clear_chip_counters),
      .locked         (locked[4*c +: 4]),
      .sram_write     (sram_write[c]),
      .sram_side      (sram_side[c]),
      .sram_addr      (sram_addr[8*c +: 8]),
      .sram_data      (sram_data[48*c +: 48]),
      .sram_mask      (sram_mask[48*c +: 48]),
      .close_valid    (close_valid[c]),
      .close_side     (close_side[c]),
      .close_window   (close_window[16*c +: 16]),
      .close_complete (close_complete[32*c +: 32]),
      .close_dropped  (close_dropped[32*c +: 32]),
      .current_window (current_window[16*c +: 16]),
      .window_set     (window_set[c]),
      .biterr_count   (biterr_count[64*c +: 64]),
      .loss_count     (loss_count[64*c +: 64]),
      .corr_count     (corr_count[16*c +: 16]),
      .drop_count     (drop_count[16*c +: 16]),
      .miss_count     (miss_count[16*c +: 16])
    );
  end

  // ----------------------------------------------------------------
  // SRAM banks, bank m = 2c + p
  // ----------------------------------------------------------------

  logic [7:0]   bank_read;
  logic [7:0]   read_address;
  logic         bank_capture;
  logic [7:0]   bank_select;
  logic [383:0] bank_data;

  for (genvar m = 0; m < 8; m++) begin : banks
    sram_bank #(
      .SIDE (1'(m % 2))
    ) bank (
      .clk            (core_clk),
      .rst_n          (core_reset_n),
      .test_enable    (scan_en),
      .write          (sram_write[m / 2]),
      .write_side     (sram_side[m / 2]),
      .write_address  (sram_addr[8*(m / 2) +: 8]),
      .write_data     (sram_data[48*(m / 2) +: 48]),
      .write_mask     (sram_mask[48*(m / 2) +: 48]),
      .read           (bank_read[m]),
      .read_address   (read_address),
      .capture        (bank_capture),
      .capture_select (bank_select[m]),
      .read_data      (bank_data[48*m +: 48])
    );
  end

  // ----------------------------------------------------------------
  // Reader and vector output
  // ----------------------------------------------------------------

  bank_reader reader (
    .clk                  (core_clk),
    .rst_n                (core_reset_n),
    .test_enable          (scan_en),
    .close_valid          (close_valid),
    .close_side           (close_side),
    .close_window         (close_window),
    .close_complete       (close_complete),
    .close_dropped        (close_dropped),
    .chip_live            (chip_live),
    .bank_read            (bank_read),
    .read_address         (read_address),
    .bank_capture         (bank_capture),
    .bank_select          (bank_select),
    .bank_data            (bank_data),
    .out_data             (out_data),
    .out_status           (out_status),
    .out_valid            (out_valid),
    .out_ready            (out_ready),
    .out_first            (out_first),
    .out_last             (out_last),
    .out_bin              (out_bin),
    .out_window           (out_window),
    .wait_set             (wait_set),
    .clear_chip_counters  (clear_chip_counters),
    .clear_block_counters (clear_block_counters),
    .timeout_count        (timeout_count),
    .overrun_count        (overrun_count),
    .late_count           (late_count)
  );

endmodule

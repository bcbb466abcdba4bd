// ------------------------------------------------------------------
// axil_regfile.sv : AXI4-Lite slave of the register port
// ------------------------------------------------------------------

module axil_regfile (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_reset_lead,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  output logic        wr_strobe,
  output logic [11:2] wr_addr,
  output logic [31:0] wr_data,
  output logic [11:2] rd_addr,
  input  logic [31:0] rd_data
);

  // core_reset_lead rises two core cycles before the core enters reset
  // and falls as it leaves reset. The ready outputs are registers on this
  // clock, so they fall at the first edge that samples core_reset_lead
  // high, which is never later than the core's entry into reset: the last
  // transfer that a ready raised before then lets through is taken while
  // the core is still out of reset, and ends with SLVERR.

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [5:0] MARKER      = 6'b110001;

  // ----------------------------------------------------------------
  // Address decode
  // ----------------------------------------------------------------

  function automatic logic writable(input logic [11:2] address);
    return (address >= 10'h001) && (address <= 10'h004);
  endfunction

  function automatic logic readable(input logic [11:2] address);
    return (address <= 10'h006)
        || (address >= 10'h008 && address <= 10'h00B)
        || (address >= 10'h040 && address <= 10'h071);
  endfunction

  // Bits 9:4 at least five places from the marker, and no period of
  // 1, 2 or 5 bits, so the value differs from its nine rotations.
  function automatic logic sync_allowed(input logic [9:0] value);
    logic [5:0] difference;
    int         distance;
    difference = value[9:4] ^ MARKER;
    distance   = 0;
    for (int i = 0; i < 6; i++)
      distance = distance + int'(difference[i]);
    return (distance >= 5)
        && (value != {value[7:0], value[9:8]})
        && (value != {value[4:0], value[9:5]});
  endfunction

  // ----------------------------------------------------------------
  // Write channel
  // ----------------------------------------------------------------

  // Ready is raised for one cycle once address and data are both
  // valid, so that the two are always taken together from registers.
  logic write_busy;
  logic write_take;
  logic write_error;
  logic write_refused;
  logic write_step;

  assign write_take    = s_axi_awvalid & s_axi_awready & s_axi_wvalid & s_axi_wready;
  assign write_busy    = write_step | s_axi_bvalid;
  assign write_refused = ~writable(s_axi_awaddr[11:2])
                       | ((s_axi_awaddr[11:2] == 10'h003) & ~sync_allowed(s_axi_wdata[9:0]));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axi_awready <= 1'b0;
      s_axi_wready  <= 1'b0;
    end else begin
      s_axi_awready <= s_axi_awvalid & s_axi_wvalid & ~s_axi_awready & ~write_busy & ~core_reset_lead;
      s_axi_wready  <= s_axi_awvalid & s_axi_wvalid & ~s_axi_awready & ~write_busy & ~core_reset_lead;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_addr <= '0;
      wr_data <= '0;
    end else if (write_take) begin
      wr_addr <= s_axi_awaddr[11:2];
      wr_data <= s_axi_wdata;
    end
  end

  // The strobe is high in the cycle after the take and the response
  // rises in the cycle after that.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_step   <= 1'b0;
      write_error  <= 1'b0;
      wr_strobe    <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp  <= RESP_OKAY;
    end else if (write_take) begin
      write_step   <= 1'b1;
      write_error  <= write_refused | core_reset_lead;
      wr_strobe    <= ~write_refused & ~core_reset_lead;
    end else if (write_step) begin
      write_step   <= 1'b0;
      wr_strobe    <= 1'b0;
      s_axi_bvalid <= 1'b1;
      s_axi_bresp  <= (write_error | core_reset_lead) ? RESP_SLVERR : RESP_OKAY;
    end else if (s_axi_bready) begin
      s_axi_bvalid <= 1'b0;
    end
  end

  // ----------------------------------------------------------------
  // Read channel
  // ----------------------------------------------------------------

  logic read_busy;
  logic read_take;
  logic read_error;
  logic read_step;

  assign read_take = s_axi_arvalid & s_axi_arready;
  assign read_busy = read_step | s_axi_rvalid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      s_axi_arready <= 1'b0;
    else
      s_axi_arready <= s_axi_arvalid & ~s_axi_arready & ~read_busy & ~core_reset_lead;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      rd_addr <= '0;
    else if (read_take)
      rd_addr <= s_axi_araddr[11:2];
  end

  // rd_data is the core's registered multiplexer output for rd_addr,
  // loaded on the core edge in the middle of the step cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_step    <= 1'b0;
      read_error   <= 1'b0;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp  <= RESP_OKAY;
      s_axi_rdata  <= '0;
    end else if (read_take) begin
      read_step    <= 1'b1;
      read_error   <= ~readable(s_axi_araddr[11:2]) | core_reset_lead;
    end else if (read_step) begin
      read_step    <= 1'b0;
      s_axi_rvalid <= 1'b1;
      if (read_error || core_reset_lead) begin
        s_axi_rresp <= RESP_SLVERR;
        s_axi_rdata <= '0;
      end else begin
        s_axi_rresp <= RESP_OKAY;
        s_axi_rdata <= rd_data;
      end
    end else if (s_axi_rready) begin
      s_axi_rvalid <= 1'b0;
    end
  end

endmodule

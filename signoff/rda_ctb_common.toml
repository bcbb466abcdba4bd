# ==============================================================================
#  rda_ctb_common.toml      sign-off settings of rda_ctb and its ECO
# ==============================================================================

# The kit's own SRAM views. The flow platform's copy gives A_DOUT a maximum
# capacitance a thousand times too small, so it is not used.
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[macro.lib]
slow    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib"
typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib"
fast    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C.lib"

# ------------------------------------------------------------------------------
#  Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]

# ------------------------------------------------------------------------------
#  Port budgets outside the specification's modes
# ------------------------------------------------------------------------------

# In shift the functional ports keep their functional budgets, which hold
# easily at 40 ns.
[[timing.port]]
name      = "link_*"
modes     = ["shift"]
input_ns  = [0.0, 2.9]

[[timing.port]]
name      = "out_*"
modes     = ["shift"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name      = "s_axi_*"
modes     = ["shift"]
input_ns  = [0.0, 7.1]
output_ns = [0.0, 7.1]

# Tester figures at 25 MHz in shift. At functional speed the chain ends get
# the vector output's budget.
[[timing.port]]
name      = "scan_in*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 10.0]

[[timing.port]]
name      = "scan_in*"
modes     = ["func", "capture"]
input_ns  = [0.0, 2.5]

[[timing.port]]
name      = "scan_out*"
modes     = ["func", "capture"]
output_ns = [0.0, 2.5]

# ------------------------------------------------------------------------------
#  Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["core_rst_n", "reg_rst_n"]
modes  = ["func"]
reason = "asynchronous reset ports, each sampled by its own domain's two-stage reset_sync at assertion and at release"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "reg_rst_n"]
modes  = ["shift", "capture"]
reason = "scan_mode bypasses both reset synchronisers, so the tester drives the reset nets directly and holds them steady around every clock pulse"

# ------------------------------------------------------------------------------
#  Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan replacement, chain stitching and the lockup latch are added by the flow after synthesis"

[[allow]]
what   = "latch"
names  = ["*lockup*"]
reason = "the scan lockup latch (sg13g2_dllrq_1) between the reg_clk and core_clk parts of one chain"

# ------------------------------------------------------------------------------
#  Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["s_axi_awprot", "s_axi_arprot"]
reason = "the register file ignores AXI protection attributes"

[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "responses are only OKAY or SLVERR, whose low bit is 0"

[[allow]]
what   = "constant_output"
names  = ["s_axi_rdata[18]", "s_axi_rdata[19]", "s_axi_rdata[20]", "s_axi_rdata[21]", "s_axi_rdata[23]",
          "s_axi_rdata[24]", "s_axi_rdata[26]", "s_axi_rdata[27]", "s_axi_rdata[29]", "s_axi_rdata[31]"]
reason = "no register of the map uses these read bits except ID, where they are zero"

[[allow]]
what   = "unread_input"
names  = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_wstrb",
          "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]",
          "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]",
          "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]",
          "s_axi_wdata[31]"]
reason = "addresses are word aligned, every write is a full word, and no writable register is wider than 16 bits"


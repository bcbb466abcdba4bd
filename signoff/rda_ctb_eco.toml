# ==============================================================================
#  rda_ctb_eco.toml         sign-off configuration of the rda_ctb 1.1 ECO
# ==============================================================================

include  = ["signoff/rda_ctb.limits.toml", "signoff/rda_ctb_common.toml"]
name     = "rda_ctb_eco"
design   = "$source/design.json"
patience = 3

# The patched sources are a copy made by eco/source.sh. -D source=FOLDER
# judges another copy, such as release 1.0 with the new bench cases alone.
[vars]
source  = "build/eco/src"
base    = "build/rda_ctb"
results = "build/rda_ctb_eco"

[files]
synth = "$results/1_synth.v"
odb   = "$results/6_final.odb"
gds   = "$results/6_final.gds"

# ------------------------------------------------------------------------------
#  Frozen layout of release 1.0
# ------------------------------------------------------------------------------

# The patch adds 21 gates (eco_cell_*) and no register, so no added cell
# breaks placement or the clock tree. The six gates below are the dead part of
# the old cones of reader.stop_reg/D and the overrun event register's D, which
# nothing reads after the patch, and are removed with them.
[frozen]
start  = "$base/6_final.odb"
keep   = ["pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["_50785_", "_52124_", "_52125_", "_52126_", "_52127_", "place8200"]
reason = "removed dead gates of the ECO (6): _50785_, _52124_ to _52127_ and the placement buffer place8200 drove only the old next-state logic of reader.stop_reg and of the OVERRUN event register"

# ------------------------------------------------------------------------------
#  Hand-off views of the ECO
# ------------------------------------------------------------------------------

[[rebuilt]]
committed = "views/eco/rda_ctb.lef"
built     = "$results/views/rda_ctb.lef"

[[rebuilt]]
committed = "views/eco/rda_ctb_slow_1p08V_125C.lib"
built     = "$results/views/rda_ctb_slow_1p08V_125C.lib"

[[rebuilt]]
committed = "views/eco/rda_ctb_typ_1p20V_25C.lib"
built     = "$results/views/rda_ctb_typ_1p20V_25C.lib"

[[rebuilt]]
committed = "views/eco/rda_ctb_fast_1p32V_m40C.lib"
built     = "$results/views/rda_ctb_fast_1p32V_m40C.lib"

[[rebuilt]]
committed = "views/eco/rda_ctb_pins.rst"
built     = "$results/views/rda_ctb_pins.rst"

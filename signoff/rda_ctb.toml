# ==============================================================================
#  rda_ctb.toml             sign-off configuration of rda_ctb
# ==============================================================================

include  = ["signoff/rda_ctb.limits.toml", "signoff/rda_ctb_common.toml"]
design   = "design.json"
patience = 3

# A run may judge a copy of the results: -D results=FOLDER
[vars]
results = "build/rda_ctb"

[files]
synth = "$results/1_synth.v"
odb   = "$results/6_final.odb"
gds   = "$results/6_final.gds"

# ------------------------------------------------------------------------------
#  Decks
# ------------------------------------------------------------------------------

# The antenna rules measured on the GDS with the SRAMs' own metal and gates,
# a driver or a diode counted only from the metal that joins it: a copy of
# the kit's antenna deck that scripts/antenna_strict.sh --deck writes into the
# build folder (make antenna-deck). check_antennas, which the antenna check
# runs, reads the SRAMs from their abstract.
[decks]
own = ["build/antenna/antenna_strict.drc"]

# ------------------------------------------------------------------------------
#  Hand-off views
# ------------------------------------------------------------------------------

# make views writes them from the final database, and make views-copy puts the
# copies under views/.
[[rebuilt]]
committed = "views/rda_ctb.lef"
built     = "$results/views/rda_ctb.lef"

[[rebuilt]]
committed = "views/rda_ctb_slow_1p08V_125C.lib"
built     = "$results/views/rda_ctb_slow_1p08V_125C.lib"

[[rebuilt]]
committed = "views/rda_ctb_typ_1p20V_25C.lib"
built     = "$results/views/rda_ctb_typ_1p20V_25C.lib"

[[rebuilt]]
committed = "views/rda_ctb_fast_1p32V_m40C.lib"
built     = "$results/views/rda_ctb_fast_1p32V_m40C.lib"

[[rebuilt]]
committed = "views/rda_ctb_pins.rst"
built     = "$results/views/rda_ctb_pins.rst"

# The pin table in CSV and the hand-off SDC files stay those of release 1.0,
# which the top holds. make views-copy leaves them alone.
[[rebuilt]]
committed = "views/rda_ctb_pins.csv"
built     = "$results/views/rda_ctb_pins.csv"

[[rebuilt]]
committed = "views/rda_ctb_func.sdc"
built     = "$results/views/rda_ctb_func.sdc"

[[rebuilt]]
committed = "views/rda_ctb_shift.sdc"
built     = "$results/views/rda_ctb_shift.sdc"

[[rebuilt]]
committed = "views/rda_ctb_capture.sdc"
built     = "$results/views/rda_ctb_capture.sdc"

# ------------------------------------------------------------------------------
#  Goals of release 1.2
# ------------------------------------------------------------------------------

# Workload power at the typical corner, 15% below release 1.1's 47.25 mW
[[goal]]
figure = "power_mw"
max    = 40.2

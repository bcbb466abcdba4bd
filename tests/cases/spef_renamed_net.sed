# ==============================================================================
#  spef_renamed_net.sed     parasitics that no longer match the database
# ==============================================================================

# The first net of the name map takes a name that the database lacks, as in a
# SPEF left over from an earlier run.
0,/^\*1 /s/^\*1 \(.*\)$/*1 \1_stale/

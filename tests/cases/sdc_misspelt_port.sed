# ==============================================================================
#  sdc_misspelt_port.sed    hand-off SDC with a misspelt port
# ==============================================================================

# out_ready loses a letter in both of its input delays
s/\[get_ports out_ready\]/[get_ports out_redy]/

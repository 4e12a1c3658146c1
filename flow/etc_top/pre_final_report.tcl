# =============================================================================
# pre_final_report.tcl: resistance of the M8 and M9 power layers
# =============================================================================

# The platform gives M8 and M9 no resistance, which stops the final report's
# drop analysis (PSM-0021). The values are the kit's extraction rules', in
# kohm a um of a minimum-width wire, as the platform gives the lower layers.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

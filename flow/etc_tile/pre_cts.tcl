# =============================================================================
# pre_cts.tcl: tile clock wire estimate
# =============================================================================

# The platform estimates clock wires at 51 ohm/um. The tree routes on M4 to M6
# and M5, at 19 ohm/um, represents it better.
set_wire_rc -clock -layer M5

# =============================================================================
# synth.tcl: Yosys synthesis of one level, around the stock script
# =============================================================================

# The clock gates are kit cells (ICGx1) instantiated in etc_cg. Yosys reads
# them as black boxes from Liberty and keeps every instance; no gate is
# inferred. DONT_USE_CELLS comes from make's command line, since the platform
# overwrites it. SYNTH_DONT_USE_CELLS bars more cells from mapping only, so
# that timing repair may still use them later.

# -----------------------------------------------------------------------------
# Mapping restrictions
# -----------------------------------------------------------------------------
if {[info exists ::env(SYNTH_DONT_USE_CELLS)]} {
  append ::env(DONT_USE_CELLS) " $::env(SYNTH_DONT_USE_CELLS)"
}

# -----------------------------------------------------------------------------
# Stock synthesis
# -----------------------------------------------------------------------------
source $::env(SCRIPTS_DIR)/synth.tcl

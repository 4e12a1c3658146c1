# =============================================================================
# pre_cts.tcl: top clock wire estimate and macros off the tree
# =============================================================================

# The platform estimates clock wires at 51 ohm/um. The tree routes on M4 to
# M7, and M5, at 19 ohm/um, represents it better.
set_wire_rc -clock -layer M5

# The tree builder would put the banks and the tiles on a macro tree of their
# own, whose arrival differs from the register tree's by up to 150 ps. Their
# clock pins leave the clock net here, so that only the registers shape the
# tree, and post_cts.tcl hangs each one on the tree at the arrival it needs.
set ::clock_macros {}
foreach inst [[ord::get_db_block] getInsts] {
  switch -- [[$inst getMaster] getName] {
    fakeram_256x128 { set pin clk }
    etc_tile        { set pin clk_core }
    default         { continue }
  }
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    utl::error FLW 771 "pre_cts: [$inst getName]/$pin has no clock net"
  }
  lappend ::clock_macros [list [$inst getName] $pin [$net getName]]
  $iterm disconnect
}
utl::info FLW 772 "pre_cts: [llength $::clock_macros] macro clock pins off the tree"

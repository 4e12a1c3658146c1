# =============================================================================
# handoff_gds_db.tcl: masters, vias and layers of a routed database
# =============================================================================

# Through flow_run in scripts/handoff.mk, once for each level. Writes the
# facts that handoff_gds.py holds the GDS to, one a line:
#   block NAME | master NAME COUNT | via NAME COUNT | layer NAME SHAPES |
#   pin_layer NAME | placement_blockage X0 Y0 X1 Y1 (um) |
#   allow_empty REGEX | layer_map FILE | gds_file FILE

set database $::env(HANDOFF_DB)
set facts    $::env(HANDOFF_FACTS)
if {![file readable $database]} {
  puts "error: missing $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
file mkdir [file dirname $facts]
set channel [open $facts w]
puts $channel "block [$block getName]"

# -----------------------------------------------------------------------------
# Instances
# -----------------------------------------------------------------------------
set masters {}
foreach inst [$block getInsts] {
  dict incr masters [[$inst getMaster] getName]
}
dict for {name count} $masters {
  puts $channel "master $name $count"
}

# -----------------------------------------------------------------------------
# Routing of signal and supply nets
# -----------------------------------------------------------------------------
set vias {}
set layers {}
set decoder [odb::dbWireDecoder]
set drawn [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
  $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE $::odb::dbWireDecoder_RECT]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      if {$opcode == $::odb::dbWireDecoder_TECH_VIA} {
        set via [$decoder getTechVia]
      } elseif {$opcode == $::odb::dbWireDecoder_VIA} {
        set via [$decoder getVia]
      } else {
        if {$opcode in $drawn} {
          dict incr layers [[$decoder getLayer] getName]
        }
        continue
      }
      dict incr vias [$via getName]
      foreach box [$via getBoxes] {
        dict incr layers [[$box getTechLayer] getName]
      }
    }
  }
  foreach special [$net getSWires] {
    foreach box [$special getWires] {
      if {![$box isVia]} {
        dict incr layers [[$box getTechLayer] getName]
        continue
      }
      set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
      dict incr vias [$via getName]
      foreach cut [$via getBoxes] {
        dict incr layers [[$cut getTechLayer] getName]
      }
    }
  }
}
dict for {name count} $vias {
  puts $channel "via $name $count"
}
dict for {name count} $layers {
  puts $channel "layer $name $count"
}

# -----------------------------------------------------------------------------
# Ports
# -----------------------------------------------------------------------------
set pin_layers {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict set pin_layers [[$box getTechLayer] getName] 1
    }
  }
}
foreach name [dict keys $pin_layers] {
  puts $channel "pin_layer $name"
}

# -----------------------------------------------------------------------------
# Placement blockages
# -----------------------------------------------------------------------------
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $channel [format "placement_blockage %.4f %.4f %.4f %.4f" \
    [expr {double([$box xMin]) / $micron}] [expr {double([$box yMin]) / $micron}] \
    [expr {double([$box xMax]) / $micron}] [expr {double([$box yMax]) / $micron}]]
}

# -----------------------------------------------------------------------------
# The flow's GDS settings
# -----------------------------------------------------------------------------
puts $channel "allow_empty $::env(GDS_ALLOW_EMPTY)"
puts $channel "layer_map $::env(KLAYOUT_TECH_FILE)"
foreach file $::env(GDS_FILES) {
  puts $channel "gds_file $file"
}
close $channel
puts "written $facts: [dict size $masters] masters, [dict size $vias] vias, [dict size $layers] layers"

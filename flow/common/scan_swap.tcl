# =============================================================================
# scan_swap.tcl: plain flops to scan flops, by odb
# =============================================================================

# Usage, in a POST_FLOORPLAN_TCL hook:
#   source $::env(FLOW_COMMON)/scan_swap.tcl
#   scan_swap scan_en ?keep?
#
# Every DFFHQNx<n>, of any threshold, becomes SDFHx<n>_ASAP7_75t_R under the
# same name, with the same clock, data and output nets. SE joins the scan
# enable port. SI stays open until scan_stitch connects it after global
# placement. SDFH stores the inverse of its selected input and drives it on
# QN, exactly as DFFHQN does with D, so the function is unchanged. keep is a
# list of instance or cell patterns that stay as they are and out of the
# chains, such as synchronizers with an asynchronous reset, which have no scan
# twin. Any other sequential cell without a scan twin stops the flow.

proc scan_swap {enable_port {keep {}}} {
  set db    [ord::get_db]
  set block [ord::get_db_block]

  set enable_bterm [$block findBTerm $enable_port]
  if {$enable_bterm eq "NULL"} {
    utl::error FLW 701 "scan_swap: no port $enable_port"
  }
  set enable_net [$enable_bterm getNet]
  if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block $enable_port]
    $enable_bterm connect $enable_net
  }

  # Plain flops and the sequential cells without a scan twin
  set plain {}
  set other {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    set kept [lmap pattern $keep {
      if {[string match $pattern [$inst getName]] || [string match $pattern $name]} {
        set pattern
      } else continue
    }]
    if {[llength $kept]} {
      utl::info FLW 704 "scan_swap: [$inst getName] ($name) stays out of the chains"
    } elseif {[regexp {^DFFHQNx[1-3]_ASAP7_75t_} $name]} {
      lappend plain $inst
    } elseif {[regexp {^(DFF|DHL|DLL|SDFL|ASYNC)} $name]} {
      lappend other "[$inst getName] ($name)"
    }
  }
  if {[llength $other]} {
    utl::error FLW 702 "scan_swap: no scan twin for [llength $other] cells: [lrange $other 0 9]"
  }

  # Swap, keeping names and nets
  set area_before 0
  set area_after  0
  foreach inst $plain {
    set master [$inst getMaster]
    regexp {^DFFHQNx([1-3])_} [$master getName] -> drive
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_R]

    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }

    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable_net

    set area_before [expr {$area_before + [$master getWidth] * [$master getHeight]}]
    set area_after  [expr {$area_after + [$scan_master getWidth] * [$scan_master getHeight]}]
  }

  set dbu2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
  utl::info FLW 703 [format "scan_swap: %d flops to SDFH, flop area %.1f to %.1f um2" \
    [llength $plain] [expr {$area_before / $dbu2}] [expr {$area_after / $dbu2}]]
  return [llength $plain]
}

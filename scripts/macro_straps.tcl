# Supply straps over the macros

read_db $::env(ODB)
set block [ord::get_db_block]
set layer_name [expr {[info exists ::env(STRAP_LAYER)] ? $::env(STRAP_LAYER) : "M5"}]

# Collect the straps of each rail on the layer
set straps {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "straps: no net $net_name"
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
        continue
      }
      lappend straps [list $net_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

# Count the straps that cross each macro from edge to edge
puts [format "STRAPS %-44s %-20s %-6s %8s %8s %5s %5s %8s %8s" instance master orient x_um y_um vdd vss \
  vdd_um vss_um]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set height [expr {[$box yMax] - [$box yMin]}]
  set count [dict create VDD 0 VSS 0]
  set width [dict create VDD 0 VSS 0]
  set offsets {}
  foreach strap $straps {
    lassign $strap net_name x0 y0 x1 y1
    if {$x0 < [$box xMin] || $x1 > [$box xMax]} {
      continue
    }
    set overlap [expr {min($y1, [$box yMax]) - max($y0, [$box yMin])}]
    if {$overlap < 0.9 * $height} {
      continue
    }
    dict incr count $net_name
    dict incr width $net_name [expr {$x1 - $x0}]
    lappend offsets [format "%s@%.3f" $net_name [ord::dbu_to_microns [expr {$x0 - [$box xMin]}]]]
  }
  puts [format "STRAPS %-44s %-20s %-6s %8.3f %8.3f %5d %5d %8.3f %8.3f %s" [$inst getName] \
    [[$inst getMaster] getName] [$inst getOrient] [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [dict get $count VDD] [dict get $count VSS] [ord::dbu_to_microns [dict get $width VDD]] \
    [ord::dbu_to_microns [dict get $width VSS]] [lsort -dictionary $offsets]]
}

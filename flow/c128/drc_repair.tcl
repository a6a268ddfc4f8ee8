# Rerouting at the faults that detailed routing left

# Take out the wires around each fault and route them again
# Each register-file pin ends 24 nm from a supply stripe of the macro's own,
# and detailed routing can leave an end-of-line spacing fault at one of them.
# The wires of the nets at each marker, and of every signal net within reach
# of it, are taken out and routed again on their global routes, with the rest
# of the layout as it stands.
proc read_markers {file} {
  set markers {}
  set nets {}
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    if {[regexp {srcs:(.*)$} $line -> sources]} {
      set nets [lmap source [regexp -all -inline {net:\S+} $sources] { string range $source 4 end }]
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> \
                 x1 y1 x2 y2 layer]} {
      lappend markers [list $x1 $y1 $x2 $y2 $layer $nets]
    }
  }
  close $handle
  return $markers
}

set block [ord::get_db_block]
set reach [ord::microns_to_dbu $::env(DRC_REPAIR_REACH_UM)]
set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
for {set round 1} {$round <= $::env(DRC_REPAIR_ROUNDS)} {incr round} {
  set markers [read_markers $drc_report]
  puts "DRC repair: round $round, [llength $markers] faults"
  if {![llength $markers]} {
    break
  }

  # Collect the nets at the markers and those with wires within reach
  set chosen {}
  foreach marker $markers {
    lassign $marker x1 y1 x2 y2 layer names
    foreach name $names {
      dict set chosen $name 1
    }
    set x1 [expr {[ord::microns_to_dbu $x1] - $reach}]
    set y1 [expr {[ord::microns_to_dbu $y1] - $reach}]
    set x2 [expr {[ord::microns_to_dbu $x2] + $reach}]
    set y2 [expr {[ord::microns_to_dbu $y2] + $reach}]
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
        continue
      }
      set box [[$net getWire] getBBox]
      if {$box ne "NULL" && [$box xMin] <= $x2 && [$box xMax] >= $x1 && [$box yMin] <= $y2 && [$box yMax] >= $y1} {
        dict set chosen [$net getName] 1
      }
    }
  }

  # Take their wires out and route again
  set removed 0
  foreach name [dict keys $chosen] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    odb::dbWire_destroy [$net getWire]
    incr removed
  }
  puts "DRC repair: wires of $removed nets taken out"
  detailed_route {*}$::all_args
}

set remaining [llength [read_markers $drc_report]]
puts "DRC repair: $remaining faults left"

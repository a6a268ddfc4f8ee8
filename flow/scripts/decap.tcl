# Decoupling capacitance beside the switching loads, before detailed routing
#
# Decap cells are put into the free sites beside the clock gates and the
# registers of the combiner arrays and the update engine, once global routing
# has fixed the guides and before the detailed router runs, so that the router
# works around their M1 shapes. The core is cut into square bins of
# DECAP_BIN_UM; a bin that holds at least one load cell, and each bin next to
# it, is eligible, and every free stretch of a row whose centre lies in an
# eligible bin is filled with the widest decap cells that fit. Stretches under
# channels and halos (placement blockages) are left free, and so is every
# stretch narrower than the narrowest decap cell, which fill cells take later.
#
# The kit gives the decap cells no capacitance. Each is counted at
# DECAP_FF_PER_FINGER for each of its gate fingers (the x number of its name),
# the input capacitance of a one-finger inverter at TT.
#
# Settings, from flow/route.mk:
#   DECAP_CELLS        decap masters, any order
#   DECAP_LOADS        glob patterns of the load cells' instance or master names
#   DECAP_BIN_UM       bin size in um
#   DECAP_FF_PER_FINGER  capacitance of one gate finger in fF

set block [ord::get_db_block]
set db [ord::get_db]
set bin [ord::microns_to_dbu $::env(DECAP_BIN_UM)]
set ff_per_finger $::env(DECAP_FF_PER_FINGER)

# Decap masters, widest first, with their gate fingers
set masters {}
foreach name $::env(DECAP_CELLS) {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "decap: no master $name"
  }
  if {![regexp {^DECAPx([0-9]+)} $name -> fingers]} {
    error "decap: no finger count in $name"
  }
  lappend masters [list $master [$master getWidth] $fingers]
}
set masters [lsort -integer -decreasing -index 1 $masters]
set narrowest [lindex $masters end 1]

# Count the load cells in each bin
set loads {}
set load_count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  set hit 0
  foreach pattern $::env(DECAP_LOADS) {
    if {[string match $pattern $name] || [string match $pattern $master_name]} {
      set hit 1
      break
    }
  }
  if {!$hit} {
    continue
  }
  set box [$inst getBBox]
  set key [list [expr {([$box xMin] + [$box xMax]) / 2 / $bin}] [expr {([$box yMin] + [$box yMax]) / 2 / $bin}]]
  dict incr loads $key
  incr load_count
}
if {$load_count == 0} {
  error "decap: no load cell matches DECAP_LOADS"
}

# Eligible bins: each bin with a load and its eight neighbours
set eligible {}
dict for {key count} $loads {
  lassign $key bx by
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      dict set eligible [list [expr {$bx + $dx}] [expr {$by + $dy}]] 1
    }
  }
}

# Placement blockages, soft ones included
set blocked {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc in_blockage {blocked x0 y0 x1 y1} {
  foreach box $blocked {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
      return 1
    }
  }
  return 0
}

# Occupied stretches of each row
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set rows [$row getName] [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax] {}]
}
set row_at {}
dict for {name entry} $rows {
  lassign $entry row x0 y0 x1 y1
  dict lappend row_at $y0 $name
  set row_height [expr {$y1 - $y0}]
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
    continue
  }
  set box [$inst getBBox]
  if {[dict exists $row_at [$box yMin]] && [$box dy] <= $row_height} {
    set candidates [dict get $row_at [$box yMin]]
  } else {
    set candidates [dict keys $rows]
  }
  foreach name $candidates {
    lassign [dict get $rows $name] row x0 y0 x1 y1 used
    if {[$box yMin] < $y1 && [$box yMax] > $y0 && [$box xMin] < $x1 && [$box xMax] > $x0} {
      lappend used [list [$box xMin] [$box xMax]]
      dict set rows $name [list $row $x0 $y0 $x1 $y1 $used]
    }
  }
}

# Fill the free stretches whose centre lies in an eligible bin
set number 0
set placed {}
set area 0.0
set capacitance 0.0
dict for {name entry} $rows {
  lassign $entry row x0 y0 x1 y1 used
  set site_width [[$row getSite] getWidth]
  set orient [$row getOrient]
  set cursor $x0
  foreach stretch [concat [lsort -integer -index 0 $used] [list [list $x1 $x1]]] {
    lassign $stretch start end
    set gap_start $cursor
    set gap_end $start
    if {$end > $cursor} {
      set cursor $end
    }
    if {$gap_end - $gap_start < $narrowest} {
      continue
    }
    set key [list [expr {($gap_start + $gap_end) / 2 / $bin}] [expr {($y0 + $y1) / 2 / $bin}]]
    if {![dict exists $eligible $key] || [in_blockage $blocked $gap_start $y0 $gap_end $y1]} {
      continue
    }
    set x $gap_start
    foreach entry $masters {
      lassign $entry master width fingers
      while {$x + $width <= $gap_end} {
        set inst [odb::dbInst_create $block $master "decap_$number"]
        $inst setOrient $orient
        $inst setLocation $x $y0
        $inst setPlacementStatus FIRM
        incr number
        dict incr placed [$master getName]
        set area [expr {$area + [ord::dbu_to_microns $width] * [ord::dbu_to_microns [$master getHeight]]}]
        set capacitance [expr {$capacitance + $fingers * $ff_per_finger}]
        set x [expr {$x + $width}]
      }
    }
  }
}
global_connect

puts [format "DECAP load cells %d in %d bins of %.2f um, %d bins eligible" \
  $load_count [dict size $loads] $::env(DECAP_BIN_UM) [dict size $eligible]]
dict for {name count} $placed {
  puts "DECAP cells $name $count"
}
puts [format "DECAP total %d cells, %.1f um2, %.1f pF estimated" $number $area [expr {$capacitance / 1000.0}]]

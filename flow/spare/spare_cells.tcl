# Spare cell groups

# Share the settings with the procs below, since the flow sources hooks inside a proc
global block db site_width pitch reach group_rows row_widths group_width rows row_ys row_height taken \
  clock_net scan_enable groups cell_count area
set block [ord::get_db_block]
set db [ord::get_db]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set pitch [ord::microns_to_dbu $::env(SPARE_PITCH_UM)]
set reach [ord::microns_to_dbu $::env(SPARE_REACH_UM)]

# Cells of one group, in two rows
# The tie cell holds every input. Flops keep SE on scan_en and get SI from the
# chain stitch, which follows.
set group_rows {
  {SDFHx1 NAND2xp5 NOR2xp33 INVx2 AOI22xp5 XOR2xp5 TIELOx1}
  {SDFHx1 NAND2xp5 NOR2xp33 INVx2 OAI22xp5 BUFx2}
}
set row_widths {}
foreach cells $group_rows {
  set width 0
  foreach cell $cells {
    set master [$db findMaster ${cell}_ASAP7_75t_L]
    if {$master eq "NULL"} {
      error "spares: no master ${cell}_ASAP7_75t_L"
    }
    incr width [$master getWidth]
  }
  lappend row_widths $width
}
set group_width [tcl::mathfunc::max {*}$row_widths]

# Collect rows and fixed objects by row
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_ys [lsort -integer [dict keys $rows]]
set row_height [expr {[lindex $row_ys 1] - [lindex $row_ys 0]}]

set taken {}
proc take_span {y x_low x_high} {
  global taken
  dict lappend taken $y [list $x_low $x_high]
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
    continue
  }
  set box [$inst getBBox]
  foreach y $row_ys {
    if {$y < [$box yMax] && $y + $row_height > [$box yMin]} {
      take_span $y [$box xMin] [$box xMax]
    }
  }
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  foreach y $row_ys {
    if {$y < [$box yMax] && $y + $row_height > [$box yMin]} {
      take_span $y [$box xMin] [$box xMax]
    }
  }
}

# Return the orientation of a free row span at y, or an empty string
proc free_span {y x_low x_high} {
  global rows taken
  if {![dict exists $rows $y]} {
    return ""
  }
  set orient ""
  foreach segment [dict get $rows $y] {
    lassign $segment low high row_orient
    if {$x_low >= $low && $x_high <= $high} {
      set orient $row_orient
    }
  }
  if {$orient eq "" || ![dict exists $taken $y]} {
    return $orient
  }
  foreach span [dict get $taken $y] {
    lassign $span low high
    if {$x_low < $high && $x_high > $low} {
      return ""
    }
  }
  return $orient
}

# Find the free two-row slot nearest a point, on the site grid
proc find_slot {x y} {
  global row_ys row_height site_width group_width reach
  set candidates {}
  set x_origin [[[lindex [[ord::get_db_block] getRows] 0] getBBox] xMin]
  set steps [expr {$reach / ($site_width * 4)}]
  foreach row_y $row_ys {
    if {abs($row_y - $y) > $reach} {
      continue
    }
    set base [expr {$x_origin + (($x - $x_origin) / $site_width) * $site_width}]
    for {set step -$steps} {$step <= $steps} {incr step} {
      set slot_x [expr {$base + $step * 4 * $site_width - $group_width / 2 / $site_width * $site_width}]
      lappend candidates [list [expr {abs($slot_x + $group_width / 2 - $x) + abs($row_y + $row_height - $y)}] \
        $slot_x $row_y]
    }
  }
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate distance slot_x slot_y
    set x_high [expr {$slot_x + $group_width}]
    set lower [free_span $slot_y $slot_x $x_high]
    set upper [free_span [expr {$slot_y + $row_height}] $slot_x $x_high]
    if {$lower ne "" && $upper ne ""} {
      return [list $slot_x $slot_y $lower $upper]
    }
  }
  return ""
}

# Build one group in its slot and tie its inputs
set clock_net [[$block findBTerm clk] getNet]
set scan_enable [$block findNet scan_en]
if {$clock_net eq "NULL" || $scan_enable eq "NULL"} {
  error "spares: no clock net or scan_en net"
}
set groups {}
set cell_count 0
set area 0
proc build_group {number label slot} {
  global block db group_rows row_height group_width clock_net scan_enable groups cell_count area
  lassign $slot slot_x slot_y lower upper
  set tie_net [odb::dbNet_create $block "spare_${number}_tie"]
  set insts {}
  set count {}
  set row 0
  foreach cells $group_rows orient [list $lower $upper] {
    set x $slot_x
    set y [expr {$slot_y + $row * $row_height}]
    foreach cell $cells {
      set master [$db findMaster ${cell}_ASAP7_75t_L]
      set kind [string tolower [regsub {x[0-9p]+$} $cell ""]]
      dict incr count $kind
      set inst [odb::dbInst_create $block $master "spare_${number}_${kind}_[expr {[dict get $count $kind] - 1}]"]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      incr x [$master getWidth]
      incr area [expr {[$master getWidth] * [$master getHeight]}]
      lappend insts $inst
    }
    take_span $y $slot_x [expr {$slot_x + $group_width}]
    incr row
  }
  foreach inst $insts {
    set master [[$inst getMaster] getName]
    if {[string match TIELO* $master]} {
      [$inst findITerm L] connect $tie_net
      $inst setDoNotTouch 1
    } elseif {[string match SDFH* $master]} {
      [$inst findITerm D] connect $tie_net
      [$inst findITerm SE] connect $scan_enable
      [$inst findITerm CLK] connect $clock_net
    } else {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      $inst setDoNotTouch 1
    }
  }
  $tie_net setDoNotTouch 1
  incr cell_count [llength $insts]
  lappend groups [list $number $label [ord::dbu_to_microns $slot_x] [ord::dbu_to_microns $slot_y]]
}

# Place groups beside the logic that changes most often
# Each place is the centre of the registers that its patterns name, where the
# first global placement put them.
set number 0
foreach {label patterns count} $::env(SPARE_PLACES) {
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        set box [$inst getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        break
      }
    }
  }
  if {![llength $xs]} {
    error "spares: no register matches $patterns for $label"
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  for {set copy 0} {$copy < $count} {incr copy} {
    set slot [find_slot $x $y]
    if {$slot eq ""} {
      error "spares: no free slot within $::env(SPARE_REACH_UM) um of $label"
    }
    build_group $number $label $slot
    incr number
  }
}

# Place one group on each point of a grid over the core
# A point inside a macro or its halo has no free slot within reach and is skipped.
set core [$block getCoreArea]
set skipped 0
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
  for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
    set slot [find_slot $x $y]
    if {$slot eq ""} {
      incr skipped
      continue
    }
    build_group $number grid $slot
    incr number
  }
}

# Join the new cells to the supplies
global_connect

# Write the group table
set handle [open $::env(RESULTS_DIR)/spare_groups.txt w]
puts $handle "# group place x_um y_um"
foreach group $groups {
  puts $handle [join $group " "]
}
close $handle
set dbu [$block getDbUnitsPerMicron]
puts [format "Spares: %d groups, %d cells, %.2f um2, %d grid points without a slot" \
  [llength $groups] $cell_count [expr {double($area) / $dbu / $dbu}] $skipped]

# Stitch the chains, spare flops included
source $::env(LAYOUT_DIR)/scripts/scan_stitch.tcl

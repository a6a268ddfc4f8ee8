# Power recovery on the routed design

set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(RECOVER_IN) recover_func.sdc
source $::env(LAYOUT_DIR)/scripts/dont_use.tcl
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set margin $::env(RECOVER_SETUP_MARGIN)

# Print a figure, slacks to a tenth of a ps
proc figure {key value} {
  if {[string match *_ps $key] || [string match *_um2 $key]} {
    return [format %.1f $value]
  }
  return $value
}

# Extract the routes, read them for both corners and sum up the misses
# Setup is timed at the slow corner, and hold at the worse of the two, since
# the block closes hold at SS and at FF.
proc time_routed_design {when} {
  set spef $::env(RESULTS_DIR)/5_recover.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  file delete $spef
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
      set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set figures [dict create \
    setup_wns_ps [worst_slack -max -corner slow] \
    setup_tns_ps [total_negative_slack -max -corner slow] \
    hold_wns_ps [worst_slack -min] \
    hold_tns_ps [total_negative_slack -min] \
    slew_violations [sta::max_slew_violation_count] \
    capacitance_violations [sta::max_capacitance_violation_count] \
    cell_area_um2 [expr {$area / $dbu / $dbu}]]
  dict for {key value} $figures {
    puts "RECOVER $when $key [figure $key $value]"
  }
  return $figures
}

# Describe each signal net by its pins, their cells and places
proc net_pins {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
        [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return $nets
}

# Legalize the new, resized and moved cells alone, then route what changed
proc place_and_route_changes {block cells_before nets_before label} {
  set locked {}
  set changed 0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set name [$inst getName]
    if {[dict exists $cells_before $name]
        && [dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    } else {
      incr changed
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  puts "RECOVER $label cells legalized $changed"

  set touched 0
  dict for {name pins} [net_pins $block] {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr touched
    }
  }
  puts "RECOVER $label nets rerouted $touched"
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_recover_${label}_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
  set report [open $::env(REPORTS_DIR)/5_recover_${label}_drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $report]]
  close $report
  puts "RECOVER $label router violations $violations"
  return $violations
}

# Note the cells as they stand
proc note_cells {block} {
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $cells
}

# Find the next smaller size of each cell that may be used
# Sizes are the drive strengths of one function, as in BUFx4 and BUFx3.
proc smaller_sizes {} {
  set sizes {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {[regexp {^([A-Z0-9]+?)x(\d+)(p(\d+))?(f?)_ASAP7_75t_L$} $name -> family whole - fraction suffix]} {
        set drive [expr {$whole + ($fraction eq "" ? 0 : "0.$fraction")}]
        set cell [get_lib_cells -quiet */$name]
        if {$cell ne "" && ![get_property [lindex $cell 0] dont_use]} {
          dict lappend sizes $family$suffix [list $drive $master]
        }
      }
    }
  }
  # Take the next weaker drive only where it is also narrower, since some
  # weaker cells are wider and load their inputs more (XOR2x1 against XOR2x2)
  set next {}
  dict for {family entries} $sizes {
    set entries [lsort -real -index 0 $entries]
    for {set index 1} {$index < [llength $entries]} {incr index} {
      set master [lindex $entries $index 1]
      set weaker [lindex $entries [expr {$index - 1}] 1]
      if {[$weaker getWidth] < [$master getWidth]} {
        dict set next [$master getName] $weaker
      }
    }
  }
  return $next
}

# Worst setup slack through a cell, at its output pins
proc cell_slack {inst} {
  set worst 1e30
  foreach pin [get_pins -of_objects [sta::db_inst_to_sta $inst] -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Cells of the database on the paths that end under a slack
proc cells_on_late_paths {slack} {
  set cells {}
  foreach path [find_timing_paths -path_delay max -corner slow -slack_max $slack \
                  -group_path_count 100000 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set inst [sta::sta_to_db_inst [get_property [get_property $point pin] instance]]
      if {$inst ne "NULL"} {
        dict set cells [$inst getName] 1
      }
    }
  }
  return $cells
}

# Give back the first size of each taken cell on a path under the margin
proc give_back {taken margin} {
  upvar $taken cells
  set block [ord::get_db_block]
  set back 0
  for {set pass 1} {$pass <= 6} {incr pass} {
    set late [cells_on_late_paths $margin]
    set found 0
    dict for {name master} $cells {
      if {[dict exists $late $name]} {
        [$block findInst $name] swapMaster $master
        dict unset cells $name
        incr found
      }
    }
    incr back $found
    if {$found == 0} {
      break
    }
  }
  return $back
}

# Take out the fill, note the layout, and run one change on it
proc remove_fill {block} {
  foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
}
proc finish_round {block cells nets label} {
  set violations [place_and_route_changes $block $cells $nets $label]
  filler_placement $::env(FILL_CELLS)
  global_connect
  return [list $violations [time_routed_design $label]]
}

set before [time_routed_design before]
set start_cells [note_cells $block]
set next [smaller_sizes]

# Keep the taps of a later metal change at size
# A metal change can resize nothing, so the driver of each net that it may tap
# and every cell on the worst setup path through that driver keep their size.
set kept {}
if {[info exists ::env(RECOVER_TAPS)] && $::env(RECOVER_TAPS) ne ""} {
  set tap_count 0
  set handle [open $::env(RECOVER_TAPS)]
  while {[gets $handle line] >= 0} {
    if {[string match #* $line] || [string trim $line] eq ""} {
      continue
    }
    foreach name [lrange $line 2 end] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "recover: no tapped net $name"
      }
      incr tap_count
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        dict set kept [[$iterm getInst] getName] 1
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        foreach path [find_timing_paths -through $pin -path_delay max -corner slow -group_path_count 1] {
          foreach point [get_property $path points] {
            set inst [sta::sta_to_db_inst [get_property [get_property $point pin] instance]]
            if {$inst ne "NULL"} {
              dict set kept [$inst getName] 1
            }
          }
        }
      }
    }
  }
  close $handle
  puts "RECOVER kept at size [dict size $kept] cells on the paths of $tap_count tapped nets"
}

# Count the cells whose worst path has more slack than the margin
set above 0
set sizable 0
set cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]]} {
    continue
  }
  incr cells
  if {[cell_slack $inst] > $margin} {
    incr above
    if {[dict exists $next [[$inst getMaster] getName]]} {
      incr sizable
    }
  }
}
puts "RECOVER before cells above the margin $above of $cells, $sizable of them with a smaller size"
set violations 0
set after $before

# Take cells a size down where their paths keep slack above the stop margin
# The margin is the largest gap by which the flow's timer read better than
# sign-off on 1.1's worst endpoints, plus one hold buffer's delay at SS, so
# that a later hold buffer cannot push a path past sign-off's reading. Each
# round takes every cell whose worst path has the margin and a step to spare
# one size down, gives the first size back on paths that fall under the
# margin, repairs slew and load, routes and extracts the changes, and gives
# back again what the new wires put under the margin. Clock cells, clock
# gates, macros and hold buffers keep their size.
set round 0
foreach step $::env(RECOVER_STEPS) {
  incr round
  remove_fill $block
  set round_cells [note_cells $block]
  set round_nets [net_pins $block]
  global_route -start_incremental
  set taken {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![dict exists $next [$master getName]] || [$inst isDoNotTouch] || [dict exists $kept [$inst getName]]
        || [regexp {^(clkbuf|clkload|sram_clock|hold)} [$inst getName]]} {
      continue
    }
    if {[cell_slack $inst] > $margin + $step} {
      dict set taken [$inst getName] $master
    }
  }
  set count [dict size $taken]
  if {$count == 0} {
    global_route -end_incremental
    filler_placement $::env(FILL_CELLS)
    puts "RECOVER round $round step $step ps no cell to take down"
    continue
  }
  dict for {name master} $taken {
    [$block findInst $name] swapMaster [dict get $next [$master getName]]
  }
  set back [give_back taken $margin]
  repair_design_helper
  lassign [finish_round $block $round_cells $round_nets round$round] violations after

  # Give back what the routed wires put under the margin
  remove_fill $block
  set undo_cells [note_cells $block]
  set undo_nets [net_pins $block]
  global_route -start_incremental
  set late_back [give_back taken $margin]
  if {$late_back > 0} {
    lassign [finish_round $block $undo_cells $undo_nets round${round}_undo] violations after
  } else {
    global_route -end_incremental
    filler_placement $::env(FILL_CELLS)
  }
  puts [format "RECOVER round %d step %s ps cells taken down %d, given back %d before and %d after routing, worst slack %.1f ps" \
    $round $step $count $back $late_back [dict get $after setup_wns_ps]]
}

# Repair hold where it misses on the extracted wires
# The flow's margin of 10 ps is meant for estimated wires, and padding every
# end to it here added over 600 buffers to 1.1's routed design.
if {[dict get $after hold_wns_ps] < 0} {
  remove_fill $block
  set hold_cells [note_cells $block]
  set hold_nets [net_pins $block]
  global_route -start_incremental
  repair_timing -hold -hold_margin 0 -verbose
  lassign [finish_round $block $hold_cells $hold_nets hold] violations after
}

# Report the figures before and after
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name] && [lindex [dict get $start_cells $name] 0] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
puts "RECOVER cells resized $resized"
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]] && ![string match FILLER* [[$inst getMaster] getName]]} {
    incr added
  }
}
puts "RECOVER cells added $added"
dict for {key value} $before {
  puts [format "RECOVER %-24s %10s %10s" $key [figure $key $value] [figure $key [dict get $after $key]]]
}
write_db $::env(RESULTS_DIR)/$::env(RECOVER_OUT)
if {[dict get $after setup_wns_ps] < 0 || [dict get $after hold_wns_ps] < 0 || $violations > 0
    || [dict get $after slew_violations] > 0 || [dict get $after capacitance_violations] > 0} {
  puts "RECOVER result recovered in part: violations remain for the ECO"
} else {
  puts "RECOVER result recovered"
}

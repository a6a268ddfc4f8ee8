# Threshold swaps by slack

source [file dirname [info script]]/units.tcl

# Cells that stay LVT
# Hold buffers and the clock tree stay LVT, as do the clock gates other than
# the first-stage gates of the input stream, whose enables come from the port.
set ::vt_keep_lvt {hold* clkbuf* clkload* sram_clock*}
set ::vt_allowed_gates {u_input_parser.u_lane*_in_gate.u_cell}

proc vt_twin {master_name} {
  if {[regsub {_ASAP7_75t_L$} $master_name {_ASAP7_75t_SL} twin]} {
    return $twin
  }
  return ""
}

proc vt_kept {inst} {
  set name [$inst getName]
  foreach pattern $::vt_allowed_gates {
    if {[string match $pattern $name]} {
      return 0
    }
  }
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return 1
  }
  foreach pattern $::vt_keep_lvt {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Count SLVT cells by unit
proc vt_counts {block labels} {
  set counts {}
  foreach inst [$block getInsts] {
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
      set name [$inst getName]
      dict incr counts [expr {[dict exists $labels $name] ? [dict get $labels $name] : "top"}]
    }
  }
  return $counts
}

# Swap LVT cells on late paths to their SLVT twins, within each unit's cap
# Each round takes the latest share of the cells whose worst path misses the
# margin, worst first, and times the design again. Clock pins are passed over:
# their slack mixes the clock path in and reads hundreds of ps short. The caps come from the
# count of cells in negative-slack cones (VT_CAPS: unit and most SLVT cells).
proc vt_swap {margin caps {rounds 8} {share 0.4}} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set labels [unit_labels $block]
  set counts [vt_counts $block $labels]
  for {set round 1} {$round <= $rounds} {incr round} {
    set candidates {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      set twin [vt_twin [$master getName]]
      if {$twin eq "" || [$db findMaster $twin] eq "NULL" || [$inst isDoNotTouch] || [vt_kept $inst]} {
        continue
      }
      set name [$inst getName]
      set unit [expr {[dict exists $labels $name] ? [dict get $labels $name] : "top"}]
      if {![dict exists $caps $unit]} {
        continue
      }
      set worst 1e30
      foreach pin [get_pins -of_objects [sta::db_inst_to_sta $inst]] {
        if {[get_property $pin lib_pin_name] in {CLK GCLK}} {
          continue
        }
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < $worst} {
          set worst $slack
        }
      }
      if {$worst < $margin} {
        lappend candidates [list $inst $worst $unit $twin]
      }
    }
    if {![llength $candidates]} {
      puts "VT round $round: no LVT cell misses [format %.1f $margin] ps"
      break
    }
    set candidates [lsort -real -index 1 $candidates]
    set take [expr {max(200, int(ceil($share * [llength $candidates])))}]
    set swapped 0
    set capped 0
    foreach candidate [lrange $candidates 0 [expr {$take - 1}]] {
      lassign $candidate inst worst unit twin
      set used [expr {[dict exists $counts $unit] ? [dict get $counts $unit] : 0}]
      if {$used >= [dict get $caps $unit]} {
        incr capped
        continue
      }
      $inst swapMaster [$db findMaster $twin]
      dict incr counts $unit
      incr swapped
    }
    puts [format "VT round %d: %d cells under %.1f ps, worst %.1f ps, %d swapped, %d at their unit's cap" \
      $round [llength $candidates] $margin [lindex $candidates 0 1] $swapped $capped]
    if {!$swapped} {
      break
    }
  }
  set total 0
  dict for {unit count} $counts {
    puts "VT unit $unit slvt $count cap [expr {[dict exists $caps $unit] ? [dict get $caps $unit] : 0}]"
    incr total $count
  }
  puts "VT total slvt $total"
  report_worst_slack -max
}

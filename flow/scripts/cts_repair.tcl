# SRAM clocks and repair after the tree

set block [ord::get_db_block]

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list $x $y
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Find the ungated, upright part of the register tree
# Start at the clock ports and follow buffers and pairs of inverters, never a
# clock gate. Any net on it can clock an SRAM.
set tree_nets {}
set visited {}
set queue {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm ne "NULL"} {
      lappend queue [list [$bterm getNet] 0]
    }
  }
}
while {[llength $queue]} {
  set queue [lassign $queue entry]
  lassign $entry net inverted
  if {[dict exists $visited [$net getId]]} {
    continue
  }
  dict set visited [$net getId] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && !$inverted} {
      lappend tree_nets [list $net {*}[pin_location $iterm]]
    }
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName] -> kind]} {
      continue
    }
    set output [output_of $inst]
    if {$output ne "" && [$output getNet] ne "NULL"} {
      lappend queue [list [$output getNet] [expr {$kind eq "BUF" ? $inverted : !$inverted}]]
    }
  }
}
if {![llength $tree_nets]} {
  error "cts: no driven net on the ungated clock tree"
}

# Find the mean clock arrival at the registers
estimate_parasitics -placement
set arrivals {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend arrivals [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
  }
}
set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts [format "CTS: registers clocked at %.1f ps on average" $target]

# Hang each SRAM on a buffer of its own, fed from the tree net nearby whose
# arrival at the SRAM comes nearest to the registers' mean
# The twelve nets whose drivers lie nearest to the clock pin are tried, each
# timed on the estimated wires.
set buffer_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set macros {}
foreach iterm $::sram_clock_pins {
  dict lappend macros [[$iterm getInst] getName] $iterm
}
set number 0
dict for {name pins} $macros {
  lassign [pin_location [lindex $pins 0]] pin_x pin_y
  set buffer [odb::dbInst_create $block $buffer_master "sram_clock_buffer_$number"]
  set net [odb::dbNet_create $block "sram_clock_$number"]
  $net setSigType CLOCK
  [output_of $buffer] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }

  # Put the buffer beside the clock pin, outside the macro and its halo
  set macro [[lindex $pins 0] getInst]
  set box [$macro getBBox]
  set gap [ord::microns_to_dbu 2.0]
  if {$pin_x < ([$box xMin] + [$box xMax]) / 2} {
    set x [expr {[$box xMin] - $gap - [$buffer_master getWidth]}]
  } else {
    set x [expr {[$box xMax] + $gap}]
  }
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED

  # Try the nearest tree nets
  set nearby {}
  foreach entry $tree_nets {
    lassign $entry tree_net x y
    lappend nearby [list $tree_net [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
  }
  set nearby [lrange [lsort -integer -index 1 $nearby] 0 11]
  set input [input_of $buffer]
  set best ""
  foreach entry $nearby {
    lassign $entry tree_net distance
    $input connect $tree_net
    estimate_parasitics -placement
    set arrival [get_property [get_pins [$macro getName]/[[[lindex $pins 0] getMTerm] getName]] arrival_max_rise]
    if {$best eq "" || abs($arrival - $target) < abs($best_arrival - $target)} {
      set best $tree_net
      set best_arrival $arrival
    }
    $input disconnect
  }
  $input connect $best
  puts [format "CTS: %s clocked at %.1f ps through %s from %s" $name $best_arrival \
    [$buffer getName] [$best getName]]
  incr number
}
global_connect

# Time the ports against the mean arrival of the tree
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# Repair setup at the slow corner and hold at both
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# SRAM clock gates, threshold swaps and repair after the tree (nleq_lp_spare)
#
# The repair of flow/fast/cts_repair.tcl, with one change in where the SRAM
# clock gates are hung. That script may feed a gate from any leaf net of the
# ungated tree, and of those it takes the one that clocks the macro nearest to
# the registers' mean. In release 1.6 it hung four gates on a BUFx3 whose only
# load was the clock gate of 179 update registers, and two on another that fed
# the gate of 43 basis registers. The added load made both branches about
# 32 ps late at SS, and four of those registers end the scan chains at
# scan_out, which put them 32.4 ps from the mean (runs/052-clock-trace.rst).
# Here a gate is fed only from a leaf net whose loads are all registers, and
# each such net feeds one gate at most, so that a gate's pin moves no branch
# behind another gate and no leaf carries more than one added load.

set block [ord::get_db_block]
set db [ord::get_db]
source $::env(LAYOUT_DIR)/scripts/vt_swap.tcl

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

# A leaf net whose every load is a register's clock pin: no clock gate, no
# macro and no other cell
proc registers_only {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]] || ![$master isSequential]} {
      return 0
    }
    incr loads
  }
  return [expr {$loads > 0}]
}

# Find the leaf nets of the ungated, upright register tree
# Start at the clock ports and follow buffers and pairs of inverters, never a
# clock gate. A gate on a net that drives tree buffers would delay every
# register below it, so only leaf nets may feed one.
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
  set driver ""
  set leaf 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName] -> kind]} {
      continue
    }
    set leaf 0
    set output [output_of $inst]
    if {$output ne "" && [$output getNet] ne "NULL"} {
      lappend queue [list [$output getNet] [expr {$kind eq "BUF" ? $inverted : !$inverted}]]
    }
  }
  if {$driver ne "" && !$inverted && $leaf && [registers_only $net]} {
    lappend tree_nets [list $net {*}[pin_location $driver]]
  }
}
if {![llength $tree_nets]} {
  error "cts: no leaf net on the ungated clock tree"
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

# Put each gate behind a BUFx8 of its own on the macro pin
# The buffer stands beside the pin outside the macro's halo and the gate beside
# the buffer, so that the gate drives one short net.
set buffer_master [$db findMaster BUFx8_ASAP7_75t_L]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set number 0
set ::sram_leaf_nets {}
foreach gate $::sram_gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set pins {}
  foreach iterm [$gated_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend pins $iterm
    }
  }
  set pin [lindex $pins 0]
  set macro [$pin getInst]
  lassign [pin_location $pin] pin_x pin_y
  set buffer [odb::dbInst_create $block $buffer_master "sram_clock_buffer_$number"]
  set pin_net [odb::dbNet_create $block "sram_clock_$number"]
  $pin_net setSigType CLOCK
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $pin_net
  }
  [output_of $buffer] connect $pin_net
  [$buffer findITerm A] connect $gated_net

  set box [$macro getBBox]
  set gap [ord::microns_to_dbu 2.0]
  if {$pin_x < ([$box xMin] + [$box xMax]) / 2} {
    set buffer_x [expr {[$box xMin] - $gap - [$buffer_master getWidth]}]
    set gate_x [expr {$buffer_x - [[$gate getMaster] getWidth] - $site_width}]
  } else {
    set buffer_x [expr {[$box xMax] + $gap}]
    set gate_x [expr {$buffer_x + [$buffer_master getWidth] + $site_width}]
  }
  $buffer setLocation $buffer_x $pin_y
  $buffer setPlacementStatus PLACED
  $gate setLocation $gate_x $pin_y
  $gate setPlacementStatus PLACED

  # Feed the gate from the leaf net whose arrival at the macro pin comes
  # nearest to the registers' mean, of the twelve nearest
  set nearby {}
  foreach entry $tree_nets {
    lassign $entry tree_net x y
    if {[$tree_net getName] in $::sram_leaf_nets} {
      continue
    }
    lappend nearby [list $tree_net [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
  }
  if {![llength $nearby]} {
    error "cts: no free register leaf net for [$gate getName]"
  }
  set nearby [lrange [lsort -integer -index 1 $nearby] 0 11]
  set clock_pin [$gate findITerm CLK]
  set pin_name [$macro getName]/[[$pin getMTerm] getName]
  set best ""
  foreach entry $nearby {
    set tree_net [lindex $entry 0]
    $clock_pin connect $tree_net
    estimate_parasitics -placement
    set arrival [get_property [get_pins $pin_name] arrival_max_rise]
    if {$best eq "" || abs($arrival - $target) < abs($best_arrival - $target)} {
      set best $tree_net
      set best_arrival $arrival
    }
    $clock_pin disconnect
  }
  $clock_pin connect $best
  lappend ::sram_leaf_nets [$best getName]
  puts [format "CTS: %s clocked at %.1f ps through %s and %s from %s" $pin_name $best_arrival \
    [$gate getName] [$buffer getName] [$best getName]]
  incr number
}
global_connect
detailed_placement

# Order the scan chains by clock leaf
source $::env(FAST_DIR)/scan_reorder.tcl

# Time the ports against the mean arrival of the tree
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# Swap cells on late paths, then repair setup at the slow corner and hold at both
vt_swap $::env(VT_CTS_MARGIN) $::env(VT_CAPS)
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

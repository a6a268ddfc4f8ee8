# SRAM clock gates, threshold swaps and repair after the tree (nleq_lp_spare)
#
# The repair of flow/fast/cts_repair.tcl, with one change in how the SRAM
# clock gates are fed. That script connects each gate to the leaf net, of the
# twelve nearest, that clocks its macro nearest to the registers' mean, with no
# regard to what else the net drives. In release 1.6 it hung four gates on a
# BUFx3 whose only load was the clock gate of 179 update registers, and two on
# another that fed the gate of 43 basis registers; both branches came about
# 32 ps late at SS, and four of those registers end scan chains at scan_out
# (runs/052-clock-trace.rst). Feeding the gates from register leaves alone
# left the macros 77 to 98 ps after the mean (run 053, attempt 1).
#
# Here each gate gets a copy of the chosen leaf net's buffer, fed from that
# buffer's own input net and standing beside it, so that the gate's pin and
# wire load no leaf of the tree: the leaf's registers and gated branches keep
# the arrival that the tree builder gave them, and the macro is clocked as
# from that leaf.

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

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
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
  if {$driver ne "" && !$inverted && $leaf} {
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
    lappend nearby [list $tree_net [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
  }
  set nearby [lrange [lsort -integer -index 1 $nearby] 0 11]
  set clock_pin [$gate findITerm CLK]
  set pin_name [$macro getName]/[[$pin getMTerm] getName]

  # The gate's own copy of a leaf buffer, moved onto each candidate in turn
  set feed_net [odb::dbNet_create $block "sram_clock_feed_$number"]
  $feed_net setSigType CLOCK
  $clock_pin connect $feed_net
  set feed ""
  set best ""
  foreach entry $nearby {
    set tree_net [lindex $entry 0]
    set leaf_buffer [[$tree_net getFirstOutput] getInst]
    set parent [[input_of $leaf_buffer] getNet]
    if {$feed ne ""} {
      odb::dbInst_destroy $feed
    }
    set feed [odb::dbInst_create $block [$leaf_buffer getMaster] "sram_clock_feed_buffer_$number"]
    [input_of $feed] connect $parent
    [output_of $feed] connect $feed_net
    set box [$leaf_buffer getBBox]
    $feed setLocation [$box xMax] [$box yMin]
    $feed setPlacementStatus PLACED
    estimate_parasitics -placement
    set arrival [get_property [get_pins $pin_name] arrival_max_rise]
    if {$best eq "" || abs($arrival - $target) < abs($best_arrival - $target)} {
      set best $tree_net
      set best_arrival $arrival
    }
  }
  odb::dbInst_destroy $feed
  set leaf_buffer [[$best getFirstOutput] getInst]
  set feed [odb::dbInst_create $block [$leaf_buffer getMaster] "sram_clock_feed_buffer_$number"]
  [input_of $feed] connect [[input_of $leaf_buffer] getNet]
  [output_of $feed] connect $feed_net
  set box [$leaf_buffer getBBox]
  $feed setLocation [$box xMax] [$box yMin]
  $feed setPlacementStatus PLACED
  puts [format "CTS: %s clocked at %.1f ps through %s, %s and %s, a copy of %s on %s" $pin_name $best_arrival \
    [$feed getName] [$gate getName] [$buffer getName] [$leaf_buffer getName] [$best getName]]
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

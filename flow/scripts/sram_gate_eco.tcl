# SRAM clock gates on the routed design
#
# ECO_IN and ECO_OUT name the databases in the results folder. The functional
# constraints were copied there as eco_func.sdc.

set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_IN) eco_func.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set_propagated_clock [all_clocks]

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

# Take the fill out and note the cells and nets as they stand
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    odb::dbInst_destroy $inst
  }
}
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set nets_before [net_pins $block]
global_route -start_incremental

# Find each macro clock pin, its pin buffer and that buffer's tree net
# The 1.0 clock repair hung every macro on a BUFx8 of its own, which drives
# both clock pins of a register file.
set gate_master [$db findMaster ICGx1_ASAP7_75t_L]
set buffer_master [$db findMaster BUFx8_ASAP7_75t_L]
set clock_pins {
  fakeram_256x64 {clk ce_in u_macro_gate}
  fakeregfile_64x64 {wclk wen_in u_write_gate rclk ren_in u_read_gate}
}
set macros {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $clock_pins $master]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 5} {
  error "eco: [llength $macros] SRAM macros found, 5 expected"
}

# Put a cell at a place beside the macro and clear the decap cells there
# Decap cells are taken out where the cell would overlap them, together with one
# site on each side, so that the legalizer keeps the cell where it is put.
set removed_decap {}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
proc place_beside {inst x y} {
  global block removed_decap site_width
  foreach row [$block getRows] {
    set origin [lindex [$row getOrigin] 1]
    if {$origin == $y} {
      $inst setOrient [$row getOrient]
    }
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set master [$inst getMaster]
  set x_low [expr {$x - $site_width}]
  set x_high [expr {$x + [$master getWidth] + $site_width}]
  set y_high [expr {$y + [$master getHeight]}]
  foreach other [$block getInsts] {
    if {![string match DECAP* [[$other getMaster] getName]]} {
      continue
    }
    set box [$other getBBox]
    if {[$box xMin] < $x_high && [$box xMax] > $x_low && [$box yMin] < $y_high && [$box yMax] > $y} {
      lappend removed_decap [$other getName]
      odb::dbInst_destroy $other
    }
  }
}

# Insert a gate and a pin buffer for each clock pin
# The gate sits between the tree net and the pin's own BUFx8, so that it drives
# about 1 fF and never the macro pin. Its enable is the port's own enable net,
# which holds ~scan_en, and its test enable the scan_en net of the wrapper's
# output gate.
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set gates {}
foreach macro $macros {
  set macro_name [$macro getName]
  set wrapper [string range $macro_name 0 end-[string length .u_macro]]
  set output_gate [$block findInst $wrapper.u_output_gate.u_cell]
  if {$output_gate eq "NULL"} {
    error "eco: no output gate in $wrapper"
  }
  set scan_net [[$output_gate findITerm SE] getNet]
  set box [$macro getBBox]
  set first_buffer ""
  foreach {clock_name enable_name gate_name} [dict get $clock_pins [[$macro getMaster] getName]] {
    set clock_pin [$macro findITerm $clock_name]
    set enable_net [[$macro findITerm $enable_name] getNet]
    set pin_net [$clock_pin getNet]
    lassign [pin_location $clock_pin] pin_x pin_y

    # Reuse the 1.0 pin buffer for the first pin, add one for the second
    if {$first_buffer eq ""} {
      set buffer ""
      foreach iterm [$pin_net getITerms] {
        if {[$iterm isOutputSignal]} {
          set buffer [$iterm getInst]
        }
      }
      if {$buffer eq "" || [[$buffer getMaster] getName] ne [$buffer_master getName]} {
        error "eco: $macro_name/$clock_name is not driven by a pin buffer"
      }
      set first_buffer $buffer
      set tree_net [[$buffer findITerm A] getNet]
      lassign [$buffer getLocation] buffer_x buffer_y
    } else {
      set number [llength $gates]
      set buffer [odb::dbInst_create $block $buffer_master "sram_clock_buffer_gated_$number"]
      set pin_net [odb::dbNet_create $block "sram_clock_gated_$number"]
      $pin_net setSigType CLOCK
      $clock_pin disconnect
      $clock_pin connect $pin_net
      [$buffer findITerm Y] connect $pin_net
      lassign [$first_buffer getLocation] first_x first_y
      lassign [pin_location [$macro findITerm [lindex [dict get $clock_pins [[$macro getMaster] getName]] 0]]] first_pin_x first_pin_y
      set rows [expr {round(double($pin_y - $first_pin_y) / $row_height)}]
      if {$rows == 0} {
        set rows [expr {$pin_y >= $first_pin_y ? 1 : -1}]
      }
      set buffer_x $first_x
      set buffer_y [expr {$first_y + $rows * $row_height}]
      place_beside $buffer $buffer_x $buffer_y
    }

    # Put the gate on the side of the buffer away from the macro
    set gate [odb::dbInst_create $block $gate_master $wrapper.$gate_name.u_cell]
    set gated_net [odb::dbNet_create $block $wrapper.$gate_name.gated_clk]
    $gated_net setSigType CLOCK
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $gated_net
    [$gate findITerm GCLK] connect $gated_net
    [$gate findITerm ENA] connect $enable_net
    [$gate findITerm SE] connect $scan_net
    [$gate findITerm CLK] connect $tree_net
    if {$buffer_x < [$box xMin]} {
      set gate_x [expr {$buffer_x - [$gate_master getWidth]}]
    } else {
      set gate_x [expr {$buffer_x + [$buffer_master getWidth]}]
    }
    place_beside $gate $gate_x $buffer_y
    lappend gates [list $gate $buffer $macro $clock_name]
    puts "ECO gate [$gate getName] before [$buffer getName] on $macro_name/$clock_name"
  }
}
puts "ECO gates inserted [llength $gates]"
puts "ECO decap cells removed [llength $removed_decap]"
foreach name $removed_decap {
  puts "ECO removed $name"
}

# Find the leaf nets of the ungated, upright part of the register tree
# Start at the clock ports and follow buffers and pairs of inverters, never a
# clock gate, so that no gated macro net is among them. Only leaf nets may feed
# a gate: a load on a net that drives tree buffers delays every register below
# it, which moved the registers' mean by 2 ps and cost 726 hold buffers when
# two gates were hung on upper-level nets.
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
  error "eco: no leaf net on the ungated clock tree"
}

# Find the mean clock arrival at the registers
# The search times the wires as 1.0's clock repair did, from the placement.
estimate_parasitics -placement
set arrivals {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend arrivals [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
  }
}
set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts [format "ECO registers clocked at %.1f ps on average" $target]

# Feed each gate from the tree net nearby whose arrival at the macro pin comes
# nearest to the registers' mean
# The twelve nearest leaf nets are tried, as in 1.0. Trying 32 brought no pin
# nearer than 14 ps late at SS, since the gate adds about 28 ps there and no
# leaf near that pin arrives early enough. A leaf net feeds one gate at most:
# two gates on one net delayed the clock gates below it enough to leave a
# scan-path hold at 2.6 ps. For the same reason a net is passed over where it
# takes the worst hold slack more than 1 ps below that with the gate on 1.0's
# net for the pin.
set used_nets {}
foreach entry $gates {
  lassign $entry gate buffer macro clock_name
  set pin [get_pins [$macro getName]/$clock_name]
  set clock_input [$gate findITerm CLK]
  set start_net [$clock_input getNet]
  lassign [pin_location [$macro findITerm $clock_name]] pin_x pin_y
  set nearby {}
  foreach tree_entry $tree_nets {
    lassign $tree_entry tree_net x y
    if {[dict exists $used_nets [$tree_net getId]]} {
      continue
    }
    lappend nearby [list $tree_net [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
  }
  set nearby [lrange [lsort -integer -index 1 $nearby] 0 11]
  estimate_parasitics -placement
  set hold_floor [expr {[worst_slack -min] - 1.0}]
  $clock_input disconnect
  set best ""
  set safest ""
  foreach nearby_entry $nearby {
    set tree_net [lindex $nearby_entry 0]
    $clock_input connect $tree_net
    estimate_parasitics -placement
    set arrival [get_property $pin arrival_max_rise]
    set hold [worst_slack -min]
    if {$hold >= $hold_floor && ($best eq "" || abs($arrival - $target) < abs($best_arrival - $target))} {
      set best $tree_net
      set best_arrival $arrival
      set best_hold $hold
    }
    if {$safest eq "" || $hold > $safest_hold} {
      set safest $tree_net
      set safest_arrival $arrival
      set safest_hold $hold
    }
    $clock_input disconnect
  }
  if {$best eq ""} {
    set best $safest
    set best_arrival $safest_arrival
    set best_hold $safest_hold
  }
  $clock_input connect $best
  dict set used_nets [$best getId] 1
  puts [format "ECO %s/%s clocked at %.1f ps (%+.1f) through %s from %s, was %s, worst hold %.1f ps" \
    [$macro getName] $clock_name $best_arrival [expr {$best_arrival - $target}] [$gate getName] \
    [$best getName] [$start_net getName] $best_hold]
}
global_connect

# Legalize the new cells alone
# Every other placed cell is locked for the legalizer and unlocked after it.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach entry $gates {
  foreach inst [lrange $entry 0 1] {
    lassign [$inst getLocation] x y
    puts [format "ECO placed %s at %.3f %.3f" [$inst getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
}
write_db $::env(RESULTS_DIR)/eco_1_placed.odb

# Remove the wires of every net whose pins changed or moved
set nets_after [net_pins $block]
set touched 0
dict for {name pins} $nets_after {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts "ECO rerouted $name"
    incr touched
  }
}
puts "ECO nets rerouted $touched"

# Route the changed nets
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_1_gates_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/eco_1_gates_antennas.log
set report [open $::env(REPORTS_DIR)/eco_1_gates_drc.rpt]
set router_violations [regexp -all -line {^\s*violation type} [read $report]]
close $report
puts "ECO router violations $router_violations"

# Fill the rows and join the new cells to the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/$::env(ECO_OUT)
if {$router_violations > 0} {
  puts "ECO gates result routed with violations"
} else {
  puts "ECO gates result routed"
}

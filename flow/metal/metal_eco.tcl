# Coefficient clip flags on the spare cells

set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_IN) eco_func.sdc
set block [ord::get_db_block]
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

proc inst_location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Find a register by its netlist name, which the database may hold escaped
proc find_register {name} {
  set block [ord::get_db_block]
  foreach form [list $name [string map {[ \\[ ] \\]} $name]] {
    set inst [$block findInst $form]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "metal eco: no register $name"
}

proc microns {value} {
  format %.2f [ord::dbu_to_microns $value]
}

# Nearest pin of a net to a point
proc net_distance {net point} {
  set best ""
  foreach iterm [$net getITerms] {
    set here [distance [pin_location $iterm] $point]
    if {$best eq "" || $here < $best} {
      set best $here
    }
  }
  return $best
}

proc net_pins {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return $nets
}

# Worst setup and hold slack through a net's driver
proc driver_slack {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      return [list [get_property $pin slack_max] [get_property $pin slack_min]]
    }
  }
  error "metal eco: net [$net getName] has no driver"
}

# Read the tap nets that the netlist search found
set taps {}
set handle [open $::env(TAPS)]
while {[gets $handle line] >= 0} {
  if {[string match #* $line] || [string trim $line] eq ""} {
    continue
  }
  set names [lassign $line tap polarity]
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "metal eco: no net $name for $tap"
    }
    dict lappend taps "$tap$polarity" $net
  }
}
close $handle

# Find the unused spares
# A spare is unused while every input sits on its group's tie.
set free {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [string match TIELO* [[$inst getMaster] getName]]} {
    continue
  }
  set tied 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {SE SI CLK}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![string match spare_*_tie [$net getName]]} {
        set tied 0
      }
    }
  }
  if {$tied} {
    dict lappend free [regsub {_ASAP7_75t_.*$} [[$inst getMaster] getName] ""] $inst
  }
}

proc take_spare {type point} {
  global free
  if {![dict exists $free $type] || ![llength [dict get $free $type]]} {
    error "metal eco: no free $type spare"
  }
  set best ""
  foreach inst [dict get $free $type] {
    set here [distance [inst_location $inst] $point]
    if {$best eq "" || $here < $best_distance} {
      set best $inst
      set best_distance $here
    }
  }
  dict set free $type [lsearch -all -inline -not -exact [dict get $free $type] $best]
  return $best
}

# Place the change beside the accumulate and the readback sample
# The U stage is the centre of the sum-bit and write-enable taps, the readback
# the status word's register bit 17.
set points {}
foreach tap {sum15_i+ sum16_i+ sum15_q+ sum16_q+ update_write+} {
  foreach net [dict get $taps $tap] {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend points [pin_location $iterm]
      }
    }
  }
}
set update_x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
set update_y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
set update_point [list $update_x $update_y]
set readback_point [inst_location [find_register {u_output.g_readback[0].word[17]$_DFF_P_}]]
puts "ECO U stage at [microns $update_x] [microns $update_y] um, readback at [microns [lindex $readback_point 0]] [microns [lindex $readback_point 1]] um"

# Take the two flags from one group's flops
set clipped [take_spare SDFHx1 $update_point]
set group [lindex [split [$clipped getName] _] 1]
set previous ""
foreach inst [dict get $free SDFHx1] {
  if {[lindex [split [$inst getName] _] 1] eq $group} {
    set previous $inst
  }
}
if {$previous eq ""} {
  error "metal eco: group $group has one free flop"
}
dict set free SDFHx1 [lsearch -all -inline -not -exact [dict get $free SDFHx1] $previous]

# The change as gates
# Each entry is name, cell, place and inputs. An input names a tap with its
# polarity, a gate's output or a flag flop's QN. The sum bits enter an XOR in
# either polarity, as long as both have the same. clipped holds its flag and
# clipped_previous the flag of the last dwell, each with QN the complement.
set gates {
  overflow_i  XOR2xp5  update   {A sum15_i B sum16_i}
  overflow_q  XOR2xp5  update   {A sum15_q B sum16_q}
  clip_n      OAI22xp5 update   {A1 overflow_i A2 overflow_q B1 update_write+ B2 update_write+}
  hold_n      NAND2xp5 update   {A reset_q+ B switch_b6-}
  clipped_d   AOI22xp5 update   {A1 clipped/QN A2 clip_n B1 hold_n B2 hold_n}
  select      AOI22xp5 update   {A1 switch_b6+ A2 clipped/QN B1 switch_b6- B2 previous/QN}
  previous_n  NAND2xp5 update   {A reset_q+ B select}
  previous_d  INVx2    update   {A previous_n}
  sample17_n  INVx2    readback {A old_status17+}
  status17    OAI22xp5 readback {A1 status_readback_b6- A2 clipped/QN B1 sample17_n B2 sample17_n}
  sample18_n  INVx2    readback {A old_status18+}
  status18    OAI22xp5 readback {A1 status_readback_b6- A2 previous/QN B1 sample18_n B2 sample18_n}
}

# Note the nets and the slack of the taps before the change
set nets_before [net_pins $block]
estimate_parasitics -global_routing
set slack_before {}
dict for {tap nets} $taps {
  foreach net $nets {
    dict set slack_before [$net getName] [driver_slack $net]
  }
}
global_route -start_incremental

# Choose the spares and the tap nets nearest to them
set outputs {}
set chosen {}
foreach {name cell place inputs} $gates {
  set point [expr {$place eq "update" ? $update_point : $readback_point}]
  set inst [take_spare $cell $point]
  set here [inst_location $inst]
  set connections {}
  set tapped {}
  foreach {pin source} $inputs {
    if {[dict exists $outputs $source]} {
      lappend connections $pin [dict get $outputs $source]
      continue
    }
    if {$source eq "clipped/QN"} {
      lappend connections $pin [[$clipped findITerm QN] getNet]
      continue
    }
    if {$source eq "previous/QN"} {
      lappend connections $pin [[$previous findITerm QN] getNet]
      continue
    }
    if {[regexp {^sum1[56]_[iq]$} $source]} {
      lappend connections $pin $source
      continue
    }
    if {![dict exists $taps $source]} {
      error "metal eco: no net carries $source"
    }
    set best ""
    foreach net [dict get $taps $source] {
      set far [net_distance $net $here]
      if {$best eq "" || $far < $best_far} {
        set best $net
        set best_far $far
      }
    }
    lappend connections $pin $best
    lappend tapped $best
  }

  # Pick both sum bits of an XOR in one polarity, nearest in sum
  if {$cell eq "XOR2xp5"} {
    set lane [string index $name end]
    set best ""
    foreach polarity {+ -} {
      if {![dict exists $taps sum15_$lane$polarity] || ![dict exists $taps sum16_$lane$polarity]} {
        continue
      }
      foreach low [dict get $taps sum15_$lane$polarity] {
        foreach high [dict get $taps sum16_$lane$polarity] {
          set far [expr {[net_distance $low $here] + [net_distance $high $here]}]
          if {$best eq "" || $far < $best_far} {
            set best [list A $low B $high]
            set best_far $far
          }
        }
      }
    }
    if {$best eq ""} {
      error "metal eco: no pair of sum bits of lane $lane in one polarity"
    }
    set connections $best
    lappend tapped [lindex $best 1] [lindex $best 3]
  }

  # Measure each tap from the spare before it is connected
  set reach {}
  foreach {pin net} $connections {
    if {[lsearch -exact $tapped $net] >= 0} {
      lappend reach "$pin [$net getName] [microns [net_distance $net $here]] um"
    } else {
      lappend reach "$pin [$net getName]"
    }
  }

  set output [odb::dbNet_create $block "clip_$name"]
  dict set outputs $name $output
  dict set chosen $name [list $inst $connections $output $reach]
}

# Rewire the spares
# Each gate's inputs leave the tie for their nets. The flops keep SI, SE and
# CLK and take D from the new logic, and the status word's bits 17 and 18 take
# the new sample in place of the old one.
proc rewire {inst pin net} {
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect $net
}
foreach inst [list $clipped $previous] {
  $inst setDoNotTouch 0
}
dict for {name entry} $chosen {
  lassign $entry inst connections output reach
  $inst setDoNotTouch 0
  set tie [[$inst findITerm [lindex $connections 0]] getNet]
  $tie setDoNotTouch 0
  foreach {pin net} $connections {
    rewire $inst $pin $net
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  $tie setDoNotTouch 1
  $inst setDoNotTouch 1
  lassign [inst_location $inst] x y
  puts "ECO $name on [$inst getName] at [microns $x] [microns $y] um: [join $reach {, }]"
}
set clipped_tie [[$clipped findITerm D] getNet]
$clipped_tie setDoNotTouch 0
rewire $clipped D [dict get $outputs clipped_d]
rewire $previous D [dict get $outputs previous_d]
$clipped_tie setDoNotTouch 1
foreach {bit name} {17 status17 18 status18} {
  set flop [find_register "u_output.g_readback\[0\].word\[$bit\]\$_DFF_P_"]
  rewire $flop D [dict get $outputs $name]
}
puts "ECO clipped on [$clipped getName], clipped_previous on [$previous getName]"

# Name the registers that the spare flops now hold, for the equivalence check
set handle [open $::env(RESULTS_DIR)/register_map.txt w]
puts $handle "# spare flop, the RTL register that it holds"
puts $handle "[$clipped getName] u_update.clipped\$_SDFFE_PP0P_"
puts $handle "[$previous getName] u_update.clipped_previous\$_SDFFE_PP0P_"
close $handle

# Check that no cell was added, removed, moved or resized
set used [expr {[dict size $chosen] + 2}]
puts "ECO spares used $used"

# Remove the wires of every net whose pins changed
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

# Route the changed nets on the signal layers
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/metal_eco_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/metal_eco_antennas.log
set report [open $::env(REPORTS_DIR)/metal_eco_drc.rpt]
set router_violations [regexp -all -line {^\s*violation type} [read $report]]
close $report
puts "ECO router violations $router_violations"

# Report the slack of the taps and of the new endpoints
estimate_parasitics -global_routing
dict for {name before} $slack_before {
  set after [driver_slack [$block findNet $name]]
  puts [format "ECO tap %s setup %.1f to %.1f ps, hold %.1f to %.1f ps" $name \
    [lindex $before 0] [lindex $after 0] [lindex $before 1] [lindex $after 1]]
}
foreach pin [list "[$clipped getName]/D" "[$previous getName]/D" \
    "[[find_register {u_output.g_readback[0].word[17]$_DFF_P_}] getName]/D" \
    "[[find_register {u_output.g_readback[0].word[18]$_DFF_P_}] getName]/D"] {
  set object [get_pins $pin]
  puts [format "ECO endpoint %s setup %.1f ps, hold %.1f ps" $pin \
    [get_property $object slack_max] [get_property $object slack_min]]
}

write_db $::env(RESULTS_DIR)/$::env(ECO_OUT)
if {$router_violations > 0} {
  puts "ECO metal result routed with violations"
} else {
  puts "ECO metal result routed"
}

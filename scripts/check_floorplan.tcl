# Floorplan check of the placed design

set failures 0
proc check {ok text} {
  global failures
  if {$ok} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr failures
  }
}

# Take the targets
# Utilization counts standard cells, taps and macros over the core at the routed
# design. The placed design lacks the clock tree and hold buffers (the
# floorplan's allowance of 3% of the cell area) and, until the flow swaps the
# flops, the scan flops' extra area, so both are added before the comparison.
set target_use 54.0
set use_band 2.0
set allowance 0.03
set target_aspect 1.5
set aspect_band 0.03
set top_signal_layer 7
set supply_layer M9
set west_ports {s_axis_tvalid s_axis_tdata* s_axis_tuser* rst_n scan_en scan_in*}
set east_ports {m_axis_tvalid m_axis_tdata* m_axis_tuser* scan_out*}

# Read the layout
foreach name {DEF CONFIG FLOW_HOME} {
  if {![info exists ::env($name)]} {
    puts "FAIL environment variable $name is not set"
    exit 1
  }
}
foreach file [list $::env(DEF) {*}$::env(CONFIG)] {
  if {![file readable $file]} {
    puts "FAIL cannot read $file"
    exit 1
  }
}
set platform $::env(FLOW_HOME)/platforms/asap7
if {[catch {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  read_lef $platform/lef/fakeram_256x64.lef
  read_lef $platform/lef/fakeregfile_64x64.lef
  read_def $::env(DEF)
} message]} {
  puts "FAIL cannot read the layout: $message"
  exit 1
}
puts "Checking $::env(DEF) against the floorplan targets"
set block [ord::get_db_block]
proc um {value} {
  ord::dbu_to_microns $value
}
set die [$block getDieArea]
set core [$block getCoreArea]
set core_llx [um [$core xMin]]
set core_lly [um [$core yMin]]
set core_urx [um [$core xMax]]
set core_ury [um [$core yMax]]
set core_width [expr {$core_urx - $core_llx}]
set core_height [expr {$core_ury - $core_lly}]

# Sort the instances
# A flop that still waits for the scan swap is a DFFHQNxN, which becomes SDFHxN.
proc center_of {inst} {
  set box [$inst getBBox]
  list [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}] [expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0}]
}
proc master_area {master} {
  expr {[um [$master getWidth]] * [um [$master getHeight]]}
}
set macros {}
set cell_area 0.0
set macro_area 0.0
set swap_area 0.0
set unswapped 0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [master_area $master]
  if {![$inst isPlaced]} {
    incr unplaced
  }
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[regexp {^DFFHQN(x[0-9]+_.*)$} [$master getName] -> size]} {
    set twin [[ord::get_db] findMaster SDFH$size]
    if {$twin eq "NULL"} {
      check 0 "[$master getName] has a scan twin SDFH$size"
      continue
    }
    set swap_area [expr {$swap_area + [master_area $twin] - $area}]
    incr unswapped
  }
}
check [expr {$unplaced == 0}] "every instance is placed ($unplaced unplaced)"
check [expr {[llength $macros] == 5}] "five SRAM macros ([llength $macros] found)"

# Check the outline
set core_area [expr {$core_width * $core_height}]
set use [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set projected [expr {100.0 * (($cell_area + $swap_area) * (1.0 + $allowance) + $macro_area) / $core_area}]
puts [format "Placed: cells and taps %.0f um2, macros %.0f um2, core %.0f um2, utilization %.1f%%" \
  $cell_area $macro_area $core_area $use]
puts [format "Placed: %d flops to swap for scan (%.0f um2), clock tree and hold allowance %.0f%%" \
  $unswapped $swap_area [expr {100 * $allowance}]]
check [expr {abs($projected - $target_use) <= $use_band}] \
  [format "projected utilization %.1f%% within %.0f +- %.0f%%" $projected $target_use $use_band]
set aspect [expr {$core_width / $core_height}]
check [expr {abs($aspect - $target_aspect) <= $aspect_band}] \
  [format "core %.3f x %.3f um, width to height %.3f within %.2f +- %.2f" \
    $core_width $core_height $aspect $target_aspect $aspect_band]

# Check the macros
# Flush means no row fits between the macro and the core edge.
set row_height 0.27
set blockages [$block getBlockages]
foreach inst $macros {
  set name [$inst getName]
  set orient [$inst getOrient]
  check [expr {$orient in {R0 MY}}] "$name orientation $orient is R0 or MY"
  set box [$inst getBBox]
  set llx [um [$box xMin]]
  set lly [um [$box yMin]]
  set urx [um [$box xMax]]
  set ury [um [$box yMax]]
  set north_gap [expr {$core_ury - $ury}]
  set south_gap [expr {$lly - $core_lly}]
  check [expr {($north_gap >= 0 && $north_gap < $row_height) || ($south_gap >= 0 && $south_gap < $row_height)}] \
    [format "%s flush with the north or south core edge (gaps %.3f and %.3f um)" $name $north_gap $south_gap]
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    check 0 "$name has a halo"
    continue
  }
  set sides [lmap value [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]] { um $value }]
  check [expr {[tcl::mathfunc::min {*}$sides] > 0}] "$name has a halo on every side ($sides um)"

  # Find the keep-out channel on the pin side
  set pin_x [expr {$orient eq "MY" ? $urx : $llx}]
  set found 0
  foreach blockage $blockages {
    set area [$blockage getBBox]
    set near [expr {min(abs([um [$area xMin]] - $pin_x), abs([um [$area xMax]] - $pin_x))}]
    if {$near <= [lindex $sides 0] + 0.01 && [um [$area yMin]] < $ury && [um [$area yMax]] > $lly} {
      set found 1
    }
  }
  check $found "$name has a placement keep-out channel on its pin side"
}

# Check that no standard cell overlaps a macro or its halo
set overlaps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set halo [$macro getHalo]
    set mbox [$macro getBBox]
    set keep_llx [expr {[$mbox xMin] - ($halo eq "NULL" ? 0 : [$halo xMin])}]
    set keep_lly [expr {[$mbox yMin] - ($halo eq "NULL" ? 0 : [$halo yMin])}]
    set keep_urx [expr {[$mbox xMax] + ($halo eq "NULL" ? 0 : [$halo xMax])}]
    set keep_ury [expr {[$mbox yMax] + ($halo eq "NULL" ? 0 : [$halo yMax])}]
    if {[$box xMin] < $keep_urx && [$box xMax] > $keep_llx && [$box yMin] < $keep_ury && [$box yMax] > $keep_lly} {
      incr overlaps
    }
  }
}
check [expr {$overlaps == 0}] "no standard cell inside a macro halo ($overlaps found)"

# Check the pin sides
proc pin_box {bterm} {
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    return {}
  }
  set box [[lindex $pins 0] getBBox]
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] \
    [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getRoutingLevel]
}
set die_urx [um [$die xMax]]
set die_ury [um [$die yMax]]
set die_llx [um [$die xMin]]
set side_faults {}
set layer_faults {}
set ports 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr ports
  set box [pin_box $bterm]
  if {![llength $box]} {
    lappend side_faults "$name unplaced"
    continue
  }
  lassign $box llx lly urx ury level
  if {$level > $top_signal_layer} {
    lappend layer_faults "$name on level $level"
  }
  set west [expr {abs($llx - $die_llx) < 0.001}]
  set east [expr {abs($urx - $die_urx) < 0.001}]
  set side ""
  foreach pattern $west_ports {
    if {[string match $pattern $name]} {
      set side west
    }
  }
  foreach pattern $east_ports {
    if {[string match $pattern $name]} {
      set side east
    }
  }
  if {$name eq "clk"} {
    set middle [expr {($lly + $ury) / 2.0}]
    if {!$west || abs($middle - $die_ury / 2.0) > 2.0} {
      lappend side_faults [format "clk at %.3f %.3f, not at the middle of the west edge" $llx $middle]
    }
  } elseif {$side eq "west" && !$west} {
    lappend side_faults "$name not on the west edge"
  } elseif {$side eq "east" && !$east} {
    lappend side_faults "$name not on the east edge"
  } elseif {$side eq ""} {
    lappend side_faults "$name has no planned side"
  }
}
check [expr {$ports > 0 && ![llength $side_faults]}] \
  "all $ports signal pins on their planned edges [lrange $side_faults 0 4]"
check [expr {![llength $layer_faults]}] "signal pins on M1 to M7 [lrange $layer_faults 0 4]"

# Check the supply pins and straps
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} {
    check 0 "$net has a block pin"
    continue
  }
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  set layers [lsort -unique $layers]
  check [expr {$layers eq $supply_layer}] "$net pins on $supply_layer only (found $layers)"
}
set high_signal 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_signal_layer} {
        incr high_signal
      }
    }
  }
}

# Scan the routed signal wires of the DEF, which the placed design does not have yet
set def_text [read [open $::env(DEF)]]
set start [string first "\nNETS " $def_text]
set end [string first "\nEND NETS" $def_text]
if {$start >= 0 && $end > $start} {
  incr high_signal [regexp -all {(?:ROUTED|NEW) (?:M8|M9|Pad) } [string range $def_text $start $end]]
}
check [expr {$high_signal == 0}] "no signal wire above M7 ($high_signal found)"

# Check the outline itself, which the die gives
set die_width [expr {[um [$die xMax]] - [um [$die xMin]]}]
set die_height [expr {[um [$die yMax]] - [um [$die yMin]]}]
set die_aspect [expr {$die_width / $die_height}]
check [expr {abs($die_aspect - $target_aspect) <= $aspect_band}] \
  [format "die %.3f x %.3f um, width to height %.3f within 1.50 +- %.2f" $die_width $die_height $die_aspect $aspect_band]

# Trace the scan chains
# Each chain runs from scan_in[i] to scan_out[i] through SDFH flops, from QN to
# SI, with only buffers and inverters that repair may have put between them.
proc chain_loads {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master] && $depth < 8} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set found [concat $found [chain_loads [$output getNet] [expr {$depth + 1}]]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName]]
    }
  }
  return $found
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set chain_lengths {}
set on_chain 0
set chain_count 8
for {set index 0} {$index < $chain_count} {incr index} {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    check 0 "scan_in\[$index\] drives a chain"
    continue
  }
  set loads [chain_loads [$bterm getNet] 0]
  set length 0
  set end ""
  while {[llength $loads] == 1 && [lindex $loads 0 0] eq "flop" && $length <= $scan_flops} {
    incr length
    set flop [lindex $loads 0 1]
    set output [$flop findITerm QN]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      break
    }
    set loads [chain_loads [$output getNet] 0]
  }
  if {[llength $loads] == 1 && [lindex $loads 0 0] eq "port"} {
    set end [lindex $loads 0 1]
  }
  check [expr {$end eq "scan_out\[$index\]"}] "chain $index runs from scan_in\[$index\] to scan_out\[$index\] through $length flops"
  lappend chain_lengths $length
  incr on_chain $length
}
if {[llength $chain_lengths] > 0} {
  set shortest [tcl::mathfunc::min {*}$chain_lengths]
  set longest [tcl::mathfunc::max {*}$chain_lengths]
  check [expr {$longest - $shortest <= 1}] "chains balanced ($shortest to $longest flops)"
}
check [expr {$scan_flops > 0 && $on_chain == $scan_flops}] "every scan flop on a chain ($on_chain of $scan_flops)"

# Check the spare groups
# Settings that CONFIG leaves out mean a layout without spares.
proc setting {name} {
  set value ""
  foreach file $::env(CONFIG) {
    set text [string map [list "\\\n" " "] [read [open $file]]]
    regexp -line "^export $name\\s*\\??=\\s*(.*)$" $text -> value
  }
  return [string trim $value]
}
set places [setting SPARE_PLACES]
if {$places ne ""} {
  set group_masters {AOI22xp5 BUFx2 INVx2 INVx2 NAND2xp5 NAND2xp5 NOR2xp33 NOR2xp33 OAI22xp5 SDFHx1 SDFHx1 TIELOx1 XOR2xp5}
  set reach [expr {[setting SPARE_REACH_UM] + [setting SPARE_PLACE_DRIFT_UM]}]
  set pitch [setting SPARE_PITCH_UM]

  # Gather the groups by name
  set members {}
  foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_} [$inst getName] -> number]} {
      dict lappend members $number $inst
    }
  }
  set centres {}
  set incomplete {}
  set spread {}
  set untied {}
  set spare_flops 0
  set clock_net [[$block findBTerm clk] getNet]
  dict for {number insts} $members {
    set masters [lsort [lmap inst $insts { regsub {_ASAP7_75t_L$} [[$inst getMaster] getName] "" }]]
    if {$masters ne $group_masters} {
      lappend incomplete $number
    }
    set xs {}
    set ys {}
    set tie_net ""
    foreach inst $insts {
      lassign [center_of $inst] x y
      lappend xs $x
      lappend ys $y
      if {[string match TIELO* [[$inst getMaster] getName]]} {
        set tie_net [[$inst findITerm L] getNet]
      }
    }
    if {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > 5.0 || [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] > 1.0} {
      lappend spread $number
    }
    dict set centres $number [list [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2}] \
      [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2}]]

    # Every gate input and flop D on the group's tie
    foreach inst $insts {
      set master [[$inst getMaster] getName]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* $master]} {
          if {$pin eq "D" && ($tie_net eq "" || [$iterm getNet] ne $tie_net)} {
            lappend untied [$inst getName]/$pin
          }
          continue
        }
        if {$tie_net eq "" || [$iterm getNet] ne $tie_net} {
          lappend untied [$inst getName]/$pin
        }
      }
      if {[string match SDFH* $master]} {
        incr spare_flops
      }
    }
  }
  set groups [dict size $members]
  check [expr {$groups > 0 && ![llength $incomplete]}] "$groups spare groups, each of the 13 planned cells [lrange $incomplete 0 4]"
  check [expr {![llength $spread]}] "each group's cells together [lrange $spread 0 4]"
  check [expr {![llength $untied]}] "every spare input tied [lrange $untied 0 4]"

  # A group beside each planned place
  foreach {label patterns count} $places {
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
      foreach pattern $patterns {
        if {[string match $pattern [$inst getName]]} {
          lassign [center_of $inst] x y
          lappend xs $x
          lappend ys $y
          break
        }
      }
    }
    if {![llength $xs]} {
      check 0 "$label: registers $patterns found"
      continue
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set near 0
    dict for {number centre} $centres {
      lassign $centre group_x group_y
      if {abs($group_x - $x) + abs($group_y - $y) <= $reach} {
        incr near
      }
    }
    check [expr {$near >= $count}] [format "%s: %d spare groups within %.0f um of its registers at %.1f %.1f, %d planned" \
      $label $near $reach $x $y $count]
  }

  # A group near each point of the grid that lies outside the macros
  set empty {}
  for {set y [expr {$core_lly + $pitch / 2.0}]} {$y < $core_ury} {set y [expr {$y + $pitch}]} {
    for {set x [expr {$core_llx + $pitch / 2.0}]} {$x < $core_urx} {set x [expr {$x + $pitch}]} {
      set inside 0
      foreach macro $macros {
        set box [$macro getBBox]
        if {$x >= [um [$box xMin]] && $x <= [um [$box xMax]] && $y >= [um [$box yMin]] && $y <= [um [$box yMax]]} {
          set inside 1
        }
      }
      if {$inside} {
        continue
      }
      set near 0
      dict for {number centre} $centres {
        lassign $centre group_x group_y
        if {abs($group_x - $x) + abs($group_y - $y) <= [setting SPARE_REACH_UM] * 2} {
          set near 1
        }
      }
      if {!$near} {
        lappend empty [format "%.1f,%.1f" $x $y]
      }
    }
  }
  check [expr {![llength $empty]}] "a spare group at every grid point outside the macros [lrange $empty 0 4]"

  # Spare flops on the chains and the ungated clock
  set flops_on_chain 0
  set flops_clocked 0
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set si [[$inst findITerm SI] getNet]
    set qn [[$inst findITerm QN] getNet]
    if {$si ne "NULL" && $qn ne "NULL"} {
      incr flops_on_chain
    }
    set clock [[$inst findITerm CLK] getNet]
    if {$clock ne "NULL" && ($clock eq $clock_net || [$clock getSigType] eq "CLOCK")} {
      incr flops_clocked
    }
  }
  check [expr {$spare_flops > 0 && $flops_on_chain == $spare_flops && $on_chain == $scan_flops}] \
    "$flops_on_chain of $spare_flops spare flops on the scan chains"
  check [expr {$flops_clocked == $spare_flops}] "$flops_clocked of $spare_flops spare flops clocked"
}

# Check the ports' order along each edge against an earlier abstract
set pin_lef [setting PIN_LEF]
if {$pin_lef ne ""} {
  set lef_places {}
  set name ""
  set handle [open [file join [file dirname [info script]] .. $pin_lef]]
  while {[gets $handle line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      PIN { set name [lindex $words 1] }
      RECT {
        if {$name ne ""} {
          lassign [lrange $words 1 4] x1 y1 x2 y2
          dict set lef_places $name [list [expr {$x1 < 1.0 ? "west" : "east"}] [expr {($y1 + $y2) / 2.0}]]
          set name ""
        }
      }
    }
  }
  close $handle
  set edges {west {} east {}}
  foreach bterm [$block getBTerms] {
    set box [pin_box $bterm]
    if {[$bterm getSigType] in {POWER GROUND} || ![llength $box] || ![dict exists $lef_places [$bterm getName]]} {
      continue
    }
    lassign [dict get $lef_places [$bterm getName]] edge planned_y
    dict lappend edges $edge [list [$bterm getName] $planned_y [expr {([lindex $box 1] + [lindex $box 3]) / 2.0}]]
  }
  dict for {edge entries} $edges {
    set planned [lmap entry [lsort -real -index 1 $entries] { lindex $entry 0 }]
    set placed [lmap entry [lsort -real -index 2 $entries] { lindex $entry 0 }]
    set first_change ""
    foreach a $planned b $placed {
      if {$a ne $b} {
        set first_change "($b where $pin_lef has $a)"
        break
      }
    }
    check [expr {[llength $planned] > 0 && $first_change eq ""}] \
      "[llength $placed] ports on the $edge edge in the order of $pin_lef $first_change"
  }
}

# Check the register-file places and the straps over them
# Settings that CONFIG leaves out mean a layout of 1.0's macros.
set strap_pitch [setting MACRO_STRAP_PITCH]
if {$strap_pitch ne ""} {
  set die_limit [setting DIE_AREA_LIMIT_UM2]
  set die_area [expr {$die_width * $die_height}]
  check [expr {$die_limit ne "" && $die_area <= $die_limit}] [format "die area %.1f um2 at most %s um2" $die_area $die_limit]

  # History files at the west corners, pins east
  set core_centre [expr {($core_llx + $core_urx) / 2.0}]
  set sides {}
  set north_contexts {}
  foreach inst $macros {
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    set llx [um [$box xMin]]
    set urx [um [$box xMax]]
    set side [expr {[um [$box yMax]] > ($core_lly + $core_ury) / 2.0 ? "north" : "south"}]
    switch $master {
      fakeregfile_64x64 {
        check [expr {$llx - $core_llx < $strap_pitch && [$inst getOrient] eq "MY"}] \
          [format "%s at the west end of the %s edge, pins east (%.3f um from the core edge, %s)" \
            [$inst getName] $side [expr {$llx - $core_llx}] [$inst getOrient]]
        dict lappend sides history $side
      }
      fakeregfile_128x64 {
        set offset [expr {($llx + $urx) / 2.0 - $core_centre}]
        check [expr {abs($offset) <= 10.0}] \
          [format "%s on the %s edge within 10 um of the centre line (%.1f um)" [$inst getName] $side $offset]
        dict lappend sides context $side
        if {$side eq "north"} {
          lappend north_contexts [list $llx $urx [$inst getOrient]]
        } else {
          check [expr {[$inst getOrient] eq "R0"}] "[$inst getName] pins west as the north-west file's ([$inst getOrient])"
        }
      }
      default {
        check 0 "[$inst getName] is a register file of the plan ($master)"
      }
    }
  }
  foreach {kind planned} {history {north south} context {north north south}} {
    set found [expr {[dict exists $sides $kind] ? [lsort [dict get $sides $kind]] : {}}]
    check [expr {$found eq $planned}] "$kind files on the edges $planned (found $found)"
  }
  set north_contexts [lsort -real -index 0 $north_contexts]
  if {[llength $north_contexts] == 2} {
    lassign $north_contexts west east
    set gap [expr {[lindex $east 0] - [lindex $west 1]}]
    check [expr {[lindex $west 2] eq "R0" && [lindex $east 2] eq "MY" && $gap >= 0.072 && $gap < $strap_pitch}] \
      [format "north context files back to back, pins facing out (%s, %s, %.3f um apart)" \
        [lindex $west 2] [lindex $east 2] $gap]
  }

  # Straps over each macro: its edge on the strap lattice, the same places as
  # its twins, and M5 per mW of each rail no less than planned
  set strap_boxes {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
          lappend strap_boxes [list $net_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  set powers [setting MACRO_POWER_MW]
  set least [setting MACRO_STRAP_UM_PER_MW]
  set patterns {}
  foreach inst $macros {
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    set steps [expr {([um [$box xMin]] - $core_llx) / $strap_pitch}]
    check [expr {abs($steps - round($steps)) < 1e-3}] \
      [format "%s west edge %.3f strap pitches from the core edge" [$inst getName] $steps]
    set widths {VDD 0 VSS 0}
    set places {}
    foreach strap $strap_boxes {
      lassign $strap net_name x0 y0 x1 y1
      set overlap [expr {min($y1, [$box yMax]) - max($y0, [$box yMin])}]
      if {$x0 < [$box xMin] || $x1 > [$box xMax] || $overlap < 0.9 * ([$box yMax] - [$box yMin])} {
        continue
      }
      dict incr widths $net_name [expr {$x1 - $x0}]
      lappend places [format "%s@%.3f" $net_name [um [expr {$x0 - [$box xMin]}]]]
    }
    set key "$master [$inst getOrient]"
    set places [lsort -dictionary $places]
    if {[dict exists $patterns $key]} {
      check [expr {[dict get $patterns $key] eq $places}] "[$inst getName] straps at the places of the other $key files"
    } else {
      dict set patterns $key $places
    }
    if {![dict exists $powers $master] || $least eq ""} {
      check 0 "$master has a planned power and M5 share"
      continue
    }
    foreach net_name {VDD VSS} {
      set per_mw [expr {[um [dict get $widths $net_name]] / [dict get $powers $master]}]
      check [expr {$per_mw >= $least - 0.0005}] [format "%s %s straps %.3f um of M5 per mW, %s planned at least" \
        [$inst getName] $net_name $per_mw $least]
    }
  }
}

# Check an outline of its own in 1.0's slot
# SLOT_DEF names the final DEF of the layout whose slot the part takes.
# Settings that CONFIG leaves out mean a layout in that outline itself.
set slot_def [setting SLOT_DEF]
if {$slot_def ne ""} {
  set die_limit [setting DIE_AREA_LIMIT_UM2]
  set die_area [expr {$die_width * $die_height}]
  check [expr {$die_limit ne "" && $die_area <= $die_limit}] [format "die area %.1f um2 at most %s um2" $die_area $die_limit]

  # Read the slot's rows and macros
  set slot_file [file join [file dirname [info script]] .. $slot_def]
  if {![file readable $slot_file]} {
    check 0 "cannot read $slot_file"
  } else {
    set text [read [open $slot_file]]
    regexp {UNITS DISTANCE MICRONS (\d+)} $text -> slot_dbu
    set slot_llx 1e30
    set slot_urx -1e30
    foreach {- x count step} [regexp -all -inline -line {^ROW \S+ \S+ (\d+) \d+ \S+ DO (\d+) BY 1 STEP (\d+)} $text] {
      set slot_llx [expr {min($slot_llx, $x)}]
      set slot_urx [expr {max($slot_urx, $x + $count * $step)}]
    }
    set slot_centre [expr {($slot_llx + $slot_urx) / 2.0 / $slot_dbu}]
    set slot_llx [expr {$slot_llx / double($slot_dbu)}]
    set slot_urx [expr {$slot_urx / double($slot_dbu)}]
    set slot_macros {}
    foreach {- name master x y orient} [regexp -all -inline -line \
        {^\s*- (\S+) (fakeram\S*|fakeregfile\S*) .*\+ (?:FIXED|PLACED|LOCKED) \( (-?\d+) (-?\d+) \) (\S+)} $text] {
      set orient [string map {FN MY FS MX FW MXR90 FE MYR90 N R0 S R180 W R90 E R270} $orient]
      dict set slot_macros [string map {\\ {}} $name] [list $master [expr {$x / double($slot_dbu)}] $orient]
    }
    check [expr {[dict size $slot_macros] == [llength $macros]}] \
      "[llength $macros] macros as in $slot_def ([dict size $slot_macros] there)"

    # Hold each macro to its place in the slot's arrangement
    # A macro keeps its orientation and its side, and stands as far from the
    # core's west edge, its east edge or its centre line, whichever is nearest
    # in the slot.
    set centre [expr {($core_llx + $core_urx) / 2.0}]
    foreach inst $macros {
      set name [string map {\\ {}} [$inst getName]]
      if {![dict exists $slot_macros $name]} {
        check 0 "$name is not in $slot_def"
        continue
      }
      lassign [dict get $slot_macros $name] master slot_x slot_orient
      set width [um [[$inst getMaster] getWidth]]
      set box [$inst getBBox]
      set llx [um [$box xMin]]
      set anchors [list west [expr {$slot_x - $slot_llx}] east [expr {$slot_urx - $slot_x - $width}] \
        centre [expr {$slot_x + $width / 2.0 - $slot_centre}]]
      set anchor west
      foreach {key value} $anchors {
        if {abs($value) < abs([dict get $anchors $anchor])} {
          set anchor $key
        }
      }
      set here [dict create west [expr {$llx - $core_llx}] east [expr {$core_urx - $llx - $width}] \
        centre [expr {$llx + $width / 2.0 - $centre}]]
      set offset [expr {[dict get $here $anchor] - [dict get $anchors $anchor]}]
      check [expr {[$inst getOrient] eq $slot_orient && abs($offset) <= 0.5}] \
        [format "%s %s as in the slot, %.3f um from the core's %s reference (slot %.3f um)" \
          $name [$inst getOrient] [dict get $here $anchor] $anchor [dict get $anchors $anchor]]
    }
  }

  # Hold the projected utilization to the band
  # The allowance is the part's own growth from placement to the routed
  # design, measured on its trial.
  set band [setting USE_BAND]
  set growth [setting USE_ALLOWANCE]
  if {$band eq "" || $growth eq ""} {
    check 0 "USE_BAND and USE_ALLOWANCE set in $::env(CONFIG)"
  } else {
    set projected [expr {100.0 * (($cell_area + $swap_area) * (1.0 + $growth) + $macro_area) / $core_area}]
    check [expr {abs($projected - $target_use) <= $band}] \
      [format "projected utilization %.2f%% with the part's allowance of %.1f%% within %.1f +- %s%%" \
        $projected [expr {100 * $growth}] $target_use $band]
  }
}

# Check the flow's routing layers
# CONFIG lists the settings files in the order that make reads them, so the
# last one that sets a layer decides it.
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  set level ""
  foreach file $::env(CONFIG) {
    set text [read [open $file]]
    regexp -line "^export $name\\s*\\??=\\s*M(\\d+)\\s*$" $text -> level
  }
  if {$level eq ""} {
    check 0 "$name set in $::env(CONFIG)"
    continue
  }
  check [expr {$level >= 1 && $level <= $top_signal_layer}] "$name M$level within M1 to M7"
}

if {$failures} {
  puts "Floorplan check: $failures failed"
  exit 1
}
puts "Floorplan check: all passed"

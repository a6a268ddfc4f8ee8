# Clock tree figures of a routed database
#
# For each corner in its own session (CORNER = SS, TT or FF): the clock arrival
# at every register's clock pin, the spread of those arrivals, the slowest
# transition at them, the tree's wire length and the nets that carry a
# non-default rule. The SRAMs and the clock gates are left out. Arrivals are
# taken midway between early and late, as the port budgets take them.
#
# Port registers: the registers that end a timed path from an input port or
# start one to an output port under the constraints in SDC (the functional
# mode's, where scan_en is held low). Each is measured against the mean arrival
# over every register of the clock, spare flops included, which is the mean
# that the port budgets count from. REGISTERS, where set, names a CSV file that
# gets every register with its arrival, its offset from the mean, the port
# groups it belongs to, and the tree cells from the clock port to it.

set platform $::env(FLOW_HOME)/platforms/asap7
set ::env(PLATFORM_DIR) $platform
set lib_dir $platform/lib/NLDM
set corner $::env(CORNER)
foreach vt {LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]
  }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeregfile_64x64.lib
read_db $::env(ODB)
set block [ord::get_db_block]
# Wires: extracted on a routed database; estimated from placement or global
# routing on an earlier stage's (WIRES = placement or global_route)
set wires [expr {[info exists ::env(WIRES)] ? $::env(WIRES) : "extracted"}]
if {$wires eq "extracted"} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef [file rootname $::env(REPORT)].spef
  write_spef $spef
  read_spef $spef
  file delete $spef
} elseif {$wires eq "placement" || $wires eq "global_route"} {
  source [file join [file dirname [info script]] layer_rc.tcl]
} else {
  error "clock report: WIRES is $wires, not extracted, placement or global_route"
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {$wires eq "placement"} {
  estimate_parasitics -placement
} elseif {$wires eq "global_route"} {
  estimate_parasitics -global_routing
}

# Registers of the tree: edge-triggered cells that are neither macros nor clock
# gates (a cell with a clock on an output)
proc is_clock_gate {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

set arrival [dict create]
set clock_pin [dict create]
set worst_slew 0.0
foreach pin [all_registers -clock_pins -edge_triggered] {
  set name [get_full_name [get_property $pin instance]]
  set inst [$block findInst $name]
  if {[[$inst getMaster] isBlock] || [is_clock_gate $inst]} {
    continue
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  dict set arrival $name [expr {($early + $late) / 2.0}]
  dict set clock_pin $name [get_property $pin lib_pin_name]
  set slew [get_property $pin slew_max_rise]
  if {$slew > $worst_slew} {
    set worst_slew $slew
  }
}
if {[dict size $arrival] == 0} {
  error "clock report: no register found"
}
set arrivals [lsort -real [dict values $arrival]]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

# Port registers, found from the ports' constraints by timed paths
# A port whose paths reach the cap of the query stops the report, since the
# list would be cut short.
set path_cap 100000
set groups [dict create]
proc add_group {name group} {
  global groups arrival
  if {![dict exists $arrival $name]} {
    return
  }
  if {![dict exists $groups $name] || $group ni [dict get $groups $name]} {
    dict lappend groups $name $group
  }
}
proc port_group {port} {
  foreach {pattern group} {s_axis_* stream_in m_axis_* stream_out rst_n reset scan_en scan_en scan_* scan} {
    if {[string match $pattern $port]} {
      return $group
    }
  }
  return other
}
set ports_timed 0
foreach port [concat [all_inputs] [all_outputs]] {
  set port_name [get_full_name $port]
  if {[get_property $port direction] eq "input"} {
    set bterm [$block findBTerm $port_name]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL" && [[$bterm getNet] getSigType] eq "CLOCK"} {
      continue
    }
    set ends [find_timing_paths -from $port -group_path_count $path_cap -endpoint_path_count 1 \
                -unique_paths_to_endpoint]
    set side endpoint
  } else {
    set ends [find_timing_paths -to $port -group_path_count $path_cap -endpoint_path_count $path_cap \
                -unique_paths_to_endpoint]
    set side startpoint
  }
  if {[llength $ends] >= $path_cap} {
    error "clock report: $port_name has $path_cap paths or more"
  }
  if {[llength $ends] > 0} {
    incr ports_timed
  }
  foreach end $ends {
    set pin [get_property $end $side]
    if {[get_property $pin is_port]} {
      continue
    }
    add_group [get_full_name [get_property $pin instance]] [port_group $port_name]
  }
}
if {$ports_timed == 0} {
  error "clock report: no port has a timed path"
}

# Worst setup and hold slack of the paths from and to each group of ports
# (a group without a timed path reads "none")
set port_slack {}
foreach group {stream_in stream_out reset scan_en scan} {
  set ins {}
  set outs {}
  foreach port [concat [all_inputs] [all_outputs]] {
    set port_name [get_full_name $port]
    set port_group [expr {$port_name eq "scan_en" ? "scan_en" : [port_group $port_name]}]
    if {$port_group ne $group} {
      continue
    }
    if {[get_property $port direction] eq "input"} {
      lappend ins $port
    } else {
      lappend outs $port
    }
  }
  foreach {check delay} {setup max hold min} {
    set worst ""
    foreach {side ports} [list -from $ins -to $outs] {
      if {![llength $ports]} {
        continue
      }
      foreach end [find_timing_paths $side $ports -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
    }
    lappend port_slack "${check}_ps $group [expr {$worst eq "" ? "none" : [format %.1f $worst]}]"
  }
}

# Tree cells from the clock port to a register, root first
proc tree_path {inst pin_name} {
  set cells {}
  set iterm [$inst findITerm $pin_name]
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "clock report: [$inst getName]/$pin_name has no clock net"
    }
    if {[llength [$net getBTerms]] > 0} {
      return [lreverse $cells]
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      error "clock report: net [$net getName] has no driver"
    }
    set cell [$driver getInst]
    lappend cells "[$cell getName]:[[$cell getMaster] getName]"
    if {[llength $cells] > 64} {
      error "clock report: the tree above [$inst getName] has no end"
    }
    set iterm "NULL"
    foreach candidate [$cell getITerms] {
      if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL" \
            && [[$candidate getNet] getSigType] eq "CLOCK"} {
        set iterm $candidate
      }
    }
    if {$iterm eq "NULL"} {
      error "clock report: [$cell getName] has no clock input"
    }
  }
}

# Offsets of the port registers from the mean over every register
set port_count 0
set port_worst 0.0
set port_worst_name ""
dict for {name groups_of} $groups {
  set offset [expr {[dict get $arrival $name] - $mean}]
  incr port_count
  if {abs($offset) > abs($port_worst)} {
    set port_worst $offset
    set port_worst_name $name
  }
}
if {$port_count == 0} {
  error "clock report: no port register found"
}

if {[info exists ::env(REGISTERS)]} {
  set table [open $::env(REGISTERS) w]
  puts $table "register,master,x_um,y_um,arrival_ps,offset_ps,groups,levels,tree"
  foreach name [lsort [dict keys $arrival]] {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    set cells [tree_path $inst [dict get $clock_pin $name]]
    set groups_of [expr {[dict exists $groups $name] ? [join [dict get $groups $name] +] : "body"}]
    set masters [lmap cell $cells {lindex [split $cell :] end}]
    puts $table [format "%s,%s,%.3f,%.3f,%.2f,%.2f,%s,%d,%s" $name [[$inst getMaster] getName] \
      [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
      [dict get $arrival $name] [expr {[dict get $arrival $name] - $mean}] $groups_of \
      [llength $cells] [join $cells " "]]
  }
  close $table
}

# Rules and wire of the tree
set rules {}
set wire 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set rule [$net getNonDefaultRule]
  dict incr rules [expr {$rule eq "NULL" ? "default" : [$rule getName]}]
  if {[$net getWire] ne "NULL"} {
    set wire [expr {$wire + [[$net getWire] getLength]}]
  }
}

set report [open $::env(REPORT) w]
foreach {key value} [list \
    corner $corner \
    registers [llength $arrivals] \
    latency_min_ps [format %.1f [lindex $arrivals 0]] \
    latency_mean_ps [format %.1f $mean] \
    latency_max_ps [format %.1f [lindex $arrivals end]] \
    register_skew_ps [format %.1f [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]] \
    port_registers $port_count \
    port_offset_max_ps [format %.1f [expr {abs($port_worst)}]] \
    port_offset_worst "$port_worst_name [format %+.1f $port_worst]" \
    clock_pin_slew_max_ps [format %.1f $worst_slew] \
    clock_wire_um [format %.0f [ord::dbu_to_microns $wire]]] {
  puts $report "CLOCK $key $value"
}
foreach line $port_slack {
  puts $report "CLOCK port_$line"
}
dict for {rule count} $rules {
  puts $report "CLOCK nets_with_rule $rule $count"
}
close $report

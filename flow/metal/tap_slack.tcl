# Slack of the change's taps and endpoints

# Read the slow corner, both thresholds, and the routed design
set platform $::env(FLOW_HOME)/platforms/asap7
set ::env(PLATFORM_DIR) $platform
set lib_dir $platform/lib/NLDM
foreach vt {LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeregfile_64x64.lib
read_db $::env(ODB)
set block [ord::get_db_block]

# Time the functional mode on the extracted wires
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(LAYOUT_DIR)/scripts/layer_rc.tcl
read_spef $::env(SPEF)

# Report the worst setup slack through each tap net's driver
# The taps file names the nets of the layout before the change, which keeps them.
set report [open $::env(REPORT) w]
puts $report "# net tap setup_ps"
set handle [open $::env(TAPS)]
while {[gets $handle line] >= 0} {
  if {[string match #* $line] || [string trim $line] eq ""} {
    continue
  }
  set names [lassign $line tap polarity]
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "tap slack: no net $name"
    }
    set slack ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set slack [get_property $pin slack_max]
      }
    }
    if {$slack eq ""} {
      error "tap slack: net $name has no driver"
    }
    puts $report [format "%s %s%s %.1f" $name $tap $polarity $slack]
  }
}
close $handle

# Report the endpoints that the change adds or rewires
foreach name $::env(ENDPOINTS) {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "tap slack: no register $name"
  }
  set pin [get_pins "[$inst getName]/D"]
  puts $report [format "%s/D endpoint %.1f" $name [get_property $pin slack_max]]
}
close $report
puts "TAP slack written to $::env(REPORT)"

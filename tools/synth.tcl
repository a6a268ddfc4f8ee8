# Synthesis of nleq

# Take the output folder, the SDC and the RTL files from the command line
lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
file mkdir $out_dir
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

set_thread_count 8

# Read the slow corner, LVT only, with the SRAM views last
# The first library sets the units, so the standard cells (ps, fF) come before
# the macros (ns, pF). SLVT stays out until each stage's worst path is known.
foreach group {INVBUF SIMPLE AO OA SEQ} {
  read_liberty [glob $lib_dir/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib*]
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeregfile_64x64.lib
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeregfile_64x64.lef

# Bar cells
# Only DFFHQN flops have an SDFH scan twin with the same output sense, so the
# other flops and latches stay out. The small xp and x1p cells stay out as in
# layout, where they crowd the routing.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  SDF* DFFHQx4* DFFL* DFFASR* DHL* DLL*
}

# Keep registers as written
# Registers that are constant or equal from reset on would otherwise be joined,
# which the sign-off check of the RTL against the netlist cannot follow.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs rst_n

# Read the design
read_rtl -top nleq {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# Keep every instantiated clock gate, also one whose enable is constant
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
puts "synth: [llength $gates] clock gates kept"
if {[llength $gates]} {
  set_dont_touch $gates
}

# Build
synthesize -stages $out_dir/stages
write_netlist $out_dir/nleq.v

# Report cells and area
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt

# Report the worst path into each register bank and each pipeline stage
# A bank is a register name without its bit index. Its stage is the tag that
# begins or ends the name (b3_, c1_, s2_, e_, _in, _p, _w, _g1), else the bank
# itself. Macro inputs and output ports count as banks too.
set worst {}
set stages {}
set ends [concat [all_registers -data_pins] [all_outputs]]
foreach macro [get_cells -hierarchical -filter "is_macro == true"] {
  lappend ends {*}[get_pins -of_objects $macro -filter "direction == input"]
}
foreach end $ends {
  set slack [get_property $end slack_max]
  if {$slack > 1e29} {
    continue
  }
  set name [get_full_name $end]
  regsub {\$.*$} $name {} bank
  regsub {/[A-Za-z_]+(\[[0-9]+\])?$} $bank {} bank
  regsub -all {\[[0-9]+\]} $bank {} bank
  if {![dict exists $worst $bank] || $slack < [lindex [dict get $worst $bank] 0]} {
    dict set worst $bank [list $slack $name]
  }
  set unit [join [lrange [split $bank .] 0 end-1] .]
  set leaf [lindex [split $bank .] end]
  if {$unit ne "" && ([regexp {^([bcsg][1-9]|e)_} $leaf -> tag] || [regexp {_(in|p|w|[bcsg][1-9])$} $leaf -> tag])} {
    set stage $unit.$tag
  } else {
    set stage $bank
  }
  if {![dict exists $stages $stage] || $slack < [lindex [dict get $stages $stage] 0]} {
    dict set stages $stage [list $slack $name]
  }
}
set table [open $out_dir/stage_slack.txt w]
foreach {title found} [list stage $stages bank $worst] {
  set ranked [lsort -real -index 1 [lmap {key entry} $found {list $key [lindex $entry 0] [lindex $entry 1]}]]
  puts $table [format "%-48s %10s  %s" $title slack_ps endpoint]
  foreach row $ranked {
    puts $table [format "%-48s %10.1f  %s" {*}$row]
  }
  puts $table ""
}
close $table
puts "synth: [dict size $stages] stages and [dict size $worst] register banks timed"

# Report the worst path of the ten latest banks in full
set latest [lsort -real -index 1 [lmap {key entry} $worst {list $key [lindex $entry 0] [lindex $entry 1]}]]
set paths [open $out_dir/paths.txt w]
close $paths
foreach row [lrange $latest 0 9] {
  report_checks -to [lindex $row 2] >> $out_dir/paths.txt
}

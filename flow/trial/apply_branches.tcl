# Write the branches of the change into the edited layout
#
# Each branch that scripts/branch_route.py found joins its net's wire; then the
# nets that lost a D pin lose the wire that now leads nowhere, back to where
# it meets the rest of the net. The router's rule check runs on the result.
#
# Inputs (environment): ODB_IN, ODB_OUT, DEF_OUT, BRANCHES, REPORT, WORK.

source [file join [file dirname [info script]] wire_edit.tcl]
source [file join [file dirname [info script]] wire_graph.tcl]

read_db $::env(ODB_IN)
set block [ord::get_db_block]
set report [open $::env(REPORT) w]

set stamp 0
proc append_pieces {net pieces} {
  global stamp block
  set scratch [odb::dbNet_create $block "branch_scratch_[incr stamp]"]
  wire_write $scratch $pieces
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    set wire [odb::dbWire_create $net]
  }
  $wire append [$scratch getWire]
  odb::dbNet_destroy $scratch
}

set count 0
set handle [open $::env(BRANCHES)]
while {[gets $handle line] >= 0} {
  if {[string match #* $line] || [string trim $line] eq ""} {
    continue
  }
  lassign $line name pieces
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "change: no net $name for a branch"
  }
  append_pieces $net $pieces
  incr count
}
close $handle
puts $report "branches $count"
set handle [open [file join $::env(WORK) cut_nets.txt]]
set cut_nets [read $handle]
close $handle
foreach name $cut_nets {
  set net [$block findNet $name]
  lassign [wire_prune [wire_read $net] $net] kept removed
  wire_write $net $kept
  puts $report "trimmed [llength $removed] elements of $name that lead nowhere"
}

set file [file join $::env(WORK) change_check.rpt]
drt::check_drc -output_file $file
set handle [open $file]
set text [read $handle]
close $handle
set violations [regexp -all -line {^\s*violation type} $text]
puts $report "rule check violations $violations"
puts "CHANGE rule check violations $violations"
close $report
write_db $::env(ODB_OUT)
write_def $::env(DEF_OUT)
if {$violations > 0} {
  puts "CHANGE result with violations"
  exit 1
}
puts "CHANGE result written"

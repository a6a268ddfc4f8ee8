# Scan chain stitch

set block [ord::get_db_block]
set chain_count 8

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Find the scan flops and where the first placement put them
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [list $inst {*}[center $inst]]
  }
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  error "scan stitch: only $flop_count scan flops"
}

# Cut the flops into eight bands from south to north, equal in count
# Chain c takes band c, enters it on the west edge and leaves on the east edge.
set flops [lsort -integer -index 2 $flops]
set bands {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $flop_count / $chain_count}]
  set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
  lappend bands [lrange $flops $first $last]
}

# Order a band as a snake of columns from west to east
# Each column holds about sqrt(3 n h / w) flops of the n in a band of height h
# and width w, which keeps the sum of the vertical runs and the sideways steps
# within the columns least. Columns run north and south in turn.
proc snake {band} {
  set xs [lmap flop $band { lindex $flop 1 }]
  set ys [lmap flop $band { lindex $flop 2 }]
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set count [llength $band]
  set per_column [expr {max(1, round(sqrt(3.0 * $count * $height / $width)))}]
  set band [lsort -integer -index 1 $band]
  set order {}
  set north 1
  for {set first 0} {$first < $count} {incr first $per_column} {
    set column [lrange $band $first [expr {$first + $per_column - 1}]]
    if {$north} {
      set column [lsort -integer -increasing -index 2 $column]
    } else {
      set column [lsort -integer -decreasing -index 2 $column]
    }
    lappend order {*}[lmap flop $column { lindex $flop 0 }]
    set north [expr {!$north}]
  }
  return $order
}

# Take the tie off a scan output
# Until the chains are stitched a tie cell drives scan_out, directly or through
# a buffer. A buffer stays on the port, and its input is returned for the
# chain's last flop to drive. With no buffer nothing is returned, and the port
# itself moves onto the last flop's net.
proc free_scan_output {bterm} {
  set driver ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    return ""
  }
  set master [[$driver getMaster] getName]
  if {[string match TIE* $master]} {
    odb::dbInst_destroy $driver
    return ""
  }
  if {![string match BUF* $master]} {
    error "scan stitch: [$bterm getName] is driven by $master, not by a tie"
  }
  set input [$driver findITerm A]
  set tie_net [$input getNet]
  $input disconnect
  foreach iterm [$tie_net getITerms] {
    set tie [$iterm getInst]
    if {![string match TIE* [[$tie getMaster] getName]]} {
      error "scan stitch: [$bterm getName] is driven through [$driver getName] by [[$tie getMaster] getName], not by a tie"
    }
    odb::dbInst_destroy $tie
  }
  odb::dbNet_destroy $tie_net
  return $input
}

# Connect each chain from scan_in through its flops to scan_out
# SDFH has only QN, so every stage inverts the scan data.
set table [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $table "# chain position instance"
puts $table "# scan_in\[chain\] drives SI of position 0, and QN of the last position drives scan_out\[chain\]."
puts $table "# Every SDFH flop inverts: QN is the complement of SI once the clock rises with SE high."
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [snake [lindex $bands $chain]]
  set input [$block findBTerm "scan_in\[$chain\]"]
  set output [$block findBTerm "scan_out\[$chain\]"]
  if {$input eq "NULL" || $output eq "NULL"} {
    error "scan stitch: no port scan_in\[$chain\] or scan_out\[$chain\]"
  }
  set net [$input getNet]
  set position 0
  foreach flop $order {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain${chain}_$position"]
      [$flop findITerm QN] connect $net
    }
    puts $table "$chain $position [string map {\\ {}} [$flop getName]]"
    incr position
  }
  set buffer_input [free_scan_output $output]
  if {$buffer_input ne ""} {
    $buffer_input connect $net
  } else {
    set port_net [$output getNet]
    $output disconnect
    odb::dbNet_destroy $port_net
    $output connect $net
  }
  lappend lengths [llength $order]
}
close $table
puts "Scan stitch: $chain_count chains of [join $lengths {, }] flops, order in $::env(RESULTS_DIR)/scan_chains.txt"

# Scan chains in clock-leaf order

# Read the chains that the stitch wrote
set block [ord::get_db_block]
set order_file $::env(RESULTS_DIR)/scan_chains.txt
set handle [open $order_file]
set chains {}
while {[gets $handle line] >= 0} {
  if {[string match #* $line] || [string trim $line] eq ""} {
    continue
  }
  lassign $line chain position name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "scan reorder: no flop $name in the design"
  }
  dict lappend chains $chain $inst
}
close $handle
if {[dict size $chains] == 0} {
  error "scan reorder: no chain in $order_file"
}

proc leaf_of {flop} {
  set net [[$flop findITerm CLK] getNet]
  if {$net eq "NULL"} {
    error "scan reorder: [$flop getName] has no clock"
  }
  return [$net getName]
}

proc leaf_changes {order} {
  set changes 0
  set previous ""
  foreach flop $order {
    set leaf [leaf_of $flop]
    if {$previous ne "" && $leaf ne $previous} {
      incr changes
    }
    set previous $leaf
  }
  return $changes
}

# Find the pin or port that carries a chain's last QN to scan_out
# Port buffers may stand between them, so the walk goes back from the port
# along nets that feed scan_out alone. Where it meets a net with other loads,
# a repair buffer that also drives logic, only the branch to the port moves,
# and the cells behind it must not invert.
proc chain_output {bterm last} {
  set net [$bterm getNet]
  set sink $bterm
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr loads
      }
    }
    incr loads [llength [$net getBTerms]]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {$inst eq $last || $loads > 1} {
      break
    }
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      break
    }
    set sink [$inst findITerm A]
    set net [$sink getNet]
  }

  # Check that the branch's net carries the last QN uninverted
  set probe $net
  set inverted 0
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver ""
    foreach iterm [$probe getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq $last && !$inverted} {
      return $sink
    }
    if {$driver eq "" || ![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName] -> kind]} {
      break
    }
    if {$kind eq "INV"} {
      set inverted [expr {!$inverted}]
    }
    set probe [[$driver findITerm A] getNet]
  }
  error "scan reorder: [$bterm getName] is not driven by the chain's last flop [$last getName] through buffers"
}

# Group each chain's flops by clock leaf
# The new order goes to a file of its own, so that the stitch's file stays the
# placement's and a later run of placement alone cannot leave a stale order
# beside the tree. A chain keeps its flops, so that every chain keeps its length and band. The
# leaves follow one another in the order of their first flop along the old
# snake, and the flops of a leaf keep their snake order, so that consecutive
# flops share a leaf and its arrival and need fewer hold buffers on SI.
set table [open $::env(RESULTS_DIR)/scan_chains_leaf.txt w]
puts $table "# chain position instance"
puts $table "# scan_in\[chain\] drives SI of position 0, and QN of the last position drives scan_out\[chain\]."
puts $table "# Every SDFH flop inverts: QN is the complement of SI once the clock rises with SE high."
puts $table "# Flops are grouped by clock leaf after the tree is built."
set old_nets {}
set changes_before 0
set changes_after 0
dict for {chain order} $chains {
  set first_seen {}
  set index 0
  foreach flop $order {
    set leaf [leaf_of $flop]
    if {![dict exists $first_seen $leaf]} {
      dict set first_seen $leaf $index
    }
    incr index
  }
  set keyed {}
  set index 0
  foreach flop $order {
    lappend keyed [list $flop [dict get $first_seen [leaf_of $flop]] $index]
    incr index
  }
  set new_order [lmap entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] { lindex $entry 0 }]
  incr changes_before [leaf_changes $order]
  incr changes_after [leaf_changes $new_order]

  # Rewire SI from scan_in through the new order to scan_out
  set input_net [[[lindex $order 0] findITerm SI] getNet]
  set output [chain_output [$block findBTerm "scan_out\[$chain\]"] [lindex $order end]]
  foreach flop $order {
    lappend old_nets [[$flop findITerm SI] getNet]
    [$flop findITerm SI] disconnect
  }
  $output disconnect
  set net $input_net
  set position 0
  foreach flop $new_order {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain${chain}_reorder_$position"]
      [$flop findITerm QN] connect $net
    }
    puts $table "$chain $position [string map {\\ {}} [$flop getName]]"
    incr position
  }
  $output connect $net
}
close $table

# Take out buffers that drove the old SI connections and now drive nothing
set removed 0
while {[llength $old_nets]} {
  set old_nets [lassign $old_nets net]
  if {[catch {$net getName}] || [llength [$net getBTerms]]} {
    continue
  }
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads || $driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
    continue
  }
  set input_net [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  lappend old_nets $input_net
  incr removed
}
puts "Scan reorder: $removed buffers of the old order taken out"
puts "Scan reorder: leaf changes along the chains $changes_before before, $changes_after after"

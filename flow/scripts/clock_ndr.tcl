# Non-default rule on the clock tree's upper levels, before global routing
#
# The upper levels are the nets of the ungated tree, from the clock port through
# buffers and inverters, that drive a buffer, an inverter or a clock gate. The
# leaves, which drive registers and SRAMs alone, and every net behind a clock
# gate keep the rule that the tree builder gave them. The upper levels get
# CLOCK_NDR_WIDTH times the default width on the layers that the tree routes
# on and CLOCK_NDR_SPACING times the default spacing, against coupling and for
# less resistance.

set block [ord::get_db_block]
set rule_name CLOCK_TRUNK
create_ndr -name $rule_name -spacing $::env(CLOCK_NDR_SPACING) -width $::env(CLOCK_NDR_WIDTH)

# Walk the ungated tree from the clock ports
set queue {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend queue [$bterm getNet]
    }
  }
}
set visited {}
set trunk {}
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {[dict exists $visited [$net getId]]} {
    continue
  }
  dict set visited [$net getId] 1
  set drives_tree 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set drives_tree 1
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      set drives_tree 1
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend queue [$out getNet]
        }
      }
    }
  }
  if {$drives_tree} {
    lappend trunk $net
  }
}
if {![llength $trunk]} {
  error "clock ndr: no upper-level net found"
}

set before {}
foreach net $trunk {
  set rule [$net getNonDefaultRule]
  dict incr before [expr {$rule eq "NULL" ? "default" : [$rule getName]}]
  assign_ndr -ndr $rule_name -net [$net getName]
}
puts "CLOCK NDR $rule_name on [llength $trunk] upper-level nets, which had: $before"

# Release 1.3's change of function on spares with landings, keeping M1 and V1
#
# The change is mapped as flow/metal/metal_eco.tcl maps it: the same gates, on
# free spares chosen by type and then by distance, with each tap the copy of
# its net nearest to the spare; each status bit's two gates are taken near
# that bit's register, where release 1.3 took both bits' near bit 17's (bit
# 18's branch found no way over the 14 um between them). It is wired
# differently:
# - a freed input keeps its V1 cut and landing, which join the tapped net's
#   wire, and its V2 cut and M3 piece to the tie's trunk go;
# - a spare output keeps its one-pin net, which the new logic reads;
# - a D pin that takes a new net loses the cut by which its old net reached
#   it, and what then leads nowhere is trimmed after the branches are in;
# - no wire of a tapped net is taken away: a branch written on free tracks
#   joins it to the new pin, and no other net's wires change; no router runs.
# Only spares whose every pin has its landing are taken.
#
# This script makes the edit and writes the requests for the branches, which
# scripts/branch_route.py routes and flow/trial/apply_branches.tcl writes in.
#
# Inputs (environment): ODB_IN, ODB_OUT, DEF_OUT, TAPS, LANDINGS, REPORT,
# REQUESTS, WORK.

source [file join [file dirname [info script]] wire_edit.tcl]
source [file join [file dirname [info script]] wire_graph.tcl]

read_db $::env(ODB_IN)
set report [open $::env(REPORT) w]
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

proc inst_location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    return [inst_location [$iterm getInst]]
  }
  list $x $y
}
proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}
proc microns {value} {
  format %.2f [ord::dbu_to_microns $value]
}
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
proc find_register {name} {
  set block [ord::get_db_block]
  foreach form [list $name [string map {[ \\[ ] \\]} $name]] {
    set inst [$block findInst $form]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "change: no register $name"
}

# Taps that the netlist search found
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
      error "change: no net $name for $tap"
    }
    dict lappend taps "$tap$polarity" $net
  }
}
close $handle

# Landings, by instance and pin
set landings {}
set handle [open $::env(LANDINGS)]
while {[gets $handle line] >= 0} {
  if {[string match #* $line]} {
    continue
  }
  lassign $line group net inst pin kind x y site trunk
  dict set landings "$inst/$pin" [list $group $net $kind $x $y $site $trunk]
}
close $handle

# Free spares: every input on the group's tie, and every input and
# unconnected output landed
set free {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [string match TIELO* [[$inst getMaster] getName]]} {
    continue
  }
  set usable 1
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && $pin ni {SE SI CLK}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![string match spare_*_tie [$net getName]]} {
        set usable 0
      }
    }
    if {([$iterm isInputSignal] && $pin ni {SE SI CLK}) || ([$iterm isOutputSignal] && $pin ne "QN")} {
      if {![dict exists $landings "[$inst getName]/$pin"]} {
        set usable 0
      }
    }
  }
  if {$usable} {
    dict lappend free [regsub {_ASAP7_75t_.*$} [[$inst getMaster] getName] ""] $inst
  }
}
dict for {type insts} $free {
  puts "CHANGE free $type [llength $insts]"
}

# Take the free spare nearest a point, of one of the types given
# A cell whose twin in the other row of its group is taken already counts
# 2 um farther: their pins' V2 sites share M3 tracks, and two branches of
# other nets can then block each other's way out.
# Spares named in CHANGE_AVOID are not taken: freeing one of them left a
# fault that no branch caused, so another choice of spares is made.
# A group gives at most CHANGE_GROUP_CAP gates to the change (default six),
# so that the pins that its branches must reach are not crowded into a few
# rows under full tracks.
set ::group_cap [expr {[info exists ::env(CHANGE_GROUP_CAP)] ? $::env(CHANGE_GROUP_CAP) : 6}]
set taken_spares {}
set group_use {}
proc take_spare {types point} {
  global free taken_spares group_use
  set best ""
  foreach type [split $types /] {
    if {![dict exists $free $type]} {
      continue
    }
    foreach inst [dict get $free $type] {
      if {[info exists ::env(CHANGE_AVOID)] && [$inst getName] in $::env(CHANGE_AVOID)} {
        continue
      }
      set group [lindex [split [$inst getName] _] 1]
      if {$type ne "SDFHx1" && [dict exists $group_use $group] && [dict get $group_use $group] >= $::group_cap} {
        continue
      }
      set here [distance [inst_location $inst] $point]
      set twin [regsub {_([01])$} [$inst getName] {_[expr {1 - \1}]}]
      set twin [subst $twin]
      if {$twin in $taken_spares} {
        incr here [ord::microns_to_dbu 2]
      }
      if {$best eq "" || $here < $best_distance} {
        set best $inst
        set best_type $type
        set best_distance $here
      }
    }
  }
  if {$best eq ""} {
    error "change: no free $types spare"
  }
  dict set free $best_type [lsearch -all -inline -not -exact [dict get $free $best_type] $best]
  lappend taken_spares [$best getName]
  if {$best_type ne "SDFHx1"} {
    dict incr group_use [lindex [split [$best getName] _] 1]
  }
  return $best
}

# Places of the change, as release 1.3 chose them
set points {}
# The overflow comes from sum bits 15 and 16 where the netlist has both
# (release 1.3's form), else from the carry into bit 15 (CHANGE_FORM carry)
set form [expr {[info exists ::env(CHANGE_FORM)] ? $::env(CHANGE_FORM) : "sum"}]
set place_taps [expr {$form eq "carry" ? {carry15_i+ carry15_q+ update_write+} \
  : {sum15_i+ sum16_i+ sum15_q+ sum16_q+ update_write+}}]
foreach tap $place_taps {
  foreach net [dict get $taps $tap] {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend points [pin_location $iterm]
      }
    }
  }
}
set update_point [list [expr {[tcl::mathop::+ {*}[lmap p $points { lindex $p 0 }]] / [llength $points]}] \
  [expr {[tcl::mathop::+ {*}[lmap p $points { lindex $p 1 }]] / [llength $points]}]]
# Each status bit's gates go near the register that they feed
set bit17_point [inst_location [find_register {u_output.g_readback[0].word[17]$_DFF_P_}]]
set bit18_point [inst_location [find_register {u_output.g_readback[0].word[18]$_DFF_P_}]]

# The two flags on one group's flops
set clipped [take_spare SDFHx1 $update_point]
set group [lindex [split [$clipped getName] _] 1]
set previous ""
foreach inst [dict get $free SDFHx1] {
  if {[lindex [split [$inst getName] _] 1] eq $group} {
    set previous $inst
  }
}
if {$previous eq ""} {
  error "change: group $group has one free flop"
}
dict set free SDFHx1 [lsearch -all -inline -not -exact [dict get $free SDFHx1] $previous]

# The clip condition, clip_n low where an update overflows in either lane
# A cell named as AOI22xp5/OAI22xp5 is a select, taken from either type.
if {$form eq "carry"} {
  # The overflow is the carry into bit 15 selecting between both signs set
  # (kill) and both clear (generate). A kill term that the netlist has only
  # in complement takes an inverter. The generate term is taken beside the
  # carry, the late signal, and reads the sign registers, which are early.
  set gates {}
  foreach lane {i q} {
    set kill kill15_${lane}+
    if {![dict exists $taps $kill]} {
      set kill kill_$lane
      lappend gates $kill INVx2 update [list A kill15_${lane}-]
    }
    lappend gates generate_$lane NOR2xp33 carry15_${lane}+ [list A early15_${lane}- B delta15_${lane}-] \
      carry_n_$lane INVx2 update [list A carry15_${lane}+] \
      overflow_n_$lane AOI22xp5/OAI22xp5 update \
      [list A1 carry15_${lane}+ A2 $kill B1 carry_n_$lane B2 generate_$lane]
  }
  append gates {
    overflow     NAND2xp5 update {A overflow_n_i B overflow_n_q}
    clip_n       NAND2xp5 update {A overflow B update_write+}
  }
} else {
  set gates {
    overflow_i  XOR2xp5  update   {A sum15_i B sum16_i}
    overflow_q  XOR2xp5  update   {A sum15_q B sum16_q}
    clip_n      OAI22xp5 update   {A1 overflow_i A2 overflow_q B1 update_write+ B2 update_write+}
  }
}
append gates {
  hold_n      NAND2xp5 update   {A reset_q+ B switch_b6-}
  clipped_d   AOI22xp5 update   {A1 clipped/QN A2 clip_n B1 hold_n B2 hold_n}
  select      AOI22xp5/OAI22xp5 update {A1 switch_b6+ A2 clipped/QN B1 switch_b6- B2 previous/QN}
  previous_n  NAND2xp5 update   {A reset_q+ B select}
  previous_d  INVx2    update   {A previous_n}
  sample17_n  INVx2    bit17    {A old_status17+}
  status17    OAI22xp5 bit17    {A1 status_readback_b6- A2 clipped/QN B1 sample17_n B2 sample17_n}
  sample18_n  INVx2    bit18    {A old_status18+}
  status18    OAI22xp5 bit18    {A1 status_readback_b6- A2 previous/QN B1 sample18_n B2 sample18_n}
}

# Place of the driver of a tapped signal that has one copy
# A signal with several copies is tapped at the copy nearest the spare, so
# its copies say nothing of where the spare should be.
proc tap_point {keys} {
  global taps
  set nets {}
  foreach key $keys {
    if {[dict exists $taps $key]} {
      lappend nets {*}[dict get $taps $key]
    }
  }
  if {[llength $nets] != 1} {
    return {}
  }
  foreach iterm [[lindex $nets 0] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [pin_location $iterm]
    }
  }
  return {}
}

# Registers that a gate's output feeds
set flop_point [inst_location $clipped]
set feeds [dict create clipped_d $flop_point previous_d $flop_point status17 $bit17_point status18 $bit18_point]

# Choose the spares and the taps; each gate's output keeps its landed net
# A gate is taken near the mean place of what it reads and what it feeds:
# the spares already chosen, the flag flops, the registers and the drivers
# of the tapped signals.
set outputs {}
set chosen {}
set spare_of {}
# Take the spares of the clip path first, beside the flag flops, so that the
# cap on each group pushes the other gates out and not these (CHANGE_FIRST)
set first_spares {}
if {[info exists ::env(CHANGE_FIRST)]} {
  foreach {name cell place inputs} $gates {
    if {$name in $::env(CHANGE_FIRST)} {
      dict set first_spares $name [take_spare $cell $flop_point]
    }
  }
}

foreach {name cell place inputs} $gates {
  set places {}
  foreach {pin source} $inputs {
    if {[dict exists $spare_of $source]} {
      lappend places [inst_location [dict get $spare_of $source]]
    } elseif {$source in {clipped/QN previous/QN}} {
      lappend places $flop_point
    } elseif {[regexp {^sum1[56]_[iq]$} $source]} {
      lappend places [tap_point [list $source+ $source-]]
    } else {
      lappend places [tap_point [list $source]]
    }
  }
  if {[dict exists $feeds $name]} {
    lappend places [dict get $feeds $name]
  }
  set places [lsearch -all -inline -not -exact $places {}]
  if {[info exists ${place}_point]} {
    set point [set ${place}_point]
  } else {
    set point [tap_point [list $place]]
    set places {}
  }
  if {[llength $places]} {
    set point [list [expr {[tcl::mathop::+ {*}[lmap p $places { lindex $p 0 }]] / [llength $places]}] \
      [expr {[tcl::mathop::+ {*}[lmap p $places { lindex $p 1 }]] / [llength $places]}]]
  }
  if {[dict exists $first_spares $name]} {
    set inst [dict get $first_spares $name]
  } else {
    set inst [take_spare $cell $point]
  }
  # A select, written as an AOI22 on (s, a, s_n, b), is the same function as
  # an OAI22 on (s_n, a, s, b)
  if {[string match OAI22* [[$inst getMaster] getName]] && [string match AOI22*/OAI22* $cell]} {
    set inputs [dict replace $inputs A1 [dict get $inputs B1] B1 [dict get $inputs A1]]
  }
  set here [inst_location $inst]
  set connections {}
  set tapped {}
  foreach {pin source} $inputs {
    if {[dict exists $outputs $source]} {
      lappend connections $pin [dict get $outputs $source]
    } elseif {$source eq "clipped/QN"} {
      lappend connections $pin [[$clipped findITerm QN] getNet]
    } elseif {$source eq "previous/QN"} {
      lappend connections $pin [[$previous findITerm QN] getNet]
    } elseif {[regexp {^sum1[56]_[iq]$} $source]} {
      lappend connections $pin $source
    } else {
      if {![dict exists $taps $source]} {
        error "change: no net carries $source"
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
  }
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
      error "change: no pair of sum bits of lane $lane in one polarity"
    }
    set connections $best
  }
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    }
  }
  if {$output eq "" || $output eq "NULL"} {
    error "change: [$inst getName] has no landed output net"
  }
  dict set outputs $name $output
  dict set spare_of $name $inst
  dict set chosen $name [list $inst $connections]
  lassign $here x y
  puts $report "gate $name [$inst getName] at [microns $x] [microns $y] um, output [$output getName]"
}

# Every pin that takes a new net: {instance pin net}
set moves {}
dict for {name entry} $chosen {
  lassign $entry inst connections
  foreach {pin net} $connections {
    lappend moves [list $inst $pin $net]
  }
}
lappend moves [list $clipped D [dict get $outputs clipped_d]]
lappend moves [list $previous D [dict get $outputs previous_d]]
foreach {bit name} {17 status17 18 status18} {
  lappend moves [list [find_register "u_output.g_readback\[0\].word\[$bit\]\$_DFF_P_"] D [dict get $outputs $name]]
}

# M3 tracks where a V2 cut can stand on a pin's own M2 bar
proc bar_sites {iterm} {
  set grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer M3]]
  set tracks [$grid getGridX]
  set sites {}
  foreach shape [$iterm getGeometries] {
    lassign $shape layer box
    if {[$layer getName] ne "M2"} {
      continue
    }
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach x $tracks {
      if {$x - 9 >= [$box xMin] && $x + 9 <= [$box xMax]} {
        lappend sites $x $y
      }
    }
  }
  return $sites
}

proc is_landing {piece x y} {
  expr {[lindex $piece 0] eq "M1" && [lindex $piece 1] eq [list point $x $y] && [lindex $piece 2] eq {via VIA12}}
}
proc is_stub {piece site y} {
  expr {[lindex $piece 0] eq "M2" && [lindex $piece 1] eq [list point $site $y] && [lindex $piece 2] eq {via VIA23}}
}


set stamp 0
proc append_pieces {net pieces} {
  global stamp block
  set scratch [odb::dbNet_create $block "change_scratch_[incr stamp]"]
  wire_write $scratch $pieces
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    set wire [odb::dbWire_create $net]
  }
  $wire append [$scratch getWire]
  odb::dbNet_destroy $scratch
}

  # Each moving pin leaves its old net: a freed input's stub to the trunk goes
  # and its landing joins the new net's wire; a functional D pin's old branch
  # loses the cut that reaches the pin, and the rest is trimmed once the
  # branches are in. The pin then joins its new net. No router runs.
  set requests [open $::env(REQUESTS) w]
  puts $requests "# pin NET INST PIN X Y ...: the V2 sites of a pin that joins NET"
  puts $requests "# cutpin ...: the same for a D pin whose old net was cut, joined once that net is trimmed"
  puts $requests "# site NET X Y: the V2 site of a landed output, kept free for its net"
  puts $requests "# generated by flow/trial/change.tcl"
  set cut_nets {}
  set joined_nets {}
  foreach move $moves {
    lassign $move inst pin net
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    set key "[$inst getName]/$pin"
    set touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $old setDoNotTouch 0
    $net setDoNotTouch 0
    if {[dict exists $landings $key]} {
      lassign [dict get $landings $key] group tie kind x y site trunk
      set kept {}
      set landing {}
      foreach piece [wire_read $old] {
        if {[is_stub $piece $site $y]} {
          continue
        }
        if {$x ne "-" && [is_landing $piece $x $y]} {
          set landing $piece
          continue
        }
        lappend kept $piece
      }
      if {$x ne "-" && $landing eq ""} {
        error "change: no landing of $key in [$old getName]"
      }
      $iterm disconnect
      wire_write $old $kept
      if {$landing ne ""} {
        append_pieces $net [list $landing]
        set sources [list $site $y]
      } else {
        set sources [bar_sites $iterm]
      }
      puts $report "freed $key from [$old getName], [expr {$landing eq "" ? "its own M2 bar" : "landing at $x $y"}], joins [$net getName]"
      $old setDoNotTouch 1
    } else {
      set sources [bar_sites $iterm]
      if {![llength $sources]} {
        error "change: $key has no M2 bar to reach"
      }
      lassign [wire_branch [wire_read $old] $iterm 0] kept removed
      $iterm disconnect
      wire_write $old $kept
      puts $report "cut $key from [$old getName]: [llength $removed] elements reached the pin and went"
      dict set cut_nets [$old getName] 1
    }
    $iterm connect $net
    $inst setDoNotTouch $touch
    # A pin whose old net was cut is joined after that net is trimmed
    set kind [expr {[dict exists $cut_nets [$old getName]] ? "cutpin" : "pin"}]
    puts $requests "$kind [$net getName] [$inst getName] $pin $sources"
  }
  # Join the tied pins that found no landing to their tie
  # Their groups' ties are otherwise open, so each gets a branch from its own
  # M2 bar, as a functional D pin does.
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set key "[$inst getName]/[[$iterm getMTerm] getName]"
      if {$net eq "NULL" || ![string match spare_*_tie [$net getName]] || [dict exists $landings $key]
          || [string match TIELO* [[$inst getMaster] getName]]} {
        continue
      }
      set sources [bar_sites $iterm]
      if {![llength $sources]} {
        error "change: $key has neither a landing nor an M2 bar"
      }
      puts $report "unlanded $key joins [$net getName] by a branch"
      dict set joined_nets [$net getName] 1
      puts $requests "pin [$net getName] [$inst getName] [[$iterm getMTerm] getName] $sources"
    }
  }

  # Every landed output's V2 site: the change reads some, and the branches
  # leave all free
  foreach key [lsort [dict keys $landings]] {
    lassign [dict get $landings $key] group landed kind x y site trunk
    if {$kind eq "output"} {
      puts $requests "site $landed $site $y"
    }
  }
  close $requests
  set handle [open [file join $::env(WORK) cut_nets.txt] w]
  puts $handle [lsort [dict keys $cut_nets]]
  close $handle
  set handle [open [file join $::env(WORK) joined_nets.txt] w]
  puts $handle [lsort [dict keys $joined_nets]]
  close $handle

  # The register map for the equivalence check
  set handle [open [file join $::env(WORK) register_map.txt] w]
  puts $handle "# spare flop, the RTL register that it holds; generated by flow/trial/change.tcl"
  puts $handle "[$clipped getName] u_update.clipped\$_SDFFE_PP0P_"
  puts $handle "[$previous getName] u_update.clipped_previous\$_SDFFE_PP0P_"
  close $handle
  close $report
  write_db $::env(ODB_OUT)
  write_def $::env(DEF_OUT)
  puts "CHANGE edited"


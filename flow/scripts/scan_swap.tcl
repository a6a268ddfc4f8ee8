# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan swap: the design has no net scan_en"
}

# Replace every DFFHQN flop by the SDFH flop of the same drive
# odb swaps masters only between cells with the same pins, and SDFH adds SE and
# SI, so each flop is made again under its own name. SI stays open until the
# chains are stitched after the first global placement.
set swapped 0
set area_before 0.0
set area_after 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQN(x[0-9]+_ASAP7_75t_.+)$} [$master getName] -> size]} {
    continue
  }
  set scan_master [$db findMaster SDFH$size]
  if {$scan_master eq "NULL"} {
    error "scan swap: [$master getName] has no scan twin SDFH$size"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  set area_before [expr {$area_before + [$master getWidth] * double([$master getHeight])}]
  set area_after [expr {$area_after + [$scan_master getWidth] * double([$scan_master getHeight])}]
  incr swapped
}

# Report the swap
set dbu [$block getDbUnitsPerMicron]
set grown [expr {($area_after - $area_before) / double($dbu * $dbu)}]
puts [format "Scan swap: %d flops to SDFH, %.1f um2 more cell area" $swapped $grown]
if {$swapped == 0} {
  error "scan swap: no DFFHQN flop found"
}

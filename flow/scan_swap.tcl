# Scan flop swap

source [file dirname [info script]]/stage.tcl
read_stage 2_1_floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if { $scan_enable == "NULL" } {
  utl::error FLW 201 "no scan_en net to drive the scan enables"
}

# Replace each flop by its scan twin under the same name. SDFH has only
# QN, like DFFHQN, so D and QN keep their nets. Until the chains are
# stitched, SI takes the flop's own QN so that no input floats.
set swapped 0
foreach inst [scan_candidates] {
  set name [$inst getName]
  regsub {^DFFHQN} [[$inst getMaster] getName] SDFH twin_name
  set twin [$db findMaster $twin_name]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  if { [dict get $nets QN] == "NULL" } {
    utl::error FLW 202 "$name drives nothing"
  }

  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect [dict get $nets QN]
  incr swapped
}

# Count what stays out of the chains
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isSequential] || [$master isBlock] || [regexp {^(SDFH|ICG)} [$master getName]] } {
    continue
  }
  dict incr kept [regsub {x\d.*$} [$master getName] ""]
}
set figures [list scan_swapped $swapped]
dict for {kind count} $kept {
  puts "scan: kept out $count $kind"
  lappend figures "scan_kept_$kind" $count
}
puts "scan: swapped $swapped flops to SDFH"

report_stage 2_2_scan $figures
write_stage 2_2_scan

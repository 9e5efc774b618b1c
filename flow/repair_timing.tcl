# Timing repair after the clock tree

source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/repair_hold.tcl
read_corner_stage 4_1_cts.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set_wire_rc -clock -layer M5

# Find the driver of a net
proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] == "OUTPUT" } {
      return $iterm
    }
  }
  return NULL
}

# Move an instance next to a port
proc move_to_port { inst bterm } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set box [$bterm getBBox]
  set master [$inst getMaster]
  set x [expr { max([$core xMin], min([$core xMax] - [$master getWidth], [$box xMin])) }]
  set y [expr { max([$core yMin], min([$core yMax] - [$master getHeight], [$box yMin])) }]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Count the loads that a net reaches through buffers
proc buffered_loads { net } {
  set count 0
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] != "INPUT" } {
      continue
    }
    set inst [$iterm getInst]
    if { [regexp {^BUF} [[$inst getMaster] getName]] } {
      incr count [buffered_loads [[$inst findITerm Y] getNet]]
    } else {
      incr count
    }
  }
  return $count
}

# Give the reset gating its own branch
# The ready and valid outputs are gated by the asynchronously asserted core
# reset, and the specification leaves vec_valid only 330 ps of the cycle
# inside. A gate that hangs at a far leaf of a synchronous reset tree gets a
# buffer of its own from its synchronizer's output. The port buffers move
# onto their pins.
set rst_n [$block findBTerm rst_n]
foreach iterm [[$rst_n getNet] getITerms] {
  if { [string match BUF* [[[$iterm getInst] getMaster] getName]] } {
    move_to_port [$iterm getInst] $rst_n
  }
}

# Put every data input's port buffer on its pin
# The port budgets leave 330 ps inside on the vector link. The input
# buffer of vec_ready sat some 60 um inside, so the port's own driver
# charged 15 fF of wire (43 ps at the slow corner). On its pin, the
# buffer drives that wire instead.
set moved 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getIoType] != "INPUT" || $name in {clk reg_clk test_clk rst_n reg_rst_n}
       || [$bterm getNet] == "NULL" } {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if { [string match BUF* [[[$iterm getInst] getMaster] getName]] } {
      move_to_port [$iterm getInst] $bterm
      incr moved
    }
  }
}
puts "repair: $moved input buffers moved onto their pins"

set roots {}
foreach port {win_tready seed_tready luma_tvalid vec_valid} {
  set bterm [$block findBTerm $port]
  set output_buffer [[net_driver [$bterm getNet]] getInst]
  move_to_port $output_buffer $bterm
  set gate [[net_driver [[$output_buffer findITerm A] getNet]] getInst]
  foreach iterm [$gate getITerms] {
    if { [$iterm getIoType] != "INPUT" || [$iterm getNet] == "NULL" } {
      continue
    }
    set starts [get_fanin -to [sta::find_pin "[$gate getName]/[[$iterm getMTerm] getName]"] -flat -startpoints_only]
    if { "rst_n" ni [lmap start $starts { get_full_name $start }] } {
      continue
    }
    set driver [net_driver [$iterm getNet]]
    while { [regexp {^BUF} [[[$driver getInst] getMaster] getName]] } {
      set driver [net_driver [[[$driver getInst] findITerm A] getNet]]
    }
    dict lappend roots $driver $iterm
    puts "repair: $port gated by the reset from [[$driver getInst] getName]"
  }
}

if { [llength [concat {*}[dict values $roots]]] != 4 } {
  utl::error FLW 601 "found [llength [concat {*}[dict values $roots]]] reset gates on the ready and valid ports, expected 4"
}
dict for {root pins} $roots {
  set inst [$root getInst]
  if { [buffered_loads [$root getNet]] <= [llength $pins] } {
    continue
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] reset_gate_[$inst getName]]
  set gate_net [odb::dbNet_create $block reset_gate_[$inst getName]]
  [$buffer findITerm A] connect [$root getNet]
  [$buffer findITerm Y] connect $gate_net
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $gate_net
  }
  lassign [$root getAvgXY] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "repair: [llength $pins] reset gates on their own branch from [$inst getName]"
}
global_connect
detailed_placement

# Repair slew, capacitance and wire length
estimate_parasitics -placement
repair_design -verbose

# Repair setup, then hold with margins
# Global route repairs again, so these margins only need to carry the
# design there. Hold equals global route's, derived there, and setup
# takes 20 ps of the 25 that global route asks.
# scan_en is left free in the flow's constraints, so the shift paths
# through each flop's scan input are repaired here as well.
estimate_parasitics -placement
repair_timing -setup -setup_margin 20 -repair_tns 100 -verbose
report_corners
estimate_parasitics -placement
repair_hold

# A hold round can leave a few endpoints, so repair once more after the
# legalization that the first round's buffers need
global_connect
detailed_placement
estimate_parasitics -placement
repair_hold

# Legalize and check
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Count the hold buffers
set hold_count 0
set hold_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] == "CORE_WELLTAP" } {
    continue
  }
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  set cell_area [expr { $cell_area + $area }]
  if { [string match hold* [$inst getName]] } {
    incr hold_count
    set hold_area [expr { $hold_area + $area }]
  }
}
set hold_share [expr { 100.0 * $hold_area / $cell_area }]
puts [format "repair: %d hold buffers, %.1f um2, %.2f%% of cell area" $hold_count $hold_area $hold_share]

report_checks -path_delay max -corner slow -format end -group_path_count 10
report_checks -path_delay min -corner fast -format end -group_path_count 10
report_checks -path_delay max -corner slow -to [get_ports vec_valid] -fields {fanout cap slew} -digits 1
report_stage 4_2_repair [concat [list hold_buffers $hold_count hold_buffer_pct [format %.2f $hold_share]] [report_corners]]
write_stage 4_cts

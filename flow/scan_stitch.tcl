# Scan phases and chains

source [file dirname [info script]]/stage.tcl
read_stage 3_1_global_place.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Locate an instance by its centre
proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# List the scan flops that one clock pin feeds, through gates and buffers
proc pin_sinks { iterm } {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if { [string match SDFH* $master] } {
    return [list $inst]
  }
  set flops {}
  set gate [expr { [string match ICG* $master] && [[$iterm getMTerm] getName] == "CLK" }]
  if { $gate || [regexp {^(BUF|HB|INV)} $master] } {
    foreach output [$inst getITerms] {
      if { [$output getIoType] == "OUTPUT" && [$output getNet] != "NULL" } {
        lappend flops {*}[clock_sinks [$output getNet]]
      }
    }
  }
  return $flops
}

proc clock_sinks { net } {
  set flops {}
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] == "INPUT" } {
      lappend flops {*}[pin_sinks $iterm]
    }
  }
  return $flops
}

# Describe a clock group as {id size x y}
proc group_entry { id flops } {
  set sum_x 0.0
  set sum_y 0.0
  foreach flop $flops {
    lassign [centre $flop] x y
    set sum_x [expr { $sum_x + $x }]
    set sum_y [expr { $sum_y + $y }]
  }
  set size [llength $flops]
  return [list $id $size [expr { $sum_x / max($size, 1) }] [expr { $sum_y / max($size, 1) }]]
}

# Split groups along one axis, so that the first part holds count flops.
# Groups go whole, in order of their centre. One that would overfill the
# first part goes to the second, and the smaller groups after it fill the gap.
proc split_groups { groups axis count } {
  set index [expr { $axis == "x" ? 2 : 3 }]
  set first {}
  set second {}
  set filled 0
  foreach group [lsort -real -index $index $groups] {
    set size [lindex $group 1]
    if { $filled + $size <= $count } {
      lappend first $group
      incr filled $size
    } else {
      lappend second $group
    }
  }

  # Close a shortfall with the nearest group that fits once single flops
  # next to the cut go back the other way
  set shortfall [expr { $count - $filled }]
  set singles [lsearch -all -index 1 $first 1]
  for { set position 0 } { $shortfall > 0 && $position < [llength $second] } { incr position } {
    set group [lindex $second $position]
    set returned [expr { [lindex $group 1] - $shortfall }]
    if { $returned < 0 || $returned > [llength $singles] } {
      continue
    }
    set second [lreplace $second $position $position]
    foreach single [lreverse [lrange $singles end-[expr { $returned - 1 }] end]] {
      lappend second [lindex $first $single]
      set first [lreplace $first $single $single]
    }
    lappend first $group
    set filled $count
    set shortfall 0
  }
  return [list $first $second $filled]
}

# Find the input pin that drives a scan_out port
# The ports are tied low in the RTL behind a buffer. The buffer nearest the
# tie cell becomes the chain's output buffer, or one is added at the port.
proc chain_output { block bterm } {
  set net [$bterm getNet]
  set load NULL
  while { $net != "NULL" } {
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] == "OUTPUT" } {
        set driver $iterm
      }
    }
    if { $driver == "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]] } {
      break
    }
    foreach iterm [[$driver getInst] getITerms] {
      if { [$iterm getIoType] == "INPUT" } {
        set load $iterm
      }
    }
    set net [$load getNet]
  }
  if { $load != "NULL" } {
    return $load
  }

  set port_net [$bterm getNet]
  foreach iterm [$port_net getITerms] {
    if { [string match TIE* [[[$iterm getInst] getMaster] getName]] } {
      odb::dbInst_destroy [$iterm getInst]
    } elseif { [$iterm getIoType] == "OUTPUT" } {
      $iterm disconnect
    }
  }
  set name "scan_out_buffer_[regsub -all {\W} [$bterm getName] {}]"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr { max([$core xMin], min([$core xMax] - [[$buffer getMaster] getWidth], [$box xMin])) }]
  set y [expr { max([$core yMin], min([$core yMax] - [[$buffer getMaster] getHeight], [$box yMin])) }]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm Y] connect $port_net
  return [$buffer findITerm A]
}

# Measure a balance as the spread over the mean
proc spread { counts } {
  set low [tcl::mathfunc::min {*}$counts]
  set high [tcl::mathfunc::max {*}$counts]
  set mean [expr { double([tcl::mathop::+ {*}$counts]) / [llength $counts] }]
  return [list $low $high [expr { 100.0 * ($high - $low) / $mean }]]
}

# Quote a name for JSON
proc json_string { text } {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

# Find the phase gates and the register domain gate
set phase_nets {}
set register_net NULL
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set name [$inst getName]
  if { [regexp {^u_clock_reset\.g_phase\\?\[(\d)\\?\]\.} $name -> phase] } {
    dict set phase_nets $phase [[$inst findITerm GCLK] getNet]
  } elseif { [string match u_clock_reset.u_reg_phase_gate.* $name] } {
    set register_net [[$inst findITerm GCLK] getNet]
  }
}
if { [dict size $phase_nets] != 4 || $register_net == "NULL" } {
  utl::error FLW 402 "expected four phase gates and a register domain gate in u_clock_reset"
}
foreach phase {1 2 3} {
  if { [llength [clock_sinks [dict get $phase_nets $phase]]] > 0 } {
    utl::error FLW 403 "phase $phase already carries scan flops"
  }
}

# Group the core registers by their load on phase 0
# A unit clock gate moves with all of its registers, and an ungated flop
# moves alone. Macros and synchronizers stay on phase 0.
set groups {}
set group_roots {}
set group_flops {}
set stay_count 0
set id 0
foreach iterm [[dict get $phase_nets 0] getITerms] {
  if { [$iterm getIoType] != "INPUT" } {
    continue
  }
  set flops [pin_sinks $iterm]
  if { [llength $flops] == 0 } {
    incr stay_count
    continue
  }
  lappend groups [group_entry $id $flops]
  dict set group_roots $id $iterm
  dict set group_flops $id $flops
  incr id
}

# Add the register domain as one group held on phase 3
set register_flops [clock_sinks $register_net]
set register_count [llength $register_flops]
set register_id $id
lappend groups [group_entry $register_id $register_flops]
dict set group_flops $register_id $register_flops

# Count the groups
set total 0
set gated 0
foreach group $groups {
  incr total [lindex $group 1]
  if { [lindex $group 1] > 1 && [lindex $group 0] != $register_id } {
    incr gated
  }
}
puts "scan: $total scan flops in [llength $groups] clock groups ($gated unit gates, register domain $register_count), $stay_count other loads stay on phase 0"

# Check that no scan flop hangs outside the two trees
set all_scan 0
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    incr all_scan
  }
}
if { $all_scan != $total } {
  utl::error FLW 404 "[expr { $all_scan - $total }] scan flops are clocked from neither phase 0 nor reg_clock"
}

# Split the die into four regions of equal count, west and east first
lassign [split_groups $groups x [expr { $total / 2 }]] west east west_count
lassign [split_groups $west y [expr { $west_count / 2 }]] south_west north_west
lassign [split_groups $east y [expr { ($total - $west_count) / 2 }]] south_east north_east
set regions [list $south_west $north_west $south_east $north_east]

# Give phase 3 to the region that holds the register domain
set region_phase {}
set next_phase 0
foreach region $regions {
  if { [lsearch -index 0 $region $register_id] >= 0 } {
    lappend region_phase 3
  } else {
    lappend region_phase $next_phase
    incr next_phase
  }
}

# Move every group onto its phase gate
set phase_flops {}
set phase_gates {}
foreach region $regions phase $region_phase {
  set net [dict get $phase_nets $phase]
  dict set phase_flops $phase {}
  dict set phase_gates $phase {}
  foreach group $region {
    set group_id [lindex $group 0]
    dict lappend phase_flops $phase {*}[dict get $group_flops $group_id]
    if { $group_id == $register_id } {
      continue
    }
    set root [dict get $group_roots $group_id]
    if { [lindex $group 1] > 1 || ![string match SDFH* [[[$root getInst] getMaster] getName]] } {
      dict lappend phase_gates $phase [[$root getInst] getName]
    }
    if { $phase != 0 } {
      $root disconnect
      $root connect $net
    }
  }
}

# Check the phase trees after the move
foreach phase {0 1 2 3} {
  set counted [llength [clock_sinks [dict get $phase_nets $phase]]]
  if { $phase == 3 } {
    incr counted $register_count
  }
  if { $counted != [llength [dict get $phase_flops $phase]] } {
    utl::error FLW 405 "phase $phase clocks $counted scan flops, expected [llength [dict get $phase_flops $phase]]"
  }
}

# Find the scan ports
set scan_in {}
set scan_out {}
for { set chain 0 } { $chain < 16 } { incr chain } {
  foreach kind {scan_in scan_out} {
    set bterm [$block findBTerm "$kind\[$chain\]"]
    if { $bterm == "NULL" } {
      utl::error FLW 406 "no port $kind\[$chain\]"
    }
    dict set $kind $chain $bterm
  }
}

# Cut each phase into four chains
# A phase is cut into four strips by x, one for each chain. A strip is
# walked in an even number of columns, north and south in turn, so that the
# chain starts and ends on the south side near the scan ports.
set column_pitch [expr { 5.0 * $dbu }]
set chains {}
foreach phase {0 1 2 3} {
  set placed {}
  foreach flop [dict get $phase_flops $phase] {
    lappend placed [list $flop {*}[centre $flop]]
  }
  set placed [lsort -integer -index 1 $placed]

  # Match the strips to the chains by their ports from west to east
  set members [list $phase [expr { $phase + 4 }] [expr { $phase + 8 }] [expr { $phase + 12 }]]
  set by_port {}
  foreach chain $members {
    set box [[dict get $scan_in $chain] getBBox]
    lappend by_port [list $chain [expr { [$box xMin] + [$box xMax] }]]
  }
  set by_port [lsort -integer -index 1 $by_port]

  set count [llength $placed]
  set start 0
  foreach strip {0 1 2 3} {
    set end [expr { ($count * ($strip + 1)) / 4 }]
    set strip_flops [lrange $placed $start [expr { $end - 1 }]]
    set start $end

    set low [lindex $strip_flops 0 1]
    set width [expr { max([lindex $strip_flops end 1] - $low, 1) }]
    set columns [expr { 2 * max(1, round($width / (2 * $column_pitch))) }]
    set keyed {}
    foreach entry $strip_flops {
      lassign $entry flop x y
      set column [expr { min($columns - 1, int(double($x - $low) * $columns / $width)) }]
      set key [expr { $column % 2 ? -$y : $y }]
      lappend keyed [list $flop $column $key]
    }
    set keyed [lsort -integer -index 2 $keyed]
    set keyed [lsort -integer -index 1 $keyed]

    set order {}
    foreach entry $keyed {
      lappend order [lindex $entry 0]
    }

    # Keep a synchronizer's first stage off the chain's end
    if { [string match *stage1* [[lindex $order end] getName]] && [llength $order] > 1 } {
      set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
    }
    dict set chains [lindex $by_port $strip 0] $order
  }
}

# Connect the chains
# No lockup latch is added, because every chain holds the flops of one
# phase clock only and never crosses to another.
set loose_nets {}
set wire_total 0
dict for {chain order} $chains {
  set bterm [dict get $scan_in $chain]
  set previous [$bterm getNet]
  if { $previous == "NULL" } {
    set previous [odb::dbNet_create $block [$bterm getName]]
    $bterm connect $previous
  }
  set last_x {}
  foreach flop $order {
    set si [$flop findITerm SI]
    if { [$si getNet] != "NULL" } {
      lappend loose_nets [$si getNet]
      $si disconnect
    }
    $si connect $previous
    set previous [[$flop findITerm QN] getNet]

    lassign [centre $flop] x y
    if { $last_x != {} } {
      set wire_total [expr { $wire_total + abs($x - $last_x) + abs($y - $last_y) }]
    }
    set last_x $x
    set last_y $y
  }
  set output [chain_output $block [dict get $scan_out $chain]]
  if { [$output getNet] != "NULL" } {
    lappend loose_nets [$output getNet]
    $output disconnect
  }
  $output connect $previous
}

# Remove the tie cells that fed the chain ends
set removed 0
foreach net [lsort -unique $loose_nets] {
  set loads 0
  set driver NULL
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] == "OUTPUT" } {
      set driver $iterm
    } else {
      incr loads
    }
  }
  if { $loads > 0 || [llength [$net getBTerms]] > 0 } {
    continue
  }
  if { $driver == "NULL" } {
    odb::dbNet_destroy $net
  } elseif { [string match TIE* [[[$driver getInst] getMaster] getName]] } {
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
    incr removed
  }
}
puts "scan: removed $removed tie cells from the chain ends"

# Report the phases and chains
set phase_counts {}
foreach phase {0 1 2 3} {
  set count [llength [dict get $phase_flops $phase]]
  lappend phase_counts $count
  puts [format "scan: phase %d  %5d flops  %3d gates  net %s" $phase $count \
    [llength [dict get $phase_gates $phase]] [[dict get $phase_nets $phase] getName]]
}
set chain_lengths {}
for { set chain 0 } { $chain < 16 } { incr chain } {
  set length [llength [dict get $chains $chain]]
  lappend chain_lengths $length
  puts [format "scan: chain %2d  phase %d  %4d flops  inversion %d" $chain [expr { $chain % 4 }] $length [expr { $length % 2 }]]
}
lassign [spread $phase_counts] phase_low phase_high phase_spread
lassign [spread $chain_lengths] chain_low chain_high chain_spread
puts [format "scan: phases %d to %d flops, spread %.2f%%" $phase_low $phase_high $phase_spread]
puts [format "scan: chains %d to %d flops, spread %.2f%%" $chain_low $chain_high $chain_spread]
puts [format "scan: %.0f um from flop to flop" [expr { double($wire_total) / $dbu }]]
if { $phase_spread > 5.0 || $chain_spread > 5.0 } {
  utl::error FLW 407 "scan balance is outside 5%"
}

# Write the chain and phase definitions
set json [open $::env(RESULTS_DIR)/3_1_scan_chains.json w]
puts $json "\{"
puts $json "  \"design\": [json_string [$block getName]],"
puts $json "  \"phases\": \["
foreach phase {0 1 2 3} {
  set gates {}
  foreach gate [dict get $phase_gates $phase] {
    lappend gates [json_string $gate]
  }
  puts $json "    \{\"phase\": $phase, \"clock_net\": [json_string [[dict get $phase_nets $phase] getName]],"
  puts $json "     \"flops\": [llength [dict get $phase_flops $phase]], \"register_domain\": [expr { $phase == 3 ? $register_count : 0 }],"
  puts $json "     \"unit_gates\": \[[join $gates {, }]\]\}[expr { $phase < 3 ? "," : "" }]"
}
puts $json "  \],"
puts $json "  \"chains\": \["
for { set chain 0 } { $chain < 16 } { incr chain } {
  set order [dict get $chains $chain]
  set names {}
  foreach flop $order {
    lappend names [json_string [$flop getName]]
  }
  puts $json "    \{\"chain\": $chain, \"phase\": [expr { $chain % 4 }],"
  puts $json "     \"scan_in\": [json_string scan_in\[$chain\]], \"scan_out\": [json_string scan_out\[$chain\]],"
  puts $json "     \"length\": [llength $order], \"inversion\": [expr { [llength $order] % 2 }],"
  puts $json "     \"flops\": \[[join $names {, }]\]\}[expr { $chain < 15 ? "," : "" }]"
}
puts $json "  \]"
puts $json "\}"
close $json
puts "scan: wrote 3_1_scan_chains.json"

set report [open $::env(REPORTS_DIR)/3_1_scan_stitch.rpt w]
foreach phase {0 1 2 3} count $phase_counts {
  puts $report "phase $phase flops $count"
}
for { set chain 0 } { $chain < 16 } { incr chain } {
  puts $report "chain $chain phase [expr { $chain % 4 }] length [lindex $chain_lengths $chain]"
}
puts $report [format "phase_spread_pct %.2f" $phase_spread]
puts $report [format "chain_spread_pct %.2f" $chain_spread]
close $report

# Connect the supplies of new cells and write the stage
global_connect
estimate_parasitics -placement
report_stage 3_1_scan_stitch
write_stage 3_1_scan_stitch
write_verilog $::env(RESULTS_DIR)/3_1_scan_stitch.v
puts "stage: wrote 3_1_scan_stitch.v"

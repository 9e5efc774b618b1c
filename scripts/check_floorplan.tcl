# Floorplan and scan targets

set failures 0
set open_items 0

# Print one figure with its verdict
proc verdict { name result detail } {
  global failures open_items
  switch $result {
    1 { set word pass }
    0 { set word FAIL; incr failures }
    default { set word open; incr open_items }
  }
  puts [format "check_floorplan: %-26s %-4s  %s" $name $word $detail]
}

# Find what drives a net, looking back through buffers
proc source_of { net } {
  while { $net != "NULL" } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return $bterm
      }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]] } {
      return $driver
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return "NULL"
}

# Convert database units to microns
proc microns { value } {
  return [expr { double($value) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

puts "check_floorplan: reading $::env(CHECK_ODB)"
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# Sort instances into macros, taps and cells
set macros {}
set cell_area 0.0
set fixed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] }]
  if { [$master isBlock] } {
    lappend macros $inst
    set fixed_area [expr { $fixed_area + $area }]
  } elseif { [$master getType] == "CORE_WELLTAP" } {
    set fixed_area [expr { $fixed_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}

# Utilization and shape
# Before the clock tree the cells have not grown to their finished area, so
# the placed cells are scaled by the growth that the floorplan allows for.
set core_area [expr { double([$core dx]) * [$core dy] }]
set utilization [expr { 100.0 * ($cell_area + $fixed_area) / $core_area }]
set growth $::env(CELL_AREA_GROWTH)
foreach inst [$block getInsts] {
  if { [string match clkbuf* [$inst getName]] } {
    set growth 1.0
    break
  }
}
set finished [expr { 100.0 * ($cell_area * $growth + $fixed_area) / $core_area }]
set target $::env(CORE_UTILIZATION)
set tolerance $::env(UTILIZATION_TOLERANCE)
verdict utilization [expr { abs($finished - $target) <= $tolerance }] \
  [format "%.2f%% of the core when finished (%.2f%% now, growth %.2f), target %s%% within %s points" \
    $finished $utilization $growth $target $tolerance]
set aspect [expr { double([$core dy]) / [$core dx] }]
verdict aspect_ratio [expr { abs($aspect / $::env(CORE_ASPECT_RATIO) - 1) < 0.01 }] \
  [format "core %.3f x %.3f um, %.3f:1" [microns [$core dx]] [microns [$core dy]] [expr { 1 / $aspect }]]

# Macro orientations
set turned {}
foreach inst $macros {
  if { [$inst getOrient] ni {R0 MY} } {
    lappend turned "[$inst getName] [$inst getOrient]"
  }
}
verdict macro_orientation [expr { [llength $turned] == 0 }] "[llength $turned] of [llength $macros] macros not R0 or MY"
foreach line $turned {
  puts "  $line"
}

# Window row: pairs facing across the channel, fields west and east
set window {}
foreach inst $macros {
  if { [regexp {g_window\\\[(\d+)\\\]} [$inst getName] -> index] } {
    dict set window $index $inst
  }
}
set channel [expr { round($::env(WINDOW_CHANNEL) * $dbu) }]
set site [[lindex [$block getRows] 0] getSite]
set row_problems {}
if { [dict size $window] != 8 } {
  lappend row_problems "[dict size $window] window macros, not 8"
} else {
  set previous_east [tcl::mathfunc::max {*}[lmap index {0 1 2 3} { [[dict get $window $index] getBBox] xMax }]]
  set next_west [tcl::mathfunc::min {*}[lmap index {4 5 6 7} { [[dict get $window $index] getBBox] xMin }]]
  if { $previous_east > $next_west } {
    lappend row_problems "the previous and next fields overlap in x"
  }
  for { set pair 0 } { $pair < 4 } { incr pair } {
    set bank0 [dict get $window [expr { 2 * $pair }]]
    set bank1 [dict get $window [expr { 2 * $pair + 1 }]]
    if { [$bank0 getOrient] != "MY" || [$bank1 getOrient] != "R0" } {
      lappend row_problems "pair $pair does not face its channel"
    }
    set gap [expr { [[$bank1 getBBox] xMin] - [[$bank0 getBBox] xMax] }]
    if { $gap < $channel || $gap >= $channel + [$site getWidth] } {
      lappend row_problems [format "pair %d channel %.3f um" $pair [microns $gap]]
    }
    foreach inst [list $bank0 $bank1] {
      if { [$core yMax] - [[$inst getBBox] yMax] >= [$site getHeight] } {
        lappend row_problems "[$inst getName] not on the north edge"
      }
    }
    if { $pair > 0 } {
      set previous [dict get $window [expr { 2 * $pair - 1 }]]
      if { [[$bank0 getBBox] xMin] < [[$previous getBBox] xMax] } {
        lappend row_problems "pair $pair out of order"
      }
    }
  }
}
verdict window_row [expr { [llength $row_problems] == 0 }] \
  [format "8 macros in 4 pairs on the north edge, %.1f um channels" [microns $channel]]
foreach line $row_problems {
  puts "  $line"
}

# Macro spacing: flush or at least the tap clearance from edges and others
set clearance [expr { round($::env(MACRO_ROW_CLEARANCE) * $dbu) }]
set spacing_problems {}
foreach inst $macros {
  set box [$inst getBBox]
  foreach { edge gap } [list west [expr { [$box xMin] - [$core xMin] }] east [expr { [$core xMax] - [$box xMax] }] \
                             south [expr { [$box yMin] - [$core yMin] }] north [expr { [$core yMax] - [$box yMax] }]] {
    set flush [expr { $edge in {west east} ? [$site getWidth] : [$site getHeight] }]
    if { $gap >= $flush && $gap < $clearance } {
      lappend spacing_problems [format "%s %.3f um from the %s edge" [$inst getName] [microns $gap] $edge]
    }
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if { $other == $inst || [$other_box yMin] >= [$box yMax] || [$box yMin] >= [$other_box yMax] } {
      continue
    }
    if { [$other_box xMin] < [$box xMax] && [$box xMin] < [$other_box xMax] } {
      lappend spacing_problems "[$inst getName] overlaps [$other getName]"
      continue
    }
    set gap [expr { [$other_box xMin] - [$box xMax] }]
    if { $gap >= [$site getWidth] && $gap < $clearance } {
      lappend spacing_problems [format "%s %.3f um from %s" [$inst getName] [microns $gap] [$other getName]]
    }
  }
}
verdict macro_spacing [expr { [llength $spacing_problems] == 0 }] \
  [format "flush or at least %.1f um from core edges and macros" [microns $clearance]]
foreach line $spacing_problems {
  puts "  $line"
}

# Keep-outs: a blockage in front of every macro's pin edge
set halo [expr { round($::env(MACRO_HALO) * $dbu) }]
set bare {}
foreach inst $macros {
  set box [$inst getBBox]
  if { [$inst getOrient] == "MY" } {
    set x1 [$box xMax]
    set x2 [expr { $x1 + $halo }]
  } else {
    set x2 [$box xMin]
    set x1 [expr { $x2 - $halo }]
  }
  set covered 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if { [$area xMin] <= $x1 && [$area xMax] >= $x2 && [$area yMin] <= [$box yMin] && [$area yMax] >= [$box yMax] } {
      set covered 1
    }
  }
  if { !$covered } {
    lappend bare [$inst getName]
  }
}
verdict macro_keepouts [expr { [llength $bare] == 0 }] \
  [format "%d of %d pin edges without a %.1f um keep-out" [llength $bare] [llength $macros] [microns $halo]]
foreach line $bare {
  puts "  $line"
}

# Pin sides and layers
set sides {
  {^(clk|rst_n|win_.*|seed_.*)$} west
  {^(luma_.*|vec_.*)$} east
  {^(reg_.*|test_.*|scan_.*)$} south
}
set top_layer [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set misplaced {}
set pins 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  incr pins
  set name [$bterm getName]
  set wanted ""
  foreach { pattern side } $sides {
    if { [regexp $pattern $name] } {
      set wanted $side
    }
  }
  set bpins [$bterm getBPins]
  if { [llength $bpins] == 0 } {
    lappend misplaced "$name has no pin"
    continue
  }
  foreach bpin $bpins {
    foreach box [$bpin getBoxes] {
      if { [[$box getTechLayer] getRoutingLevel] > $top_layer } {
        lappend misplaced "$name on [[$box getTechLayer] getName]"
      }
      if { [$box xMin] <= [$die xMin] } {
        set side west
      } elseif { [$box xMax] >= [$die xMax] } {
        set side east
      } elseif { [$box yMin] <= [$die yMin] } {
        set side south
      } else {
        set side north
      }
      if { $side != $wanted } {
        lappend misplaced "$name on the $side edge, wanted [expr { $wanted == {} ? {none} : $wanted }]"
      }
    }
  }
}
verdict pin_sides [expr { [llength $misplaced] == 0 }] "[llength $misplaced] of $pins signal pins misplaced"
foreach line [lrange $misplaced 0 19] {
  puts "  $line"
}

# Routing layers of the flow and of any signal wire
set layer_problems {}
if { $::env(MIN_ROUTING_LAYER) ni {M1 M2} || $::env(MAX_ROUTING_LAYER) != "M7" } {
  lappend layer_problems "signal layers set to $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)"
}
set routed 0
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} || [$net getWire] == "NULL" } {
    continue
  }
  incr routed
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  while { [set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE } {
    if { $opcode == $odb::dbWireDecoder_TECH_VIA } {
      set layer [[$decoder getTechVia] getTopLayer]
    } elseif { $opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT] } {
      set layer [$decoder getLayer]
    } else {
      continue
    }
    if { [$layer getRoutingLevel] > $top_layer } {
      lappend layer_problems "[$net getName] on [$layer getName]"
      break
    }
  }
}
verdict routing_layers [expr { [llength $layer_problems] == 0 }] \
  "signals on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), $routed nets routed"
foreach line [lrange $layer_problems 0 9] {
  puts "  $line"
}

# Scan flops: every core flop swapped, enables on scan_en, no open SI
set swapped 0
set unswapped {}
set kept 0
set bad_enables 0
set open_inputs 0
set self_looped 0
set enable_sources {}
set scan_enable [$block findBTerm scan_en]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if { [string match SDFH* $master] } {
    incr swapped
    set enable [[$inst findITerm SE] getNet]
    if { ![dict exists $enable_sources $enable] } {
      dict set enable_sources $enable [source_of $enable]
    }
    if { [dict get $enable_sources $enable] != $scan_enable } {
      incr bad_enables
    }
    set scan_in [source_of [[$inst findITerm SI] getNet]]
    if { $scan_in == "NULL" } {
      incr open_inputs
    } elseif { $scan_in == [$inst findITerm QN] } {
      incr self_looped
    }
  } elseif { [regexp {^DFF} $master] } {
    if { [string match u_clock_reset.* $name] || [string match DFFASRHQN* $master] } {
      incr kept
    } else {
      lappend unswapped $name
    }
  }
}
verdict scan_flops [expr { [llength $unswapped] == 0 && $bad_enables == 0 && $open_inputs == 0 }] \
  "$swapped swapped, $kept kept out, [llength $unswapped] missed, $bad_enables enables not from scan_en, $open_inputs SI undriven"
foreach line [lrange $unswapped 0 9] {
  puts "  $line"
}

# Chains: 16, balanced within 5%, once stitched
if { $self_looped == $swapped } {
  verdict scan_chains open "not stitched, every SI on its own flop's QN"
} else {
  # Link each flop to the flop or port that feeds its SI
  set next_flop {}
  foreach inst [$block getInsts] {
    if { [string match SDFH* [[$inst getMaster] getName]] } {
      dict set next_flop [source_of [[$inst findITerm SI] getNet]] $inst
    }
  }
  set lengths {}
  set open_ends 0
  for { set chain 0 } { $chain < 16 } { incr chain } {
    set length 0
    set link [$block findBTerm "scan_in\[$chain\]"]
    while { [dict exists $next_flop $link] && $length <= $swapped } {
      set flop [dict get $next_flop $link]
      incr length
      set link [$flop findITerm QN]
    }
    lappend lengths $length
    if { [source_of [[$block findBTerm "scan_out\[$chain\]"] getNet]] != $link } {
      incr open_ends
    }
  }
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  set total [tcl::mathop::+ {*}$lengths]
  set balanced [expr { $shortest > 0 && double($longest - $shortest) / $longest <= 0.05 }]
  verdict scan_chains [expr { $balanced && $total == $swapped && $open_ends == 0 }] \
    "16 chains of $shortest to $longest flops, $total of $swapped flops stitched, $open_ends not ending on scan_out"
}

puts "check_floorplan: $failures failed, $open_items open"
if { $failures > 0 } {
  exit 1
}

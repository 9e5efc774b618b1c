# Floorplan and macro placement

source [file dirname [info script]]/stage.tcl
read_stage 1_synth.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $::env(PLACE_SITE)]
  if { $found != "NULL" } {
    set site $found
  }
}
set site_width [$site getWidth]
set row_height [$site getHeight]

# Spread tie cells before anything is placed
set tielo [lindex $::env(TIELO_CELL_AND_PORT) 0]
set tiehi [lindex $::env(TIEHI_CELL_AND_PORT) 0]
repair_tie_fanout [get_name [get_property [get_lib_cells $tielo] library]]/$tielo/[lindex $::env(TIELO_CELL_AND_PORT) 1]
repair_tie_fanout [get_name [get_property [get_lib_cells $tiehi] library]]/$tiehi/[lindex $::env(TIEHI_CELL_AND_PORT) 1]

# Measure cell and macro area, counting the scan twins that replace flops
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}
set scan_area 0
foreach inst [scan_candidates] {
  set master [$inst getMaster]
  regsub {^DFFHQN} [$master getName] SDFH twin_name
  set twin [[ord::get_db] findMaster $twin_name]
  set scan_area [expr { $scan_area + double([$twin getWidth] - [$master getWidth]) * [$master getHeight] }]
}
set cell_area [expr { ($cell_area + $scan_area) / $dbu / $dbu }]
set macro_area [expr { $macro_area / $dbu / $dbu }]
puts [format "floorplan: cells %.1f um2 after scan swap (scan adds %.1f), macros %.1f um2" \
  $cell_area [expr { $scan_area / $dbu / $dbu }] $macro_area]

# Size a landscape core at the target utilization of the finished block
# The clock tree, timing repair, hold buffers and taps add to the cells
# after this point, so the core is sized for the grown area.
set final_cell_area [expr { $cell_area * $::env(CELL_AREA_GROWTH) }]
puts [format "floorplan: sizing for %.1f um2 of cells when finished, at %s%%" $final_cell_area $::env(SIZING_UTILIZATION)]
set core_area [expr { ($final_cell_area + $macro_area) / ($::env(SIZING_UTILIZATION) / 100.0) }]
set core_width [expr { sqrt($core_area / $::env(CORE_ASPECT_RATIO)) }]
set core_height [expr { $core_width * $::env(CORE_ASPECT_RATIO) }]
set core_width [expr { round($core_width * $dbu / $site_width) * $site_width }]
set core_height [expr { round($core_height * $dbu / $row_height) * $row_height }]
set margin [expr { 8 * $row_height }]
set die_width [expr { $core_width + 2 * $margin }]
set die_height [expr { $core_height + 2 * $margin }]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um" \
  [expr { double($core_width) / $dbu }] [expr { double($core_height) / $dbu }] \
  [expr { double($die_width) / $dbu }] [expr { double($die_height) / $dbu }]]

initialize_floorplan \
  -die_area [list 0 0 [expr { double($die_width) / $dbu }] [expr { double($die_height) / $dbu }]] \
  -core_area [list [expr { double($margin) / $dbu }] [expr { double($margin) / $dbu }] \
    [expr { double($margin + $core_width) / $dbu }] [expr { double($margin + $core_height) / $dbu }]] \
  -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

# Sort the macros by their use
set window {}
set stripe {}
set vector {}
set seed {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set name [$inst getName]
  if { [regexp {g_window\\\[(\d+)\\\]} $name -> index] } {
    dict set window $index $inst
  } elseif { [regexp {g_stripe\\\[(\d+)\\\]} $name -> index] } {
    dict set stripe $index $inst
  } elseif { [regexp {g_vector\\\[(\d+)\\\]} $name -> index] } {
    dict set vector $index $inst
  } elseif { [string match u_seed_sram.* $name] } {
    set seed $inst
  } else {
    utl::error FLW 101 "macro $name has no place in the floorplan"
  }
}
if { [dict size $window] != 8 || [dict size $stripe] != 2 || [dict size $vector] != 2 || $seed == "" } {
  utl::error FLW 102 "expected 8 window, 2 stripe, 2 vector and 1 seed macro"
}

set core [$block getCoreArea]
set channel [expr { round($::env(WINDOW_CHANNEL) * $dbu) }]

# Snap a macro origin onto the site grid, away from the core origin
proc snap { value pitch origin } {
  return [expr { $origin + int(ceil(double($value - $origin) / $pitch)) * $pitch }]
}

# Place one macro with its lower left corner at x y
proc place { inst x y orient } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  place_macro -macro_name [$inst getName] -orientation $orient \
    -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
  puts [format "floorplan: %-48s %-4s at %8.3f %8.3f" [$inst getName] $orient \
    [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
}

# Place the window row along the north edge. Each field buffer is a pair
# whose banks face each other across the channel, so bank 0 is mirrored.
set x [$core xMin]
for { set pair 0 } { $pair < 4 } { incr pair } {
  set bank0 [dict get $window [expr { 2 * $pair }]]
  set bank1 [dict get $window [expr { 2 * $pair + 1 }]]
  set width [[$bank0 getMaster] getWidth]
  set y [expr { [$core yMax] - [[$bank0 getMaster] getHeight] }]
  set y [expr { [$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height }]
  place $bank0 $x $y MY
  set x [snap [expr { $x + $width + $channel }] $site_width [$core xMin]]
  place $bank1 $x $y R0
  set x [snap [expr { $x + $width }] $site_width [$core xMin]]
}
set window_right $x
set window_bottom $y

# Stack the stripe buffers in the north east corner, pins toward the logic
set width [[[dict get $stripe 0] getMaster] getWidth]
set height [[[dict get $stripe 0] getMaster] getHeight]
set x [expr { [$core xMax] - $width }]
set x [expr { [$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width }]
# Keep a gap of a few rows between the two. Abutted, the pins beside their
# shared edge were reached through one spot, and detailed routing left a
# spacing violation there. Tapping leaves no row in the gap.
set gap [expr { $::env(STRIPE_GAP_ROWS) * $row_height }]
set y [expr { [$core yMax] - 2 * $height - $gap }]
set y [expr { [$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height }]
place [dict get $stripe 1] $x $y R0
place [dict get $stripe 0] $x [expr { $y + $height + $gap }] R0
if { $x - $window_right < $channel } {
  utl::error FLW 103 "the core is too narrow for the window and stripe macros"
}

# Place the seed ring and the vector rows above the south edge, under the
# seeder. The seed ring faces the vector pair, which faces itself.
set clearance [expr { round($::env(MACRO_ROW_CLEARANCE) * $dbu) }]
set seed_width [[$seed getMaster] getWidth]
set vector_width [[[dict get $vector 0] getMaster] getWidth]
set group_width [expr { $seed_width + 2 * $vector_width + 2 * $channel }]
set x [snap [expr { ([$core xMin] + [$core xMax] - $group_width) / 2 }] $site_width [$core xMin]]
set y [snap [expr { [$core yMin] + $clearance }] $row_height [$core yMin]]
place $seed $x $y MY
set x [snap [expr { $x + $seed_width + $channel }] $site_width [$core xMin]]
place [dict get $vector 0] $x $y MY
set x [snap [expr { $x + $vector_width + $channel }] $site_width [$core xMin]]
place [dict get $vector 1] $x $y R0
set south_top [expr { $y + [[[dict get $vector 0] getMaster] getHeight] }]
if { $south_top + $channel > $window_bottom } {
  utl::error FLW 104 "the core is too low for the window row above the south macros"
}

foreach inst [concat [dict values $window] [dict values $stripe] [dict values $vector] $seed] {
  $inst setPlacementStatus FIRM
}

# Thin out the channels and the pin edges. Each macro's pins are on its
# west edge (east when mirrored). Where another macro faces that edge
# across a channel, the whole channel is one partial blockage, else a band
# of the halo width is kept for the hold buffers of its inputs.
set halo [expr { round($::env(MACRO_HALO) * $dbu) }]
set macros [concat [dict values $window] [dict values $stripe] [dict values $vector] $seed]
set blockages {}
foreach inst $macros {
  set box [$inst getBBox]
  if { [$inst getOrient] == "MY" } {
    set x1 [$box xMax]
    set x2 [expr { $x1 + $halo }]
    foreach other $macros {
      set other_box [$other getBBox]
      if { $other != $inst && [$other_box xMin] >= $x1 && [$other_box xMin] < $x1 + $channel + $halo
           && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin] } {
        set x2 [$other_box xMin]
      }
    }
  } else {
    set x2 [$box xMin]
    set x1 [expr { $x2 - $halo }]
    foreach other $macros {
      set other_box [$other getBBox]
      if { $other != $inst && [$other_box xMax] <= $x2 && [$other_box xMax] > $x2 - $channel - $halo
           && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin] } {
        set x1 [$other_box xMax]
      }
    }
  }
  set region [list $x1 [$box yMin] $x2 [$box yMax]]
  if { $region in $blockages } {
    continue
  }
  lappend blockages $region
  if { $x2 - $x1 > $halo } {
    set density $::env(CHANNEL_DENSITY)
  } else {
    set density $::env(HALO_DENSITY)
  }
  set microns [lmap value $region { expr { double($value) / $dbu } }]
  create_blockage -region $microns -max_density $density
  puts [format "floorplan: blockage %8.3f %8.3f %8.3f %8.3f at %s%%" {*}$microns $density]
}

report_stage 2_1_floorplan
write_stage 2_1_floorplan

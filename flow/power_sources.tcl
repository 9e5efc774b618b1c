# Bump feed points for the power sources

read_db $::env(RESULTS_DIR)/2_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

set pitch [expr { round($::env(BUMP_PITCH) * $dbu) }]
set reach [expr { round($::env(BUMP_SIZE) * $dbu / 2) }]

# Collect the M9 straps of each rail, west to east
set straps {}
foreach net {VDD VSS} {
  set found {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [[$box getTechLayer] getName] == "M9" } {
        lappend found [list [$box xMin] $box]
      }
    }
  }
  dict set straps $net [lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }]
}

# Lay one bump array of the pitch over the die, centred, with VDD and VSS
# on alternate sites (VDD at the corners). Each bump feeds every strap of
# its rail under its pad, level with the pad's centre.
set columns [expr { int(([$die dx] - 2 * $reach) / $pitch) + 1 }]
set rows [expr { int(([$die dy] - 2 * $reach) / $pitch) + 1 }]
set x0 [expr { [$die xMin] + ([$die dx] - ($columns - 1) * $pitch) / 2 }]
set y0 [expr { [$die yMin] + ([$die dy] - ($rows - 1) * $pitch) / 2 }]
set lines {}
lappend lines "\[power\]"
foreach net {VDD VSS} parity {0 1} {
  set points {}
  set bumps 0
  for { set row 0 } { $row < $rows } { incr row } {
    for { set column 0 } { $column < $columns } { incr column } {
      if { ($row + $column) % 2 != $parity } {
        continue
      }
      incr bumps
      set x [expr { $x0 + $column * $pitch }]
      set y [expr { $y0 + $row * $pitch }]
      foreach box [dict get $straps $net] {
        if { [$box xMax] < $x - $reach || [$box xMin] > $x + $reach || [$box yMin] > $y || [$box yMax] < $y } {
          continue
        }
        set center [expr { ([$box xMin] + [$box xMax]) / 2 }]
        lappend points [format {["M9", %.3f, %.3f]} [expr { double($center) / $dbu }] [expr { double($y) / $dbu }]]
      }
    }
  }
  puts "power_sources: $net has $bumps bumps of a $columns x $rows array, [llength $points] feed points"
  lappend lines "sources.$net = \[\n  [join $points ",\n  "],\n\]"
}

set file [open $::env(REPORTS_DIR)/power_sources.toml w]
puts $file [join $lines "\n"]
close $file
puts "power_sources: wrote $::env(REPORTS_DIR)/power_sources.toml"

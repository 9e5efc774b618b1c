# Bump feed points for the power sources

read_db $::env(RESULTS_DIR)/2_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

set pitch [expr { round($::env(BUMP_PITCH) * $dbu) }]
set offset [expr { round($::env(BUMP_OFFSET) * $dbu) }]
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

# Feed each strap under a bump's footprint at the bump's centre row. VDD
# bumps start one offset in from the die corner, and VSS bumps sit one
# offset further in both directions.
set lines {}
lappend lines "\[power\]"
foreach net {VDD VSS} start [list $offset [expr { 2 * $offset }]] {
  set points {}
  for { set y $start } { $y < [$die yMax] } { incr y $pitch } {
    for { set x $start } { $x < [$die xMax] } { incr x $pitch } {
      foreach box [dict get $straps $net] {
        if { [$box xMax] < $x - $reach || [$box xMin] > $x + $reach || [$box yMin] > $y || [$box yMax] < $y } {
          continue
        }
        set center [expr { ([$box xMin] + [$box xMax]) / 2 }]
        lappend points [format {["M9", %.3f, %.3f]} [expr { double($center) / $dbu }] [expr { double($y) / $dbu }]]
      }
    }
  }
  puts "power_sources: $net has [llength $points] feed points"
  lappend lines "sources.$net = \[\n  [join $points ",\n  "],\n\]"
}

set file [open $::env(REPORTS_DIR)/power_sources.toml w]
puts $file [join $lines "\n"]
close $file
puts "power_sources: wrote $::env(REPORTS_DIR)/power_sources.toml"

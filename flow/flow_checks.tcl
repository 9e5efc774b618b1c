# Flow checks on the placed and stitched design

set failures 0

# Report one check and count it if it failed
proc verdict { name passed detail } {
  global failures
  if { $passed } {
    puts [format "check: %-28s pass  %s" $name $detail]
  } else {
    puts [format "check: %-28s FAIL  %s" $name $detail]
    incr failures
  }
}

source $::env(PLATFORM_TCL)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_1_scan_stitch.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# Read the constraints and keep what they warn about
utl::teeStringBegin
read_sdc $::env(SDC_FILE)
set log [utl::teeStringEnd]
set unmatched [regexp -all -inline -line {^.*(?:not found|no valid objects).*$} $log]
verdict constraints_match [expr { [llength $unmatched] == 0 }] "[llength $unmatched] constraints match nothing"
foreach line $unmatched {
  puts "  $line"
}

# Look for endpoints that no constraint reaches
# A warning whose count can't be read fails the check.
source [file dirname [info script]]/unconstrained_endpoints.tcl
estimate_parasitics -placement
lassign [unconstrained_endpoints] unconstrained unread
verdict constrained_endpoints [expr { $unconstrained == 0 && [llength $unread] == 0 }] \
  "$unconstrained unconstrained endpoints, [llength $unread] warnings unread"
foreach line $unread {
  puts "  $line"
}
if { $unconstrained > 0 } {
  check_setup -unconstrained_endpoints -verbose
}

# Hold every macro to a legal, fixed place inside the core
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
set illegal {}
foreach inst $macros {
  set box [$inst getBBox]
  set problems {}
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    lappend problems "not fixed"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend problems "outside the core"
  }
  if { [$box xMin] % $grid || [$box yMin] % $grid } {
    lappend problems "off the manufacturing grid"
  }
  if { [$inst getOrient] ni {R0 MY} } {
    lappend problems "turned [$inst getOrient]"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if { $other != $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
         && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      lappend problems "overlaps [$other getName]"
    }
  }
  if { [llength $problems] > 0 } {
    lappend illegal "[$inst getName]: [join $problems {, }]"
  }
}
verdict legal_macros [expr { [llength $illegal] == 0 }] "[llength $illegal] of [llength $macros] macros illegal"
foreach line $illegal {
  puts "  $line"
}

# Find supply pins that are on no net or on a net of the wrong kind
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type ni {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != $type } {
      incr open_supplies
      if { $open_supplies <= 10 } {
        puts "  [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
verdict connected_supply_pins [expr { $open_supplies == 0 }] "$open_supplies supply pins unconnected"

# Legalize a copy in memory, since global placement leaves cells off the
# rails, and check that every rail and pin reaches the grid
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach blockage [$block getBlockages] {
  $blockage setSoft
}
detailed_placement
foreach net {VDD VSS} {
  set passed [expr { ![catch { check_power_grid -net $net } message] }]
  verdict "grid_$net" $passed [expr { $passed ? "every shape and pin reaches the grid" : $message }]
}

if { $failures > 0 } {
  utl::error FLW 401 "$failures flow checks failed"
}
puts "check: all flow checks passed"

# LEF abstract and netlists of the final block

set out $::env(HANDOFF_OUT)
read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
puts "handoff: read [$block getName], [llength [$block getInsts]] instances"

# Write the netlist with and without the physical cells
# Taps, fill and decap have no signal pin, so they are found by their masters.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [$master isBlock] } {
      continue
    }
    set signals 0
    foreach term [$master getMTerms] {
      if { [$term getSigType] ni {POWER GROUND} } {
        incr signals
      }
    }
    if { !$signals } {
      lappend physical [$master getName]
    }
  }
}
set removed 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] in $physical } {
    incr removed
  }
}
write_verilog $out/dieppe.v
write_verilog -remove_cells $physical $out/dieppe_logic.v
puts "handoff: wrote dieppe.v and dieppe_logic.v, the latter without $removed physical cells"

# Add the M8 and M9 straps to the supply pins
# The grid makes its pins on M9 only. Each strap on a layer that the pins
# lack becomes a pin shape, so that the parent can reach either mesh.
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set port [lindex [$net getBTerms] 0]
  if { $port eq "" } {
    set port [odb::dbBTerm_create $net $net_name]
    $port setSigType [$net getSigType]
    $port setIoType INOUT
  }
  set present {}
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      dict incr present [[$box getTechLayer] getName]
    }
  }
  puts "handoff: $net_name pin shapes from the grid: $present"
  set pin [odb::dbBPin_create $port]
  set shapes {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if { [$box isVia] } {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if { $layer ni {M8 M9} || [dict exists $present $layer] } {
        continue
      }
      odb::dbBox_create $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      dict incr shapes $layer
    }
  }
  $pin setPlacementStatus FIRM
  puts "handoff: $net_name pin shapes added from straps: $shapes"
}

# Write the abstract
write_abstract_lef -bloat_occupied_layers $out/work/abstract.lef

# Keep obstructions on M1 to M7 only, over the whole outline
# The bloated abstract also covers M8, M9 and the implant layers. M8 and M9
# hold nothing but the supply straps, which are pins now, so the parent can
# route over the block above M7.
set die [$block getDieArea]
set width [expr { double([$die dx]) / $dbu }]
set height [expr { double([$die dy]) / $dbu }]
set stream [open $out/work/abstract.lef]
set text [read $stream]
close $stream
set obstructions "  OBS\n"
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  append obstructions "    LAYER $layer ;\n      RECT 0 0 $width $height ;\n"
}
append obstructions "  END\n"
if { ![regsub {  OBS\n.*?\n  END\n} $text $obstructions text] } {
  error "handoff: the abstract has no OBS section"
}
set stream [open $out/dieppe.lef w]
puts -nonewline $stream $text
close $stream
puts "handoff: wrote dieppe.lef, [format %.3f $width] x [format %.3f $height] um"

# Report the pins by side and layer
set sides {}
foreach port [$block getBTerms] {
  if { [$port getSigType] in {POWER GROUND} } {
    continue
  }
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if { [$box xMin] <= [$die xMin] } {
        set side west
      } elseif { [$box xMax] >= [$die xMax] } {
        set side east
      } elseif { [$box yMin] <= [$die yMin] } {
        set side south
      } elseif { [$box yMax] >= [$die yMax] } {
        set side north
      } else {
        set side inside
      }
      dict incr sides "$side $layer"
    }
  }
}
dict for {key count} $sides {
  puts "handoff: pins $key $count"
}

# Shift-mode power and static IR

set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set out $::env(SHIFT_IR_OUT)
set supply 0.63

# Read the slow corner's cells and the macros
foreach group {AO_%_nldm_211120.lib.gz INVBUF_%_nldm_220122.lib.gz OA_%_nldm_211120.lib.gz SIMPLE_%_nldm_211120.lib.gz SEQ_%_nldm_220123.lib} {
  foreach flavor {LVT RVT SLVT} {
    read_liberty $kit/asap7sc7p5t_[string map [list % ${flavor}_SS] $group]
  }
}
foreach library $::env(SHIFT_IR_MACRO_LIBS) {
  read_liberty $library
}

# Read the layout and its parasitics
read_db $::env(SHIFT_IR_ODB)
read_spef $::env(SHIFT_IR_SPEF)
puts "shift_ir: read [llength [[ord::get_db_block] getInsts]] instances and their parasitics"

# Read the shift mode
# The activity reader needs the mode's clocks, and the ports take their
# drivers and loads from it.
read_sdc $::env(SHIFT_IR_SDC)
set_propagated_clock [all_clocks]
puts "shift_ir: read the shift constraints, [llength [all_clocks]] clocks"
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Sum the power of each recorded window
# Every macro draws the specification's figure for IR, in place of the
# kit's own view. These figures hold at the core clock, so the shift case
# is conservative.
set macro_mw {fakeram_256x128 4.0 fakeram_256x64 2.5 fakeram7_256x32 1.5 fakeram7_128x64 1.5}
set scene [sta::cmd_scene]
foreach vcd $::env(SHIFT_IR_VCDS) {
  puts "shift_ir: reading activity from $vcd"
  read_vcd -scope $::env(SHIFT_IR_SCOPE) $vcd

  set pins 0
  set annotated 0
  set parts {internal 0.0 switching 0.0 leakage 0.0}
  set kit_macros 0.0
  set stated_macros 0.0
  set macros {}
  foreach inst [sta::network_leaf_instances] {
    set cell [$inst liberty_cell]
    if {$cell eq "NULL"} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects $inst] {
      if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
        continue
      }
      incr pins
      if {[lindex [get_property $pin activity] 2] eq "vcd"} {
        incr annotated
      }
    }
    set power [sta::instance_power $inst $scene]
    set master [get_property $inst ref_name]
    if {[dict exists $macro_mw $master]} {
      set kit_macros [expr {$kit_macros + [lindex $power 3]}]
      set stated_macros [expr {$stated_macros + [dict get $macro_mw $master] / 1e3}]
      dict set macros [get_full_name $inst] [expr {[dict get $macro_mw $master] / 1e3}]
      continue
    }
    foreach part {internal switching leakage} value [lrange $power 0 2] {
      dict set parts $part [expr {[dict get $parts $part] + $value}]
    }
  }
  set cells [expr {[dict get $parts internal] + [dict get $parts switching] + [dict get $parts leakage]}]
  puts [format "WINDOW %s pins %d annotated %d cells_mw %.4f internal_mw %.4f switching_mw %.4f leakage_mw %.4f macros_mw %.4f kit_macros_mw %.4f" \
    [file tail $vcd] $pins $annotated [expr {$cells * 1e3}] [expr {[dict get $parts internal] * 1e3}] \
    [expr {[dict get $parts switching] * 1e3}] [expr {[dict get $parts leakage] * 1e3}] \
    [expr {$stated_macros * 1e3}] [expr {$kit_macros * 1e3}]]
}
set shift_w [expr {$cells + $stated_macros}]

# Set the macros to their stated power
# The solver takes every other instance's power from the timer, with the
# last window's activity.
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $macros $name]} {
    psm::set_inst_power $inst $scene [dict get $macros $name]
  }
}

# Give M8 and M9 resistance
# The platform leaves both at zero, which stops the solver (PSM-0021).
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  puts [format "LAYER %s %.4f" $layer [[$tech findLayer $layer] getResistance]]
}

# Collect the M9 straps and their vias to M8 on each rail
set m9 [$tech findLayer M9]
set straps {VDD {} VSS {}}
set nodes {VDD {} VSS {}}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "shift_ir: the layout has no net $net_name"
  }
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        if {[$via getTopLayer] eq $m9} {
          dict lappend nodes $net_name [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
      } elseif {[$box getTechLayer] eq $m9} {
        dict lappend straps $net_name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

# Take signoff's feed points
set points {VDD {} VSS {}}
set stream [open $::env(SHIFT_IR_POINTS)]
foreach line [split [read $stream] \n] {
  if {[regexp {^(VDD|VSS) M9 ([-0-9.]+) ([-0-9.]+)$} $line -> net_name x y]} {
    dict lappend points $net_name [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
  }
}
close $stream

# Analyze each rail from its feed points
# Each point feeds a square of its strap's width, as signoff's check does.
# A square over no via to M8 is stretched along the strap to the nearest
# one, because the solver drops a source that covers no node.
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set sources {}
  foreach point [dict get $points $net_name] {
    lassign $point px py
    set under ""
    foreach strap [dict get $straps $net_name] {
      lassign $strap x1 y1 x2 y2
      if {$px >= $x1 && $px <= $x2 && $py >= $y1 && $py <= $y2} {
        set under $strap
        break
      }
    }
    if {$under eq ""} {
      error "shift_ir: the feed point [expr {double($px) / $dbu}] [expr {double($py) / $dbu}] lies on no M9 strap of $net_name"
    }
    lassign $under x1 y1 x2 y2
    set width [expr {min($x2 - $x1, $y2 - $y1)}]
    set left [expr {min(max($px - $width / 2, $x1), $x2 - $width)}]
    set low [expr {min(max($py - $width / 2, $y1), $y2 - $width)}]
    set right [expr {$left + $width}]
    set high [expr {$low + $width}]
    set nearest ""
    foreach node [dict get $nodes $net_name] {
      lassign $node nx ny
      if {$nx < $x1 || $nx > $x2 || $ny < $y1 || $ny > $y2} {
        continue
      }
      if {$nx >= $left && $nx <= $right && $ny >= $low && $ny <= $high} {
        set nearest ""
        break
      }
      if {$nearest eq "" || abs($ny - $py) < abs([lindex $nearest 1] - $py)} {
        set nearest $node
      }
    }
    if {$nearest ne ""} {
      lassign $nearest nx ny
      set left [expr {min($left, $nx - 1)}]
      set right [expr {max($right, $nx + 1)}]
      set low [expr {min($low, $ny - 1)}]
      set high [expr {max($high, $ny + 1)}]
    }
    lappend sources [list $left $low $right $high]
  }
  puts "SOURCES $net_name points [llength $sources]"
  if {![llength $sources]} {
    error "shift_ir: $net_name has no feed point"
  }

  # Turn the net's pins into wires and the feed points into its only pin
  set wire [odb::dbSWire_create $net ROUTED]
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  set port [lindex [$net getBTerms] 0]
  if {$port eq ""} {
    set port [odb::dbBTerm_create $net ${net_name}_bumps]
  }
  set pin [odb::dbBPin_create $port]
  foreach source $sources {
    odb::dbBox_create $pin $m9 {*}$source
  }
  $pin setPlacementStatus FIRM

  if {$net_name eq "VDD"} {
    set_pdnsim_net_voltage -net VDD -voltage $supply
  } else {
    set_pdnsim_net_voltage -net VSS -voltage 0
  }
  analyze_power_grid -net $net_name -voltage_file $out/$net_name.voltage.csv
}
puts "SHIFT_MW [format %.4f [expr {$shift_w * 1e3}]]"
puts "DONE"

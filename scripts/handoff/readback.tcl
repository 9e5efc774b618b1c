# Read the hand-off views back

source [file dirname [info script]]/views.tcl
set out $::env(HANDOFF_OUT)
set lef $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef/asap7_tech_1x_201209.lef

if { $::env(HANDOFF_CHECK) eq "netlist" } {
  set mode $::env(HANDOFF_MODE)
  set corner $::env(HANDOFF_CORNER)

  # Link the netlist on the kit's cells and the macros
  foreach name {asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a} {
    read_lef $lef/$name.lef
  }
  foreach macro $macros {
    read_lef $lef/$macro.lef
  }
  read_corner_libraries $corner
  read_verilog $out/dieppe.v
  link_design dieppe
  set ports {}
  foreach port [[ord::get_db_block] getBTerms] {
    lappend ports "[$port getName] [$port getIoType]"
  }
  set stream [open $out/work/ports.txt w]
  puts $stream [join [lsort $ports] \n]
  close $stream
  puts "readback: netlist dieppe.v linked, [llength [get_cells *]] instances, [llength $ports] ports"

  # Read the mode's constraints at this corner
  set sdc sdc/dieppe_${mode}_$corner.sdc
  puts "readback: reading $sdc"
  set sta_preset_clear_arcs_enabled 1
  read_sdc $out/$sdc
  puts "readback: $sdc read, [llength [all_clocks]] clocks"

  # Read the parasitics and count what they leave out
  # On a netlist read from Verilog the SPEF takes the default divider. Only
  # a database from OpenROAD needs the SPEF's own divider set first.
  read_spef $out/spef/dieppe.spef
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if { [llength [regexp -all -inline {Found \d+} $text]] != 2 } {
    error "readback: cannot read the annotation report:\n$text"
  }

  # Judge only drivers of nets with a load
  # Unread inputs and the tree builder's dummy loads drive nothing, so they
  # have no wire to annotate.
  set unannotated 0
  set unloaded 0
  foreach line [split $text \n] {
    set name [string trim $line]
    if { $name eq "" || [string match Found* $name] || [string match "* *" $name] } {
      continue
    }
    set port [[ord::get_db_block] findBTerm $name]
    set pin [get_pins -quiet $name]
    if { $port ne "NULL" } {
      set db_nets [list [$port getNet]]
    } elseif { $pin ne "" } {
      set db_nets [lmap net [get_nets -quiet -of_objects $pin] {sta::sta_to_db_net $net}]
    } else {
      puts "MISS spef/dieppe.spef: the report names $name, which the netlist lacks"
      continue
    }
    set loads 0
    foreach db_net $db_nets {
      if { $db_net eq "NULL" } {
        continue
      }
      foreach iterm [$db_net getITerms] {
        if { [$iterm isInputSignal] } {
          incr loads
        }
      }
      foreach bterm [$db_net getBTerms] {
        if { [$bterm getIoType] eq "OUTPUT" } {
          incr loads
        }
      }
    }
    if { $loads } {
      puts "MISS spef/dieppe.spef: $name drives a net without full parasitics"
      incr unannotated
    } else {
      incr unloaded
    }
  }
  puts "readback: spef/dieppe.spef annotates every loaded net but $unannotated, $unloaded unloaded drivers have no wire"

  # Time the mode with sign-off's analysis settings
  # The derates and the uncertainty come from the SDC. Sign-off also times
  # on-chip variation, recovery, removal and clock gating checks, which are
  # settings of the timer rather than constraints.
  set_operating_conditions -analysis_type on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
  set setup [expr { [sta::worst_slack_cmd max] * 1e9 }]
  set hold [expr { [sta::worst_slack_cmd min] * 1e9 }]
  puts "readback: timed $mode $corner setup_ns [format %.6f $setup] hold_ns [format %.6f $hold]"

  # Write the constraints as the timer holds them, in ns
  # The caller compares their derates and uncertainty with sign-off's own
  # record of the same mode and corner, which is written in ns.
  set_cmd_units -time ns
  write_sdc -no_timestamp -digits 6 $out/work/readback_${mode}_$corner.sdc
} else {

  # Read the abstract and the three models
  read_lef -library $out/dieppe.lef
  set master [[ord::get_db] findMaster dieppe]
  if { $master eq "NULL" } {
    puts "MISS dieppe.lef: no macro dieppe"
    exit 1
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set terms {}
  foreach term [$master getMTerms] {
    dict set terms [$term getName] [$term getSigType]
  }
  puts "readback: dieppe.lef macro dieppe [expr { double([$master getWidth]) / $dbu }] x [expr { double([$master getHeight]) / $dbu }] um, [dict size $terms] pins"

  # Check the supply pins and their layers
  foreach term [$master getMTerms] {
    if { [$term getSigType] ni {POWER GROUND} } {
      continue
    }
    set layers {}
    foreach pin [$term getMPins] {
      foreach box [$pin getGeometry] {
        dict incr layers [[$box getTechLayer] getName]
      }
    }
    puts "readback: dieppe.lef supply pin [$term getName] [$term getSigType] shapes $layers"
    foreach layer {M8 M9} {
      if { ![dict exists $layers $layer] } {
        puts "MISS dieppe.lef: [$term getName] has no $layer shape"
      }
    }
  }
  foreach supply {VDD VSS} {
    if { ![dict exists $terms $supply] } {
      puts "MISS dieppe.lef: no pin $supply"
    }
  }

  # Compare every netlist port with the abstract and the models
  set stream [open $out/work/ports.txt]
  set ports [split [string trim [read $stream]] \n]
  close $stream
  foreach corner {SS TT FF} {
    read_liberty $out/lib/dieppe_$corner.lib
    set names {}
    foreach pin [get_lib_pins dieppe_$corner/dieppe/*] {
      dict set names [get_name $pin] 1
    }
    set missing 0
    foreach entry $ports {
      set name [lindex $entry 0]
      if { ![dict exists $names $name] } {
        puts "MISS lib/dieppe_$corner.lib: no pin $name"
        incr missing
      }
    }
    puts "readback: lib/dieppe_$corner.lib cell dieppe, [dict size $names] pin names, $missing of [llength $ports] netlist ports missing"
  }
  set missing 0
  foreach entry $ports {
    set name [lindex $entry 0]
    if { ![dict exists $terms $name] } {
      puts "MISS dieppe.lef: no pin $name"
      incr missing
    }
  }
  puts "readback: dieppe.lef, $missing of [llength $ports] netlist ports missing"
}
puts "DONE"

# Stage helpers

# Load a stage's database with the flow's libraries and constraints
proc read_stage { odb } {
  source $::env(PLATFORM_TCL)
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
  read_db $::env(RESULTS_DIR)/$odb
  read_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(DONT_USE_CELLS)
  puts "stage: read $odb, [llength [[ord::get_db_block] getInsts]] instances"
}

# Save a stage's database for the next one
proc write_stage { name } {
  write_db $::env(RESULTS_DIR)/$name.odb
  puts "stage: wrote $name.odb"
}

# Core flops that take a scan twin. Synchronizer stages have an
# asynchronous reset, and u_clock_reset holds only the phase counter, so
# both stay out of the chains.
proc scan_candidates { } {
  set candidates {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { ![string match DFFHQN* [[$inst getMaster] getName]] } {
      continue
    }
    if { [string match u_clock_reset.* $name] || [regexp {\.stage[12]\$} $name] } {
      continue
    }
    lappend candidates $inst
  }
  return $candidates
}

# Report the figures every stage is judged on
proc report_stage { name { extra {} } } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  set cells 0
  set cell_area 0.0
  set tap_area 0.0
  set macro_area 0.0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
    if { [$master isBlock] } {
      set macro_area [expr { $macro_area + $area }]
    } elseif { [$master getType] == "CORE_WELLTAP" } {
      set tap_area [expr { $tap_area + $area }]
    } else {
      incr cells
      set cell_area [expr { $cell_area + $area }]
      if { [string match *_ASAP7_75t_SL [$master getName]] } {
        incr slvt
      }
    }
  }

  set core [$block getCoreArea]
  set core_area [expr { double([$core dx]) * [$core dy] / $dbu / $dbu }]
  set utilization [expr { 100.0 * ($cell_area + $tap_area + $macro_area) / $core_area }]

  set registers [llength [all_registers]]
  set clocked [llength [all_registers -clock [all_clocks]]]

  set lines {}
  lappend lines [format "%-24s %s" stage $name]
  lappend lines [format "%-24s %d" cells $cells]
  lappend lines [format "%-24s %.1f" cell_area_um2 $cell_area]
  lappend lines [format "%-24s %.1f" tap_area_um2 $tap_area]
  lappend lines [format "%-24s %.1f" macro_area_um2 $macro_area]
  lappend lines [format "%-24s %.1f" core_area_um2 $core_area]
  lappend lines [format "%-24s %.2f" utilization_pct $utilization]
  lappend lines [format "%-24s %.1f" slvt_pct [expr { 100.0 * $slvt / max($cells, 1) }]]
  lappend lines [format "%-24s %.1f" wns_ps [sta::worst_slack -max]]
  lappend lines [format "%-24s %.1f" tns_ps [sta::total_negative_slack -max]]
  lappend lines [format "%-24s %d" registers $registers]
  lappend lines [format "%-24s %d" unclocked_registers [expr { $registers - $clocked }]]
  foreach { key value } $extra {
    lappend lines [format "%-24s %s" $key $value]
  }

  set report [open $::env(REPORTS_DIR)/$name.rpt w]
  foreach line $lines {
    puts $line
    puts $report $line
  }
  close $report
}

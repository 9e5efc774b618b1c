# Two-corner stage helpers

source [file dirname [info script]]/stage.tcl

# Load a stage's database at the slow and the fast corner
# The macros have only a typical view, so it serves both corners. Once the
# tree is built, the constraints are read with ::clock_tree_built set, so
# that every port budget counts from the registers' mean clock arrival.
proc read_corner_stage { odb { tree_built 1 } } {
  source $::env(PLATFORM_TCL)
  define_corners slow fast
  foreach lib [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $::env(BC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty -corner fast $lib
  }
  read_db $::env(RESULTS_DIR)/$odb
  source $::env(PLATFORM_DIR)/setRC.tcl
  set ::clock_tree_built $tree_built
  read_sdc $::env(SDC_FILE)
  if { $tree_built } {
    set_propagated_clock [all_clocks]
  }
  set_dont_use $::env(DONT_USE_CELLS)
  puts "stage: read $odb at corners slow and fast, [llength [[ord::get_db_block] getInsts]] instances"
}

# Read the worst slack of any path at one corner in ps
proc worst_path_slack { corner side } {
  set worst 1e9
  foreach path [find_timing_paths -path_delay $side -corner $corner -group_path_count 1] {
    set worst [expr { min($worst, [get_property $path slack]) }]
  }
  return $worst
}

# Report slack at both corners
proc report_corners { } {
  set figures {}
  foreach corner {slow fast} {
    set setup [worst_path_slack $corner max]
    set hold [worst_path_slack $corner min]
    puts [format "timing: %-4s setup %8.1f ps  hold %8.1f ps" $corner $setup $hold]
    lappend figures ${corner}_setup_wns_ps [format %.1f $setup] ${corner}_hold_wns_ps [format %.1f $hold]
  }
  lappend figures hold_tns_ps [format %.1f [sta::total_negative_slack -min]]
  return $figures
}

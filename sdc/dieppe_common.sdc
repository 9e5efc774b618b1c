# Dieppe-MCDI mode constraints

# Uncertainty
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The fakeram macros have only a typical view, so they take twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# Asynchronous reset
# Trace the reset synchronizers' asynchronous clear through to their outputs,
# which OpenSTA skips by default, so that a reset's assertion is timed to the
# ready, valid and acknowledge gates.
set sta_preset_clear_arcs_enabled 1

# Clock slew
# Sign-off holds every clock pin to 60 ps at the typical corner. The tree is
# built to the same value at the slow corner, on every pin of the tree.
set_max_transition 60 -clock_path [all_clocks]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 10 [all_outputs]

# Mode pins
# The modes are held inside the design, never at the test_mode and scan_en
# ports: a constant there reaches the phase gates' ENA and the unit gates'
# SE, and OpenSTA then passes no clock edge through those ICGs.

# List the inputs of these cells that only test_mode drives, on cells that
# also take another signal, each with the number of inversions from the port.
proc test_mode_inputs {cells} {
  set found {}
  foreach cell $cells {
    set view [$cell liberty_cell]
    if {$view eq "NULL" || [string match ICG* [$view name]]} {
      continue
    }
    set selects {}
    set others 0
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      set starts [get_fanin -to $pin -flat -startpoints_only]
      if {[llength $starts] == 1 && [get_full_name [lindex $starts 0]] eq "test_mode"} {
        lappend selects $pin
      } else {
        incr others
      }
    }
    if {!$others} {
      continue
    }
    foreach pin $selects {
      set inverted 0
      foreach driver [get_fanin -to $pin -flat -only_cells] {
        set view [$driver liberty_cell]
        if {$view ne "NULL" && [$view is_inverter]} {
          set inverted [expr {!$inverted}]
        }
      }
      lappend found [list $pin $inverted]
    }
  }
  return $found
}

# Set case analysis where test_mode enters these cells
proc hold_test_mode {cells value} {
  foreach input [test_mode_inputs $cells] {
    lassign $input pin inverted
    set_case_analysis [expr {$value ^ $inverted}] $pin
  }
}

# Find the cells of both root multiplexers
proc root_mux_cells {} {
  set outputs [get_pins -of_objects [get_nets {u_clock_reset.u_core_root_mux.mux_out u_clock_reset.u_reg_root_mux.mux_out}] -filter "direction == output"]
  if {[llength $outputs] != 2} {
    error "root_mux_cells: [llength $outputs] root multiplexer outputs, not 2"
  }
  return [get_fanin -to $outputs -flat -only_cells]
}

# Find the cells of every reset synchronizer's test bypass
# The bypass leaves no named net, so it is found as the first gate past the
# buffers and inverters after an asynchronously reset stage that takes
# test_mode, together with that gate's fan-in.
proc reset_bypass_cells {} {
  set frontier [get_pins -of_objects [get_cells -filter "ref_name =~ DFFASR*"] -filter "direction == output"]
  set seen {}
  set outputs {}
  while {[llength $frontier]} {
    set next {}
    foreach cell [get_fanout -from $frontier -flat -only_cells -levels 1] {
      set name [get_full_name $cell]
      set view [$cell liberty_cell]
      if {[dict exists $seen $name] || $view eq "NULL"} {
        continue
      }
      dict set seen $name 1
      set cell_outputs [get_pins -of_objects $cell -filter "direction == output"]
      if {[$view is_buffer] || [$view is_inverter]} {
        lappend next {*}$cell_outputs
      } elseif {[llength [test_mode_inputs [list $cell]]]} {
        lappend outputs {*}$cell_outputs
      }
    }
    set frontier $next
  }
  if {![llength $outputs]} {
    error "reset_bypass_cells: no reset synchronizer meets test_mode"
  }
  return [get_fanin -to $outputs -flat -only_cells]
}

# Find the scan-enable pins of the scan flip-flops
proc scan_enable_pins {} {
  return [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "name == SE"]
}

# Arrival of the test pins at the slow corner

set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set limit [expr { [info exists ::env(ARRIVAL_LIMIT_PS)] ? $::env(ARRIVAL_LIMIT_PS) : 10000.0 }]

if { [catch {

# Read the slow corner's cells and the macros
foreach group {AO_%_nldm_211120.lib.gz INVBUF_%_nldm_220122.lib.gz OA_%_nldm_211120.lib.gz SIMPLE_%_nldm_211120.lib.gz SEQ_%_nldm_220123.lib} {
  foreach flavor {LVT RVT SLVT} {
    read_liberty $kit/asap7sc7p5t_[string map [list % ${flavor}_SS] $group]
  }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeram7_128x64} {
  read_liberty $kit/$macro.lib
}

# Read the layout and its parasitics
foreach name {ARRIVAL_ODB ARRIVAL_SPEF} {
  if { ![info exists ::env($name)] || ![file isfile $::env($name)] } {
    error "no file in $name"
  }
}
read_db $::env(ARRIVAL_ODB)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(ARRIVAL_SPEF)] 1]
read_spef $::env(ARRIVAL_SPEF)
sta::set_path_divider /
puts "test_pin_arrival: read $::env(ARRIVAL_ODB) and $::env(ARRIVAL_SPEF)"

# Launch both ports at time 0
# Only these two inputs get a delay, so every arrival found below comes from
# one of them. Driver and derate are those of the mode constraints.
create_clock -name stop -period [expr { 2 * $limit }]
set_input_delay 0 -clock stop [get_ports {scan_en test_mode}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [get_ports {scan_en test_mode}]
set_timing_derate -late 1.05
sta::worst_slack_cmd max

# Find the pins that each change must reach
set scan_enables [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == SE"]
set phase_gates [get_cells {u_clock_reset.g_phase*.u_phase_gate.u_icg u_clock_reset.u_reg_phase_gate.u_icg}]
set phase_names [lmap cell $phase_gates {get_full_name $cell}]
set unit_gates {}
foreach cell [get_cells -filter "ref_name =~ ICG*"] {
  if { [get_full_name $cell] ni $phase_names } {
    lappend unit_gates $cell
  }
}
set gate_enables [get_pins -of_objects $unit_gates -filter "name == SE"]
set phase_enables [get_pins -of_objects $phase_gates -filter "name == ENA"]

# The root multiplexers leave no named cell, so their selects are the
# inputs that only test_mode drives, on the gates ahead of each mux_out
# that also take a clock. Buffers on the test_mode net are left out.
set mux_outputs [get_pins -of_objects [get_nets {u_clock_reset.u_core_root_mux.mux_out u_clock_reset.u_reg_root_mux.mux_out}] -filter "direction == output"]
set selects {}
foreach cell [get_fanin -to $mux_outputs -flat -only_cells] {
  if { [$cell liberty_cell] eq "NULL" } {
    continue
  }
  set found {}
  set others 0
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    set starts [get_fanin -to $pin -flat -startpoints_only]
    if { [llength $starts] == 1 && [get_full_name [lindex $starts 0]] eq "test_mode" } {
      lappend found $pin
    } else {
      incr others
    }
  }
  if { $others } {
    lappend selects {*}$found
  }
}
puts "test_pin_arrival: [llength $scan_enables] scan enables, [llength $gate_enables] unit gate test enables, [llength $phase_enables] phase gate enables, [llength $selects] root multiplexer selects"

# Judge the latest arrival of each group
set faults {}
foreach {label port pins} [list \
    "scan_en at the scan flip-flops' SE" scan_en $scan_enables \
    "test_mode at the unit clock gates' SE" test_mode $gate_enables \
    "test_mode at the root multiplexers' select" test_mode $selects \
    "scan_en and test_mode at the phase gates' ENA" {scan_en test_mode} $phase_enables] {
  if { ![llength $pins] } {
    lappend faults "no pin for $label"
    continue
  }
  set times {}
  set unreached {}
  foreach pin $pins {
    set starts [lmap start [get_fanin -to $pin -flat -startpoints_only] {get_full_name $start}]
    set from_port 0
    foreach name $port {
      if { $name in $starts } {
        set from_port 1
      }
    }
    set arrival [expr { max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall]) }]
    if { !$from_port || $arrival < -1e20 } {
      lappend unreached [get_full_name $pin]
      continue
    }
    lappend times [list $arrival [get_full_name $pin]]
  }
  set times [lsort -real -decreasing -index 0 $times]
  lassign [lindex $times 0] latest latest_pin
  lassign [lindex $times end] earliest
  set verdict [expr { [llength $unreached] == 0 && $latest <= $limit ? "PASS" : "FAIL" }]
  puts [format "test_pin_arrival: %s: %d pins, latest %.1f ps at %s, earliest %.1f ps, limit %.0f ps: %s" \
    $label [llength $times] $latest $latest_pin $earliest $limit $verdict]
  foreach entry [lrange $times 1 4] {
    puts [format "test_pin_arrival:   %8.1f ps  %s" {*}$entry]
  }
  if { [llength $unreached] } {
    puts "test_pin_arrival:   [llength $unreached] pins not reached from $port, such as [lindex $unreached 0]"
    lappend faults "[llength $unreached] pins of $label not reached"
  }
  if { $latest > $limit } {
    lappend faults [format "%s arrives at %.1f ps" $label $latest]
  }
}

} message] } {
  puts "test_pin_arrival: FAIL, cannot run: $message"
  exit 2
}

# Give the verdict
if { [llength $faults] } {
  puts "test_pin_arrival: FAIL: [join $faults {; }]"
  exit 1
}
puts "test_pin_arrival: PASS, every test pin settles within the [format %.0f $limit] ps that test_clk stays stopped"

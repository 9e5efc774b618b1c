# Dieppe-MCDI port delays

source /opt/signoff/sdc.tcl
array unset ::port_reference

# Set a port's delay outside as a share of its clock's period
# The reference pin is looked up once for each clock, since every look-up
# walks all the registers' clock pins.
proc port_delay {direction clock share ports} {
  if {![info exists ::port_reference($clock)]} {
    set ::port_reference($clock) [at_mean_arrival $clock]
  }
  set outside $::port_reference($clock)
  set budget [format %.1f [expr {$share * [get_property [get_clocks $clock] period]}]]
  set_${direction}_delay {*}$outside -max $budget $ports
  set_${direction}_delay {*}$outside -min 0 $ports
}

# Return the one clock of the registers behind these ports, or the fallback
# where there is none yet or there are several
proc register_clock {direction ports fallback} {
  set pins {}
  if {$direction eq "output"} {
    set pins [get_fanin -to $ports -flat -startpoints_only]
  } else {
    foreach end [get_fanout -from $ports -flat -endpoints_only] {
      if {![$end is_top_level_port]} {
        lappend pins {*}[get_pins -of_objects [get_cells -of_objects $end]]
      }
    }
  }
  set clocks {}
  foreach pin $pins {
    foreach clock [get_property $pin clocks] {
      dict set clocks [get_name $clock] 1
    }
  }
  if {[dict size $clocks] == 1} {
    return [dict keys $clocks]
  }
  return $fallback
}

# Time ports against their registers' clock
proc port_budget {direction ports fallback share} {
  port_delay $direction [register_clock $direction $ports $fallback] $share $ports
}

# window loads
port_budget input [get_ports {win_tdata* win_tvalid win_tlast win_tuser}] $core_port_clock 0.40
port_budget output [get_ports win_tready] $core_port_clock 0.40

# seeds
port_budget input [get_ports {seed_tdata* seed_tvalid seed_tlast seed_tuser}] $core_port_clock 0.45
port_budget output [get_ports seed_tready] $core_port_clock 0.45

# luma out
port_budget input [get_ports luma_tready] $core_port_clock 0.50
port_budget output [get_ports {luma_tdata* luma_tvalid luma_tlast luma_tuser}] $core_port_clock 0.50

# vector link
port_budget input [get_ports vec_ready] $core_port_clock 0.65
port_budget output [get_ports {vec_data* vec_valid}] $core_port_clock 0.65

# register port
port_budget input [get_ports {reg_req reg_write reg_addr* reg_wdata*}] $reg_port_clock 0.40
port_budget output [get_ports {reg_ack reg_err reg_rdata*}] $reg_port_clock 0.40

# scan chains, chain 4k + p on phase p
for {set chain 0} {$chain < 16} {incr chain} {
  set clock [lindex $scan_port_clocks [expr {$chain % 4}]]
  port_budget input [get_ports "scan_in\[$chain\]"] $clock 0.40
  port_budget output [get_ports "scan_out\[$chain\]"] $clock 0.40
}

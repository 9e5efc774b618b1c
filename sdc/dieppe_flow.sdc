# Dieppe-MCDI flow constraints

# Clocks
create_clock -name clk -period 943.4 [get_ports clk]
create_clock -name reg_clk -period 4000 [get_ports reg_clk]
create_clock -name test_clk -period 2500 [get_ports test_clk]

# test_mode and scan_en stay free here, so the core and register roots pass
# their own clock and test_clk alike. Case analysis would hold every phase
# gate's ENA at 1, and OpenSTA passes no edge through such an ICG, so the
# two clocks are made exclusive behind the root multiplexers instead.
set_clock_groups -logically_exclusive -group {clk reg_clk} -group {test_clk}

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

# Drivers and loads
# Hold is repaired against an ideal edge at every input, which arrives
# earlier than through the BUFx4 that sign-off assumes, so that neither
# driver makes an input miss hold.
set_driving_cell -max -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_input_transition -min 0 [all_inputs]
set_load 10 [all_outputs]

# Root multiplexers
# test_mode selects the root clocks, and changes only with the clocks
# stopped. Drop the gating checks inferred where it meets a clock, or hold
# repair would pad test_mode by a whole clock phase.
set root_mux_outputs [get_pins -of_objects [get_nets {u_clock_reset.u_core_root_mux.mux_out u_clock_reset.u_reg_root_mux.mux_out}] -filter "direction == output"]
set_disable_inferred_clock_gating [get_fanin -to $root_mux_outputs -flat -only_cells]

# Port delays
source /opt/signoff/sdc.tcl

# Set a port's delay outside as a share of its clock's period
# A minimum other than 0 is given as -min_delay followed by its value in ps.
proc port_delay {direction clock share ports args} {
  set min 0
  set at [lsearch -exact $args -min_delay]
  if {$at >= 0} {
    set min [lindex $args [expr {$at + 1}]]
    set args [lreplace $args $at [expr {$at + 1}]]
  }
  set outside [at_mean_arrival $clock]
  set budget [format %.1f [expr {$share * [get_property [get_clocks $clock] period]}]]
  set_${direction}_delay {*}$outside -max $budget {*}$args $ports
  set_${direction}_delay {*}$outside -min $min {*}$args $ports
}

# window loads
port_delay input clk 0.40 [get_ports {win_tdata* win_tvalid win_tlast win_tuser}]
port_delay output clk 0.40 [get_ports win_tready]

# seeds
port_delay input clk 0.45 [get_ports {seed_tdata* seed_tvalid seed_tlast seed_tuser}]
port_delay output clk 0.45 [get_ports seed_tready]

# luma out
port_delay input clk 0.50 [get_ports luma_tready]
port_delay output clk 0.50 [get_ports {luma_tdata* luma_tvalid luma_tlast luma_tuser}]

# vector link
port_delay input clk 0.65 [get_ports vec_ready]
port_delay output clk 0.65 [get_ports {vec_data* vec_valid}]

# register port
port_delay input reg_clk 0.40 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
port_delay output reg_clk 0.40 [get_ports {reg_ack reg_err reg_rdata*}]

# test ports
# The scan ports count from clk as well, since func mode times the chains'
# ends against it.
#
# Against clk the scan inputs take 25 ps of extra hold here (a minimum input
# delay of -25 ps, where the mode constraints give 0), so that the flow's
# hold repair leaves them enough for the step to sign-off. In run RC3 the
# path from scan_in[6] to chain 6's first register (SI) read, at FF:
#   +26.7 ps  global route's estimate, after its repair with a 15 ps margin
#   +11.9 ps  the routed database's extraction, with these constraints: the
#             net from the pin read 16.8 fF on the estimate and 9.3 fF
#             routed, and the data path 69.7 against 51.0 ps
#    -3.0 ps  the same database with the func mode constraints, whose
#             port budget counts from another reference register (chosen
#             with the mode's case analysis and the routed parasitics); the
#             capture clock arrives 15 ps later against it than here
#    -1.4 ps  sign-off
# scan_in[0] read -2.9 ps at the third step as well. About 30 ps are lost
# between the estimate and sign-off, against the repair's 15 ps margin;
# 25 ps more leaves about +10 ps at sign-off. Only hold repair reads the
# minimum delays, and the scan inputs' setup budget (40% of the period)
# leaves hundreds of ps for the extra hold buffers.
port_delay input test_clk 0.40 [get_ports {test_mode scan_en scan_in*}]
port_delay output test_clk 0.40 [get_ports scan_out*]
port_delay input clk 0.40 [get_ports scan_in*] -add_delay -min_delay -25
port_delay output clk 0.40 [get_ports scan_out*] -add_delay

# Register port crossings
# clk and reg_clk are asynchronous, and every path between them ends on a
# synchronizer or on data held until the synchronized request or acknowledge
# arrives. Bound them to about 80% of the clk period, so that held data
# settles a cycle ahead of its qualifier.
set_max_delay 750 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay 750 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# Scan links between the domains
# A phase 3 chain links core registers and register-domain registers. The
# link carries data only in shift, where both ends run on phase 3 of
# test_clk and the shift SDC times it, so it leaves the crossing bounds.
# The scan inputs exist only after the scan swap.
set register_scan_inputs [get_pins -quiet -of_objects [all_registers -clock reg_clk] -filter "name == SI"]
set core_scan_inputs [get_pins -quiet -of_objects [all_registers -clock clk] -filter "name == SI"]
if { [llength $register_scan_inputs] } {
  set_false_path -from [get_clocks clk] -to $register_scan_inputs
}
if { [llength $core_scan_inputs] } {
  set_false_path -from [get_clocks reg_clk] -to $core_scan_inputs
}

# Resets
# rst_n and reg_rst_n assert asynchronously, through the synchronizers' own
# reset pins or their test bypass. The core registers reset synchronously, so bound rst_n to
# four clk periods: every core register then sees the assertion within five
# cycles, well inside the specification's 16 ns reset. reg_rst_n keeps one
# reg_clk period.
set_max_delay 3773.6 -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 4000 -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# The ready, valid and acknowledge outputs are gated after their flip-flops
# by the asserting reset, so no handshake completes once a reset is asserted.
# Bound the gating to the cycle of the port's clock, less its output delay.
set_max_delay 943.4 -ignore_clock_latency -from [get_ports rst_n] \
  -to [get_ports {win_tready seed_tready luma_tvalid vec_valid}]
set_max_delay 4000 -ignore_clock_latency -from [get_ports reg_rst_n] -to [get_ports reg_ack]

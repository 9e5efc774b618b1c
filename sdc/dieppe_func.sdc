# Dieppe-MCDI func mode

set sdc_dir [file dirname [info script]]

# Clocks
# test_clk is kept for the phase counter, which sits on it ahead of the root
# multiplexer.
create_clock -name clk -period 943.4 [get_ports clk]
create_clock -name reg_clk -period 4000 [get_ports reg_clk]
create_clock -name test_clk -period 2500 [get_ports test_clk]

source [file join $sdc_dir dieppe_common.sdc]

# Mode: test_mode 0, scan_en 0
# Hold the root multiplexers on clk and reg_clk, and the reset synchronizers
# off their test bypass, at the cells themselves.
hold_test_mode [root_mux_cells] 0
hold_test_mode [reset_bypass_cells] 0

# Hold every scan flip-flop on its functional input. The change of scan_en
# between shift and capture is timed in no mode, because it is static and
# test_clk stays stopped for 10 ns around it.
set scan_enables [scan_enable_pins]
if {[llength $scan_enables]} {
  set_case_analysis 0 $scan_enables
}

# Ports
# Each port counts from the clock of its own registers. The names below serve
# where it has none yet, and every phase gate passes clk in this mode.
set core_port_clock clk
set reg_port_clock reg_clk
set scan_port_clocks {clk clk clk clk}
source [file join $sdc_dir dieppe_ports.sdc]

# Register port crossings
# clk and reg_clk are asynchronous, and every path between them ends on a
# synchronizer or on data held until the synchronized request or acknowledge
# arrives. Bound them to about 80% of the clk period, so that held data
# settles a cycle ahead of its qualifier.
set_max_delay 750 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay 750 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# Phase counter
# The phase counter on test_clk holds at zero while test_mode is 0, so its
# paths to the phase gates never switch in this mode. Bound them like a
# crossing.
set_max_delay 750 -ignore_clock_latency -from [get_clocks test_clk] \
  -to [get_clocks {clk reg_clk}]
set_false_path -hold -from [get_clocks test_clk] -to [get_clocks {clk reg_clk}]

# Mode ports
# test_mode and scan_en are static in this mode, and change only while
# test_clk is stopped for 10 ns. Bound them to one test_clk period, which the
# shift and capture modes time them to as well.
set_max_delay 2500 -ignore_clock_latency -from [get_ports {test_mode scan_en}]
set_false_path -hold -from [get_ports {test_mode scan_en}]

# Resets
# rst_n and reg_rst_n assert asynchronously, through the synchronizers' own
# reset pins. The core registers reset synchronously, so bound rst_n to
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

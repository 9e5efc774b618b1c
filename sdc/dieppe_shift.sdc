# Dieppe-MCDI shift mode

set sdc_dir [file dirname [info script]]

# Clocks
create_clock -name test_clk -period 2500 [get_ports test_clk]

# Each phase gate opens for one test_clk pulse in four, so phase k rises at
# test_clk edge 2k + 1. The register domain's gate runs on phase 3.
create_generated_clock -name shift_clk0 -source [get_ports test_clk] -edges {1 2 9} \
  [get_pins {u_clock_reset.g_phase\[0\].u_phase_gate.u_icg/GCLK}]
create_generated_clock -name shift_clk1 -source [get_ports test_clk] -edges {3 4 11} \
  [get_pins {u_clock_reset.g_phase\[1\].u_phase_gate.u_icg/GCLK}]
create_generated_clock -name shift_clk2 -source [get_ports test_clk] -edges {5 6 13} \
  [get_pins {u_clock_reset.g_phase\[2\].u_phase_gate.u_icg/GCLK}]
create_generated_clock -name shift_clk3 -source [get_ports test_clk] -edges {7 8 15} \
  [get_pins {u_clock_reset.g_phase\[3\].u_phase_gate.u_icg/GCLK u_clock_reset.u_reg_phase_gate.u_icg/GCLK}]

source [file join $sdc_dir dieppe_common.sdc]

# Mode: test_mode 1, scan_en 1
# Hold the root multiplexers on test_clk, and the reset synchronizers on
# their test bypass, at the cells themselves.
hold_test_mode [root_mux_cells] 1
hold_test_mode [reset_bypass_cells] 1

# Hold every scan flip-flop on its scan input. The change of scan_en between
# shift and capture is timed in no mode, because it is static and test_clk
# stays stopped for 10 ns around it.
set scan_enables [scan_enable_pins]
if {[llength $scan_enables]} {
  set_case_analysis 1 $scan_enables
}

# Ports
# Each port counts from the phase clock of its own registers. A port whose
# registers lie on several phases counts from test_clk instead, since every
# rising edge of test_clk is one phase's edge.
set core_port_clock test_clk
set reg_port_clock shift_clk3
set scan_port_clocks {shift_clk0 shift_clk1 shift_clk2 shift_clk3}
source [file join $sdc_dir dieppe_ports.sdc]
port_delay input test_clk 0.40 [get_ports {test_mode scan_en}]

# test_mode to the reset-gated outputs
# test_mode is static within a mode: the specification stops test_clk for
# 10 ns before and after each change. It reaches the ready, valid and
# acknowledge outputs only through the reset synchronizers' test bypass,
# where its test_clk input budget and the outputs' phase-clock budgets
# leave a negative window. Those paths are bounded to the 10 ns that the
# stopped clock gives them, input and output budgets included.
set_max_delay 10000 -ignore_clock_latency -from [get_ports test_mode] \
  -to [get_ports {win_tready seed_tready luma_tvalid vec_valid reg_ack}]

# Resets
# rst_n and reg_rst_n pass the bypassed synchronizers straight to the
# registers. Bound them to one shift period, since the outputs that they gate
# count from the phase clocks.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

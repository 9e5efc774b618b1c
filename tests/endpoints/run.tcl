# Endpoint count on small netlists

set kit $::env(FLOW_HOME)/platforms/asap7
read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_liberty $kit/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
read_verilog $::env(ENDPOINTS_DIR)/endpoints.v
link_design $::env(ENDPOINTS_TOP)

# Constrain the clock and the input, and leave every output open
create_clock -name clk -period 1000 [get_ports clk]
set_input_delay -clock clk 100 [get_ports d]

# Stand in a warning whose count has no digits, for the case that must
# read as unread
if { [info exists ::env(ENDPOINTS_WORDING)] } {
  rename check_setup sta_check_setup
  proc check_setup { args } {
    utl::warn STA 1 $::env(ENDPOINTS_WORDING)
  }
}

source $::env(ENDPOINTS_CHECK)
lassign [unconstrained_endpoints] count unread
puts "ENDPOINTS $count UNREAD [llength $unread]"

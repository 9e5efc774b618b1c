# Global route and repair on its parasitics

source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/ready_delay.tcl
source [file dirname [info script]]/repair_hold.tcl
read_corner_stage 4_cts.odb

# Route signals on M2 to M7 and clocks from M4
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7

# Route and keep the congestion map
pin_access
utl::teeStringBegin
global_route -congestion_report_file $::env(REPORTS_DIR)/5_1_congestion.rpt -verbose
set log [utl::teeStringEnd]
set usage unknown
set overflow unknown
regexp -line {^Total\s+\d+\s+\d+\s+([0-9.]+)%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $log -> usage overflow
puts "grt: usage $usage%, overflow $overflow"
estimate_parasitics -global_routing
report_corners

# Repair on the routed parasitics, to 80% of the slew limit
# The global route's estimate reads long nets low: in run RC17 the output
# of a MISR register (an SDFHx1 with nine loads over about 100 um of wire)
# read 299.6 ps at SS here and 358.5 ps at sign-off, against 320 ps.
# Scan flops are on the don't-use list, so the repair buffers such a net
# rather than sizing its driver.
repair_design -slew_margin 20 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_1_congestion_repair_design.rpt

# Repair with margins for the step to extracted parasitics
# From global route (G2) to the routed database (R1), setup at SS fell by
# 3.7 ps, and sign-off of R1's database (F2) left 2.9 ps of func hold
# missing at FF and 1.5 ps of shift hold in hand after a 10 ps margin
# here. Hold takes 15 ps (10 on the scan links, see repair_hold.tcl).
# Setup takes 25 ps, since release 1.2 asks for 20 ps of func setup at
# SS after sign-off, where RC5 ended at 7.2 ps from a 10 ps margin here.
estimate_parasitics -global_routing
# Bound the passes: a path that no move improves (the reset gating of
# vec_valid in a trial) otherwise holds the stage for hundreds of passes.
repair_timing -setup -setup_margin 25 -repair_tns 100 -max_passes 200 -verbose
estimate_parasitics -global_routing
repair_hold

# Delay the ready selects' direct branches where hold still misses
delay_ready_branches 15.0
global_route -start_incremental
detailed_placement
utl::teeStringBegin
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_1_congestion_repair_timing.rpt -verbose
set log [utl::teeStringEnd]
regexp -line {^Total\s+\d+\s+\d+\s+([0-9.]+)%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $log -> usage overflow

# Connect the supplies of new cells and check
global_connect
check_placement -verbose
estimate_parasitics -global_routing

report_checks -path_delay max -corner slow -format end -group_path_count 10
report_checks -path_delay min -corner fast -format end -group_path_count 10
report_stage 5_1_global_route [concat [list global_route_usage_pct $usage global_route_overflow $overflow] [report_corners]]
write_guides $::env(RESULTS_DIR)/route.guide
write_stage 5_1_grt

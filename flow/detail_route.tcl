# Detailed route

source [file dirname [info script]]/corners.tcl
read_corner_stage 5_1_grt.odb

set_routing_layers -signal M2-M7 -clock M4-M7
if { ![grt::have_routes] } {
  utl::error FLW 701 "5_1_grt.odb holds no global routes"
}

# Route on the layers set above
detailed_route \
  -output_drc $::env(REPORTS_DIR)/5_2_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log \
  -droute_end_iter 64 \
  -drc_report_iter_step 5 \
  -verbose 1

# Count what is left
set violations 0
if { [file exists $::env(REPORTS_DIR)/5_2_route_drc.rpt] } {
  set report [open $::env(REPORTS_DIR)/5_2_route_drc.rpt r]
  set violations [regexp -all -line {^violation type} [read $report]]
  close $report
}
puts "drt: $violations violations left"
check_antennas -report_file $::env(REPORTS_DIR)/5_2_antennas.log

report_stage 5_2_detail_route [list router_violations $violations]
write_stage 5_2_route

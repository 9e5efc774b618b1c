# Fill and final database

source [file dirname [info script]]/corners.tcl
read_corner_stage 5_4_vt.odb

# Fill the empty sites
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Rename any net that bears an instance's name
# The repair stage named each reset gate's buffer and its output net alike,
# which a Verilog reader refuses. Names do not reach the layout.
set renamed 0
foreach net [[ord::get_db_block] getNets] {
  if { [[ord::get_db_block] findInst [$net getName]] != "NULL" } {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "finish: renamed $renamed nets that bore an instance's name"

# Write the final views ahead of extraction, which drops the router's patches
write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_final.sdc
puts "stage: wrote 6_final.odb, 6_final.def, 6_final.v and 6_final.sdc"

# Give M8 and M9 the extraction rules' resistance
# The platform leaves them at zero, which stops the grid analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Extract and time at both corners
# The kit has one set of extraction rules. The SPEF is read for each corner,
# since one read annotates only the first.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_final.spef
read_spef -corner slow $::env(RESULTS_DIR)/6_final.spef
read_spef -corner fast $::env(RESULTS_DIR)/6_final.spef
report_checks -path_delay max -corner slow -format end -group_path_count 10
report_checks -path_delay min -corner fast -format end -group_path_count 10
report_clock_skew
check_power_grid -net VDD
check_power_grid -net VSS
report_stage 6_final [report_corners]

# Save a picture of the routed design
save_image -resolution 0.1 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(REPORTS_DIR)/6_final.png
save_image -resolution 0.1 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  $::env(REPORTS_DIR)/6_final_clock.png

# Detailed placement

source [file dirname [info script]]/stage.tcl
read_stage 3_2_resize.odb

# Make the partial blockages soft. The detailed placer takes any blockage
# that is not soft as a full one, and would then evict the channel
# registers and, later, the hold buffers that the halos are kept for.
foreach blockage [[ord::get_db_block] getBlockages] {
  $blockage setSoft
}

# Legalize and check
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
write_stage 3_place
write_sdc -no_timestamp $::env(RESULTS_DIR)/3_place.sdc

# Estimate congestion by a global route that is not kept
source $::env(FASTROUTE_TCL)
utl::teeStringBegin
global_route -allow_congestion -verbose -congestion_report_file $::env(REPORTS_DIR)/3_3_congestion.rpt
set log [utl::teeStringEnd]
regexp -line {^Total\s+\d+\s+\d+\s+([0-9.]+)%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $log -> usage overflow

estimate_parasitics -placement
report_stage 3_3_detail_place [list global_route_usage_pct $usage global_route_overflow $overflow]

# Save a picture of the placed cells
save_image -resolution 0.1 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  $::env(REPORTS_DIR)/3_place.png

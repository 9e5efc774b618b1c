# Liberty model of the block at one corner

source [file dirname [info script]]/views.tcl
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_OUT)

# Read the final database with this corner's cells only
# With several corners in one session the fast view takes the slow
# corner's clock latency, which hides hold at the parent.
read_corner_libraries $corner
read_db $::env(HANDOFF_ODB)

# Read this corner's flat func constraints without the input drivers
# write_timing_model adds an input's driving cell to every arc from that
# input, the clock ports' to every clocked arc, and the parent times its
# own drivers, so every set_driving_cell is left out of this copy.
set source [open $out/sdc/dieppe_func_$corner.sdc]
set model_sdc [open $out/work/func_model.$corner.sdc w]
set dropped 0
foreach line [split [read $source] \n] {
  if { [string match set_driving_cell* $line] } {
    incr dropped
    continue
  }
  puts $model_sdc $line
}
close $source
close $model_sdc
set sta_preset_clear_arcs_enabled 1
read_sdc $out/work/func_model.$corner.sdc
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
puts "handoff: read sdc/dieppe_func_$corner.sdc without $dropped set_driving_cell lines"

# Read the parasitics after the constraints
read_parasitics $out/spef/dieppe.spef

# Report what the model is made from
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
puts "handoff: $corner setup [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"

# Write the model
file mkdir $out/lib
write_timing_model -library_name dieppe_$corner -cell_name dieppe $out/lib/dieppe_$corner.lib
puts "handoff: wrote lib/dieppe_$corner.lib"

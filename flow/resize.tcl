# Design repair after global placement

source [file dirname [info script]]/stage.tcl
read_stage 3_1_scan_stitch.odb

# Repair slew, capacitance and fanout on placement parasitics
estimate_parasitics -placement
repair_design
report_floating_nets

# Connect the supplies of new buffers
global_connect

estimate_parasitics -placement
report_stage 3_2_resize
write_stage 3_2_resize

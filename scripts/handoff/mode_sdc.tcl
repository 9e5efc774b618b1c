# Flat constraints of one mode

source [file dirname [info script]]/views.tcl
set mode $::env(HANDOFF_MODE)

# Read the final database at the slow corner
# The port budgets count from the register nearest the mean clock arrival,
# which is found with the extracted parasitics, as sign-off finds it.
read_corner_libraries SS
read_db $::env(HANDOFF_ODB)
read_parasitics $::env(HANDOFF_SIGNOFF)/parasitics/SS.spef

# Read the mode as sign-off does
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
source $::env(HANDOFF_ROOT)/sdc/dieppe_$mode.sdc
set_propagated_clock [all_clocks]
puts "handoff: read the $mode constraints, [llength [all_clocks]] clocks"

# Write them flat
write_sdc -no_timestamp -digits 4 $::env(HANDOFF_OUT)/sdc/dieppe_$mode.sdc
puts "handoff: wrote sdc/dieppe_$mode.sdc"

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

# Write them flat, under a header
# sta_preset_clear_arcs_enabled is a timer variable, which write_sdc leaves
# out, so the header asks the reader to set it.
set flat $::env(HANDOFF_OUT)/work/dieppe_$mode.flat.sdc
write_sdc -no_timestamp -digits 4 $flat
set stream [open $flat]
set body [read $stream]
close $stream
set stream [open $::env(HANDOFF_OUT)/sdc/dieppe_$mode.sdc w]
puts $stream "# Dieppe-MCDI $mode mode, flat"
puts $stream "# Written by make handoff (scripts/handoff/mode_sdc.tcl) from sdc/dieppe_$mode.sdc"
puts $stream "# on the final database. Times are in ps and capacitances in fF."
puts $stream "# The mode also traces the reset synchronizers' asynchronous clear to their"
puts $stream "# outputs: set sta_preset_clear_arcs_enabled to 1 in OpenSTA, or your timer's"
puts $stream "# equivalent, before you read this file."
puts -nonewline $stream $body
close $stream
puts "handoff: wrote sdc/dieppe_$mode.sdc, preset and clear arcs [expr { $::sta_preset_clear_arcs_enabled ? {on} : {off} }]"

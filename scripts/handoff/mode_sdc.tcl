# Flat constraints of one mode at one corner

source [file dirname [info script]]/views.tcl
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_OUT)

# Read the final database with this corner's cells only
# The port budgets count from the register nearest the mean clock arrival,
# which moves from corner to corner. Sign-off finds it with one corner
# loaded, so each corner gets a session and a file of its own.
read_corner_libraries $corner
read_db $::env(HANDOFF_ODB)
read_parasitics $out/spef/dieppe.spef

# Read the mode as sign-off does
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
source $::env(HANDOFF_ROOT)/sdc/dieppe_$mode.sdc
set_propagated_clock [all_clocks]
puts "handoff: read the $mode constraints at $corner, [llength [all_clocks]] clocks"

# List the reference register of each clock
set references {}
foreach clock [lsort [array names ::port_reference]] {
  set words $::port_reference($clock)
  set at [lsearch -exact $words -reference_pin]
  if { $at < 0 } {
    error "handoff: the port delays of $clock have no reference register"
  }
  set pin [get_full_name [lindex $words $at+1]]
  lappend references [list $clock $pin]
  puts "handoff: $mode $corner port delays of $clock count from $pin"
}
if { ![llength $references] } {
  error "handoff: no port delay of $mode at $corner has a reference register"
}

# Write them flat, under a header
# sta_preset_clear_arcs_enabled is a timer variable, which write_sdc leaves
# out, so the header asks the reader to set it.
set name dieppe_${mode}_$corner
set flat $out/work/$name.flat.sdc
write_sdc -no_timestamp -digits 4 $flat
set stream [open $flat]
set body [read $stream]
close $stream
set stream [open $out/sdc/$name.sdc w]
puts $stream "# Dieppe-MCDI $mode mode at $corner, flat"
puts $stream "# Written by make handoff (scripts/handoff/mode_sdc.tcl) from sdc/dieppe_$mode.sdc"
puts $stream "# on the final database with the $corner cells and the extracted parasitics."
puts $stream "# Times are in ps and capacitances in fF."
puts $stream "# The port delays count from the clock pin of the register nearest the mean"
puts $stream "# clock arrival at $corner, so use this file with the $corner cells only:"
foreach reference $references {
  puts $stream "#   [lindex $reference 0]: [lindex $reference 1]"
}
puts $stream "# The mode also traces the reset synchronizers' asynchronous clear to their"
puts $stream "# outputs: set sta_preset_clear_arcs_enabled to 1 in OpenSTA, or your timer's"
puts $stream "# equivalent, before you read this file."
puts -nonewline $stream $body
close $stream
puts "handoff: wrote sdc/$name.sdc, preset and clear arcs [expr { $::sta_preset_clear_arcs_enabled ? {on} : {off} }]"

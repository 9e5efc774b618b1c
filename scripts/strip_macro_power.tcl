# Macro Liberty without power

if {[llength $argv] != 2} {
  puts stderr "usage: tclsh scripts/strip_macro_power.tcl <in.lib> <out.lib>"
  exit 2
}
lassign $argv in_path out_path

set in_file [open $in_path r]
set lines [split [read $in_file] "\n"]
close $in_file

set kept {}
set depth 0
set dropped_groups 0
set dropped_leakage 0

foreach line $lines {
  # Skip the rest of a power group
  if {$depth > 0} {
    incr depth [regexp -all {\{} $line]
    incr depth -[regexp -all {\}} $line]
    continue
  }

  # Drop internal and leakage power groups
  # The IR check adds the specification's macro power on top of the
  # Liberty's own, so the copy must draw nothing. Timing stays as it is.
  if {[regexp {^\s*(internal_power|leakage_power)\s*\(} $line]} {
    incr dropped_groups
    set depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    continue
  }

  # Drop the cell's leakage figure
  if {[regexp {^\s*cell_leakage_power\s*:} $line]} {
    incr dropped_leakage
    continue
  }

  lappend kept $line
}

if {$depth != 0} {
  puts stderr "strip_macro_power: unbalanced braces in $in_path"
  exit 1
}
if {$dropped_groups == 0} {
  puts stderr "strip_macro_power: no power group found in $in_path"
  exit 1
}

file mkdir [file dirname $out_path]
set out_file [open $out_path w]
puts -nonewline $out_file [join $kept "\n"]
close $out_file

puts "strip_macro_power: [file tail $in_path] -> $out_path,\
  $dropped_groups power groups and $dropped_leakage leakage figures removed"

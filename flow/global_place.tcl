# Pin placement and global placement

source [file dirname [info script]]/stage.tcl
read_stage 2_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Spread the cells over a set share of the free area
set density [expr { [gpl::get_global_placement_uniform_density] / $::env(PLACE_SPREAD) }]
puts [format "place: target density %.3f" $density]

# Place once without pins
global_placement -skip_io -density $density

# Keep side pins below the macros that stand against each edge
set west_top [$core yMax]
set east_top [$core yMax]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  if { [$box xMin] - [$core xMin] < $dbu } {
    set west_top [expr { min($west_top, [$box yMin]) }]
  }
  if { [$core xMax] - [$box xMax] < $dbu } {
    set east_top [expr { min($east_top, [$box yMin]) }]
  }
}
set low [expr { double([$core yMin]) / $dbu + 2 }]
set west_top [expr { double($west_top) / $dbu - 2 }]
set east_top [expr { double($east_top) / $dbu - 2 }]
set south_left [expr { double([$core xMin]) / $dbu + 2 }]
set south_right [expr { double([$core xMax]) / $dbu - 2 }]

# Assign every port an edge by its interface
set sides {
  left  {clk rst_n win_* seed_*}
  right {luma_* vec_*}
  bottom {reg_* test_* scan_*}
}
set assigned 0
dict for {side patterns} $sides {
  set ports [get_ports $patterns]
  incr assigned [llength $ports]
  switch $side {
    left { set region "left:$low-$west_top" }
    right { set region "right:$low-$east_top" }
    bottom { set region "bottom:$south_left-$south_right" }
  }
  set_io_pin_constraint -pin_names $ports -region $region
  puts "pins: [llength $ports] on $region"
}
set signal_ports 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ni {POWER GROUND} } {
    incr signal_ports
  }
}
if { $assigned != $signal_ports } {
  utl::error FLW 301 "[expr { $signal_ports - $assigned }] ports have no edge"
}
place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) -min_distance 4 -min_distance_in_tracks

# Buffer the ports and place for timing and routability
buffer_ports
utl::teeStringBegin
global_placement -timing_driven -routability_driven -density $density
set log [utl::teeStringEnd]
set density_overflow [lindex [regexp -all -inline -line {^\s*\d+\s+\|\s+([0-9.]+)\s+\|} $log] end]
regexp {final weighted congestion:\s+([0-9.]+)} $log -> congestion

# Connect the supplies of new buffers
global_connect

estimate_parasitics -placement
report_stage 3_1_global_place [list density_overflow $density_overflow routing_congestion $congestion]
write_stage 3_1_global_place

# Timing ECO on the routed database
#
# Repairs setup on the routed design, timed on parasitics extracted from
# its own wires, by threshold-voltage swaps alone. The kit's LVT, RVT and
# SLVT cells share their footprint and pins, so a swap leaves every wire
# as it is and needs no routing.
#
# Tried and dropped here (see the runs' closure record): upsizing,
# buffering and hold buffers need rerouting, and detailed routing of the
# changed nets on this database broke the connectivity of 8,613 nets
# after a fresh global route; incremental global routing stopped at the
# first removed buffer (GRT-0703).

source [file dirname [info script]]/corners.tcl
read_corner_stage 5_2_route.odb

set block [ord::get_db_block]

# Extract the routed wires and read them at both corners
# The kit has one set of extraction rules, so the same SPEF serves both.
# Placement estimates are set up first, as the source for any net that
# the repair would change.
define_process_corner -ext_model_index 0 X
proc extract_both { name } {
  estimate_parasitics -placement
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  read_spef -corner slow $::env(RESULTS_DIR)/$name.spef
  read_spef -corner fast $::env(RESULTS_DIR)/$name.spef
}
extract_both 5_3_eco_before
puts "eco: before"
report_corners

# Note every cell's master before the repair
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Route globally in this session: the resizer's database callbacks update
# the global router's nets on every swap, and stop with a segmentation
# fault when the router holds none (a trial). The wires stay as they are.
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7
global_route

# Swap threshold voltages on the paths that miss setup
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_passes 200 \
  -sequence "vt_swap" -skip_pin_swap -skip_gate_cloning -skip_buffer_removal \
  -skip_size_down -skip_last_gasp -verbose

# Check that only the flavour of a cell changed
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $masters $name] } {
    utl::error FLW 801 "the ECO added $name"
  }
  set old [dict get $masters $name]
  set new [[$inst getMaster] getName]
  if { $old != $new } {
    if { [regsub {_ASAP7_75t_(L|R|SL)$} $old {} ] != [regsub {_ASAP7_75t_(L|R|SL)$} $new {}] } {
      utl::error FLW 802 "the ECO changed $name from $old to $new, not only its flavour"
    }
    incr swapped
  }
}
if { [dict size $masters] != [llength [$block getInsts]] } {
  utl::error FLW 803 "the ECO removed cells"
}
puts "eco: $swapped cells swapped to another threshold voltage"

# Time the result
extract_both 5_3_eco_after
puts "eco: after"
report_checks -path_delay max -corner slow -format end -group_path_count 10
report_checks -path_delay min -corner fast -format end -group_path_count 10
report_checks -path_delay min -corner slow -format end -group_path_count 10
report_stage 5_3_eco [concat [list vt_swapped_cells $swapped] [report_corners]]
write_stage 5_3_eco

# Ready select delays

# Delay the direct branch of each ready select
# vec_ready and luma_tready reach every output register through a kept
# AO22, straight into A1 and through an inverter into B1. Hold repair
# pads the register's D pin, which delays the inverted branch as well, and
# refuses where the flow's timing of that branch shows no setup to spare.
# Run F3 left vec_data 8.4 ps short of hold at FF, while sign-off gave the
# same endpoint 52.1 ps of setup at SS. The flow's timing of these paths
# reads far below sign-off's (vec_data[14] about +3 ps at global route in
# run G3 against +52.1 ps in F3), so their setup is not consulted here: the
# ECO stage, which times sign-off's func mode, trades any rest. A buffer
# ahead of the A1 pins that miss the hold target delays only the branch
# where hold binds.
proc delay_ready_branches { hold_target } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set groups {}
  foreach pin [get_pins -quiet {u_vector_out.u_*_select.g_bit*.u_select/A1 u_luma_out.u_*_select.g_bit*.u_select/A1}] {
    if { [get_property $pin slack_min] < $hold_target } {
      dict lappend groups [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }
  set count 0
  dict for {net pins} $groups {
    set sum_x 0
    set sum_y 0
    foreach pin $pins {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
    }
    set name "ready_delay_[incr count]_[clock clicks]"
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pins \
      -location [list [expr { double($sum_x) / [llength $pins] / $dbu }] [expr { double($sum_y) / [llength $pins] / $dbu }]] \
      -buffer_name $name -net_name ${name}_net
    puts "grt: [llength $pins] ready select pins on $net take a delay buffer"
  }
  return $count
}

# Hold repair

# Repair hold, the scan links to a smaller margin
# The scan links join a flop's output straight to the next flop's scan
# input, where the flow's margin alone put a buffer on half of them. They
# are repaired to 10 ps and every other endpoint to 15 ps. The kit's hold
# buffers (HB*xp67), which the platform bars, are freed for this, since
# one of them gives the delay of several plain buffers. No hold buffer
# goes where setup would keep less than 35 ps, except in a last pass for
# the port inputs whose budgets leave both setup and hold short, which
# keeps setup met only. In trial T8, vec_ready reached u_vector_out.vec_valid
# with 31 ps of setup at SS and 26.5 ps short of hold at FF after global
# route. That pass uses the plain buffers again, since the repair takes the
# hold cell with the most delay, about 110 ps at SS for HB4xp67, which no
# such path can take (run RC6 left vec_data 14 ps short after the tree's
# repair).
proc repair_hold { } {
  set scan_inputs {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match SDFH* [[$inst getMaster] getName]] } {
      lappend scan_inputs [sta::find_pin "[$inst getName]/SI"]
    }
  }
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]
  set_false_path -hold -to $scan_inputs
  repair_timing -hold -hold_margin 15 -setup_margin 35 -max_buffer_percent 20 -verbose
  unset_path_exceptions -hold -to $scan_inputs
  repair_timing -hold -hold_margin 10 -setup_margin 35 -max_buffer_percent 20 -verbose
  set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]
  repair_timing -hold -hold_margin 10 -max_buffer_percent 20 -verbose
}

# Input port hold of one mode at one corner

set mode $::env(INPUT_HOLD_MODE)
set corner $::env(INPUT_HOLD_CORNER)
set variant $::env(INPUT_HOLD_VARIANT)
puts "input_hold: $mode mode, $corner corner, $variant inputs"
suppress_message STA 1212

if { [catch {

# Read the corner's cells and the macros
foreach library [split $::env(INPUT_HOLD_LIBERTY) \n] {
  read_liberty $library
}

# Read the layout and its parasitics
read_db $::env(INPUT_HOLD_ODB)
set spef $::env(INPUT_HOLD_SPEF)
proc read_parasitics { spef } {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
}
read_parasitics $spef
puts "input_hold: read [llength [[ord::get_db_block] getInsts]] instances and [file tail $spef]"

# Make every input an ideal edge at the clock
# For the ideal run, the constraints' driving cells are dropped and every
# minimum input delay is set to 0 as it is read, so that each port keeps
# the clock and reference pin that its mode gives it.
if { $variant eq "ideal" } {
  rename ::set_driving_cell ::constrained_driving_cell
  proc ::set_driving_cell { args } {
    puts "input_hold: driving cell of [llength [lindex $args end]] ports dropped"
  }
  rename ::set_input_delay ::constrained_input_delay
  proc ::set_input_delay { args } {
    if { "-max" in $args && "-min" ni $args } {
      ::constrained_input_delay {*}$args
    } elseif { "-min" in $args } {
      ::constrained_input_delay {*}[lreplace $args end-1 end-1 0]
    } else {
      ::constrained_input_delay -max {*}$args
      ::constrained_input_delay -min {*}[lreplace $args end-1 end-1 0]
    }
  }
}

# Read the mode
# The order is sign-off's: the constraints after the parasitics, then the
# parasitics again, because a port budget that asks for the clock arrival
# leaves each net's reduced model behind.
set ::clock_tree_built 1
cd $::env(INPUT_HOLD_ROOT)
read_sdc $::env(INPUT_HOLD_SDC)
foreach clock [all_clocks] {
  if { ![$clock is_virtual] } {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
if { $variant eq "ideal" } {
  set_input_transition 0 [get_ports -filter "direction == input"]
}
read_parasitics $spef
puts [format "input_hold: read %s, worst hold %.2f ps" [file tail $::env(INPUT_HOLD_SDC)] [expr { [sta::worst_slack_cmd min] * 1e12 }]]

# Report the worst hold of each port group
set clocks {clk reg_clk test_clk}
set groups {
  win {win_tdata* win_tvalid win_tlast win_tuser}
  seed {seed_tdata* seed_tvalid seed_tlast seed_tuser}
  luma luma_tready
  vec vec_ready
  reg {reg_req reg_write reg_addr* reg_wdata*}
  scan scan_in*
  test {test_mode scan_en}
  reset {rst_n reg_rst_n}
}
set grouped {}
dict for {group patterns} $groups {
  set ports [get_ports $patterns]
  if { ![llength $ports] } {
    error "no port matches $patterns"
  }
  set worst INF
  set worst_port ""
  set checked 0
  foreach port $ports {
    dict set grouped [get_full_name $port] 1
    set slack [get_property $port slack_min]
    if { $slack eq "INF" } {
      continue
    }
    incr checked
    if { $worst eq "INF" || $slack < $worst } {
      set worst $slack
      set worst_port $port
    }
  }
  set end -
  set pair -
  if { $worst_port ne "" } {
    set end_slacks {}
    foreach endpoint [get_fanout -from $worst_port -flat -endpoints_only] {
      set slack [get_property $endpoint slack_min]
      if { $slack ne "INF" } {
        lappend end_slacks [list $slack $endpoint]
      }
    }
    foreach entry [lsort -real -index 0 $end_slacks] {
      set found 0
      foreach path_end [find_timing_paths -to [lindex $entry 1] -path_delay min -group_path_count 1] {
        if { [get_full_name [get_property $path_end startpoint]] eq [get_full_name $worst_port] } {
          set end [get_full_name [get_property $path_end endpoint]]
          set pair [join [lmap property {startpoint_clock endpoint_clock} {
            set clock [get_property $path_end $property]
            expr { $clock eq "" || $clock eq "NULL" ? "-" : [get_name $clock] }
          }] >]
          set found 1
          break
        }
      }
      if { $found } {
        break
      }
    }
    set worst [format %.2f $worst]
    set worst_port [get_full_name $worst_port]
  }
  puts "GROUP $group [llength $ports] $checked $worst [expr { $worst_port eq "" ? "-" : $worst_port }] $end $pair"
}

# Check that every input is in a group
foreach port [all_inputs] {
  set name [get_full_name $port]
  if { ![dict exists $grouped $name] && $name ni $clocks && [sta::pin_direction $port] eq "input" } {
    error "input $name is in no group"
  }
}

} message] } {
  puts "input_hold: FAIL, cannot run: $message"
  exit 2
}
puts DONE

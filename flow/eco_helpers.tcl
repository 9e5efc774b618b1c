# ECO helpers

# Rename every net that bears an instance's name
proc rename_clashing_nets { } {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    if { [$block findInst [$net getName]] != "NULL" } {
      $net rename "[$net getName]_net"
      incr renamed
    }
  }
  puts "eco: renamed $renamed nets that bore an instance's name"
}

# Count the routed signal nets and their wire shapes
# A signal net with two or more terminals and no wire goes into the list of
# unrouted nets.
proc wire_census { } {
  set routed 0
  set shapes 0
  set entries 0
  set unrouted {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set wire [$net getWire]
    if { $wire != "NULL" } {
      incr routed
      incr shapes [$wire count]
      incr entries [$wire length]
    } elseif { [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 } {
      lappend unrouted [$net getName]
    }
  }
  return [dict create routed $routed shapes $shapes entries $entries unrouted $unrouted]
}

# Stop if any wire went missing or changed since the first census
proc check_wires { before after } {
  set unrouted [dict get $after unrouted]
  puts [format "eco: wires before %d nets, %d shapes; after %d nets, %d shapes; %d unrouted" \
    [dict get $before routed] [dict get $before shapes] \
    [dict get $after routed] [dict get $after shapes] [llength $unrouted]]
  if { [llength $unrouted] } {
    utl::error FLW 801 "[llength $unrouted] signal nets have no wire, [lrange $unrouted 0 9]"
  }
  foreach key {routed shapes entries} {
    if { [dict get $after $key] != [dict get $before $key] } {
      utl::error FLW 802 "wire $key changed from [dict get $before $key] to [dict get $after $key]"
    }
  }
}

# Describe one shape of a master
proc shape { owner box } {
  set layer [$box getTechLayer]
  return [list $owner [expr { $layer == "NULL" ? "" : [$layer getName] }] \
    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Describe a master's outline, pin shapes and routing obstructions
# Implant shapes differ between the flavours and stay out.
proc footprint { master } {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [shape [$mterm getName] $box]
      }
    }
  }
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if { $layer == "NULL" || [$layer getType] in {ROUTING CUT} } {
      lappend shapes [shape OBS $box]
    }
  }
  return [list [$master getWidth] [$master getHeight] [lsort $shapes]]
}

# Stop unless two masters share outline and pin shapes
proc check_footprint { from to } {
  if { [footprint $from] ne [footprint $to] } {
    utl::error FLW 803 "[$from getName] and [$to getName] differ in outline or pin shapes"
  }
}

# Threshold-voltage flavours from the slowest to the fastest
set ::flavours {R L SL}

# Find the master one flavour faster (step 1) or slower (step -1), if any
proc flavour_step { master step } {
  if { ![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [$master getName] -> stem flavour] } {
    return NULL
  }
  set index [expr { [lsearch $::flavours $flavour] + $step }]
  if { $index < 0 || $index >= [llength $::flavours] } {
    return NULL
  }
  return [[ord::get_db] findMaster $stem[lindex $::flavours $index]]
}

# Cells on a clock port's own trunk to the core root multiplexer
# In shift and capture every phase clock starts at the test_clk port and
# reaches the core root multiplexer over a trunk of its own, which no func
# clock uses: the port buffer, the trunk buffers and the test-mode gate;
# clk has a trunk of its own in the same way. The walk goes back from the
# core root multiplexer through combinational cells to the port and returns the cells
# on the way, the multiplexer left out.
proc port_trunk_cells { port } {
  set block [ord::get_db_block]
  set mux_net [$block findNet u_clock_reset.u_core_root_mux.mux_out]
  if { $mux_net == "NULL" } {
    utl::error FLW 830 "net u_clock_reset.u_core_root_mux.mux_out is missing"
  }
  set root ""
  foreach iterm [$mux_net getITerms] {
    if { [$iterm isOutputSignal] } {
      set root [$iterm getInst]
    }
  }
  if { $root eq "" } {
    utl::error FLW 831 "the core root multiplexer has no driver"
  }
  set cells {}
  set stack [list [list $root {}]]
  while { [llength $stack] } {
    set stack [lassign $stack entry]
    lassign $entry inst path
    foreach iterm [$inst getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set net [$iterm getNet]
      if { $net == "NULL" } {
        continue
      }
      if { [lsearch -exact [lmap b [$net getBTerms] { $b getName }] $port] >= 0 } {
        foreach cell $path {
          dict set cells [$cell getName] $cell
        }
        continue
      }
      foreach driver [$net getITerms] {
        set master [[$driver getInst] getMaster]
        if { [$master isSequential] || [$master isBlock] } {
          continue
        }
        if { [$driver isOutputSignal] && [llength $path] < 20 } {
          lappend stack [list [$driver getInst] [concat $path [list [$driver getInst]]]]
        }
      }
    }
  }
  if { ![dict size $cells] } {
    utl::error FLW 832 "no path from $port to the core root multiplexer [$root getName]"
  }
  return [dict values $cells]
}

# Step the test clock's trunk to the fastest flavour
# Release 1.2 holds every clock's insertion delay to release 1.1's. The
# skew trim raised the early registers, and shift_clk3's mean arrival came
# out 4.7 ps later than release 1.1's at SS in run RC7, the phase counter's
# (test_clk in func) 0.5 ps. Every phase clock passes the test clock's
# trunk, which no func clock uses, so an SLVT trunk moves every phase clock
# earlier by the same amount and no skew within a clock changes; the phase
# counter shares only the port buffer. The swaps keep each cell's
# footprint, so no wire changes.
proc fast_test_trunk { } {
  set db [ord::get_db]
  set swapped 0
  foreach inst [port_trunk_cells test_clk] {
    set old [[$inst getMaster] getName]
    if { ![regsub {_ASAP7_75t_(L|R)$} $old {_ASAP7_75t_SL} new] } {
      puts "eco: trunk [$inst getName] stays $old"
      continue
    }
    set master [$db findMaster $new]
    if { $master == "NULL" } {
      utl::error FLW 833 "no master $new for [$inst getName]"
    }
    check_footprint [$inst getMaster] $master
    $inst swapMaster $master
    puts "eco: trunk [$inst getName] $old -> $new"
    incr swapped
  }
  puts "eco: $swapped test clock trunk cells stepped to SLVT"
  return $swapped
}

# Step the clock cells above late registers to the fastest flavour
# Release 1.2 holds clk's registers within 75 ps of each other at SS. In
# run RC8's tree stage one register, u_mbist.g_macro[8].failed, stood
# 41.7 ps after the mean on placement estimates, alone on a slew repeater
# below its unit's clock gate, and the next 30.9 ps; routed, RC7's latest
# registers had moved from 28.5 to 45.7 ps after the mean. On the routed
# database the ECO reads each clk register's arrival at slow as sign-off
# measures it (midway between the early and the late arrival), and steps to
# SLVT every buffer or clock gate above a register later than the mean
# plus late_ps whose registers all lie later than the mean plus keep_ps,
# so that no register below it becomes early. Flavour swaps keep the
# footprint, so no wire changes; the setup and hold passes that follow
# see the new arrivals. On RC7's routed database (trial TB3) the step
# stepped three cells above u_window_fetch.g_history[1]'s late registers
# and took clk's spread at slow from 74.7 to 55.6 ps in the ECO's view.
proc clock_arrivals { clock corner } {
  set found {}
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  if { ![dict exists $all $clock] } {
    utl::error FLW 834 "no register arrival found for $clock"
  }
  dict for {pin corners} [dict get $all $clock] {
    if { [dict exists $corners $corner] } {
      dict set found [sta::sta_to_db_pin $pin] [expr { [dict get $corners $corner] * 1e12 }]
    }
  }
  return $found
}

proc arrival_spread { arrivals } {
  set values [dict values $arrivals]
  set mean [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
  return [list $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

proc fast_late_branches { clock corner late_ps keep_ps } {
  set block [ord::get_db_block]
  set arrivals [clock_arrivals $clock $corner]
  lassign [arrival_spread $arrivals] mean earliest latest
  puts [format "eco: %s at %s before the late-branch step: %d registers, mean %.1f ps, %.1f to %.1f ps, spread %.1f ps" \
    $clock $corner [dict size $arrivals] $mean $earliest $latest [expr { $latest - $earliest }]]
  # Tree cells above each register, nearest first, and the registers below
  # each tree cell
  set below {}
  set chains {}
  dict for {iterm value} $arrivals {
    set name $iterm
    set chain {}
    set net [$iterm getNet]
    while { $net != "NULL" } {
      set driver ""
      foreach candidate [$net getITerms] {
        if { [$candidate isOutputSignal] } {
          set driver [$candidate getInst]
        }
      }
      if { $driver eq "" } {
        break
      }
      set master [[$driver getMaster] getName]
      if { [string match BUF* $master] } {
        set input [$driver findITerm A]
      } elseif { [string match ICG* $master] } {
        set input [$driver findITerm CLK]
      } else {
        break
      }
      lappend chain $driver
      dict lappend below [$driver getName] $value
      set net [$input getNet]
    }
    dict set chains $name $chain
  }
  # Any SRAM clock pin below a cell keeps it as it is, since the SRAMs'
  # planned lead is tuned to it
  set pinned {}
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] == "NULL" || [[$iterm getNet] getSigType] ne "CLOCK" } {
        continue
      }
      set net [$iterm getNet]
      while { $net != "NULL" } {
        set driver ""
        foreach candidate [$net getITerms] {
          if { [$candidate isOutputSignal] } {
            set driver [$candidate getInst]
          }
        }
        if { $driver eq "" } {
          break
        }
        dict set pinned [$driver getName] 1
        set input [expr { [string match ICG* [[$driver getMaster] getName]] ? [$driver findITerm CLK] : [$driver findITerm A] }]
        if { $input == "NULL" } {
          break
        }
        set net [$input getNet]
      }
    }
  }
  set stepped {}
  dict for {name value} $arrivals {
    if { $value <= $mean + $late_ps } {
      continue
    }
    foreach inst [dict get $chains $name] {
      set cell [$inst getName]
      if { [dict exists $stepped $cell] || [dict exists $pinned $cell] } {
        continue
      }
      if { [tcl::mathfunc::min {*}[dict get $below $cell]] <= $mean + $keep_ps } {
        break
      }
      set old [[$inst getMaster] getName]
      if { ![regsub {_ASAP7_75t_(L|R)$} $old {_ASAP7_75t_SL} new] } {
        continue
      }
      set master [[ord::get_db] findMaster $new]
      if { $master == "NULL" } {
        continue
      }
      check_footprint [$inst getMaster] $master
      $inst swapMaster $master
      dict set stepped $cell $old
      puts "eco: late branch $cell $old -> $new, [llength [dict get $below $cell]] registers below"
    }
  }
  set arrivals [clock_arrivals $clock $corner]
  lassign [arrival_spread $arrivals] mean earliest latest
  puts [format "eco: %s at %s after the late-branch step: %d cells to SLVT, mean %.1f ps, %.1f to %.1f ps, spread %.1f ps" \
    $clock $corner [dict size $stepped] $mean $earliest $latest [expr { $latest - $earliest }]]
  return [dict size $stepped]
}

# Step the drivers of slow clock pins to the fastest flavour
# The mode constraints hold every pin of the clock trees to 60 ps at every
# corner, and the project measures it at every tree pin. In run RC8 one
# register's clock pin, u_mbist.g_macro[9].failed, read 61.3 ps at SS,
# alone at the end of a long leaf wire from a BUFx16f; sign-off's own
# slew check passed. Here
# every load of a clock net is timed at slow, and the driver of each net
# with a pin over the limit steps to SLVT, whose stronger drive lowers the
# slew on the same wire. Flavour swaps keep the footprint. On RC9's routed
# database (trial TB4) two drivers stepped, and the own clock-tree script
# then read 59.7 ps at SS, where RC9 read 61.5 ps.
proc clock_pin_loads { } {
  set block [ord::get_db_block]
  set queue [lmap port {clk test_clk reg_clk} { [$block findBTerm $port] getNet }]
  set seen {}
  set loads {}
  while { [llength $queue] } {
    set queue [lassign $queue net]
    if { [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      lappend loads $iterm
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if { [$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]]) } {
        continue
      }
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $loads
}

proc clock_net_slews { } {
  sta::worst_slack_cmd max
  set slews {}
  foreach iterm [clock_pin_loads] {
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if { $pin eq "NULL" } {
      continue
    }
    set slew [get_property $pin slew_max]
    set net [[$iterm getNet] getName]
    if { ![dict exists $slews $net] || $slew > [dict get $slews $net] } {
      dict set slews $net $slew
    }
  }
  return $slews
}

proc fast_slow_clock_pins { limit_ps } {
  set block [ord::get_db_block]
  set slews [clock_net_slews]
  set worst [tcl::mathfunc::max 0.0 {*}[dict values $slews]]
  puts [format "eco: clock pins before the slew step: %d nets, worst %.1f ps, limit %.1f ps" [dict size $slews] $worst $limit_ps]
  set stepped 0
  dict for {name slew} $slews {
    if { $slew <= $limit_ps } {
      continue
    }
    set driver ""
    foreach iterm [[$block findNet $name] getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" } {
      puts "eco: clock net $name at [format %.1f $slew] ps has no driver to step"
      continue
    }
    set old [[$driver getMaster] getName]
    if { ![regsub {_ASAP7_75t_(L|R)$} $old {_ASAP7_75t_SL} new] || [[ord::get_db] findMaster $new] == "NULL" } {
      puts "eco: clock net $name at [format %.1f $slew] ps, driver [$driver getName] $old has no faster flavour"
      continue
    }
    check_footprint [$driver getMaster] [[ord::get_db] findMaster $new]
    $driver swapMaster [[ord::get_db] findMaster $new]
    incr stepped
    puts [format "eco: clock slew %s %s -> %s for %s at %.1f ps" [$driver getName] $old $new $name $slew]
  }
  set slews [clock_net_slews]
  set worst [tcl::mathfunc::max 0.0 {*}[dict values $slews]]
  puts [format "eco: clock pins after the slew step: %d drivers to SLVT, worst %.1f ps" $stepped $worst]
  return $stepped
}

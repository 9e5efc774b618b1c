# Routed clock slew: move the drivers of clock nets over the limit
#
# OpenROAD's router and its parasitic estimate apply the clock layers and
# the clock wire RC only to clock nets that clock no register, so a leaf
# net is routed on the signal layers like any signal: in run RC14 more
# than half of the clock wire lay on M2 and M3. The tree stage judges
# slew on placement estimates, which read such a leaf low once the router
# takes it round a detour. This stage reads the routed database with its
# extracted parasitics at SS and the func constraints, and moves the
# driver of every clock net whose worst load passes the limit:
# - a net with one load, such as a step of an SRAM clock chain, takes a
#   BUFx8 repeater halfway along, which splits the wire in two;
# - the driver of any other net goes to the median point of its loads, so
#   that the longest branch shortens and the driver's input net takes the
#   distance; for a leaf that input net clocks no register and is routed
#   on M4 to M7;
# - where the driver stands at that point already, its loads more than
#   20 um away, if not all, take a BUFx8 repeater halfway to their median
#   point.
# Only repeaters change the netlist. The stage runs twice. CLOCK_MOVE_STEP=plan
# reads the routed database and writes the moves; CLOCK_MOVE_STEP=apply
# makes them on the global-routed database, each driver on the nearest
# free site so that no other cell moves, updates the global routes of the
# moved nets and routes the block in detail again. Detailed routing on top
# of the old wires was tried first: on RC15's routed database it stopped
# with DRT-1231 at a flop's D pin far from any moved cell, whose only
# access points the old wires covered. The next stage extracts the new
# wires and times every mode.

source [file dirname [info script]]/stage.tcl
source [file dirname [info script]]/eco_helpers.tcl

# 3 ps under the mode constraints' 60 ps, as the ECO's slew step
set move_limit [expr { [info exists ::env(CLOCK_MOVE_LIMIT)] ? $::env(CLOCK_MOVE_LIMIT) : 57.0 }]
# A driver closer than this to its new place stays
set move_least 3.0
# Loads farther than this from a central driver take a repeater; in run
# RC17 the two such nets over the limit had one load 37 and 64 um away
# and the others within 3 um
set far_reach 20.0

set move_step [expr { [info exists ::env(CLOCK_MOVE_STEP)] ? $::env(CLOCK_MOVE_STEP) : "plan" }]
set plan_file $::env(RESULTS_DIR)/5_2_move_plan.txt


# Whether an input pin clocks a register or a macro directly
proc sink_pin { iterm } {
  set master [[$iterm getInst] getMaster]
  return [expr { [$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]]) }]
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc median { values } {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr { [llength $sorted] / 2 }]]
}

# The nearest free, legal place for a cell around a point: the same
# orientation as its row, on the site grid, overlapping no other cell,
# within 12 um across and 6 rows up or down. Nothing else moves, so the
# routed neighbours keep their wires and pin access.
proc free_spot { inst target_x target_y { master "" } } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set width [[expr { $master eq "" ? [$inst getMaster] : $master }] getWidth]
  set reach [expr { 12 * $dbu }]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set distance [expr { abs(([$box yMin] + [$box yMax]) / 2 - $target_y) }]
    if { $distance <= 6 * [$box dy] + [$box dy] } {
      lappend rows [list $distance $row]
    }
  }
  set best ""
  foreach entry [lsort -integer -index 0 $rows] {
    lassign $entry row_distance row
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set busy {}
    foreach other [$block getInsts] {
      if { $other eq $inst } {
        continue
      }
      set other_box [$other getBBox]
      if { [$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]
           || [$other_box xMax] < $target_x - $reach - $width || [$other_box xMin] > $target_x + $reach + $width } {
        continue
      }
      lappend busy [list [$other_box xMin] [$other_box xMax]]
    }
    set start [expr { [$box xMin] + (($target_x - $width / 2 - [$box xMin]) / $site) * $site }]
    for { set step 0 } { $step * $site <= $reach } { incr step } {
      foreach x [list [expr { $start + $step * $site }] [expr { $start - $step * $site }]] {
        if { $x < [$box xMin] || $x + $width > [$box xMax] } {
          continue
        }
        set clear 1
        foreach span $busy {
          if { $x < [lindex $span 1] && $x + $width > [lindex $span 0] } {
            set clear 0
            break
          }
        }
        if { $clear } {
          set cost [expr { abs($x + $width / 2 - $target_x) + $row_distance }]
          if { $best eq "" || $cost < [lindex $best 0] } {
            set best [list $cost $x [$box yMin] [$row getOrient]]
          }
          break
        }
      }
      if { $best ne "" && $step * $site > [lindex $best 0] } {
        break
      }
    }
  }
  return [expr { $best eq "" ? "" : [lrange $best 1 end] }]
}

# Where a repeater splits the wire from a driver to its loads' median
# point: the free site nearest the middle of the line between them, else
# nearest a point 40%, 60%, 30% or 70% of the way. A site within a tenth
# of the way of either end splits nothing: in a trial on RC17's database
# the nearest site to a point beside a macro lay 1.7 um from the driver of
# a 39 um net. Where the middle lies over a macro, the router takes the
# net round the macro's edge (RC17: along its south edge on M4, 95 um of
# wire for 39 um of distance), so the repeater may then stand just
# outside the middle of any edge of that macro, whichever gives the
# shortest way. Returns the target, the site's distances from the driver
# and the loads, or "" where no site serves.
proc split_site { repeater from_x from_y to_x to_y } {
  set block [ord::get_db_block]
  set half_x [expr { [$repeater getWidth] / 2 }]
  set half_y [expr { [$repeater getHeight] / 2 }]
  set targets {}
  foreach share {0.5 0.4 0.6 0.3 0.7} {
    lappend targets [list [expr { int($from_x + $share * ($to_x - $from_x)) }] \
      [expr { int($from_y + $share * ($to_y - $from_y)) }] straight]
  }
  set mid_x [expr { int(($from_x + $to_x) / 2) }]
  set mid_y [expr { int(($from_y + $to_y) / 2) }]
  set gap [expr { [$repeater getHeight] }]
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set box [$inst getBBox]
    if { $mid_x < [$box xMin] || $mid_x > [$box xMax] || $mid_y < [$box yMin] || $mid_y > [$box yMax] } {
      continue
    }
    lappend targets [list $mid_x [expr { [$box yMin] - $gap }] around] \
      [list $mid_x [expr { [$box yMax] + $gap }] around] \
      [list [expr { [$box xMin] - $gap }] $mid_y around] \
      [list [expr { [$box xMax] + $gap }] $mid_y around]
  }
  set best ""
  foreach target $targets {
    lassign $target target_x target_y way
    set spot [free_spot "" $target_x $target_y $repeater]
    if { $spot eq "" } {
      continue
    }
    set spot_x [expr { [lindex $spot 0] + $half_x }]
    set spot_y [expr { [lindex $spot 1] + $half_y }]
    set near [expr { abs($spot_x - $from_x) + abs($spot_y - $from_y) }]
    set far [expr { abs($spot_x - $to_x) + abs($spot_y - $to_y) }]
    if { min($near, $far) < 0.1 * ($near + $far) } {
      continue
    }
    if { $way eq "straight" } {
      return [list $target_x $target_y $near $far]
    }
    if { $best eq "" || $near + $far < [lindex $best 2] + [lindex $best 3] } {
      set best [list $target_x $target_y $near $far]
    }
  }
  return $best
}

if { $move_step eq "plan" } {
  source $::env(PLATFORM_TCL)
  define_corners slow
  foreach lib [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty -corner slow $lib
  }
  read_db $::env(RESULTS_DIR)/5_2_route.odb
  rename_clashing_nets
  read_spef -corner slow $::env(RESULTS_DIR)/5_2_route.spef
  set ::clock_tree_built 1
  read_sdc $::env(ECO_SDC)
  set_propagated_clock [all_clocks]
  puts "move: read 5_2_route.odb with 5_2_route.spef and [file tail $::env(ECO_SDC)] at slow"

  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set slews [clock_net_slews]
  set worst [tcl::mathfunc::max 0.0 {*}[dict values $slews]]
  set over [dict filter $slews script {name slew} { expr { $slew > $move_limit } }]
  puts [format "move: %d clock nets, worst %.1f ps at SS, %d over %.1f ps" [dict size $slews] $worst [dict size $over] $move_limit]

  # Plan every move before any cell moves
  set moves {}
  dict for {name slew} $over {
    set net [$block findNet $name]
    set output [net_driver $net]
    if { $output == "NULL" } {
      puts "move: $name at [format %.1f $slew] ps has no cell driver, left"
      continue
    }
    set driver [$output getInst]
    set input [$driver findITerm A]
    if { $input == "NULL" || ![string match BUF* [[$driver getMaster] getName]] } {
      puts "move: $name at [format %.1f $slew] ps, driver [$driver getName] is no buffer, left"
      continue
    }
    set xs {}
    set ys {}
    set leaf 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
      if { [sink_pin $iterm] } {
        set leaf 1
      }
    }
    set target_x [median $xs]
    set target_y [median $ys]
    lassign [$output getAvgXY] found old_x old_y
    if { [llength $xs] == 1 } {
      # One load: a repeater halfway splits the wire in two
      set kind split
      set target_x [expr { ($target_x + $old_x) / 2 }]
      set target_y [expr { ($target_y + $old_y) / 2 }]
      set distance [expr { double(abs($target_x - $old_x) + abs($target_y - $old_y)) / $dbu }]
    } else {
      set kind [expr { $leaf ? "leaf" : "spread" }]
      set distance [expr { double(abs($target_x - $old_x) + abs($target_y - $old_y)) / $dbu }]
      if { $distance < $move_least } {
        # The driver is central already: the loads far from it, if not
        # all, take a repeater halfway to their median point
        set far {}
        set far_xs {}
        set far_ys {}
        foreach iterm [$net getITerms] {
          if { ![$iterm isInputSignal] } {
            continue
          }
          lassign [$iterm getAvgXY] found x y
          if { abs($x - $old_x) + abs($y - $old_y) > $far_reach * $dbu } {
            lappend far "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            lappend far_xs $x
            lappend far_ys $y
          }
        }
        if { [llength $far] == 0 || [llength $far] == [llength $xs] } {
          puts [format "move: %s at %.1f ps, driver %s already %.1f um from its place, left" $name $slew [$driver getName] $distance]
          continue
        }
        set kind split
        set target_x [expr { ([median $far_xs] + $old_x) / 2 }]
        set target_y [expr { ([median $far_ys] + $old_y) / 2 }]
        set distance [expr { double(abs($target_x - $old_x) + abs($target_y - $old_y)) / $dbu }]
        puts [format "move: %s at %.1f ps, driver %s central, %d of %d loads beyond %.0f um take a repeater" \
          $name $slew [$driver getName] [llength $far] [llength $xs] $far_reach]
        lappend moves [list $driver $name $slew $target_x $target_y $distance $kind $far]
        continue
      }
    }
    lappend moves [list $driver $name $slew $target_x $target_y $distance $kind {}]
  }


  set out [open $plan_file w]
  foreach move $moves {
    lassign $move driver name slew target_x target_y distance kind loads
    puts $out [list [$driver getName] $name $slew $target_x $target_y $distance $kind $loads]
  }
  close $out
  puts "move: planned [llength $moves] moves in [file tail $plan_file]"
  exit
}
if { $move_step ne "apply" } {
  utl::error FLW 903 "CLOCK_MOVE_STEP $move_step is neither plan nor apply"
}

source [file dirname [info script]]/corners.tcl
read_corner_stage 5_1_grt.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set moves {}
set in [open $plan_file r]
foreach line [split [string trim [read $in]] "\n"] {
  if { $line eq "" } {
    continue
  }
  lassign $line driver_name name slew target_x target_y distance kind loads
  set driver [$block findInst $driver_name]
  if { $driver == "NULL" } {
    utl::error FLW 904 "planned driver $driver_name is not in 5_1_grt.odb"
  }
  lappend moves [list $driver $name $slew $target_x $target_y $distance $kind $loads]
}
close $in
puts "move: read [llength $moves] planned moves, applying them to 5_1_grt.odb"

if { ![grt::have_routes] } {
  utl::error FLW 901 "5_1_grt.odb holds no global routes to route incrementally"
}
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental
set moved 0
set split 0
foreach move $moves {
  lassign $move driver name slew target_x target_y distance kind loads
  set cell $driver
  if { $kind eq "split" } {
    set net [$block findNet $name]
    if { $net == "NULL" } {
      utl::error FLW 907 "planned net $name is not in 5_1_grt.odb"
    }
    # The planned far loads, or else the net's one load
    set load_terms {}
    if { [llength $loads] } {
      foreach pin_name $loads {
        set slash [string last / $pin_name]
        set inst [$block findInst [string range $pin_name 0 [expr { $slash - 1 }]]]
        set iterm [expr { $inst == "NULL" ? "NULL" : [$inst findITerm [string range $pin_name [expr { $slash + 1 }] end]] }]
        if { $iterm == "NULL" || [$iterm getNet] != $net } {
          utl::error FLW 908 "planned load $pin_name is not on $name in 5_1_grt.odb"
        }
        lappend load_terms $iterm
      }
    } else {
      foreach iterm [$net getITerms] {
        if { [$iterm isInputSignal] } {
          set load_terms [list $iterm]
        }
      }
    }
    set load [lindex $load_terms 0]
    # The repeater splits the way from the driver to the loads' median
    # point (split_site), else the net is left
    set repeater [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
    lassign [[$driver findITerm Y] getAvgXY] found from_x from_y
    set load_xs {}
    set load_ys {}
    foreach iterm $load_terms {
      lassign [$iterm getAvgXY] found x y
      lappend load_xs $x
      lappend load_ys $y
    }
    set to_x [median $load_xs]
    set to_y [median $load_ys]
    set site [split_site $repeater $from_x $from_y $to_x $to_y]
    if { $site eq "" } {
      puts [format "move: %s at %.1f ps, no free site for a repeater between a tenth and nine tenths of the way from driver to loads, left" $name $slew]
      continue
    }
    lassign $site target_x target_y near far
    puts [format "move: %s repeater site %.0f%% of the way from the driver (%.1f of %.1f um)" $name \
      [expr { 100.0 * $near / ($near + $far) }] [expr { double($near) / $dbu }] [expr { double($near + $far) / $dbu }]]
    set load_pins [lmap iterm $load_terms { sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }]
    set buffer_name "clock_split_[incr split]"
    insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -load_pins $load_pins \
      -location [list [expr { double($target_x) / $dbu }] [expr { double($target_y) / $dbu }]] \
      -buffer_name $buffer_name -net_name ${buffer_name}_net
    # insert_buffer may name the buffer otherwise than asked, so it is
    # found as the load's new driver
    set new_driver [net_driver [$load getNet]]
    if { $new_driver == "NULL" || [$new_driver getInst] == $driver } {
      utl::error FLW 905 "no repeater drives [[$load getInst] getName] after insert_buffer for $name"
    }
    set cell [$new_driver getInst]
    [[$cell findITerm Y] getNet] setSigType CLOCK
  }
  set spot [free_spot $cell $target_x $target_y]
  if { $spot eq "" } {
    if { $kind eq "split" } {
      utl::error FLW 906 "no free site for the repeater of $name near its middle"
    }
    puts [format "move: %s for %s at %.1f ps, no free site within reach of (%.2f, %.2f), left" [$driver getName] $name $slew \
      [expr { double($target_x) / $dbu }] [expr { double($target_y) / $dbu }]]
    continue
  }
  lassign $spot x y orient
  if { $kind ne "split" } {
    # A free site no nearer the target than the driver's own place leaves it
    lassign [$cell getLocation] cell_x cell_y
    set width [[$cell getMaster] getWidth]
    set height [[$cell getMaster] getHeight]
    set now [expr { abs($cell_x + $width / 2 - $target_x) + abs($cell_y + $height / 2 - $target_y) }]
    set then [expr { abs($x + $width / 2 - $target_x) + abs($y + $height / 2 - $target_y) }]
    if { $then >= $now } {
      puts [format "move: %s for %s at %.1f ps, the nearest free site is no nearer its loads, left" [$cell getName] $name $slew]
      continue
    }
  }
  $cell setOrient $orient
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  incr moved
  puts [format "move: %-6s %s for %s at %.1f ps, %.1f um, to (%.2f, %.2f)" $kind [$cell getName] $name $slew \
    $distance [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
}
check_placement -verbose
global_route -end_incremental
puts "move: $moved cells placed ($split repeaters), global routes updated"

detailed_route \
  -output_drc $::env(REPORTS_DIR)/5_2_move_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1
set violations 0
if { [file exists $::env(REPORTS_DIR)/5_2_move_drc.rpt] } {
  set report [open $::env(REPORTS_DIR)/5_2_move_drc.rpt r]
  set violations [regexp -all -line {^violation type} [read $report]]
  close $report
}
puts "move: $violations routing violations left"
check_antennas -report_file $::env(REPORTS_DIR)/5_2_move_antennas.log
if { $violations } {
  utl::error FLW 902 "the incremental route left $violations violations"
}
report_stage 5_2_move [list clock_moves $moved clock_repeaters $split router_violations $violations]
write_stage 5_2_move

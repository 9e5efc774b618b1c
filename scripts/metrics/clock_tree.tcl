# Clock tree figures of one mode at one corner

set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner $::env(CLOCK_TREE_CORNER)
set mode $::env(CLOCK_TREE_MODE)
set spef $::env(CLOCK_TREE_SPEF)
puts "clock_tree: $mode mode, $corner corner"

# Read the corner's cells and the macros
# Only one corner is loaded, because with several in one session the
# latencies of generated clocks mix the corners.
set process [dict get {slow SS typical TT fast FF} $corner]
foreach group {AO_%_nldm_211120.lib.gz INVBUF_%_nldm_220122.lib.gz OA_%_nldm_211120.lib.gz SIMPLE_%_nldm_211120.lib.gz SEQ_%_nldm_220123.lib} {
  foreach flavor {LVT RVT SLVT} {
    read_liberty $kit/asap7sc7p5t_[string map [list % ${flavor}_$process] $group]
  }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeram7_128x64} {
  read_liberty $kit/$macro.lib
}

# Read the layout and its parasitics
read_db $::env(CLOCK_TREE_ODB)
puts "clock_tree: read [llength [[ord::get_db_block] getInsts]] instances"
if {$spef ne ""} {
  read_spef $spef
  puts "clock_tree: read the parasitics"
} else {
  # Estimate clock wires on M5, as the tree stage of the flow does, and the
  # rest with the platform's figures.
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
}

# Read the mode
source /opt/signoff/sdc.tcl
read_sdc $::env(CLOCK_TREE_SDC)
set_propagated_clock [all_clocks]
if {$spef eq ""} {
  estimate_parasitics -placement
  puts "clock_tree: estimated the parasitics from placement"
}
puts "clock_tree: read the constraints, [llength [all_clocks]] clocks"

# Measure the clock arrival at every register and macro clock pin
# The arrival is sign-off's own measure for its port-register window: the
# active edge's latency from the clock's source port, midway between the
# early and the late path, so the 5% derates do not widen the spread. A
# generated clock's latency includes the path to its gate. Clock gates are
# no sinks and are left out.
set arrivals [::clock_arrival::latencies]
set macros [::clock_arrival::macros]
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {![dict exists $arrivals $name]} {
    puts "CLOCK $name flops 0 srams 0"
    continue
  }
  set flops {}
  set srams 0
  dict for {pin corners} [dict get $arrivals $name] {
    if {[dict size $corners] != 1} {
      error "clock_tree: [get_full_name $pin] has arrivals at [dict size $corners] corners, not 1"
    }
    set value [format %.2f [expr {1e12 * [lindex [dict values $corners] 0]}]]
    if {[[[$pin instance] cell] name] in $macros} {
      puts "ARRIVAL $name sram [get_full_name $pin] $value"
      incr srams
    } else {
      puts "ARRIVAL $name flop [get_full_name $pin] $value"
      lappend flops [list $value $pin]
    }
  }
  puts "CLOCK $name flops [llength $flops] srams $srams"

  # Trace the tree above the earliest and the latest flops
  set flops [lsort -real -index 0 $flops]
  set count [expr {min(10, [llength $flops])}]
  foreach {side picked} [list early [lrange $flops 0 $count-1] late [lreverse [lrange $flops end-[expr {$count - 1}] end]]] {
    set rank 0
    foreach entry $picked {
      lassign $entry value pin
      incr rank
      set vertex [lindex [$pin vertices] 0]
      set cells {}
      set paths [$vertex path_iterator [::clock_arrival::active_edge $vertex] max]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ \S+ \S+ (\S+) } [$path tag] -> reaching] && $reaching eq $name} {
          foreach step [lreverse [$path pins]] {
            if {![$step is_top_level_port] && [$step instance] ne [$pin instance]} {
              set cell [get_full_name [$step instance]]
              if {[lindex $cells end] ne $cell} {
                lappend cells $cell
              }
            }
          }
          break
        }
      }
      $paths finish
      if {![llength $cells]} {
        error "clock_tree: no clock path of $name to [get_full_name $pin]"
      }
      set net [get_full_name [get_nets -of_objects $pin]]
      puts "EXTREME $name $side $rank [get_full_name $pin] $value $net [join $cells { }]"
    }
  }
}

# Find clock-path slew limits in the constraints as read
write_sdc -no_timestamp -digits 4 $::env(CLOCK_TREE_OUT)/$mode.$corner.sdc
set limits {}
set stream [open $::env(CLOCK_TREE_OUT)/$mode.$corner.sdc]
foreach line [split [read $stream] \n] {
  if {[regexp {^set_max_transition\s+(?:-\S+\s+)*-clock_path\s} $line]
      && [regexp {\s([0-9.]+)\s+\[get_clocks\s+\{?([^\]\}]+)\}?\]} $line -> value clocks]} {
    foreach clock $clocks {
      dict set limits $clock $value
      puts "SLEW_LIMIT $clock $value"
    }
  }
}
close $stream

# Read the slew at every pin that carries a clock
if {[dict size $limits]} {
  set pins {}
  set worst {}
  foreach pin [get_pins -hierarchical *] {
    set clocks [get_property $pin clocks]
    if {![llength $clocks]} {
      continue
    }
    set slew [get_property $pin slew_max]
    foreach clock $clocks {
      set name [get_name $clock]
      dict incr pins $name
      if {[dict exists $limits $name] && $slew > [dict get $limits $name]} {
        puts "SLEW_OVER $name [get_full_name $pin] $slew [dict get $limits $name]"
      }
      if {[dict exists $limits $name] && (![dict exists $worst $name] || $slew > [dict get $worst $name])} {
        dict set worst $name $slew
      }
    }
  }
  dict for {name count} $pins {
    puts "SLEW_PINS $name $count"
  }
  dict for {name value} $worst {
    puts "SLEW_WORST $name $value"
  }
}
puts "DONE"

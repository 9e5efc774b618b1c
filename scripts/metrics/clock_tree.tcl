# Clock tree figures of one mode at one corner

set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner $::env(CLOCK_TREE_CORNER)
set mode $::env(CLOCK_TREE_MODE)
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

# Read the layout, its parasitics and the mode
read_db $::env(CLOCK_TREE_ODB)
puts "clock_tree: read [llength [[ord::get_db_block] getInsts]] instances"
read_spef $::env(CLOCK_TREE_SPEF)
puts "clock_tree: read the parasitics"
read_sdc $::env(CLOCK_TREE_SDC)
set_propagated_clock [all_clocks]
puts "clock_tree: read the constraints, [llength [all_clocks]] clocks"

# Report insertion delay and skew per clock
# A clock's sinks are the register clock pins that it reaches as timed,
# since all_registers -clock ignores case analysis. The rising edge at
# every sink counts from the clock's source port, so a generated clock's
# latency includes the path to its gate.
foreach clock [all_clocks] {
  set name [get_name $clock]
  set sinks 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {$name in [lmap reaching [get_property $pin clocks] {get_name $reaching}]} {
      incr sinks
    }
  }
  if {$sinks == 0} {
    puts "CLOCK $name sinks 0"
    continue
  }
  sta::redirect_string_begin
  report_clock_latency -clocks $clock -digits 2
  set text [sta::redirect_string_end]
  set rise [lindex [split [string map {"fall -> fall" \x01} $text] \x01] 0]
  set pins [regexp -all -inline -line {network latency (\S+)$} $rise]
  if {[llength $pins] != 4
      || ![regexp -line {^\s*([-0-9.]+)\s+([-0-9.]+) latency$} $rise -> earliest latest]
      || ![regexp -line {^\s*([-0-9.]+) skew$} $rise -> skew]} {
    error "clock_tree: cannot read the latency report of $name:\n$text"
  }
  set first_pin [lindex $pins 1]
  set last_pin [lindex $pins 3]
  puts "CLOCK $name sinks $sinks earliest $earliest latest $latest skew $skew first $first_pin last $last_pin"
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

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

# Hand-off session helpers

set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set macros {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeram7_128x64}

# Read the cells and macros of one corner
# Sign-off times the clock gates from its own copies of the sequential
# cells, whose gate arcs carry no condition. Those copies are read where
# the sign-off folder holds them, so that every view times the gates alike.
proc read_corner_libraries { corner } {
  foreach group {AO_%_nldm_211120.lib.gz INVBUF_%_nldm_220122.lib.gz OA_%_nldm_211120.lib.gz SIMPLE_%_nldm_211120.lib.gz SEQ_%_nldm_220123.lib} {
    foreach flavor {LVT RVT SLVT} {
      set name asap7sc7p5t_[string map [list % ${flavor}_$corner] $group]
      set copy $::env(HANDOFF_SIGNOFF)/liberty$::kit/$name
      if { [file exists $copy] } {
        read_liberty $copy
      } else {
        read_liberty $::kit/$name
      }
    }
  }
  foreach macro $::macros {
    read_liberty $::kit/$macro.lib
  }
  puts "handoff: read the $corner cells and the macros"
}

# Read a SPEF with its own hierarchy divider
proc read_parasitics { spef } {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
  puts "handoff: read [file tail $spef]"
}

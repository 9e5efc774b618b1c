# Unconstrained endpoint count

# Return the count that check_setup gives and every line of its report
# that names unconstrained endpoints without a count that can be read.
# OpenROAD words the warning by number ("There is 1 unconstrained
# endpoint." and "There are 2 unconstrained endpoints."), so both forms
# are read.
proc unconstrained_endpoints {} {
  utl::teeStringBegin
  check_setup -unconstrained_endpoints
  set log [utl::teeStringEnd]
  set count 0
  set unread {}
  foreach line [split $log \n] {
    if { ![string match -nocase *unconstrained* $line] } {
      continue
    }
    if { [regexp {There (?:is|are) (\d+) unconstrained endpoints?\.} $line -> found] } {
      incr count $found
    } else {
      lappend unread [string trim $line]
    }
  }
  return [list $count $unread]
}

# The detailed router's marker report, read for the ECO stage: every marker on a net in the dict
# ::touched, as "net: bbox". A line that is none of the report's three kinds, or a marker without
# its sources or box, stops the reading (make test-eco-markers).
proc routed_markers {report} {
  set found {}
  set input [open $report]
  set lines [split [read $input] \n]
  close $input
  set nets ""
  set markers 0
  foreach line $lines {
    if {[string trim $line] eq ""} continue
    if {[regexp {^violation type: } $line]} {
      if {$nets ne ""} { error "marker report $report: a marker without its box" }
      incr markers
      set nets {}
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      if {$nets ne "" && [llength $nets]} { error "marker report $report: sources twice" }
      set nets {}
      foreach source [split [string trim $sources] " "] {
        if {[regexp {^net:(.*)$} $source -> name] && [dict exists $::touched $name]} { lappend nets $name }
      }
      lappend nets ""
    } elseif {[regexp {^\s*bbox = (\(.*\) on Layer \S+)$} $line -> box]} {
      if {$nets eq ""} { error "marker report $report: a box without sources" }
      foreach name [lrange $nets 0 end-1] { lappend found "$name: $box" }
      set nets ""
    } else {
      error "marker report $report: unread line '$line'"
    }
  }
  if {$nets ne ""} { error "marker report $report: a marker without its box" }
  puts "eco: $markers markers in the report"
  return $found
}

# worst slack per input, capture clock, check and data edge
proc boundary_slacks {inputs {scenes {}}} {
  set options [expr {$scenes eq "" ? {} : [list -scenes $scenes]}]
  set slacks {}
  foreach port $inputs {
    set name [get_full_name $port]
    foreach {side check} {max setup min hold} {
      foreach edge {rise fall} {
        foreach path [find_timing_paths -${edge}_from $port -path_delay $side \
            -group_path_count 1 -endpoint_path_count 1 {*}$options] {
          set clock [get_property $path endpoint_clock]
          if {$clock eq ""} continue
          dict set slacks [list $name [get_name $clock] $check $edge] [get_property $path slack]
        }
      }
    }
  }
  return $slacks
}

# Input slews, in ps, at which the check arcs are tabulated: from none to the inputs' limit of
# 320 ps. A check arc taken at one slew is optimistic on setup wherever a top drives the pin
# more slowly: in the array the tile's pins see up to 220 ps.
set check_slews {0 15 30 60 120 200 320}

# Added to every hold arc, in ps. A top drives a view's pin into its lumped capacitance, the
# block's own timing drives the extracted wire behind the pin: with a BUFx4 on ring_in[4] of
# the tile at SS the driver's delay was 11.9 ps into the view and 13.6 ps into the tile, and
# the view's hold arcs at the pin's slew 1.8 ps optimistic for that alone. The tile's views
# take more (abstract.tcl).
set hold_guard 2.0

# boundary slacks at each of the check slews on the given inputs, as a dict by slew
proc slew_slacks {inputs slews {scenes {}}} {
  set result {}
  foreach slew $slews {
    set_input_transition $slew $inputs
    dict set result $slew [boundary_slacks $inputs $scenes]
  }
  set_input_transition 0 $inputs
  return $result
}

# Each check arc's move from the model's value at each slew. The model writer takes the arc at
# no input slew and without the derates, and a check arc is the clock period less the slack of
# its boundary path (setup) or the negated slack (hold), so the arc at a slew is the model's
# value moved by the slack at no slew without the derates less the slack at that slew, with
# the derates for the view that carries the block's variation. Returns the moves per input,
# capture clock, check and data edge, and the largest move at the first and at the last slew.
proc check_moves {plain target slews} {
  set moves {}
  set worst_first {0 {}}
  set worst_last {0 {}}
  set base [dict get $plain [lindex $slews 0]]
  dict for {key slack} $base {
    set list {}
    foreach slew $slews {
      set slacks [dict get $target $slew]
      if {![dict exists $slacks $key]} { error "abstract: no slack for $key at $slew ps" }
      lappend list [expr {$slack - [dict get $slacks $key]}]
    }
    dict set moves $key $list
    if {abs([lindex $list 0]) > abs([lindex $worst_first 0])} { set worst_first [list [lindex $list 0] $key] }
    if {abs([lindex $list end]) > abs([lindex $worst_last 0])} { set worst_last [list [lindex $list end] $key] }
  }
  return [list $moves $worst_first $worst_last]
}

# latest or earliest arrival per output, launching clock and output edge
proc output_arrivals {side {scenes {}}} {
  set options [expr {$scenes eq "" ? {} : [list -scenes $scenes]}]
  set arrivals {}
  foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      foreach path [find_timing_paths -${edge}_to $port -path_delay $side \
          -group_path_count 1 -endpoint_path_count 1 {*}$options] {
        # the arc's related pin is the launching clock's
        set clock [get_property $path startpoint_clock]
        if {$clock eq ""} continue
        set key [list $name [get_name $clock] $edge]
        set arrival [get_property [lindex [get_property $path points] end] arrival]
        if {[dict exists $arrivals $key]} {
          set arrival [expr {$side eq "max" ? max($arrival, [dict get $arrivals $key]) : min($arrival, [dict get $arrivals $key])}]
        }
        dict set arrivals $key $arrival
      }
    }
  }
  return $arrivals
}

# move of each earliest clock-to-output arc from the latest, and the largest
proc earliest_moves {latest earliest} {
  set early_moves {}
  set worst_early {0 {}}
  dict for {key arrival} $latest {
    if {![dict exists $earliest $key]} { error "abstract: no earliest path for $key" }
    set move [expr {min(0.0, [dict get $earliest $key] - $arrival)}]
    dict set early_moves $key $move
    if {$move < [lindex $worst_early 0]} { set worst_early [list $move $key] }
  }
  return [list $early_moves $worst_early]
}

# max_capacitance of the given cells' pins, read from Liberty files
proc pin_limits {files cells} {
  set limits {}
  foreach file $files {
    set channel [open "|gzip -dcf $file"]
    set cell ""
    set pin ""
    while {[gets $channel line] >= 0} {
      if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> cell]} {
        set pin ""
      } elseif {[regexp {^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> pin]} {
      } elseif {$pin ne "" && [dict exists $cells $cell]
                && [regexp {^\s*max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> limit]} {
        dict set limits $cell/$pin $limit
      }
    }
    close $channel
  }
  return $limits
}

# each output's capacitance limit: its driver's limit less the wire and pins of its own net
proc output_cap_limits {libs} {
  set drivers {}
  set cells {}
  foreach port [all_outputs] {
    set name [get_full_name $port]
    set driver [lindex [get_pins -quiet -of_objects [get_nets $name] -filter "direction==output"] 0]
    if {$driver eq ""} { error "abstract: output $name has no driving cell" }
    set cell [get_property [get_cells -of_objects $driver] ref_name]
    dict set drivers $name [list $cell [get_property $driver lib_pin_name] [get_full_name $driver]]
    dict set cells $cell 1
  }
  set cell_limits [pin_limits $libs $cells]
  set cap_limits {}
  dict for {name driver} $drivers {
    lassign $driver cell lib_pin pin
    if {![dict exists $cell_limits $cell/$lib_pin]} { error "abstract: $cell/$lib_pin has no max_capacitance" }
    # in fF, with no load on the port
    set load [expr {[[get_nets $name] capacitance [sta::cmd_scene] max] * 1e15}]
    dict set cap_limits $name [expr {[dict get $cell_limits $cell/$lib_pin] - $load}]
  }
  return $cap_limits
}

proc shift_values {line move} {
  if {![regexp {^(\s*(?:values\()?")([^"]*)(".*)$} $line -> head numbers tail]} { return $line }
  set numbers [lmap value [split $numbers ,] { format %.5f [expr {[string trim $value] + $move}] }]
  return "$head[join $numbers ,]$tail"
}

# the model as written, with the inputs' slew limit, the outputs' capacitance limits, an
# earliest copy of every clock-to-output arc, and each check arc as a table against the
# constrained pin's slew, the model's value moved at each of the slews, hold arcs with the guard
proc edit_view {source target library moves slews early_moves cap_limits generator} {
  set file [open $source]
  set lines [split [read $file] \n]
  close $file
  set out {}
  set pin ""
  set direction ""
  set related ""
  set check ""
  set edge ""
  set group {}
  set depth 0
  set counts {moved 0 early 0}
  set index [join [lmap slew $slews { format %.5f $slew }] ", "]
  set template 0
  foreach line $lines {
    # an output's clock-to-output group, kept whole and followed by its earliest copy
    if {$depth > 0} {
      lappend group $line
      incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
      if {$depth > 0} continue
      lappend out {*}$group
      set text [join $group \n]
      if {[regexp {timing_type : rising_edge;} $text] && [regexp {related_pin : "([^"]+)"} $text -> related]} {
        set table ""
        foreach copy $group {
          if {[regexp {^\s*cell_(rise|fall)\(} $copy -> table]} {
          } elseif {[regexp {^\s*(rise|fall)_transition\(} $copy]} {
            set table ""
          } elseif {$table ne "" && ![regexp {index_} $copy] && [regexp {"} $copy]} {
            set key [list $pin $related $table]
            if {![dict exists $early_moves $key]} { error "abstract: no earliest arrival for $key" }
            set copy [shift_values $copy [dict get $early_moves $key]]
          }
          lappend out $copy
          # OpenSTA merges two arcs of one pin, clock and kind unless a condition tells them apart
          if {[regexp {^(\s*)timing\(\)} $copy -> indent]} { lappend out "$indent  sdf_cond : \"earliest\";" }
        }
        dict incr counts early
      }
      set group {}
      continue
    }
    if {[regexp {^\s*library\s*\(} $line]} {
      set line "library ($library) \{"
    } elseif {!$template && [regexp {^(\s*)lu_table_template\(} $line -> indent]} {
      lappend out "${indent}lu_table_template(check_template) \{" \
        "${indent}  variable_1 : constrained_pin_transition;" \
        "${indent}  index_1(\"$index\");" "${indent}\}"
      set template 1
    } elseif {[regexp {^\s*bus\(} $line]} {
      set pin ""
    } elseif {[regexp {^(\s*)pin\("([^"]+)"\)} $line -> indent pin]} {
      set direction ""
      set related ""
      set check ""
    } elseif {$pin ne "" && [regexp {^(\s*)direction : (input|output);} $line -> indent direction]} {
      lappend out $line
      if {$direction eq "input"} {
        set line "${indent}max_transition : 320;"
      } elseif {[dict exists $cap_limits $pin]} {
        set line [format "%smax_capacitance : %.4f;" $indent [dict get $cap_limits $pin]]
      } else {
        error "abstract: output $pin has no capacitance limit"
      }
    } elseif {$pin ne "" && $direction eq "output" && [regexp {^\s*timing\(\)\s*\{} $line]} {
      set group [list $line]
      set depth 1
      continue
    } elseif {[regexp {related_pin : "([^"]+)"} $line -> related]} {
    } elseif {[regexp {timing_type : ([a-z_]+);} $line -> type]} {
      set check [expr {[regexp {^(setup|hold)_rising$} $type -> check] ? $check : ""}]
    } elseif {[regexp {^(\s*)(rise|fall)_constraint\(scalar\)(.*)$} $line -> indent edge rest]} {
      if {$check eq ""} { error "abstract: $pin has a constraint outside a setup or hold arc" }
      set line "${indent}${edge}_constraint(check_template)$rest"
    } elseif {[regexp {^\s*(rise|fall)_constraint\(} $line]} {
      error "abstract: $pin has a check table that is not scalar: $line"
    } elseif {$edge ne "" && [regexp {^(\s*)values\("([^",]+)"\);\s*$} $line -> indent value]} {
      set key [list $pin $related $check $edge]
      if {![dict exists $moves $key]} { error "abstract: no boundary slack for $key" }
      set guard [expr {$check eq "hold" ? $::hold_guard : 0.0}]
      set values [lmap move [dict get $moves $key] { format %.5f [expr {$value + $move + $guard}] }]
      lappend out "${indent}index_1(\"$index\");"
      set line "${indent}values(\"[join $values {, }]\");"
      set edge ""
      dict incr counts moved
    } elseif {$edge ne "" && [regexp {values\(} $line]} {
      error "abstract: $pin has a check arc with more than one value: $line"
    }
    lappend out $line
  }
  if {$depth != 0} { error "abstract: $source ends inside a timing group" }
  if {!$template} { error "abstract: $source has no table template" }
  set file [open $target w]
  puts $file "/* generated by $generator */"
  puts -nonewline $file [join $out \n]
  close $file
  return $counts
}

# abstract of the block, its first line naming its generator
proc write_block_lef {lef generator} {
  write_abstract_lef -bloat_occupied_layers $lef
  set file [open $lef]
  set text [read $file]
  close $file
  set file [open $lef w]
  puts $file "# generated by $generator"
  puts -nonewline $file $text
  close $file
}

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

# slack that each boundary path loses to the derates, and the largest such loss
proc derate_moves {plain derated} {
  set moves {}
  set worst_move {0 {}}
  dict for {key slack} $plain {
    if {![dict exists $derated $key]} continue
    set move [expr {max(0.0, $slack - [dict get $derated $key])}]
    dict set moves $key $move
    if {$move > [lindex $worst_move 0]} { set worst_move [list $move $key] }
  }
  return [list $moves $worst_move]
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
# earliest copy of every clock-to-output arc, and the check arcs moved when moves are given
proc edit_view {source target library moves early_moves cap_limits generator} {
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
    } elseif {[regexp {timing_type : (setup|hold)_rising;} $line -> check]} {
    } elseif {[regexp {^\s*(rise|fall)_constraint\(} $line -> edge]} {
    } elseif {$edge ne "" && $check ne "" && $moves ne "" && [regexp {^\s*values\("} $line]} {
      set key [list $pin $related $check $edge]
      if {![dict exists $moves $key]} { error "abstract: no derated slack for $key" }
      set line [shift_values $line [dict get $moves $key]]
      set edge ""
      dict incr counts moved
    }
    lappend out $line
  }
  if {$depth != 0} { error "abstract: $source ends inside a timing group" }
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

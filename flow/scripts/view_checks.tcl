# Input check arcs of a block's timing view, with on-chip variation and
# the input's slew
#
# write_timing_model times the block without its timing derates and with an
# ideal input edge, and writes each input's setup and hold as one number.
# On slice-b-route-2 at SS, in_phase[5]'s setup arc read -116.5 ps. With
# the SDC's 5% derates on the slice's own data and clock paths it is
# -92.2 ps, and with the 127.9 ps slew that the top drives into that pin,
# about -57 ps: the top, timed through the view, passed paths that flat
# timing of both netlists failed by up to 36 ps.
#
# measure times every data input again, in the view's own session once its
# model is written, with the derates of the SDC: setup is the late data
# delay plus the setup time less the early clock arrival at the register,
# hold the late clock arrival plus the hold time less the early data delay,
# both from the clock port's edge and without uncertainty, which the top
# adds. Each is measured at a series of input slews. patch then writes each
# check arc as a table over the input's slew, and gives each input a slew
# limit, so that the top repairs and checks the slew at the block's pins as
# it does at any cell's.
#
# The model's clock-to-output arcs follow the late path alone. On
# slice-a-route-4 at FF, clk to out_data[18] took 229.3 ps on the early
# path with the derates and 268.0 ps on the late one, and the view gave
# 265.1 ps, so the top's hold through the view was optimistic.
# measure_outputs times every output's early path with the derates at each
# load of the model's table, and patch_outputs adds it to the view as a
# second rising_edge arc beside the model's. An STA takes the smaller of
# two conditional arcs for the early path and the larger for the late one. The
# early arc is written divided by the early cell derate, because the top
# applies that derate to the block's arcs as to any cell's.
namespace eval view_checks {
  # Input slews of the check tables (ps)
  variable slews {5 40 80 160 320}
  variable template view_check_slew

  # Worst setup and hold of each input: a dict of pin name -> kind (setup
  # or hold) -> edge (rise or fall) -> list of values, one per slew.
  # Changes the session's input delays, input slews and uncertainty.
  proc measure {clock_name inputs} {
    variable slews
    set clock [get_clocks $clock_name]
    if {[llength $clock] != 1} {
      error "view_checks: no clock $clock_name"
    }
    set period [get_property $clock period]
    set_clock_uncertainty -setup 0 $clock
    set_clock_uncertainty -hold 0 $clock
    set_input_delay 0 -clock $clock $inputs
    set result {}
    foreach slew $slews {
      set_input_transition $slew $inputs
      foreach port $inputs {
        set name [get_full_name $port]
        foreach edge {rise fall} {
          foreach {side kind} {max setup min hold} {
            set worst ""
            foreach end [find_timing_paths -path_delay $side -${edge}_from $port -group_path_count 100000 \
                           -endpoint_path_count 1 -unique_paths_to_endpoint] {
              # Register and clock-gate checks only: a path to an output
              # is an arc of its own in the view
              if {!([$end is_check] || [$end is_gated_clock] || [$end is_latch_check])} {
                continue
              }
              set slack [sta::time_sta_ui [$end slack]]
              if {$worst eq "" || $slack < $worst} {
                set worst $slack
              }
            }
            if {$worst ne ""} {
              dict update result $name pin {
                dict lappend pin $kind.$edge [expr {$kind eq "setup" ? $period - $worst : -$worst}]
              }
            }
          }
        }
      }
    }
    return $result
  }

  # The inputs of the view with one setup and one hold arc, both related to
  # one clock port: a dict of input name -> port. Inputs whose arcs have
  # another shape (a reset timed by set_max_delay has setup arcs only,
  # possibly to two clocks) are returned as the second element; their
  # arcs stay as the model wrote them.
  proc related_ports {text} {
    set related {}
    set kept {}
    foreach {name open close} [pin_groups $text] {
      set body [string range $text $open $close]
      set arcs [regexp -all -inline \
        {timing\(\) \{[^\{\}]*related_pin : "([^"]+)";[^\{\}]*timing_type : (setup|hold)_rising;} $body]
      if {[llength $arcs] == 0} {
        continue
      }
      set ports [lsort -unique [lmap {all port kind} $arcs {set port}]]
      set kinds [lsort [lmap {all port kind} $arcs {set kind}]]
      if {[llength $ports] == 1 && $kinds eq {hold setup}} {
        dict set related $name [lindex $ports 0]
      } else {
        lappend kept $name
      }
    }
    return [list $related $kept]
  }

  # End of the group that opens at index start, the index of its opening brace
  proc group_end {text start} {
    set depth 0
    set length [string length $text]
    for {set i $start} {$i < $length} {incr i} {
      set c [string index $text $i]
      if {$c eq "\{"} {
        incr depth
      } elseif {$c eq "\}"} {
        incr depth -1
        if {$depth == 0} {
          return $i
        }
      }
    }
    error "view_checks: unbalanced group at $start"
  }

  # Every pin group of the text: a flat list of name, index of its opening
  # brace and index of its closing one
  proc pin_groups {text} {
    set groups {}
    set position 0
    while {[regexp -indices -start $position {pin\("([^"]+)"\) \{} $text whole name_at]} {
      set open [lindex $whole 1]
      set close [group_end $text $open]
      lappend groups [string range $text {*}$name_at] $open $close
      set position [expr {$close + 1}]
    }
    return $groups
  }

  proc lreverse_groups {groups} {
    set reversed {}
    foreach {name open close} $groups {
      set reversed [linsert $reversed 0 $name $open $close]
    }
    return $reversed
  }

  proc table {values} {
    return [join [lmap value $values {format %.5f $value}] ", "]
  }

  # The Liberty text with each measured input's setup and hold arcs as
  # tables over its slew and a max_transition of max_slew on every input
  # but the clock ports. The view's own arcs must name the same inputs as
  # the measurement, each with one setup and one hold arc on the clock port
  # that related (input name -> port) gives it.
  proc patch {text measured related kept max_slew} {
    set clock_ports [lsort -unique [dict values $related]]
    variable slews
    variable template
    # The table template, after the library's last header attribute
    set anchor [string first "  nom_voltage" $text]
    if {$anchor < 0} {
      error "view_checks: no nom_voltage in the view"
    }
    set anchor [expr {[string first "\n" $text $anchor] + 1}]
    set header "  lu_table_template($template) \{\n    variable_1 : constrained_pin_transition;\n"
    append header "    index_1(\"[table $slews]\");\n  \}\n"
    set text "[string range $text 0 [expr {$anchor - 1}]]$header[string range $text $anchor end]"
    if {[string first "lu_table_template($template)" $text] < 0} {
      error "view_checks: the table template was not written"
    }

    # Patch from the last pin group back, so that the groups before it keep
    # their place in the text
    set patched {}
    foreach {name open close} [lreverse_groups [pin_groups $text]] {
      set body [string range $text $open $close]
      if {![regexp {direction : input;} $body] || $name in $clock_ports} {
        continue
      }
      # Arcs of the view, one setup and one hold against the clock
      set arcs [regexp -all -inline {timing\(\) \{[^\{\}]*related_pin : "[^"]+";[^\{\}]*timing_type : (setup|hold)_rising;} $body]
      set kinds [lsort [lmap {all kind} $arcs {set kind}]]
      if {[dict exists $measured $name]} {
        if {$kinds ne {hold setup}} {
          error "view_checks: $name is measured but its view has arcs {$kinds}"
        }
        if {![dict exists $related $name]} {
          error "view_checks: $name is measured but has no related clock port"
        }
        set clock_port [dict get $related $name]
        if {[regexp "related_pin : \"(?!$clock_port\")" $body]} {
          error "view_checks: $name has an arc related to another pin than $clock_port"
        }
        set values [dict get $measured $name]
        foreach key {setup.rise setup.fall hold.rise hold.fall} {
          if {![dict exists $values $key] || [llength [dict get $values $key]] != [llength $slews]} {
            error "view_checks: $name lacks $key at some slew"
          }
        }
        set new_body "\{\n"
        regexp {\n(\s*)direction} $body -> indent
        append new_body "${indent}direction : input;\n"
        regexp {capacitance : ([0-9.eE+-]+);} $body -> capacitance
        append new_body "${indent}capacitance : $capacitance;\n"
        append new_body "${indent}max_transition : $max_slew;\n"
        foreach kind {hold setup} {
          append new_body "${indent}timing() \{\n"
          append new_body "${indent}  related_pin : \"$clock_port\";\n"
          append new_body "${indent}  timing_type : ${kind}_rising;\n"
          foreach edge {rise fall} {
            append new_body "${indent}  ${edge}_constraint($template) \{\n"
            append new_body "${indent}    values(\"[table [dict get $values $kind.$edge]]\");\n"
            append new_body "${indent}  \}\n"
          }
          append new_body "${indent}\}\n"
        }
        # Nothing else may stand in the pin's group
        set rest [regsub -all {timing\(\) \{[^\{\}]*(\{[^\{\}]*\}[^\{\}]*)*\}} $body {}]
        set rest [regsub -all {direction : input;|capacitance : [0-9.eE+-]+;} $rest {}]
        if {[string trim $rest " \n\{\}"] ne ""} {
          error "view_checks: $name has attributes that the patch would drop: [string trim $rest]"
        }
        append new_body "[string range $indent 0 end-2]\}"
        lappend patched $name
      } else {
        if {$kinds ne {} && $name ni $kept} {
          error "view_checks: $name has arcs {$kinds} in the view but none measured"
        }
        # An input without checks (held by case analysis), or one whose
        # arcs stand as the model wrote them, gets the limit
        set new_body [regsub {capacitance : ([0-9.eE+-]+);} $body "&\n      max_transition : $max_slew;"]
      }
      set text [string replace $text $open $close $new_body]
    }
    set missing [lmap name [dict keys $measured] {expr {$name in $patched ? [continue] : $name}}]
    if {[llength $missing]} {
      error "view_checks: measured inputs missing from the view: [lrange $missing 0 4]"
    }
    return [list $text [llength $patched]]
  }
  # Early clock-to-output delay of each output from the clock's rising
  # edge, with the SDC's derates and divided by derate: a dict of pin name
  # -> edge (rise or fall) -> list of values, one per load (fF). Changes
  # the outputs' load. refresh runs after each load is set and loads the
  # parasitics again: with parasitics loaded, OpenSTA's delay below a port
  # does not follow a later set_load that is smaller than the load at which
  # they were loaded. Each delay must rise with the load.
  proc measure_outputs {clock_name outputs loads derate {refresh ""}} {
    set clock [get_clocks $clock_name]
    if {[llength $clock] != 1} {
      error "view_checks: no clock $clock_name"
    }
    set result {}
    foreach load $loads {
      set_load $load $outputs
      uplevel #0 $refresh
      foreach edge {rise fall} {
        foreach end [find_timing_paths -from $clock -path_delay min -${edge}_to $outputs -group_path_count 100000 \
                       -endpoint_path_count 1 -unique_paths_to_endpoint] {
          if {![$end is_output_delay]} {
            continue
          }
          set name [get_full_name [[$end path] pin]]
          set arrival [expr {[sta::time_sta_ui [$end data_arrival_time]] / $derate}]
          dict update result $name pin {
            dict lappend pin $edge $arrival
          }
        }
      }
    }
    foreach name [dict keys $result] {
      foreach edge {rise fall} {
        if {![dict exists $result $name $edge] || [llength [dict get $result $name $edge]] != [llength $loads]} {
          error "view_checks: $name has no early $edge path at some load"
        }
        set values [dict get $result $name $edge]
        foreach low [lrange $values 0 end-1] high [lrange $values 1 end] {
          if {$high <= $low} {
            error "view_checks: the early $edge delay of $name does not rise with the load: $values"
          }
        }
      }
    }
    return $result
  }

  # The outputs of the view with one rising_edge arc on one related pin and
  # the load index of that arc: a dict of output name -> {port loads}
  proc output_arcs {text} {
    set result {}
    foreach {name open close} [pin_groups $text] {
      set body [string range $text $open $close]
      if {![regexp {direction : output;} $body]} {
        continue
      }
      set arcs [regexp -all -inline {timing\(\) \{\s*related_pin : "([^"]+)";\s*timing_type : rising_edge;} $body]
      if {[llength $arcs] == 0} {
        continue
      }
      if {[llength $arcs] != 2} {
        error "view_checks: $name has [expr {[llength $arcs] / 2}] rising_edge arcs"
      }
      if {![regexp {cell_rise\([^)]*\) \{\s*index_1\("([^"]+)"\);} $body -> index]} {
        error "view_checks: $name has no load index on its cell_rise table"
      }
      dict set result $name [list [lindex $arcs 1] [lmap value [split $index ,] {string trim $value}]]
    }
    return $result
  }

  # The Liberty text with an early rising_edge arc beside each measured
  # output's model arc: the same tables but the delays, which are the
  # measured ones. Every output with a rising_edge arc must be measured.
  proc patch_outputs {text measured} {
    # Patch from the last pin group back, so that the groups before it keep
    # their place in the text
    set patched {}
    foreach {name open close} [lreverse_groups [pin_groups $text]] {
      set body [string range $text $open $close]
      if {![regexp {direction : output;} $body]} {
        continue
      }
      if {![regexp -indices {timing\(\) \{\s*related_pin : "[^"]+";\s*timing_type : rising_edge;} $body arc_at]} {
        if {[dict exists $measured $name]} {
          error "view_checks: $name is measured but its view has no rising_edge arc"
        }
        continue
      }
      if {![dict exists $measured $name]} {
        error "view_checks: $name has a rising_edge arc in the view but no early path measured"
      }
      set arc_open [expr {$open + [string first "\{" $body [lindex $arc_at 0]]}]
      set arc_close [group_end $text $arc_open]
      set arc [string range $text [expr {$open + [lindex $arc_at 0]}] $arc_close]
      set early $arc
      foreach edge {rise fall} {
        set values [dict get $measured $name $edge]
        set pattern [string map [list EDGE $edge] {cell_EDGE\([^)]*\) \{\s*index_1\("([^"]+)"\);\s*values\("([^"]+)"\);}]
        if {![regexp -indices $pattern $early -> index_at values_at]} {
          error "view_checks: $name has no cell_$edge table"
        }
        set count [llength [split [string range $early {*}$index_at] ,]]
        if {[llength $values] != $count} {
          error "view_checks: $name has $count loads in its cell_$edge table and [llength $values] early values"
        }
        set early [string replace $early {*}$values_at [join [lmap value $values {format %.5f $value}] ","]]
      }
      # Give the two arcs complementary conditions on the clock pin, which no
      # case analysis sets: an STA then keeps both, where it would keep one
      # of two unconditional arcs between the same pins
      regexp {\n(\s*)timing\(\) \{\s*related_pin} "\n$body" -> indent
      set late [regsub {(related_pin : "([^"]+)";)} $arc "\\1\n$indent  when : \"\\2\";"]
      set early [regsub {(related_pin : "([^"]+)";)} $early "\\1\n$indent  when : \"!\\2\";"]
      set arc_start [expr {$open + [lindex $arc_at 0]}]
      set text [string replace $text $arc_start $arc_close "$late\n$indent$early"]
      lappend patched $name
    }
    set missing [lmap name [dict keys $measured] {expr {$name in $patched ? [continue] : $name}}]
    if {[llength $missing]} {
      error "view_checks: measured outputs missing from the view: [lrange $missing 0 4]"
    }
    return [list $text [llength $patched]]
  }
}

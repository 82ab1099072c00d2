# Check arcs and clock-to-output arcs of a block's timing view, with on-chip
# variation, the input's slew and the clock's slew
#
# write_timing_model times the block without its timing derates and with an
# ideal edge on every input, the clock port among them, and writes each
# input's setup and hold as one number and each output's clock-to-output
# delay over the load alone. On slice-b-route-2 at SS, in_phase[5]'s setup
# arc read -116.5 ps. With the SDC's 5% derates on the slice's own data and
# clock paths it is -92.2 ps, and with the 127.9 ps slew that the top drives
# into that pin, about -57 ps: the top, timed through the view, passed paths
# that flat timing of both netlists failed by up to 36 ps. The clock's own
# slew moves every register's clock inside the block: with the 41 to 46 ps
# that top-a-35 delivers at the slices' clk pins at SS, the slice-a-route-7
# slice's input holds came out up to 15.2 ps above its ideal-edge view and
# its outputs up to 7.5 ps later (scripts/view_output_margin.py).
#
# measure times every data input again, in the view's own session once its
# model is written, with the derates of the SDC: setup is the late data
# delay plus the setup time less the early clock arrival at the register,
# hold the late clock arrival plus the hold time less the early data delay,
# both from the clock port's edge and without uncertainty, which the top
# adds. Each is measured at each clock slew (clock_slews) and each input
# slew (slews). patch then writes each check arc as a table over the clock's
# and the input's slew, and gives each input a slew limit, so that the top
# repairs and checks the slew at the block's pins as it does at any cell's.
#
# measure_outputs times every output's early and late path with the derates
# at each clock slew and each load of the model's table. patch_outputs
# writes two rising_edge arcs in place of the model's: the late one (when
# "clk") and the early one (when "!clk"), each a table over the clock's slew
# and the load, with the model's output transitions at every clock slew. An
# STA takes the smaller of two conditional arcs for the early path and the
# larger for the late one. Each arc is written divided by the SDC's cell
# derate of its side, because the top applies that derate to the block's
# arcs as to any cell's. The tables are measured with the load outside the
# block, the block's own output net being inside them, so each output pin's
# capacitance is written as 0: an STA adds a driver pin's capacitance to
# the load of its net, and with the 4.03 fF that write_timing_model gave
# out_data[19] the early arc read 5.4 ps late at SS, optimistic for hold.
namespace eval view_checks {
  # Input slews of the check tables (ps)
  variable slews {5 40 80 160 320}
  # Clock slews of every table (ps), across the top's clock slew limit
  variable clock_slews {5 20 35 50 65}
  variable template view_check_slew
  variable output_template view_clock_load

  # The block's clock port of a clock
  proc clock_port {clock} {
    set ports [get_ports -quiet [get_full_name [get_property $clock sources]]]
    if {[llength $ports] != 1} {
      error "view_checks: [get_full_name $clock] has [llength $ports] source ports"
    }
    return $ports
  }

  # Worst setup and hold of each input: a dict of pin name -> kind (setup
  # or hold) -> edge (rise or fall) -> list of rows, one per clock slew, each
  # a list of values, one per input slew. Changes the session's input
  # delays, input slews and uncertainty.
  proc measure {clock_name inputs} {
    variable slews
    variable clock_slews
    set clock [get_clocks $clock_name]
    if {[llength $clock] != 1} {
      error "view_checks: no clock $clock_name"
    }
    set port [clock_port $clock]
    set period [get_property $clock period]
    set_clock_uncertainty -setup 0 $clock
    set_clock_uncertainty -hold 0 $clock
    set_input_delay 0 -clock $clock $inputs
    set result {}
    foreach clock_slew $clock_slews {
      set_input_transition $clock_slew $port
      set row {}
      foreach slew $slews {
        set_input_transition $slew $inputs
        foreach input $inputs {
          set name [get_full_name $input]
          foreach edge {rise fall} {
            foreach {side kind} {max setup min hold} {
              set worst ""
              foreach end [find_timing_paths -path_delay $side -${edge}_from $input -group_path_count 100000 \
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
                dict lappend row $name,$kind.$edge [expr {$kind eq "setup" ? $period - $worst : -$worst}]
              }
            }
          }
        }
      }
      dict for {key values} $row {
        lassign [split $key ,] name check
        dict update result $name pin {
          dict lappend pin $check $values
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

  # A two-dimensional table's values: one quoted row per clock slew
  proc rows {rows} {
    return [join [lmap row $rows {format {"%s"} [table $row]}] ", "]
  }

  # Insert a table template after the library's last header attribute
  proc add_template {text name variables indices} {
    if {[string first "lu_table_template($name)" $text] >= 0} {
      error "view_checks: the view has a template $name already"
    }
    set anchor [string first "  nom_voltage" $text]
    if {$anchor < 0} {
      error "view_checks: no nom_voltage in the view"
    }
    set anchor [expr {[string first "\n" $text $anchor] + 1}]
    set header "  lu_table_template($name) \{\n"
    set number 1
    foreach variable $variables {
      append header "    variable_$number : $variable;\n"
      incr number
    }
    set number 1
    foreach index $indices {
      append header "    index_$number\(\"[table $index]\"\);\n"
      incr number
    }
    append header "  \}\n"
    return "[string range $text 0 [expr {$anchor - 1}]]$header[string range $text $anchor end]"
  }

  # Whether rows holds count_rows lists of count values each
  proc table_shape {rows count_rows count} {
    if {[llength $rows] != $count_rows} {
      return 0
    }
    foreach row $rows {
      if {[llength $row] != $count} {
        return 0
      }
    }
    return 1
  }

  # The Liberty text with each measured input's setup and hold arcs as
  # tables over its slew and a max_transition of max_slew on every input
  # but the clock ports. The view's own arcs must name the same inputs as
  # the measurement, each with one setup and one hold arc on the clock port
  # that related (input name -> port) gives it.
  proc patch {text measured related kept max_slew} {
    set clock_ports [lsort -unique [dict values $related]]
    variable slews
    variable clock_slews
    variable template
    # The table template: the clock's slew, then the input's
    set text [add_template $text $template {related_pin_transition constrained_pin_transition} \
      [list $clock_slews $slews]]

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
          if {![dict exists $values $key] ||
              ![table_shape [dict get $values $key] [llength $clock_slews] [llength $slews]]} {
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
            append new_body "${indent}    values([rows [dict get $values $kind.$edge]]);\n"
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
  # Early and late clock-to-output delay of each output from the clock's
  # rising edge, with the SDC's derates, each divided by the cell derate of
  # its side (early_derate, late_derate): a dict of pin name -> early.rise,
  # early.fall, late.rise or late.fall -> list of rows, one per clock slew,
  # each a list of values, one per load (fF). Changes the outputs' load and
  # the clock port's slew. refresh runs after each load is set and loads
  # the parasitics again: with parasitics loaded, OpenSTA's delay below a
  # port does not follow a later set_load that is smaller than the load at
  # which they were loaded. Each delay must rise with the load.
  proc measure_outputs {clock_name outputs loads early_derate late_derate {refresh ""}} {
    variable clock_slews
    set clock [get_clocks $clock_name]
    if {[llength $clock] != 1} {
      error "view_checks: no clock $clock_name"
    }
    set port [clock_port $clock]
    # name,side.edge,clock slew -> values over the loads
    set found {}
    foreach load $loads {
      set_load $load $outputs
      uplevel #0 $refresh
      foreach clock_slew $clock_slews {
        set_input_transition $clock_slew $port
        foreach {path_side side derate} [list min early $early_derate max late $late_derate] {
          foreach edge {rise fall} {
            foreach end [find_timing_paths -from $clock -path_delay $path_side -${edge}_to $outputs \
                           -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
              if {![$end is_output_delay]} {
                continue
              }
              set name [get_full_name [[$end path] pin]]
              dict lappend found $name,$side.$edge,$clock_slew \
                [expr {[sta::time_sta_ui [$end data_arrival_time]] / $derate}]
            }
          }
        }
      }
    }
    set result {}
    foreach key [dict keys $found] {
      dict set result [lindex [split $key ,] 0] {}
    }
    foreach name [dict keys $result] {
      foreach side {early late} {
        foreach edge {rise fall} {
          set rows {}
          foreach clock_slew $clock_slews {
            if {![dict exists $found $name,$side.$edge,$clock_slew] ||
                [llength [dict get $found $name,$side.$edge,$clock_slew]] != [llength $loads]} {
              error "view_checks: $name has no $side $edge path at some load (clock slew $clock_slew ps)"
            }
            set values [dict get $found $name,$side.$edge,$clock_slew]
            foreach low [lrange $values 0 end-1] high [lrange $values 1 end] {
              if {$high <= $low} {
                error "view_checks: the $side $edge delay of $name does not rise with the load: $values"
              }
            }
            lappend rows $values
          }
          dict set result $name $side.$edge $rows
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

  # The Liberty text with the model's rising_edge arc of each measured
  # output replaced by a late and an early arc, each a table over the clock's
  # slew and the load of the model's table, with the model's transitions at
  # every clock slew. Every output with a rising_edge arc must be measured.
  proc patch_outputs {text measured} {
    variable clock_slews
    variable output_template
    set arcs [output_arcs $text]
    foreach name [dict keys $measured] {
      if {![dict exists $arcs $name]} {
        error "view_checks: $name is measured but its view has no rising_edge arc"
      }
    }
    # The template carries the first output's loads; every table names its
    # own, since the model may give outputs different load indices
    if {[dict size $arcs] == 0} {
      return [list $text 0]
    }
    set text [add_template $text $output_template {input_net_transition total_output_net_capacitance} \
      [list $clock_slews [lindex [dict get $arcs [lindex [dict keys $arcs] 0]] 1]]]
    # Patch from the last pin group back, so that the groups before it keep
    # their place in the text
    set patched {}
    foreach {name open close} [lreverse_groups [pin_groups $text]] {
      set body [string range $text $open $close]
      if {![regexp {direction : output;} $body]} {
        continue
      }
      if {![regexp -indices {timing\(\) \{\s*related_pin : "([^"]+)";\s*timing_type : rising_edge;} $body arc_at port_at]} {
        if {[dict exists $measured $name]} {
          error "view_checks: $name is measured but its view has no rising_edge arc"
        }
        continue
      }
      if {![dict exists $measured $name]} {
        error "view_checks: $name has a rising_edge arc in the view but no path measured"
      }
      set port [string range $body {*}$port_at]
      set loads [lindex [dict get $arcs $name] 1]
      set arc_open [expr {$open + [string first "\{" $body [lindex $arc_at 0]]}]
      set arc_close [group_end $text $arc_open]
      set arc [string range $text [expr {$open + [lindex $arc_at 0]}] $arc_close]
      # The model's transitions, which follow the load
      set transitions {}
      foreach edge {rise fall} {
        set pattern [string map [list EDGE $edge] {EDGE_transition\([^)]*\) \{\s*index_1\("[^"]+"\);\s*values\("([^"]+)"\);}]
        if {![regexp $pattern $arc -> values]} {
          error "view_checks: $name has no ${edge}_transition table"
        }
        set values [lmap value [split $values ,] {string trim $value}]
        if {[llength $values] != [llength $loads]} {
          error "view_checks: $name has [llength $values] loads in its ${edge}_transition table and [llength $loads] in its index"
        }
        dict set transitions $edge $values
      }
      regexp {\n(\s*)timing\(\) \{\s*related_pin} "\n$body" -> indent
      set new_arcs {}
      # Complementary conditions on the clock pin, which no case analysis
      # sets: an STA then keeps both arcs, where it would keep one of two
      # unconditional arcs between the same pins
      foreach {side when} [list late $port early !$port] {
        set arc_text "timing() \{\n"
        append arc_text "$indent  related_pin : \"$port\";\n"
        append arc_text "$indent  when : \"$when\";\n"
        append arc_text "$indent  timing_type : rising_edge;\n"
        foreach edge {rise fall} {
          set rows [dict get $measured $name $side.$edge]
          if {![table_shape $rows [llength $clock_slews] [llength $loads]]} {
            error "view_checks: $name has [llength $loads] loads and [llength $clock_slews] clock slews in its tables, but its $side $edge delays are {$rows}"
          }
          append arc_text "$indent  cell_${edge}($output_template) \{\n"
          append arc_text "$indent    index_1(\"[table $clock_slews]\");\n"
          append arc_text "$indent    index_2(\"[table $loads]\");\n"
          append arc_text "$indent    values([rows $rows]);\n"
          append arc_text "$indent  \}\n"
          append arc_text "$indent  ${edge}_transition($output_template) \{\n"
          append arc_text "$indent    index_1(\"[table $clock_slews]\");\n"
          append arc_text "$indent    index_2(\"[table $loads]\");\n"
          append arc_text "$indent    values([rows [lrepeat [llength $clock_slews] [dict get $transitions $edge]]]);\n"
          append arc_text "$indent  \}\n"
        }
        append arc_text "$indent\}"
        lappend new_arcs $arc_text
      }
      set arc_start [expr {$open + [lindex $arc_at 0]}]
      set text [string replace $text $arc_start $arc_close [join $new_arcs "\n$indent"]]
      # The output's own capacitance is in the tables already
      set body [string range $text $open [group_end $text $open]]
      if {![regexp -indices {\n\s*capacitance : ([0-9.eE+-]+);} $body -> value_at]} {
        error "view_checks: $name has no capacitance"
      }
      set text [string replace $text [expr {$open + [lindex $value_at 0]}] [expr {$open + [lindex $value_at 1]}] 0]
      lappend patched $name
    }
    set missing [lmap name [dict keys $measured] {expr {$name in $patched ? [continue] : $name}}]
    if {[llength $missing]} {
      error "view_checks: measured outputs missing from the view: [lrange $missing 0 4]"
    }
    return [list $text [llength $patched]]
  }
}

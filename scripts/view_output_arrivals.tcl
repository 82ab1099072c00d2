# Clock-to-output arrivals and input checks of the slice, as its view models them

# Times every output of the signed-off slice netlist, on the sign-off's
# parasitics and with the slice SDC's derates, on its late (max) and early
# (min) path at each load of the view's output tables, and writes one line
# per output, path, edge and load for scripts/view_output_margin.py:
#   <output> <max|min> <rise|fall> <load fF> <arrival ps>
# after a first line with the clock ports' input slew (CLOCK_SLEW, ps; 0 is
# an ideal edge):
#   clock_slew <ps>
# Run from the project root:
#   CORNER=SS REV=a sta -no_init -exit scripts/view_output_arrivals.tcl

set check_name view_output_arrivals
set scope slice
# The SDC then leaves out the ports' driving cell, as in the view sessions
# (flow/scripts/abstract.tcl), so that clk has the slew that CLOCK_SLEW
# gives it
set ::block_views 1
source scripts/sta_load.tcl

set view_lib [env_or VIEW_LIB build/sfs_slice-$rev/sfs_slice_$corner.lib]
require_file view $view_lib
set handle [open $view_lib r]
set view [read $handle]
close $handle
# The outputs' tables share one load index (flow/scripts/view_checks.tcl):
# the second index of the view_clock_load template, or the first of the
# model's own templates in a view without it
set loads {}
if {[regexp {lu_table_template\(view_clock_load\) \{[^\}]*index_2\("([^"]+)"\)} $view -> index]} {
  lappend loads [lmap value [split $index ,] {string trim $value}]
} else {
  foreach text [lsort -unique [regexp -all -inline {cell_rise\(template_[0-9]+\) \{\s*index_1\("[^"]+"\)} $view]] {
    regexp {index_1\("([^"]+)"\)} $text -> index
    lappend loads [lmap value [split $index ,] {string trim $value}]
  }
}
set loads [lsort -unique $loads]
report view/loads "[llength $loads] load index in $view_lib: [lindex $loads 0]" [expr {[llength $loads] == 1}]
if {[llength $loads] != 1} {
  finish
}
set loads [lindex $loads 0]

# CLOCK_SLEW (ps) gives the clock ports that input slew instead of the
# ideal edge, to see how far the arrivals depend on it
set clock_slew [env_or CLOCK_SLEW 0]
if {$clock_slew != 0} {
  set_input_transition $clock_slew [get_ports [get_full_name [get_property [all_clocks] sources]]]
  note clock_slew "$clock_slew ps at [get_full_name [get_property [all_clocks] sources]]"
}

set outputs [get_ports -quiet [all_outputs]]
set out_file $out_dir/view_output_arrivals_$corner.txt
set handle [open $out_file w]
puts $handle "clock_slew $clock_slew"
set lines 0
set missing {}
foreach load $loads {
  set_load $load $outputs
  # OpenSTA keeps the load present when the parasitics were read
  read_parasitics
  foreach side {max min} {
    foreach edge {rise fall} {
      set seen {}
      foreach end [find_timing_paths -path_delay $side -${edge}_to $outputs -group_path_count 100000 \
                     -endpoint_path_count 1 -unique_paths_to_endpoint] {
        if {![$end is_output_delay]} {
          continue
        }
        set name [get_full_name [[$end path] pin]]
        puts $handle [format "%s %s %s %s %.3f" $name $side $edge $load [sta::time_sta_ui [$end data_arrival_time]]]
        lappend seen $name
        incr lines
      }
      if {[llength $seen] == 0} {
        lappend missing "$side/$edge/$load"
      }
    }
  }
}
close $handle
report arrivals "$lines arrivals of [llength $outputs] outputs at [llength $loads] loads in $out_file" \
  [expr {$lines > 0 && [llength $missing] == 0}]
if {[llength $missing] > 0} {
  report arrivals/missing "no output path for [join $missing {, }]" 0
}

# The inputs' setup and hold, measured as the view session measures them
# (flow/scripts/view_checks.tcl) but with this clock slew, one line per
# input and check for scripts/view_output_margin.py:
#   <input> <setup|hold>.<rise|fall> <value ps at each of the view's slews>
source flow/scripts/view_checks.tcl
set clocks [all_clocks]
set clock_ports [get_ports [get_full_name [get_property $clocks sources]]]
set inputs {}
foreach port [all_inputs] {
  if {[lsearch -exact [get_full_name $clock_ports] [get_full_name $port]] < 0} {
    lappend inputs $port
  }
}
set checks_file $out_dir/view_input_checks_$corner.txt
set handle [open $checks_file w]
puts $handle "clock_slew $clock_slew slews $view_checks::slews"
set checked 0
step input_checks {
  # At this clock slew alone
  set view_checks::clock_slews [list $clock_slew]
  set measured [view_checks::measure [get_name [lindex $clocks 0]] $inputs]
  foreach name [lsort [dict keys $measured]] {
    dict for {kind rows} [dict get $measured $name] {
      puts $handle "$name $kind [join [lmap value [lindex $rows 0] {format %.3f $value}] { }]"
      incr checked
    }
  }
}
close $handle
report input_checks "$checked checks of [llength $inputs] inputs in $checks_file" [expr {$checked > 0}]
finish

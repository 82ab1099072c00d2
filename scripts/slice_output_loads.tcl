# Load on each slice output pin in the routed top

# Reads the top's final database and extraction at one corner (CORNER) and
# writes one line per output pin of the four slice instances for
# scripts/view_output_margin.py:
#   <instance>/<pin> <total capacitance fF>
# The total is OpenSTA's: the wire and every pin on the net, the slice's own
# output pin among them, at the larger of its rise and fall values. Then one
# line per slice clock pin with its slew at that corner, the larger of rise
# and fall, on the propagated clock:
#   <instance>/clk slew <ps>
# Run from the project root with the flow's environment:
#   LEVEL=sfs_top REV=a BUILD_DIR=build/sfs_top-a PLATFORM_DIR=... THREADS=4 \
#   SDC_FILE=constraints/sfs_top.sdc OUT=... openroad -no_init -exit scripts/slice_output_loads.tcl

proc fail {message} {
  puts "slice_output_loads: FAIL $message"
  exit 1
}

if {[catch {
  source flow/scripts/load.tcl
  set database [expr {[info exists ::env(DB)] ? $::env(DB) : "$build/6_final.odb"}]
  set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "$build/6_final.spef"}]
  foreach path [list $database $spef] {
    if {![file isfile $path]} {
      fail "$path is missing"
    }
  }
  read_db $database
  source flow/scripts/timing_setup.tcl
  if {[llength $timing_corners] == 1} {
    read_spef $spef
  } else {
    foreach timing_corner $timing_corners {
      read_spef -corner $timing_corner $spef
    }
  }
} message]} {
  fail "could not load the top: $message"
}

set out_file $::env(OUT)
set handle [open $out_file w]
set count 0
set instances {}
foreach pin [get_pins -quiet -of_objects [get_cells -quiet u_slice*] -filter "direction == output"] {
  set name [get_full_name $pin]
  if {![regexp {^(u_slice[0-3])/} $name -> instance]} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] != 1} {
    fail "$name has [llength $net] nets"
  }
  set ::report_net_name [get_full_name $net]
  sta::with_output_to_variable ::report_net_text {report_net -digits 3 $::report_net_name}
  if {![regexp {Total capacitance:\s+(?:[0-9.]+-)?([0-9.]+)} $::report_net_text -> total]} {
    fail "cannot read the total capacitance of $::report_net_name from report_net"
  }
  puts $handle "$name $total"
  dict set instances $instance 1
  incr count
}
set clocks 0
foreach instance [lsort [dict keys $instances]] {
  set pin [get_pins -quiet $instance/clk]
  if {[llength $pin] != 1} {
    fail "$instance has no clk pin"
  }
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew] || $slew <= 0} {
    fail "$instance/clk has no slew ('$slew')"
  }
  puts $handle [format "%s/clk slew %.2f" $instance $slew]
  incr clocks
}
close $handle
if {$count == 0 || [dict size $instances] != 4} {
  fail "$count slice output pins on [dict size $instances] of 4 slice instances"
}
puts "slice_output_loads: $count slice output pins of [dict size $instances] instances in $out_file"
exit 0

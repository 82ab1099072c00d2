# Block views
source flow/scripts/load.tcl

# Write the views without the ports' driving cell, which write_timing_model
# would fold into every arc of the block.
set ::block_views 1
if {$::env(ABSTRACT_SOURCE) eq "place"} {
  read_db $build/3_place.odb
  read_sdc $::env(SDC_FILE)
  source $platform/setRC.tcl
  estimate_parasitics -placement
} else {
  set ::clock_tree_built 1
  read_db $build/6_final.odb
  read_sdc $::env(SDC_FILE)
  source $platform/setRC.tcl
  set_propagated_clock [all_clocks]
  read_spef $build/6_final.spef
}

# Write the timing model of this corner, with the tree's insertion delay
report_clock_latency -digits 1 > $build/reports/abstract_latency_$corner.txt

# Write the mean insertion delay of the block's registers at this corner
# (ps), counted as the sign-off counts a clock's mean: over the register
# sinks, each midway between its early and late arrival. The Liberty view
# gives only the shortest and longest clock-tree paths, and the top's routed
# ECO aligns the slices' registers with its own by this mean
# (flow/scripts/eco_blocks.tcl). Views from the placed database (the early
# checks) have no clock tree and record none.
set handle [open $build/${top_module}_$corner.latency.tmp w]
if {$::env(ABSTRACT_SOURCE) eq "place"} {
  puts $handle "no_clock_tree placed database"
} else {
  lassign [::clock_arrival::measure $clock_port] clock_name clock_pins clock_means
  if {[dict size $clock_means] != 1} {
    close $handle
    error "abstract: no single mean arrival of $clock_port (corners [dict keys $clock_means])"
  }
  puts $handle [format "mean_register_latency_ps %.1f" [expr {[lindex [dict values $clock_means] 0] * 1e12}]]
  puts $handle [format "register_sinks %d" [dict size $clock_pins]]
}
close $handle
write_timing_model -library_name ${top_module}_$corner $build/${top_module}_$corner.lib.tmp

# Write the abstract once, from the slow session
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/$top_module.lef.tmp
}

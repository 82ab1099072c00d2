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

# Measure the inputs' check arcs again with the SDC's derates and over the
# input's slew, and write them into the view with a slew limit on every
# input (flow/scripts/view_checks.tcl). This changes the session's input
# delays, so it comes after the model.
source flow/scripts/view_checks.tcl
set handle [open $build/${top_module}_$corner.lib.tmp r]
set view [read $handle]
close $handle
# Each clock port with its inputs, as the model relates their arcs
lassign [view_checks::related_ports $view] related kept
set measured {}
foreach port [lsort -unique [dict values $related]] {
  set check_clocks [lmap clock [all_clocks] {
    expr {[get_full_name [get_property $clock sources]] eq $port ? [get_name $clock] : [continue]}
  }]
  if {[llength $check_clocks] != 1} {
    error "abstract: [llength $check_clocks] clocks on $port"
  }
  set check_inputs [get_ports [lsort [dict keys [dict filter $related value $port]]]]
  set measured [dict merge $measured [view_checks::measure [lindex $check_clocks 0] $check_inputs]]
}
lassign [view_checks::patch $view $measured $related $kept $view_slew_limit] view patched

# Replace each output's arc by a late and an early one, measured with the
# derates at each clock slew and each load of the model's table and divided
# by the SDC's cell derate of their side, which the top applies to the
# view's arcs again
set handle [open $::env(SDC_FILE) r]
set sdc_text [read $handle]
close $handle
foreach side {early late} {
  set derates [regexp -all -inline -line "^set_timing_derate -$side -cell_delay (\[0-9.\]+)\\s*\$" $sdc_text]
  if {[llength $derates] != 2} {
    error "abstract: [expr {[llength $derates] / 2}] global $side cell derates in $::env(SDC_FILE)"
  }
  set ${side}_derate [lindex $derates 1]
}
set output_arcs [view_checks::output_arcs $view]
set measured_outputs {}
set refresh [expr {$::env(ABSTRACT_SOURCE) eq "place" ? "estimate_parasitics -placement" : "read_spef $build/6_final.spef"}]
# The outputs of one clock port and one load index at a time: the model may
# give outputs different load indices (the top's view has two)
set groups [lsort -unique [lmap {name arc} $output_arcs {set arc}]]
foreach group $groups {
  lassign $group port loads
  set check_clocks [lmap clock [all_clocks] {
    expr {[get_full_name [get_property $clock sources]] eq $port ? [get_name $clock] : [continue]}
  }]
  if {[llength $check_clocks] != 1} {
    error "abstract: [llength $check_clocks] clocks on $port"
  }
  set outputs [get_ports [lsort [lmap {name arc} $output_arcs {expr {$arc eq $group ? $name : [continue]}}]]]
  set measured_outputs [dict merge $measured_outputs \
    [view_checks::measure_outputs [lindex $check_clocks 0] $outputs $loads $early_derate $late_derate $refresh]]
}
lassign [view_checks::patch_outputs $view $measured_outputs] view patched_outputs
set handle [open $build/${top_module}_$corner.lib.tmp w]
puts -nonewline $handle $view
close $handle
puts "abstract: $patched inputs with setup and hold over [llength $view_checks::clock_slews] clock slews and [llength $view_checks::slews] input slews, limit $view_slew_limit ps"
puts "abstract: [llength $kept] inputs keep the model's arcs: [join $kept {, }]"
puts "abstract: $patched_outputs outputs with a late and an early arc over [llength $view_checks::clock_slews] clock slews in [llength $groups] groups of clock port and load index, cell derates $early_derate (early) and $late_derate (late)"
foreach name [lrange [lsort [dict keys $measured_outputs]] 0 2] {
  puts "abstract: $name [dict get $measured_outputs $name]"
}
foreach name [lrange [lsort [dict keys $measured]] 0 2] {
  puts "abstract: $name [dict get $measured $name]"
}

# Write the abstract once, from the slow session
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/$top_module.lef.tmp
}

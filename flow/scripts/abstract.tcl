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
write_timing_model -library_name ${top_module}_$corner $build/${top_module}_$corner.lib.tmp

# Write the abstract once, from the slow session
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/$top_module.lef.tmp
}

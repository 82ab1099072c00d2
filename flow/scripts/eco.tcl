# Timing ECO on the routed database
source flow/scripts/load.tcl
read_db $build/5_2_route.odb
source flow/scripts/timing_setup.tcl
source flow/scripts/reports.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Time the routed wires
# The extraction annotates one corner only, so its SPEF is read back into
# each corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_2_route.spef
foreach timing_corner $timing_corners {
  read_spef -corner $timing_corner $build/5_2_route.spef
}
report_summary "routed"
report_worst_paths $build/reports/routed_paths.txt 20

# Leave a clean database as it is
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
if {$setup_slack >= 0 && $hold_slack >= 0} {
  puts "eco: setup and hold met on the routed wires, nothing to repair"
  file copy -force $build/5_2_route.odb $build/5_3_eco.odb.tmp
  exit
}

# Repair setup and hold on the extracted parasitics
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_gate_cloning
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement -verbose
global_connect

# Route the repaired netlist again from fresh guides
# Rerouting only the touched nets of a database read from disk broke
# connectivity in the detailed router, so every signal wire is dropped and
# the guides of a new global route are kept.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 100 -congestion_report_file $build/reports/congestion_eco.rpt
set dropped 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr dropped
  }
}
puts "eco: dropped the wires of $dropped nets"
set_thread_count $::env(THREADS)
detailed_route -output_drc $build/reports/eco_drc.rpt -droute_end_iter 64 -verbose 1

# Save the routed database before extraction, which drops the router's
# patches, then time the new wires
write_db $build/5_3_eco.odb.tmp
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_3_eco.spef
foreach timing_corner $timing_corners {
  read_spef -corner $timing_corner $build/5_3_eco.spef
}
report_summary "routed after ECO"

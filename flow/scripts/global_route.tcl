# Global route
source flow/scripts/load.tcl
read_db $build/4_cts.odb
source flow/scripts/timing_setup.tcl
source flow/scripts/reports.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Reserve capacity on the lower layers for pin access
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route and map congestion
global_route -congestion_iterations 100 -congestion_report_file $build/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_summary "global route"

# Repair long clock wires and slew on the routed estimates
# Legalization after the tree can stretch a leaf net, whose slew the
# placement estimate then misses.
repair_clock_nets
repair_design -slew_margin 10 -cap_margin 10

# Repair antennas, then timing on the routed estimates
repair_antennas -ratio_margin $antenna_margin
check_antennas
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent

# Legalize, and reroute the nets that legalization moved
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_repaired.rpt
check_placement -verbose
global_connect
estimate_parasitics -global_routing
report_summary "global route repaired"
report_worst_paths $build/reports/global_route_paths.txt 20

write_guides $build/5_1_global_route.guide
write_db $build/5_1_global_route.odb.tmp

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
# Read the constraints again on the routed estimate, so that the port
# budgets count from the register nearest its mean (at_mean_arrival picks
# it as the SDC is read; flow/scripts/eco.tcl)
read_sdc $::env(SDC_FILE)
report_summary "global route"

# Repair antennas, then timing on the routed estimates
repair_antennas -ratio_margin $antenna_margin
check_antennas
# GR_REPAIR=0 skips the timing repair, where a level misses by far more than
# repair can recover and the repair would run for hours
if {$::env(GR_REPAIR)} {
  # Repair slew and capacitance on the routed estimates where a level asks
  # for it: at the top, long nets across the macro spine route longer than
  # placement estimated them, and the routed ECO alone left 189 pins over
  # the slew limit (run top-a-11)
  if {[info exists gr_repair_design] && $gr_repair_design} {
    repair_design -slew_margin 10 -cap_margin 10
  }
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
  # A level can leave hold to the routed ECO where hold repair on the global
  # routes runs for hours (the top: 1,623 endpoints, no progress in 35 min)
  if {![info exists gr_hold_repair] || $gr_hold_repair} {
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
  }
}
detailed_placement
check_placement -verbose
global_connect

# Reroute what the repairs moved
global_route -start_incremental
global_route -end_incremental -congestion_report_file $build/reports/congestion_repaired.rpt
estimate_parasitics -global_routing
report_summary "global route repaired"
report_worst_paths $build/reports/global_route_paths.txt 20

write_guides $build/5_1_global_route.guide
write_db $build/5_1_global_route.odb.tmp

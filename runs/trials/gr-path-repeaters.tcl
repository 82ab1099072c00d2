# Trial, outside the build and CI: the routed ECO's geometric edits applied to
# a top's clock-tree database before its global route (record: the tops of
# the current design, section "Trial: path repeaters before the global
# route").
#
# Reads $BUILD_DIR/4_cts.odb and writes $OUT_DB:
#  1. each input string of ^west_(valid|tag) laid along its way round the
#     slices where it runs over 10% longer (flow/scripts/eco_port_ways.tcl,
#     or the copy that PORT_WAYS names), repeaters 70 um apart at most;
#  2. a global route as the flow's global-route stage routes, on that
#     estimate repeaters 100 um apart along the way round a slice on each
#     one-load net whose load sees over 150 ps (flow/scripts/eco_paths.tcl).
# The flow's global-route stage (flow/scripts/global_route.tcl) then runs
# on $OUT_DB as its 4_cts.odb; runs/trials/gr-path-repeaters.sh does both.
# Since commit e3b11eb the flow makes the same edits in revision B's
# clock-tree stage (flow/scripts/route_edits.tcl); this script stays as the
# trial ran it, at commit 3907704.
source flow/scripts/load.tcl
read_db $build/4_cts.odb
source flow/scripts/timing_setup.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set ::eco_tag grt
set ::eco_path_count 0
source flow/scripts/eco_paths.tcl
set eco_port_way_ports {^west_(valid|tag)}
set eco_port_way_excess 0.1
set eco_port_way_spacing 70
source $::env(PORT_WAYS)
detailed_placement
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 100
estimate_parasitics -global_routing
read_sdc $::env(SDC_FILE)
report_wns
report_tns
set eco_path_skip_port_clocks 1
eco_path_repeaters 150 100 BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_R
detailed_placement
check_placement
global_connect
write_db $::env(OUT_DB)

# Repeaters along the way round a slice, before the global route
#
# Placement and its repair time a net as a straight line, also where it
# crosses a slice column, which a wire can cross east-west only through the
# channel between two slices or along the die's north and south bands
# (flow/scripts/eco_paths.tcl). Their buffers then stand at the slice's
# edge, and the global route finds 200 to 350 um of wire without a repeater
# round the slice: at revision B's global route in run top-b-25,
# west_tag[3]'s first repeater drove 333 um to the spine (933 ps of slew at
# its load) and the last buffer before u_slice0/in_phase[2] drove 350 um
# (1,097 ps).
#
# Sourced at the end of the clock-tree stage (flow/scripts/cts.tcl) where a
# level sets route_edit_path_slew, this makes the routed ECO's geometric
# edits there, so that the global route and its repairs start from them:
#  - the strings of the input ports that route_edit_port_ways names are laid
#    along their way where they run over route_edit_port_way_excess longer,
#    measured segment by segment along the way round the slices, with
#    repeaters route_edit_port_way_spacing (um) apart at most
#    (flow/scripts/eco_port_ways.tcl);
#  - on a global route of the result, each one-load net whose load sees
#    over route_edit_path_slew (ps) and whose way runs round a slice gets
#    repeaters route_edit_path_spacing (um) apart along that way
#    (flow/scripts/eco_paths.tcl).
# The global-route stage then routes the edited database from the start.
# In the trial of runs/top-current-design.rst these edits took revision B's
# repaired global route from -202.3 to -69.7 ps of setup at SS.

set block [ord::get_db_block]
set ::eco_tag route
set ::eco_path_count 0
set ::eco_path_skip_port_clocks 1
if {[info commands eco_path_way] eq ""} {
  source flow/scripts/eco_paths.tcl
}
set eco_port_way_ports $route_edit_port_ways
set eco_port_way_excess $route_edit_port_way_excess
set eco_port_way_spacing $route_edit_port_way_spacing
set eco_port_way_by_segment 1
source flow/scripts/eco_port_ways.tcl
detailed_placement

foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 100
estimate_parasitics -global_routing
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
report_summary "route edits"
eco_path_repeaters $route_edit_path_slew $route_edit_path_spacing $route_edit_path_buffer $route_edit_path_clock_buffer
detailed_placement
check_placement -verbose
global_connect

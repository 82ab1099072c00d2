# Detailed route
source flow/scripts/load.tcl
read_db $build/5_1_global_route.odb
source flow/scripts/timing_setup.tcl
source flow/scripts/reports.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Route from the saved guides
read_guides $build/5_1_global_route.guide
set_thread_count $::env(THREADS)
detailed_route -output_drc $build/reports/route_drc.rpt \
  -droute_end_iter 64 -verbose 1

# Repair antennas that the final wires break
check_antennas -report_file $build/reports/antenna.rpt

write_db $build/5_2_route.odb.tmp

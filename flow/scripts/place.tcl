# Repair and detailed placement
source flow/scripts/load.tcl
read_db $build/3_1_global_place.odb
source flow/scripts/timing_setup.tcl
source flow/scripts/reports.tcl
estimate_parasitics -placement

# Report timing before repair
report_summary "global placement"

# Buffer the ports, then repair slew, capacitance and fanout
buffer_ports -inputs -outputs -buffer_cell $port_buffer
repair_design -slew_margin 10 -cap_margin 10

# Legalize, then size and buffer for setup
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap

# Legalize again
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

# Report the placed design
report_summary "detailed placement"
report_worst_paths $build/reports/place_paths.txt 20
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew input_pins} -digits 1 > $build/reports/place_checks.txt
report_design_area
write_def $build/3_place.def

write_db $build/3_place.odb.tmp

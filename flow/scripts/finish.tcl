# Fill and final views
source flow/scripts/load.tcl
read_db $build/$::env(ROUTED_DB)
source flow/scripts/timing_setup.tcl
source flow/scripts/reports.tcl

# Count logic cells only, without the fill
rename standard_cells logic_and_fill_cells
proc standard_cells {} {
  set cells {}
  foreach inst [logic_and_fill_cells] {
    if {![string match {*FILLER*} [[$inst getMaster] getName]] && ![string match {DECAP*} [[$inst getMaster] getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Fill the rows and connect the fill to the rails
filler_placement $fill_cells
global_connect
check_placement -verbose

# Write the final database and its views before extraction, which drops
# the router's patches
write_def $build/6_final.def
write_verilog $build/6_final.v
write_db $build/6_final.odb.tmp

# Extract and report
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
foreach timing_corner $timing_corners {
  read_spef -corner $timing_corner $build/6_final.spef
}
# Read the constraints again on the extracted wires, so that the port
# budgets count from the register nearest the extracted mean
# (at_mean_arrival picks it as the SDC is read; flow/scripts/eco.tcl)
read_sdc $::env(SDC_FILE)
report_summary "final"
report_worst_paths $build/reports/final_paths.txt 20
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/final_electrical.txt

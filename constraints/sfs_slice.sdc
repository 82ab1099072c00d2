# Slice timing constraints

# Select the mode
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
if {$mode ni {func shift}} {
  error "sfs_slice.sdc: unknown mode '$mode', expected func or shift"
}
puts "sfs_slice.sdc: mode $mode"

# Core clock
if {$mode eq "func"} {
  set clk_period 925.9
} else {
  set clk_period 10000.0
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# Scan controls
# scan_en and scan_mode are 0 in functional operation and 1 while the chains
# shift, so each mode is timed with the muxes and clock gates it really uses.
# The flow sets ::scan_controls_free so that the scan enable gets a buffer
# tree and the shift paths get hold repair, which constant nets never get.
if {![info exists ::scan_controls_free] || !$::scan_controls_free} {
  set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports {scan_en scan_mode}]
} else {
  # Setup from the free scan controls is not real in either mode: they are
  # constant in func, and in shift their budget is set against the 10 ns
  # shift clock. Sign-off never reads this branch.
  set_false_path -setup -from [get_ports {scan_en scan_mode}]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The store macros have a typical view only, so they carry twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Drive and load
# Block views are written with ::block_views set, because write_timing_model
# would otherwise fold the driving cell into every arc of the slice.
if {![info exists ::block_views] || !$::block_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Reference point for port budgets
source /opt/signoff/sdc.tcl
set clk_reference [at_mean_arrival clk]

# Lane input, from the west edge strip or a spine transport register
set lane_inputs [get_ports {in_valid in_data* in_exp* in_tag*}]
set_input_delay {*}$clk_reference -max 160 $lane_inputs
set_input_delay {*}$clk_reference -min 0 $lane_inputs

# Lane phase, from the random-phase lane mux in the spine for slices 0 and 1
set phase_inputs [get_ports in_phase*]
set_input_delay {*}$clk_reference -max 680 $phase_inputs
set_input_delay {*}$clk_reference -min 10 $phase_inputs

# Lane output, to a spine transport register or the east edge strip
set lane_outputs [get_ports {out_valid out_data*}]
set_output_delay {*}$clk_reference -max 100 $lane_outputs
set_output_delay {*}$clk_reference -min 0 $lane_outputs

# Target, parameters and reset, from the spine pin channel
set south_inputs [get_ports {tgt_valid tgt_pixel* cfg_valid cfg_addr* cfg_data* rst_n slice_index*}]
set_input_delay {*}$clk_reference -max 300 $south_inputs
set_input_delay {*}$clk_reference -min 0 $south_inputs

# Partial sum and status, to the spine pin channel
set south_outputs [get_ports {sum_valid sum_data* stat_sat}]
set_output_delay {*}$clk_reference -max 240 $south_outputs
set_output_delay {*}$clk_reference -min 0 $south_outputs

# Scan ports
set scan_budget [expr {0.4 * $clk_period}]
set scan_inputs [get_ports {scan_en scan_mode scan_in*}]
set_input_delay {*}$clk_reference -max $scan_budget $scan_inputs
set_input_delay {*}$clk_reference -min 0 $scan_inputs
set_output_delay {*}$clk_reference -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$clk_reference -min 0 [get_ports scan_out*]

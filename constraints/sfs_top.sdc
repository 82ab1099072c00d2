# Top-level timing constraints

# Select the mode
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
if {$mode ni {func shift}} {
  error "sfs_top.sdc: unknown mode '$mode', expected func or shift"
}
puts "sfs_top.sdc: mode $mode"

# Core and APB clocks
if {$mode eq "func"} {
  set clk_period 925.9
} else {
  set clk_period 10000.0
}
set pclk_period 10000.0
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 28 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {clk pclk}]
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

# The target macros have a typical view only, so they carry twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x256]

# Drive and load
if {![info exists ::block_views] || !$::block_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Reference points for port budgets
source /opt/signoff/sdc.tcl
set clk_reference [at_mean_arrival clk]
set pclk_reference [at_mean_arrival pclk]

# West stream
set west_inputs [get_ports west_*]
set_input_delay {*}$clk_reference -max 370 $west_inputs
set_input_delay {*}$clk_reference -min 0 $west_inputs

# East stream
set east_outputs [get_ports east_*]
set_output_delay {*}$clk_reference -max 417 $east_outputs
set_output_delay {*}$clk_reference -min 0 $east_outputs

# Target image stream
set target_inputs [get_ports {tgt_tvalid tgt_tdata* tgt_tlast tgt_tuser*}]
set_input_delay {*}$clk_reference -max 463 $target_inputs
set_input_delay {*}$clk_reference -min 0 $target_inputs
set_output_delay {*}$clk_reference -max 463 [get_ports tgt_tready]
set_output_delay {*}$clk_reference -min 0 [get_ports tgt_tready]

# APB and interrupt
set apb_inputs [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata* apb_pstrb*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr irq}]
set_input_delay {*}$pclk_reference -max 4000 $apb_inputs
set_input_delay {*}$pclk_reference -min 0 $apb_inputs
set_output_delay {*}$pclk_reference -max 4000 $apb_outputs
set_output_delay {*}$pclk_reference -min 0 $apb_outputs

# Scan chains 0 to 14 on clk, 15 on pclk
# In func the chains carry no data that anyone samples, so the scan ports
# keep a tenth of the period outside, which leaves the slices' chain ends
# room to cross the die to the south edge.
set clk_scan_budget [expr {($mode eq "func" ? 0.1 : 0.4) * $clk_period}]
set pclk_scan_budget [expr {0.4 * $pclk_period}]
set clk_scan_inputs {}
set clk_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend clk_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend clk_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$clk_reference -max $clk_scan_budget $clk_scan_inputs
set_input_delay {*}$clk_reference -min 0 $clk_scan_inputs
set_output_delay {*}$clk_reference -max $clk_scan_budget $clk_scan_outputs
set_output_delay {*}$clk_reference -min 0 $clk_scan_outputs
set_input_delay {*}$pclk_reference -max $pclk_scan_budget [get_ports {scan_in[15]}]
set_input_delay {*}$pclk_reference -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$pclk_reference -max $pclk_scan_budget [get_ports {scan_out[15]}]
set_output_delay {*}$pclk_reference -min 0 [get_ports {scan_out[15]}]

# Scan enables reach registers of both clocks
set scan_controls [get_ports {scan_en scan_mode}]
set_input_delay {*}$clk_reference -max $clk_scan_budget $scan_controls
set_input_delay {*}$clk_reference -min 0 $scan_controls
set_input_delay {*}$pclk_reference -max $pclk_scan_budget -add_delay $scan_controls
set_input_delay {*}$pclk_reference -min 0 -add_delay $scan_controls

# Asynchronous resets
# rst_n and presetn are asserted and released asynchronously and enter through
# two-stage synchronizers, so they are bounded to one clk period with no hold check.
set reset_ports [get_ports {rst_n presetn}]
set_max_delay -ignore_clock_latency $clk_period -from $reset_ports
set_false_path -hold -from $reset_ports

# Crossings between clk and pclk
# Every path between the two clocks ends on a synchronizer or on data held stable
# by a request and acknowledge handshake, so its delay is bounded to one clk period
# to keep the skew between bits small, and it has no hold check.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Slice settings

set top_module sfs_slice
set clock_port clk
set clock_period 925.9

# Synthesis
set flop_vt RVT
set logic_vts {RVT LVT SLVT}
set abc_delay_target 700
set synth_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DHL* DLL*
  DFFHQx4_* DFFLQ* DFFASRHQNx1_* FAx1_*
}

# Floorplan
set core_margin 0.54
set macro_masters {fakeram_256x128}
set blocks {}
set macro_halo 2.0
# Size the west strip so that revision B's scan netlist (its measured cell
# area) starts at 54%, and keep that outline for revision A.
set sizing_cell_area 3410
set sizing_utilization 0.54
set pin_channel 10.0
set back_to_back_gap 4.0
set column_orients {MY R0 MY R0}
set channel_density 100
set max_route_layer M6

# Pins, as edge and the span along it in um
set pin_groups {
  left   {40 136} {in_valid in_data* in_exp* in_tag* in_phase*}
  right  {40 136} {out_valid out_data*}
  bottom {30 92}  {tgt_valid tgt_pixel* cfg_valid cfg_addr* cfg_data* sum_valid sum_data* stat_sat
                   clk rst_n slice_index* scan_en scan_mode scan_in* scan_out*}
}

# Power grid
set pdn_pin_layer M6
set strap_pitch 5.4
# At the stock offset of 0.3 um a VSS strap grazes the west end of the east
# pin channel's rows and loses every rail via there, so the rows hang from
# the next strap 5.4 um away. 0.4 um puts both nets' straps inside the rows.
set strap_offset_m5 0.4

# Scan
set scan_chains {
  clk {{scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]} {scan_in[2] scan_out[2]}}
}
set scan_exclude {*sync_stage1* *sync_stage2*}

# Placement
set place_density 0.62
set setup_margin 0
set port_buffer BUFx4_ASAP7_75t_R

# Clock tree
set cts_root_buffer BUFx16f_ASAP7_75t_R
set cts_buffers {BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set cts_cluster_size 20
set cts_cluster_diameter 40
set cts_max_slew 60
# Longest half perimeter of a leaf's loads (um) before it is split
set cts_leaf_max_span 60
set sram_clock_buffer BUFx8_ASAP7_75t_R
set sram_clock_buffer_delay 25
set sram_clock_advance 40
set hold_margin 10
set hold_buffer_percent 50

# Routing
set route_adjustments {M2 0.35 M3 0.25 M4 0.2 M5 0.15 M6 0.15}
set antenna_margin 10
set fill_cells {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}

# Routed ECO
set eco_setup_margin 5
set eco_hold_margin 5
# On revision B's routed database, setup repair crashed (SIGSEGV in the
# global router's pin grid lookup and dirty-net callback, run
# slice-b-route-1), so revision B routes globally before its ECO repairs.
# Revision A's ECO stays as signed off.
if {[info exists ::env(REV)] && $::env(REV) eq "b"} {
  set eco_global_route_first 1
}
# Revision B's slice runs a second round of the routed ECO on the first
# round's routed database, which corrects the port leaves as the top does
# (flow/scripts/eco_ports.tcl): in run slice-b-route-1 out_valid_reg hung on
# a split buffer of the tree and clocked 81.9 ps before the mean of the
# slice's register sinks at SS, against the sign-off's 46.3 ps. A port
# register that stands over eco_port_window (ps) from that mean gets delay
# buffers (BUFx12f, about eco_port_step ps each) in front of its leaf, or in
# front of itself where its driver also feeds other clock cells; a late one
# has no string repeater to lose in the slice's tree.
if {[info exists ::env(REV)] && $::env(REV) eq "b"} {
  set eco_rounds 2
  set eco_round2_settings {
    eco_port_balance 1
    eco_port_reference sinks
    eco_port_window 36
    eco_port_tolerance 15
    eco_port_step 20
    eco_port_stack 10
    eco_port_skip {^(clk|rst_n|scan_en|scan_mode)$}
    cts_port_skew 0
    cts_rehang_buffer BUFx12f_ASAP7_75t_R
  }
}
# The platform's HB delay cells are on the dont-use list, so SRAM inputs
# take the same buffer as hold repair
set sram_hold_margin 20
set sram_setup_guard 100
set sram_hold_buffer BUFx2_ASAP7_75t_R

# Block views
# Slew limit (ps) that the views give each input pin, the kit's max_transition
# on its cells' inputs and the specification's signal slew limit, so that the
# top repairs and checks the slew at the slice's pins (flow/scripts/view_checks.tcl)
set view_slew_limit 320

# Top settings

set top_module sfs_top
set clock_port clk
set clock_period 925.9

# Synthesis
set flop_vt RVT
set logic_vts {RVT LVT SLVT}
set abc_delay_target 700
# Keep registers of identical function in the four target readers apart
set synth_keep_registers 1
set synth_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DHL* DLL*
  DFFHQx4_* DFFLQ* DFFASRHQNx1_* FAx1_*
}

# Floorplan
set core_margin 0.54
set macro_masters {fakeram7_256x256}
set blocks {sfs_slice}
set macro_halo 2.0
set edge_strip 40.0
set slice_gap 8.0
set slice_channel 12.0
set edge_band 12.0
set pin_channel 40.0
set back_to_back_gap 4.0
set column_orients {MY R0 MY R0}
set channel_density 100
set max_route_layer M7

# Pins, as edge and the span along it in um
set pin_groups {
  left   {20 180}  {west_*}
  right  {20 180}  {east_*}
  top    {20 530}  {tgt_* apb_* pclk presetn irq}
  bottom {180 360} {scan_* rst_n clk}
}

# Power grid
set pdn_pin_layer M7
set strap_pitch 5.4
set strap_pitch_m7 10.8

# Scan
set scan_chains {
  clk  {{scan_in[12] scan_out[12]} {scan_in[13] scan_out[13]} {scan_in[14] scan_out[14]}}
  pclk {{scan_in[15] scan_out[15]}}
}
set scan_exclude {*sync_stage1* *sync_stage2*}

# Placement
set place_density 0.62
set setup_margin 0
set port_buffer BUFx4_ASAP7_75t_R
# Repair slew and capacitance once more after the timing repair. In run
# top-b-23 a buffer of the timing repair drove 51.8 fF towards the first
# repeater of the east_data[63] port net at 574 ps, and the placement
# ended at -69.1 ps; with this repair a trial on the same global placement
# read -18.5 ps.
set place_repair_after_timing 1
# Registers placed midway on long hops, in this order: the west input
# register of the east lanes near the ports, then the transport register
# between it and the east slices
set place_midway_registers {u_input.east_data_q* u_input.transport_*}

# Clock tree
set cts_root_buffer BUFx16f_ASAP7_75t_R
set cts_buffers {BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set cts_cluster_size 20
set cts_cluster_diameter 40
set cts_max_slew 60
set cts_leaf_max_span 60
set sram_clock_buffer BUFx8_ASAP7_75t_R
set sram_clock_buffer_delay 25
set sram_clock_advance 40
set cts_alignment_step 15
# Hang the SRAMs through repeaters at most cts_rehang_spacing (um) apart,
# within cts_rehang_tolerance (ps) of their target, lengthening a string by
# cts_rehang_step (ps) a buffer where it lands early
set cts_rehang 1
set cts_rehang_buffer BUFx12f_ASAP7_75t_R
set cts_rehang_spacing 60
set cts_rehang_tolerance 15
set cts_rehang_step 25
set cts_rehang_rounds 8
# Split each clock gate over more than cts_gate_max_sinks registers into
# clones of cts_gate_cell, each driving a group of nearby registers directly;
# a gate whose registers land later than the free registers by more than
# cts_rehang_gate_tolerance (ps) moves up a level, at the cost of as much of
# its enable path
set cts_gate_max_sinks 20
set cts_gate_cell ICGx4_ASAP7_75t_R
# Hold the gates off the tree while it is built, and hang them on the
# register leaves after
set cts_hold_gates 1
set cts_rehang_gate_tolerance 50
# Feed again each leaf whose registers land off the mean of all registers
# by more than cts_port_tolerance (ps) where it clocks registers on port
# paths, or cts_leaf_tolerance elsewhere
set cts_port_tolerance 15
set cts_leaf_tolerance 60
# and set the leaves of registers that only capture from input ports
# cts_port_skew (ps) later, those that only launch to output ports as much
# earlier
set cts_port_skew 20
# Ports left out when registers on port paths are counted
set cts_port_skip {^(clk|pclk|rst_n|presetn|scan_en|scan_mode|scan_in.*|scan_out.*)$}
set hold_margin 10
set hold_buffer_percent 50

# Routing
set gr_hold_repair 0
set gr_repair_design 1
set route_adjustments {M2 0.35 M3 0.25 M4 0.2 M5 0.15 M6 0.15 M7 0.15}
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
# Route globally before the repairs, and leave buffering out of the first
# setup repair. On a routed database the resizer times a changed net on
# the global route, and without one in the session the setup repair
# stopped OpenROAD (SIGSEGV in GlobalRouter::getPinGridPositions) in
# top-a-35's seventh round and in top-b-23's fourth. The global route
# made from the routed wires misses pins of some nets (RSZ-0074 on
# net11562, the same round), which a buffering move needs; with the
# route and without buffering the fourth round of top-b-23 repaired its
# estimate from -36.8 to -24.6 ps by sizing.
set eco_global_route_first 1
set eco_setup_buffering 0
# In the routed ECO, correct the port leaves on the extracted wires before
# the repairs: within eco_port_tolerance (ps) of the port registers' mean,
# by delay buffers of about eco_port_step (ps) or by string repeaters
# standing within eco_port_stack (um) of their driver; spread stacks of
# eco_stack_count clock buffers within eco_stack_radius (um) by up to
# eco_stack_spread (um) toward their loads (flow/scripts/eco_ports.tcl);
# and let the repairs estimate the nets that they make from placement
set eco_port_balance 1
set eco_port_tolerance 15
set eco_port_step 20
set eco_port_stack 10
set eco_stack_count 8
set eco_stack_radius 3
set eco_stack_spread 20
# and upsize the leaf drivers whose registers' clock slew is over
# eco_clock_slew (ps) at SS, about 52 ps at TT for a buffer and 48 ps for a
# gate
set eco_clock_slew 70
set eco_estimate_new_nets 1
# Drop the wires of the nets that the ECO changed ahead of its global route,
# so that they get new guides and every other net keeps the guides of its
# routed wires (flow/scripts/eco.tcl)
set eco_drop_wires_first changed
# eco_max_slew is not set: see flow/scripts/eco.tcl
# eco_estimate_changed_nets is not set: on top-a-13's routed database the
# placement estimate of the 387 clock nets that the clock edits changed
# (405 string repeaters moved by up to 20 um, with the clock wire's
# resistance) moved the estimated setup from -78.3 ps to +41.1 ps and hold
# from -51.1 ps to -125.3 ps (run top-a-18), while their old extracted
# wires stay close to what the reroute gives them. That procedure, though,
# then left every unchanged net without its extracted wires (see
# eco_time_changed_nets in flow/scripts/eco.tcl), which may account for
# those figures; the comparison was not run again. The sixth and seventh
# rounds set it.
# Give each tie cell load a tie cell of its own, eco_tie_separation (um)
# from it
set eco_tie_fanout 1
set eco_tie_separation 0.5
# eco_route_repairs is not set: the hold repair on the new global route
# (hold only; setup repair there stopped on RSZ-0074, its rebuffering
# finding no tree in the global route of a net that kept its wires'
# guides) is on trial in run top-a-18.
set eco_route_hold_margin 10
# A second round of the routed ECO on the first round's routed database
# (flow/scripts/eco.tcl), on its own extraction, with these settings:
#  - the port leaves again, keeping each string's first repeater
#    (eco_port_keep_head, flow/scripts/eco_ports.tcl);
#  - useful skew for port registers that miss eco_skew_goal (ps) of setup:
#    clocked later by delay buffers while within eco_skew_late (ps) of the
#    port registers' mean and while their outputs keep eco_skew_guard (ps);
#  - repeaters every eco_path_spacing (um) along the way round a slice on
#    nets whose load sees over eco_path_slew (ps) (flow/scripts/eco_paths.tcl);
#  - the tie cells and the clock stacks stand as the first round left them
#    (no stack reaches eco_stack_count);
#  - the port leaves and the useful skew count from the sign-off's mean, the
#    mean of all the core clock's register sinks with each arrival midway
#    between early and late (eco_port_reference sinks): a leaf is corrected
#    where one of its registers stands over eco_port_window (ps) from it,
#    and useful skew keeps its registers within eco_skew_late (ps) after it.
#    The sign-off bar is 46.3 ps (5% of the period); the worst port
#    register read 57.0 ps in top-a-20 and 69.7 ps after a third round that
#    added no useful skew (top-a-22), so the margins are about 10 and 16 ps;
#  - no path repeaters on the port registers' clock paths
#    (eco_path_skip_port_clocks).
set eco_round2_settings {
  eco_port_keep_head 1
  eco_port_reference sinks
  eco_port_window 36
  eco_skew_goal 10
  eco_skew_late 30
  eco_skew_guard 30
  eco_path_skip_port_clocks 1
  eco_path_slew 150
  eco_path_spacing 100
  eco_path_buffer BUFx6f_ASAP7_75t_L
  eco_path_clock_buffer BUFx12f_ASAP7_75t_R
  eco_tie_fanout 0
  eco_stack_count 1000
}
# A third round with the same settings on the second round's routed
# database: the second round's reroute left top-a-20 at -50.4 ps setup and
# -20.2 ps hold at FF in sign-off; the third round read -22.8 ps and -3.3 ps
# routed (run top-a-22). eco_keep_routed_wires, which would route again
# only the nets that a round changes, is not set: the detailed router's
# first pass did not converge with the other nets' wires kept (run
# top-a-21).
# The third round adds:
#  - the scan chains' first and last registers to the port count
#    (eco_port_skip leaves out only the clocks, the resets and the scan
#    controls), as the sign-off counts them;
#  - new guides on M4 to M7 for the long nets of the setup-critical paths and
#    of the slowest slews (eco_upper_layers, flow/scripts/eco.tcl): nets over
#    eco_upper_length (um) on paths under eco_upper_slack (ps) of setup
#    slack, or with a load over eco_upper_slew (ps), about 90% of the 320 ps
#    limit, while each load keeps over eco_upper_hold (ps) of hold slack.
set eco_round3_settings [concat $eco_round2_settings {
  eco_port_skip {^(clk|pclk|rst_n|presetn|scan_en|scan_mode)$}
  eco_upper_layers {M4 M7}
  eco_upper_length 40
  eco_upper_slack 20
  eco_upper_slew 290
  eco_upper_hold 40
}]
# A fourth round with the third round's settings on its routed database:
# the third round left top-a-25 at -28.0 ps setup and -25.3 ps hold at SS
# in sign-off, the hold miss on a net that it took to the upper layers for
# its slew once its hold repair had run, and revision B's slices 70.7 to
# 76.7 ps after the top's registers (top-b-10). The fourth round adds:
#  - the slice clock alignment (flow/scripts/eco_blocks.tcl): a slice whose
#    registers stand over eco_block_tolerance (ps) from the top's mean loses
#    string repeaters, or gets delay buffers, at eco_block_step (ps) each;
#    a BUFx12f string repeater takes about 25 ps at SS on 12.8 um of wire
#    (run top-b-10), and its neighbour then drives twice the wire;
#  - a hold guard of eco_upper_hold (ps) for the nets taken to the upper
#    layers, since the slew-taken net of top-a-25 lost 88.5 ps of hold there;
#  - a hold margin of 10 ps, since top-a-25 missed hold by 9.3 ps at TT,
#    which the ECO does not time, against 6.1 ps at FF.
set eco_round4_settings [concat $eco_round3_settings {
  eco_block_tolerance 15
  eco_block_step 20
  eco_upper_hold 100
  eco_hold_margin 10
}]
# A fifth round with the fourth round's settings, which keeps the routed
# wires of every net that it does not change (eco_keep_routed_wires) and
# times them on the fourth round's extraction; and moves a late port
# register whose clock gate has no string repeater to lose onto an
# equivalent gate within eco_port_rehang_distance (um)
# (flow/scripts/eco_ports.tcl).
set eco_round5_settings [concat $eco_round4_settings {
  eco_keep_routed_wires 1
  eco_port_rehang_distance 30
}]
# A sixth round on the fifth round's routed database, which keeps the routed
# wires of every net that it does not change, and
#  - lays the repeater strings of the west stream's valid and tag ports
#    along their way round the slices where they run more than
#    eco_port_way_excess longer, with repeaters at most eco_port_way_spacing
#    (um) apart (flow/scripts/eco_port_ways.tcl): in top-a-27 and top-b-12
#    the strings of west_tag[3] and west_tag[7] started 75 um the wrong way,
#    and those ports alone missed setup in top-a-27;
#  - times the nets that it changes on the placement estimate, since a net
#    that keeps its name would be timed on its old wires
#    (eco_estimate_changed_nets), and on the new global route before the
#    detailed route (eco_route_report);
#  - corrects the port leaves as the fifth round does, and also a leaf that
#    the slow corner leaves alone but whose registers stand over
#    eco_port_window_fast (ps) from the mean at FF (flow/scripts/eco_ports.tcl):
#    top-a-27 read 47.8 ps at FF against 46.3 ps, and 39.9 ps at SS;
#  - upsizes the driver of a clock string segment whose load sees over
#    eco_string_slew (ps) at SS (flow/scripts/eco_ports.tcl);
#  - leaves the slices' alignment as the fourth and fifth rounds left it
#    (no eco_block_step);
#  - gives the upper layers' guides only to long nets that it changes
#    (eco_upper_changed_only).
# The upper-layer guides of the sixth and later rounds
set eco_upper_settings {
  eco_upper_layers {M4 M7}
  eco_upper_length 40
  eco_upper_slack 20
  eco_upper_slew 290
  eco_upper_hold 100
  eco_upper_changed_only 1
}
set eco_round6_settings [concat $eco_upper_settings {
  eco_keep_routed_wires 1
  eco_port_keep_head 1
  eco_port_reference sinks
  eco_port_window 36
  eco_port_window_fast 42
  eco_string_slew 300
  eco_port_skip {^(clk|pclk|rst_n|presetn|scan_en|scan_mode)$}
  eco_port_rehang_distance 30
  eco_stack_count 1000
  eco_skew_goal 10
  eco_skew_late 30
  eco_skew_guard 30
  eco_port_way_ports {^west_(valid|tag)}
  eco_port_way_excess 0.1
  eco_port_way_spacing 70
  eco_estimate_changed_nets 1
  eco_route_report 1
  eco_tie_fanout 0
  eco_hold_margin 10
}]
set eco_rounds 6
# Revision B's sixth round also splits a register leaf that is over
# eco_clock_slew at its largest size (eco_split_leaves), and takes a
# register that is no port register and starts a failing path off a port
# leaf's delay buffers where its data input keeps eco_unskew_guard (ps)
# (flow/scripts/eco_ports.tcl): in run top-b-15 seven clock pins read
# 65.6 ps at TT behind such leaves, and the divider path from
# u_gain.gain_dividend[31]_reg, 21 ps late behind a port delay buffer,
# missed setup by 24.3 ps; revision A passes clock slew and has no such path.
# Revision B runs a seventh round on the sixth round's routed database,
# which keeps the routed wires of every net that it does not change, takes
# launch registers off the delay buffers again (in run top-b-16 the divider
# path from u_gain.tsum_q[0]_reg missed setup by 12.7 ps) and repairs the
# last hold misses (top-b-16: -3.3 ps at FF on a scan path) and signal
# slews. Its port leaves are corrected only beyond the sign-off's 46 ps at
# SS and FF, and no useful skew, port ways or upper-layer guides are added.
# Revision A's seventh round on the sixth round's routed database keeps the
# routed wires of every net that it does not change and repairs the last two
# signal slews of top-a-28 (333.9 and 333.1 ps at SS against 320 ps):
#  - repeaters every eco_path_spacing (um) along the way round a slice on
#    nets whose load sees over eco_path_slew (ps), clock string segments
#    on the port registers' clock paths among them
#    (flow/scripts/eco_paths.tcl): the segment from clkbuf_rehang_112_0
#    runs 309 um round the north-west slice, through the channel of the
#    west slices, to clkbuf_rehang_112_3. The same round with the repeater
#    midway on the straight line instead, where the slice stands, left
#    332.6 ps and read -1.4 ps of hold at FF and 56.6 ps of port skew
#    (trial top-a-29);
#  - the next drive strengths for drivers of signal nets over
#    eco_driver_slew (ps), the slices' pins counted, since the flat timing
#    of top-a-28 missed 49.6 ps behind a BUFx2 that drove a slice pin at
#    397.2 ps (flow/scripts/eco_drivers.tcl);
#  - changed clock nets timed on the wire of eco_clock_wire_layer;
#  - upper-layer guides, as in the sixth round, for the long nets that it
#    changes and for the nets of the upsized drivers;
#  - port leaves corrected only beyond the sign-off's 46 ps at SS and FF,
#    and no useful skew or port ways.
# The last round of each revision (A's seventh, B's eighth) shares these
# settings as well: the drivers of slow nets upsized, changed clock nets
# timed on M5's wire, and upper-layer guides for the long nets that it
# changes.
# The rounds after the sixth keep the routed wires and correct the port
# leaves only beyond the sign-off's bar
set eco_late_port_settings {
  eco_keep_routed_wires 1
  eco_port_keep_head 1
  eco_port_reference sinks
  eco_port_window 46
  eco_port_window_fast 46
  eco_port_skip {^(clk|pclk|rst_n|presetn|scan_en|scan_mode)$}
  eco_stack_count 1000
}
set eco_last_round_settings [concat $eco_late_port_settings $eco_upper_settings {
  eco_driver_slew 300
  eco_driver_block_pins 1
  eco_clock_wire_layer M5
  eco_estimate_changed_nets 1
  eco_route_report 1
  eco_tie_fanout 0
  eco_hold_margin 10
}]
# A further round on the last one's routed database, with kept wires, once
# the slices' views carry their derated check arcs over the input's slew and
# a slew limit at each input (flow/scripts/view_checks.tcl). Timed through
# those views, top-a-30 read -11.6 ps of setup at SS into u_slice3/in_exp[3]
# and top-b-19 -42.0 ps into u_slice0/in_phase[5], as the flat timing had
# found, and 25 and 21 slice pins over the 320 ps slew limit (trials
# top-a-30-v and top-b-19-v). With the last round's settings, it also
#  - lays repeaters along the way round a slice on the nets whose load
#    sees over eco_path_slew (ps), a net whose loads all lie at the end of
#    one shared way among them (eco_path_shared_loads,
#    flow/scripts/eco_paths.tcl), but not on the port registers' clock
#    paths;
#  - lets repair_design buffer the other nets into the slices' pins, which
#    now carry a limit: the east slices' in_exp nets run straight from the
#    spine to the slices' edge, 400 um of wire to two pins at up to 709 ps.
set eco_view_round_settings [concat $eco_last_round_settings {
  eco_path_slew 250
  eco_path_spacing 120
  eco_path_shared_loads 1
  eco_path_skip_port_clocks 1
  eco_path_buffer BUFx6f_ASAP7_75t_L
  eco_path_clock_buffer BUFx16f_ASAP7_75t_R
}]
# The last round of each revision, on the view round's routed database with
# kept wires: the repairs on its extracted wires, and upper-layer guides for
# the long nets of the paths under eco_upper_slack (ps) where at least
# eco_upper_low_share of the routed wire lies below M4 (flow/scripts/eco.tcl),
# whether the round changes them or not
set eco_repair_round_settings [concat $eco_late_port_settings {
  eco_upper_layers {M4 M7}
  eco_upper_length 40
  eco_upper_slack 5
  eco_upper_slew 1000
  eco_upper_hold 50
  eco_upper_low_share 0.5
  eco_clock_wire_layer M5
  eco_estimate_changed_nets 1
  eco_route_report 1
  eco_tie_fanout 0
  eco_hold_margin 10
}]
if {[info exists ::env(REV)] && $::env(REV) eq "b"} {
  # Repeaters along the way round a slice at the end of the clock-tree
  # stage, before the global route (flow/scripts/route_edits.tcl): the west
  # input strings, measured step by step along the way round the slices,
  # and every one-load net over route_edit_path_slew (ps) on a global route,
  # with the routed ECO's settings. In the trial of run top-b-25's database
  # they took the repaired global route from -202.3 to -69.7 ps of setup at
  # SS (runs/top-current-design.rst).
  set route_edit_port_ways {^west_(valid|tag)}
  set route_edit_port_way_excess 0.1
  set route_edit_port_way_spacing 70
  set route_edit_path_slew 150
  set route_edit_path_spacing 100
  set route_edit_path_buffer BUFx6f_ASAP7_75t_L
  set route_edit_path_clock_buffer BUFx12f_ASAP7_75t_R
  # The sixth round measures the port strings step by step along the way
  # round the slices too (eco_port_way_by_segment,
  # flow/scripts/eco_port_ways.tcl)
  lappend eco_round6_settings eco_port_way_by_segment 1
  lappend eco_round6_settings eco_split_leaves 1 eco_unskew_guard 40
  set eco_rounds 7
  set eco_round7_settings [concat $eco_late_port_settings {
    eco_string_slew 300
    eco_unskew_guard 40
    eco_estimate_changed_nets 1
    eco_route_report 1
    eco_tie_fanout 0
    eco_hold_margin 10
  }]
  # An eighth round on the seventh round's routed database, with kept wires,
  # for the last setup misses and signal slew of top-b-17 (setup -9.6 ps on
  # 5 endpoints at SS, 328.5 ps at _21512_/Y):
  #  - takes the divider's launch register u_gain.tsum_q[1]_reg off the
  #    port delay buffer in front of clkbuf_leaf_41_clk_regs, as the seventh
  #    round did for tsum_q[0] (eco_unskew_guard);
  #  - moves the port registers that miss eco_skew_goal (ps) to a later
  #    clock leaf within eco_skew_leaf_distance (um), behind the same gate,
  #    that clocks them within eco_skew_late (ps) of the sign-off's mean at
  #    SS and eco_skew_late_fast at FF, against the 46.3 ps bar
  #    (flow/scripts/eco_ports.tcl): seq_err_reg and pass_running_reg
  #    capture west_tag[0] some 14 ps after the mean at SS, and their
  #    outputs keep over 500 ps. A delay buffer in front of them instead
  #    took 32.0 ps at SS and put them 46.6 ps after the mean;
  #  - upsizes the drivers of signal nets over eco_driver_slew (ps), the
  #    slices' pins counted (eco_driver_block_pins,
  #    flow/scripts/eco_drivers.tcl), for the flat timing into the slices;
  #  - times changed clock nets on the wire of eco_clock_wire_layer;
  #  - gives upper-layer guides, as the sixth round does, to the long nets
  #    that it changes and to the nets of the upsized drivers.
  set eco_skew_settings {
    eco_unskew_guard 40
    eco_skew_goal 5
    eco_skew_late 40
    eco_skew_late_fast 40
    eco_skew_guard 30
    eco_skew_leaf_distance 30
  }
  set eco_round8_settings [concat $eco_last_round_settings $eco_skew_settings]
  # The ninth round: the view round, with the eighth round's useful skew and
  # launch moves, since u_random.advance_q_reg, which starts the worst path
  # into u_slice0/in_phase[5], stands behind a port delay buffer
  set eco_round9_settings [concat $eco_view_round_settings $eco_skew_settings]
  # The tenth round: the repair round, with the launch moves. The view round
  # left top-b-20 at -17.0 ps of setup into u_slice1/in_tag[2], -2.2 ps of
  # hold at FF and one port register 50.8 ps from the mean at FF.
  set eco_rounds 10
  set eco_round10_settings [concat $eco_repair_round_settings {eco_unskew_guard 40}]
} else {
  set eco_round7_settings [concat $eco_last_round_settings {
    eco_path_slew 300
    eco_path_spacing 160
    eco_path_buffer BUFx6f_ASAP7_75t_L
    eco_path_clock_buffer BUFx16f_ASAP7_75t_R
  }]
  # The eighth round: the view round
  set eco_round8_settings $eco_view_round_settings
  # A ninth round on the eighth round's routed database, with kept wires:
  # the view round left top-a-31 at -5.2 ps of setup from beat_valid_reg
  # into u_slice1/in_valid, behind unchanged nets of 63 to 133 um on M2
  # and M3 round the west slices. It gives upper-layer guides to the long
  # nets of the paths under eco_upper_slack (ps) where at least
  # eco_upper_low_share of the routed wire lies below M4
  # (flow/scripts/eco.tcl), and changes nothing else but the repairs.
  set eco_rounds 9
  set eco_round9_settings $eco_repair_round_settings
}

# Block views
# Slew limit (ps) that the hand-off views give each input pin, as in the
# slice's settings (flow/scripts/view_checks.tcl)
set view_slew_limit 320

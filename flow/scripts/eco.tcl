# Timing ECO on the routed database
# ECO_ROUND 1 repairs the routed database (5_2_route) into 5_3_eco; where a
# level asks for more rounds (eco_rounds), ECO_ROUND 2 repairs 5_3_eco into
# 5_4_eco, round 3 5_4_eco into 5_5_eco, round 4 5_5_eco into 5_6_eco, each
# on its own extraction and with the settings that the level lists in
# eco_round<N>_settings.
source flow/scripts/load.tcl
set eco_round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set eco_out 5_[expr {$eco_round + 2}]_eco
if {$eco_round == 1} {
  set eco_in 5_2_route
  set eco_in_spef $build/5_2_route.spef
  set eco_prefix ""
  set eco_suffix ""
  set eco_tag eco
} else {
  set eco_in 5_[expr {$eco_round + 1}]_eco
  set eco_in_spef $build/${eco_out}_input.spef
  set eco_prefix "round $eco_round "
  set eco_suffix "_$eco_round"
  # Names of the cells and nets that this round adds
  set eco_tag eco$eco_round
  dict for {name value} [set eco_round${eco_round}_settings] {
    set $name $value
    puts "eco: round $eco_round sets $name to $value"
  }
}
# The long nets that this round routes on the upper layers (eco_upper_nets)
set ::eco_upper_names [dict create]
read_db $build/$eco_in.odb
source flow/scripts/timing_setup.tcl
source flow/scripts/reports.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Time the routed wires
# The extraction annotates one corner only, so its SPEF is read back into
# each corner. A later round that keeps the routed wires
# (eco_keep_routed_wires) reads the last round's extraction of the same
# wires instead: extraction drops the detailed router's patches from the
# session's database (each round saves its routed database before it for
# that reason), and the detailed router then has to repair the kept wires
# too.
if {$eco_round > 1 && [info exists eco_keep_routed_wires] && $eco_keep_routed_wires} {
  set eco_in_spef $build/$eco_in.spef
  puts "eco: the routed wires timed on $eco_in_spef, the last round's extraction"
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $eco_in_spef
}
foreach timing_corner $timing_corners {
  read_spef -corner $timing_corner $eco_in_spef
}
# Read the constraints again on the extracted wires. The port budgets count
# from the register nearest the clock's mean (at_mean_arrival), which the SDC
# picks as it is read; read before any parasitics, it picked a register
# 17.6 ps from the extracted mean at SS, and on top-a-25's routed database
# the ECO timed west_data[86] into u_input.east_data_q[22]_reg at -7.7 ps of
# hold and the west_tag[6] path at -43.4 ps of setup, where the sign-off,
# and this session with the SDC read after the SPEF, read -25.3 and -28.0 ps.
read_sdc $::env(SDC_FILE)
report_summary "${eco_prefix}routed"
report_worst_paths $build/reports/routed_paths$eco_suffix.txt 20

# Record every cell's master and place, and every signal net's pins, to see
# what the repairs change
proc eco_signal_net {net} {
  return [expr {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}}]
}
proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
# The nets of the block whose pins, or whose cells' masters or places,
# differ from the routed netlist's
proc eco_changed_nets {block cells_before pins_before} {
  set changed {}
  foreach net [$block getNets] {
    if {![eco_signal_net $net]} {
      continue
    }
    set name [$net getName]
    if {[dict exists $::eco_upper_names $name]} {
      lappend changed $net
      continue
    }
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [eco_net_pins $net]} {
      lappend changed $net
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set cell [$inst getName]
      if {![dict exists $cells_before $cell] ||
          [eco_footprint [dict get $cells_before $cell]] ne [eco_footprint [eco_cell_state $inst]]} {
        lappend changed $net
        break
      }
    }
  }
  return $changed
}

# Time the nets that the ECO changed on an estimate and every other net on
# its extracted wires, in one SPEF for each corner. A net that keeps its
# name keeps its old wires in the extraction, so read whole it times a net
# that lost a repeater, or a new load, on the short wire that it had before
# (run top-a-16: a clock string that lost its stacked repeaters was timed on
# its old 5 um wire, its leaf about 100 ps early, and the hold repair it
# guided missed 60 ps at FF once routed). Each read_spef of a corner drops
# every parasitic that the last one gave that corner: read as two files,
# the extraction without the changed nets and then the estimate of those
# nets alone, it left every other net without wires, and a trial of the
# top's sixth round on top-a-27's database timed an input's hold at
# -74.6 ps, its port budget counted from a register whose clock came 200 ps
# early. So the extraction less the changed nets is written out, the
# estimate's nets are added in the extraction's units (the estimate writes
# ps, fF and kohm, the extraction ns, pF and ohm), and the one file is read.
proc eco_write_spef_kept {spef changed out} {
  set skip {}
  foreach net $changed {
    dict set skip [string map {\\ {}} [$net getName]] 1
  }
  set in [open $spef r]
  set kept [open $out w]
  set names {}
  set in_map 0
  set skipping 0
  set left_out 0
  while {[gets $in line] >= 0} {
    if {$skipping} {
      if {[string match {\*END*} $line]} {
        set skipping 0
      }
      continue
    }
    if {$in_map} {
      if {[regexp {^\*(\d+)\s+(\S+)} $line -> index name]} {
        dict set names "*$index" [string map {\\ {}} $name]
      } elseif {[string match {\*D_NET*} $line] || [string match {\*PORTS*} $line]} {
        set in_map 0
      }
    } elseif {$line eq "*NAME_MAP"} {
      set in_map 1
    }
    if {[regexp {^\*D_NET\s+(\S+)} $line -> ref]} {
      set name [expr {[dict exists $names $ref] ? [dict get $names $ref] : [string map {\\ {}} $ref]}]
      if {[dict exists $skip $name]} {
        set skipping 1
        incr left_out
        continue
      }
    }
    puts $kept $line
  }
  close $in
  close $kept
  return $left_out
}

# The units of a SPEF file: {time cap res} in s, F and ohm
proc eco_spef_units {spef} {
  set scale {S 1 NS 1e-9 PS 1e-12 F 1 PF 1e-12 FF 1e-15 OHM 1 KOHM 1e3}
  set units {}
  set in [open $spef r]
  while {[gets $in line] >= 0 && [llength $units] < 6} {
    if {[regexp {^\*(T|C|R)_UNIT\s+(\S+)\s+(\S+)} $line -> kind value unit]} {
      dict set units $kind [expr {$value * [dict get $scale [string toupper $unit]]}]
    }
  }
  close $in
  foreach kind {T C R} {
    if {![dict exists $units $kind]} {
      error "eco: no ${kind}_UNIT in $spef"
    }
  }
  return $units
}

# Append the D_NETs of the changed nets from an estimate's SPEF, their
# capacitances and resistances in the units of the file that they join
proc eco_append_estimate {estimate changed out units} {
  set keep {}
  foreach net $changed {
    dict set keep [string map {\\ {}} [$net getName]] 1
  }
  set from [eco_spef_units $estimate]
  set cap_scale [expr {[dict get $from C] / [dict get $units C]}]
  set res_scale [expr {[dict get $from R] / [dict get $units R]}]
  set in [open $estimate r]
  set file [open $out a]
  set section ""
  set copying 0
  set added 0
  while {[gets $in line] >= 0} {
    if {[regexp {^\*D_NET\s+(\S+)\s+(\S+)} $line -> name total]} {
      set copying [dict exists $keep [string map {\\ {}} $name]]
      if {$copying} {
        incr added
        puts $file "*D_NET $name [expr {$total * $cap_scale}]"
      }
      set section ""
      continue
    }
    if {!$copying} {
      continue
    }
    if {$line in {*CONN *CAP *RES}} {
      set section $line
      puts $file $line
      continue
    }
    if {[string match {\*END*} $line]} {
      puts $file $line
      puts $file ""
      set copying 0
      continue
    }
    set fields [regexp -all -inline {\S+} $line]
    if {$section eq "*CAP" && [llength $fields] >= 3} {
      lset fields end [expr {[lindex $fields end] * $cap_scale}]
      set line [join $fields " "]
    } elseif {$section eq "*RES" && [llength $fields] == 4} {
      lset fields end [expr {[lindex $fields end] * $res_scale}]
      set line [join $fields " "]
    }
    puts $file $line
  }
  close $in
  close $file
  return $added
}

# Time the nets that the ECO changed on an estimate (placement or
# global_routing) and every other net on its extracted wires. Read after a
# global-route estimate, a SPEF drops the estimate of every net that it
# does not name (run top-a-17: a rerouted clock string of 53.4 fF read
# 0.0 fF, and the hold repair on the global route missed 83.5 ps at FF), so
# the estimate is written out and its changed nets join the extraction in
# one file (see above).
proc eco_time_changed_nets {source block cells_before pins_before} {
  global build timing_corners eco_in_spef
  estimate_parasitics -$source -spef_file $build/eco_estimate.spef
  set changed [eco_changed_nets $block $cells_before $pins_before]
  set units [eco_spef_units $eco_in_spef]
  foreach timing_corner $timing_corners {
    set estimate $build/eco_estimate_$timing_corner.spef
    if {![file exists $estimate]} {
      set estimate $build/eco_estimate.spef
    }
    set merged $build/eco_merged_$timing_corner.spef
    set left_out [eco_write_spef_kept $eco_in_spef $changed $merged]
    set added [eco_append_estimate $estimate $changed $merged $units]
    read_spef -corner $timing_corner $merged
  }
  puts "eco: [llength $changed] changed nets timed on the $source estimate ($added of them in it),\
    $left_out left out of the extraction"
}

# Long signal nets of the setup-critical paths and of the slowest slews,
# for new guides on the upper layers (eco_upper_layers). The global router
# leaves long top-level wires on M2 and M3, whose resistance per um is two
# to four times that of M4 to M7 in the platform's layer RC. In run
# top-a-24 the west_tag[6] path into u_buffers.mismatch_count[1]_reg
# crossed about 360 um on such wires; with the 39 nets over 40 um of the
# failing paths given new guides on M4 to M7, its data arrival on the
# global route's estimate fell from 1388.0 to 1300.4 ps. A net is taken
# where its pins span over eco_upper_length (um) and it lies on a path
# under eco_upper_slack (ps) of setup slack, or one of its loads sees over
# eco_upper_slew (ps), and where the hold slack at each of its loads stays
# over eco_upper_hold (ps), since the faster wire takes from hold what it
# gives to setup. Clock nets keep their own layers.
# The share of a net's routed wire length on routing layers below the
# routing level lowest; a net without wires counts as all below
proc eco_wire_share_below {net lowest} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 1.0
  }
  set below 0
  set total 0
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set level 0
  set last ""
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                 $odb::dbWireDecoder_VWIRE]} {
      set level [[$decoder getLayer] getRoutingLevel]
      set last ""
    } elseif {$op in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      set level [[[$decoder getVia] getTopLayer] getRoutingLevel]
    } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [$decoder getPoint]
      if {$last ne ""} {
        set length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
        incr total $length
        if {$level < $lowest} {
          incr below $length
        }
      }
      set last $point
    }
  }
  return [expr {$total > 0 ? double($below) / $total : 1.0}]
}

proc eco_upper_nets {length slack slew hold} {
  set block [ord::get_db_block]
  set found [dict create]
  set paths [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 4 \
    -slack_max $slack]
  foreach path $paths {
    if {[catch {get_property $path points} points]} {
      error "eco: no points on a path under $slack ps: $points"
    }
    foreach point $points {
      if {[catch {get_property $point pin} pin]} {
        error "eco: no pin on a point of a path under $slack ps: $pin"
      }
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne "" && $net ne "NULL"} {
        dict set found [get_full_name $net] path
      }
    }
  }
  foreach net [$block getNets] {
    if {![eco_signal_net $net] || [$net getSigType] eq "CLOCK"} {
      continue
    }
    set box [$net getTermBBox]
    if {[ord::dbu_to_microns [expr {[$box dx] + [$box dy]}]] <= $length} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [get_pins -quiet [pin_name $iterm]]
      if {$pin eq ""} {
        continue
      }
      if {[catch {get_property $pin slew_max} value] || ![string is double -strict $value]} {
        error "eco: no slew at [pin_name $iterm]: $value"
      }
      if {$value > $slew} {
        dict set found [$net getName] slew
        break
      }
    }
  }
  set nets {}
  set held 0
  dict for {name reason} $found {
    set net [$block findNet $name]
    if {$net eq "NULL" || ![eco_signal_net $net] || [$net getSigType] eq "CLOCK"} {
      continue
    }
    set box [$net getTermBBox]
    if {[ord::dbu_to_microns [expr {[$box dx] + [$box dy]}]] <= $length} {
      continue
    }
    set worst_hold ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [get_pins -quiet [pin_name $iterm]]
      if {$pin eq "" || [catch {get_property $pin slack_min} value] || ![string is double -strict $value]} {
        continue
      }
      if {$worst_hold eq "" || $value < $worst_hold} {
        set worst_hold $value
      }
    }
    if {$worst_hold ne "" && $worst_hold < $hold} {
      incr held
      continue
    }
    lappend nets $net
  }
  puts "eco: $held long nets stay on their wires, with under $hold ps of hold slack at a load"
  return $nets
}

proc eco_drop_wires {nets} {
  set dropped 0
  foreach net $nets {
    if {[eco_signal_net $net] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr dropped
    }
  }
  return $dropped
}

# Each cell's master and place, and each signal net's pins, by name
proc eco_cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
# A cell's state without its threshold voltage: the platform's R, L and SL
# libraries draw each cell's pins alike and differ only in the implant
# layers, so a swap of Vt leaves the wires of its nets good. Without this
# the sixth round's trial on top-b-12's routed database counted the nets of
# 681 Vt swaps as changed, and routed 1,784 nets again.
proc eco_footprint {state} {
  lset state 0 [regsub {_ASAP7_75t_(R|L|SL)$} [lindex $state 0] {}]
  return $state
}
proc eco_cell_states {block} {
  set states {}
  foreach inst [$block getInsts] {
    dict set states [$inst getName] [eco_cell_state $inst]
  }
  return $states
}
proc eco_pin_states {block} {
  set states {}
  foreach net [$block getNets] {
    if {[eco_signal_net $net]} {
      dict set states [$net getName] [eco_net_pins $net]
    }
  }
  return $states
}

set block [ord::get_db_block]
set cells_before [eco_cell_states $block]
set pins_before [eco_pin_states $block]

# Correct the port leaves and spread stacked clock repeaters on the
# extracted wires where a level asks for it (flow/scripts/eco_ports.tcl),
# before any estimate, whose callbacks would take the edits as a
# parasitics state that the repairs refuse (EST-0104)
if {[info exists eco_port_balance] && $eco_port_balance} {
  source flow/scripts/eco_ports.tcl
}

# Align the slices' registers with the top's on the extracted wires, where a
# round sets eco_block_step (flow/scripts/eco_blocks.tcl), with the port
# leaves' sign-off reference
if {[info exists eco_block_step]} {
  if {!([info exists eco_port_balance] && $eco_port_balance)} {
    error "eco: the slice alignment needs the port-leaf procedures (eco_port_balance)"
  }
  source flow/scripts/eco_blocks.tcl
}

# Put repeaters along the way round a slice on the nets that run round one
# with too much slew, where a level sets eco_path_slew
# (flow/scripts/eco_paths.tcl); before any estimate, like the clock edits
if {[info exists eco_path_slew]} {
  source flow/scripts/eco_paths.tcl
}

# Lay the repeater strings of the input ports that a round names in
# eco_port_way_ports along their way, where they run the long way round
# (flow/scripts/eco_port_ways.tcl); before any estimate, like the edits above
if {[info exists eco_port_way_ports]} {
  if {[info commands eco_path_way] eq ""} {
    source flow/scripts/eco_paths.tcl
  }
  source flow/scripts/eco_port_ways.tcl
}

# Upsize the drivers of signal nets over eco_driver_slew (ps), where a round
# sets it (flow/scripts/eco_drivers.tcl); before any estimate, like the
# edits above
if {[info exists eco_driver_slew]} {
  source flow/scripts/eco_drivers.tcl
}

# Give each load of a tie cell a tie cell of its own, where a level asks for
# it (eco_tie_fanout). Synthesis maps every constant of the level to one
# TIELO and one TIEHI cell; at the top the TIELO net ran 84 fF of wire to 22
# loads across the die, twelve configuration pins of the slices and ten
# buffers of constants, with an 0.82 ns slew at every corner (run top-a-16).
# Before any estimate, like the clock edits: after it, the repairs stopped
# on an inconsistent parasitics state (EST-0104).
if {[info exists eco_tie_fanout] && $eco_tie_fanout} {
  foreach {cell port} {TIELOx1_ASAP7_75t_R L TIEHIx1_ASAP7_75t_R H} {
    set lib_cell [lindex [get_lib_cells */$cell] 0]
    set library [get_name [get_property $lib_cell library]]
    repair_tie_fanout -separation $eco_tie_separation $library/$cell/$port
  }
}

# Route globally first where a level asks for it (eco_global_route_first),
# so that the repairs below find the global router's data: without it,
# setup repair on revision B's slice crashed (SIGSEGV in the global
# router's callbacks, from a buffering move and then from a Vt swap).
# This route serves the repairs only, and is made from the routed wires,
# whose use of some edges the router's capacities do not hold: on the top's
# first-round database of run top-a-37 it ended with congestion (GRT-0116),
# so congestion is allowed here.
if {[info exists eco_global_route_first] && $eco_global_route_first} {
  foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -congestion_iterations 100 -allow_congestion
}

# Give the repairs an estimate for the nets that they make, and keep the
# extracted wires for the rest, where a level asks for it
# (eco_estimate_new_nets). Without a parasitics source the resizer found no
# buffering move on the extracted top (RSZ-0075, EST-0027, run top-b-1),
# and the hold repair timed its buffers without wires: it put BUFx2 cells
# at the west input ports, whose rerouted 500 um wires then took 200 ps
# from the input paths (run top-a-13, -89.8 ps routed, -167.2 ps after the
# ECO). Nets that the port-leaf edits made are not in the extraction and
# keep their estimate too.
# Where a level sets eco_estimate_changed_nets, the nets that the port-leaf
# edits changed keep their estimate as well (eco_time_changed_nets).
set estimate_changed [expr {[info exists eco_estimate_changed_nets] && $eco_estimate_changed_nets}]
# The placement estimate gives a clock net the platform's clock wire, whose
# resistance per um is 2.5 times that of M4 and M5, where the top's clock
# nets run. A trial on top-a-28's database put a repeater into a 309 um
# clock string segment (on M4 and M5 round the north-west slice) and timed
# the two new nets on the estimate: with the platform's clock wire the two
# registers behind it came 113 ps later than before at SS, and with M5's
# wire 4 ps later at SS and 8 ps earlier at FF. Where a round sets
# eco_clock_wire_layer, changed clock nets are estimated on that layer's
# resistance and capacitance.
if {[info exists eco_clock_wire_layer]} {
  set_wire_rc -clock -layer $eco_clock_wire_layer
}
if {[info exists eco_estimate_new_nets] && $eco_estimate_new_nets} {
  if {$estimate_changed} {
    eco_time_changed_nets placement $block $cells_before $pins_before
  } else {
    estimate_parasitics -placement
    foreach timing_corner $timing_corners {
      read_spef -corner $timing_corner $eco_in_spef
    }
  }
  report_summary "${eco_prefix}routed, with estimates for new nets"
}

# Keep the buffers of the routed netlist where new nets are estimated
# The placement estimate runs each net straight and sees no slice, so
# setup repair took out the long-wire buffers of nets that the router had
# led round a slice, and the reroute then ran the merged nets round it
# unbuffered: in run top-b-2, wire16010 between the west_tag[3] port buffer
# (x 1.9 um) and place11237 (x 213.5 um) came out, and the merged net read
# 55.5 fF against 6.1 fF, a 423 ps slew and -102.9 ps at store_valid_reg;
# run top-a-14 lost net10370's buffer the same way.
set setup_options {}
if {[info exists eco_estimate_new_nets] && $eco_estimate_new_nets} {
  lappend setup_options -skip_buffer_removal
}
# Leave buffering out of the first setup repair where a level asks for it
# (eco_setup_buffering 0): on a routed database the resizer builds a
# buffering move's tree from the global route, and at the top the route
# made from the routed wires misses pins (RSZ-0074)
set first_setup_options $setup_options
if {[info exists eco_setup_buffering] && !$eco_setup_buffering} {
  lappend first_setup_options -skip_buffering
}

# Hold every pin, the slices' pins among them, to eco_max_slew (ps) where a
# level sets it. The libraries limit the slew at the standard cells' pins
# only, so repair_design left the nets into the slices' pins alone: in run
# top-a-16 in_phase[2] of u_slice0 came in at 914 ps after 304 ps of wire
# at SS, and the flat timing of run top-a-15 lost 264 ps on such a net.
# The top does not set it: the inputs of the west slices face the die's
# west edge, so their nets from the spine run round the slice, and
# repair_design, which buffers along the placement estimate's straight
# line, put its buffers next to the drivers (run top-a-17: -153.6 ps on
# in_phase[2], whose last 69 fF still ran round the slice).
if {[info exists eco_max_slew]} {
  set_max_transition $eco_max_slew [current_design]
}

# Repair slew and capacitance, then setup and hold, on the extracted wires
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_gate_cloning {*}$first_setup_options
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement -verbose
global_connect

# The long nets for the upper layers, where a round asks for them
# (eco_upper_layers; see eco_upper_nets)
set upper_nets {}
if {[info exists eco_upper_layers]} {
  set upper_nets [eco_upper_nets $eco_upper_length $eco_upper_slack $eco_upper_slew $eco_upper_hold]
  # Where a round keeps the routed wires and sets eco_upper_changed_only,
  # only the nets that it changed anyway get the upper layers' guides: a
  # net already routed on M4 to M7 loses nothing that way. On top-b-10's
  # routed database the fourth round with kept wires and new guides for its
  # 26 long nets read -81.8 ps routed (trial top-b-13), and without those
  # guides -51.9 ps (trial top-b-14), where the west_tag[3] port net had
  # grown from 15.6 to 21.3 fF.
  if {[info exists eco_upper_changed_only] && $eco_upper_changed_only} {
    set changed_names [dict create]
    foreach net [eco_changed_nets $block $cells_before $pins_before] {
      dict set changed_names [$net getName] 1
    }
    set all_upper [llength $upper_nets]
    set upper_nets [lmap net $upper_nets {
      expr {[dict exists $changed_names [$net getName]] ? $net : [continue]}
    }]
    puts "eco: [expr {$all_upper - [llength $upper_nets]}] long nets keep their routed wires,\
      since the round does not change them"
  }
  # Where a round sets eco_upper_low_share instead, a net that it does not
  # change gets the guides only where at least that share of its routed
  # wire lies below the upper layers: in run top-a-31 the path from
  # beat_valid_reg into u_slice1/in_valid missed setup by 5.2 ps behind
  # three unchanged nets of 133, 63 and 112 um that ran on M2 and M3, while
  # re-guiding nets already on M4 to M7 lost time in trial top-b-13.
  if {[info exists eco_upper_low_share]} {
    set changed_names [dict create]
    foreach net [eco_changed_nets $block $cells_before $pins_before] {
      dict set changed_names [$net getName] 1
    }
    set lowest [[[ord::get_db_tech] findLayer [lindex $eco_upper_layers 0]] getRoutingLevel]
    set all_upper [llength $upper_nets]
    set upper_nets [lmap net $upper_nets {
      if {[dict exists $changed_names [$net getName]]} {
        set net
      } else {
        set share [eco_wire_share_below $net $lowest]
        puts [format "eco: %s, %.0f%% of its routed wire below %s" [$net getName] [expr {100.0 * $share}] \
          [lindex $eco_upper_layers 0]]
        expr {$share >= $eco_upper_low_share ? $net : [continue]}
      }
    }]
    puts "eco: [expr {$all_upper - [llength $upper_nets]}] long nets keep their routed wires,\
      since under [expr {round(100 * $eco_upper_low_share)}]% of them lies below the upper layers"
  }
  # The nets whose drivers the round upsized for their slew
  # (flow/scripts/eco_drivers.tcl) are long by their slew, and lose their
  # wires with the new master: routed again on every layer they fell to
  # M2 and M3, and the global route of revision A's seventh round read
  # -51.6 ps into u_slice2's in_exp[2] behind such a net, where the
  # extracted wires before it read +0.2 ps.
  if {[info exists ::eco_driver_nets]} {
    set driver_upper 0
    set upper_names [lmap net $upper_nets {$net getName}]
    foreach name $::eco_driver_nets {
      set net [$block findNet $name]
      if {$net ne "NULL" && $name ni $upper_names} {
        lappend upper_nets $net
        incr driver_upper
      }
    }
    puts "eco: $driver_upper more nets of upsized drivers for the upper layers"
  }
  foreach net $upper_nets {
    dict set ::eco_upper_names [$net getName] 1
  }
  puts "eco: [llength $upper_nets] nets over $eco_upper_length um on paths under $eco_upper_slack ps\
    or with loads over $eco_upper_slew ps, for guides on [join $eco_upper_layers -]"
}

# Leave the routed database as it is when the repairs changed nothing
set changed [llength $upper_nets]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] ||
      [dict get $cells_before $name] ne [eco_cell_state $inst]} {
    incr changed
  }
}
incr changed [expr {[dict size $cells_before] - [llength [$block getInsts]] > 0 ? 1 : 0}]
puts "eco: $changed cells new, resized or moved"
if {$changed == 0} {
  puts "eco: nothing to repair, the routed database stands"
  file copy -force $build/$eco_in.odb $build/$eco_out.odb.tmp
  exit
}

# Route the repaired netlist again
# Rerouting only the touched nets of a database read from disk broke
# connectivity in the detailed router, so every signal wire is dropped
# before the detailed route, which follows the guides of a new global
# route. The global router counts a net that still has wires as routed and
# writes its guides from those wires. So the order sets which nets keep
# their routed paths:
#  - wires dropped after the global route (the slices): every net keeps the
#    guides of its old wires, and a net whose pins the repairs changed gets
#    guides that miss its new pins; in run top-a-14 the detailed router took
#    two such nets straight across a slice (44 shorts on M6);
#  - eco_drop_wires_first 1: every net gets new guides, and the reroute
#    moved the timing of the whole design (run top-b-2, -57.7 ps routed,
#    -30.5 ps estimated after the repairs, -119.8 ps rerouted);
#  - eco_drop_wires_first changed: the nets whose pins, or whose cells'
#    masters or places, the ECO changed get new guides, and every other net
#    the guides of its routed wires.
set drop_first [expr {[info exists eco_drop_wires_first] ? $eco_drop_wires_first : 0}]
if {$drop_first eq "changed"} {
  set changed_nets [eco_changed_nets $block $cells_before $pins_before]
  puts "eco: [llength $changed_nets] nets changed, new guides for them:\
    dropped the wires of [eco_drop_wires $changed_nets] of them"
} elseif {$drop_first} {
  puts "eco: dropped the wires of [eco_drop_wires [$block getNets]] nets"
}
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
# The long nets lose their wires and are routed on the upper layers, with
# the nets that the ECO changed, which are routed in the same call; every
# other net keeps the guides of its wires, and later routes use every layer
if {[llength $upper_nets] > 0} {
  puts "eco: dropped the wires of [eco_drop_wires $upper_nets] more of the long nets"
  set_routing_layers -signal [join $eco_upper_layers -]
}
global_route -congestion_iterations 100 -congestion_report_file $build/reports/congestion_eco$eco_suffix.rpt -verbose
if {[llength $upper_nets] > 0} {
  set_routing_layers -signal M2-$max_route_layer
}
# Time the changed nets on their new global route, where a round asks for
# it (eco_route_report), to judge the round before the detailed route
if {[info exists eco_route_report] && $eco_route_report} {
  eco_time_changed_nets global_routing $block $cells_before $pins_before
  report_summary "${eco_prefix}global route after ECO"
  report_worst_paths $build/reports/eco_global_route_paths$eco_suffix.txt 20
}

# Time the repaired netlist on its new global route and repair it again,
# where a level lists the repairs in eco_route_repairs: the nets that the
# ECO changed are timed on their new guides, and the others on their
# extracted wires. The repairs above see a changed net only as a straight
# estimate, which misses the way round a slice. Hold is repaired to
# eco_route_hold_margin (ps), which covers what the detailed route moves.
if {[info exists eco_route_repairs] && [llength $eco_route_repairs] > 0} {
  eco_time_changed_nets global_routing $block $cells_before $pins_before
  report_summary "${eco_prefix}global route after ECO"
  set cells_round [eco_cell_states $block]
  set pins_round [eco_pin_states $block]
  global_route -start_incremental
  if {"setup" in $eco_route_repairs} {
    repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_gate_cloning {*}$setup_options
  }
  if {"hold" in $eco_route_repairs} {
    repair_timing -hold -hold_margin $eco_route_hold_margin -max_buffer_percent $hold_buffer_percent
  }
  detailed_placement
  check_placement -verbose
  global_connect
  # Where the incremental route leaves overflow (revision B's top, run
  # top-b-4's first trial, GRT-0116), the nets that these repairs changed
  # lose their wires and the global route runs again with its congestion
  # iterations; every other net keeps its guides as before.
  if {[catch {global_route -end_incremental -congestion_report_file $build/reports/congestion_eco_repair$eco_suffix.rpt} message]} {
    puts "eco: the incremental global route ended with congestion: $message"
    set round_nets [eco_changed_nets $block $cells_round $pins_round]
    puts "eco: [llength $round_nets] nets changed by the second repairs, new guides for them:\
      dropped the wires of [eco_drop_wires $round_nets] of them"
    global_route -congestion_iterations 100 -congestion_report_file $build/reports/congestion_eco_repair$eco_suffix.rpt -verbose
    eco_time_changed_nets global_routing $block $cells_before $pins_before
  }
  report_summary "${eco_prefix}global route after the second repairs"
}

# Give the SRAM inputs a hold margin of their own
# Hold at these pins moves by tens of ps between the extracted wires and the
# full reroute, because a driver net that the repairs above split keeps its
# old parasitics, and repair_timing can leave an endpoint (RSZ-0064). So
# they are timed on the new global route, and each SRAM input under
# sram_hold_margin (ps) gets up to four delay buffers in front of it while
# its setup slack stays above sram_setup_guard (ps).
if {[info exists sram_hold_margin]} {
  estimate_parasitics -global_routing
  global_route -start_incremental
  set delay_cell [lindex [get_lib_cells */$sram_hold_buffer] 0]
  set delays 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $macro_masters} {
      continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
      if {[get_property $pin lib_pin_name] eq "clk"} {
        continue
      }
      for {set round 0} {$round < 4} {incr round} {
        set hold [get_property $pin slack_min]
        set setup [get_property $pin slack_max]
        if {![string is double -strict $hold] || $hold >= $sram_hold_margin || $setup < $sram_setup_guard} {
          break
        }
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        insert_buffer -buffer_cell $delay_cell -load_pins $pin \
          -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
          -buffer_name sram_hold -net_name sram_hold_net
        puts [format "eco: delay buffer before %s, hold %.1f ps, setup %.1f ps" [get_full_name $pin] $hold $setup]
        incr delays
      }
    }
  }
  puts "eco: $delays delay buffers at SRAM inputs"
  detailed_placement
  check_placement -verbose
  global_connect
  global_route -end_incremental -congestion_report_file $build/reports/congestion_eco_sram$eco_suffix.rpt
}

# Where a round sets eco_keep_routed_wires (with eco_drop_wires_first
# changed), only the nets that the ECO changed are routed again and every
# other net keeps its wires. On top-a-20's routed database, extracted in the
# same session, the detailed router's first pass was still at 90% after 14
# minutes with 1,327,776 violations (run top-a-21); the top's fifth round,
# which reads the fourth round's extraction instead, started from 1,669
# violations and was clean in 27 minutes (run top-b-12). Otherwise every
# signal net is routed again from its guides.
if {[info exists eco_keep_routed_wires] && $eco_keep_routed_wires && $drop_first eq "changed"} {
  puts "eco: every net that the ECO did not change keeps its routed wires"
} elseif {$drop_first ne "1"} {
  puts "eco: dropped the wires of [eco_drop_wires [$block getNets]] nets"
}
set_thread_count $::env(THREADS)
detailed_route -output_drc $build/reports/eco_drc$eco_suffix.rpt -droute_end_iter 64 -verbose 1

# Save the routed database before extraction, which drops the router's
# patches, then time the new wires
write_db $build/$eco_out.odb.tmp
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$eco_out.spef
foreach timing_corner $timing_corners {
  read_spef -corner $timing_corner $build/$eco_out.spef
}
# The port budgets' reference register again, on the new wires (see above)
read_sdc $::env(SDC_FILE)
report_summary "${eco_prefix}routed after ECO"

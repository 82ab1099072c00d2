# Port-leaf balance on the routed wires
#
# The clock tree balances the leaves of the port registers on placement
# parasitics, and the routed wires move them: in run top-a-13 the leaves of
# the port registers, within 35 ps of their goal at the clock tree, spread
# from -47 to +95 ps about the port registers' mean on the extracted wires
# (west_lane_data leaves late behind strings whose long segments cross a
# slice). Sourced by the routed ECO where a level sets eco_port_balance, it
# measures each port leaf on the extracted wires and corrects it by whole
# repeaters, before the data repairs:
#  - a leaf whose registers land early by more than eco_port_tolerance (ps)
#    gets as many delay buffers (cts_rehang_buffer) in front of its driver
#    as the error is worth at eco_port_step (ps) each;
#  - a late leaf loses repeaters of the string that feeds it, where the
#    string feeds that leaf alone and the repeater stands within
#    eco_port_stack (um) of the cell that drives it, so that taking it out
#    adds no long wire.
# The goal is the port registers' mean, shifted by cts_port_skew by side as
# at the clock tree. The corrections are open loop: the new wires are timed
# once rerouted and extracted.
#
# The sign-off check, though, counts from the mean of all the clock's
# register sinks (the macros and the slices left out), each taken midway
# between its early and late arrival, as the port budgets of the SDC do
# (at_mean_arrival): in run top-a-22 that mean read 738.4 ps at SS against
# 763.1 ps for the port registers alone, so a port register that the ECO
# held within 30 ps of the port registers' mean stood 70 ps after the
# sign-off's. Where a level sets eco_port_reference to "sinks", the port
# leaves and the useful skew below count from the sign-off's mean at the
# first timing corner instead, with each register's midway arrival there,
# and a leaf is corrected only where one of its registers stands more than
# eco_port_window (ps) from that mean.

source flow/scripts/scan.tcl

source flow/scripts/clock_procs.tcl

# The clock input of a leaf driver: a buffer's A or a gate's CLK
proc eco_clock_input {inst} {
  set input [$inst findITerm A]
  if {$input eq "NULL"} {
    set input [$inst findITerm CLK]
  }
  return $input
}

proc eco_distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [ord::dbu_to_microns [expr {abs($ax - $bx) + abs($ay - $by)}]]
}

# Whether a net drives one cell's input and no port
proc eco_single_load {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return [expr {$loads == 1 && [llength [$net getBTerms]] == 0}]
}

# The string repeater (clkbuf_rehang_*) that drives a net of one load, or ""
proc eco_string_repeater {net} {
  if {$net eq "NULL" || ![eco_single_load $net]} {
    return ""
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbuf_rehang_* [[$driver getInst] getName]]} {
    return ""
  }
  return [$driver getInst]
}

# Repeaters that can come out ahead of a leaf driver: up its path, while each
# net has the one load, the string repeaters (clkbuf_rehang_*) that stand
# within the stack distance of their own driver
proc eco_removable_repeaters {leaf stack} {
  set found {}
  set input [eco_clock_input $leaf]
  set net [$input getNet]
  while {[set repeater [eco_string_repeater $net]] ne ""} {
    set feed [[$repeater findITerm A] getNet]
    if {$feed eq "NULL" || [$feed getFirstOutput] eq "NULL"} {
      break
    }
    # Where a level sets eco_port_keep_head, the string's first repeater
    # stays: taken out, it hangs the string's wire on the shared net that
    # feeds it. In run top-a-19 the four repeaters of the string to
    # clkbuf_leaf_26_clk_regs came out, and its 50 fF round the north-west
    # slice then loaded clkbuf_3_2_0_clk_regs's net of five loads.
    if {[info exists ::eco_port_keep_head] && $::eco_port_keep_head && ![eco_single_load $feed]} {
      break
    }
    if {[eco_distance $repeater [[$feed getFirstOutput] getInst]] <= $stack} {
      lappend found $repeater
    }
    set net $feed
  }
  return $found
}

# The sign-off's reference: the clock's mean over its register sinks at the
# first timing corner (ps), from the clock_arrival procedures that the SDC
# sources
proc eco_sink_reference {} {
  global clock_port timing_corners
  lassign [::clock_arrival::measure $clock_port] name pins means
  if {[dict size $means] == 0} {
    error "eco: no clock arrival to count from for $clock_port"
  }
  set corner [lindex $timing_corners 0]
  if {![dict exists $means $corner]} {
    if {[dict size $means] != 1} {
      error "eco: no mean arrival of $clock_port at $corner (corners [dict keys $means])"
    }
    set corner [lindex [dict keys $means] 0]
  }
  set ::eco_reference_corner $corner
  set ::eco_reference_mean [expr {[dict get $means $corner] * 1e12}]
  puts [format "eco: sign-off reference of %s: mean of %d register sinks at %s, %.1f ps" $name \
    [dict size $pins] $corner $::eco_reference_mean]
  return $::eco_reference_mean
}

# A register clock pin's arrival as the sign-off counts it: midway between
# its early and late arrival at the reference corner (ps)
proc sink_arrival {iterm} {
  global clock_port
  set vertex [lindex [[get_pins [pin_name $iterm]] vertices] 0]
  set edge [::clock_arrival::active_edge $vertex]
  if {$edge eq ""} {
    set edge rise
  }
  set found [::clock_arrival::at_vertex $vertex $edge]
  if {![dict exists $found $clock_port $::eco_reference_corner]} {
    error "eco: no arrival of $clock_port at [pin_name $iterm]"
  }
  return [expr {[dict get $found $clock_port $::eco_reference_corner] * 1e12}]
}

# The ports whose registers the ECO leaves out of its port count:
# eco_port_skip where a round sets it, else the clock tree's cts_port_skip.
# The sign-off counts the scan chains' first and last registers as port
# registers, in the func mode too, since it times their scan input from
# scan_in and their output to scan_out; cts_port_skip leaves the scan ports
# out, and in run top-a-24 the first register of chain 13,
# u_target.g_slice[1].g_buffer[0].g_half[0].u_ram.wd_in[0]_reg, stood
# 53.6 ps after the mean at SS, against 46.3 ps.
proc eco_port_skip_pattern {} {
  return [expr {[info exists ::eco_port_skip] ? $::eco_port_skip : $::cts_port_skip}]
}

# Whether the ECO counts port-register arrivals as the sign-off does
proc eco_sink_mode {} {
  return [expr {[info exists ::eco_port_reference] && $::eco_port_reference eq "sinks"}]
}

# A port register's arrival in the ECO's own measure
proc port_arrival {iterm} {
  return [expr {[eco_sink_mode] ? [sink_arrival $iterm] : [arrival $iterm]}]
}

# A string of count delay buffers (the master given) from a clock net,
# 1.5 um apart and ending 1.5 um west of x, y (dbu); returns its last net
proc eco_delay_string {block master net count x y} {
  for {set index 0} {$index < $count} {incr index} {
    incr ::eco_port_count
    lassign [add_clock_buffer $block $master "clkbuf_${::eco_tag}_port_$::eco_port_count" \
      "clknet_${::eco_tag}_port_$::eco_port_count" $net \
      [expr {$x - ($count - $index) * [ord::microns_to_dbu 1.5]}] $y] buffer output
    set net $output
  }
  return $net
}

# Take a one-load repeater out of its string: its load moves to its feed
proc eco_remove_repeater {repeater} {
  set feed [[$repeater findITerm A] getNet]
  set output [[$repeater findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $feed
    }
  }
  odb::dbInst_destroy $repeater
  odb::dbNet_destroy $output
}

# Whether a clock net feeds anything but registers: another clock buffer or
# gate, or a dummy load
proc eco_drives_branches {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![is_register [$iterm getInst]]} {
      return 1
    }
  }
  return 0
}

proc eco_balance_port_leaves {} {
  global cts_port_skip cts_port_skew cts_rehang_buffer eco_port_tolerance eco_port_step eco_port_stack \
    clock_port
  set block [ord::get_db_block]
  # Registers on port paths of the core clock, and their side
  set side {}
  foreach {direction sign} {INPUT 1 OUTPUT -1} {
    foreach inst [port_registers $block [eco_port_skip_pattern] $direction] {
      set pin [$inst findITerm CLK]
      if {$pin eq "NULL" || [$pin getNet] eq "NULL" || [clock_root [$pin getNet]] ne $clock_port} {
        continue
      }
      if {[dict exists $side $pin]} {
        dict set side $pin 0
      } else {
        dict set side $pin $sign
      }
    }
  }
  set pins [dict keys $side]
  if {[eco_sink_mode]} {
    eco_sink_reference
  }
  set values [lmap pin $pins {port_arrival $pin}]
  set mean [expr {[tcl::mathfunc::double [tcl::mathop::+ {*}$values]] / [llength $values]}]
  puts [format "eco: %d port registers from %.1f to %.1f ps, mean %.1f ps" [llength $pins] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean]
  if {[eco_sink_mode]} {
    set mean $::eco_reference_mean
    puts [format "eco: port registers from %+.1f to %+.1f ps about it, leaves corrected beyond %.1f ps" \
      [expr {[tcl::mathfunc::min {*}$values] - $mean}] [expr {[tcl::mathfunc::max {*}$values] - $mean}] \
      $::eco_port_window]
  }

  # Where a round sets eco_port_window_fast, each register's arrival at the
  # fast corner (the last timing corner) too, against that corner's mean,
  # before any edit
  set fast_arrivals {}
  if {[info exists ::eco_port_window_fast] && [eco_sink_mode]} {
    set fast_arrivals [eco_fast_arrivals $pins]
  }

  # Group them by leaf driver
  set groups {}
  foreach pin $pins {
    set driver [[$pin getNet] getFirstOutput]
    if {$driver ne "NULL"} {
      dict lappend groups [$driver getInst] $pin
    }
  }
  set master [[ord::get_db] findMaster $cts_rehang_buffer]
  set added 0
  set removed 0
  set moved 0
  set fast_moves 0
  set left {}
  dict for {leaf leaf_pins} $groups {
    set leaf_values [lmap pin $leaf_pins {port_arrival $pin}]
    set landed [expr {[tcl::mathop::+ {*}$leaf_values] / double([llength $leaf_pins])}]
    set signs [lsort -unique [lmap pin $leaf_pins {dict get $side $pin}]]
    set shift [expr {[llength $signs] == 1 ? [lindex $signs 0] * $cts_port_skew : 0.0}]
    set error [expr {$landed - $mean - $shift}]
    if {abs($error) <= $eco_port_tolerance || ([eco_sink_mode] &&
        [tcl::mathfunc::max {*}[lmap value $leaf_values {expr {abs($value - $mean)}}]] <= $::eco_port_window)} {
      if {[dict size $fast_arrivals] > 0} {
        incr fast_moves [eco_fast_port_leaf $leaf $leaf_pins $leaf_values $mean $fast_arrivals $master]
      }
      continue
    }
    set count [expr {int(round(abs($error) / double($eco_port_step)))}]
    if {$error < 0 && [eco_drives_branches [[lindex $leaf_pins 0] getNet]]} {
      # Early on a driver that also feeds other clock cells: delay buffers in
      # front of these registers alone, a step apart, ending beside the first
      # of them. In run slice-b-route-1 out_valid_reg hung on the split
      # buffer clkbuf_split_1 beside a leaf buffer and a dummy load, and
      # clocked 82 ps before the slice's mean at SS.
      lassign [[[lindex $leaf_pins 0] getInst] getLocation] x y
      set net [[lindex $leaf_pins 0] getNet]
      foreach pin $leaf_pins {
        $pin disconnect
      }
      set net [eco_delay_string $block $master $net $count $x $y]
      foreach pin $leaf_pins {
        $pin connect $net
      }
      incr added $count
      puts [format "eco: %d registers on %s at %+.1f ps, %d delay buffers added in front of them" \
        [llength $leaf_pins] [$leaf getName] $error $count]
    } elseif {$error < 0} {
      # Early: delay buffers in front of the leaf driver, a step apart
      set input [eco_clock_input $leaf]
      lassign [$leaf getLocation] x y
      set net [$input getNet]
      $input disconnect
      $input connect [eco_delay_string $block $master $net $count $x $y]
      incr added $count
      puts [format "eco: %s at %+.1f ps, %d delay buffers added" [$leaf getName] $error $count]
    } else {
      # Late: string repeaters out, where the string feeds this leaf alone
      set repeaters [lrange [eco_removable_repeaters $leaf $eco_port_stack] 0 [expr {$count - 1}]]
      foreach repeater $repeaters {
        eco_remove_repeater $repeater
      }
      incr removed [llength $repeaters]
      puts [format "eco: %s at %+.1f ps, %d of %d repeaters taken out" [$leaf getName] $error \
        [llength $repeaters] $count]
      if {[llength $repeaters] < $count} {
        if {[info exists ::eco_port_rehang_distance]} {
          incr moved [eco_rehang_late_registers $leaf $leaf_pins $mean]
        }
        lappend left [$leaf getName]
      }
    }
  }
  puts "eco: port leaves: $added delay buffers added, $removed repeaters taken out, $moved registers moved\
    to an equivalent gate, [llength $left] late leaves not fully corrected, $fast_moves leaves moved\
    for the fast corner"
}

# Each port register's arrival at the fast corner (the last timing corner)
# less that corner's mean over the clock's register sinks (ps), by pin
proc eco_fast_arrivals {pins} {
  global clock_port timing_corners
  set corner [lindex $timing_corners end]
  lassign [::clock_arrival::measure $clock_port] name sinks means
  if {![dict exists $means $corner]} {
    error "eco: no mean arrival of $clock_port at $corner (corners [dict keys $means])"
  }
  set fast_mean [expr {[dict get $means $corner] * 1e12}]
  set found {}
  foreach pin $pins {
    set vertex [lindex [[get_pins [pin_name $pin]] vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    if {$edge eq ""} {
      set edge rise
    }
    set times [::clock_arrival::at_vertex $vertex $edge]
    if {![dict exists $times $clock_port $corner]} {
      error "eco: no arrival of $clock_port at [pin_name $pin] at $corner"
    }
    dict set found $pin [expr {[dict get $times $clock_port $corner] * 1e12 - $fast_mean}]
  }
  puts [format "eco: port registers at %s from %+.1f to %+.1f ps about the mean of %.1f ps" $corner \
    [tcl::mathfunc::min {*}[dict values $found]] [tcl::mathfunc::max {*}[dict values $found]] $fast_mean]
  return $found
}

# A leaf that the slow corner leaves alone but whose registers stand over
# eco_port_window_fast (ps) from the mean at the fast corner. The clock
# wire's share of the delay differs between the corners: in top-a-27 the
# east output registers on clkbuf_leaf_79_clk_regs stood +19.3 ps from the
# mean at SS and +47.8 ps at FF, against 46.3 ps. A late leaf loses one
# string repeater (as above) where its registers then keep eco_port_window
# at the slow corner, about eco_port_step (ps) earlier, else a leaf buffer
# takes the next larger size of cts_buffers; an early leaf gets one delay
# buffer where its registers keep eco_port_window at the slow corner.
# Returns 1 where the leaf was changed.
proc eco_fast_port_leaf {leaf leaf_pins leaf_values mean fast_arrivals master} {
  global eco_port_step eco_port_stack cts_buffers
  set fast [lmap pin $leaf_pins {dict get $fast_arrivals $pin}]
  set late [tcl::mathfunc::max {*}$fast]
  set early [tcl::mathfunc::min {*}$fast]
  set slow_late [expr {[tcl::mathfunc::max {*}$leaf_values] - $mean}]
  set slow_early [expr {[tcl::mathfunc::min {*}$leaf_values] - $mean}]
  if {$late > $::eco_port_window_fast && $early >= -$::eco_port_window_fast} {
    set repeaters [eco_removable_repeaters $leaf $eco_port_stack]
    if {[llength $repeaters] > 0 && $slow_early - $eco_port_step >= -$::eco_port_window} {
      eco_remove_repeater [lindex $repeaters 0]
      puts [format "eco: %s at %+.1f ps at the fast corner (%+.1f ps at the slow one), one repeater taken out" \
        [$leaf getName] $late $slow_late]
      return 1
    }
    set name [[$leaf getMaster] getName]
    set index [lsearch -exact $cts_buffers $name]
    if {$index >= 0 && $index < [llength $cts_buffers] - 1} {
      set larger [lindex $cts_buffers [expr {$index + 1}]]
      $leaf swapMaster [[ord::get_db] findMaster $larger]
      puts [format "eco: %s at %+.1f ps at the fast corner (%+.1f ps at the slow one), %s to %s" \
        [$leaf getName] $late $slow_late $name $larger]
      return 1
    }
    puts [format "eco: %s at %+.1f ps at the fast corner, no repeater to take out and no larger buffer" \
      [$leaf getName] $late]
  } elseif {$early < -$::eco_port_window_fast && $late <= $::eco_port_window_fast} {
    if {$slow_late + $eco_port_step <= $::eco_port_window} {
      set input [eco_clock_input $leaf]
      lassign [$leaf getLocation] x y
      set net [$input getNet]
      $input disconnect
      $input connect [eco_delay_string [ord::get_db_block] $master $net 1 $x $y]
      puts [format "eco: %s at %+.1f ps at the fast corner (%+.1f ps at the slow one), one delay buffer added" \
        [$leaf getName] $early $slow_early]
      return 1
    }
    puts [format "eco: %s at %+.1f ps at the fast corner, no room at the slow one" [$leaf getName] $early]
  }
  return 0
}

# A net's source through buffers: the port that drives it, "low" for a tie
# cell, or the first driver that is no buffer
proc eco_net_source {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return "port [$bterm getName]"
        }
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match TIELO* $master]} {
      return low
    }
    if {![string match BUF* $master]} {
      return "cell [$inst getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Move the late port registers of a clock gate whose string has no repeater
# to lose onto an equivalent gate: one with the same enable net, its test
# enable from the same source through buffers, its clock from the same
# clock, standing within eco_port_rehang_distance (um) of the register, and
# whose registers land nearest the mean and earlier than this one, by at
# least eco_port_step (ps); at most 23 registers each. The clock tree clones a
# clock gate for its fanout, and the clones' registers spread with their
# strings: in run top-a-25
# u_target.g_slice[1].g_buffer[0].g_half[0].u_ram.wd_in[0]_reg, the first
# register of scan chain 13, stood 55.6 ps after the sign-off's mean at SS
# behind u_loader.u_assembly_gate.u_icg_clone_2, whose registers' mean stood
# 66 ps after that of u_icg_clone_1, 6.4 um away, on the same enable.
# Returns the number of registers moved.
proc eco_rehang_late_registers {leaf leaf_pins mean} {
  global clock_port
  set master_name [[$leaf getMaster] getName]
  if {![string match ICG* $master_name]} {
    return 0
  }
  set enable [[$leaf findITerm ENA] getNet]
  set test [eco_net_source [[$leaf findITerm SE] getNet]]
  if {$enable eq "NULL" || $test eq ""} {
    return 0
  }
  set block [ord::get_db_block]
  # Equivalent gates and their registers' mean arrival
  set candidates {}
  foreach iterm [$enable getITerms] {
    set gate [$iterm getInst]
    if {$gate eq $leaf || [[$iterm getMTerm] getName] ne "ENA" || ![string match ICG* [[$gate getMaster] getName]]} {
      continue
    }
    if {[eco_net_source [[$gate findITerm SE] getNet]] ne $test} {
      continue
    }
    set clock_net [[$gate findITerm CLK] getNet]
    if {$clock_net eq "NULL" || [clock_root $clock_net] ne $clock_port} {
      continue
    }
    set output [[$gate findITerm GCLK] getNet]
    if {$output eq "NULL"} {
      continue
    }
    set values {}
    foreach load [$output getITerms] {
      if {[$load isInputSignal] || [[$load getMTerm] getName] eq "CLK"} {
        if {[is_register [$load getInst]]} {
          lappend values [port_arrival $load]
        }
      }
    }
    if {[llength $values] == 0 || [llength $values] >= 24} {
      continue
    }
    lappend candidates [list $gate $output [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]]
  }
  set moved 0
  foreach pin $leaf_pins {
    set arrival [port_arrival $pin]
    set error [expr {$arrival - $mean}]
    set limit [expr {[eco_sink_mode] ? $::eco_port_window : $::eco_port_tolerance}]
    if {$error <= $limit} {
      continue
    }
    set best ""
    foreach candidate $candidates {
      lassign $candidate gate output landed
      if {[eco_distance $gate [$pin getInst]] > $::eco_port_rehang_distance || $landed >= $arrival - $::eco_port_step} {
        continue
      }
      if {$best eq "" || abs($landed - $mean) < abs([lindex $best 2] - $mean)} {
        set best $candidate
      }
    }
    if {$best eq ""} {
      puts [format "eco: %s at %+.1f ps, no equivalent gate within %.1f um" [pin_name $pin] $error \
        $::eco_port_rehang_distance]
      continue
    }
    lassign $best gate output landed
    $pin disconnect
    $pin connect $output
    incr moved
    puts [format "eco: %s at %+.1f ps moved from %s to %s, whose registers land at %+.1f ps" [pin_name $pin] \
      $error [$leaf getName] [$gate getName] [expr {$landed - $mean}]]
  }
  return $moved
}

# Spread stacked clock repeaters
# The strings of the clock tree start at their feed buffers, and where many
# start at one buffer their first repeaters stand side by side: in run
# top-a-13 ten BUFx12f within 2 um of clkbuf_4_12_0_clk_regs made the top's
# IR-drop peak (2.197% against 2%). Each string repeater (clkbuf_rehang_*,
# one load) with at least eco_stack_count clock buffers within
# eco_stack_radius (um) moves toward its load, the members of one stack by
# staggered steps of up to eco_stack_spread (um) and at most half the way,
# so that they leave the stack without lengthening their strings.
proc eco_spread_clock_stacks {radius count spread} {
  set block [ord::get_db_block]
  set limit [ord::microns_to_dbu $radius]
  set buffers {}
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
      lappend buffers $inst
    }
  }
  set placed {}
  foreach inst $buffers {
    lappend placed [list $inst {*}[$inst getLocation]]
  }
  set visited {}
  set moved 0
  set stacks 0
  foreach entry $placed {
    lassign $entry inst x y
    if {[dict exists $visited [$inst getName]]} {
      continue
    }
    set members {}
    foreach other $placed {
      lassign $other other_inst ox oy
      if {abs($ox - $x) + abs($oy - $y) <= $limit} {
        lappend members $other_inst
      }
    }
    if {[llength $members] < $count} {
      continue
    }
    incr stacks
    # String repeaters of the stack, each with its one load
    set movable {}
    foreach member $members {
      dict set visited [$member getName] 1
      if {![string match clkbuf_rehang_* [$member getName]]} {
        continue
      }
      set loads {}
      foreach iterm [[[$member findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      if {[llength $loads] == 1} {
        lappend movable [list $member [lindex $loads 0]]
      }
    }
    set index 0
    foreach item [lsort -index 0 -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $movable] {
      lassign $item member load
      incr index
      lassign [$member getLocation] mx my
      lassign [$load getAvgXY] found lx ly
      set length [expr {abs($lx - $mx) + abs($ly - $my)}]
      if {$length == 0} {
        continue
      }
      set step [expr {min([ord::microns_to_dbu $spread] * double($index) / [llength $movable], $length / 2.0)}]
      # Along the longer leg first
      if {abs($lx - $mx) >= abs($ly - $my)} {
        set dx [expr {min($step, abs($lx - $mx)) * ($lx > $mx ? 1 : -1)}]
        set dy [expr {max(0.0, $step - abs($dx)) * ($ly > $my ? 1 : -1)}]
      } else {
        set dy [expr {min($step, abs($ly - $my)) * ($ly > $my ? 1 : -1)}]
        set dx [expr {max(0.0, $step - abs($dy)) * ($lx > $mx ? 1 : -1)}]
      }
      $member setLocation [expr {round($mx + $dx)}] [expr {round($my + $dy)}]
      incr moved
    }
  }
  puts "eco: $stacks stacks of at least $count clock buffers, $moved string repeaters moved toward their loads"
}

# Upsize the drivers of register leaves whose clock slew is over the limit
# The clock slew sign-off limit (60 ps at TT) counts the registers' clock
# pins, and in run top-a-16 it read 75.4 ps at TT on 44 pins, all behind
# leaf drivers of 17 to 28 registers: BUFx8 leaves and splits, and ICGx4
# clones of the loader's, output's and readers' gates. The ECO times SS and
# FF, where these slews run 1.35 (buffers) to 1.48 (gates) times their TT
# value. Each clock net that drives a register's clock pin and whose loads
# see more than eco_clock_slew (ps, the slowest corner read) gets the next
# size of its driver, BUFx8 to BUFx12f to BUFx16f and ICGx4 to ICGx5, in up
# to two rounds.
#
# Where a round sets eco_string_slew (ps), a clock net that clocks no
# register, a string segment between two clock buffers, gets the next size
# of its driver where a load sees over that slew: in run top-a-27 the first
# round had taken the repeaters out of the segment from clkbuf_rehang_112_0
# to clkbuf_rehang_112_3, 126 um of clock wire, whose load then saw 337.4 ps
# at SS against the 320 ps limit, which repair_design leaves alone on clock
# nets. That segment runs round the north-west slice, and the wire sets
# its slew: with its driver at BUFx16f the load still saw 333.9 ps (run
# top-a-28), and a repeater midway on the straight line (trial top-a-29)
# left 332.6 ps and clocked the west lane registers 13 to 17 ps later.
proc eco_upsize_clock_leaves {limit {string_limit ""}} {
  set block [ord::get_db_block]
  set ladder {
    BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R
    BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R
    ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R
  }
  set upsized 0
  set left {}
  for {set round 0} {$round < 2} {incr round} {
    set left {}
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set clocks_register 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [is_register [$iterm getInst]]} {
          set clocks_register 1
          break
        }
      }
      set net_limit $limit
      if {!$clocks_register} {
        if {$string_limit eq ""} {
          continue
        }
        set net_limit $string_limit
      }
      set sta_net [get_nets -quiet [$net getName]]
      if {$sta_net eq ""} {
        continue
      }
      set worst 0.0
      foreach pin [get_pins -of_objects $sta_net -filter "direction == input"] {
        set slew [get_property $pin slew_max]
        if {[string is double -strict $slew] && $slew > $worst} {
          set worst $slew
        }
      }
      if {$worst <= $net_limit} {
        continue
      }
      set inst [$driver getInst]
      set from [[$inst getMaster] getName]
      if {![dict exists $ladder $from]} {
        lappend left [$inst getName]
        continue
      }
      set to [dict get $ladder $from]
      $inst swapMaster [[ord::get_db] findMaster $to]
      incr upsized
      puts [format "eco: %s from %s to %s, clock slew %.1f ps" [$inst getName] $from $to $worst]
    }
  }
  puts "eco: $upsized clock leaf drivers upsized, [llength $left] still over $limit ps at their largest size"
  if {[info exists ::eco_split_leaves] && $::eco_split_leaves} {
    eco_split_clock_leaves $left
  }
}

# Split a leaf buffer that is at its largest size and still over the clock
# slew limit: in run top-b-15 seven register clock pins read 65.6 ps at TT
# against 60 ps behind leaves at their largest size. Where a round sets
# eco_split_leaves, each such buffer that drives at least eight registers
# keeps the half of them nearest to it, with any clock gates that hang on
# it, and a copy of it, fed from its own input net, takes the other half at
# their centre.
proc eco_split_clock_leaves {names} {
  set block [ord::get_db_block]
  set split 0
  foreach name $names {
    set leaf [$block findInst $name]
    if {$leaf eq "NULL" || ![string match BUF* [[$leaf getMaster] getName]]} {
      puts "eco: $name is no buffer, and stays whole"
      continue
    }
    set net [[$leaf findITerm Y] getNet]
    set loads {}
    set other 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[is_register [$iterm getInst]]} {
        lappend loads $iterm
      } else {
        incr other
      }
    }
    if {[llength $loads] < 8} {
      puts "eco: $name drives [llength $loads] registers and $other other cells, and stays whole"
      continue
    }
    set ordered [lsort -real -index 0 [lmap iterm $loads {
      list [eco_distance $leaf [$iterm getInst]] $iterm
    }]]
    set half [expr {[llength $ordered] / 2}]
    set far [lmap item [lrange $ordered $half end] {lindex $item 1}]
    set x 0
    set y 0
    foreach iterm $far {
      lassign [[$iterm getInst] getLocation] ix iy
      set x [expr {$x + $ix}]
      set y [expr {$y + $iy}]
    }
    incr ::eco_split_count
    lassign [add_clock_buffer $block [$leaf getMaster] "clkbuf_${::eco_tag}_split_$::eco_split_count" \
      "clknet_${::eco_tag}_split_$::eco_split_count" [[$leaf findITerm A] getNet] \
      [expr {round($x / double([llength $far]))}] [expr {round($y / double([llength $far]))}]] buffer output
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $output
    }
    incr split
    puts "eco: $name split, [llength $far] of its [llength $loads] registers on [$buffer getName]"
  }
  puts "eco: $split clock leaves split"
}
set eco_split_count 0

# Useful skew for the port registers that miss setup
# The port budgets count from the port registers' mean clock arrival, and a
# register that captures from an input port through logic may clock later
# than the mean within the port-skew limit. In run top-a-19 the sequencer's
# state registers (_33418_ and 23 more near 230, 270 um) missed setup by up
# to 77 ps at SS behind west_tag through the pass-start logic, with 300 to
# 650 ps of slack after them, on leaves 27 ps before the mean. Each port
# register whose worst data input misses eco_skew_goal (ps) of setup slack
# at the slow corner is clocked later by whole delay buffers
# (cts_rehang_buffer, about eco_port_step ps each), as many as its miss is
# worth, while:
#  - its clock stays within eco_skew_late (ps) after the port registers'
#    mean, and
#  - its outputs keep eco_skew_guard (ps) of setup slack.
# The registers of one leaf that take the same count share a string of
# delay buffers hung from the leaf's net, next to them. The hold repair
# then looks after the paths into them.
# Where eco_port_reference is "sinks", the room counts from the sign-off's
# mean (eco_sink_reference) with each register's midway arrival, and the
# buffers go in one at a time: a buffer after which a register of its group
# stands more than eco_skew_late after that mean, on the session's timing
# of the new nets (their pins' load, no wire yet), comes out again. In run
# top-a-20 one delay buffer, counted at 20 ps, clocked
# u_buffers.complete[0]_reg some 38 ps later.
proc eco_skew_port_registers {goal late guard step} {
  global cts_port_skip cts_rehang_buffer clock_port
  set block [ord::get_db_block]
  set registers [port_registers $block [eco_port_skip_pattern]]
  # The core clock's port registers, as the port leaves count them
  set clock_pins {}
  foreach inst $registers {
    set pin [$inst findITerm CLK]
    if {$pin ne "NULL" && [$pin getNet] ne "NULL" && [clock_root [$pin getNet]] eq $clock_port} {
      lappend clock_pins $pin
    }
  }
  if {[eco_sink_mode]} {
    set mean [eco_sink_reference]
    puts [format "eco: useful skew about the sign-off's mean, %.1f ps" $mean]
  } else {
    set mean [expr {[tcl::mathop::+ {*}[lmap pin $clock_pins {arrival $pin}]] / double([llength $clock_pins])}]
    puts [format "eco: useful skew about the mean of %d port registers, %.1f ps" [llength $clock_pins] $mean]
  }
  set groups {}
  foreach pin $clock_pins {
    set inst [$pin getInst]
    set sta_cell [get_cells -quiet [$inst getName]]
    if {$sta_cell eq ""} {
      continue
    }
    set data_slack {}
    set out_slack {}
    foreach sta_pin [get_pins -of_objects $sta_cell] {
      set name [get_property $sta_pin lib_pin_name]
      set slack [get_property $sta_pin slack_max]
      if {![string is double -strict $slack]} {
        continue
      }
      if {[get_property $sta_pin direction] eq "output"} {
        lappend out_slack $slack
      } elseif {$name ne "CLK"} {
        lappend data_slack $slack
      }
    }
    if {[llength $data_slack] == 0} {
      continue
    }
    set worst [tcl::mathfunc::min {*}$data_slack]
    if {$worst >= $goal} {
      continue
    }
    set room [expr {$mean + $late - [port_arrival $pin]}]
    if {[llength $out_slack] > 0} {
      set room [expr {min($room, [tcl::mathfunc::min {*}$out_slack] - $guard)}]
    }
    # Where a round sets eco_skew_leaf_distance, the register moves to a
    # later clock leaf nearby instead (eco_skew_to_leaf)
    if {[info exists ::eco_skew_leaf_distance]} {
      eco_skew_to_leaf $pin [expr {$goal - $worst}] [expr {$mean + $late}] $room
      continue
    }
    set shift [expr {min($goal - $worst, $room)}]
    set count [expr {int(floor($shift / double($step)))}]
    if {$count < 1} {
      puts [format "eco: %s misses setup by %.1f ps, no room to clock it later (%.1f ps)" [$inst getName] \
        [expr {$goal - $worst}] $room]
      continue
    }
    dict lappend groups [list [[$pin getNet] getName] $count] $pin
    puts [format "eco: %s misses setup by %.1f ps, clocked %d buffers later (room %.1f ps)" [$inst getName] \
      [expr {$goal - $worst}] $count $room]
  }
  set master [[ord::get_db] findMaster $cts_rehang_buffer]
  set added 0
  dict for {key pins} $groups {
    lassign $key net_name count
    set net [$block findNet $net_name]
    # Next to the registers, at their centre
    set xs {}
    set ys {}
    foreach pin $pins {
      lassign [[$pin getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    foreach pin $pins {
      $pin disconnect
    }
    set feed $net
    if {![eco_sink_mode]} {
      for {set index 0} {$index < $count} {incr index} {
        incr ::eco_skew_count
        lassign [add_clock_buffer $block $master "clkbuf_${::eco_tag}_skew_$::eco_skew_count" \
          "clknet_${::eco_tag}_skew_$::eco_skew_count" $feed \
          [expr {$x - ($count - $index) * [ord::microns_to_dbu 1.5]}] $y] buffer feed
        incr added
      }
      foreach pin $pins {
        $pin connect $feed
      }
      continue
    }
    # One at a time, timed after each; the last comes out if it went too far
    foreach pin $pins {
      $pin connect $feed
    }
    for {set index 0} {$index < $count} {incr index} {
      incr ::eco_skew_count
      foreach pin $pins {
        $pin disconnect
      }
      lassign [add_clock_buffer $block $master "clkbuf_${::eco_tag}_skew_$::eco_skew_count" \
        "clknet_${::eco_tag}_skew_$::eco_skew_count" $feed \
        [expr {$x - ($count - $index) * [ord::microns_to_dbu 1.5]}] $y] buffer output
      foreach pin $pins {
        $pin connect $output
      }
      set latest [tcl::mathfunc::max {*}[lmap pin $pins {sink_arrival $pin}]]
      if {$latest - $mean > $late} {
        foreach pin $pins {
          $pin disconnect
          $pin connect $feed
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
        puts [format "eco: %s: delay buffer %d of %d out again, %+.1f ps about the mean" $net_name \
          [expr {$index + 1}] $count [expr {$latest - $mean}]]
        break
      }
      set feed $output
      incr added
    }
  }
  puts "eco: useful skew: [dict size $groups] groups of port registers, $added delay buffers"
}

# The clock gate on a clock net's way up to the clock port, or "" where
# there is none
proc eco_clock_gate {net} {
  set seen {}
  while {$net ne "NULL" && ![dict exists $seen [$net getName]]} {
    dict set seen [$net getName] 1
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Useful skew by a later clock leaf
# A delay buffer in front of a port register takes more than its nominal
# eco_port_step at SS: in a trial of revision B's eighth round the BUFx12f
# in front of seq_err_reg and pass_running_reg took 32.0 ps at SS (13.7 ps
# at FF), with 42.8 ps of slew at its input, where the session that placed
# it, without the new net's wire, counted about 20 ps; the two registers
# came 46.6 ps after the mean against 46.3 ps, and port skew failed. Where a
# round sets eco_skew_leaf_distance (um), a port register that misses
# eco_skew_goal moves instead to the clock net of another leaf buffer within
# that distance, behind the same clock gate (or none), whose registers stand
# at least the shift that it needs later than it, and at most at
# eco_skew_late after the mean at SS and eco_skew_late_fast (ps) after the
# mean at FF; of those, the earliest. Each leaf's registers are timed on the
# extracted wires.
proc eco_skew_to_leaf {pin need latest room} {
  set block [ord::get_db_block]
  set inst [$pin getInst]
  set name [$inst getName]
  if {$room < $need} {
    puts [format "eco: %s misses setup by %.1f ps, no room to clock it later (%.1f ps)" $name $need $room]
    return 0
  }
  set own_net [$pin getNet]
  set gate [eco_clock_gate $own_net]
  set arrival [sink_arrival $pin]
  lassign [$inst getLocation] x y
  set reach [ord::microns_to_dbu $::eco_skew_leaf_distance]
  set best ""
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || $net eq $own_net} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lassign [[$driver getInst] getLocation] dx dy
    if {abs($dx - $x) + abs($dy - $y) > $reach} {
      continue
    }
    set sink ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_register [$iterm getInst]]} {
        set sink $iterm
        break
      }
    }
    if {$sink eq "" || [clock_root $net] ne [clock_root $own_net] || [eco_clock_gate $net] ne $gate} {
      continue
    }
    set value [sink_arrival $sink]
    if {$value < $arrival + $need || $value > $latest} {
      continue
    }
    set fast [dict get [eco_fast_arrivals [list $sink]] $sink]
    if {$fast > $::eco_skew_late_fast} {
      continue
    }
    if {$best eq "" || $value < [lindex $best 1]} {
      set best [list $net $value $fast]
    }
  }
  if {$best eq ""} {
    puts [format "eco: %s misses setup by %.1f ps, no leaf within %.0f um clocks it %.1f to %.1f ps" $name \
      $need $::eco_skew_leaf_distance [expr {$arrival + $need}] $latest]
    return 0
  }
  lassign $best net value fast
  $pin disconnect
  $pin connect $net
  puts [format "eco: %s misses setup by %.1f ps, moved to %s (%+.1f ps at SS, %+.1f ps at FF about the means)" \
    $name $need [$net getName] [expr {$value - $::eco_reference_mean}] $fast]
  return 1
}

# The port leaves first, since a string repeater that moves off its stack no
# longer counts as one that can come out
set eco_port_count 0
eco_balance_port_leaves
if {[info exists eco_stack_count]} {
  eco_spread_clock_stacks $eco_stack_radius $eco_stack_count $eco_stack_spread
}
# Take a launch register back off a port leaf's delay string
# The port leaves and the useful skew delay a leaf by buffers in front of
# it (clkbuf_eco*_port_*, clkbuf_eco*_skew_*), for its port registers, and
# the leaf's other registers come later with them. In run top-b-15 the
# first round's delay buffer clkbuf_eco_port_3 in front of
# clkbuf_leaf_39_clk_regs clocked u_gain.gain_dividend[31]_reg, no port
# register, 21 ps later, and its path through the divider's carry chain
# into u_gain.gain_remainder[24]_reg missed setup by 24.3 ps at SS. Where a
# round sets eco_unskew_guard (ps), each register that is no port register,
# starts a path under 0 ps of setup slack, sits on a leaf whose feed comes
# through such delay buffers and whose own data input keeps eco_unskew_guard
# of setup slack moves to a copy of its leaf fed from ahead of the delay
# buffers, beside it. The hold repair then looks after the paths from it.
proc eco_unskew_launch_registers {guard} {
  set block [ord::get_db_block]
  set ports {}
  foreach inst [port_registers $block [eco_port_skip_pattern]] {
    dict set ports [$inst getName] 1
  }
  # The startpoints and slacks first: a pin's slack query after
  # find_timing_paths stopped the session (SIGSEGV) while its paths were held
  set starts {}
  foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0.0] {
    lappend starts [list [get_full_name [get_property $path startpoint]] [get_property $path slack]]
  }
  set moves {}
  foreach start $starts {
    lassign $start name path_slack
    set slash [string last / $name]
    if {$slash < 0} {
      continue
    }
    set cell_name [string range $name 0 [expr {$slash - 1}]]
    set inst [$block findInst $cell_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {} [ {\[} ] {\]}} $cell_name]]
    }
    if {$inst eq "NULL"} {
      error "eco: no instance for the startpoint $name"
    }
    if {![is_register $inst] || [dict exists $ports [$inst getName]] || [dict exists $moves [$inst getName]]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    set leaf [[$clock_pin getNet] getFirstOutput]
    if {$leaf eq "NULL"} {
      continue
    }
    set leaf [$leaf getInst]
    if {![string match BUF* [[$leaf getMaster] getName]]} {
      continue
    }
    # Up through the delay buffers in front of the leaf
    set feed [[$leaf findITerm A] getNet]
    set delays 0
    while {$feed ne "NULL" && [$feed getFirstOutput] ne "NULL"} {
      set driver [[$feed getFirstOutput] getInst]
      if {![regexp {^clkbuf_eco\d*_(port|skew)_\d+$} [$driver getName]]} {
        break
      }
      incr delays
      set feed [[$driver findITerm A] getNet]
    }
    if {$delays == 0 || $feed eq "NULL"} {
      continue
    }
    set data [get_pins -quiet [pin_name [$inst findITerm D]]]
    if {$data eq ""} {
      continue
    }
    set data_slack [get_property $data slack_max]
    if {![string is double -strict $data_slack] || $data_slack < $guard} {
      puts [format "eco: %s launches at %.1f ps of setup behind %d delay buffers, its data input has %s ps" \
        [$inst getName] $path_slack $delays $data_slack]
      continue
    }
    dict set moves [$inst getName] [list $inst $leaf $feed $delays $path_slack $data_slack]
  }
  set moved 0
  dict for {name move} $moves {
    lassign $move inst leaf feed delays slack data_slack
    incr ::eco_unskew_count
    lassign [$inst getLocation] x y
    lassign [add_clock_buffer $block [$leaf getMaster] "clkbuf_${::eco_tag}_unskew_$::eco_unskew_count" \
      "clknet_${::eco_tag}_unskew_$::eco_unskew_count" $feed [expr {$x - [ord::microns_to_dbu 1.5]}] $y] buffer output
    set pin [$inst findITerm CLK]
    $pin disconnect
    $pin connect $output
    incr moved
    puts [format "eco: %s (%.1f ps of setup at its path, %.1f ps at its data input) off %d delay buffers of %s" \
      $name $slack $data_slack $delays [$leaf getName]]
  }
  puts "eco: $moved launch registers taken off port delay buffers"
}
if {[info exists eco_unskew_guard]} {
  set eco_unskew_count 0
  eco_unskew_launch_registers $eco_unskew_guard
}

if {[info exists eco_clock_slew]} {
  eco_upsize_clock_leaves $eco_clock_slew [expr {[info exists eco_string_slew] ? $eco_string_slew : ""}]
}
if {[info exists eco_skew_late]} {
  set eco_skew_count 0
  eco_skew_port_registers $eco_skew_goal $eco_skew_late $eco_skew_guard $eco_port_step
}

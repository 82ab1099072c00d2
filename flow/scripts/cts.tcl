# Clock tree
source flow/scripts/load.tcl
source flow/scripts/scan.tcl
read_db $build/3_place.odb
source flow/scripts/timing_setup.tcl
source flow/scripts/reports.tcl

# Model clock wires on M5, whose resistance is far below the platform's
# default clock estimate.
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the tree, or the tree builder puts them on a
# macro branch of their own, clocked well before the flip-flops.
set block [ord::get_db_block]
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_masters} {
    continue
  }
  set iterm [$inst findITerm clk]
  lappend sram_clocks $iterm [$iterm getNet]
  $iterm disconnect
}
puts "cts: [expr {[llength $sram_clocks] / 2}] SRAM clock pins held off the tree"

# Split stretched leaves
# The tree builder can leave a leaf over registers far apart, such as a
# column of registers along a pin channel, whose wire then breaks the clock
# slew limit. With cts_leaf_max_span set, every clock net that clocks
# registers is checked, and a leaf whose loads span more than that (half
# perimeter, um) is cut at its widest gaps until each part fits. Each new part gets a copy
# of the leaf buffer on the same input net, so the tree keeps its depth.
proc load_span {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [ord::dbu_to_microns [expr {$width + $height}]]
}

proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc clocks_registers {net} {
  foreach iterm [clock_loads $net] {
    set master [[$iterm getInst] getMaster]
    if {[$master isSequential] && ![$master isBlock]} {
      return 1
    }
  }
  return 0
}

proc long_leaves {limit} {
  set long {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || ![clocks_registers $net]} {
      continue
    }
    set span [load_span [clock_loads $net]]
    if {$span > $limit} {
      lappend long $net $span
    }
  }
  return $long
}

proc bisect_loads {iterms limit} {
  if {[llength $iterms] < 2 || [load_span $iterms] <= $limit} {
    return [list $iterms]
  }
  set points {}
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend points [list $iterm $x $y]
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set points [lsort -integer -index $axis $points]

  # Cut at the widest gap along the longer side
  set cut 1
  set widest -1
  for {set i 1} {$i < [llength $points]} {incr i} {
    set gap [expr {[lindex $points $i $axis] - [lindex $points [expr {$i - 1}] $axis]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $i
    }
  }
  set lower [lmap point [lrange $points 0 [expr {$cut - 1}]] {lindex $point 0}]
  set upper [lmap point [lrange $points $cut end] {lindex $point 0}]
  return [concat [bisect_loads $lower $limit] [bisect_loads $upper $limit]]
}

proc place_at_center {inst iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found load_x load_y
    set x [expr {$x + $load_x}]
    set y [expr {$y + $load_y}]
  }
  $inst setLocation [expr {round($x / [llength $iterms])}] [expr {round($y / [llength $iterms])}]
  $inst setPlacementStatus PLACED
}

proc split_long_leaves {limit} {
  global leaf_split_index
  set block [ord::get_db_block]
  set count 0
  if {![info exists leaf_split_index]} {
    set leaf_split_index 0
  }
  foreach {net span} [long_leaves $limit] {
    set name [$net getName]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      puts [format "cts: %s spans %.1f um and has no buffer to copy" $name $span]
      continue
    }
    set leaf_buffer [$driver getInst]
    set groups [bisect_loads [clock_loads $net] $limit]
    place_at_center $leaf_buffer [lindex $groups 0]
    foreach group [lrange $groups 1 end] {
      set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] "clkbuf_split_$leaf_split_index"]
      set part [odb::dbNet_create $block "clknet_split_$leaf_split_index"]
      incr leaf_split_index
      $part setSigType CLOCK
      [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
      [$buffer findITerm Y] connect $part
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $part
      }
      place_at_center $buffer $group
      incr count
    }
    puts [format "cts: %s spanned %.1f um, split into %d leaves" $name $span [llength $groups]]
  }
  return $count
}

# Split each clock gate that drives more registers than a leaf holds into
# clones of a stronger gate, one for each group of nearby registers. A single
# gate over a thousand registers sits behind a tree of several hundred ps,
# and a gate early enough in the tree to balance that leaves its enable path
# that much less of the cycle. The clones share the gate's clock, enable and
# test enable, so that each register still sees the same gated clock.
proc split_sinks {sinks parts} {
  if {$parts <= 1 || [llength $sinks] <= 1} {
    return [list $sinks]
  }
  set xs {}
  set ys {}
  set points {}
  foreach sink $sinks {
    lassign [$sink getAvgXY] found x y
    lappend xs $x
    lappend ys $y
    lappend points [list $sink $x $y]
  }
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set points [lsort -integer -index $axis $points]
  set first_parts [expr {$parts / 2}]
  set first_count [expr {int(round(double([llength $sinks]) * $first_parts / $parts))}]
  set first [lmap point [lrange $points 0 [expr {$first_count - 1}]] {lindex $point 0}]
  set second [lmap point [lrange $points $first_count end] {lindex $point 0}]
  return [concat [split_sinks $first $first_parts] [split_sinks $second [expr {$parts - $first_parts}]]]
}

proc split_clock_gates {max_sinks gate_master} {
  global block cts_leaf_max_span
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm CLK] getNet] ne "NULL"} {
      lappend gates $inst
    }
  }
  set master [[ord::get_db] findMaster $gate_master]
  set clones 0
  foreach gate $gates {
    set gated_net [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated_net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks $iterm
      }
    }
    if {[llength $sinks] == 0} {
      continue
    }
    set parts [expr {int(ceil(double([llength $sinks]) / $max_sinks))}]
    set groups [split_sinks $sinks $parts]
    # Cut each group further where its registers lie farther apart than a
    # leaf may span, since a clone drives its registers with no tree
    if {[info exists cts_leaf_max_span]} {
      set groups [concat {*}[lmap group $groups {bisect_loads $group $cts_leaf_max_span}]]
    }
    set index 0
    foreach group $groups {
      set x 0.0
      set y 0.0
      foreach sink $group {
        lassign [$sink getAvgXY] found sink_x sink_y
        set x [expr {$x + $sink_x}]
        set y [expr {$y + $sink_y}]
      }
      set x [expr {round($x / [llength $group])}]
      set y [expr {round($y / [llength $group])}]
      if {$index == 0} {
        set clone $gate
        $gate swapMaster $master
      } else {
        set clone [odb::dbInst_create $block $master "[$gate getName]_clone_$index"]
        foreach pin {CLK ENA SE} {
          [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block "[$gated_net getName]_clone_$index"]
        $net setSigType CLOCK
        [$clone findITerm GCLK] connect $net
        foreach sink $group {
          $sink disconnect
          $sink connect $net
        }
        incr clones
      }
      $clone setLocation $x $y
      $clone setPlacementStatus PLACED
      incr index
    }
    puts "cts: [$gate getName] split into [llength $groups] gates over [llength $sinks] registers"
  }
  return $clones
}

# The tree is then built from the clock ports only, so that each gate drives
# its registers directly, with no tree of its own behind it
set clock_net_args {}
if {[info exists cts_gate_max_sinks]} {
  split_clock_gates $cts_gate_max_sinks $cts_gate_cell
  detailed_placement
  estimate_parasitics -placement
  repair_design
  detailed_placement
  set root_nets {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend root_nets [[[$block findBTerm [get_full_name $source]] getNet] getName]
    }
  }
  set clock_net_args [list -clk_nets $root_nets]
  puts "cts: trees from $root_nets"
}

# Hold the clock port's gates off the tree as well, where cts_hold_gates is
# set. The tree builder takes each gate for a macro and builds the branch to
# the slices' clock pins over all of them, which made that branch, and the
# register branch padded to meet it, about 300 ps longer than the registers
# need (run top-a-12: registers at 950 ps at SS with placement parasitics,
# the register tree alone at 595 ps). The gates are hung on the register
# leaves once the tree stands.
set held_gates {}
if {[info exists cts_hold_gates] && $cts_hold_gates} {
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set clock [$inst findITerm CLK]
    set net [$clock getNet]
    if {$net ne "NULL" && [clock_root $net] eq $clock_port} {
      dict set held_gates [$inst getName] [$net getName]
      $clock disconnect
    }
  }
  puts "cts: [dict size $held_gates] gates held off the tree"
}

# Build the tree, holding clock slew well inside the sign-off limit of 60 ps
# at the typical corner
set_max_transition -clock_path $cts_max_slew [all_clocks]
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -balance_levels \
  -repair_clock_nets {*}$clock_net_args

if {[info exists cts_leaf_max_span]} {
  puts "cts: [split_long_leaves $cts_leaf_max_span] leaf buffers added"
}

# Hang each SRAM beside the nearest flip-flop leaf of the branch it came
# from, so that a gated SRAM clock stays behind its gate
proc drives_flops {net} {
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
      return 1
    }
  }
  return 0
}

proc branch_leaves {net} {
  set leaves {}
  if {$net eq "NULL"} {
    return $leaves
  }
  if {[drives_flops $net]} {
    lappend leaves $net
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend leaves {*}[branch_leaves [[$inst findITerm Y] getNet]]
    }
  }
  return $leaves
}

proc net_center {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [lrange [$iterm getAvgXY] 1 2]
    }
  }
  return {0 0}
}

# Find the clock arrival of the flip-flops that drive an SRAM's inputs,
# through at most three gates
proc input_register_arrival {sram} {
  set nets {}
  foreach iterm [$sram getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend nets [$iterm getNet]
    }
  }
  set arrivals {}
  for {set level 0} {$level < 4 && [llength $nets] > 0} {incr level} {
    set next {}
    foreach net $nets {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set inst [$driver getInst]
      set master [$inst getMaster]
      if {[$master isSequential] && [$inst findITerm CLK] ne "NULL"} {
        lappend arrivals [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "SIGNAL"} {
          lappend next [$input getNet]
        }
      }
    }
    set nets [lsort -unique $next]
  }
  if {[llength $arrivals] == 0} {
    error "cts: no input register found for [$sram getName]"
  }
  return [tcl::mathfunc::min {*}$arrivals]
}

# Hang each SRAM on the tree: called once the register tree stands as it
# will be timed
proc hang_srams {} {
  global sram_clocks sram_clock_advance sram_clock_buffer_delay sram_clock_buffer block
  set sram_buffers {}
  foreach {iterm branch_net} $sram_clocks {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 1e18
    foreach leaf [branch_leaves $branch_net] {
      lassign [net_center $leaf] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "cts: no flip-flop leaf for [[$iterm getInst] getName] on [$branch_net getName]"
    }

    # Feed the SRAM's own buffer from the deepest net of its branch that
    # clocks it ahead of its input registers by the advance, which covers the
    # macro's input hold
    set sram [$iterm getInst]
    set target [expr {[input_register_arrival $sram] - $sram_clock_advance - $sram_clock_buffer_delay}]
    set feed $best
    set leaf_driver [$best getFirstOutput]
    if {$leaf_driver ne "NULL" && [string match BUF* [[[$leaf_driver getInst] getMaster] getName]]} {
      set feed [[[$leaf_driver getInst] findITerm A] getNet]
    }
    while {1} {
      set driver [$feed getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set feed_arrival [get_property [get_pins "[[$driver getInst] getName]/Y"] arrival_max_rise]
      if {$feed_arrival <= $target} {
        break
      }
      set feed [[[$driver getInst] findITerm A] getNet]
    }

    # Drive the SRAM from a buffer of its own, so that its large clock pin
    # does not slow a leaf that also clocks flip-flops
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] "clkbuf_sram_[llength $sram_buffers]"]
    set sram_net [odb::dbNet_create $block "clknet_sram_[llength $sram_buffers]"]
    $sram_net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $sram_net
    $iterm connect $sram_net
    $buffer setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
    $buffer setPlacementStatus PLACED
    lappend sram_buffers $buffer
    puts [format "cts: %s on %s from %s, input registers at %.1f ps, target %.1f ps" [$sram getName] \
      [$buffer getName] [$feed getName] [expr {$target + $sram_clock_advance + $sram_clock_buffer_delay}] $target]
  }
}

# Time the tree as built, before the SRAMs join it
set_propagated_clock [all_clocks]
estimate_parasitics -placement

if {[llength $blocks] == 0} {
  hang_srams
}
detailed_placement

# Time with the built tree, so that port budgets follow it
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Align the top's registers with the registers inside the slices
# The tree builder pads the register branch with a chain of delay buffers to
# meet each slice pin's insertion delay, but it estimates the register tree
# short, so the top's registers end up late. Each buffer of the chain is
# taken out while the registers stay later than the slices' own registers,
# whose insertion delay is the middle of the slice view's clock tree path.
proc block_insertion {file_name} {
  set handle [open $file_name]
  set lines [split [read $handle] "\n"]
  close $handle
  set values {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set index [lsearch -glob $lines "*timing_type : $type;*"]
    if {$index < 0 || ![regexp {values\("([0-9.]+)"} [join [lrange $lines $index [expr {$index + 3}]]] -> value]} {
      error "cts: no $type in $file_name"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}


proc remove_clock_buffer {inst} {
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
}

# Registers clocked from the clock port, and those of them behind no clock
# gate
proc clock_sinks_below {net} {
  set sinks {}
  if {$net eq "NULL"} {
    return $sinks
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    if {[string match BUF* $name] || [string match ICG* $name]} {
      set output [$inst findITerm [expr {[string match ICG* $name] ? "GCLK" : "Y"}]]
      lappend sinks {*}[clock_sinks_below [$output getNet]]
    } elseif {[string match SDF* $name] || [string match DFF* $name]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

source flow/scripts/clock_procs.tcl

# The nets from the clock root down to a pin's net, each with the arrival at
# its driver's output
proc clock_path {net} {
  set path {}
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set path [linsert $path 0 [list $net 0.0]]
      break
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
    set path [linsert $path 0 [list $net [arrival $driver]]]
    set net [[$inst findITerm A] getNet]
  }
  return $path
}

# Take out clock buffers that nothing loads any more, the tree builder's
# wire repeaters among them
proc prune_repeaters {net} {
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"
         && [string match BUF* [[[[$net getFirstOutput] getInst] getMaster] getName]]} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 0} {
      return
    }
    set driver [[$net getFirstOutput] getInst]
    set input_net [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input_net
  }
}

# Places for a string of repeaters from a feed to a pin
# The repeaters go at even steps along an L-shaped path, the one of the two
# that crosses fewer macros, and a point that falls on a macro or a hardened
# block moves to the nearest point outside it, so that legalization does not
# carry a repeater far off and leave a long wire behind it (a clock-tree
# trial of run top-a-13 drew the strings straight across the slices, and
# their last clock pins reached 100 ps of slew at TT).
proc macro_boxes {} {
  global macro_boxes_cache
  if {![info exists macro_boxes_cache]} {
    set macro_boxes_cache {}
    set margin [ord::microns_to_dbu 2.0]
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes_cache [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
          [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
      }
    }
  }
  return $macro_boxes_cache
}

proc covering_box {x y} {
  foreach box [macro_boxes] {
    lassign $box x1 y1 x2 y2
    if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
      return $box
    }
  }
  return {}
}

proc free_point {x y} {
  for {set step 0} {$step < 6} {incr step} {
    set box [covering_box $x $y]
    if {$box eq {}} {
      break
    }
    lassign $box x1 y1 x2 y2
    set moves [list [list [expr {$x - $x1}] $x1 $y] [list [expr {$x2 - $x}] $x2 $y] \
      [list [expr {$y - $y1}] $x $y1] [list [expr {$y2 - $y}] $x $y2]]
    lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
  }
  return [list [expr {round($x)}] [expr {round($y)}]]
}

proc string_points {x0 y0 x1 y1 count} {
  set best {}
  set best_blocked -1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  foreach order {xy yx} {
    set points {}
    set blocked 0
    for {set index 0} {$index < $count} {incr index} {
      set along [expr {$length * double($index) / $count}]
      if {$order eq "xy"} {
        set leg [expr {abs($x1 - $x0)}]
        if {$along <= $leg} {
          set x [expr {$x0 + ($x1 > $x0 ? $along : -$along)}]
          set y $y0
        } else {
          set x $x1
          set y [expr {$y0 + ($y1 > $y0 ? $along - $leg : $leg - $along)}]
        }
      } else {
        set leg [expr {abs($y1 - $y0)}]
        if {$along <= $leg} {
          set x $x0
          set y [expr {$y0 + ($y1 > $y0 ? $along : -$along)}]
        } else {
          set x [expr {$x0 + ($x1 > $x0 ? $along - $leg : $leg - $along)}]
          set y $y1
        }
      }
      if {[covering_box $x $y] ne {}} {
        incr blocked
      }
      lappend points [list $x $y]
    }
    if {$best_blocked < 0 || $blocked < $best_blocked} {
      set best $points
      set best_blocked $blocked
    }
  }
  return [lmap point $best {free_point {*}$point}]
}

# Target arrival of a pin to be fed: an SRAM's clock ahead of its input
# registers by the advance, or a leaf driver's input where its registers
# land at their goal
proc rehang_target {item} {
  global sram_clock_advance
  if {[dict exists $item goal]} {
    return [expr {[dict get $item goal] - [dict get $item offset]}]
  }
  return [expr {[input_register_arrival [[dict get $item iterm] getInst]] - $sram_clock_advance}]
}

# Feed SRAM clock pins on their own path: each pin is taken off its net and
# driven through a string of repeaters from the deepest net of its path that
# lets it arrive at its target, so that the long wire to the macro does not
# load a trunk net. The pins go together, so that each round needs one
# parasitics estimate, and each pin's feed point and string are moved until
# it lands within the tolerance of its target.
proc rehang_subtrees {requests {goals {}}} {
  global block cts_rehang_buffer cts_rehang_spacing cts_rehang_tolerance cts_rehang_step rehang_count \
    cts_rehang_rounds
  set master [[ord::get_db] findMaster $cts_rehang_buffer]
  set items {}
  foreach iterm $requests {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set item [dict create iterm $iterm path [clock_path [$iterm getNet]] \
      old_net [$iterm getNet] x $pin_x y $pin_y allowance 0.0 extra 0 buffers {} done 0 \
      locked 0 id [incr rehang_count]]
    if {[dict exists $goals [pin_name $iterm]]} {
      set item [dict merge $item [dict get $goals [pin_name $iterm]]]
    }
    lappend items $item
  }
  for {set round 0} {$round < $cts_rehang_rounds} {incr round} {
    set active 0
    set updated {}
    foreach item $items {
      if {[dict get $item done]} {
        lappend updated $item
        continue
      }
      incr active
      set iterm [dict get $item iterm]
      set target [rehang_target $item]
      dict set item target $target
      set path [dict get $item path]
      if {[dict get $item locked]} {
        set feed [dict get $item feed]
        set feed_arrival [dict get $item feed_arrival]
      } else {
        set feed [lindex $path 0 0]
        set feed_arrival [lindex $path 0 1]
        foreach step $path {
          if {[lindex $step 1] <= $target - [dict get $item allowance]} {
            lassign $step feed feed_arrival
          }
        }
      }
      set driver [$feed getFirstOutput]
      if {$driver eq "NULL"} {
        set origin [lrange [[lindex [$feed getBTerms] 0] getFirstPinLocation] 1 2]
      } else {
        set origin [lrange [$driver getAvgXY] 1 2]
      }
      lassign $origin x0 y0
      set pin_x [dict get $item x]
      set pin_y [dict get $item y]
      set distance [expr {abs($pin_x - $x0) + abs($pin_y - $y0)}]
      set shortest [expr {max(1, int(ceil($distance / ($cts_rehang_spacing * 1000.0))))}]
      set count [expr {max($shortest, [dict get $item extra])}]
      dict set item shortest $shortest

      set points [string_points $x0 $y0 $pin_x $pin_y $count]

      # Rebuild the string from the feed to the pin
      foreach buffer [dict get $item buffers] {
        remove_clock_buffer $buffer
      }
      set buffers {}
      $iterm disconnect
      set net $feed
      for {set index 0} {$index < $count} {incr index} {
        lassign [add_clock_buffer $block $master "clkbuf_rehang_[dict get $item id]_$index" \
          "clknet_rehang_[dict get $item id]_$index" $net {*}[lindex $points $index]] buffer output
        lappend buffers $buffer
        set net $output
      }
      $iterm connect $net
      dict set item buffers $buffers
      dict set item count $count
      dict set item feed $feed
      dict set item feed_arrival $feed_arrival
      lappend updated $item
    }
    set items $updated
    if {$active == 0} {
      break
    }
    estimate_parasitics -placement

    # Measure where each pin landed
    set updated {}
    foreach item $items {
      if {![dict get $item done]} {
        set landed [arrival [dict get $item iterm]]
        set target [rehang_target $item]
        dict set item target $target
        set error [expr {$landed - $target}]
        dict set item landed $landed
        if {abs($error) <= $cts_rehang_tolerance} {
          dict set item done 1
        } elseif {[dict get $item locked]} {
          # From the second round on the feed stays, and the string is
          # lengthened or shortened by the repeaters that the error is worth;
          # where it is as short as its length allows, the next round feeds
          # it from earlier on its path
          set delta [expr {int(round(-$error / double($cts_rehang_step)))}]
          if {$delta == 0} {
            set delta [expr {$error < 0 ? 1 : -1}]
          }
          set count [expr {[dict get $item count] + $delta}]
          if {$count < [dict get $item shortest]} {
            dict set item locked 0
            dict set item extra 0
            dict set item allowance [expr {$landed - [dict get $item feed_arrival]}]
          } else {
            dict set item extra $count
          }
        } else {
          dict set item allowance [expr {$landed - [dict get $item feed_arrival]}]
          # Lengthen the string where even the deepest feed lands too early
          if {$error < 0 && [dict get $item feed] eq [lindex [dict get $item path] end 0]} {
            dict set item extra [expr {[dict get $item count] + int(ceil(-$error / $cts_rehang_step))}]
          }
          dict set item locked 1
        }
      }
      lappend updated $item
    }
    set items $updated
  }
  foreach item $items {
    prune_repeaters [dict get $item old_net]
    puts [format "cts: %s fed from %s through %d repeaters, %.1f ps against %.1f ps" \
      [pin_name [dict get $item iterm]] [[dict get $item feed] getName] [llength [dict get $item buffers]] \
      [dict get $item landed] [dict get $item target]]
  }
}

if {[llength $blocks] > 0} {
  # The registers behind each gate of the clock port
  set gates {}
  set gated {}
  set block_pins {}
  set free_pins {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] in $blocks} {
      lappend block_pins [$inst findITerm $clock_port]
    } elseif {[string match ICG* [$master getName]]} {
      set clock_net [[$inst findITerm CLK] getNet]
      if {[dict exists $held_gates [$inst getName]]
          || ($clock_net ne "NULL" && [clock_root $clock_net] eq $clock_port)} {
        set sinks [clock_sinks_below [[$inst findITerm GCLK] getNet]]
        lappend gates [$inst findITerm CLK] $sinks
        foreach sink $sinks {
          dict set gated $sink 1
        }
      }
    }
  }
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match SDF* $name] || [string match DFF* $name]} {
      set clock [$inst findITerm CLK]
      if {![dict exists $gated $clock] && [$clock getNet] ne "NULL" && [clock_root [$clock getNet]] eq $clock_port} {
        lappend free_pins $clock
      }
    }
  }

  # Align the top's free registers with the registers inside the slices
  # The tree builder pads the register branch with a chain of delay buffers
  # to meet each slice pin's insertion delay, but it estimates the register
  # tree short, so the top's registers end up late. Each buffer of the chain
  # is taken out while the free registers stay later than the slices' own
  # registers, whose insertion delay is the middle of the slice view's clock
  # tree path.
  set insertion [block_insertion build/[lindex $blocks 0]-$rev/[lindex $blocks 0]_SS.lib]
  # The chain is found on a free register's clock path, from the root down
  set chain {}
  foreach step [clock_path [[lindex $free_pins 0] getNet]] {
    set driver [[lindex $step 0] getFirstOutput]
    if {$driver ne "NULL" && [string match delaybuf_* [[$driver getInst] getName]]} {
      lappend chain [$driver getInst]
    }
  }
  while {1} {
    set register_latency [median_arrival $free_pins]
    set block_latency [expr {[mean_of $block_pins] + $insertion}]
    puts [format "cts: free registers at %.1f ps (median), slice registers at %.1f ps, %d delay buffers left" \
      $register_latency $block_latency [llength $chain]]
    if {[llength $chain] == 0 || $register_latency - $block_latency < $cts_alignment_step} {
      break
    }
    remove_clock_buffer [lindex $chain 0]
    set chain [lrange $chain 1 end]
    estimate_parasitics -placement
  }

  # Pad the register branch where the free registers stay earlier than the
  # slices' registers, since the tree builder pads nothing when it builds
  # from the clock ports only. The branch starts at the first net on a free
  # register's path that no slice pin shares.
  set block_nets {}
  foreach pin $block_pins {
    foreach step [clock_path [$pin getNet]] {
      dict set block_nets [[lindex $step 0] getId] 1
    }
  }
  set register_root "NULL"
  foreach step [clock_path [[lindex $free_pins 0] getNet]] {
    set net [lindex $step 0]
    if {![dict exists $block_nets [$net getId]] && [$net getFirstOutput] ne "NULL"} {
      set register_root [[$net getFirstOutput] getInst]
      break
    }
  }
  if {$register_root ne "NULL"} {
    puts "cts: register branch starts at [$register_root getName]"
    set delay_master [[ord::get_db] findMaster $cts_root_buffer]
    lassign [$register_root getLocation] root_x root_y
    set padding 0
    while {$block_latency - $register_latency > $cts_alignment_step / 2.0 && $padding < 40} {
      set input [$register_root findITerm A]
      set feed [$input getNet]
      set buffer [odb::dbInst_create $block $delay_master "clkbuf_pad_$padding"]
      set net [odb::dbNet_create $block "clknet_pad_$padding"]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $feed
      $input disconnect
      $input connect $net
      [$buffer findITerm Y] connect $net
      $buffer setLocation $root_x $root_y
      $buffer setPlacementStatus PLACED
      incr padding
      estimate_parasitics -placement
      set register_latency [median_arrival $free_pins]
    }
    puts [format "cts: %d delay buffers added, free registers at %.1f ps (median), slice registers at %.1f ps" \
      $padding $register_latency $block_latency]
  }

  # Hang each gate on the free leaf nearest to it, so that its registers
  # follow the register branch rather than the slices' branch
  proc nearest_free_leaf {iterm leaves} {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 1e18
    foreach leaf $leaves {
      lassign [net_center $leaf] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    return $best
  }
  if {$cts_rehang && [info exists cts_gate_max_sinks]} {
    set free_leaves [lsort -unique [lmap pin $free_pins {$pin getNet}]]
    foreach {gate sinks} $gates {
      set leaf [nearest_free_leaf $gate $free_leaves]
      set old_net [$gate getNet]
      $gate disconnect
      $gate connect $leaf
      prune_repeaters $old_net
    }
    estimate_parasitics -placement
    puts [format "cts: %d gates hung on the register branch" [expr {[llength $gates] / 2}]]
  }

  # The tree builder balances a gated branch against the free registers only
  # coarsely, and leaves the leaves at the far ends late. Each gate whose
  # registers land later than the free registers' median by more than the
  # tolerance, and each such leaf buffer, is fed from earlier on its path.
  if {$cts_rehang} {
    if {![info exists rehang_count]} {
      set rehang_count 0
    }
    # Move each late gate up to its leaf's parent net, which adds no buffer
    # to the tree. With the leaves balanced below (cts_port_tolerance), late
    # gates are fed through strings of their own instead, since a gate moved
    # up hangs on a trunk net far from its driver and slows its slew.
    set reference [median_arrival $free_pins]
    set moved 0
    foreach {gate sinks} $gates {
      set driver [[$gate getNet] getFirstOutput]
      if {![info exists cts_port_tolerance]
          && [mean_of $sinks] - $reference > $cts_rehang_gate_tolerance && $driver ne "NULL"
          && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        $gate disconnect
        $gate connect [[[$driver getInst] findITerm A] getNet]
        incr moved
      }
    }
    estimate_parasitics -placement
    # Split the nets that the gates now stretch
    if {[info exists cts_leaf_max_span]} {
      puts "cts: [split_long_leaves $cts_leaf_max_span] leaf buffers added under the hung gates"
      estimate_parasitics -placement
    }
    set lateness [lsort -real [lmap {gate sinks} $gates {expr {[mean_of $sinks] - [median_arrival $free_pins]}}]]
    puts [format "cts: %d gates moved up one level, gated registers from %.1f to %.1f ps after the free registers" \
      $moved [lindex $lateness 0] [lindex $lateness end]]

    # Registers on port paths, reported for the port skew check
    set port_pins {}
    foreach inst [port_registers $block $cts_port_skip] {
      set clock [$inst findITerm CLK]
      if {[$clock getNet] ne "NULL" && [clock_root [$clock getNet]] eq $clock_port} {
        lappend port_pins $clock
      }
    }

    set all_pins $free_pins
    foreach {gate sinks} $gates {
      lappend all_pins {*}$sinks
    }
    set values [lsort -real [lmap pin $all_pins {arrival $pin}]]
    puts [format "cts: after feeding, registers from %.1f to %.1f ps, median %.1f ps" \
      [lindex $values 0] [lindex $values end] [lindex $values [expr {[llength $values] / 2}]]]
  }
  if {$cts_rehang} {
    # Hang each SRAM through repeaters from the feed point, so that the long
    # wire to the macro does not load a trunk net of the register tree
    foreach {iterm branch_net} $sram_clocks {
      lassign [$iterm getAvgXY] found pin_x pin_y
      set best ""
      set best_distance 1e18
      foreach leaf [branch_leaves $branch_net] {
        lassign [net_center $leaf] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
          set best $leaf
          set best_distance $distance
        }
      }
      if {$best eq ""} {
        error "cts: no flip-flop leaf for [[$iterm getInst] getName] on [$branch_net getName]"
      }
      $iterm connect $best
    }
    estimate_parasitics -placement
    set requests {}
    foreach {iterm branch_net} $sram_clocks {
      lappend requests $iterm
    }
    rehang_subtrees $requests

    # Bring the register branch back to the slices, since the added loads
    # slow the whole branch
    while {$register_root ne "NULL"} {
      set register_latency [median_arrival $free_pins]
      set input_net [[$register_root findITerm A] getNet]
      set pad_driver [$input_net getFirstOutput]
      if {$register_latency - $block_latency > $cts_alignment_step / 2.0 && $pad_driver ne "NULL"
          && [string match clkbuf_pad_* [[$pad_driver getInst] getName]]} {
        remove_clock_buffer [$pad_driver getInst]
        estimate_parasitics -placement
      } else {
        break
      }
    }
    set values [lsort -real [lmap pin $port_pins {arrival $pin}]]
    puts [format "cts: free registers at %.1f ps (median), slice registers at %.1f ps, port registers from %.1f to %.1f ps, mean %.1f ps" \
      [median_arrival $free_pins] $block_latency [lindex $values 0] [lindex $values end] [mean_of $port_pins]]

    # Balance the leaves
    # The tree builder's wire repair leaves some leaves behind long strings of
    # repeaters, and its clusters land up to 100 ps apart (run top-a-12, SS
    # on the final parasitics: port registers from 776 to 1,053 ps, against
    # the 5% of the period about their mean that the port skew check allows).
    # Each leaf driver whose registers land off the mean of all registers,
    # from which the port budgets count, by more than a tolerance is fed
    # again through a string of its own, from the net of its path that lands
    # them there: cts_port_tolerance for a leaf buffer or gate with registers
    # on port paths, cts_leaf_tolerance for any other leaf buffer and
    # cts_rehang_gate_tolerance for any other gate, which is wider, since
    # feeding a gate earlier takes as much from its enable path.
    if {[info exists cts_port_tolerance]} {
      set port_set {}
      foreach pin $port_pins {
        dict set port_set $pin 1
      }
      # Registers that only capture from input ports, and those that only
      # launch to output ports, where cts_port_skew shifts them later and
      # earlier: each port budget counts from the mean of all registers, and
      # the tree's on-chip variation takes about a tenth of the insertion
      # delay from every port path
      set port_side {}
      if {[info exists cts_port_skew]} {
        foreach {direction sign} {INPUT 1 OUTPUT -1} {
          foreach inst [port_registers $block $cts_port_skip $direction] {
            set pin [$inst findITerm CLK]
            if {[dict exists $port_side $pin]} {
              dict set port_side $pin 0
            } else {
              dict set port_side $pin $sign
            }
          }
        }
      }
      set leaf_groups {}
      foreach pin $all_pins {
        set driver [[$pin getNet] getFirstOutput]
        if {$driver ne "NULL"} {
          dict lappend leaf_groups [$driver getInst] $pin
        }
      }
      # Leaf drivers are taken from the root down, one depth of the tree at
      # a time, since feeding a buffer that drives both registers and other
      # leaves again moves those leaves too
      set candidates {}
      dict for {driver pins} $leaf_groups {
        set master [[$driver getMaster] getName]
        set is_port 0
        foreach pin $pins {
          if {[dict exists $port_set $pin]} {
            set is_port 1
            break
          }
        }
        if {[string match ICG* $master]} {
          set input [$driver findITerm CLK]
          set tolerance [expr {$is_port ? $cts_port_tolerance : $cts_rehang_gate_tolerance}]
        } elseif {[string match BUF* $master]} {
          set input [$driver findITerm A]
          set tolerance [expr {$is_port ? $cts_port_tolerance : $cts_leaf_tolerance}]
        } else {
          continue
        }
        if {$tolerance >= 0} {
          # A port leaf shifts with the side of its port registers, where
          # they all share one
          set shift 0.0
          if {$is_port && [info exists cts_port_skew]} {
            set signs [lsort -unique [lmap pin $pins {expr {[dict exists $port_side $pin] ? [dict get $port_side $pin] : "n"}}]]
            set signs [lsearch -all -inline -not $signs n]
            if {[llength $signs] == 1 && [lindex $signs 0] != 0} {
              set shift [expr {[lindex $signs 0] * $cts_port_skew}]
            }
          }
          lappend candidates [list [llength [clock_path [$input getNet]]] $input $pins $tolerance $is_port $shift]
        }
      }
      set candidates [lsort -integer -index 0 $candidates]
      set counts {port 0 other 0}
      # Two sweeps, since the mean moves as the strings load the tree
      set depth -1
      set sweep 0
      while {1} {
        set goal [mean_of $all_pins]
        set requests {}
        set goals {}
        set batch_depth -1
        foreach candidate $candidates {
          lassign $candidate candidate_depth input pins tolerance is_port shift
          if {$candidate_depth <= $depth || ($batch_depth >= 0 && $candidate_depth > $batch_depth)} {
            continue
          }
          set landed [mean_of $pins]
          if {abs($landed - $goal - $shift) <= $tolerance} {
            continue
          }
          set batch_depth $candidate_depth
          lappend requests $input
          dict set goals [pin_name $input] [dict create goal [expr {$goal + $shift}] offset [expr {$landed - [arrival $input]}]]
          dict incr counts [expr {$is_port ? "port" : "other"}]
        }
        if {[llength $requests] == 0} {
          if {[incr sweep] < 2 && $depth >= 0} {
            set depth -1
            continue
          }
          break
        }
        puts [format "cts: %d leaf drivers at depth %d off %.1f ps fed again" [llength $requests] $batch_depth $goal]
        rehang_subtrees $requests $goals
        estimate_parasitics -placement
        set depth $batch_depth
      }
      puts [format "cts: %d port leaves and %d other leaves fed again" [dict get $counts port] [dict get $counts other]]

      # Bring the slices' registers to the top's registers, since the strings
      # make the top's registers later than the slices' (a clock-tree trial of
      # run top-a-13: 841 ps against 730 ps at SS): each slice clock pin is
      # fed through a string that lands the registers inside at the mean
      set goal [mean_of $all_pins]
      set requests {}
      set goals {}
      foreach pin $block_pins {
        lappend requests $pin
        dict set goals [pin_name $pin] [dict create goal $goal offset $insertion]
      }
      rehang_subtrees $requests $goals
      estimate_parasitics -placement
      puts [format "cts: slice registers at %.1f ps, registers' mean %.1f ps" \
        [expr {[mean_of $block_pins] + $insertion}] [mean_of $all_pins]]
      set values [lsort -real [lmap pin $port_pins {arrival $pin}]]
      set all_values [lsort -real [lmap pin $all_pins {arrival $pin}]]
      puts [format "cts: balanced, port registers from %.1f to %.1f ps, mean %.1f ps; all registers from %.1f to %.1f ps, median %.1f ps" \
        [lindex $values 0] [lindex $values end] [mean_of $port_pins] \
        [lindex $all_values 0] [lindex $all_values end] [median_arrival $all_pins]]
      puts [format "cts: registers' mean %.1f ps, port registers' mean %.1f ps" [mean_of $all_pins] [mean_of $port_pins]]
    }
  } else {
    hang_srams
  }
  detailed_placement
  estimate_parasitics -placement
}
# Read the constraints again after the leaves are balanced, so that the
# port budgets count from the mean clock arrival of the tree as it now stands
if {[info exists cts_port_tolerance]} {
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}
report_clock_skew -digits 1 > $build/reports/cts_skew.txt
report_clock_latency -digits 1 > $build/reports/cts_latency.txt
report_summary "clock tree"

# Repair setup, then hold at the fast corner, unless CTS_REPAIR=0
if {$::env(CTS_REPAIR)} {
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
}
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# Check every leaf again after legalization
if {[info exists cts_leaf_max_span]} {
  set long [long_leaves $cts_leaf_max_span]
  foreach {net span} $long {
    puts [format "cts: %s spans %.1f um" [$net getName] $span]
  }
  if {[llength $long] > 0} {
    error "cts: [expr {[llength $long] / 2}] clock leaves span more than $cts_leaf_max_span um"
  }
  puts "cts: every clock leaf spans at most $cts_leaf_max_span um"
}

report_summary "clock tree repaired"
report_worst_paths $build/reports/cts_paths.txt 20
report_clock_skew -digits 1 >> $build/reports/cts_skew.txt

# Repeaters along the way round a slice, before the global route, where a
# level sets route_edit_path_slew (flow/scripts/route_edits.tcl)
if {[info exists route_edit_path_slew]} {
  source flow/scripts/route_edits.tcl
}

write_db $build/4_cts.odb.tmp

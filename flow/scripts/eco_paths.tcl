# Repeaters along the way round a slice
#
# At the top the slices own M1 to M6 and M7 runs north-south, so a wire
# crosses a slice column east-west only through the channel between the two
# slices of a pair or along the die's north and south bands. A net whose
# driver and load stand on either side of a slice column, both beside a
# slice, runs round it: in run top-a-19 net16378 ran from wire16381 (38.1,
# 140.5), just west of the south-west slice, to place10862 (203.9, 115.4) in
# the spine, about 300 um through the channel against 190 um straight, and
# its load saw 508.8 ps of slew at SS. The placement estimate and
# repair_design take the straight line through the slice, so their buffers
# land at the slice's edge, next to the driver.
#
# Sourced by the routed ECO where a level sets eco_path_slew: each net with
# one driver and one load (signal or clock) whose load sees more than
# eco_path_slew (ps) on the extracted wires, and whose way round a slice
# column is longer than eco_path_spacing (um), gets repeaters at even steps
# along that way: down or up to the nearest free lane at the driver's x,
# along the lane, and to the load. The repeaters are the driver's own master
# where that is a buffer, else eco_path_buffer (eco_path_clock_buffer on a
# clock net).

# Where a round sets eco_path_shared_loads, a net with several loads gets
# the same repeaters when the ways to all its loads run through one lane to
# one slice edge: along the shared way up to the point where the lane meets
# that edge, the last repeater there driving every load. Once the slices'
# views limited the slew at their pins, the sign-off of top-a-30 read 334.9
# to 365.8 ps at the in_tag[0] and in_tag[7] pins of both west slices, each
# pair on one net from the spine round to the slices' west edge (trial
# top-a-30-v).

# Where a level sets eco_path_skip_port_clocks, the clock nets on the way
# from the clock port to a port register keep no repeaters: the port leaves
# are balanced on their own (flow/scripts/eco_ports.tcl), which can take
# out none of these. In run top-b-6 three of them on the string to
# clkbuf_leaf_88_clk_regs clocked east_data[77]_reg some 95 ps after the
# sign-off's mean.

if {[info commands port_registers] eq ""} {
  source flow/scripts/scan.tcl
  source flow/scripts/clock_procs.tcl
}

# The nets from the clock port down to each port register's clock pin
proc eco_port_clock_nets {} {
  global cts_port_skip
  set block [ord::get_db_block]
  set found {}
  # The port count of the routed ECO (eco_port_skip, flow/scripts/eco_ports.tcl)
  set skip [expr {[info exists ::eco_port_skip] ? $::eco_port_skip : $cts_port_skip}]
  foreach inst [port_registers $block $skip] {
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL"} {
      continue
    }
    set net [$pin getNet]
    while {$net ne "NULL" && ![dict exists $found [$net getName]]} {
      dict set found [$net getName] 1
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set input [[$driver getInst] findITerm A]
      if {$input eq "NULL"} {
        set input [[$driver getInst] findITerm CLK]
      }
      if {$input eq "NULL"} {
        break
      }
      set net [$input getNet]
    }
  }
  return $found
}

# Slice columns: {x0 x1 lanes}, in um, with the y of each free east-west lane
# (between two slices of the column, and the bands below and above them)
proc eco_slice_columns {block blocks} {
  set die [$block getDieArea]
  set columns {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $blocks} {
      continue
    }
    set box [$inst getBBox]
    set key [$box xMin]
    dict lappend columns $key [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  }
  set result {}
  dict for {key slices} $columns {
    set slices [lsort -integer -index 2 $slices]
    set x0 [lindex $slices 0 0]
    set x1 [lindex $slices 0 1]
    set lanes {}
    set bottom [$die yMin]
    foreach slice $slices {
      lassign $slice sx0 sx1 sy0 sy1
      set x1 [expr {max($x1, $sx1)}]
      if {$sy0 > $bottom} {
        lappend lanes [expr {($bottom + $sy0) / 2.0}]
      }
      set bottom $sy1
    }
    if {[$die yMax] > $bottom} {
      lappend lanes [expr {($bottom + [$die yMax]) / 2.0}]
    }
    lappend result [list $x0 $x1 $slices $lanes]
  }
  return $result
}

# The way from (px, py) to (qx, qy) in dbu: a list of points, straight where
# no slice column stands across it
proc eco_path_way {px py qx qy columns} {
  set lo [expr {min($px, $qx)}]
  set hi [expr {max($px, $qx)}]
  set lane_choices {}
  foreach column $columns {
    lassign $column x0 x1 slices lanes
    # Crossed where the span reaches from the column's west edge to its east
    # edge, a slice pin on either edge included
    if {$lo > $x0 + 1000 || $hi < $x1 - 1000} {
      continue
    }
    # Free where either end's y lies in a lane of the column
    set blocked_p 0
    set blocked_q 0
    foreach slice $slices {
      lassign $slice sx0 sx1 sy0 sy1
      if {$py > $sy0 && $py < $sy1} {
        set blocked_p 1
      }
      if {$qy > $sy0 && $qy < $sy1} {
        set blocked_q 1
      }
    }
    if {!$blocked_p || !$blocked_q} {
      continue
    }
    set lane_choices $lanes
  }
  if {[llength $lane_choices] == 0} {
    return [list [list $px $py] [list $qx $qy]]
  }
  set best {}
  set best_cost {}
  foreach lane $lane_choices {
    set cost [expr {abs($py - $lane) + abs($qy - $lane)}]
    if {$best_cost eq "" || $cost < $best_cost} {
      set best $lane
      set best_cost $cost
    }
  }
  set lane [expr {round($best)}]
  return [list [list $px $py] [list $px $lane] [list $qx $lane] [list $qx $qy]]
}

proc eco_way_length {way} {
  set length 0
  for {set i 1} {$i < [llength $way]} {incr i} {
    lassign [lindex $way [expr {$i - 1}]] ax ay
    lassign [lindex $way $i] bx by
    set length [expr {$length + abs($bx - $ax) + abs($by - $ay)}]
  }
  return $length
}

# The point at distance d (dbu) along the way
proc eco_way_point {way d} {
  for {set i 1} {$i < [llength $way]} {incr i} {
    lassign [lindex $way [expr {$i - 1}]] ax ay
    lassign [lindex $way $i] bx by
    set segment [expr {abs($bx - $ax) + abs($by - $ay)}]
    if {$d <= $segment || $i == [llength $way] - 1} {
      set t [expr {$segment > 0 ? double(min($d, $segment)) / $segment : 0.0}]
      return [list [expr {round($ax + ($bx - $ax) * $t)}] [expr {round($ay + ($by - $ay) * $t)}]]
    }
    set d [expr {$d - $segment}]
  }
  return [lindex $way end]
}

# The STA pin of an instance's pin
proc eco_sta_pin {iterm} {
  set inst [$iterm getInst]
  foreach pin [get_pins -quiet -of_objects [get_cells -quiet [$inst getName]]] {
    if {[sta::sta_to_db_pin $pin] eq $iterm} {
      return $pin
    }
  }
  return ""
}

proc eco_path_repeaters {limit spacing signal_buffer clock_buffer} {
  global blocks
  set block [ord::get_db_block]
  set columns [eco_slice_columns $block $blocks]
  set step [ord::microns_to_dbu $spacing]
  set nets 0
  set added 0
  set candidates {}
  set skipped {}
  set shared [expr {[info exists ::eco_path_shared_loads] && $::eco_path_shared_loads}]
  if {[info exists ::eco_path_skip_port_clocks] && $::eco_path_skip_port_clocks} {
    set skipped [eco_port_clock_nets]
    puts "eco: [dict size $skipped] nets on the port registers' clock paths keep no path repeaters"
  }
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK} || [llength [$net getBTerms]] > 0} {
      continue
    }
    if {[dict exists $skipped [$net getName]]} {
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $driver] != 1 || [llength $loads] == 0} {
      continue
    }
    if {[llength $loads] > 1 && !$shared} {
      continue
    }
    lassign [$driver getAvgXY] found px py
    if {[llength $loads] == 1} {
      lassign [[lindex $loads 0] getAvgXY] found qx qy
      set way [eco_path_way $px $py $qx $qy $columns]
      if {[llength $way] == 2} {
        continue
      }
    } else {
      # The shared way: every load's way round a slice through the same
      # lane to the same edge (x within 2 um), cut where it meets the edge
      set ways {}
      foreach load $loads {
        lassign [$load getAvgXY] found qx qy
        lappend ways [eco_path_way $px $py $qx $qy $columns]
      }
      set first [lindex $ways 0]
      if {[llength $first] != 4} {
        continue
      }
      set same 1
      foreach way $ways {
        if {[llength $way] != 4 || [lindex $way 1 1] != [lindex $first 1 1] ||
            abs([lindex $way 2 0] - [lindex $first 2 0]) > [ord::microns_to_dbu 2]} {
          set same 0
        }
      }
      if {!$same} {
        continue
      }
      set way [lrange $first 0 2]
    }
    set length [eco_way_length $way]
    if {$length <= $step} {
      continue
    }
    lappend candidates [list $net $driver $loads $way $length]
  }
  foreach candidate $candidates {
    lassign $candidate net driver loads way length
    set slew ""
    set pin ""
    foreach load $loads {
      set load_pin [eco_sta_pin $load]
      if {$load_pin eq ""} {
        continue
      }
      set load_slew [get_property $load_pin slew_max]
      if {[string is double -strict $load_slew] && ($slew eq "" || $load_slew > $slew)} {
        set slew $load_slew
        set pin $load_pin
      }
    }
    if {$slew eq "" || $slew <= $limit} {
      continue
    }
    set driver_master [[$driver getInst] getMaster]
    if {[$net getSigType] eq "CLOCK"} {
      set master_name $clock_buffer
    } elseif {[string match BUF* [$driver_master getName]]} {
      set master_name [$driver_master getName]
    } else {
      set master_name $signal_buffer
    }
    set master [[ord::get_db] findMaster $master_name]
    if {[llength $loads] == 1} {
      set count [expr {int(ceil(double($length) / $step)) - 1}]
      set target [lindex $loads 0]
    } else {
      # The last repeater at the end of the shared way drives every load
      set count [expr {int(ceil(double($length) / $step))}]
      lassign [lindex $way end] x y
      incr ::eco_path_count
      set buffer [odb::dbInst_create $block $master "${::eco_tag}_path_$::eco_path_count"]
      set output [odb::dbNet_create $block "${::eco_tag}_path_net_$::eco_path_count"]
      $output setSigType [$net getSigType]
      foreach load $loads {
        $load disconnect
        $load connect $output
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set target [$buffer findITerm A]
      incr added
      incr count -1
    }
    # From the load back to the driver, each repeater driving the last
    for {set k $count} {$k >= 1} {incr k -1} {
      lassign [eco_way_point $way [expr {$length * $k / ($count + 1)}]] x y
      incr ::eco_path_count
      set buffer [odb::dbInst_create $block $master "${::eco_tag}_path_$::eco_path_count"]
      set output [odb::dbNet_create $block "${::eco_tag}_path_net_$::eco_path_count"]
      $output setSigType [$net getSigType]
      set feed [$target getNet]
      $target disconnect
      [$buffer findITerm A] connect $feed
      [$buffer findITerm Y] connect $output
      $target connect $output
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set target [$buffer findITerm A]
      incr added
    }
    incr nets
    set shared_count [expr {[llength $loads] > 1 ? $count + 1 : $count}]
    puts [format "eco: %s, %.1f ps at %s, %.0f um round a slice to %d loads: %d repeaters (%s)" [$net getName] $slew \
      [get_full_name $pin] [ord::dbu_to_microns $length] [llength $loads] $shared_count $master_name]
  }
  puts "eco: [llength $candidates] nets run round a slice, $nets over $limit ps got $added repeaters"
}

# Sourced for its procedures alone where a round sets no eco_path_slew
# (the port ways, flow/scripts/eco_port_ways.tcl)
if {[info exists eco_path_slew]} {
  set eco_path_count 0
  eco_path_repeaters $eco_path_slew $eco_path_spacing $eco_path_buffer $eco_path_clock_buffer
}

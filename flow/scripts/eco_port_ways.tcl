# Repeaters of an input port's string along its shortest way
#
# An input port of the west stream reaches its logic in the spine through
# a string of repeaters, one load a net, placed by repair_design along the
# first route of the net. Some strings start the wrong way: in top-a-27
# west_tag[3] (pin at y 160.3 um) and west_tag[7] (178.7 um) ran 75 um north
# up the edge strip to their first repeater, at y 235, and then back south
# into the channel between the west slices at y 196, and they alone missed
# setup (-26.6 and -22.2 ps at SS); in top-b-12 west_tag[3]'s string ran
# 432 um against 331 um by the channel and missed by 92.1 ps, 80 ps worse
# than any other west input.
#
# Sourced by the routed ECO where a round sets eco_port_way_ports (a regular
# expression of input port names), this measures each such port's string,
# from the pin through the single-load repeaters to the first net with
# several loads or a load that is no repeater, along its repeaters' places,
# each step straight or, where eco_port_way_by_segment is set, along its
# own way round the slices (eco_way_step); where that is longer than the way round the slices (eco_path_way,
# flow/scripts/eco_paths.tcl) by more than eco_port_way_excess (a
# fraction), it takes the string's
# repeaters out and puts new ones of the string's first master along the
# way, eco_port_way_spacing (um) apart at most, the last one driving the
# loads. The new nets are long and on the failing paths, so the round's
# upper-layer guides take them (eco_upper_layers).

if {[info commands eco_path_way] eq ""} {
  error "eco: the port ways need the way procedures of flow/scripts/eco_paths.tcl"
}

# A buffer: a BUF master with one signal input and one signal output
proc eco_way_repeater {inst} {
  set master [$inst getMaster]
  if {![string match BUF* [$master getName]]} {
    return 0
  }
  set directions [lmap mterm [$master getMTerms] {
    expr {[$mterm getSigType] eq "SIGNAL" ? [$mterm getIoType] : [continue]}
  }]
  return [expr {[lsort $directions] eq {INPUT OUTPUT}}]
}

# The input loads of a net
proc eco_way_loads {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

# The length of one step of a string, in dbu: along the way round the
# slices where eco_port_way_by_segment is set, else straight. Measured
# straight, a step that must go round a slice counts as if it crossed it:
# at revision B's clock-tree database in run top-b-25, west_tag[3]'s string
# read 310 um against a way of 330 um, and 456 um along its steps' ways
# (runs/top-current-design.rst).
proc eco_way_step {x y qx qy columns} {
  if {[info exists ::eco_port_way_by_segment] && $::eco_port_way_by_segment} {
    return [eco_way_length [eco_path_way $x $y $qx $qy $columns]]
  }
  return [expr {abs($qx - $x) + abs($qy - $y)}]
}

proc eco_port_ways {pattern excess spacing} {
  global blocks
  set block [ord::get_db_block]
  set columns [eco_slice_columns $block $blocks]
  set step [ord::microns_to_dbu $spacing]
  set laid 0
  set checked 0
  foreach bterm [$block getBTerms] {
    if {![regexp $pattern [$bterm getName]] || [$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} {
      continue
    }
    incr checked
    set port_net [$bterm getNet]
    lassign [$bterm getFirstPinLocation] found px py
    # The string: single-load repeaters from the pin
    set string {}
    set net $port_net
    set length 0
    set x $px
    set y $py
    while {1} {
      set loads [eco_way_loads $net]
      if {[llength $loads] != 1 || [llength [$net getBTerms]] > 1} {
        break
      }
      set inst [[lindex $loads 0] getInst]
      if {![eco_way_repeater $inst]} {
        break
      }
      lassign [$inst getLocation] ix iy
      set length [expr {$length + [eco_way_step $x $y $ix $iy $columns]}]
      set x $ix
      set y $iy
      lappend string $inst
      set net [[$inst findITerm Y] getNet]
      if {$net eq "NULL"} {
        break
      }
    }
    if {[llength $string] == 0 || $net eq "NULL"} {
      continue
    }
    # The loads at the string's end, and their centre
    set loads [eco_way_loads $net]
    if {[llength $loads] == 0 || [llength [$net getBTerms]] > 0} {
      continue
    }
    set xs [lmap iterm $loads {lindex [$iterm getAvgXY] 1}]
    set ys [lmap iterm $loads {lindex [$iterm getAvgXY] 2}]
    set qx [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set qy [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    set length [expr {$length + [eco_way_step $x $y $qx $qy $columns]}]
    set way [eco_path_way $px $py $qx $qy $columns]
    set way_length [eco_way_length $way]
    if {$length <= $way_length * (1.0 + $excess)} {
      continue
    }
    # Take the string out, then lay new repeaters along the way
    set master [[lindex $string 0] getMaster]
    foreach inst $string {
      set output [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      if {$output ne "NULL" && $output ne $port_net} {
        odb::dbNet_destroy $output
      }
    }
    set count [expr {max(1, int(ceil(double($way_length) / $step)) - 1)}]
    set feed $port_net
    for {set k 1} {$k <= $count} {incr k} {
      lassign [eco_way_point $way [expr {$way_length * $k / ($count + 1)}]] x y
      incr ::eco_way_count
      set buffer [odb::dbInst_create $block $master "${::eco_tag}_way_$::eco_way_count"]
      set output [odb::dbNet_create $block "${::eco_tag}_way_net_$::eco_way_count"]
      $output setSigType SIGNAL
      [$buffer findITerm A] connect $feed
      [$buffer findITerm Y] connect $output
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set feed $output
    }
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $feed
    }
    incr laid
    puts [format "eco: %s ran %.0f um through %d repeaters, its way %.0f um: %d repeaters (%s)" \
      [$bterm getName] [ord::dbu_to_microns $length] [llength $string] \
      [ord::dbu_to_microns $way_length] $count [$master getName]]
  }
  puts "eco: $checked ports of $pattern, $laid strings laid along their way"
}

set eco_way_count 0
eco_port_ways $eco_port_way_ports $eco_port_way_excess $eco_port_way_spacing

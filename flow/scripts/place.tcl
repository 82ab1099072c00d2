# Repair and detailed placement
source flow/scripts/load.tcl
read_db $build/3_1_global_place.odb
source flow/scripts/timing_setup.tcl
source flow/scripts/reports.tcl
estimate_parasitics -placement

# Report timing before repair
report_summary "global placement"

# Place pipeline registers midway
# On a long hop, such as the transport register that carries the east lanes
# from the west ports to the east slices, the wire length is the same
# wherever the register sits between its driver and its loads, and timing-
# driven placement left it at one end (run top-a-12: transport_exp at the
# west edge, 550 um from the east slices' pins). Each register that matches a
# pattern of place_midway_registers, in the order given, is moved with the
# buffers and inverters on its output to the midpoint between its data source and the
# centre of its loads, both found through buffers and inverters.
proc single_input {inst} {
  set inputs 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    } elseif {[$iterm isOutputSignal]} {
      incr outputs
    }
  }
  set master [$inst getMaster]
  return [expr {$inputs == 1 && $outputs == 1 && ![$master isSequential] && ![$master isBlock]}]
}

proc pin_xy {term} {
  if {[string match *dbBTerm $term]} {
    return [lrange [$term getFirstPinLocation] 1 2]
  }
  return [lrange [$term getAvgXY] 1 2]
}

# The source of a net, found back through buffers and inverters
proc net_source {net chain_name} {
  upvar $chain_name chain
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set bterms [$net getBTerms]
      return [expr {[llength $bterms] > 0 ? [pin_xy [lindex $bterms 0]] : {}}]
    }
    set inst [$driver getInst]
    if {![single_input $inst]} {
      return [pin_xy $driver]
    }
    lappend chain $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL"} {
      return {}
    }
  }
  return [pin_xy $driver]
}

# The loads of a net, found forward through buffers and inverters
proc net_loads {net chain_name} {
  upvar $chain_name chain
  set points {}
  set queue [list $net 0]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net depth]
    foreach bterm [$net getBTerms] {
      lappend points [pin_xy $bterm]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {$depth < 8 && [single_input $inst]} {
        lappend chain $inst
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet] [expr {$depth + 1}]
          }
        }
      } else {
        lappend points [pin_xy $iterm]
      }
    }
  }
  return $points
}

if {[info exists place_midway_registers]} {
  set block [ord::get_db_block]
  foreach pattern $place_midway_registers {
    set moved 0
    set distance 0.0
    foreach inst [$block getInsts] {
      if {![string match $pattern [$inst getName]] || ![[$inst getMaster] isSequential]} {
        continue
      }
      set upstream {}
      set chain {}
      set data [$inst findITerm D]
      set source [net_source [$data getNet] upstream]
      set points {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend points {*}[net_loads [$iterm getNet] chain]
        }
      }
      if {[llength $source] != 2 || [llength $points] == 0} {
        continue
      }
      set load_x 0.0
      set load_y 0.0
      foreach point $points {
        set load_x [expr {$load_x + [lindex $point 0]}]
        set load_y [expr {$load_y + [lindex $point 1]}]
      }
      set load_x [expr {$load_x / [llength $points]}]
      set load_y [expr {$load_y / [llength $points]}]
      set x [expr {round(([lindex $source 0] + $load_x) / 2.0)}]
      set y [expr {round(([lindex $source 1] + $load_y) / 2.0)}]
      lassign [$inst getLocation] old_x old_y
      set distance [expr {$distance + abs($x - $old_x) + abs($y - $old_y)}]
      foreach cell [concat [list $inst] $chain] {
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
      }
      incr moved
    }
    puts [format "place: %d registers %s moved midway, %.1f um on average" $moved $pattern \
      [expr {$moved > 0 ? [ord::dbu_to_microns [expr {round($distance / $moved)}]] : 0.0}]]
  }
  estimate_parasitics -placement
  report_summary "midway registers"
}

# Buffer the ports, then repair slew, capacitance and fanout
buffer_ports -inputs -outputs -buffer_cell $port_buffer
repair_design -slew_margin 10 -cap_margin 10

# Legalize, then size and buffer for setup
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap

# Legalize again
detailed_placement

# Repair slew and capacitance again where a level asks for it
# The timing repair's buffers can leave a long net behind a small driver
if {[info exists place_repair_after_timing] && $place_repair_after_timing} {
  estimate_parasitics -placement
  repair_design -slew_margin 10 -cap_margin 10
  detailed_placement
}
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

# Report the placed design
report_summary "detailed placement"
report_worst_paths $build/reports/place_paths.txt 20
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew input_pins} -digits 1 > $build/reports/place_checks.txt
report_design_area
write_def $build/3_place.def

write_db $build/3_place.odb.tmp

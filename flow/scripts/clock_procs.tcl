# Clock and port-register helpers shared by the clock tree and the routed ECO

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc arrival {iterm} {
  return [get_property [get_pins [pin_name $iterm]] arrival_max_rise]
}

proc median_arrival {iterms} {
  set values {}
  foreach iterm $iterms {
    lappend values [arrival $iterm]
  }
  set values [lsort -real $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}

proc mean_of {iterms} {
  set total 0.0
  foreach iterm $iterms {
    set total [expr {$total + [arrival $iterm]}]
  }
  return [expr {$total / [llength $iterms]}]
}

# Registers on port paths: reached from a data input port, or reaching a
# data output port, through combinational cells only
proc is_register {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match SDF* $name] || [string match DFF* $name]}]
}
proc port_registers {block skip_pattern {directions {INPUT OUTPUT}}} {
  set found {}
  set seen {}
  set queue {}
  foreach bterm [$block getBTerms] {
    if {[regexp $skip_pattern [$bterm getName]] || [$bterm getNet] eq "NULL"
        || [$bterm getIoType] ni $directions} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      lappend queue [list f [$bterm getNet]]
    } elseif {[$bterm getIoType] eq "OUTPUT"} {
      lappend queue [list b [$bterm getNet]]
    }
  }
  while {[llength $queue] > 0} {
    set item [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    lassign $item direction net
    set key "$direction[$net getId]"
    if {[dict exists $seen $key]} {
      continue
    }
    dict set seen $key 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {$direction eq "f" && [$iterm isInputSignal]} {
        if {[is_register $inst]} {
          if {[[$iterm getMTerm] getName] ne "CLK"} {
            dict set found [$inst getName] $inst
          }
        } elseif {![$master isSequential]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend queue [list f [$output getNet]]
            }
          }
        }
      } elseif {$direction eq "b" && [$iterm isOutputSignal]} {
        if {[is_register $inst]} {
          dict set found [$inst getName] $inst
        } elseif {![$master isSequential]} {
          foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "SIGNAL"} {
              lappend queue [list b [$input getNet]]
            }
          }
        }
      }
    }
  }
  return [dict values $found]
}

# A clock buffer driven from a feed net, placed at x, y (dbu); returns the
# buffer and its new output net
proc add_clock_buffer {block master name net_name feed x y} {
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block $net_name]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return [list $buffer $output]
}

# Upsize the drivers of signal nets whose slew is over eco_driver_slew (ps)
#
# Sourced by the routed ECO where a round sets eco_driver_slew, on the
# extracted wires and before any estimate. repair_design leaves some long
# nets alone: in run top-a-28 the INVx2 _20186_ drove lane_data[81] over
# 211 um of M4 and M5 to u_slice2's in_data[17] and read 333.1 ps at its
# output at SS, and in run top-b-17 the INVx4 _21512_ read 328.5 ps, both
# against the sign-off's 320 ps limit, after the round's repair_design had
# found its slew violations and resized one cell. A signal net whose
# driver's output, or one of whose loads, sees over the limit gets the
# next drive strength of its driver's family and threshold voltage, in up
# to eco_driver_steps steps, timed again on the same extracted wires after
# each step (the net keeps its pins, so its wires stand). The larger cells
# are placed by the round's detailed placement, and where the round sets
# eco_upper_layers their nets are routed again on those layers with the
# long nets (eco_upper_nets, flow/scripts/eco.tcl).

# A master's family, drive strength and threshold voltage, from names such
# as INVx2_ASAP7_75t_R, BUFx6f_ASAP7_75t_SL, NAND2xp5_ASAP7_75t_L and
# NAND2x1p5_ASAP7_75t_R; the drive is a number (xp5 0.5, x1p5 1.5, x6f 6)
proc eco_drive_parts {name} {
  if {![regexp {^(.+?)x(p?\d*p?\d*)(f?)_ASAP7_75t_(R|L|SL)$} $name -> family drive suffix vt]} {
    return {}
  }
  if {$drive eq ""} {
    return {}
  }
  set number [string map {p .} $drive]
  if {[string index $number 0] eq "."} {
    set number "0$number"
  }
  if {![string is double -strict $number]} {
    return {}
  }
  return [list $family $number $suffix $vt]
}

# The next stronger master of a master's family and threshold voltage that
# synthesis may use, or "" where it is the strongest
proc eco_next_drive {master_name} {
  set parts [eco_drive_parts $master_name]
  if {$parts eq ""} {
    return ""
  }
  lassign $parts family drive suffix vt
  set best ""
  set best_drive ""
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      set other [eco_drive_parts $name]
      if {$other eq ""} {
        continue
      }
      lassign $other other_family other_drive other_suffix other_vt
      if {$other_family ne $family || $other_vt ne $vt || $other_drive <= $drive} {
        continue
      }
      set banned 0
      foreach pattern $::synth_dont_use {
        if {[string match $pattern $name]} {
          set banned 1
          break
        }
      }
      if {$banned} {
        continue
      }
      if {$best eq "" || $other_drive < $best_drive} {
        set best $name
        set best_drive $other_drive
      }
    }
  }
  return $best
}

# The worst slew (ps, the slowest corner read) at a net's driver output and
# its loads. The sign-off limits the slew at the pins that the libraries
# limit, which the slices' views do not; a trial on top-a-28's database
# found 27 nets over 300 ps counted with the slices' pins, most of them
# long nets into slice pins (up to 652.8 ps), where the sign-off counts 2
# pins over its limit. Such a slew costs time inside the slice that the
# slice's view does not see: the flat timing of top-a-28 missed setup by
# 49.6 ps on u_slice1/u_control.tag_s0[2]_reg behind place10198, a BUFx2
# that drove 44.2 fF into u_slice1's pin at 397.2 ps, after which the
# slice's first buffer took 89.4 ps. The slices' pins count where a round
# sets eco_driver_block_pins.
proc eco_net_worst_slew {net} {
  set worst 0.0
  set block_pins [expr {[info exists ::eco_driver_block_pins] && $::eco_driver_block_pins}]
  foreach iterm [$net getITerms] {
    if {!$block_pins && [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set pin [get_pins -quiet [pin_name $iterm]]
    if {$pin eq ""} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      error "eco: no slew at [pin_name $iterm]: $slew"
    }
    set worst [expr {max($worst, $slew)}]
  }
  return $worst
}

proc eco_upsize_drivers {limit steps} {
  set block [ord::get_db_block]
  set ::eco_driver_nets {}
  set found 0
  set upsized 0
  set left {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set worst [eco_net_worst_slew $net]
    if {$worst <= $limit} {
      continue
    }
    incr found
    set from [[$inst getMaster] getName]
    set slew $worst
    for {set step 0} {$step < $steps && $slew > $limit} {incr step} {
      set to [eco_next_drive [[$inst getMaster] getName]]
      if {$to eq ""} {
        break
      }
      $inst swapMaster [[ord::get_db] findMaster $to]
      set slew [eco_net_worst_slew $net]
    }
    set to [[$inst getMaster] getName]
    if {$to ne $from} {
      incr upsized
      lappend ::eco_driver_nets [$net getName]
    }
    puts [format "eco: %s drives %s at %.1f ps: %s to %s, %.1f ps" [$inst getName] [$net getName] \
      $worst $from $to $slew]
    if {$slew > $limit} {
      lappend left [$inst getName]
    }
  }
  puts "eco: $found signal nets over $limit ps, $upsized drivers upsized, [llength $left] still over"
}

if {[info exists eco_driver_slew]} {
  if {[info commands pin_name] eq ""} {
    source flow/scripts/clock_procs.tcl
  }
  eco_upsize_drivers $eco_driver_slew [expr {[info exists eco_driver_steps] ? $eco_driver_steps : 3}]
}

# Scan insertion

proc scan_flop_name {master_name} {
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    return SDFHx${drive}_ASAP7_75t_$vt
  }
  return ""
}

proc excluded_from_scan {name} {
  foreach pattern $::scan_exclude {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc swap_scan_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [$block findNet scan_en]
  if {$scan_enable eq "NULL"} {
    error "scan_en has no net"
  }
  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    set scan_master [scan_flop_name [[$inst getMaster] getName]]
    if {$scan_master eq ""} {
      continue
    }
    set name [$inst getName]
    if {[excluded_from_scan $name]} {
      incr kept
      continue
    }

    # Rebuild the flop as its scan twin, since swapMaster needs equal pins
    set connections {}
    foreach pin {CLK D QN} {
      lappend connections $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set new_inst [odb::dbInst_create $block [$db findMaster $scan_master] $name]
    foreach {pin net} $connections {
      if {$net ne "NULL"} {
        [$new_inst findITerm $pin] connect $net
      }
    }
    [$new_inst findITerm SE] connect $scan_enable
    incr swapped
  }
  puts "scan: swapped $swapped flops, kept $kept synchronizer flops"
}

proc flop_clock_net {inst} {
  set net [[$inst findITerm CLK] getNet]
  return [$net getName]
}

# Order flops on a serpentine through vertical lanes, starting and ending in
# the south so that both ends of each chain are near the scan pins.
proc serpentine {flops lanes} {
  set located {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend located [list $x $y $inst]
  }
  set located [lsort -integer -index 0 $located]
  set count [llength $located]
  set ordered {}
  for {set lane 0} {$lane < $lanes} {incr lane} {
    set first [expr {$lane * $count / $lanes}]
    set last [expr {($lane + 1) * $count / $lanes - 1}]
    set order [expr {$lane % 2 ? "-decreasing" : "-increasing"}]
    foreach item [lsort -integer -index 1 $order [lrange $located $first $last]] {
      lappend ordered [lindex $item 2]
    }
  }
  return $ordered
}

proc stitch_scan_chains {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]

  foreach {clock_net chains} $::scan_chains {
    # Collect the scan flops of one clock, gated branches included
    set flops {}
    foreach inst [$block getInsts] {
      if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
      }
      if {[[$inst findITerm SI] getNet] ne "NULL"} {
        continue
      }
      if {[clock_root [[$inst findITerm CLK] getNet]] eq $clock_net} {
        lappend flops $inst
      }
    }
    set chain_count [llength $chains]
    set total [llength $flops]
    if {$total < $chain_count} {
      error "scan: only $total flops on $clock_net"
    }

    # Split by x into one region per chain, then wind through each region
    set located {}
    foreach inst $flops {
      lappend located [list [lindex [$inst getLocation] 0] $inst]
    }
    set located [lsort -integer -index 0 $located]
    set index 0
    foreach chain $chains {
      lassign $chain in_port out_port
      set first [expr {$index * $total / $chain_count}]
      set last [expr {($index + 1) * $total / $chain_count - 1}]
      set members {}
      foreach item [lrange $located $first $last] {
        lappend members [lindex $item 1]
      }
      set ordered [serpentine $members 2]

      # Link scan_in, each flop's QN and scan_out
      set in_net [[$block findBTerm $in_port] getNet]
      set previous $in_net
      foreach inst $ordered {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
          [$inst findITerm QN] connect $previous
        }
      }
      set out_net [[$block findBTerm $out_port] getNet]
      foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
          $iterm disconnect
          if {[string match TIE* [[$driver getMaster] getName]]} {
            odb::dbInst_destroy $driver
          }
        }
      }
      set buffer [odb::dbInst_create $block $buffer_master "[string map {[ _ ] {}} $out_port]_buffer"]
      [$buffer findITerm A] connect $previous
      [$buffer findITerm Y] connect $out_net
      lassign [[lindex $ordered end] getLocation] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      puts "scan: $in_port -> $out_port, [llength $ordered] flops on $clock_net"
      incr index
    }
  }
}

# Follow a clock net back through clock gates to the port that drives it
proc clock_root {net} {
  while {1} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    set clock_input [$driver findITerm CLK]
    if {$clock_input eq "NULL"} {
      set clock_input [$driver findITerm A]
    }
    if {$clock_input eq "NULL" || [$clock_input getNet] eq "NULL"} {
      return [$net getName]
    }
    set net [$clock_input getNet]
  }
}

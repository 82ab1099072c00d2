# Scan chain trace

set platform $::env(PLATFORM_DIR)
set level $::env(LEVEL)
set chain_count $::env(CHAINS)
set report_file $::env(CHAIN_REPORT)
set chain_file $::env(CHAIN_FILE)

# Read the kit and the netlists
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_256x256} {
  read_lef $platform/lef/$macro.lef
}
foreach netlist $::env(NETLISTS) {
  if {![file exists $netlist]} {
    error "scan_chains: netlist $netlist is missing"
  }
  puts "scan_chains: reading $netlist"
  read_verilog $netlist
}
suppress_message ORD 2011
link_design $level
set block [ord::get_db_block]
puts "scan_chains: [llength [$block getInsts]] instances in $level"

# Classify the cells a chain may pass through
proc cell_kind {master_name} {
  if {[regexp {^SDF[HL]x\d+_ASAP7} $master_name]} {
    return flop
  }
  if {[regexp {^(BUF|HB)\w*_ASAP7} $master_name]} {
    return buffer
  }
  if {[regexp {^(INV|CKINV)\w*_ASAP7} $master_name]} {
    return inverter
  }
  return other
}

# Find the scan inputs and scan outputs that a net reaches through buffers and inverters
# Each result is {kind object inversions}, where kind is si or port.
proc chain_sinks {net inversions} {
  set sinks {}
  foreach bterm [$net getBTerms] {
    if {[string match {scan_out\[*} [$bterm getName]]} {
      lappend sinks [list port $bterm $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set kind [cell_kind [[$inst getMaster] getName]]
    set pin [[$iterm getMTerm] getName]
    if {$kind eq "flop" && $pin eq "SI"} {
      lappend sinks [list si $iterm $inversions]
    } elseif {$kind in {buffer inverter}} {
      set output [$inst findITerm Y]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
      }
      set step [expr {$kind eq "inverter" ? 1 : 0}]
      lappend sinks {*}[chain_sinks [$output getNet] [expr {$inversions + $step}]]
    }
  }
  return $sinks
}

# Follow each chain from scan_in to scan_out
set errors 0
set chained 0
set lines {}
set longest 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_name "scan_out\[$chain\]"
  if {$in_port eq "NULL" || [$in_port getNet] eq "NULL"} {
    puts "scan_chains: ERROR chain $chain has no scan_in\[$chain\] net"
    incr errors
    lappend lines [list $chain 0 0]
    continue
  }
  set net [$in_port getNet]
  set length 0
  set inversions 0
  set visited [dict create]
  set ending ""
  set first_flop "none"
  while {1} {
    set sinks [chain_sinks $net 0]
    if {[llength $sinks] != 1} {
      set names {}
      foreach sink $sinks {
        lassign $sink kind object
        lappend names [expr {$kind eq "si" ? "[[$object getInst] getName]/SI" : [$object getName]}]
      }
      set ending "net [$net getName] after $length flops reaches [llength $sinks] scan inputs or outputs ($names)"
      break
    }
    lassign [lindex $sinks 0] kind object step
    incr inversions $step
    if {$kind eq "port"} {
      if {[$object getName] ne $out_name} {
        set ending "chain ends at [$object getName]"
      }
      break
    }
    set inst [$object getInst]
    set name [$inst getName]
    if {[dict exists $visited $name]} {
      set ending "chain loops at $name"
      break
    }
    dict set visited $name 1
    if {$length == 0} {
      set first_flop $name
    }
    incr length
    incr inversions
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set ending "$name has no QN net"
      break
    }
  }
  set parity [expr {$inversions % 2}]
  if {$ending ne ""} {
    puts "scan_chains: ERROR chain $chain: $ending"
    incr errors
  } elseif {$length == 0} {
    puts "scan_chains: ERROR chain $chain has no flops"
    incr errors
  }
  puts [format "scan_chains: chain %2d  %5d flops  %5d inversions  %-12s  first %s" $chain $length $inversions \
    [expr {$parity ? "inverted" : "not inverted"}] $first_flop]
  lappend lines [list $chain $length $parity]
  incr chained $length
  set longest [expr {max($longest, $length)}]
}

# Count scan flops left off every chain
set scan_flops 0
foreach inst [$block getInsts] {
  if {[cell_kind [[$inst getMaster] getName]] eq "flop"} {
    incr scan_flops
  }
}
set unchained [expr {$scan_flops - $chained}]
puts "scan_chains: $scan_flops scan flops, $chained on chains, $unchained on none, longest chain $longest"
if {$unchained != 0} {
  puts "scan_chains: ERROR $unchained scan flops are on no chain"
  incr errors
}

# Write the report and the chain table for the testbench
set report [open $report_file w]
puts $report "chain length parity"
foreach line $lines {
  puts $report [join $line " "]
}
puts $report "scan_flops $scan_flops unchained $unchained errors $errors"
close $report
if {$errors > 0} {
  error "scan_chains: $errors errors, see $report_file"
}
set table [open $chain_file w]
foreach line $lines {
  lassign $line chain length parity
  puts $table [format "%08x" [expr {$length * 2 + $parity}]]
}
close $table
puts "scan_chains: PASS, $chain_count chains written to $chain_file"

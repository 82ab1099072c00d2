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

# Build the tree, holding clock slew well inside the sign-off limit of 60 ps
# at the typical corner
set_max_transition -clock_path $cts_max_slew [all_clocks]
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -balance_levels \
  -repair_clock_nets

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

set sram_buffers {}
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

# Time the tree as built, before the SRAMs join it
set_propagated_clock [all_clocks]
estimate_parasitics -placement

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

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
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

if {[llength $blocks] > 0} {
  set insertion [block_insertion build/[lindex $blocks 0]-$rev/[lindex $blocks 0]_SS.lib]
  set register_pins {}
  set block_pins {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] in $blocks} {
      lappend block_pins [get_pins "[$inst getName]/$clock_port"]
    } elseif {[string match SDF* [$master getName]] || [string match DFF* [$master getName]]} {
      set clock_net [[$inst findITerm CLK] getNet]
      if {$clock_net ne "NULL" && [clock_root $clock_net] eq $clock_port} {
        lappend register_pins [get_pins "[$inst getName]/CLK"]
      }
    }
  }
  set chain {}
  set register_root [$block findInst clkbuf_regs_0_$clock_port]
  if {$register_root ne "NULL"} {
    set driver [[[$register_root findITerm A] getNet] getFirstOutput]
    while {$driver ne "NULL" && [string match delaybuf_* [[$driver getInst] getName]]} {
      lappend chain [$driver getInst]
      set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    }
  }
  while {1} {
    set register_latency [mean_arrival $register_pins]
    set block_latency [expr {[mean_arrival $block_pins] + $insertion}]
    puts [format "cts: registers at %.1f ps, slice registers at %.1f ps, %d delay buffers left" \
      $register_latency $block_latency [llength $chain]]
    if {[llength $chain] == 0 || $register_latency - $block_latency < $cts_alignment_step} {
      break
    }
    remove_clock_buffer [lindex $chain 0]
    set chain [lrange $chain 1 end]
    estimate_parasitics -placement
  }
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

report_summary "clock tree repaired"
report_worst_paths $build/reports/cts_paths.txt 20
report_clock_skew -digits 1 >> $build/reports/cts_skew.txt

write_db $build/4_cts.odb.tmp

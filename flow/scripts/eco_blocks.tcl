# Slice clock alignment on the routed wires
#
# The top's clock tree hangs each slice clock pin on a string of repeaters
# (clkbuf_rehang_*) whose length meets the slice's insertion delay on the
# placement estimate. In revision B the slices' registers then stood 70.7 to
# 76.7 ps after the top's registers at SS in the flat clock report (run
# top-b-10), for two reasons (runs/top-clock-alignment.rst): the clock tree
# takes the slice's insertion as the midpoint of its view's shortest and
# longest clock-tree paths, 24.8 ps under its registers' mean, and the
# extracted wires took about 45 ps more from the top's register tree than
# from the slice strings.
#
# Sourced by the routed ECO after the port leaves (flow/scripts/eco_ports.tcl,
# whose sign-off reference it shares) where a round sets eco_block_step, it
# counts each slice's registers at the clock's midway arrival at the slice
# pin plus the mean register latency that the slice's views record
# (sfs_slice_SS.latency, flow/scripts/abstract.tcl), and compares them with
# the mean of the top's register sinks. A slice later than
# eco_block_tolerance (ps) loses string repeaters, as many as the error is
# worth at eco_block_step (ps) each, spread along the string so that no two
# neighbours go; the string's first repeater stays. A slice earlier than the
# tolerance gets delay buffers (cts_rehang_buffer) in front of its pin, one
# for each eco_block_step. The correction is open loop: the strings are timed
# again once rerouted and extracted.

# The string repeaters that feed a block pin, from the pin up, while each
# net has the one load
proc eco_block_string {pin} {
  set found {}
  set net [$pin getNet]
  while {[set repeater [eco_string_repeater $net]] ne ""} {
    lappend found $repeater
    set net [[$repeater findITerm A] getNet]
  }
  return $found
}

# The mean register latency of a block at the reference corner (ps)
proc eco_block_latency {master} {
  global rev corner
  # A session with one corner names it "default": that is the session's corner
  set name [expr {$::eco_reference_corner eq "default" ? $corner : $::eco_reference_corner}]
  set file_name build/$master-$rev/${master}_$name.latency
  if {![file exists $file_name]} {
    error "eco: no register latency of $master at $name ($file_name)"
  }
  set handle [open $file_name]
  set text [read $handle]
  close $handle
  if {![regexp {mean_register_latency_ps ([0-9.]+)} $text -> value]} {
    error "eco: no mean_register_latency_ps in $file_name"
  }
  return $value
}

proc eco_align_blocks {tolerance step} {
  global cts_rehang_buffer clock_port
  set block [ord::get_db_block]
  if {![info exists ::eco_reference_mean]} {
    eco_sink_reference
  }
  set mean $::eco_reference_mean
  set master [[ord::get_db] findMaster $cts_rehang_buffer]
  set aligned 0
  foreach inst [$block getInsts] {
    if {[lsearch -exact $::blocks [[$inst getMaster] getName]] < 0} {
      continue
    }
    set pin [$inst findITerm $clock_port]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
      continue
    }
    set latency [eco_block_latency [[$inst getMaster] getName]]
    set at_pin [sink_arrival $pin]
    set error [expr {$at_pin + $latency - $mean}]
    set count [expr {int(round(abs($error) / double($step)))}]
    if {abs($error) <= $tolerance || $count == 0} {
      puts [format "eco: %s registers at %+.1f ps from the top's mean (pin %.1f + %.1f ps), left" \
        [$inst getName] $error $at_pin $latency]
      continue
    }
    if {$error > 0} {
      # Late: repeaters out, every other one at most, the string's head kept
      set string [eco_block_string $pin]
      set removable [expr {[llength $string] - 1}]
      set count [expr {min($count, ($removable + 1) / 2)}]
      set chosen {}
      for {set index 0} {$index < $count} {incr index} {
        lappend chosen [lindex $string [expr {int(($index + 0.5) * $removable / double($count))}]]
      }
      foreach repeater $chosen {
        eco_remove_repeater $repeater
      }
      incr aligned
      puts [format "eco: %s registers at %+.1f ps from the top's mean (pin %.1f + %.1f ps),\
        %d of %d string repeaters taken out" [$inst getName] $error $at_pin $latency [llength $chosen] \
        [llength $string]]
    } else {
      # Early: delay buffers in front of the pin, a step apart
      lassign [$inst getLocation] x y
      set net [$pin getNet]
      set driver [[$net getFirstOutput] getInst]
      lassign [$driver getLocation] dx dy
      $pin disconnect
      for {set index 0} {$index < $count} {incr index} {
        lassign [add_clock_buffer $block $master "clkbuf_${::eco_tag}_block_[$inst getName]_$index" \
          "clknet_${::eco_tag}_block_[$inst getName]_$index" $net \
          [expr {$dx + ($index + 1) * [ord::microns_to_dbu 1.5]}] $dy] buffer output
        set net $output
      }
      $pin connect $net
      incr aligned
      puts [format "eco: %s registers at %+.1f ps from the top's mean (pin %.1f + %.1f ps), %d delay\
        buffers added" [$inst getName] $error $at_pin $latency $count]
    }
  }
  puts "eco: slice clocks: $aligned of the slices corrected"
}

if {![info exists ::eco_port_reference] || $::eco_port_reference ne "sinks"} {
  error "eco: the slice alignment counts from the sign-off's mean (eco_port_reference sinks)"
}
eco_align_blocks $eco_block_tolerance $eco_block_step

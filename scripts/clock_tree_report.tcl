# Clock tree insertion delay and skew

set check_name clock_tree_report
set scope [expr {[info exists ::env(SCOPE)] ? $::env(SCOPE) : "flat"}]
source scripts/sta_load.tcl

# Budget between the clock branches at a slice crossing, from the timing
# constraints, section Slice budgets
set branch_skew_budget 30.0

# Collect the clk sinks: flip-flop clock pins and SRAM clock pins
set sram_pins {}
set sram_cells {}
foreach master $macro_masters {
  foreach inst [get_cells -quiet -hierarchical -filter "ref_name == $master" *] {
    lappend sram_cells [get_full_name $inst]
    set pin [$inst find_pin clk]
    if {$pin eq "NULL"} {
      report sinks "[get_full_name $inst] ($master) has no pin clk" 0
      continue
    }
    lappend sram_pins $pin
  }
}
set register_pins {}
step sinks {
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    if {[get_full_name [$pin instance]] ni $sram_cells} {
      lappend register_pins $pin
    }
  }
}

# Latency of one sink, midway between the early and the late rising arrival
proc latency {pin} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    if {$path eq "NULL" || [$path tag] eq ""} {
      return ""
    }
    if {![regexp {(^| )clk \^ \(clock prop} [$path tag]]} {
      return ""
    }
    lappend times [sta::time_sta_ui [$path arrival]]
  }
  return [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
}

# Find every arrival once before the sinks are read
sta::worst_slack_cmd max

# Sort the sinks into groups by level, slice instance and kind
set groups {}
set unclocked {}
set sinks [concat [lmap pin $register_pins {list register $pin}] [lmap pin $sram_pins {list sram $pin}]]
foreach entry $sinks {
  lassign $entry kind pin
  set name [get_full_name $pin]
  set time [latency $pin]
  if {$time eq ""} {
    lappend unclocked $name
    continue
  }
  if {$scope eq "flat" && [regexp {^(u_slice\d)/} $name -> instance]} {
    set group "$instance $kind"
  } elseif {$scope eq "flat"} {
    set group "top $kind"
  } else {
    set group "slice $kind"
  }
  dict lappend groups $group [list $time $name]
}
report sinks "[llength $register_pins] flip-flop and [llength $sram_pins] SRAM clock pins, [llength $unclocked] without a clk arrival [lrange $unclocked 0 3]" \
  [expr {[llength $register_pins] > 0 && [llength $unclocked] == 0}]

# Write every sink's latency
set listing [open $out_dir/clock_tree_${scope}_$corner.txt w]
puts $listing [format "%-20s %10s  %s" group latency_ps pin]
dict for {group entries} $groups {
  foreach entry [lsort -real -index 0 $entries] {
    puts $listing [format "%-20s %10.1f  %s" $group {*}$entry]
  }
}
close $listing

# Report each group and the whole level
proc summary {label entries} {
  set times [lmap entry $entries {lindex $entry 0}]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  note $label [format "%d sinks, insertion %.1f to %.1f ps, mean %.1f, skew %.1f ps" \
    [llength $times] $low $high $mean [expr {$high - $low}]]
  return $mean
}
set means {}
dict for {group entries} $groups {
  dict set means $group [summary $group $entries]
}
set registers {}
set everything {}
dict for {group entries} $groups {
  lappend everything {*}$entries
  if {[string match "* register" $group]} {
    lappend registers {*}$entries
  }
}
if {[llength $registers] > 0} {
  summary "all registers" $registers
  summary "all sinks" $everything
}

# Compare each slice's registers with the top's, which is what the slice
# port budgets assume
if {$scope eq "flat"} {
  if {![dict exists $means "top register"]} {
    report alignment "no top register has a clk arrival" 0
  }
  foreach instance $slice_instances {
    if {![dict exists $means "$instance register"] || ![dict exists $means "top register"]} {
      report alignment/$instance "no registers of $instance to compare" 0
      continue
    }
    set offset [expr {[dict get $means "$instance register"] - [dict get $means "top register"]}]

    # A hierarchical pin has no timing vertex, so take the earliest leaf
    # pin on the slice's clock net
    set pin_arrival ""
    foreach load [get_pins -quiet -of_objects [get_nets -quiet $instance/clk]] {
      if {[$load is_leaf] && [$load is_load]} {
        set time [latency $load]
        if {$time ne "" && ($pin_arrival eq "" || $time < $pin_arrival)} {
          set pin_arrival $time
        }
      }
    }
    set inside [expr {$pin_arrival eq "" ? "unknown" : [format "%.1f" [expr {[dict get $means "$instance register"] - $pin_arrival}]]}]
    report alignment/$instance [format "slice registers %+.1f ps from the top's mean (at most %.0f), %s ps behind the slice pin" \
      $offset $branch_skew_budget $inside] [expr {abs($offset) <= $branch_skew_budget}]
  }
}
note listing "$out_dir/clock_tree_${scope}_$corner.txt"
finish

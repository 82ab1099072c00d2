# Flat timing across the hierarchy

set check_name flat_timing
set scope flat
source scripts/sta_load.tcl
set report_file $out_dir/flat_timing_$corner.rpt

# Group the paths that a per-level run sees only through budgets or views
set slice_pins [get_pins -quiet u_slice*/*]
set sram_cells [get_cells -quiet -hierarchical -filter "ref_name =~ fakeram*" *]
report scope "[llength $slice_pins] slice boundary pins, [llength $sram_cells] SRAM instances" \
  [expr {[llength $slice_pins] > 0 && [llength $sram_cells] == 48}]

# Worst slack of a group of paths, empty when the group has none
proc worst {side args} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack {*}$args]
  if {[llength $ends] == 0} {
    return ""
  }
  return [sta::time_sta_ui [[lindex $ends 0] slack]]
}

proc slack_text {slack} {
  return [expr {$slack eq "" ? "none" : [format "%.1f ps" $slack]}]
}

# Say which end of a path rests on a typical-only SRAM view
proc sram_end {path_end} {
  set ends {}
  set start [[$path_end path] start_path]
  foreach pin [list [$start pin] [$path_end pin]] {
    set ref [get_property [$pin instance] ref_name]
    if {[string match fakeram* $ref]} {
      lappend ends $ref
    }
  }
  return [lsort -unique $ends]
}

# Leave out the note that clk and pclk share no period, because every path
# between them is bounded by set_max_delay
suppress_msg 1010

# Whole-design slack, setup and hold at this corner
sta::worst_slack_cmd max
foreach {side check} {max setup min hold} {
  set wns [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  set violations [llength [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
  set worst_end [lindex [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
  set estimate [expr {$worst_end eq "" ? {} : [sram_end $worst_end]}]
  set label [expr {[llength $estimate] ? ", estimate (path ends on $estimate)" : ""}]
  report $check/$corner [format "WNS %.1f ps, TNS %.1f ps, %d failing endpoints%s" $wns $tns $violations $label] \
    [expr {$wns >= 0}]
}

# Paths across the slice boundary, in both directions
foreach {side check} {max setup min hold} {
  set figures {}
  foreach instance $slice_instances {
    set inputs {}
    set outputs {}
    foreach pin [get_pins -quiet $instance/*] {
      if {[get_property $pin direction] eq "input"} {
        lappend inputs $pin
      } elseif {[get_property $pin direction] eq "output"} {
        lappend outputs $pin
      }
    }
    lappend figures "$instance in [slack_text [worst $side -through $inputs]] out [slack_text [worst $side -through $outputs]]"
  }
  note $check/crossings [join $figures ", "]
}

# Paths into and out of the SRAMs, whose views are typical only
foreach {side check} {max setup min hold} {
  set into [worst $side -to $sram_cells]
  set out_of [worst $side -from $sram_cells]
  note $check/srams "into [slack_text $into], out of [slack_text $out_of] (estimates, typical-only SRAM views)"
}

# Write the worst paths
set report [open $report_file w]
puts $report "Flat timing of sfs_top with four sfs_slice instances, corner $corner, mode $mode"
puts $report "Top netlist $top_netlist, slice netlist $slice_netlist"
puts $report "Parasitics: [expr {$parasitics eq "none" ? "none read" : "$top_spef, $slice_spef"}]"
puts $report "SRAM arcs come from the typical-only views of $macro_masters, so slacks on paths through them are estimates."
close $report
step report {
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end >> $report_file
  report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end >> $report_file
  report_checks -path_delay max -group_path_count 5 -fields {slew cap input_pins fanout} -digits 1 >> $report_file
  report_checks -path_delay min -group_path_count 5 -fields {slew cap input_pins fanout} -digits 1 >> $report_file
}

# Print the worst endpoints
foreach {side check} {max setup min hold} {
  set rank 0
  foreach path_end [lrange [find_timing_paths -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] 0 4] {
    incr rank
    set start [get_full_name [[[$path_end path] start_path] pin]]
    set estimate [expr {[llength [sram_end $path_end]] ? " (estimate)" : ""}]
    note "$check/path$rank" [format "%.1f ps %s -> %s%s" [sta::time_sta_ui [$path_end slack]] $start \
      [get_full_name [$path_end pin]] $estimate]
  }
}
note report $report_file
finish

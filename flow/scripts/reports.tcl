# Placement reports

proc standard_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
      continue
    }
    lappend cells $inst
  }
  return $cells
}

proc report_summary {label} {
  set cell_count 0
  set slvt_count 0
  set cell_area 0.0
  foreach inst [standard_cells] {
    set master [$inst getMaster]
    incr cell_count
    if {[string match *_SL [$master getName]]} {
      incr slvt_count
    }
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  set free_area 0.0
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set free_area [expr {$free_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
  }
  set lines [list \
    "stage        $label" \
    "wns_ps       [sta::format_time [sta::worst_slack_cmd max] 1]" \
    "tns_ps       [sta::format_time [sta::total_negative_slack_cmd max] 1]" \
    "hold_wns_ps  [sta::format_time [sta::worst_slack_cmd min] 1]" \
    "cells        $cell_count" \
    [format "cell_area    %.1f" $cell_area] \
    [format "free_area    %.1f" $free_area] \
    [format "utilization  %.1f" [expr {100.0 * $cell_area / $free_area}]] \
    [format "slvt_pct     %.1f" [expr {100.0 * $slvt_count / $cell_count}]]]
  set report [open $::build/reports/[string map {" " _} $label].txt w]
  foreach line $lines {
    puts "summary: $line"
    puts $report $line
  }
  close $report
}

# List the worst endpoints with their depth and cells, for the RTL owners
proc report_worst_paths {file_name count} {
  set report [open $file_name w]
  puts $report [format "%-8s %-6s %-60s %s" slack_ps depth startpoint endpoint]
  foreach path_end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    set startpoint [get_property $path_end startpoint]
    set names {}
    set masters {}
    set started 0
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {$pin eq $startpoint} {
        set started 1
      }
      set inst [$pin instance]
      if {$started && $inst ne [sta::top_instance] && [lsearch -exact $names [get_full_name $inst]] < 0} {
        lappend names [get_full_name $inst]
        lappend masters [get_property $inst ref_name]
      }
    }
    set depth [expr {max(0, [llength $names] - 2)}]
    puts $report [format "%-8s %-6d %-60s %s" [sta::format_time [$path_end slack] 1] $depth \
      [get_full_name $startpoint] [get_full_name [get_property $path_end endpoint]]]
    puts $report "         [join [lrange $masters 1 end-1] { }]"
  }
  close $report
}

# Timing session setup

# The caller sets check_name and scope (slice or flat) before sourcing this.
set failures 0

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc report {item figure passed} {
  global failures check_name
  set verdict [expr {$passed ? "PASS" : "FAIL"}]
  if {!$passed} {
    incr failures
  }
  puts [format "%s: %-4s %-30s %s" $check_name $verdict $item $figure]
}

proc note {item figure} {
  global check_name
  puts [format "%s: %-4s %-30s %s" $check_name INFO $item $figure]
}

proc finish {} {
  global failures check_name
  if {$failures > 0} {
    puts "$check_name: FAILED, $failures item(s)"
    exit 1
  }
  puts "$check_name: all items passed"
  exit 0
}

# Stop at once on a missing input, since nothing after it can be judged
proc require_file {item path} {
  if {![file isfile $path]} {
    report $item "$path is missing" 0
    finish
  }
}

# Run one step, so that a Tcl error counts as a failure
proc step {item body} {
  if {[catch {uplevel 1 $body} message]} {
    report $item "could not be run: $message" 0
    finish
  }
}

# Inputs
set corner [env_or CORNER SS]
if {$corner ni {SS TT FF}} {
  report corner "unknown corner '$corner', expected SS, TT or FF" 0
  finish
}
set rev [env_or REV a]
set mode [env_or SIGNOFF_MODE func]
set platform [env_or PLATFORM_DIR [file join [env_or FLOW_HOME /opt/orfs/flow] platforms asap7]]
set out_dir [env_or OUT_DIR build/checks]
file mkdir $out_dir
set so_top [env_or SO_DIR_TOP build/signoff/sfs_top-$rev]
set so_slice [env_or SO_DIR_SLICE build/signoff/sfs_slice-$rev]
set slice_netlist [env_or SLICE_NETLIST $so_slice/layout/final.v]
set top_netlist [env_or TOP_NETLIST $so_top/layout/final.v]
set slice_spef [env_or SLICE_SPEF $so_slice/parasitics/$corner.spef]
set top_spef [env_or TOP_SPEF $so_top/parasitics/$corner.spef]

# PARASITICS=none times the netlists with no wire load at all. Such a run
# can't pass, because its figures say nothing about the routed design.
set parasitics [env_or PARASITICS read]
if {$parasitics ni {read none}} {
  report parasitics "unknown PARASITICS '$parasitics', expected read or none" 0
  finish
}
set slice_instances {u_slice0 u_slice1 u_slice2 u_slice3}
set levels [expr {$scope eq "flat" ? {sfs_slice sfs_top} : {sfs_slice}}]
if {$scope ni {slice flat}} {
  report scope "unknown scope '$scope', expected slice or flat" 0
  finish
}
note inputs "scope $scope, corner $corner, mode $mode, revision $rev"

# Stop early when a netlist is missing
require_file netlist/sfs_slice $slice_netlist
if {$scope eq "flat"} {
  require_file netlist/sfs_top $top_netlist
}

# Collect the Vt flavours and macros that each level's flow reads
set logic_vts {}
set flop_vts {}
set macro_masters {}
foreach level $levels {
  set settings [interp create]
  step settings/$level {
    $settings eval [list source flow/$level.tcl]
    lappend logic_vts {*}[$settings eval {set logic_vts}]
    lappend flop_vts [$settings eval {set flop_vt}]
    lappend macro_masters {*}[$settings eval {set macro_masters}]
  }
  interp delete $settings
}
set logic_vts [lsort -unique $logic_vts]
set flop_vts [lsort -unique $flop_vts]
set macro_masters [lsort -unique $macro_masters]

# Read the kit's cells at this corner
set lib_dir $platform/lib/NLDM
suppress_msg 1212
step liberty {
  foreach vt $logic_vts {
    foreach group {AO_%s_%s_nldm_211120 INVBUF_%s_%s_nldm_220122 OA_%s_%s_nldm_211120 SIMPLE_%s_%s_nldm_211120} {
      set path $lib_dir/asap7sc7p5t_[format $group $vt $corner].lib.gz
      require_file liberty $path
      read_liberty $path
    }
  }
  foreach vt $flop_vts {
    set path $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    require_file liberty $path
    read_liberty $path
  }
}

# The SRAM views have one typical corner only, so every figure on a path
# through a macro is an estimate.
step liberty/macros {
  foreach master $macro_masters {
    require_file liberty $lib_dir/$master.lib
    read_liberty $lib_dir/$master.lib
  }
}
note liberty "cells $logic_vts, flops $flop_vts, at $corner; macros $macro_masters from their typical view"

# Read and link the netlists
step link {
  read_verilog $slice_netlist
  if {$scope eq "flat"} {
    read_verilog $top_netlist
    link_design sfs_top
  } else {
    link_design sfs_slice
  }
}

# Every leaf must have a Liberty cell, apart from taps, fill and decaps
set leaf_count 0
set unlinked {}
set physical 0
set flavours {R 0 L 0 SL 0}
foreach inst [get_cells -hierarchical *] {
  if {![$inst is_leaf]} {
    continue
  }
  set ref [get_property $inst ref_name]
  if {[$inst liberty_cell] eq "NULL"} {
    if {[string match TAPCELL* $ref] || [string match FILLER* $ref] || [string match DECAP* $ref]} {
      incr physical
    } else {
      lappend unlinked [get_full_name $inst]:$ref
    }
    continue
  }
  incr leaf_count
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $ref -> flavour]} {
    dict incr flavours $flavour
  }
}
report link "$leaf_count timed cells, $physical physical cells, [llength $unlinked] cells without Liberty [lrange $unlinked 0 3]" \
  [expr {$leaf_count > 0 && [llength $unlinked] == 0}]
note flavours "RVT [dict get $flavours R], LVT [dict get $flavours L], SLVT [dict get $flavours SL]"
if {$scope eq "flat"} {
  set found {}
  foreach name $slice_instances {
    set inst [get_cells -quiet $name]
    if {[llength $inst] == 1 && [get_property $inst ref_name] eq "sfs_slice" && ![$inst is_leaf]} {
      lappend found $name
    }
  }
  report link/slices "[llength $found] of 4 slice instances linked to the slice netlist: $found" [expr {[llength $found] == 4}]
}

# Read the extracted parasitics, the slice's once for every instance
proc read_parasitics {} {
  global scope parasitics slice_spef top_spef slice_instances
  if {$parasitics eq "none"} {
    return
  }
  require_file parasitics/sfs_slice $slice_spef
  if {$scope eq "flat"} {
    require_file parasitics/sfs_top $top_spef
    step parasitics/sfs_top {
      read_spef $top_spef
    }
    foreach name $slice_instances {
      step parasitics/$name {
        read_spef -path $name $slice_spef
      }
    }
  } else {
    step parasitics/sfs_slice {
      read_spef $slice_spef
    }
  }
}

# Read the SPEF before the SDC, whose port budgets count from the mean clock
# arrival, and again after it, because OpenSTA times a load that is set after
# the SPEF wrongly until the SPEF is read again.
read_parasitics
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
set sdc_file [expr {$scope eq "flat" ? "constraints/sfs_top.sdc" : "constraints/sfs_slice.sdc"}]
require_file sdc $sdc_file
step sdc {
  read_sdc $sdc_file
}
read_parasitics
if {$parasitics eq "none"} {
  report parasitics "not read (PARASITICS=none), so no figure below is a routed result" 0
} else {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} $annotation -> count listed partial]} {
    report parasitics "cannot read the report of report_parasitic_annotation" 0
  } else {
    # A driver whose net has no load needs no parasitics
    set missing {}
    foreach name [split [string trim $listed] "\n"] {
      set name [string trim $name]
      set driver [get_pins -quiet $name]
      if {[llength $driver] == 1} {
        set net [get_nets -quiet -of_objects $driver]
      } else {
        set driver [get_ports -quiet $name]
        set net [get_nets -quiet $name]
      }
      set loads 0
      if {$net eq "NULL"} {
        set net {}
      }
      if {[llength $net] == 1} {
        foreach pin [get_pins -quiet -of_objects $net] {
          if {[$pin is_leaf] && [$pin is_load]} {
            incr loads
          }
        }
        foreach port [get_ports -quiet -of_objects $net] {
          if {[get_property $port direction] eq "output"} {
            incr loads
          }
        }
      }
      if {[llength $driver] != 1 || $loads > 0} {
        lappend missing $name
      }
    }
    set sources [expr {$scope eq "flat" ? "$top_spef and $slice_spef" : $slice_spef}]
    report parasitics "$sources, [llength $missing] loaded and $partial partially annotated drivers without parasitics [lrange $missing 0 3]" \
      [expr {[llength $missing] == 0 && $partial == 0}]
  }
}

# Propagated clocks and on-chip variation
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The slice SDC derates its store macros, but a flat session reads only the
# top SDC, so both macro derates are set here.
foreach master $macro_masters {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$master]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$master]
}

# Floorplan and scan targets

# Run from the project root:
#   LEVEL=sfs_slice REV=a [DB=...] openroad -no_init -exit scripts/check_targets.tcl
# A database whose name holds "final" is judged as routed unless STAGE says
# otherwise. The top also reads the slice database of the same stage
# (SLICE_DB) for the SLVT share of the whole block.

set failures 0
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "sfs_slice"}]
set rev [expr {[info exists ::env(REV)] ? $::env(REV) : "a"}]
set database [expr {[info exists ::env(DB)] ? $::env(DB) : "build/$level-$rev/3_place.odb"}]
set settings_file [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "flow/$level.tcl"}]
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : ([string match *final* [file tail $database]] ? "final" : "placed")}]

proc report {item figure passed} {
  global failures
  set verdict [expr {$passed ? "PASS" : "FAIL"}]
  if {!$passed} {
    incr failures
  }
  puts [format "check_targets: %-4s %-28s %s" $verdict $item $figure]
}

# Run one section, so that a crash in it counts as a failure and the rest still runs
proc section {item body} {
  if {[catch {uplevel 1 $body} message]} {
    report $item "could not be checked: $message" 0
  }
}

proc note {item figure} {
  puts [format "check_targets: %-4s %-28s %s" INFO $item $figure]
}

proc finish {} {
  global failures
  if {$failures > 0} {
    puts "check_targets: FAILED, $failures item(s)"
    exit 1
  }
  puts "check_targets: all items passed"
  exit 0
}

# Targets of each level
switch -- $level {
  sfs_slice {
    set target_layer M6
    set outline {119.934 177.120}
    set aspect_range {1.0 2.0}
    set macro_master fakeram_256x128
    set macro_columns {MY R0 MY R0}
    set pin_channel 10.0
    set chain_count 3
    set pin_edges {
      {in_valid in_data* in_exp* in_tag* in_phase*} west {}
      {out_valid out_data*} east {}
      {tgt_valid tgt_pixel* cfg_valid cfg_addr* cfg_data* sum_valid sum_data* stat_sat} south middle
      {clk rst_n slice_index* scan_en scan_mode scan_in* scan_out*} south middle
    }
  }
  sfs_top {
    set target_layer M7
    set outline {554.040 391.770}
    set aspect_range {1.38 1.42}
    set macro_master fakeram7_256x256
    set macro_columns {MY R0 MY R0}
    set pin_channel 40.0
    set chain_count 16
    set pin_edges {
      {west_*} west south_half
      {east_*} east south_half
      {tgt_* apb_* pclk presetn irq} north {}
      {clk rst_n} south middle
      {scan_*} south {}
    }
  }
  default {
    puts "check_targets: unknown level '$level'"
    exit 1
  }
}
if {$stage ni {placed final}} {
  puts "check_targets: unknown stage '$stage', expected placed or final"
  exit 1
}
puts "check_targets: $level revision $rev, $stage database $database, settings $settings_file"

# Read the flow settings in an interpreter of their own
set settings [interp create]
if {[catch {$settings eval [list source $settings_file]} message]} {
  report settings "cannot read $settings_file: $message" 0
  finish
}
proc setting {name} {
  global settings settings_file
  if {![$settings eval [list info exists $name]]} {
    error "$settings_file sets no $name"
  }
  return [$settings eval [list set $name]]
}

# Read the database
if {![file exists $database]} {
  report database "$database is missing" 0
  finish
}
if {[catch {read_db $database} message]} {
  report database "cannot read $database: $message" 0
  finish
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  report database "$database holds no block" 0
  finish
}
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
report database "[llength [$block getInsts]] instances, die [format %.2f $die_width] x [format %.2f $die_height] um" \
  [expr {[llength [$block getInsts]] > 0 && [$die dx] > 0}]

# Sort instances into macros and standard cells
set macros {}
set blocks {}
set cells {}
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$inst isPlaced]} {
    incr unplaced
  }
  if {[$master isBlock]} {
    if {[$master getName] eq $macro_master} {
      lappend macros $inst
    } else {
      lappend blocks $inst
    }
  } elseif {[$master getType] eq "CORE"} {
    lappend cells $inst
  }
}
report placed "$unplaced unplaced instances" [expr {$unplaced == 0}]

# Legal placement
section legality {
  if {[catch {check_placement -verbose} message]} {
    report legality "check_placement: $message" 0
  } else {
    report legality "check_placement clean" 1
  }
}

# Supply connections
section supply {
  set loose {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  report supply/pins "[llength $loose] supply pins on no net [lrange $loose 0 3]" [expr {[llength $loose] == 0}]
  set supplies {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      lappend supplies [$net getName]
    }
  }
  report supply/nets "[llength $supplies] supply nets $supplies" [expr {[llength $supplies] >= 2}]
  foreach name $supplies {
    if {[catch {check_power_grid -net $name} message]} {
      report supply/$name "check_power_grid: $message" 0
    } else {
      report supply/$name "check_power_grid clean" 1
    }
  }
}

# Outline, frozen at both levels
section outline {
  lassign $outline width height
  set matches [expr {abs($die_width - $width) < 0.001 && abs($die_height - $height) < 0.001}]
  report outline "[format %.3f $die_width] x [format %.3f $die_height] um, frozen $width x $height" $matches
}

# Aspect ratio
section aspect {
  lassign $aspect_range low high
  if {$level eq "sfs_slice"} {
    set aspect [expr {$die_height / $die_width}]
    set shape "height to width"
  } else {
    set aspect [expr {$die_width / $die_height}]
    set shape "width to height"
  }
  report aspect "[format %.3f $aspect] $shape, $low to $high" [expr {$aspect >= $low && $aspect <= $high}]
}

# Routing layers
section layers {
  set max_layer [setting max_route_layer]
  report layers/setting "max_route_layer $max_layer, target $target_layer" [expr {$max_layer eq $target_layer}]
  set tech [ord::get_db_tech]
  set top_level [[$tech findLayer $target_layer] getRoutingLevel]
  set high {}
  foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
          lappend high [$bterm getName]
        }
      }
    }
  }
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
          lappend high [$net getName]
        }
      }
    }
  }
  set high [lsort -unique $high]
  report layers/shapes "[llength $high] pins or supply nets above $target_layer [lrange $high 0 4]" [expr {[llength $high] == 0}]

  # Decode the routed wires of every signal and clock net
  set routed 0
  set high_nets {}
  set decoder [odb::dbWireDecoder]
  set end_code $::odb::dbWireDecoder_END_DECODE
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
      continue
    }
    incr routed
    $decoder begin $wire
    for {set code [$decoder next]} {$code != $end_code} {set code [$decoder next]} {
      if {$code == $::odb::dbWireDecoder_VIA} {
        set layer [[$decoder getVia] getTopLayer]
      } elseif {$code == $::odb::dbWireDecoder_TECH_VIA} {
        set layer [[$decoder getTechVia] getTopLayer]
      } else {
        set layer [$decoder getLayer]
      }
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        lappend high_nets [$net getName]
        break
      }
    }
  }
  if {$stage eq "final"} {
    report layers/wires "$routed routed nets, [llength $high_nets] with wires above $target_layer [lrange $high_nets 0 4]" \
      [expr {$routed > 0 && [llength $high_nets] == 0}]
  } else {
    report layers/wires "$routed routed nets at placement, [llength $high_nets] with wires above $target_layer" \
      [expr {[llength $high_nets] == 0}]
  }
}

# Macro halos and channels
section macros {
  set expected [expr {$level eq "sfs_slice" ? 8 : 16}]
  report macros/count "[llength $macros] $macro_master, expected $expected" [expr {[llength $macros] == $expected}]
  if {[llength $macros] == 0} {
    error "no $macro_master in the database"
  }
  set halo [setting macro_halo]
  report macros/halo_setting "macro_halo $halo um, target 2" [expr {abs($halo - 2.0) < 0.001}]

  # Keep standard cells out of every macro's halo
  set intruders 0
  foreach inst $cells {
    set cell_box [$inst getBBox]
    foreach macro $macros {
      set box [$macro getBBox]
      set margin [expr {round($halo * $dbu)}]
      if {[$cell_box xMax] > [$box xMin] - $margin && [$cell_box xMin] < [$box xMax] + $margin &&
          [$cell_box yMax] > [$box yMin] - $margin && [$cell_box yMin] < [$box yMax] + $margin} {
        incr intruders
        break
      }
    }
  }
  report macros/keepout "$intruders cells inside a ${halo} um halo" [expr {$intruders == 0}]

  # Measure the channel in front of each macro's pin edge
  set narrowest_front 1e9
  foreach macro $macros {
    set box [$macro getBBox]
    set pins_east [expr {[$macro getOrient] in {MY R180}}]
    set front [expr {double($pins_east ? [$core xMax] - [$box xMax] : [$box xMin] - [$core xMin]) / $dbu}]
    foreach other $macros {
      set other_box [$other getBBox]
      if {$other eq $macro || [$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} {
        continue
      }
      if {$pins_east && [$other_box xMin] >= [$box xMax]} {
        set front [expr {min($front, double([$other_box xMin] - [$box xMax]) / $dbu)}]
      } elseif {!$pins_east && [$other_box xMax] <= [$box xMin]} {
        set front [expr {min($front, double([$box xMin] - [$other_box xMax]) / $dbu)}]
      }
    }
    set narrowest_front [expr {min($narrowest_front, $front)}]
  }
  report macros/pin_channel "narrowest [format %.2f $narrowest_front] um in front of macro pins, target $pin_channel" \
    [expr {$narrowest_front >= $pin_channel - 0.01}]

  # Keep two halos between neighbouring macros and every macro inside the core
  set narrowest_gap 1e9
  set outside 0
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      incr outside
    }
    foreach other $macros {
      if {$other eq $macro} {
        continue
      }
      set other_box [$other getBBox]
      set x_gap [expr {max([$other_box xMin] - [$box xMax], [$box xMin] - [$other_box xMax])}]
      set y_gap [expr {max([$other_box yMin] - [$box yMax], [$box yMin] - [$other_box yMax])}]
      set narrowest_gap [expr {min($narrowest_gap, double(max($x_gap, $y_gap)) / $dbu)}]
    }
  }
  report macros/spacing "narrowest [format %.2f $narrowest_gap] um between macros, target [expr {2 * $halo}]" \
    [expr {$narrowest_gap >= 2 * $halo - 0.01}]
  report macros/inside_core "$outside macros outside the core" [expr {$outside == 0}]

  # Orientation by column, west to east
  set columns [lsort -integer -unique [lmap macro $macros {[$macro getBBox] xMin}]]
  set wrong {}
  foreach macro $macros {
    set column [lsearch $columns [[$macro getBBox] xMin]]
    set expected_orient [lindex $macro_columns $column]
    if {[$macro getOrient] ne $expected_orient} {
      lappend wrong "[$macro getName]:[$macro getOrient]"
    }
  }
  report macros/orientation "[llength $columns] columns, [llength $wrong] macros off $macro_columns [lrange $wrong 0 3]" \
    [expr {[llength $columns] == [llength $macro_columns] && [llength $wrong] == 0}]
}

# Utilization of the area left after macros, slices and their halos
section utilization {
  set halo [setting macro_halo]
  set cell_area 0.0
  foreach inst $cells {
    set box [$inst getBBox]
    set cell_area [expr {$cell_area + double([$box getDX]) * [$box getDY]}]
  }
  set free [expr {double([$core dx]) * [$core dy]}]
  foreach macro [concat $macros $blocks] {
    set box [$macro getBBox]
    set margin [expr {$halo * $dbu}]
    set free [expr {$free - ([$box getDX] + 2 * $margin) * ([$box getDY] + 2 * $margin)}]
  }
  set utilization [expr {100.0 * $cell_area / $free}]
  set figure "[format %.1f $utilization]% of [format %.0f [expr {$free / $dbu / $dbu}]] um2"

  # Revision B sets the slice outline at 54%, and revision A keeps that
  # outline with fewer cells. The target is a starting figure, so the clock
  # tree and repair cells of a final database are only reported.
  if {$level eq "sfs_slice" && $stage eq "placed"} {
    if {$rev eq "b"} {
      set passed [expr {$utilization >= 51.0 && $utilization <= 57.0}]
      set target "51 to 57%"
    } else {
      set passed [expr {$utilization <= 57.0}]
      set target "at most 57%"
    }
    report utilization "$figure, target $target" $passed
  } else {
    note utilization "$figure, no target at this level and stage"
  }
}

# Count logic cells and SLVT cells, leaving out taps, fill and decaps
proc vt_counts {block} {
  set total 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match ENDCAP* [$master getType]]} {
      continue
    }
    incr total
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  return [list $total $slvt]
}

# SLVT share of cells, per level and over the whole block
section slvt {
  lassign [vt_counts $block] total slvt
  set share [expr {$total > 0 ? 100.0 * $slvt / $total : 100.0}]
  report slvt/$level "[format %.1f $share]% ($slvt of $total cells), at most 28%" [expr {$total > 0 && $share <= 28.0}]
  if {$level eq "sfs_top"} {
    set slice_database [expr {[info exists ::env(SLICE_DB)] ? $::env(SLICE_DB) : "build/sfs_slice-$rev/[file tail $database]"}]
    if {![file exists $slice_database]} {
      error "the slice database $slice_database is missing"
    }
    set slice_db [odb::dbDatabase_create]
    odb::read_db $slice_db $slice_database
    lassign [vt_counts [[$slice_db getChip] getBlock]] slice_total slice_slvt
    odb::dbDatabase_destroy $slice_db
    set copies 0
    foreach inst $blocks {
      if {[[$inst getMaster] getName] eq "sfs_slice"} {
        incr copies
      }
    }
    set all_total [expr {$total + $copies * $slice_total}]
    set all_slvt [expr {$slvt + $copies * $slice_slvt}]
    set share [expr {$all_total > 0 ? 100.0 * $all_slvt / $all_total : 100.0}]
    report slvt/block "[format %.1f $share]% ($all_slvt of $all_total cells, $copies slices from $slice_database), at most 28%" \
      [expr {$copies == 4 && $share <= 28.0}]
  }
}

# Inter-slice channels
if {$level eq "sfs_top"} {
  section channels {
    set slices {}
    foreach inst $blocks {
      if {[[$inst getMaster] getName] eq "sfs_slice"} {
        dict set slices [$inst getName] $inst
      }
    }
    report slices/count "[dict size $slices] slices, expected 4" [expr {[dict size $slices] == 4}]
    foreach {north south} {u_slice0 u_slice1 u_slice2 u_slice3} {
      set north_box [[dict get $slices $north] getBBox]
      set south_box [[dict get $slices $south] getBBox]
      set gap [expr {[$north_box yMin] - [$south_box yMax]}]
      report channels/$north-$south "[format %.3f [expr {double($gap) / $dbu}]] um, target more than 0 and at most 12" \
        [expr {$gap > 0 && $gap <= round(12.0 * $dbu)}]
    }
    set wrong {}
    foreach {name orient} {u_slice0 R0 u_slice1 MX u_slice2 R0 u_slice3 MX} {
      if {[[dict get $slices $name] getOrient] ne $orient} {
        lappend wrong "$name:[[dict get $slices $name] getOrient]"
      }
    }
    report slices/orientation "[llength $wrong] slices off R0 north and MX south $wrong" [expr {[llength $wrong] == 0}]
  }
}

# Pin edges
section pins {
  set tolerance [expr {round(1.0 * $dbu)}]
  foreach {patterns edge span} $pin_edges {
    set count 0
    set wrong {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      set matched 0
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set matched 1
        }
      }
      if {!$matched || [$bterm getSigType] in {POWER GROUND}} {
        continue
      }
      incr count
      set pins [$bterm getBPins]
      if {[llength $pins] == 0} {
        lappend wrong "$name:unplaced"
        continue
      }
      set box [[lindex $pins 0] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      switch -- $edge {
        west { set on_edge [expr {$x - [$die xMin] <= $tolerance}] }
        east { set on_edge [expr {[$die xMax] - $x <= $tolerance}] }
        south { set on_edge [expr {$y - [$die yMin] <= $tolerance}] }
        north { set on_edge [expr {[$die yMax] - $y <= $tolerance}] }
      }
      set in_span 1
      if {$span eq "middle"} {
        set fraction [expr {double($x - [$die xMin]) / [$die dx]}]
        set in_span [expr {$fraction >= 0.2 && $fraction <= 0.8}]
      } elseif {$span eq "south_half"} {
        set in_span [expr {$y - [$die yMin] <= [$die dy] / 2}]
      }
      if {!$on_edge || !$in_span} {
        lappend wrong $name
      }
    }
    set label "pins/[string trimright [lindex $patterns 0] *]"
    report $label "[llength $wrong] of $count pins ([lindex $patterns 0] ...) off the edge [lrange $wrong 0 3]" \
      [expr {$count > 0 && [llength $wrong] == 0}]
  }
}

# Pin spans that the flow settings give each group
section pins/spans {
  set tolerance 1.0
  set grouped {}
  foreach {edge span patterns} [setting pin_groups] {
    lassign $span low high
    set count 0
    set wrong {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[$bterm getSigType] in {POWER GROUND} || [dict exists $grouped $name]} {
        continue
      }
      set matched 0
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set matched 1
        }
      }
      if {!$matched} {
        continue
      }
      dict set grouped $name $edge
      incr count
      set pins [$bterm getBPins]
      if {[llength $pins] == 0} {
        lappend wrong "$name:unplaced"
        continue
      }
      set box [[lindex $pins 0] getBBox]
      set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
      set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
      switch -- $edge {
        left { lassign [list [expr {$x <= $tolerance}] $y] on_edge position }
        right { lassign [list [expr {$die_width - $x <= $tolerance}] $y] on_edge position }
        bottom { lassign [list [expr {$y <= $tolerance}] $x] on_edge position }
        top { lassign [list [expr {$die_height - $y <= $tolerance}] $x] on_edge position }
        default { error "pin_groups names an unknown edge '$edge'" }
      }
      if {!$on_edge || $position < $low - $tolerance || $position > $high + $tolerance} {
        lappend wrong "$name:[format %.1f $position]"
      }
    }
    report pins/$edge:$low-$high "[llength $wrong] of $count pins ([lindex $patterns 0] ...) outside the span [lrange $wrong 0 3]" \
      [expr {$count > 0 && [llength $wrong] == 0}]
  }

  # Every signal pin must belong to a group
  set stray {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $grouped [$bterm getName]]} {
      lappend stray [$bterm getName]
    }
  }
  report pins/grouped "[dict size $grouped] pins in a group, [llength $stray] in none [lrange $stray 0 3]" [expr {[llength $stray] == 0}]
}

# Follow a net back to the port or instance pin that drives it
proc net_driver {net} {
  if {$net eq "NULL"} {
    return {}
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list iterm $iterm]
    }
  }
  return {}
}

# Follow a clock pin back through buffers and gates to its port
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 100} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq {}} {
      return "undriven"
    }
    lassign $driver kind object
    if {$kind eq "port"} {
      return $object
    }
    set inst [$object getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL" || [[$inst getMaster] isBlock]} {
      return "[$inst getName]/[[$object getMTerm] getName]"
    }
    set net [$input getNet]
  }
  return "loop"
}

proc signal_inputs {inst} {
  set inputs {}
  foreach term [$inst getITerms] {
    if {[$term isInputSignal]} {
      lappend inputs $term
    }
  }
  return $inputs
}

# Scan chains, traced back from each scan output
section scan {
  set sync_patterns [setting scan_exclude]
  set chains 0
  set problems {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
      continue
    }
    set net [$bterm getNet]
    set flops {}
    set clocks {}
    set start ""
    for {set steps 0} {$steps < 200000} {incr steps} {
      set driver [net_driver $net]
      if {$driver eq {}} {
        set start "undriven"
        break
      }
      lassign $driver kind object
      if {$kind eq "port"} {
        set start $object
        break
      }
      set inst [$object getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        # A hardened slice passes chain n from its scan_in[n] to its scan_out[n]
        if {![regexp {^scan_out\[(\d+)\]$} [[$object getMTerm] getName] -> inner]} {
          set start "[$inst getName]/[[$object getMTerm] getName]"
          break
        }
        lappend clocks [clock_port [$inst findITerm clk]]
        lappend flops [$inst getName]
        set net [[$inst findITerm "scan_in\[$inner\]"] getNet]
      } elseif {[$inst findITerm SI] ne "NULL"} {
        lappend flops [$inst getName]
        lappend clocks [clock_port [$inst findITerm CLK]]
        set net [[$inst findITerm SI] getNet]
      } elseif {[llength [signal_inputs $inst]] == 1} {
        set net [[lindex [signal_inputs $inst] 0] getNet]
      } else {
        set start "[$inst getName] ([$master getName])"
        break
      }
    }
    set clocks [lsort -unique $clocks]
    set synchronizers {}
    foreach name $flops {
      foreach pattern $sync_patterns {
        if {[string match $pattern $name]} {
          lappend synchronizers $name
        }
      }
    }
    set last [lindex $flops 0]
    set ends_on_first_stage [string match *sync_stage1* $last]
    set good [expr {$start eq "scan_in\[$index\]" && [llength $flops] > 0 && [llength $clocks] == 1 &&
                    [llength $synchronizers] == 0 && !$ends_on_first_stage}]
    if {$good} {
      incr chains
    }
    report scan/chain$index "[llength $flops] elements from $start, clocks $clocks, [llength $synchronizers] synchronizer stages" $good
  }
  report scan/chains "$chains stitched chains, expected $chain_count" [expr {$chains == $chain_count}]
}

finish

# Floorplan
source flow/scripts/load.tcl
source flow/scripts/scan.tcl

# Read the netlist
read_verilog $build/1_synth.v
link_design $top_module
read_sdc $::env(SDC_FILE)

# Derive the outline and macro sites
source flow/scripts/macros_$level.tcl
puts [format "floorplan: die %.3f x %.3f um" $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# Swap flops for scan flops
swap_scan_flops

# Place macros
set block [ord::get_db_block]
foreach {name orient x y} $macro_places {
  set inst [$block findInst $name]
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %s %s at %.3f %.3f" $name $orient $x $y]
}

# Cap the density in the pin channels when asked. Note that with a cap of
# 60% the detailed placer did not finish on the slice.
foreach box [expr {$channel_density < 100 ? $channel_boxes : {}}] {
  lassign $box x1 y1 x2 y2
  set blockage [odb::dbBlockage_create $block [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] \
    [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]]
  $blockage setMaxDensity $channel_density
}

# Place pins
place_pin -pin_name $clock_port -layer M5 -location [list [expr {$die_width / 2}] 0] -force_to_die_boundary
foreach {edge span patterns} $pin_groups {
  lassign $span low high
  set names {}
  set position $low
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      set name [get_full_name $port]
      if {$name eq $clock_port} {
        continue
      }

      # Place ports that drive nothing by hand, since the pin placer puts
      # them outside their group's region.
      set bterm [$block findBTerm $name]
      if {[llength [[$bterm getNet] getITerms]] == 0} {
        set layer [expr {$edge in {top bottom} ? "M5" : "M4"}]
        set location [dict get [list \
          top [list $position $die_height] bottom [list $position 0] \
          left [list 0 $position] right [list $die_width $position]] $edge]
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        set position [expr {$position + 1.0}]
        continue
      }
      lappend names $name
    }
  }
  set_io_pin_constraint -region $edge:$position-$high -pin_names $names
}
place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.288

# Insert tap and end cells
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Report the free area
set free_area 0
foreach row [[ord::get_db_block] getRows] {
  set box [$row getBBox]
  set free_area [expr {$free_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}
set cell_area 0
foreach inst [[ord::get_db_block] getInsts] {
  set inst_master [$inst getMaster]
  if {[$inst_master isBlock] || [string match TAPCELL* [$inst_master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$inst_master getWidth]] * [ord::dbu_to_microns [$inst_master getHeight]]}]
}
set report [open $build/reports/floorplan.txt w]
puts $report [format "die_um %.3f x %.3f" $die_width $die_height]
puts $report [format "free_area_um2 %.1f" $free_area]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "utilization_pct %.1f" [expr {100.0 * $cell_area / $free_area}]]
close $report
puts [exec cat $build/reports/floorplan.txt]

write_db $build/2_floorplan.odb.tmp

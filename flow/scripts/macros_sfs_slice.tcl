# Slice macro cluster

set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in $macro_masters} {
    lappend macros [$inst getName]
  }
}
set macros [lsort -dictionary $macros]
set master [[ord::get_db] findMaster [lindex $macro_masters 0]]
set macro_width [ord::dbu_to_microns [$master getWidth]]
set macro_height [ord::dbu_to_microns [$master getHeight]]
set column_count [llength $column_orients]
set row_count [expr {[llength $macros] / $column_count}]
puts "floorplan: [llength $macros] macros in $row_count rows of $column_count"

proc snap {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

# Size the west strip from the free area, with the two pin channels inside
set core_height [expr {$row_count * ($macro_height + 2 * $macro_halo)}]
set channel_area [expr {($column_count / 2) * ($pin_channel - 2 * $macro_halo) * $core_height}]
set free_area [expr {$sizing_cell_area / $sizing_utilization}]
set west_strip [expr {($free_area - $channel_area) / $core_height + $macro_halo}]
puts [format "floorplan: west strip %.2f um for %.0f um2 of free area" $west_strip $free_area]

# Pairs of columns face a pin channel, and the middle pair stands back to back
set column_x {}
set x [expr {$core_margin + $west_strip}]
for {set column 0} {$column < $column_count} {incr column} {
  lappend column_x [snap $x 0.054]
  set x [expr {[lindex $column_x end] + $macro_width}]
  set x [expr {$x + ($column % 2 == 0 ? $pin_channel : $back_to_back_gap)}]
}
set row_y {}
set y [expr {$core_margin + $macro_halo}]
for {set row 0} {$row < $row_count} {incr row} {
  lappend row_y [snap $y 0.048]
  set y [expr {[lindex $row_y end] + $macro_height + 2 * $macro_halo}]
}
set die_width [snap [expr {[lindex $column_x end] + $macro_width + $macro_halo + $core_margin}] 0.054]
set die_height [snap [expr {[lindex $row_y end] + $macro_height + $macro_halo + $core_margin}] 0.27]

# List sites, south row first, west to east
set macro_places {}
set slot 0
foreach name $macros {
  set column [expr {$slot % $column_count}]
  set row [expr {$slot / $column_count}]
  lappend macro_places $name [lindex $column_orients $column] [lindex $column_x $column] [lindex $row_y $row]
  incr slot
}

# Mark the pin channels between facing columns
set channel_boxes {}
for {set column 0} {$column < $column_count} {incr column 2} {
  set low [expr {[lindex $column_x $column] + $macro_width + $macro_halo}]
  set high [expr {[lindex $column_x [expr {$column + 1}]] - $macro_halo}]
  lappend channel_boxes [list $low $core_margin $high [expr {$die_height - $core_margin}]]
}

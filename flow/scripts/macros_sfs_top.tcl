# Top spine and slices

proc snap {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

lassign [master_size [lindex $blocks 0]] slice_width slice_height
lassign [master_size [lindex $macro_masters 0]] macro_width macro_height

# Lay out west to east: edge strip, slice pair, spine, slice pair, edge strip
set spine_width [expr {4 * $macro_width + 2 * $pin_channel + $back_to_back_gap}]
set west_slice_x [snap [expr {$core_margin + $edge_strip}] 0.054]
set spine_x [snap [expr {$west_slice_x + $slice_width + $slice_gap}] 0.054]
set east_slice_x [snap [expr {$spine_x + $spine_width + $slice_gap}] 0.054]
set die_width [snap [expr {$east_slice_x + $slice_width + $edge_strip + $core_margin}] 0.054]

# Stack each pair with a channel between, inside the north and south bands
set south_slice_y [snap [expr {$core_margin + $edge_band}] 0.27]
set north_slice_y [snap [expr {$south_slice_y + $slice_height + $slice_channel}] 0.27]
set die_height [snap [expr {$north_slice_y + $slice_height + $edge_band + $core_margin}] 0.27]

# Put every slice pin on the top's tracks: x on the M5 pitch, and y on the
# M4 pitch for the R0 slices and half a pitch off it for the MX slices, whose
# mirrored pins otherwise fall between tracks (DRT-0073 at detailed routing)
set west_slice_x [snap $west_slice_x 0.048]
set east_slice_x [snap $east_slice_x 0.048]
set south_slice_y [expr {[snap [expr {$south_slice_y - 0.024}] 0.048] + 0.024}]

# Snap the north row down from the south one, so that the channel between
# the slices of a pair stays at most slice_channel on the track grid
set north_slice_y [expr {floor(($south_slice_y + $slice_height + $slice_channel) / 0.048 + 1e-6) * 0.048}]

# Place the slices at the corners, the south ones mirrored so that their
# south pins face the channel too
set macro_places {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ni $blocks} {
    continue
  }
  regexp {(\d+)$} [$inst getName] -> index
  set x [expr {$index < 2 ? $west_slice_x : $east_slice_x}]
  if {$index % 2 == 0} {
    lappend macro_places [$inst getName] R0 $x $north_slice_y
  } else {
    lappend macro_places [$inst getName] MX $x $south_slice_y
  }
}

# Place target macros in four rows, each quadrant beside its slice
set spine_height [expr {4 * $macro_height + 2 * 2 * $macro_halo + $slice_channel}]
set spine_y [expr {($die_height - $spine_height) / 2}]
# Snap each row from the snapped row below it, so that no gap rounds short
set row_y [list [snap $spine_y 0.048]]
lappend row_y [snap [expr {[lindex $row_y 0] + $macro_height + 2 * $macro_halo}] 0.048]
lappend row_y [snap [expr {[lindex $row_y 1] + $macro_height + $slice_channel}] 0.048]
lappend row_y [snap [expr {[lindex $row_y 2] + $macro_height + 2 * $macro_halo}] 0.048]
set column_x {}
set x $spine_x
for {set column 0} {$column < 4} {incr column} {
  lappend column_x [snap $x 0.054]
  set x [expr {[lindex $column_x end] + $macro_width}]
  set x [expr {$x + ($column % 2 == 0 ? $pin_channel : $back_to_back_gap)}]
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ni $macro_masters} {
    continue
  }
  set name [$inst getName]
  if {![regexp {g_slice\\?\[(\d)\\?\].*g_buffer\\?\[(\d)\\?\].*g_half\\?\[(\d)\\?\]} $name -> slice buffer half]} {
    error "floorplan: no quadrant for $name"
  }
  set column [expr {($slice >= 2 ? 2 : 0) + $buffer}]
  set row [expr {($slice % 2 == 0 ? 2 : 0) + $half}]
  lappend macro_places $name [lindex $column_orients $column] \
    [lindex $column_x $column] [lindex $row_y $row]
}

# Mark the spine pin channels
set channel_boxes {}
foreach column {0 2} {
  set low [expr {[lindex $column_x $column] + $macro_width + $macro_halo}]
  set high [expr {[lindex $column_x [expr {$column + 1}]] - $macro_halo}]
  lappend channel_boxes [list $low [lindex $row_y 0] $high [expr {[lindex $row_y 3] + $macro_height}]]
}

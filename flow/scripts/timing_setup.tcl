# Timing setup

if {![info exists ::scan_controls_free]} {
  set ::scan_controls_free 1
}
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_routing_layers -signal M2-$max_route_layer -clock M4-$max_route_layer

set dont_use_cells {}
foreach pattern $synth_dont_use {
  foreach cell [get_lib_cells -quiet */$pattern] {
    lappend dont_use_cells $cell
  }
}
set_dont_use $dont_use_cells

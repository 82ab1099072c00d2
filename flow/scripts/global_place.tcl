# Global placement
source flow/scripts/load.tcl
source flow/scripts/scan.tcl
read_db $build/2_pdn.odb
# Hold the scan controls constant here, since timing-driven placement
# failed to buffer the free scan enable at the top (RSZ-2008)
set ::scan_controls_free 0
source flow/scripts/timing_setup.tcl

# Place for timing
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

# Stitch chains by location
stitch_scan_chains
global_connect

write_db $build/3_1_global_place.odb.tmp

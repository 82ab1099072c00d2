# Power grid
source flow/scripts/load.tcl
read_db $build/2_floorplan.odb

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build rails and straps
# A level may move its M5 straps off the ends of short rows, where pdngen
# drops the rail vias of a strap that only grazes the row (PDN-0195).
set m5_offset [expr {[info exists strap_offset_m5] ? $strap_offset_m5 : 0.3}]
define_pdn_grid -name core -voltage_domains CORE -pins $pdn_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Cover the top with M7 straps and join each slice's M6 pins from them. The
# via arrays between M6 and M7 need a wider cut pitch than pdngen picks, or
# they break the via spacing rule.
if {[llength $blocks] > 0} {
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch $strap_pitch_m7 -offset 1.0
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
  define_pdn_grid -name blocks -voltage_domains CORE -macro -cells $blocks -halo [lrepeat 4 $macro_halo]
  add_pdn_connect -grid blocks -layers {M6 M7} -cut_pitch {0.34 0.08}
}

# Join macro rails from the M5 straps
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters \
  -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# Check every supply net
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $build/2_pdn.odb.tmp

# Design setup

set level $::env(LEVEL)
set rev $::env(REV)
set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
source flow/$level.tcl
set_thread_count $::env(THREADS)

# Read technology, cells, macros and hardened blocks
set vt_tags {RVT R LVT L SLVT SL}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $logic_vts {
  read_lef $platform/lef/asap7sc7p5t_28_[dict get $vt_tags $vt]_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef [file join $platform lef $master.lef]
}
foreach block $blocks {
  read_lef build/$block-$rev/$block.lef
}

# Read timing at one corner, or at several with CORNERS set
source $platform/liberty_suppressions.tcl
set lib_dir $platform/lib/NLDM
set timing_corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : $corner}]
if {[llength $timing_corners] > 1} {
  define_corners {*}$timing_corners
}
foreach timing_corner $timing_corners {
  set corner_args [expr {[llength $timing_corners] > 1 ? [list -corner $timing_corner] : {}}]
  foreach vt $logic_vts {
    foreach group {AO_%s_%s_nldm_211120 INVBUF_%s_%s_nldm_220122 OA_%s_%s_nldm_211120 SIMPLE_%s_%s_nldm_211120} {
      read_liberty {*}$corner_args $lib_dir/asap7sc7p5t_[format $group $vt $timing_corner].lib.gz
    }
  }
  read_liberty {*}$corner_args $lib_dir/asap7sc7p5t_SEQ_${flop_vt}_${timing_corner}_nldm_220123.lib
  foreach master $macro_masters {
    read_liberty {*}$corner_args [file join $lib_dir $master.lib]
  }
  foreach block $blocks {
    read_liberty {*}$corner_args build/$block-$rev/${block}_$timing_corner.lib
  }
}

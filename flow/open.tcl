set design $::env(DESIGN)
set project $::env(PROJECT_DIR)
set build $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
source $project/flow/$design/settings.tcl

# TECHNOLOGY AND CELLS
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
foreach block $block_views {
  read_lef $build/../$block/views/$block.lef
}

# TIMING
# One corner a session, SS unless asked. Repair stages load SS and FF
# together (CORNERS). Standard cells come first, so that the session takes
# their units (ps, fF). The memories have a typical view only.
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
} elseif {[info exists ::env(CORNER)]} {
  set corners [list $::env(CORNER)]
} else {
  set corners SS
}
set corner [lindex $corners 0]
source $platform/liberty_suppressions.tcl
if {[llength $corners] > 1} {
  define_corners {*}[string tolower $corners]
}
foreach library_corner $corners {
  set option [expr {[llength $corners] > 1 ? [list -corner [string tolower $library_corner]] : {}}]
  foreach vt {LVT RVT SLVT} {
    read_liberty {*}$option $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${library_corner}_nldm_220123.lib
    read_liberty {*}$option $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${library_corner}_nldm_220122.lib.gz
    foreach group {AO OA SIMPLE} {
      read_liberty {*}$option $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${library_corner}_nldm_211120.lib.gz
    }
  }
  foreach macro $macro_masters {
    read_liberty {*}$option $platform/lib/NLDM/$macro.lib
  }
  foreach block $block_views {
    read_liberty {*}$option $build/../$block/views/${block}_[string tolower $library_corner].lib
  }
}

# The platform bars the weakest sizes. DFFHQx4 has no scan twin, and SDFL,
# falling-edge flops and integrated gates are placed only on purpose.
proc bar_cells {} {
  global platform
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDFL* DFFL* ICG*}
  source $platform/setRC.tcl
}

proc open_stage {stage} {
  global build
  read_db $build/$stage.odb
  bar_cells
}

proc save_stage {stage} {
  global build
  write_db $build/$stage.odb
}

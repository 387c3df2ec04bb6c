# called from the layout flow and its scripts:
#   kit_lefs, kit_libs CORNER, macro_view MACRO VIEW, read_kit_lefs, read_kit_libs CORNER, read_constraints SDC,
#   repair_hold MARGIN

# asap7 as installed with the flow scripts
if {![info exists ::env(PLATFORM_DIR)]} {
  set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
}
set ::platform $::env(PLATFORM_DIR)
set ::site asap7sc7p5t
set ::tap_master TAPCELL_ASAP7_75t_R
set ::row_height 0.27
set ::site_width 0.054

# macro origins: x on sites (0.054) and M5 tracks (0.048), y on rows (0.27) and M4 tracks (0.048)
set ::macro_grid_x 0.432
set ::macro_grid_y 2.16

# corner names in the library files
array set ::corner_tag {slow SS fast FF typical TT}

proc kit_lefs {} {
  set lefs [list $::platform/lef/asap7_tech_1x_201209.lef]
  foreach vt $::vts {
    lappend lefs $::platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $::macros {
    lappend lefs [macro_view $macro lef]
  }
  return $lefs
}

proc kit_libs {corner} {
  set tag $::corner_tag($corner)
  set libs {}
  foreach vt $::vts {
    # The kit holds two fast RVT SIMPLE libraries; the platform's own lists take the older one, and so does this.
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      lappend libs [lindex [lsort [glob $::platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_*.lib*]] 0]
    }
  }
  foreach macro $::macros {
    lappend libs [macro_view $macro $corner]
  }
  return $libs
}

# the kit's memories have a typical view only; hardened blocks have one a corner
proc macro_view {macro view} {
  if {[info exists ::block_views($macro)]} {
    set dir $::block_views($macro)
    if {$view eq "lef"} {
      return $dir/$macro.lef
    }
    return $dir/${macro}_$view.lib
  }
  if {$view eq "lef"} {
    return $::platform/lef/$macro.lef
  }
  return $::platform/lib/NLDM/$macro.lib
}

proc read_kit_lefs {} {
  foreach lef [kit_lefs] {
    read_lef $lef
  }
}

proc read_kit_libs {corner} {
  foreach lib [kit_libs $corner] {
    read_liberty $lib
  }
  source $::platform/liberty_suppressions.tcl
}

# wire values, layers and the cells that repair may not use
proc read_constraints {sdc} {
  read_sdc $sdc
  source $::platform/setRC.tcl
  # the platform leaves M8 and M9 without resistance, which stops drop analysis of the top's grid
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_routing_layers -signal $::min_layer-$::max_layer -clock $::min_clock_layer-$::max_layer
  set_dont_use $::dont_use
  source tools/pnr_repair.tcl
}

# The kit's hold buffers (delay cells, HB1xp67 to HB4xp67) are barred with the other small cells, and freed for hold
# repair alone: one of them gives an end the delay of two or three plain buffers. Setup and slew repair never
# take them.
set ::hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
proc repair_hold {margin} {
  set cells [get_lib_cells [lmap name $::hold_cells { string cat */ $name }]]
  unset_dont_use $cells
  repair_timing -hold -hold_margin $margin
  set_dont_use $cells
}

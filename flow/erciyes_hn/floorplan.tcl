source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lib/reports.tcl
source flow/lib/pins.tcl
load_setup erciyes_hn

read_kit_lefs
read_kit_libs slow
read_verilog $netlist
link_design $design

lassign [master_size hn_slice] slice_width slice_height
set die_area [list 0 0 [expr {2 * $slice_width + $spine_width}] [expr {2 * $slice_height + $channel}]]
lassign $die_area die_x0 die_y0 die_x1 die_y1
initialize_floorplan -die_area $die_area -core_area $die_area -site $site
source $platform/openRoad/make_tracks.tcl
read_constraints $sdc

# scan flops in place of plain ones; the TAP is not scanned
source flow/lib/scan.tcl
scan_swap -exclude $scan_exclude

# slices at the corners, the east ones mirrored so that every slice's pins face the spine
set slices [insts_of_master hn_slice]
if {[llength $slices] != 4} {
  error "expected four slices, found [llength $slices]"
}
foreach slice $slices index {0 1 2 3} {
  set east [expr {$index % 2}]
  set north [expr {$index / 2}]
  set x [expr {$east ? $die_x1 - $slice_width : $die_x0}]
  set y [expr {$north ? $die_y1 - $slice_height : $die_y0}]
  place_on_grid $slice $x $y [expr {$east ? "MY" : "R0"}]
}
set spine_x0 [expr {$die_x0 + $slice_width}]
set spine_x1 [expr {$die_x1 - $slice_width}]

# die-to-die buffers: two back-to-back pairs at the south end of the spine, above the pin flops
set buffers [insts_of_master fakeregfile_128x64]
if {[llength $buffers] != 4} {
  error "expected four die-to-die buffer macros, found [llength $buffers]"
}
lassign [master_size fakeregfile_128x64] buffer_width buffer_height
set west_x [expr {($spine_x0 + $spine_x1) / 2.0 - $buffer_width - $macro_grid_x}]
foreach {west east} $buffers pair {0 1} {
  set y [expr {$die_y0 + $buffer_offset + $pair * ($buffer_height + $buffer_pair_space)}]
  set origin [place_on_grid $west $west_x $y R0]
  place_on_grid $east [expr {[lindex $origin 0] + $buffer_width}] $y MY
  # The grid puts the west buffer's pins on M5 tracks, where the router stacks their vias into each other (800
  # violations at that edge). Half a track off them, as the east buffer's pins are, it staggers the vias.
  [[ord::get_db_block] findInst $west] setPlacementStatus PLACED
  place_macro -macro_name $west -location [list [expr {[lindex $origin 0] + $buffer_pin_shift}] [lindex $origin 1]] \
    -orientation R0 -exact
}

# Rows only in the spine, clear of the slices' pin edges, and a row short of the north and south edges so
# that no rail reaches past the outline.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set site_dbu [expr {round($site_width * $dbu)}]
set row_x0 [expr {int(ceil(($spine_x0 + $macro_halo) * $dbu / $site_dbu)) * $site_dbu}]
set row_x1 [expr {int(floor(($spine_x1 - $macro_halo) * $dbu / $site_dbu)) * $site_dbu}]
set row_y0 [expr {round(($die_y0 + $row_height) * $dbu)}]
set row_y1 [expr {round(($die_y1 - 2 * $row_height) * $dbu)}]
foreach row [$block getRows] {
  set name [$row getName]
  set row_site [$row getSite]
  set orient [$row getOrient]
  set y [lindex [$row getOrigin] 1]
  odb::dbRow_destroy $row
  if {$y >= $row_y0 && $y <= $row_y1} {
    odb::dbRow_create $block $name $row_site $row_x0 $y $orient HORIZONTAL \
      [expr {($row_x1 - $row_x0) / $site_dbu}] $site_dbu
  }
}

# mesh and die-to-die pins on the south edge in the mesh stop's order; the rest on the north edge
set south_pins {}
set in [open $south_pin_list]
foreach line [split [read $in] \n] {
  if {$line ne ""} {
    lappend south_pins $line
  }
}
close $in
set north_pins {}
foreach port [get_ports *] {
  set name [get_name $port]
  if {$name ni $south_pins} {
    lappend north_pins $name
  }
}
set south_region "bottom:[expr {$spine_x0 + 2.0}]-[expr {$spine_x1 - 2.0}]"
set north_region "top:[expr {$spine_x0 + 2.0}]-[expr {$spine_x1 - 2.0}]"
set_io_pin_constraint -region $south_region -pin_names $south_pins -group -order
set_io_pin_constraint -region $north_region -pin_names [lsort -dictionary $north_pins]
# a grade of the same block takes its release's pins (pins_from_def), which the constraints above placed
if {[info exists pins_from_def]} {
  place_pins_from_def $pins_from_def
} else {
  place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
}

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2 and the slices' M5 and M6 pattern in the spine. M7 joins the slices' M6 pins and the
# spine's M6 straps to the power-only layers above. M8 and M9 carry both rails in straps of the widest size,
# on a pitch that divides the bump pitch, so every bump pad covers the same straps (see the grid plan).
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $spine_m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2 - $m7_width}] \
  -pitch $m7_pitch -offset $m7_offset
source flow/erciyes_hn/bumps.tcl
lassign [bump_array $die_x1 $die_y1] bump_x0 bump_y0 bump_columns bump_rows
puts "bumps: $bump_columns columns from x = $bump_x0 um, $bump_rows rows from y = $bump_y0 um"
foreach layer {M8 M9} offset [list [strap_offset $bump_y0] [strap_offset $bump_x0]] {
  add_pdn_stripe -grid core -layer $layer -width $top_strap_width \
    -spacing [expr {$top_strap_pitch / 2 - $top_strap_width}] -pitch $top_strap_pitch -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays above M6 break the cut spacing (V6 and V7 want 0.046 um, V8 0.057 um between cuts).
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# slices: the top's M7 straps land on their M6 pins
define_pdn_grid -name slices -macro -cells hn_slice -voltage_domains CORE -grid_over_pg_pins
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

# die-to-die buffers: M5 across their horizontal M4 rails
# The first strap stands 1 um inside the buffer, since one on the pin edge leaves the pins no way in.
define_pdn_grid -name buffers -macro -cells fakeregfile_128x64 -voltage_domains CORE \
  -grid_over_boundary -halo [lrepeat 4 [expr {$macro_halo / 2}]]
add_pdn_stripe -grid buffers -layer M5 -width 0.12 -spacing 0.072 -pitch $buffer_m5_pitch -offset $buffer_m5_offset
add_pdn_connect -grid buffers -layers {M4 M5}
add_pdn_connect -grid buffers -layers {M5 M6}
pdngen

set figures [area_figures]
save_stage floorplan
write_summary floorplan $figures

source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lib/reports.tcl
source flow/lib/pins.tcl
load_setup hn_slice

read_kit_lefs
read_kit_libs slow
read_verilog $netlist
link_design $design

# scan flops in place of plain ones before anything is placed
source flow/lib/scan.tcl
scan_swap

# owner banks: two stacked pairs on the far (west) side, pins facing across the bank channel
# chain table: north edge beside the east bank column, where the collapse unit lands, pins facing east
proc place_macros {core} {
  lassign $core core_x0 core_y0 core_x1 core_y1
  foreach name [concat [insts_of_master fakeram_256x64] [insts_of_master fakeregfile_64x64]] {
    [[ord::get_db_block] findInst $name] setPlacementStatus UNPLACED
  }
  set banks [insts_of_master fakeram_256x64]
  if {[llength $banks] != 4} {
    error "expected four owner banks, found [llength $banks]"
  }
  lassign [master_size fakeram_256x64] bank_width bank_height
  set column_x [list $core_x0 [expr {$core_x0 + $bank_width + $::bank_channel}]]
  set y $core_y0
  foreach {west east} $banks {
    set origin [place_on_grid $west [lindex $column_x 0] $y MY]
    place_on_grid $east [lindex $column_x 1] $y R0
    set y [expr {[lindex $origin 1] + $bank_height}]
  }

  set tables [insts_of_master fakeregfile_64x64]
  if {[llength $tables] != 1} {
    error "expected one chain table, found [llength $tables]"
  }
  set table_height [lindex [master_size fakeregfile_64x64] 1]
  set table_x [expr {[lindex $column_x 1] + $bank_width + 2 * $::macro_halo}]
  set table_y [expr {floor(($core_y1 - $table_height) / $::macro_grid_y) * $::macro_grid_y}]
  place_macro -macro_name [lindex $tables 0] \
    -location [list [expr {round(ceil($table_x / $::macro_grid_x)) * $::macro_grid_x}] $table_y] \
    -orientation MY -exact
  return $column_x
}

# rows a row short of the north and south edges, so that no rail reaches past the outline
proc outline_floorplan {width height} {
  set core [list 0 $::row_height $width [expr {$height - $::row_height}]]
  initialize_floorplan -die_area [list 0 0 $width $height] -core_area $core -site $::site
  return $core
}

proc row_area {} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set area [expr {$area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
  }
  return $area
}

# Outline: the scan netlist fills $utilization of the rows that the macros and their halos leave. Widths step
# by the macro grid across, heights by the macro grid up, and of the outlines within half a point of the
# target the one nearest square is taken.
set dbu [[ord::get_db_block] getDefUnits]
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
# A grade of the same block keeps its release's outline (fixed_outline, width and height in um) and reports the
# share of the rows that its own netlist fills.
if {[info exists fixed_outline]} {
  lassign $fixed_outline die_width die_height
  place_macros [outline_floorplan $die_width $die_height]
  cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
  set outline_fill [expr {$cell_area / [row_area]}]
} else {
  set trials {}
  for {set height_steps 46} {$height_steps <= 56} {incr height_steps} {
    set height [expr {$height_steps * $macro_grid_y}]
    for {set width_steps 220} {$width_steps <= 280} {incr width_steps} {
      set width [expr {$width_steps * $macro_grid_x}]
      if {abs($width - $height) > $macro_grid_y} continue
      place_macros [outline_floorplan $width $height]
      cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
      set fill [expr {$cell_area / [row_area]}]
      if {abs($fill - $utilization) <= 0.005} {
        lappend trials [list [expr {abs($width - $height)}] $width $height $fill]
      }
    }
  }
  if {![llength $trials]} {
    error "no outline gives [expr {100 * $utilization}]% of the rows to $cell_area um2 of cells"
  }
  lassign [lindex [lsort -real -index 0 $trials] 0] skew die_width die_height outline_fill
}
puts [format "outline: %.3f x %.3f um, cells %.1f um2, %.2f%% of the rows" $die_width $die_height $cell_area \
  [expr {100 * $outline_fill}]]
set core_area [outline_floorplan $die_width $die_height]
lassign $core_area core_x0 core_y0 core_x1 core_y1
source $platform/openRoad/make_tracks.tcl
read_constraints $sdc
set column_x [place_macros $core_area]
set bank_width [lindex [master_size fakeram_256x64] 0]

# pins on the east edge, which faces the spine, from south to north by interface
proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_name $port]
  }
  return [lsort -dictionary $names]
}
set pin_groups [list [port_names fwd_*] [port_names req_*] [port_names ack_*] \
  [port_names {clk rst_n cfg_* sts_* bist_* test_mode scan_*}]]
set pin_count [llength [concat {*}$pin_groups]]
set pin_pitch [expr {($core_y1 - $core_y0 - 4.0) / $pin_count}]
set group_y [expr {$core_y0 + 2.0}]
foreach group $pin_groups {
  set group_end [expr {$group_y + [llength $group] * $pin_pitch}]
  set_io_pin_constraint -region [format "right:%.3f-%.3f" $group_y $group_end] -pin_names $group -group -order
  set group_y $group_end
}
# a grade of the same block takes its release's pins (pins_from_def), which the constraints above placed
if {[info exists pins_from_def]} {
  place_pins_from_def $pins_from_def
} else {
  place_pins -hor_layers $pin_layer -ver_layers M5 -min_distance 2 -min_distance_in_tracks
}

# taps every 25 um (the kit wants one within 30 um); halos keep rows off the macro pins
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M5 and M6. The M6 straps are the block's supply pins, so the slice's share of
# the drop (0.6%, 4.2 mV at 0.7 V) is spent below them. At 2.7 um each M2-to-M5 via stack feeds 1.5 um2 of
# rows, about 9 uA at the slice's average of 6 uA/um2, so a stack drops well under 1 mV; single strong
# buffers still make local spots of several mV.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset 0.513

# The bank channel and the tracker east of the banks switch hardest, so M5 there halves its pitch: most of
# the drop is in the M2-to-M5 via stacks, and twice the stacks halve it.
proc add_dense_m5 {x0 x1} {
  set offset [expr {0.3 + $::m5_pitch / 2 + ceil(($x0 - 0.3 - $::m5_pitch / 2) / $::m5_pitch) * $::m5_pitch}]
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $::m5_pitch -offset $offset \
    -number_of_straps [expr {int(($x1 - $offset) / $::m5_pitch) + 1}]
}
add_dense_m5 [expr {[lindex $column_x 0] + $bank_width}] [lindex $column_x 1]
set tracker_x0 [expr {[lindex $column_x 1] + $bank_width + $macro_halo}]
add_dense_m5 $tracker_x0 [expr {$tracker_x0 + $tracker_band}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# owner banks and chain table: M5 across their horizontal M4 rails
# The macro grid's halo stays inside the rows' halo, or the first rail beside a macro gets no strap.
define_pdn_grid -name macros -macro -cells $macros -voltage_domains CORE -grid_over_boundary \
  -halo [lrepeat 4 [expr {$macro_halo / 2}]]
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch $macro_m5_pitch -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
pdngen

set figures [area_figures]
save_stage floorplan
write_summary floorplan $figures

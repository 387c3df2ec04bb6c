source flow/lib/kit.tcl
source flow/lib/stage.tcl
load_setup erciyes_hn

set stage $::env(FLOW_STAGE)
set out_dir [expr {[info exists ::env(IR_OUT)] ? $::env(IR_OUT) : "[stage_dir $stage]/ir"}]
file mkdir $out_dir
read_kit_lefs
read_def [stage_dir $stage]/$design.def
read_kit_libs typical
read_sdc $sdc

# Sheet and cut resistance as sign-off takes them: the kit's wire values (kilohms a micron or a cut) over the
# layer's least width, and M8, M9 and the pad layer as M7, since the kit gives them none.
set tech [ord::get_db_tech]
set rc_file [open $platform/setRC.tcl]
set rc_text [read $rc_file]
close $rc_file
foreach {match kind layer ohms} [regexp -all -inline {set_layer_rc -(layer|via) (\S+) -resistance (\S+)} $rc_text] {
  set tech_layer [$tech findLayer $layer]
  if {$kind eq "layer"} {
    set ohms [expr {$ohms * 1000.0 * [$tech_layer getWidth] / double([$tech getDbUnitsPerMicron])}]
  } else {
    set ohms [expr {$ohms * 1000.0}]
  }
  set sheet($layer) $ohms
}
set sheet(M8) $sheet(M7)
set sheet(M9) $sheet(M7)
set sheet(Pad) $sheet(M7)
set sheet(V9) $sheet(V8)
puts "sheet and cut ohms: [lsort -stride 2 [array get sheet]]"
foreach layer [array names sheet] {
  [$tech findLayer $layer] setResistance $sheet($layer)
}

# Vectorless estimate of the top's cells at the storm's rate. Each slice draws the grid plan's figure, and each
# die-to-die buffer its Liberty power and the specification's figure on top, as sign-off counts them. IR_SCALE
# takes the whole load to 1.25 times peak, and IR_SLICE_LOADS (instance and mW pairs) sets slices one by one,
# for the one-slice storm.
set activity [expr {[info exists ::env(IR_ACTIVITY)] ? $::env(IR_ACTIVITY) : 0.2}]
set slice_mw [expr {[info exists ::env(IR_SLICE_MW)] ? $::env(IR_SLICE_MW) : $ir_slice_mw}]
set scale [expr {[info exists ::env(IR_SCALE)] ? $::env(IR_SCALE) : 1.0}]
set_power_activity -input -activity $activity
set block [ord::get_db_block]
set total(cells) 0.0
set total(slices) 0.0
set total(buffers) 0.0
set loads {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "hn_slice"} {
    set watts [expr {$slice_mw * 1e-3}]
    if {[info exists ::env(IR_SLICE_LOADS)] && [dict exists $::env(IR_SLICE_LOADS) [$inst getName]]} {
      set watts [expr {[dict get $::env(IR_SLICE_LOADS) [$inst getName]] * 1e-3}]
    }
    set group slices
  } else {
    set sta_inst [sta::find_instance [$inst getName]]
    if {$sta_inst eq "NULL" || [$sta_inst liberty_cell] eq "NULL"} {
      continue
    }
    set watts [lindex [sta::instance_power $sta_inst [sta::cmd_scene]] 3]
    set group cells
    if {$master eq "fakeregfile_128x64"} {
      set watts [expr {$watts + $ir_buffer_mw * 1e-3}]
      set group buffers
    }
  }
  set total($group) [expr {$total($group) + $watts}]
  lappend loads [list $watts [$inst getName] $master]
  psm::set_inst_power $inst [sta::cmd_scene] [expr {$watts * $scale}]
}
foreach load [lrange [lsort -real -decreasing -index 0 $loads] 0 9] {
  puts [format "load %.3f mW %s (%s)" [expr {[lindex $load 0] * 1e3}] [lindex $load 1] [lindex $load 2]]
}
set supply 0.7
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0

source flow/erciyes_hn/bumps.tcl

# bump sources: squares of strap width along each M9 strap of the rail under the bump's pad
proc bump_sources {net} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set die [$block getDieArea]
  set parity [expr {$net eq "VDD" ? 0 : 1}]
  set half [expr {$::bump_pad / 2.0}]
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set points {}
  lassign [bump_array [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] x0 y0 columns rows
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      if {($column + $row) % 2 != $parity} {
        continue
      }
      set x [expr {$x0 + $column * $::bump_pitch}]
      set y [expr {$y0 + $row * $::bump_pitch}]
      set pad [list [expr {round(($x - $half) * $dbu)}] [expr {round(($y - $half) * $dbu)}] \
        [expr {round(($x + $half) * $dbu)}] [expr {round(($y + $half) * $dbu)}]]
      foreach strap $straps {
        lassign $strap left bottom right top
        if {$left < [lindex $pad 0] || $right > [lindex $pad 2] || $top <= [lindex $pad 1] || $bottom >= [lindex $pad 3]} {
          continue
        }
        set width [expr {$right - $left}]
        set low [expr {max($bottom, [lindex $pad 1])}]
        set high [expr {min($top, [lindex $pad 3])}]
        for {set at [expr {$low + $width / 2}]} {$at + $width / 2 <= $high} {incr at $width} {
          lappend points [list M9 [expr {($left + $right) / 2.0 / $dbu}] [expr {$at / double($dbu)}] $width \
            [format "%.3f, %.3f" $x $y]]
        }
      }
    }
  }
  return $points
}

# Sign-off's way: the sources become the net's only pins, each a square of its strap's width.
set report [open $out_dir/summary.txt w]
puts $report "load_mw cells [format %.2f [expr {$total(cells) * 1e3}]] slices [format %.2f [expr {$total(slices) * 1e3}]] buffers [format %.2f [expr {$total(buffers) * 1e3}]] scale $scale"
set toml [open $out_dir/sources.toml w]
set nets [expr {[info exists ::env(IR_NETS)] ? $::env(IR_NETS) : {VDD VSS}}]
foreach net $nets {
  set points [bump_sources $net]
  if {![llength $points]} {
    error "no M9 strap of $net lies under a bump"
  }
  set db_net [$block findNet $net]
  foreach port [$db_net getBTerms] {
    odb::dbBTerm_destroy $port
  }
  set port [odb::dbBTerm_create $db_net ${net}_bumps]
  set pin [odb::dbBPin_create $port]
  set dbu [$block getDefUnits]
  set entries {}
  set bump ""
  foreach point $points {
    lassign $point layer x y width centre
    if {$centre ne $bump} {
      lappend entries "  # bump at ($centre)"
      set bump $centre
    }
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    odb::dbBox_create $pin [$tech findLayer $layer] [expr {$x - $width / 2}] [expr {$y - $width / 2}] \
      [expr {$x + $width / 2}] [expr {$y + $width / 2}]
    lappend entries "  \[\"$layer\", [format %.3f [lindex $point 1]], [format %.3f [lindex $point 2]]\],"
  }
  $pin setPlacementStatus FIRM
  puts $toml "sources.$net = \["
  puts $toml [join $entries \n]
  puts $toml "\]"

  analyze_power_grid -net $net -voltage_file $out_dir/$net.voltage.csv -enable_em -em_outfile $out_dir/$net.current.csv

  # worst drop at each slice's pins and among the top's cells
  set worst(cells) {0.0 none}
  set in [open $out_dir/$net.voltage.csv]
  gets $in
  while {[gets $in line] >= 0} {
    lassign [split $line ,] inst terminal layer x y volts
    set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
    set key [expr {[string match u_slice? $inst] ? $inst : "cells"}]
    if {![info exists worst($key)] || $drop > [lindex $worst($key) 0]} {
      set worst($key) [list $drop $inst $x $y]
    }
  }
  close $in
  foreach key [lsort [array names worst]] {
    lassign $worst($key) drop inst x y
    set line "$net $key [format %.3f [expr {100.0 * $drop / $supply}]]% [format %.2f [expr {$drop * 1e3}]]mV $inst ($x, $y) sources [llength $points]"
    puts $report $line
    puts $line
  }
  array unset worst
}
close $toml
close $report

# the ECO's region of the final layout, its new cells highlighted: FLOW_RESOLUTION, FLOW_PICTURE
source flow/lib/kit.tcl
source flow/lib/stage.tcl
load_setup erciyes_hn
source flow/erciyes_hn_eco1/setup.tcl

read_kit_lefs
read_def [stage_dir final]/$design.def

# the box around the new cells, with a margin
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set boxes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match eco1_* $name] || [string match {u_csr.parity*} $name] || [string match {u_csr.sel_parity*} $name]} {
    lappend boxes [$inst getBBox]
  }
}
set x0 [expr {[tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]] / double($dbu) - 5}]
set y0 [expr {[tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]] / double($dbu) - 5}]
set x1 [expr {[tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]] / double($dbu) + 5}]
set y1 [expr {[tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]] / double($dbu) + 5}]
puts "eco region: $x0 $y0 $x1 $y1 um, [llength $boxes] cells"

select -type Inst -name eco1_* -highlight 0
select -type Inst -name u_csr.parity* -highlight 0
select -type Inst -name u_csr.sel_parity* -highlight 0
save_image -area [list $x0 $y0 $x1 $y1] -resolution $::env(FLOW_RESOLUTION) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(FLOW_PICTURE)

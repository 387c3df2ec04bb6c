# Scan links of a stage at one corner, for the hold diagnosis: run by the layout tool with FLOW_DESIGN,
# FLOW_STAGE (cts, route, eco or final) and FLOW_CORNER, and writes build/LEVEL/STAGE/reports/scan_links_CORNER.csv.
# A link is what drives a scan flop's SI, traced back through buffers to a scan flop's QN or a port. Each row gives
# both ends' clock-gate branch (the clock gate that the clock passes last, or "free") and leaf net, the clock
# arrival at both clock pins, the buffers on the link with their masters, and the hold slack at SI.
source flow/lib/kit.tcl
source flow/lib/stage.tcl
load_setup $::env(FLOW_DESIGN)

set stage $::env(FLOW_STAGE)
set corner $::env(FLOW_CORNER)
load_stage $stage $corner
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]
if {$stage in {route eco final}} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules -for_timing
} else {
  estimate_parasitics -placement
}

set block [ord::get_db_block]

proc driver_of {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# the clock gate that the clock passes last, and the net at the clock pin
proc branch_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  set leaf [$net getName]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return [list free $leaf]
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      return [list [$cell getName] $leaf]
    }
    set input ""
    foreach pin {A CLK} {
      set found [$cell findITerm $pin]
      if {$found ne "NULL"} {
        set input $found
        break
      }
    }
    if {$input eq ""} {
      return [list free $leaf]
    }
    set net [$input getNet]
  }
  error "scan_links: clock of [$inst getName] passes over 64 cells"
}

# early arrival of the rising edge at a flop's clock pin
proc arrival_of {inst_name} {
  format %.3f [get_property [get_pins $inst_name/CLK] arrival_min_rise]
}

set dir [stage_dir $stage]/reports
file mkdir $dir
set out [open $dir/scan_links_$corner.csv w]
puts $out "capture,launch,buffers,buffer_masters,capture_branch,launch_branch,capture_leaf,launch_leaf,capture_arrival_ps,launch_arrival_ps,hold_slack_ps"
set rows 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  set net [[$inst findITerm SI] getNet]
  set buffers {}
  set launch ""
  for {set depth 0} {$depth < 200} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      foreach bterm [$net getBTerms] {
        set launch "port:[$bterm getName]"
      }
      break
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match SDF* $master]} {
      set launch [$cell getName]
      break
    }
    if {[regexp {^(BUF|HB)} $master]} {
      lappend buffers $master
      set net [[$cell findITerm A] getNet]
      continue
    }
    set launch "cell:[$cell getName]:$master"
    break
  }
  lassign [branch_of $inst] capture_branch capture_leaf
  set capture_arrival [arrival_of $name]
  if {[string match port:* $launch] || [string match cell:* $launch] || $launch eq ""} {
    set launch_branch -
    set launch_leaf -
    set launch_arrival ""
  } else {
    lassign [branch_of [$block findInst $launch]] launch_branch launch_leaf
    set launch_arrival [arrival_of $launch]
  }
  set slack [format %.3f [get_property [get_pins $name/SI] slack_min]]
  puts $out [join [list $name $launch [llength $buffers] [join [lsort -unique $buffers] " "] $capture_branch \
    $launch_branch $capture_leaf $launch_leaf $capture_arrival $launch_arrival $slack] ,]
  incr rows
}
close $out
puts "scan_links: $rows scan flops written to $dir/scan_links_$corner.csv"

source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lib/timing.tcl

proc fail {message} {
  puts "xtalk: error $message"
  exit 1
}

foreach name {XTALK_DESIGN XTALK_DB XTALK_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set design $::env(XTALK_DESIGN)
set coupling 2
if {[info exists ::env(XTALK_COUPLING)] && $::env(XTALK_COUPLING) ne ""} {
  set coupling $::env(XTALK_COUPLING)
}
if {![string is double -strict $coupling]} {
  fail "coupling factor '$coupling' is not a number"
}
set xtalk_mode func
if {[info exists ::env(XTALK_MODE)] && $::env(XTALK_MODE) ne ""} {
  set xtalk_mode $::env(XTALK_MODE)
}
if {$xtalk_mode ni {func shift}} {
  fail "no mode $xtalk_mode"
}
set database $::env(XTALK_DB)
set out $::env(XTALK_OUT)
set started [clock milliseconds]
if {$design ni {hn_slice erciyes_hn}} {
  fail "no level $design"
}
if {![file isfile $database]} {
  fail "no database $database"
}
if {[file tail $database] ne "$design.odb"} {
  fail "$database is not named $design.odb"
}
file mkdir $out

# final layout at both corners, as the final stage times it
# load_stage_corners reads BUILD/STAGE/DESIGN.odb, so the database's own folders stand in for both
load_setup $design
set ::build_dir [file dirname [file dirname $database]]
set sdc constraints/${design}_$xtalk_mode.sdc
# a setup that names each mode's constraints (mode_sdc, such as a grade's) is followed
if {[info exists ::mode_sdc($xtalk_mode)]} {
  set sdc $::mode_sdc($xtalk_mode)
}
if {![file isfile $sdc]} {
  fail "no constraints $sdc"
}
set corners {slow fast}
load_stage_corners [file tail [file dirname $database]] $corners
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]

# a database keeps the aim that its flow set (a trial's): the figures without coupling start with none
set_signoff_aim -off
set_signoff_parts -reset
set_signoff_parts -noise_cures 0

# extraction only warns of faults such as open nets, which would leave wires out of the estimate
with_output_to_variable extraction_log {
  read_extraction
}
puts $extraction_log
if {![regexp {RCX-0045\] Extract (\d+) nets} $extraction_log -> nets] || $nets == 0} {
  fail "the extraction reported no nets"
}
set faults [regexp -all -line {^\[(WARNING|ERROR) RCX-} $extraction_log]
if {$faults} {
  fail "the extraction warned of faults in the layout ($faults messages)"
}

# setup at SS, hold at FF and at SS
set checks {setup max slow hold min fast hold min slow}

proc number {value what} {
  if {![string is double -strict $value] || abs($value) > 1e15} {
    fail "$what reads '$value', not a slack in ps"
  }
  return $value
}

proc figures {} {
  set figures {}
  foreach {check side scene} $::checks {
    dict set figures ${check}_${scene}_ws_ps [number [worst_slack -$side -scene $scene] "worst $check at $scene"]
    dict set figures ${check}_${scene}_tns_ps \
      [number [total_negative_slack -$side -scene $scene] "total negative $check at $scene"]
  }
  return $figures
}

# worst path to each end, {end slack}
proc end_slacks {side scene args} {
  set slacks {}
  foreach path [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1000000 -endpoint_path_count 1 \
      {*}$args] {
    set name [get_full_name [get_property $path endpoint]]
    set slack [number [get_property $path slack] "slack to $name at $scene"]
    if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} {
      dict set slacks $name $slack
    }
  }
  return $slacks
}

proc worst_paths {mode} {
  foreach {check side scene} $::checks {
    report_checks -path_delay $side -scenes $scene -group_path_count 3 -endpoint_path_count 1 -sort_by_slack \
      -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 3 -no_line_splits \
      > $::out/${check}_${scene}_$mode.rpt
  }
}

proc same_figures {first second} {
  dict for {key value} $first {
    if {abs($value - [dict get $second $key]) > 0.01} {
      return 0
    }
  }
  return 1
}

# without coupling: the timer as the flow runs it
set plain [figures]
set plain_ends {}
foreach {check side scene} $checks {
  dict set plain_ends ${check}_$scene [end_slacks $side $scene]
}
worst_paths plain

# the aim with its coupling terms alone
# The fitted terms (share, early factor, stacks) and the tree following are set apart, so that the aim moves timing
# by coupling and nothing else. With the crosstalk terms off the figures must then be those without coupling.
with_output_to_variable aim_log {
  set_signoff_parts -fitted_terms 0 -follow_tree 0 -crosstalk_terms 0
  set_signoff_aim -coupling $coupling
}
puts $aim_log
if {![regexp [format {LPN-0121\][^\n]* -coupling %s } $coupling] $aim_log]} {
  fail "the aim did not take -coupling $coupling"
}
if {![regexp {LPN-0371\][^\n]*-crosstalk_terms 0} $aim_log]} {
  fail "the crosstalk terms were not set apart for the control"
}
set control [figures]
if {![same_figures $plain $control]} {
  fail "the aim without crosstalk terms moves timing (plain $plain, aim $control)"
}

with_output_to_variable coupling_log {
  set_signoff_parts -crosstalk_terms 1
}
puts $coupling_log
if {![regexp {LPN-0371\]} $coupling_log] || [regexp {crosstalk_terms 0} $coupling_log]} {
  fail "the crosstalk terms did not come back on"
}
set coupled [figures]
if {[same_figures $plain $coupled]} {
  fail "coupling moved no figure, so the coupling analysis did not run"
}
worst_paths coupled

# the worst path with coupling, timed again without it
set worst_ends {}
foreach {check side scene} $checks {
  set path [lindex [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1 -endpoint_path_count 1 \
    -sort_by_slack] 0]
  dict set worst_ends ${check}_$scene [list [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}
set_signoff_parts -crosstalk_terms 0
foreach {check side scene} $checks {
  lassign [dict get $worst_ends ${check}_$scene] from to
  report_checks -path_delay $side -scenes $scene -from $from -to $to -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 3 -no_line_splits > $out/${check}_${scene}_same.rpt
}
set_signoff_parts -crosstalk_terms 1

set failing {}
foreach {check side scene} $checks {
  dict set failing ${check}_$scene [end_slacks $side $scene -slack_max 0]
  set worst [tcl::mathfunc::min 0.0 {*}[dict values [dict get $failing ${check}_$scene]]]
  if {abs($worst - min(0.0, [dict get $coupled ${check}_${scene}_ws_ps])) > 0.01} {
    fail "the failing ends' worst $check ($worst) is not the worst slack"
  }
}

# report
proc count_failing {slacks} {
  llength [lmap value [dict values $slacks] { if {$value < 0} { set value } else continue }]
}
set wall [expr {([clock milliseconds] - $started) / 1000.0}]
set summary [open $out/figures.txt w]
set report [open $out/xtalk.rpt w]
puts $report "coupling-aware timing estimate of $design"
puts $report "database $database"
puts $report "mode $xtalk_mode, constraints $sdc, corners $corners, parasitics of the router's own extraction"
puts $report "coupling: set_signoff_aim -coupling $coupling, fitted terms and tree following set apart; the same aim without"
puts $report "crosstalk terms gave the figures without coupling to 0.01 ps"
puts $report "script wall [format %.1f $wall] s"
puts $report ""
puts $report [format "%-28s %12s %14s" "figure (ps)" "without" "with coupling"]
foreach {check side scene} $checks {
  foreach {kind label} {ws worst tns total} {
    set key ${check}_${scene}_${kind}_ps
    set without [dict get $plain $key]
    set with [dict get $coupled $key]
    puts $report [format "%-28s %12.3f %14.3f" "$check $scene $label" $without $with]
    puts $summary "${key}_without [format %.3f $without]"
    puts $summary "${key}_with [format %.3f $with]"
    puts "xtalk: $design $key without [format %.3f $without] with [format %.3f $with]"
  }
  set without [count_failing [dict get $plain_ends ${check}_$scene]]
  set with [dict size [dict get $failing ${check}_$scene]]
  puts $report [format "%-28s %12d %14d" "$check $scene failing ends" $without $with]
  puts $summary "${check}_${scene}_failing_ends_without $without"
  puts $summary "${check}_${scene}_failing_ends_with $with"
  puts "xtalk: $design ${check}_${scene}_failing_ends without $without with $with"
}

foreach {check side scene} $checks {
  set ends [dict get $failing ${check}_$scene]
  puts $report ""
  puts $report "== ends that fail $check at $scene with coupling: [dict size $ends]"
  if {![dict size $ends]} {
    continue
  }
  puts $report [format "%12s %12s  %s" without with end]
  foreach {name slack} [lsort -stride 2 -index 1 -real $ends] {
    set without -
    if {[dict exists $plain_ends ${check}_$scene $name]} {
      set without [format %.3f [dict get $plain_ends ${check}_$scene $name]]
    }
    puts $report [format "%12s %12.3f  %s" $without $slack $name]
  }
}

foreach {check side scene} $checks {
  foreach mode {plain coupled same} {
    set file $out/${check}_${scene}_$mode.rpt
    set in [open $file]
    set text [read $in]
    close $in
    if {![regexp {slack \((MET|VIOLATED)\)} $text]} {
      fail "no path in $file"
    }
    puts $report ""
    set title [dict get {plain "without coupling" coupled "with coupling" same "the worst with coupling, timed without"} \
      $mode]
    puts $report "== worst $check paths at $scene, $title"
    puts $report [string trimright $text]
  }
}
close $report
close $summary
puts "xtalk: $design report $out/xtalk.rpt"

# with XTALK_REQUIRE_MET=1 a miss under coupling fails the run, as ECO 2's targets ask
if {[info exists ::env(XTALK_REQUIRE_MET)] && $::env(XTALK_REQUIRE_MET) eq "1"} {
  set misses {}
  foreach {check side scene} $checks {
    set worst [dict get $coupled ${check}_${scene}_ws_ps]
    if {$worst < 0} {
      lappend misses "$check at $scene [format %.3f $worst] ps"
    }
  }
  if {[llength $misses]} {
    fail "misses under coupling in $xtalk_mode: [join $misses {, }]"
  }
  puts "xtalk: $design meets setup and hold under coupling in $xtalk_mode"
}
exit 0

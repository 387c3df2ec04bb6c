# called from the layout flow:
#   global_route_report STAGE ARGS    global_route -verbose with ARGS, its table in reports/global_route.rpt;
#                                     returns usage and overflow by layer and in total, and fails on overflow
#   count_route_violations FILE       violations in the detailed router's report

proc global_route_report {stage args} {
  set dir [stage_dir $stage]/reports
  file mkdir $dir
  tee -file $dir/global_route.rpt -variable log [concat global_route -verbose $args]
  set figures {}
  foreach line [split $log \n] {
    if {[regexp {^(M\d+)\s+(\d+)\s+(\d+)\s+([0-9.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $line \
        -> layer resource demand usage horizontal vertical total]} {
      dict set figures usage_${layer}_pct $usage
      dict set figures overflow_$layer $total
    } elseif {[regexp {^Total\s+(\d+)\s+(\d+)\s+([0-9.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $line \
        -> resource demand usage horizontal vertical total]} {
      dict set figures route_usage_pct $usage
      dict set figures overflow_total $total
    }
  }
  if {![dict exists $figures overflow_total]} {
    error "no congestion table in the global route's report"
  }
  # A setup may let global routing end over its capacity cuts where every such edge still has free tracks
  # (groute_overflow_on_free_tracks 1); detailed routing then has the last word. Any other overflow stops.
  if {[dict get $figures overflow_total] > 0} {
    if {[info exists ::groute_overflow_on_free_tracks] && $::groute_overflow_on_free_tracks
        && [regexp {GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks; all have free tracks} \
          $log -> edges tracks]} {
      puts "global route: $edges gcell edges over the capacity cuts by $tracks tracks, all with free tracks"
      dict set figures overflow_cut_edges $edges
    } else {
      error "global route overflows on [dict get $figures overflow_total] gcell edges"
    }
  }
  return $figures
}

proc count_route_violations {file} {
  if {![file exists $file]} {
    error "count_route_violations: the router wrote no report $file"
  }
  set in [open $file]
  set count [regexp -all -line {^\s*violation type:} [read $in]]
  close $in
  return $count
}

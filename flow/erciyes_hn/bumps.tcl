# Bump array of the block: the package's array, centred on the die, with every pad that lies wholly inside it
# at least bump_margin from the edge. Returns the first bump's centre and the column and row counts.
proc bump_array {die_width die_height} {
  set span [expr {$::bump_pad + 2 * $::bump_margin}]
  set columns [expr {int(floor(($die_width - $span) / $::bump_pitch)) + 1}]
  set rows [expr {int(floor(($die_height - $span) / $::bump_pitch)) + 1}]
  set grid 0.008
  set x0 [expr {round(($die_width - ($columns - 1) * $::bump_pitch) / 2 / $grid) * $grid}]
  set y0 [expr {round(($die_height - ($rows - 1) * $::bump_pitch) / 2 / $grid) * $grid}]
  return [list $x0 $y0 $columns $rows]
}

# M8 and M9 straps keep one phase to the bumps, so every pad covers the same straps of its rail
proc strap_offset {origin} {
  set offset [expr {fmod($origin + $::strap_phase, $::top_strap_pitch)}]
  return [expr {round($offset / 0.008) * 0.008}]
}

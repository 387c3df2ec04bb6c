# place_pins_from_def DEF: every signal pin of the design takes the layer and the rectangle that it has in DEF, a
# layout of the same level, so that another build of the level keeps that one's pins to the nanometre. A signal
# pin that DEF lacks, or one of DEF's that the design lacks, stops the stage.

proc place_pins_from_def {def_file} {
  set in [open $def_file]
  set text [read $in]
  close $in
  if {![regexp {UNITS DISTANCE MICRONS (\d+) ;} $text -> def_units]} {
    error "place_pins_from_def: no UNITS in $def_file"
  }
  set first [string first "\nPINS " $text]
  set last [string first "\nEND PINS" $text]
  if {$first < 0 || $last < 0} {
    error "place_pins_from_def: no PINS section in $def_file"
  }
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set scale [expr {double([$block getDefUnits]) / $def_units}]
  set placed {}
  foreach entry [split [string map [list "\n    - " "\x01"] [string range $text $first $last]] "\x01"] {
    if {![regexp {^\s*(\S+) \+ NET \S+ .*\+ USE (?:SIGNAL|CLOCK)\s+\+ PORT\s+\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;} \
        $entry -> name layer_name x0 y0 x1 y1 x y]} {
      continue
    }
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "place_pins_from_def: $def_file has pin $name, which the design lacks"
    }
    set layer [$tech findLayer $layer_name]
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer [expr {round(($x + $x0) * $scale)}] [expr {round(($y + $y0) * $scale)}] \
      [expr {round(($x + $x1) * $scale)}] [expr {round(($y + $y1) * $scale)}]
    $bpin setPlacementStatus PLACED
    lappend placed $name
  }
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] ni {SIGNAL CLOCK}} continue
    if {[$bterm getName] ni $placed} {
      error "place_pins_from_def: $def_file has no place for pin [$bterm getName]"
    }
  }
  puts "place_pins_from_def: [llength $placed] pins as in $def_file"
}

read_db $::env(PIN_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# PINS BY SIDE
# Each pin's centre in um from the die's lower-left corner, and the side it sits on.
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {[$box xMin] == [$die xMin]} {
    set side west
    set position $y
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
    set position $y
  } elseif {[$box yMax] == [$die yMax]} {
    set side north
    set position $x
  } else {
    set side south
    set position $x
  }
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  lappend pins [list $side $position [$bterm getName] $layer]
}

# RUNS
# Consecutive pins of one side at one pitch form a run, printed with its first and last
# port, its span and its pitch.
foreach side {north east south west} {
  set order [expr {$side in {west east} ? "-decreasing" : "-increasing"}]
  set run {}
  foreach pin [lsort -real -index 1 $order [lsearch -all -inline -index 0 $pins $side]] {
    lassign $pin - position name layer
    if {[llength $run] >= 2} {
      set pitch [expr {abs([lindex $run end 1] - [lindex $run end-1 1])}]
      if {abs(abs($position - [lindex $run end 1]) - $pitch) > 0.01} {
        lappend runs $run
        set run {}
      }
    } elseif {[llength $run] == 1 && abs($position - [lindex $run end 1]) > 20} {
      lappend runs $run
      set run {}
    }
    lappend run $pin
  }
  lappend runs $run
}
foreach run $runs {
  lassign [lindex $run 0] side first name_first layer
  lassign [lindex $run end] - last name_last
  set pitch [expr {[llength $run] > 1 ? abs([lindex $run 1 1] - $first) : 0}]
  puts [format "pins: %-5s %-6s %-18s to %-18s %4d pins  %9.2f to %9.2f um, pitch %.2f um" \
    $side $layer $name_first $name_last [llength $run] $first $last $pitch]
}

set database [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$::env(BUILD)/place.odb"}]
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# MACRO ROWS
# Rows b0 (north) to b3 (south) give the band limits; the west and east strips lie
# outside the history and persistence columns.
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [$inst getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
if {[llength $macros] != 8} {
  error "expected 8 macros, found [llength $macros]"
}

proc macro_box {pattern} {
  foreach macro $::macros {
    if {[string match $pattern [lindex $macro 0]]} { return [lrange $macro 1 4] }
  }
  error "no macro matches $pattern"
}

set west_x [lindex [macro_box {g_branch*0*.u_hist.u_macro}] 0]
set east_x [lindex [macro_box {g_branch*0*.u_pers.u_macro}] 2]
# A row's bottom is the highest bottom edge of its two macros and its top the lowest top
# edge, so that the middle region takes the pocket between the persistence macros.
set row_bottom {}
set row_top {}
foreach branch {0 1 2 3} {
  set hist [macro_box "g_branch*$branch*.u_hist.u_macro"]
  set pers [macro_box "g_branch*$branch*.u_pers.u_macro"]
  lappend row_bottom [expr {max([lindex $hist 1], [lindex $pers 1])}]
  lappend row_top [expr {min([lindex $hist 3], [lindex $pers 3])}]
}

# REGIONS
set regions [list \
  [list west_strip $core_x0 $core_y0 $west_x $core_y1] \
  [list east_strip $east_x $core_y0 $core_x1 $core_y1] \
  [list band_a $west_x [lindex $row_top 1] $east_x [lindex $row_bottom 0]] \
  [list middle $west_x [lindex $row_top 2] $east_x [lindex $row_bottom 1]] \
  [list band_b $west_x [lindex $row_top 3] $east_x [lindex $row_bottom 2]] \
  [list north_rows $west_x [lindex $row_bottom 0] $east_x $core_y1] \
  [list south_rows $west_x $core_y0 $east_x [lindex $row_top 3]]]

proc overlap {a0 a1 b0 b1} {
  set low [expr {max($a0, $b0)}]
  set high [expr {min($a1, $b1)}]
  return [expr {max(0.0, $high - $low)}]
}

foreach region $regions {
  lassign $region name x0 y0 x1 y1
  set area [expr {($x1 - $x0) * ($y1 - $y0)}]
  foreach macro $macros {
    lassign $macro macro_name mx0 my0 mx1 my1
    set area [expr {$area - [overlap $x0 $x1 $mx0 $mx1] * [overlap $y0 $y1 $my0 $my1]}]
  }
  dict set free $name $area
  dict set used $name 0.0
}

# CELLS BY CENTRE
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} { continue }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  foreach region $regions {
    lassign $region name x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      dict set used $name [expr {[dict get $used $name] + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
      break
    }
  }
}

puts [format "%-16s %12s %12s %8s" region "free um2" "cells um2" "util"]
foreach region $regions {
  set name [lindex $region 0]
  set free_area [dict get $free $name]
  set cell_area [dict get $used $name]
  puts [format "%-16s %12.0f %12.0f %7.1f%%" $name $free_area $cell_area [expr {100.0 * $cell_area / $free_area}]]
}

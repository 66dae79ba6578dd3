source flow/tech.tcl

read_db $build/pdn.odb
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# GROUP
# Each group holds one cell of each kind: the gates side by side in one row and the flop
# in the row above, so that a group also fits the 30 um of spine beside the outer macro
# rows. The flop is a scan flop with reset, so that a later change which uses it keeps
# full scan.
set gates {
  nand sg13g2_nand2_1
  nor sg13g2_nor2_1
  inv sg13g2_inv_1
  buf sg13g2_buf_1
  mux sg13g2_mux2_1
}
set flop_cell sg13g2_sdfrbp_1
set gate_width 0
foreach {kind cell} $gates { incr gate_width [[$db findMaster $cell] getWidth] }
set group_width [expr {max($gate_width, [[$db findMaster $flop_cell] getWidth])}]

# GRID
# Groups stand at the centres of a grid laid over each region at about the pitch below,
# so every register has a group within about 150 um. The regions are the strips, the
# bands, the pockets that the shorter persistence macros leave on the bands, and the
# spine beside the outer macro rows.
set pitch [setting SPARE_PITCH 135.0]
set core [$block getCoreArea]
proc um {value} { return [expr {$value / double($::dbu)}] }

set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macros [list [$inst getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc macro_box {branch kind} {
  foreach macro $::macros {
    if {[string match "g_branch*${branch}*.u_$kind.u_macro" [lindex $macro 0]]} { return [lrange $macro 1 4] }
  }
  error "no $kind macro for branch $branch"
}

set core_x1 [um [$core xMin]]
set core_y1 [um [$core yMin]]
set core_x2 [um [$core xMax]]
set core_y2 [um [$core yMax]]
foreach branch {0 1 2 3} {
  lassign [macro_box $branch hist] hist_x1($branch) hist_y1($branch) hist_x2($branch) hist_y2($branch)
  lassign [macro_box $branch pers] pers_x1($branch) pers_y1($branch) pers_x2($branch) pers_y2($branch)
}
set regions [list \
  west_strip [list $core_x1 $core_y1 $hist_x1(0) $core_y2] \
  east_strip [list $pers_x2(0) $core_y1 $core_x2 $core_y2] \
  band_a [list $hist_x1(0) $hist_y2(1) $pers_x2(0) $hist_y1(0)] \
  band_b [list $hist_x1(0) $hist_y2(3) $pers_x2(0) $hist_y1(2)] \
  pocket_0 [list $pers_x1(0) $hist_y1(0) $pers_x2(0) $pers_y1(0)] \
  pocket_1 [list $pers_x1(1) $pers_y2(1) $pers_x2(1) $hist_y2(1)] \
  pocket_2 [list $pers_x1(2) $hist_y1(2) $pers_x2(2) $pers_y1(2)] \
  pocket_3 [list $pers_x1(3) $pers_y2(3) $pers_x2(3) $hist_y2(3)] \
  spine_0 [list $hist_x2(0) $hist_y1(0) $pers_x1(0) $hist_y2(0)] \
  spine_3 [list $hist_x2(3) $hist_y1(3) $pers_x1(3) $hist_y2(3)]]

# LEGAL SPOTS
# A group needs a free stretch of two rows, clear of placement blockages (macro halos and
# the spine passage) and of groups already placed.
set blockages {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set placed {}

proc clear {x1 y1 x2 y2} {
  foreach box [concat $::blockages $::placed] {
    lassign $box bx1 by1 bx2 by2
    if {$x1 < $bx2 && $bx1 < $x2 && $y1 < $by2 && $by1 < $y2} { return 0 }
  }
  return 1
}

# The row segments that start at each height.
set segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$box yMax] [$row getOrient] [[$row getSite] getWidth]]
}

proc segment_at {y x1 x2} {
  if {![dict exists $::segments $y]} { return {} }
  foreach segment [dict get $::segments $y] {
    lassign $segment sx1 sx2
    if {$x1 >= $sx1 && $x2 <= $sx2} { return $segment }
  }
  return {}
}

# The free spot nearest x y (dbu): {x lower_y lower_orient upper_y upper_orient}, or
# nothing.
proc spot {x y} {
  set best {}
  dict for {row_y list} $::segments {
    foreach segment $list {
      lassign $segment sx1 sx2 top orient site
      if {$sx2 - $sx1 < $::group_width} continue
      set distance_y [expr {abs($top - $y)}]
      if {$best ne "" && $distance_y > [lindex $best 0]} continue
      set wanted [expr {min(max($x - $::group_width / 2, $sx1), $sx2 - $::group_width)}]
      set wanted [expr {$sx1 + (($wanted - $sx1) / $site) * $site}]
      foreach step {0 1 -1 2 -2 3 -3 4 -4 6 -6 8 -8 12 -12 16 -16 24 -24 32 -32} {
        set spot_x [expr {$wanted + $step * 10 * $site}]
        set spot_x2 [expr {$spot_x + $::group_width}]
        if {$spot_x < $sx1 || $spot_x2 > $sx2} continue
        set upper [segment_at $top $spot_x $spot_x2]
        if {![llength $upper]} continue
        if {![clear $spot_x $row_y $spot_x2 [lindex $upper 2]]} continue
        set cost [expr {$distance_y + abs($spot_x + $::group_width / 2 - $x)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $spot_x $row_y $orient $top [lindex $upper 3] [lindex $upper 2]]
        }
        break
      }
    }
  }
  return [lrange $best 1 end]
}

# NETS
# Gate inputs and the flop's data are tied low and its reset high; the placement stage
# splits and shares the ties. The flop's scan input loops back to its own Q until the
# chains are stitched, as scan replacement leaves every flop, and its clock is the core
# clock itself, so the tree hangs it on a free-running leaf.
set scan_enable [[$block findBTerm scan_en] getNet]
set core_clock [[$block findBTerm core_clk] getNet]

proc tie {name master pin x y orient} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  set net [odb::dbNet_create $::block ${name}_net]
  [$inst findITerm $pin] connect $net
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $net
}

proc connect_inputs {inst low high} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isSpecial] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal]} continue
    switch [[$iterm getMTerm] getName] {
      RESET_B { $iterm connect $high }
      SCE { $iterm connect $::scan_enable }
      CLK { $iterm connect $::core_clock }
      SCD {}
      default { $iterm connect $low }
    }
  }
}

proc make_group {index x lower_y lower_orient upper_y upper_orient} {
  set low [tie spare_${index}_tielo sg13g2_tielo L_LO $x $lower_y $lower_orient]
  set high [tie spare_${index}_tiehi sg13g2_tiehi L_HI $x $lower_y $lower_orient]
  set gate_x $x
  foreach {kind cell} $::gates {
    set inst [odb::dbInst_create $::block [$::db findMaster $cell] spare_${index}_$kind]
    $inst setOrient $lower_orient
    $inst setLocation $gate_x $lower_y
    $inst setPlacementStatus FIRM
    incr gate_x [[$inst getMaster] getWidth]
    connect_inputs $inst $low $high
  }
  set flop [odb::dbInst_create $::block [$::db findMaster $::flop_cell] spare_${index}_flop]
  $flop setOrient $upper_orient
  $flop setLocation $x $upper_y
  $flop setPlacementStatus FIRM
  connect_inputs $flop $low $high
  set q [odb::dbNet_create $::block spare_${index}_q]
  [$flop findITerm Q] connect $q
  [$flop findITerm SCD] connect $q
}

# PLACEMENT
set count 0
dict for {name box} $regions {
  lassign $box x1 y1 x2 y2
  set columns [expr {max(1, round(($x2 - $x1) / $pitch))}]
  set rows [expr {max(1, round(($y2 - $y1) / $pitch))}]
  set made 0
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {$x1 + ($column + 0.5) * ($x2 - $x1) / $columns}]
      set y [expr {$y1 + ($row + 0.5) * ($y2 - $y1) / $rows}]
      set found [spot [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
      if {![llength $found]} { error "spares: no room for a group near $x $y um in $name" }
      lassign $found spot_x lower_y lower_orient upper_y upper_orient upper_top
      make_group $count $spot_x $lower_y $lower_orient $upper_y $upper_orient
      lappend placed [list $spot_x $lower_y [expr {$spot_x + $group_width}] $upper_top]
      incr count
      incr made
    }
  }
  puts [format "spares: %s, %d groups on a grid of %d by %d" $name $made $columns $rows]
}
global_connect

# REPORT
set spare_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match spare_* [$inst getName]] && ![string match *_tie* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
  }
}
puts [format "spares: %d groups, %.0f um2, %.2f%% of %.0f um2 standard-cell area" $count $spare_area \
  [expr {100 * $spare_area / ($cell_area - $spare_area)}] [expr {$cell_area - $spare_area}]]

write_db $build/spares.odb

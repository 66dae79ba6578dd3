set database [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$::env(BUILD)/place.odb"}]
read_db $database
set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {$value / double($::dbu)}] }

# TARGETS
# The base and its ECO revision keep the outline frozen at RTL freeze. The derivative has
# its own outline and carries spare cells (plan, Derivative).
set level [expr {[info exists ::env(CHECK_LEVEL)] && $::env(CHECK_LEVEL) ne "" ? $::env(CHECK_LEVEL) : "csi_top"}]
switch $level {
  csi_top - csi_top_eco {
    set target_utilization 0.53
    set target_aspect 1.6
    set frozen_core {2304.00 1440.18}
    set with_spares 0
  }
  csi_top_compact - csi_top_compact_eco {
    set target_utilization 0.62
    set aspect_range {1.5 1.8}
    set frozen_core {2253.60 1330.56}
    set die_limit 3080000.0
    set with_spares 1
  }
  default { error "check_floorplan: unknown level $level" }
}
puts "check_floorplan: level $level"
set row_height 3.78
set site_width 0.48
set spine 40.0
set halo_side 5.0
set halo_pins 10.0
set pin_reach 20.0
set chains 8
set chain_spread 0.02

set failures 0
proc verdict {name problems} {
  if {[llength $problems]} {
    puts "FAIL $name"
    foreach problem [lrange $problems 0 9] { puts "     $problem" }
    if {[llength $problems] > 10} { puts "     ... [expr {[llength $problems] - 10}] more" }
    incr ::failures
  } else {
    puts "PASS $name"
  }
}

proc property {name} {
  set found [odb::dbDoubleProperty_find $::block $name]
  if {$found eq "NULL"} { return "" }
  return [$found getValue]
}

# SELF-TEST
# CHECK_SELFTEST=spares spoils the database in memory, and the spare cells must then fail.
# At a level with spares the first group loses its flop, which is taken out of its chain
# so that only the spare check sees it, and the second group's NAND is set dont_touch.
# Elsewhere one spare NAND is added. The database is not written.
set selftest [expr {[info exists ::env(CHECK_SELFTEST)] ? $::env(CHECK_SELFTEST) : ""}]
if {$selftest eq "spares"} {
  if {$with_spares} {
    set flop [$block findInst spare_0_flop]
    set nand [$block findInst spare_1_nand]
    if {$flop eq "NULL" || $nand eq "NULL"} { error "check_floorplan: the self-test needs spare groups 0 and 1" }
    set before [[$flop findITerm SCD] getNet]
    set after [[$flop findITerm Q] getNet]
    foreach iterm [$after getITerms] {
      if {[$iterm getInst] eq $flop} continue
      $iterm disconnect
      $iterm connect $before
    }
    foreach bterm [$after getBTerms] {
      $bterm disconnect
      $bterm connect $before
    }
    odb::dbInst_destroy $flop
    $nand setDoNotTouch 1
    puts "check_floorplan: self-test, spare_0_flop removed and spare_1_nand set dont_touch in memory"
  } else {
    odb::dbInst_create $block [$db findMaster sg13g2_nand2_1] spare_0_nand
    puts "check_floorplan: self-test, spare_0_nand added in memory"
  }
} elseif {$selftest ne ""} {
  error "check_floorplan: unknown self-test $selftest"
}

# OUTLINE AND UTILIZATION
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set macros {}
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set free_area [expr {$core_width * $core_height - $macro_area}]

set problems {}
set aspect [expr {$core_width / $core_height}]
if {[info exists aspect_range]} {
  lassign $aspect_range aspect_low aspect_high
  if {$aspect < $aspect_low || $aspect > $aspect_high} { lappend problems "aspect [format %.3f $aspect], plan $aspect_low to $aspect_high" }
} elseif {abs($aspect - $target_aspect) > 0.01 * $target_aspect} {
  lappend problems "aspect [format %.3f $aspect], plan $target_aspect"
}
if {abs($core_width / $site_width - round($core_width / $site_width)) > 1e-6} { lappend problems "core width $core_width um is off the site grid" }
if {abs($core_height / $row_height - round($core_height / $row_height)) > 1e-6} { lappend problems "core height $core_height um is off the row grid" }
set scan_area [property flow_cell_area_after_scan]
if {$scan_area eq ""} {
  lappend problems "the floorplan recorded no standard-cell area after scan"
} else {
  set start [expr {$scan_area / $free_area}]
  puts [format "     utilization after scan %.1f%% of core less macros (plan %.0f%%)" [expr {100 * $start}] [expr {100 * $target_utilization}]]
  # The outline is fixed, so a later RTL change moves the start a little: one point.
  if {abs($start - $target_utilization) > 0.01} { lappend problems [format "outline gives %.1f%% after scan" [expr {100 * $start}]] }
}
lassign $frozen_core frozen_width frozen_height
if {abs($core_width - $frozen_width) > 1e-6 || abs($core_height - $frozen_height) > 1e-6} {
  lappend problems "core $core_width x $core_height um, frozen $frozen_width x $frozen_height um"
}
set die [$block getDieArea]
if {[info exists die_limit]} {
  set die_area [expr {[um [$die dx]] * [um [$die dy]]}]
  puts [format "     die %.2f x %.2f um, %.0f um2 (plan at most %.0f um2)" [um [$die dx]] [um [$die dy]] $die_area $die_limit]
  if {$die_area > $die_limit} { lappend problems [format "die area %.0f um2" $die_area] }
}
foreach {name value} [list flow_core_width $frozen_width flow_core_height $frozen_height flow_spine $spine flow_halo_side $halo_side flow_halo_pins $halo_pins] {
  set set_value [property $name]
  if {$set_value eq "" || abs($set_value - $value) > 1e-9} { lappend problems "flow setting $name is '$set_value', plan $value" }
}
puts [format "     placed: %.1f%% of core less macros, utilisation_pct %.1f%% of core with macros" \
  [expr {100 * $cell_area / $free_area}] [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
verdict "outline [format %.2f $core_width] x [format %.2f $core_height] um" $problems

# MACROS
# Branch b has one history (512x64) and one persistence (256x64) SRAM; b0 is the north row.
set problems {}
set rows {}
foreach inst $macros {
  if {![regexp {(\d+)} [$inst getName] -> branch]} {
    lappend problems "[$inst getName] names no branch"
    continue
  }
  set kind [expr {[string match *_512x64_* [[$inst getMaster] getName]] ? "hist" : "pers"}]
  dict set rows $branch $kind $inst
}
if {[llength $macros] != 8} { lappend problems "[llength $macros] macros, plan 8" }
set previous_bottom ""
foreach branch {0 1 2 3} {
  if {![dict exists $rows $branch hist] || ![dict exists $rows $branch pers]} {
    lappend problems "branch $branch lacks an SRAM"
    continue
  }
  set hist [dict get $rows $branch hist]
  set pers [dict get $rows $branch pers]
  set orient [expr {$branch % 2 ? "MX" : "R0"}]
  foreach inst [list $hist $pers] {
    if {[$inst getOrient] ne $orient} { lappend problems "[$inst getName] is [$inst getOrient], plan $orient" }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { lappend problems "[$inst getName] is not fixed" }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend problems "[$inst getName] leaves the core"
    }
  }
  set hist_box [$hist getBBox]
  set pers_box [$pers getBBox]
  set gap [um [expr {[$pers_box xMin] - [$hist_box xMax]}]]
  if {abs($gap - $spine) > 0.01} { lappend problems "branch $branch spine $gap um, plan $spine" }
  # The two macros of a row line up their backs (R0 faces its pins south).
  set back_hist [expr {$orient eq "R0" ? [$hist_box yMax] : [$hist_box yMin]}]
  set back_pers [expr {$orient eq "R0" ? [$pers_box yMax] : [$pers_box yMin]}]
  if {$back_hist != $back_pers} { lappend problems "branch $branch backs are not in line" }
  if {$previous_bottom ne "" && [$hist_box yMax] > $previous_bottom} { lappend problems "branch $branch is not south of branch [expr {$branch - 1}]" }
  set previous_bottom [$hist_box yMin]
}
foreach inst $macros {
  foreach other $macros {
    if {$other eq $inst} continue
    set a [$inst getBBox]
    set b [$other getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend problems "[$inst getName] overlaps [$other getName]"
    }
  }
}
verdict "macro rows and orientation" $problems

# KEEP-OUTS
proc halo_box {inst} {
  set box [$inst getBBox]
  set side [expr {round($::halo_side * $::dbu)}]
  set pins [expr {round($::halo_pins * $::dbu)}]
  if {[$inst getOrient] eq "R0"} {
    return [list [expr {[$box xMin] - $side}] [expr {[$box yMin] - $pins}] [expr {[$box xMax] + $side}] [expr {[$box yMax] + $side}]]
  }
  return [list [expr {[$box xMin] - $side}] [expr {[$box yMin] - $side}] [expr {[$box xMax] + $side}] [expr {[$box yMax] + $pins}]]
}
set halos {}
foreach inst $macros { lappend halos [halo_box $inst] }
set problems {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach halo $halos {
    lassign $halo x1 y1 x2 y2
    if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
      lappend problems "[$inst getName] at ([um [$box xMin]], [um [$box yMin]]) is inside a macro halo"
      break
    }
  }
}
verdict "halos of $halo_side um and $halo_pins um on pin edges" $problems

# PINS
proc port_side {name} {
  switch -glob $name {
    br* { return west }
    csi_* { return east }
    ahb_* - fab_* { return north }
    default { return south }
  }
}
set problems {}
set branch_span {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set side [port_side $name]
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    lappend problems "$name has no pin"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  switch $side {
    west { set ok [expr {[$box xMin] == [$die xMin]}]; set along $y }
    east { set ok [expr {[$box xMax] == [$die xMax]}]; set along $y }
    north { set ok [expr {[$box yMax] == [$die yMax]}]; set along $x }
    south { set ok [expr {[$box yMin] == [$die yMin]}]; set along $x }
  }
  if {!$ok} { lappend problems "$name is not on the $side edge" }
  set want [expr {$side in {north south} ? "Metal2" : "Metal3"}]
  if {$layer ne $want} { lappend problems "$name is on $layer, plan $want" }
  set reach [expr {round($pin_reach * $dbu)}]
  foreach halo $halos {
    lassign $halo x1 y1 x2 y2
    switch $side {
      west { set behind [expr {$along >= $y1 && $along <= $y2 && $x1 <= [$core xMin] + $reach}] }
      east { set behind [expr {$along >= $y1 && $along <= $y2 && $x2 >= [$core xMax] - $reach}] }
      north { set behind [expr {$along >= $x1 && $along <= $x2 && $y2 >= [$core yMax] - $reach}] }
      south { set behind [expr {$along >= $x1 && $along <= $x2 && $y1 <= [$core yMin] + $reach}] }
    }
    if {$behind} { lappend problems "$name has a macro behind it" }
  }
  if {[regexp {^br(\d)_} $name -> branch]} {
    dict lappend branch_span $branch $y
  } elseif {[string match br_* $name]} {
    dict lappend branch_span sideband $y
  }
}
foreach {upper lower} {0 1 1 sideband sideband 2 2 3} {
  if {![dict exists $branch_span $upper] || ![dict exists $branch_span $lower]} {
    lappend problems "branch pins $upper or $lower are missing"
  } elseif {[tcl::mathfunc::min {*}[dict get $branch_span $upper]] <= [tcl::mathfunc::max {*}[dict get $branch_span $lower]]} {
    lappend problems "branch pins $upper are not north of $lower"
  }
}
verdict "pin sides, layers and branch order" $problems

# SCAN
# Follows a net through buffers back to the port or cell output that drives it.
proc source_of {net} {
  if {$net eq "NULL"} { return "" }
  set key [$net getName]
  if {![dict exists $::sources $key]} { dict set ::sources $key [trace_source $net] }
  return [dict get $::sources $key]
}
set sources [dict create]

proc trace_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} { return "[$inst getName]/[[$driver getMTerm] getName]" }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# The scan-data loads of a net, looking through buffers.
proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match sg13g2_buf_* $master]} {
      lappend found {*}[scan_loads [[$inst findITerm X] getNet]]
    } elseif {$pin eq "SCD" || ($master eq "sg13g2_dllrq_1" && $pin eq "D")} {
      lappend found $inst
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { lappend found [$bterm getName] }
  }
  return $found
}

set problems {}
set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "sg13g2_lgcp_1"} { lappend problems "[$inst getName] is a clock gate without test enable" }
  if {[string match sg13g2_dfrbp* $master]} { lappend problems "[$inst getName] is not a scan flop" }
  if {[string match sg13g2_sdf* $master]} {
    lappend scan_flops $inst
    if {[source_of [[$inst findITerm SCE] getNet]] ne "scan_en"} { lappend problems "[$inst getName]/SCE is not on scan_en" }
  }
  if {$master eq "sg13g2_slgcp_1" && [source_of [[$inst findITerm SCE] getNet]] ne "scan_en"} {
    lappend problems "clock gate [$inst getName] has its test enable off scan_en"
  }
}
verdict "[llength $scan_flops] scan flops and every clock gate on scan_en" $problems

set problems {}
set lengths {}
set visited [dict create]
for {set chain 0} {$chain < $chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL"} {
    lappend problems "scan_in\[$chain\] is missing"
    continue
  }
  set loads [scan_loads [$port getNet]]
  set length 0
  while {1} {
    if {[llength $loads] != 1} {
      lappend problems "chain $chain breaks after $length flops ([llength $loads] scan loads)"
      break
    }
    set next [lindex $loads 0]
    if {$next eq "scan_out\[$chain\]"} break
    if {[dict exists $visited $next]} {
      lappend problems "chain $chain runs into a loop at [$next getName]"
      break
    }
    dict set visited $next 1
    if {[[$next getMaster] getName] ne "sg13g2_dllrq_1"} { incr length }
    set loads [scan_loads [[$next findITerm Q] getNet]]
  }
  lappend lengths $length
}
if {[llength $lengths] == $chains && ![llength $problems]} {
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  set mean [expr {([tcl::mathop::+ {*}$lengths]) / double($chains)}]
  puts "     chain lengths $lengths"
  if {($longest - $shortest) > $chain_spread * $mean} { lappend problems "lengths spread by [expr {$longest - $shortest}] flops" }
  if {[tcl::mathop::+ {*}$lengths] != [llength $scan_flops]} {
    lappend problems "chains hold [tcl::mathop::+ {*}$lengths] of [llength $scan_flops] scan flops"
  }
}
if {$with_spares} {
  set spare_flops {}
  foreach inst $scan_flops {
    if {[string match spare_* [$inst getName]]} { lappend spare_flops $inst }
  }
  set chained 0
  foreach inst $spare_flops {
    if {[dict exists $visited $inst]} {
      incr chained
    } else {
      lappend problems "spare flop [$inst getName] is in no chain"
    }
  }
  puts "     chains hold $chained of [llength $spare_flops] spare flops, counted among the scan flops"
}
verdict "$chains scan chains within [expr {100 * $chain_spread}]%" $problems

# SPARES
# Placement may have merged a group's own ties into shared ones, and repair_tie_fanout
# names the ties it adds after their loads (spare_0_flop_26120), so tie cells are not
# counted.
set spare_kinds {
  nand sg13g2_nand2_1
  nor sg13g2_nor2_1
  inv sg13g2_inv_1
  buf sg13g2_buf_1
  mux sg13g2_mux2_1
  flop sg13g2_sdfrbp_1
}
set spare_share {0.008 0.012}
set spare_reach 150.0

proc tied {iterm master} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return 0 }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal] && [[[$other getInst] getMaster] getName] eq $master} { return 1 }
  }
  return 0
}

set problems {}
set spares {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} { lappend spares $inst }
}
if {!$with_spares} {
  foreach inst $spares { lappend problems "[$inst getName] is a spare cell" }
  if {[llength $spares]} { verdict "no spare cells at level $level" $problems }
} else {
  set groups [dict create]
  set spare_area 0.0
  foreach inst $spares {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[$master getName] in {sg13g2_tielo sg13g2_tiehi}} continue
    if {![regexp {^spare_(\d+)_([a-z]+)$} $name -> index kind]} {
      lappend problems "$name is not named spare_<index>_<kind>"
      continue
    }
    if {![dict exists $spare_kinds $kind]} {
      lappend problems "$name is of no spare kind"
      continue
    }
    if {[$master getName] ne [dict get $spare_kinds $kind]} { lappend problems "$name is [$master getName], plan [dict get $spare_kinds $kind]" }
    dict set groups $index $kind $inst
    set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  dict for {index group} $groups {
    set missing {}
    foreach {kind cell} $spare_kinds {
      if {![dict exists $group $kind]} { lappend missing $kind }
    }
    if {[llength $missing]} { lappend problems "group $index lacks [join $missing {, }]" }
  }

  # Ties, clock and scan
  set flop_origins {}
  dict for {index group} $groups {
    dict for {kind inst} $group {
      set name [$inst getName]
      if {[$inst isDoNotTouch]} { lappend problems "$name is dont_touch before the clock tree" }
      if {$kind eq "flop"} {
        lappend flop_origins [$inst getLocation]
        if {[source_of [[$inst findITerm CLK] getNet]] ne "core_clk"} { lappend problems "$name/CLK is not on the core clock" }
        if {![tied [$inst findITerm RESET_B] sg13g2_tiehi]} { lappend problems "$name/RESET_B is not tied high" }
        if {![tied [$inst findITerm D] sg13g2_tielo]} { lappend problems "$name/D is not tied low" }
        if {[source_of [[$inst findITerm SCE] getNet]] ne "scan_en"} { lappend problems "$name/SCE is not on scan_en" }
        set scan_source [source_of [[$inst findITerm SCD] getNet]]
        if {$scan_source eq "$name/Q"} {
          lappend problems "$name/SCD loops to its own Q"
        } elseif {![string match {scan_in\[*\]} $scan_source]} {
          set source_inst [$block findInst [string range $scan_source 0 [string last / $scan_source]-1]]
          if {$source_inst eq "NULL" || ![string match sg13g2_sdf* [[$source_inst getMaster] getName]]} {
            lappend problems "$name/SCD is driven by '$scan_source', not a flop or scan input"
          }
        }
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal]} {
          set net [$iterm getNet]
          if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} { lappend problems "$name/$pin is connected" }
        } elseif {![tied $iterm sg13g2_tielo]} {
          lappend problems "$name/$pin is not tied low"
        }
      }
    }
  }

  set other_area [expr {$cell_area - $spare_area}]
  set share [expr {$spare_area / $other_area}]
  puts [format "     %d groups, %.0f um2, %.2f%% of the other standard-cell area (plan %.1f%% to %.1f%%)" \
    [dict size $groups] $spare_area [expr {100 * $share}] [expr {100 * [lindex $spare_share 0]}] [expr {100 * [lindex $spare_share 1]}]]
  if {$share < [lindex $spare_share 0] || $share > [lindex $spare_share 1]} { lappend problems [format "spare cells are %.2f%% of the other area" [expr {100 * $share}]] }

  # Reach of the spare flops
  if {[llength $flop_origins]} {
    set worst -1
    set worst_register ""
    foreach inst $scan_flops {
      if {[string match spare_* [$inst getName]]} continue
      lassign [$inst getLocation] x y
      set nearest ""
      foreach origin $flop_origins {
        lassign $origin spare_x spare_y
        set distance [expr {abs($x - $spare_x) + abs($y - $spare_y)}]
        if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
      }
      if {$nearest > $worst} {
        set worst $nearest
        set worst_register [$inst getName]
      }
      if {[um $nearest] > $spare_reach} { lappend problems [format "%s is %.1f um from the nearest spare flop" [$inst getName] [um $nearest]] }
    }
    puts [format "     worst register %.1f um from a spare flop (%s), plan at most %.0f um" [um $worst] $worst_register $spare_reach]
  } else {
    lappend problems "no spare flops"
  }
  verdict "[dict size $groups] spare groups complete, tied off and within [format %.0f $spare_reach] um of every register" $problems
}

# ROUTING LAYERS
# Signals stay on Metal1 to Metal5; supply pins are on TopMetal1 and TopMetal2 is empty.
set problems {}
set top_signal [[$tech findLayer Metal5] getRoutingLevel]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_signal} { lappend problems "[$bterm getName] is on [[$box getTechLayer] getName]" }
    }
  }
}
if {[$block getMaxRoutingLayer] > $top_signal || [$block getMaxRoutingLayer] < 1} {
  lappend problems "routing layers end at level [$block getMaxRoutingLayer]"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[[$box getTechLayer] getName] ne "TopMetal1"} { lappend problems "supply pin of [$net getName] on [[$box getTechLayer] getName]" }
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
          lappend problems "[$net getName] has a TopMetal2 shape"
          break
        }
      }
    }
  }
}
verdict "signals on Metal1 to Metal5, supply pins on TopMetal1" $problems

if {$failures} {
  puts "check_floorplan: $failures checks failed on $database"
  exit 1
}
puts "check_floorplan: all checks passed on $database"

source flow/tech.tcl

read_db $build/route.odb
set block [ord::get_db_block]
read_views
set ::clock_tree_built 1
read_constraints $func_sdc
set_corner_rc
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# PORT BUDGETS
# The SDC sets the input and output budgets against the registers' mean clock arrival,
# which it reads when it is read. Read above, before any parasitics, the arrival is that
# of a tree without wire loads. The sign-off command reads the SDC on the extracted
# wires, and the derivative's branch input paths read 0.051 ns worse there than in this
# stage (run c05: -0.010 ns against +0.041 ns; the same SDC read again on the stage's own
# extraction gave -0.010 ns). With ECO_PORT_BUDGETS=extracted (the derivative) the SDC
# is read again on each extraction, before the round's start is judged. The base keeps
# its released stage, which reads it once.
proc read_budgets {} {
  if {[setting ECO_PORT_BUDGETS released] eq "extracted"} { read_constraints $::func_sdc }
}
source flow/routing_layers.tcl
source flow/hold_fix.tcl
source flow/antenna_fix.tcl
set started [clock seconds]

# PARASITICS
# extract_corners rewrites the routed wires that it reads, and the router then stops on
# them (DRT-1010), so each extraction runs in a session of its own on a copy of the
# database, and this one reads the SPEF of each corner.
proc read_extracted {name} {
  global build
  write_db $build/$name.odb
  set script [join [list "source flow/tech.tcl" "read_db $build/$name.odb" "read_views" \
    "extract_corners $build/$name.spef"] \n]
  exec openroad -no_init -exit << $script >@ stdout 2>@ stderr
  foreach corner {slow fast} { read_spef -corner $corner $build/${name}_$corner.spef }
  file delete $build/$name.odb $build/$name.spef $build/${name}_slow.spef $build/${name}_fast.spef
}

proc report_corners {label} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "eco: %s, %s corner, setup slack %.3f ns, hold slack %.3f ns" $label $corner \
      [expr {1e9 * [sta::worst_slack_scene $scene max]}] [expr {1e9 * [sta::worst_slack_scene $scene min]}]]
  }
  puts "eco: $label, [sta::max_slew_violation_count] pins over their transition limit,\
    [sta::max_capacitance_violation_count] over their capacitance limit"
}

# Pins over their transition or capacitance limit, by name.
proc violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators -digits 3
  set report [sta::redirect_string_end]
  set pins {}
  foreach line [split $report \n] {
    if {[string match "*VIOLATED*" $line]} { dict set pins [lindex $line 0] 1 }
  }
  return $pins
}

proc minutes {} { format %.1f [expr {([clock seconds] - $::started) / 60.0}] }

# CELL AND NET RECORDS
# Cells are compared by master and location, nets by the pins that they join.
proc cell_record {} {
  set cells {}
  foreach inst [$::block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
  }
  return $cells
}

proc net_record {} {
  set nets {}
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] { lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
    dict set nets [$net getName] [lsort $pins]
  }
  return $nets
}

proc changed_cells {before} {
  set changes {added {} resized {} moved {} removed {}}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      dict lappend changes added $inst
      continue
    }
    lassign [dict get $before $name] master x y
    if {[[$inst getMaster] getName] ne $master} {
      dict lappend changes resized $inst
    } elseif {[list {*}[$inst getLocation]] ne [list $x $y]} {
      dict lappend changes moved $inst
    }
  }
  foreach name [dict keys $before] {
    if {[$::block findInst $name] eq "NULL"} { dict lappend changes removed $name }
  }
  return $changes
}

# Antenna diodes count as loads in the timer's fanout, though not in the sign-off's, and
# repair_design splits such nets with weak buffers that then drive the whole wire. Nets
# that exceed the fanout limit only by their diodes are held out of it.
proc diode_fanout_nets {} {
  set nets {}
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
    set loads 0
    set diodes 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      incr loads
      if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} { incr diodes }
    }
    if {$diodes && $loads > 8 && $loads - $diodes <= 8} { lappend nets [sta::find_net [$net getName]] }
  }
  return $nets
}

proc nearest_point {points xy} {
  lassign $xy x y
  set best {}
  foreach point [dict keys $points] {
    set d [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
    if {![llength $best] || $d < [lindex $best 1]} { set best [list $point $d] }
  }
  return [lindex $best 0]
}

# The point half way along a net's routed wire from its driver to the farthest of the
# given load pins, in database units, or {} where the wire does not join them. The wire
# is read as a graph of its points, layers merged, and each pin joins the nearest point.
proc route_midpoint {net driver loads} {
  set adj {}
  set prev {}
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set prev {}
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {![dict exists $adj $point]} { dict set adj $point {} }
      if {[llength $prev] && $point ne $prev} {
        dict lappend adj $prev $point
        dict lappend adj $point $prev
      }
      set prev $point
    }
  }
  if {![dict size $adj]} { return {} }
  # Shortest paths along the wire from the driver (Dijkstra).
  set source [nearest_point $adj $driver]
  set dist [dict create $source 0]
  set from [dict create $source {}]
  set open [list $source]
  set done {}
  while {[llength $open]} {
    set u [lindex [lsort -integer -index 1 [lmap point $open { list $point [dict get $dist $point] }]] 0 0]
    set open [lsearch -all -inline -exact -not $open $u]
    dict set done $u 1
    foreach v [dict get $adj $u] {
      if {[dict exists $done $v]} continue
      set d [expr {[dict get $dist $u] + abs([lindex $u 0] - [lindex $v 0]) + abs([lindex $u 1] - [lindex $v 1])}]
      if {![dict exists $dist $v] || $d < [dict get $dist $v]} {
        if {![dict exists $dist $v]} { lappend open $v }
        dict set dist $v $d
        dict set from $v $u
      }
    }
  }
  set far {}
  foreach load $loads {
    set point [nearest_point $adj $load]
    if {![dict exists $dist $point]} { return {} }
    if {![llength $far] || [dict get $dist $point] > [dict get $dist $far]} { set far $point }
  }
  # Back from the farthest load to half its distance.
  if {[dict get $dist $far] == 0} { return $far }
  set half [expr {[dict get $dist $far] / 2.0}]
  set v $far
  while {[dict get $dist [set u [dict get $from $v]]] > $half} { set v $u }
  set f [expr {($half - [dict get $dist $u]) / double(max(1, [dict get $dist $v] - [dict get $dist $u]))}]
  return [list [expr {round([lindex $u 0] + $f * ([lindex $v 0] - [lindex $u 0]))}] \
    [expr {round([lindex $u 1] + $f * ([lindex $v 1] - [lindex $u 1]))}]]
}

# BEFORE
# The global routes are read back from the guides, so that repairs can estimate the nets
# that they change. The extracted parasitics are then read over them.
estimate_parasitics -global_routing
read_extracted eco_before
read_budgets
report_corners before
set original [cell_record]

# NON-DEFAULT RULES
# Extraction leaves double-width wires open at some of their pins (r12: 4 of 12 trunk
# nets partly annotated), which the sign-off parasitics check fails. A ruled net is
# taken off its rule and routed again with the first round.
set unruled {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    lappend unruled [$net getName]
  }
}
puts "eco: [llength $unruled] nets taken off their non-default rule"

# ROUNDS
# Each round repairs on the extracted wires of the last, keeps every unchanged cell
# where it is, and routes again only the nets whose pins or cells changed. Estimates
# stand in for the wires of changed nets until the round is extracted, so a second
# round repairs what the extraction of the first still shows. A round follows only while
# the last one's extraction still misses a target; the base met them all after one.
set rounds 3
set splits 0
set macro_outputs 0
for {set round 1} {$round <= $rounds} {incr round} {
  set cells [cell_record]
  set nets [net_record]
  set setup_start [tcl::mathfunc::min {*}[lmap corner {slow fast} { sta::worst_slack_scene [sta::find_scene $corner] max }]]

  # Design rules
  # Every placed cell is locked while the repairs and the legalization run, so that
  # only new and resized cells are placed. Hold repair otherwise legalizes the whole
  # design and moves a few hundred cells that it did not change.
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }
  # The global routes of nets that the last round changed can miss their moved pins,
  # and repair_design then stops while it rebuffers them (RSZ-0074). Later rounds
  # estimate changed nets from Steiner trees instead.
  if {$round > 1} { est::set_parasitics_src placement }

  # The incremental global route starts before the round changes the netlist, so that
  # it follows every new net. Started after the repairs, it left 41 nets of the ECO
  # revision's second round on r16 without wires (the sign-off parasitics check).
  global_route -start_incremental

  # Hold endpoints short of this round's margin, listed on the extracted wires before
  # any repair (flow/hold_fix.tcl).
  set hold_margin [expr {$round < $rounds ? 0.01 : 0.02}]
  set short [hold_endpoints $hold_margin]
  puts "eco: round $round, [llength $short] hold endpoints below $hold_margin ns on the extracted wires"

  # Pins over their limit on the extracted wires, before this round's repairs.
  set start_over [violators]

  set held [diode_fanout_nets]
  if {[llength $held]} { set_dont_touch $held }
  unset_case_analysis [get_ports {test_mode scan_en}]
  repair_design -slew_margin 25 -cap_margin 20
  set_case_analysis 0 [get_ports {test_mode scan_en}]
  if {[llength $held]} { unset_dont_touch $held }

  # Setup and hold
  # Setup is repaired in the first round, and again in a later round whose extracted
  # start misses it. The first round's repair reads estimates for the nets that it
  # changes, and the derivative's routed wires took 0.09 ns from the repaired branch
  # input paths (run c03), so a later round repairs with 50 ps of margin. Hold keeps 10
  # ps over its uncertainty, and 20 ps in the last round, because routing a round's own
  # buffers took up to 14 ps from the repaired paths and no round follows the last.
  if {$round == 1} {
    repair_timing -setup -setup_margin 0.0 -repair_tns 100
  } elseif {$setup_start < 0} {
    repair_timing -setup -setup_margin 0.05 -repair_tns 100
  }
  set hold_fixed [insert_hold_cells $short $hold_margin hold_fix_r$round]
  repair_timing -hold -hold_margin $hold_margin
  puts "eco: round $round repaired at [minutes] min, [llength $hold_fixed] delay cells at listed hold endpoints"

  # Legalize new and resized cells

  # Nets left over their transition limit
  # repair_design finds a net on the slews of its extracted wires, but rebuffers it on a
  # Steiner estimate of them, and leaves it as it is where that estimate is within the
  # limit. The derivative's first round (run c04) buffered a branch input net whose four
  # loads, the macro_read registers of the branches, lie 900 um apart; routed, the new
  # buffer's net (wire31822, sg13g2_buf_8) came to 426 fF and 0.774 ns at its two far
  # loads, where the next round's estimate read 255 fF and 0.438 ns and left it: the
  # Steiner tree runs 1,091 um straight across the column of history SRAMs, and the routed
  # wire 2,148 um round it. A load pin that is over the limit on the extracted wires at
  # the start of a round and still is after its repairs gets a repeater, one for each
  # net, half way along the routed wire from the driver to the farthest such load, placed
  # with the other new cells; the next round checks it on its extracted wires.
  set over [violators]
  set long {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      if {[[$iterm getNet] getSigType] ne "SIGNAL"} continue
      set pin [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]
      if {![dict exists $over $pin] || ![dict exists $start_over $pin]} continue
      dict lappend long [[$iterm getNet] getName] $iterm
    }
  }
  dict for {name loads} $long {
    set net [$block findNet $name]
    set driver {}
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getAvgXY] } }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      set driver [list 1 [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {![llength $driver]} { error "eco: net $name has no driver to place a repeater from" }
    set at [route_midpoint $net [lrange $driver 1 2] [lmap iterm $loads { lrange [$iterm getAvgXY] 1 2 }]]
    if {![llength $at]} { error "eco: the routed wire of $name does not join its driver to its loads" }
    lassign $at x y
    set split eco_split_[incr splits]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] $split]
    set split_net [odb::dbNet_create $block ${split}_net]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $split_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $split_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "eco: round $round, $split for [llength $loads] loads of $name over the transition limit,\
      at [format {%.1f %.1f} [expr {$x / 1000.0}] [expr {$y / 1000.0}]] um"
  }

  # Macro outputs
  # repair_design leaves a macro output over its capacitance limit when its loads lie
  # far from the pin (persistence b1 A_DOUT in r09, 70 fF against 64 after one round),
  # so such a net gets a buffer beside the pin, placed with the other new cells.
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      if {![dict exists $over [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]]} continue
      set name macro_output_[incr macro_outputs]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] $name]
      set net [odb::dbNet_create $block ${name}_net]
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isOutputSignal]} continue
        $load disconnect
        $load connect $net
      }
      [$buffer findITerm A] connect [$iterm getNet]
      [$buffer findITerm X] connect $net
      set box [$iterm getBBox]
      $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
      $buffer setPlacementStatus PLACED
    }
  }
  foreach inst [dict get [changed_cells $cells] resized] { $inst setPlacementStatus PLACED }
  detailed_placement
  foreach name $locked {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} { $inst setPlacementStatus PLACED }
  }
  check_placement -verbose

  # Reroute changed nets
  set touched {}
  foreach kind {added resized moved} {
    foreach inst [dict get [changed_cells $cells] $kind] {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] 1 }
      }
    }
  }
  dict for {name pins} [net_record] {
    if {![dict exists $nets $name] || [dict get $nets $name] ne $pins} { dict set touched $name 1 }
  }
  if {$round == 1} { foreach name $unruled { dict set touched $name 1 } }
  foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental -congestion_report_file $build/eco_congestion.rpt
  global_connect
  puts "eco: round $round, [dict size $touched] nets to route again at [minutes] min"
  detailed_route -output_drc $build/eco_drc.rpt -verbose 1

  # Antennas
  # Up to four passes. In r14 each of three passes added one diode to the same net (a
  # buffered SRAM address net that crosses all four branches, Metal3 ratio 677 against
  # 200) and left it over the ratio, so each pass repairs with 20 points more margin,
  # which makes the repair add more diode area to a net that it has already seen.
  for {set pass 0} {$pass < 4 && [check_antennas]} {incr pass} {
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin [expr {20 + 20 * $pass}]
    check_placement -verbose
    global_connect
    detailed_route -output_drc $build/eco_drc.rpt -verbose 1
  }
  # Antenna pins that the diodes left get a buffer with a large input gate
  # (flow/antenna_fix.tcl), and the nets that it splits are routed again.
  set left [antenna_pins $build/eco_antenna.rpt]
  if {[llength $left]} {
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] ne "PLACED"} continue
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
    global_route -start_incremental
    set buffers [buffer_antenna_pins $left antenna_buffer]
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement -verbose
    foreach buffer $buffers {
      foreach iterm [$buffer getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
      }
    }
    global_route -end_incremental -congestion_report_file $build/eco_congestion.rpt
    global_connect
    detailed_route -output_drc $build/eco_drc.rpt -verbose 1
    puts "eco: round $round, [llength $buffers] buffers at antenna pins, [check_antennas] nets over the ratio after"
  }
  puts "eco: round $round routed at [minutes] min"

  read_extracted eco_round$round
  read_budgets
  report_corners "after round $round"
  report_check_types -max_slew -max_capacitance -violators -digits 3
  set scenes [list [sta::find_scene slow] [sta::find_scene fast]]
  set hold [tcl::mathfunc::min {*}[lmap scene $scenes { sta::worst_slack_scene $scene min }]]
  set setup [tcl::mathfunc::min {*}[lmap scene $scenes { sta::worst_slack_scene $scene max }]]
  if {$hold >= 0 && $setup >= 0 && ![sta::max_slew_violation_count] && ![sta::max_capacitance_violation_count] && ![check_antennas]} break
}

# FILL
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect

# CHANGES
# Every added or resized cell is checked on the extracted wires of the last round: no
# pin on the net that it drives may break the transition or capacitance limit.
set changes [changed_cells $original]
set diodes 0
set fill 0
set added {}
foreach inst [dict get $changes added] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    incr fill
  } elseif {[$master getName] eq "sg13g2_antennanp"} {
    incr diodes
  } else {
    lappend added $inst
  }
}
set total [llength [dict keys $original]]
puts [format "eco: %d cells added, %d resized, %d moved, %d removed, against %d cells before (%.2f%%)" \
  [llength $added] [llength [dict get $changes resized]] [llength [dict get $changes moved]] \
  [llength [dict get $changes removed]] $total \
  [expr {100.0 * ([llength $added] + [llength [dict get $changes resized]] + [llength [dict get $changes moved]]) / $total}]]
puts "eco: $diodes antenna diodes and $fill fill cells added"

set over [violators]

set worst_slew 0.0
set worst_load 0.0
set failed {}
set scene [sta::find_scene slow]
foreach inst [concat $added [dict get $changes resized]] {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [sta::find_net [[$iterm getNet] getName]]
    set worst_load [expr {max($worst_load, [$net capacitance $scene max])}]
    foreach pin [get_pins -of_objects $net] {
      set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
      if {[dict exists $over [get_full_name $pin]]} { lappend failed [$inst getName] }
    }
  }
}
puts [format "eco: added and resized cells drive at most %.1f fF, with at most %.3f ns of transition at slow" \
  [expr {1e15 * $worst_load}] $worst_slew]

set hold_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getName] eq "sg13g2_antennanp"} continue
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} { set hold_area [expr {$hold_area + $area}] }
}
puts [format "eco: hold buffers take %.2f%% of the standard-cell area" [expr {100 * $hold_area / $cell_area}]]

set antennas [check_antennas]
set markers [llength [regexp -all -inline {violation type} [read [set file [open $build/eco_drc.rpt]]]]]
close $file
puts "eco: $markers router markers, $antennas nets over the antenna ratio, [minutes] min in all"
write_db $build/eco.odb

if {[llength $failed]} {
  puts "eco: FAIL [llength [lsort -unique $failed]] added or resized cells break a limit: [lrange [lsort -unique $failed] 0 9]"
}

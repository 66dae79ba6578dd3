source flow/tech.tcl

# HOLD AND TRANSITION ECO
# Reads the base revision's final database and writes the ECO revision's into $build:
# hold at 0.06 ns of uncertainty in both modes and data transition at most 0.75 ns, with
# the clock tree, SRAMs, pins and outline of the base where they are. The repairs add
# buffers and delay cells in the gaps that the fill leaves and may resize drivers; every
# unchanged cell stays locked in place, and a resized cell moves only if it no longer
# fits. Added, resized and moved cells are counted against 4% of the base's instances
# (eco_changes.txt).
set base $::env(ECO_BASE)
read_db $base/final.odb
set block [ord::get_db_block]
read_views
set ::clock_tree_built 1
read_constraints $build/constraints/func.sdc
set_corner_rc
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
source flow/routing_layers.tcl
source flow/hold_fix.tcl
source flow/antenna_fix.tcl
set started [clock seconds]

proc minutes {} { format %.1f [expr {([clock seconds] - $::started) / 60.0}] }

proc filler {inst} {
  set master [$inst getMaster]
  expr {[$master isFiller] || [string match sg13g2_fill_* [$master getName]]}
}

# MODES
# read_sdc adds to the constraints in the session. The functional exceptions between the
# clocks and on the asynchronous inputs are taken off before the shift constraints are
# read, because shift times those paths. The functional constraints set every clock,
# case, port and exception again, so they can follow the shift ones directly.
proc use_mode {mode} {
  if {$mode eq "shift"} {
    unset_path_exceptions -setup -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
    unset_path_exceptions -setup -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
    unset_path_exceptions -setup -hold -from [get_ports {core_rst_n bist_start}]
  }
  read_constraints $::build/constraints/$mode.sdc
}

proc report_corners {label mode} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "eco: %s, %s, %s corner, setup slack %.3f ns, hold slack %.3f ns" $label $mode $corner \
      [expr {1e9 * [sta::worst_slack_scene $scene max]}] [expr {1e9 * [sta::worst_slack_scene $scene min]}]]
  }
  puts "eco: $label, $mode, [sta::max_slew_violation_count] pins over their transition limit,\
    [sta::max_capacitance_violation_count] over their capacitance limit"
}

proc report_modes {label} {
  report_corners $label func
  use_mode shift
  report_corners $label shift
  use_mode func
}

# Worst setup and hold slack over both corners in the mode now read, in ns.
proc worst_setup {} {
  set scenes [list [sta::find_scene slow] [sta::find_scene fast]]
  expr {1e9 * [tcl::mathfunc::min {*}[lmap scene $scenes { sta::worst_slack_scene $scene max }]]}
}

proc worst_hold {} {
  set scenes [list [sta::find_scene slow] [sta::find_scene fast]]
  expr {1e9 * [tcl::mathfunc::min {*}[lmap scene $scenes { sta::worst_slack_scene $scene min }]]}
}

# PARASITICS
# Extraction rewrites the routed wires that it reads, and the router then stops on them
# (DRT-1010), so each round is extracted in a session of its own on a copy of the
# database, and this one reads the SPEF of each corner. The base itself is extracted by
# eco/extract_base.tcl before this script runs.
proc read_extracted {name} {
  global build
  write_db $build/$name.odb
  set script [join [list "source flow/tech.tcl" "read_db $build/$name.odb" "read_views" \
    "extract_corners $build/$name.spef"] \n]
  exec openroad -no_init -exit << $script >@ stdout 2>@ stderr
  foreach corner {slow fast} { read_spef -corner $corner $build/${name}_$corner.spef }
  file delete $build/$name.odb $build/$name.spef $build/${name}_slow.spef $build/${name}_fast.spef
}

# RECORDS
# Cells of the base by master, place and orientation, fill aside; nets by their pins.
proc cell_record {} {
  set cells {}
  foreach inst [$::block getInsts] {
    if {[filler $inst]} continue
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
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
    if {[filler $inst]} continue
    set name [$inst getName]
    if {![dict exists $before $name]} {
      dict lappend changes added $name
      continue
    }
    lassign [dict get $before $name] master x y orient
    if {[[$inst getMaster] getName] ne $master} {
      dict lappend changes resized $name
    } elseif {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
      dict lappend changes moved $name
    }
  }
  foreach name [dict keys $before] {
    if {[$::block findInst $name] eq "NULL"} { dict lappend changes removed $name }
  }
  return $changes
}

# Antenna diodes count as loads in the timer's fanout, though not in the sign-off's, and
# repair_design splits such nets with weak buffers that then drive the whole wire. Nets
# that exceed the fanout limit only by their diodes are held out of it, unless their
# transition is within 20% of the 0.75 ns limit or over it. Held out up to the limit
# itself, in a trial on r16, such nets came out of their first round's routing with 29
# pins over 0.75 ns.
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
    if {!$diodes || $loads <= 8 || $loads - $diodes > 8} continue
    # A net whose transition needs the repair is not held: in the trial on r14 the
    # diodes of the first round's antenna passes left four nets at up to 1.39 ns, which
    # the second round could not repair while they were held.
    set sta_net [sta::find_net [$net getName]]
    set slew [tcl::mathfunc::max 0 {*}[lmap pin [get_pins -of_objects $sta_net] { get_property $pin slew_max }]]
    if {$slew < 0.6} { lappend nets $sta_net }
  }
  return $nets
}

# BASE
# Fill goes first, so that new cells find room. The routed guides are read back, so that
# the incremental global route can start from them, and the base's extracted wires are
# read over the estimates.
set original [cell_record]
set original_nets [net_record]
remove_fillers
estimate_parasitics -global_routing
foreach corner {slow fast} { read_spef -corner $corner $build/base_$corner.spef }
report_modes before

# Hold endpoints short of the margin in either mode, listed on the extracted wires
# (flow/hold_fix.tcl), worst slack first where an endpoint is short in both.
proc short_endpoints {margin} {
  set found {}
  foreach mode {func shift} {
    use_mode $mode
    foreach endpoint [hold_endpoints $margin] {
      set name [lindex $endpoint 1]
      if {![dict exists $found $name] || [lindex $endpoint 2] < [lindex [dict get $found $name] 2]} {
        dict set found $name $endpoint
      }
    }
  }
  use_mode func
  return [dict values $found]
}

# Macros stay where the base put them.
proc macro_places {} {
  set places {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} { dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]] }
  }
  return $places
}
set macros_before [macro_places]

# ROUNDS
# Each round repairs on the extracted wires of the last, places only its new cells, and
# routes again only the nets whose pins changed. Estimates from Steiner trees stand in
# for the wires of changed nets until the round is extracted: global routes of nets that
# the base's own ECO stage rerouted can miss their moved pins, and repair_design then
# stops (RSZ-0074, seen on r12).
est::set_parasitics_src placement
# Three rounds: in the trial on r14, each round's routing left new transition misses
# (31 after the first, 17 after the second), which only a following round repairs.
set rounds 3
for {set round 1} {$round <= $rounds} {incr round} {
  set cells [cell_record]
  set nets [net_record]

  # Every placed cell is locked while the repairs and the legalization run.
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }

  # The incremental global route starts before the round changes the netlist, so that
  # it follows every new net. Started after the repairs, it left 41 nets of the ECO
  # revision's second round on r16 without wires (the sign-off parasitics check).
  global_route -start_incremental

  # Hold endpoints short of this round's margin, on the extracted wires.
  set margin [expr {$round < $rounds ? 0.01 : 0.02}]
  set short [short_endpoints $margin]
  set setup_start [worst_setup]
  puts "eco: round $round, [llength $short] hold endpoints below $margin ns on the extracted wires"

  # Design rules, toward 0.75 ns with 20% of margin, in both modes at once.
  set held [diode_fanout_nets]
  if {[llength $held]} { set_dont_touch $held }
  unset_case_analysis [get_ports {test_mode scan_en}]
  repair_design -slew_margin 20 -cap_margin 20
  set_case_analysis 0 [get_ports {test_mode scan_en}]
  if {[llength $held]} { unset_dont_touch $held }

  # Setup, where the repairs broke it or the extracted wires at the round's start miss
  # it, on the estimates of the changed nets. In the second run on r16 a fanout buffer
  # of the transition repair (fanout28437, on a net at 0.74 ns to the history enables of
  # branch 0) broke setup by 0.291 ns, and a repair only at the start of the next round
  # came too late for the last.
  if {$setup_start < 0 || [worst_setup] < 0} { repair_timing -setup -setup_margin 0.02 -repair_tns 100 }
  puts [format "eco: round %d, setup slack %.3f ns on the estimates after the repairs" $round [worst_setup]]

  # Hold in func, then in shift, where the crossings between the two trees are timed.
  # 10 ps over the uncertainty, and 20 ps in the last round, because routing a round's
  # own buffers took up to 14 ps from repaired paths in the base's ECO stage.
  set hold_fixed [insert_hold_cells $short $margin eco_hold_r$round]
  repair_timing -hold -hold_margin $margin
  use_mode shift
  repair_timing -hold -hold_margin $margin
  use_mode func
  puts "eco: round $round repaired at [minutes] min, [llength $hold_fixed] delay cells at listed hold endpoints"

  # Legalize the new and resized cells among the locked ones.
  foreach name [dict get [changed_cells $cells] resized] { [$block findInst $name] setPlacementStatus PLACED }
  detailed_placement
  foreach name $locked {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} { $inst setPlacementStatus PLACED }
  }
  check_placement -verbose

  # Route again every net whose pins changed, and the nets of any cell that moved.
  set changes [changed_cells $cells]
  set touched {}
  foreach kind {added resized moved} {
    foreach name [dict get $changes $kind] {
      foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] 1 }
      }
    }
  }
  dict for {name pins} [net_record] {
    if {![dict exists $nets $name] || [dict get $nets $name] ne $pins} { dict set touched $name 1 }
  }
  foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental -congestion_report_file $build/eco_congestion.rpt
  global_connect
  puts "eco: round $round, [llength [dict get $changes added]] cells added, [dict size $touched] nets to route again at [minutes] min"
  detailed_route -output_drc $build/eco_drc.rpt -verbose 1

  # Rerouted nets can break the antenna ratio again: diodes for up to four passes, each
  # with 20 points more margin, as in the base's ECO stage.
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
  report_modes "after round $round"
  set hold [worst_hold]
  use_mode shift
  set hold [expr {min($hold, [worst_hold])}]
  use_mode func
  if {$hold >= 0 && [worst_setup] >= 0 && ![sta::max_slew_violation_count] && ![sta::max_capacitance_violation_count] && ![check_antennas]} break
}
if {[macro_places] ne $macros_before} { error "eco: a macro moved" }

# FILL
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect

# DATABASE, DEF AND NETLIST
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# CHANGE REPORT
# Added, resized, moved and removed cells of the base, each counted, fill left out on
# both sides; antenna diodes count as added. The limit is 4% of the base's instances.
set changes [changed_cells $original]
set total [dict size $original]
set limit [expr {int(0.04 * $total)}]
set changed 0
foreach kind {added resized moved removed} { incr changed [llength [dict get $changes $kind]] }
set rerouted 0
dict for {name pins} [net_record] {
  if {![dict exists $original_nets $name] || [dict get $original_nets $name] ne $pins} { incr rerouted }
}
set summary [format "eco: %d added, %d resized, %d moved, %d removed: %d changed of %d cells (%.2f%%), limit %d (4%%); %d nets with changed pins" \
  [llength [dict get $changes added]] [llength [dict get $changes resized]] [llength [dict get $changes moved]] \
  [llength [dict get $changes removed]] $changed $total [expr {100.0 * $changed / $total}] $limit $rerouted]
set file [open $build/eco_changes.txt w]
puts $file "# Written by eco/eco.tcl from $base/final.odb and $build/final.odb."
puts $file $summary
foreach kind {added resized moved removed} {
  foreach name [lsort [dict get $changes $kind]] {
    set inst [$block findInst $name]
    set now [expr {$inst eq "NULL" ? "-" : [[$inst getMaster] getName]}]
    set was [expr {[dict exists $original $name] ? [lindex [dict get $original $name] 0] : "-"}]
    puts $file "$kind $name $was $now"
  }
}
close $file
puts $summary

set antennas [check_antennas]
set markers [llength [regexp -all -inline {violation type} [read [set file [open $build/eco_drc.rpt]]]]]
close $file
puts "eco: $markers router markers, $antennas nets over the antenna ratio, [minutes] min in all"

source flow/tech.tcl

# SHIFT-MODE HOLD AND REMOVAL (the derivative)
# The flow's timing sessions read the functional constraints, with test_mode and scan_en
# released where a repair must see the scan paths, so the shift mode's own port budgets
# are never timed before sign-off. In shift, core_rst_n reaches the reset synchronizer
# with no delay after the tester clock (its minimum input delay is 0), and the reset
# synchronizer's bypass and the read-data crossing are timed as one clock. In run c10 the
# sign-off run found the last stage of the reset synchronizer 0.029 ns short of removal at
# fast and ahb_hrdata[11] 0.003 ns short of hold at slow, both in shift.
#
# On the routed database, with the flow's extraction of both corners, every hold or
# removal endpoint below the margin in shift gets one delay cell at its pin
# (flow/hold_fix.tcl), where the functional setup slack at slow leaves room for it. The
# shift mode is timed in a session of its own on a copy, since one session holds one
# mode's constraints, and this one holds the functional ones. The new cells are placed
# between the locked cells, the fill is placed again, and the nets on their pins are
# routed again.
set margin 0.03
set shift_sdc [file join [file dirname $func_sdc] shift.sdc]

read_db $build/pairs.odb
set block [ord::get_db_block]
read_views
set ::clock_tree_built 1
read_constraints $func_sdc
set_corner_rc
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
source flow/routing_layers.tcl
source flow/hold_fix.tcl
set started [clock seconds]
proc minutes {} { format %.1f [expr {([clock seconds] - $::started) / 60.0}] }

# PARASITICS
# Extraction rewrites the wires that it reads, so it runs on a copy in a session of its own.
proc read_extracted {name} {
  global build
  write_db $build/$name.odb
  set script [join [list "source flow/tech.tcl" "read_db $build/$name.odb" "read_views" \
    "extract_corners $build/$name.spef"] \n]
  exec openroad -no_init -exit << $script >@ stdout 2>@ stderr
  foreach corner {slow fast} { read_spef -corner $corner $build/${name}_$corner.spef }
  file delete $build/$name.odb $build/$name.spef $build/${name}_slow.spef $build/${name}_fast.spef
}

# Hold and removal endpoints below a margin in shift, as name and slack, from a copy
# timed with the shift constraints on its own extraction.
proc shift_endpoints {name margin} {
  global build shift_sdc
  write_db $build/$name.odb
  set script [join [list "source flow/tech.tcl" "read_db $build/$name.odb" "read_views" \
    "set ::clock_tree_built 1" "read_constraints $shift_sdc" "set_corner_rc" \
    "extract_corners $build/$name.spef" \
    "foreach corner {slow fast} { read_spef -corner \$corner $build/${name}_\$corner.spef }" \
    "source flow/hold_fix.tcl" \
    "foreach corner {slow fast} { set scene \[sta::find_scene \$corner\]; puts \[format {shift_hold: %s, shift mode, %s corner, setup slack %.3f ns, hold slack %.3f ns} $name \$corner \[expr {1e9 * \[sta::worst_slack_scene \$scene max\]}\] \[expr {1e9 * \[sta::worst_slack_scene \$scene min\]}\]\] }" \
    "set file \[open $build/$name.endpoints w\]" \
    "foreach endpoint \[hold_endpoints $margin\] { puts \$file \[lrange \$endpoint 1 2\] }" \
    "close \$file"] \n]
  exec openroad -no_init -exit << $script >@ stdout 2>@ stderr
  set file [open $build/$name.endpoints]
  set endpoints [split [string trim [read $file]] \n]
  close $file
  file delete $build/$name.odb $build/$name.spef $build/${name}_slow.spef $build/${name}_fast.spef $build/$name.endpoints
  return [lsearch -all -inline -not $endpoints {}]
}

read_extracted shift_func
set short {}
foreach item [shift_endpoints shift_start $margin] {
  lassign $item name slack
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} { error "shift_hold: no pin $name" }
  lappend short [list $pin $name $slack [get_property $pin slack_max]]
}
puts "shift_hold: [llength $short] hold and removal endpoints below $margin ns in shift"

# DELAY CELLS
set inserted {}
if {[llength $short]} {
  # The fill is taken out so that the new cells find room beside their pins, and placed
  # again around them. Every other cell is locked.
  remove_fillers
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  # The placer's grid is set up before any cell is inserted, since insert_buffer legalizes
  # each new cell on it and stopped with a floating-point fault (pointOffMacro) on a
  # database read from disk without it.
  detailed_placement
  estimate_parasitics -global_routing
  global_route -start_incremental
  set inserted [insert_hold_cells $short $margin hold_shift]
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  check_placement -verbose

  set touched {}
  foreach inst $inserted {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] 1 }
    }
  }
  foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental -congestion_report_file $build/shift_hold_congestion.rpt
  global_connect
  detailed_route -output_drc $build/shift_hold_drc.rpt -verbose 1
  foreach name [dict keys $touched] {
    if {[[$block findNet $name] getWire] eq "NULL"} { error "shift_hold: $name has no wire after routing" }
  }
  set file [open $build/shift_hold_drc.rpt]
  set markers [regexp -all {violation type} [read $file]]
  close $file
} else {
  set markers 0
}
set antennas [check_antennas]
puts "shift_hold: [llength $inserted] delay cells, $markers router markers, $antennas nets over the antenna ratio, at [minutes] min"

# CHECK
set left [shift_endpoints shift_end 0.0]
puts "shift_hold: [llength $left] hold and removal endpoints below 0 ns in shift after, [minutes] min in all"
write_db $build/shift_hold.odb
if {[llength $left] || $markers || $antennas} { error "shift_hold: endpoints, markers or antennas left" }

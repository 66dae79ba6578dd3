source flow/tech.tcl

# BACK-TO-BACK PAIRS (the derivative; plan, Clock tree)
# A back-to-back pair is a register whose output reaches another register's data pin
# through buffers and delay cells alone; the plan's budget for the skew between the two
# clock pins is 0.1 ns at fast. The tree balances each node's children by their mid-range,
# so its leaves still spread over about 0.17 ns at fast, and a pair whose two registers
# hang below leaves at the two ends of that spread misses. In run c06 two pairs did
# (0.103 ns): power_14[2] and [3] of branch 0's interference detector hung on a leaf of
# one copy of their stage's clock gate that a balancing pad had made 0.07 ns later than
# the leaves of the other copies.
#
# On the routed database, with the flow's extraction at fast, this stage moves a
# register of each pair over the target to another leaf below a clock gate with the same
# enable (a copy of its own gate) or, for a free register, below the same clock root,
# whose arrival brings every pair of that register within the target: a change of
# connections only, with no cell added, resized or moved. A leaf keeps the fanout limit of
# 8, and a register moves at most 150 um from the leaf's buffer. The changed clock nets are
# routed again as in the post-route ECO stage, and the pairs are measured again.
set target [setting PAIR_SKEW_TARGET 0.09]
set reach 150.0

read_db $build/eco.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
read_views
set ::clock_tree_built 1
read_constraints $func_sdc
set_corner_rc
source flow/routing_layers.tcl
set started [clock seconds]
proc minutes {} { format %.1f [expr {([clock seconds] - $::started) / 60.0}] }

# ARRIVALS
# The flow's extraction of a copy of the database in one session (it rewrites the wires
# that it reads, and the router then stops on them), and the fast corner alone in another.
proc fast_arrivals {name} {
  global build
  write_db $build/$name.odb
  set script [join [list "source flow/tech.tcl" "read_db $build/$name.odb" "read_views" \
    "extract_corners $build/$name.spef"] \n]
  exec openroad -no_init -exit << $script >@ stdout 2>@ stderr
  exec env PAIR_ODB=$build/$name.odb PAIR_SPEF=$build/${name}_fast.spef PAIR_ARRIVALS=$build/$name.arrivals \
    openroad -no_init -exit flow/pair_arrivals.tcl >@ stdout 2>@ stderr
  set arrivals {}
  set file [open $build/$name.arrivals]
  foreach line [split [string trim [read $file]] \n] {
    lassign $line inst arrival clock
    dict set arrivals $inst [list $arrival $clock]
  }
  close $file
  file delete $build/$name.odb $build/$name.spef $build/${name}_slow.spef $build/${name}_fast.spef $build/$name.arrivals
  return $arrivals
}

proc is_register {inst} { string match sg13g2_sdf* [[$inst getMaster] getName] }

# The registers that a register's output reaches through buffers and delay cells alone,
# as the project's clock report counts them.
proc captures {inst} {
  set found {}
  set nets [list [[$inst findITerm Q] getNet]]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[is_register $load] && [[$iterm getMTerm] getName] eq "D"} {
        if {$load ne $inst} { lappend found $load }
      } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
        foreach out [$load getITerms] { if {[$out isOutputSignal]} { lappend nets [$out getNet] } }
      }
    }
  }
  return $found
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return [$iterm getInst] } }
  return NULL
}

# The class of a leaf: the enable of the clock gate above it, through buffers (a gate's
# copies share it), or the clock port of a free leaf.
proc leaf_class {net} {
  while 1 {
    foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { return "port [$bterm getName]" } }
    set driver [driver_inst $net]
    if {$driver eq "NULL"} { return "" }
    set master [[$driver getMaster] getName]
    if {$master eq "sg13g2_slgcp_1"} {
      set enable [[$driver findITerm GATE] getNet]
      while 1 {
        set source [driver_inst $enable]
        if {$source eq "NULL" || ![string match sg13g2_buf_* [[$source getMaster] getName]]} { return "gate [$enable getName]" }
        set enable [[$source findITerm A] getNet]
      }
    }
    if {![string match sg13g2_buf_* $master]} { return "" }
    set net [[$driver findITerm A] getNet]
  }
}

proc register_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [is_register [$iterm getInst]] && [[$iterm getMTerm] getName] eq "CLK"} { lappend found [$iterm getInst] }
  }
  return $found
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] { if {![$iterm isOutputSignal]} { incr count } }
  return $count
}

proc distance {inst net} {
  lassign [$inst getLocation] x y
  lassign [[driver_inst $net] getLocation] dx dy
  expr {(abs($x - $dx) + abs($y - $dy)) / double($::dbu)}
}

set pairs {}
set partners {}
foreach inst [$block getInsts] {
  if {![is_register $inst]} continue
  foreach capture [captures $inst] {
    lappend pairs [list $inst $capture]
    dict lappend partners [$inst getName] $capture
    dict lappend partners [$capture getName] $inst
  }
}

proc over_pairs {arrivals} {
  set over {}
  foreach pair $::pairs {
    lassign $pair launch capture
    set a [dict get $arrivals [$launch getName]]
    set b [dict get $arrivals [$capture getName]]
    if {[lindex $a 1] ne [lindex $b 1]} continue
    set skew [expr {abs([lindex $a 0] - [lindex $b 0])}]
    if {$skew > $::target} { lappend over [list $skew $launch $capture] }
  }
  lsort -real -decreasing -index 0 $over
}

set arrivals [fast_arrivals pairs_start]
set over [over_pairs $arrivals]
puts [format "pairs: %d back-to-back pairs, %d in one clock over %.3f ns at fast before the moves, at %s min" \
  [llength $pairs] [llength $over] $target [minutes]]

# MOVES
# Leaves and their arrival (the mean of their registers'), by class.
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && [$net getSigType] ne "SIGNAL"} continue
  set registers [register_loads $net]
  if {![llength $registers]} continue
  set driver [driver_inst $net]
  if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} continue
  set class [leaf_class $net]
  if {$class eq ""} continue
  set sum 0.0
  foreach inst $registers { set sum [expr {$sum + [lindex [dict get $arrivals [$inst getName]] 0]}] }
  dict set leaves [$net getName] [list $class [expr {$sum / [llength $registers]}] [load_count $net]]
}

# A register's arrival after the moves planned so far.
proc arrival_of {inst} {
  if {[dict exists $::planned [$inst getName]]} { return [dict get $::planned [$inst getName]] }
  lindex [dict get $::arrivals [$inst getName]] 0
}

set planned {}
set moves {}
foreach item $over {
  lassign $item skew launch capture
  if {abs([arrival_of $launch] - [arrival_of $capture]) <= $target} continue
  set best ""
  foreach inst [list $capture $launch] {
    if {[dict exists $planned [$inst getName]]} continue
    set old [[$inst findITerm CLK] getNet]
    set class [leaf_class $old]
    dict for {name leaf} $leaves {
      lassign $leaf leaf_class arrival loads
      if {$leaf_class ne $class || $name eq [$old getName] || $loads >= 8} continue
      set net [$block findNet $name]
      set far [distance $inst $net]
      if {$far > $reach} continue
      set worst 0.0
      foreach partner [dict get $partners [$inst getName]] {
        set worst [expr {max($worst, abs($arrival - [arrival_of $partner]))}]
      }
      if {$worst > $target} continue
      if {$best eq "" || $far < [lindex $best 0]} { set best [list $far $inst $name $arrival $worst] }
    }
  }
  if {$best eq ""} {
    puts [format "pairs: no leaf for %s to %s (%.3f ns)" [$launch getName] [$capture getName] $skew]
    continue
  }
  lassign $best far inst name arrival worst
  dict set planned [$inst getName] $arrival
  lappend moves $inst $name
  lassign [dict get $leaves $name] leaf_class leaf_arrival loads
  dict set leaves $name [list $leaf_class $leaf_arrival [expr {$loads + 1}]]
  set old [[[$inst findITerm CLK] getNet] getName]
  if {[dict exists $leaves $old]} {
    lassign [dict get $leaves $old] old_class old_arrival old_loads
    dict set leaves $old [list $old_class $old_arrival [expr {$old_loads - 1}]]
  }
  puts [format "pairs: %s/CLK from %s to %s, %.0f um from its buffer, %.3f ns at fast, its pairs within %.3f ns" \
    [$inst getName] $old $name $far $arrival $worst]
}

# REROUTE
if {[llength $moves]} {
  estimate_parasitics -global_routing
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  global_route -start_incremental
  set changed {}
  foreach {inst name} $moves {
    set pin [$inst findITerm CLK]
    dict set changed [[$pin getNet] getName] 1
    dict set changed $name 1
    $pin disconnect
    $pin connect [$block findNet $name]
  }
  foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {[load_count $net] > 8} { error "pairs: $name has [load_count $net] loads" }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental -congestion_report_file $build/pairs_congestion.rpt
  global_connect
  detailed_route -output_drc $build/pairs_drc.rpt -verbose 1
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement -verbose
  foreach name [dict keys $changed] {
    if {[[$block findNet $name] getWire] eq "NULL"} { error "pairs: $name has no wire after routing" }
  }
  set file [open $build/pairs_drc.rpt]
  set markers [regexp -all {violation type} [read $file]]
  close $file
} else {
  set markers 0
}
set antennas [check_antennas]
set targets [lsort -unique [lmap {inst name} $moves { set name }]]
puts "pairs: [expr {[llength $moves] / 2}] registers moved to [llength $targets] leaves, $markers router markers, $antennas nets over the antenna ratio, at [minutes] min"

# CHECK
set arrivals [fast_arrivals pairs_end]
set over [over_pairs $arrivals]
set worst 0.0
foreach pair $pairs {
  lassign $pair launch capture
  set a [dict get $arrivals [$launch getName]]
  set b [dict get $arrivals [$capture getName]]
  if {[lindex $a 1] eq [lindex $b 1]} { set worst [expr {max($worst, abs([lindex $a 0] - [lindex $b 0]))}] }
}
puts [format "pairs: after the moves, %d pairs in one clock over %.3f ns at fast, worst %.3f ns, %s min in all" \
  [llength $over] $target $worst [minutes]]
foreach item $over {
  lassign $item skew launch capture
  puts [format "pairs:   over the target, %.3f ns: %s to %s" $skew [$launch getName] [$capture getName]]
}
write_db $build/pairs.odb

source flow/tech.tcl

read_db $build/place.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set db [ord::get_db]
read_views
read_constraints constraints/func.sdc
source $platform/setRC.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# GATES ACROSS THE INNER WALL
# The history and persistence macros of b1 and b2 form a wall between the bands, which
# a wire can pass only through the spine or the strips. A clock gate whose registers lie
# on both sides of it would take its whole subtree across, so it is cloned: the copy
# takes the registers on the side with fewer of them and stands at their centre.
lassign [spine_passage $block] - wall_y1 - wall_y2
set wall_middle [expr {round(($wall_y1 + $wall_y2) / 2 * [$block getDbUnitsPerMicron])}]
proc side {inst} {
  set box [$inst getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2 > $::wall_middle ? "north" : "south"}]
}

set cloned 0
foreach gate [$block getInsts] {
  set master [$gate getMaster]
  if {[$master getName] ne "sg13g2_slgcp_1"} continue
  set gclk [[$gate findITerm GCLK] getNet]
  set loads {north {} south {}}
  foreach iterm [$gclk getITerms] {
    if {[$iterm isOutputSignal]} continue
    dict lappend loads [side [$iterm getInst]] $iterm
  }
  set north [dict get $loads north]
  set south [dict get $loads south]
  if {![llength $north] || ![llength $south]} continue
  set moved [expr {[llength $north] < [llength $south] ? $north : $south}]
  set clone [odb::dbInst_create $block $master "[$gate getName]_[side [[lindex $moved 0] getInst]]"]
  foreach pin {CLK GATE SCE} { [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet] }
  set net [odb::dbNet_create $block "[$gclk getName]_[side [[lindex $moved 0] getInst]]"]
  $net setSigType CLOCK
  [$clone findITerm GCLK] connect $net
  set sum_x 0
  set sum_y 0
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $net
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  $clone setLocation [expr {$sum_x / [llength $moved]}] [expr {$sum_y / [llength $moved]}]
  $clone setPlacementStatus PLACED
  incr cloned
}
detailed_placement
puts "cts: $cloned clock gates cloned across the inner wall"

# SRAM CLOCK PINS
# The builder puts the SRAMs with the clock gates on a tree of their own, which in r07
# clocked them about 0.9 ns after the registers around them; that cost hold buffers on
# every address pin and setup on the paths into the macros (runs/r07_route_repair.rst).
# Their clock pins are taken off the root net here and hung on the register tree after
# it is built.
set srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm A_CLK]
  if {[[$iterm getNet] getName] ne "core_clk"} { error "[$inst getName]/A_CLK is not on core_clk" }
  $iterm disconnect
  lappend srams $inst
}

# CLOCK TREES
# Liberty's fanout limit of 8 holds on clock nets too. Leaf clusters of 4 registers
# gave 0.1 ns less skew than clusters of 8.
# Clock gates and SRAMs are clustered as macro sinks, eight within 200 um. The trunk is
# buffered every 200 um, which gave 0.6 ns less insertion than 100 um. The inverter that
# the builder would use as a dummy load has no physical master here (CTS-0118). The trunk
# rule is assigned after the tree, because repair_timing stops on the rule that the
# builder applies itself (ODB-0445).
clock_tree_synthesis \
  -root_buf sg13g2_buf_16 \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_enable \
  -sink_clustering_size 4 \
  -sink_clustering_max_diameter 50 \
  -macro_clustering_size 8 \
  -macro_clustering_max_diameter 200 \
  -distance_between_buffers 200 \
  -repair_clock_nets \
  -dont_use_dummy_load \
  -apply_ndr none

# ROOT BUFFERS
# The builder puts the first buffers at the middle of the core, so the port's weak
# driving cell would charge about 1 mm of wire. They are moved to the clock pin instead.
set core [$block getCoreArea]
foreach port {core_clk fab_clk} {
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set inst [$iterm getInst]
    set height [[$inst getMaster] getHeight]
    set y [expr {[$box yMin] > [$core yMin] ? [$core yMax] - $height : [$core yMin]}]
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
  }
}
detailed_placement

# Each SRAM clock pin gets a buffer of its own beside the pin, fed from the nearest leaf
# net of the ungated register tree that no other SRAM uses. Hung on the leaf directly,
# the pins saw up to 0.29 ns of slew at the slow corner through stubs of up to 700 um.
set leaves {}
foreach net [$block getNets] {
  if {![string match *core_clk_regs [$net getName]]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} { incr registers }
  }
  if {$registers && [llength [$net getITerms]] < 9} { lappend leaves [list $net [$driver getInst]] }
}
if {[llength $leaves] < [llength $srams]} { error "too few leaf nets of the register tree" }
set used {}
foreach sram $srams {
  set pin [$sram findITerm A_CLK]
  set box [$pin getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach leaf $leaves {
    lassign $leaf net buffer
    if {[$net getName] in $used} continue
    lassign [$buffer getLocation] bx by
    set distance [expr {abs($bx - $px) + abs($by - $py)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $net] }
  }
  set leaf_net [lindex $best 1]
  lappend used [$leaf_net getName]
  set name [$sram getName]_clock
  set driver [odb::dbInst_create $block [$db findMaster sg13g2_buf_8] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$driver findITerm A] connect $leaf_net
  [$driver findITerm X] connect $net
  $pin connect $net
  $driver setLocation $px $py
  $driver setPlacementStatus PLACED
  puts [format "cts: %s/A_CLK buffered from %s, %.0f um away" [$sram getName] [$leaf_net getName] [expr {[lindex $best 0] / 1000.0}]]
}
detailed_placement

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# GATED BRANCHES
# sg13g2_slgcp_1 meets the 150 ps clock-pin slew at the typical corner only up to about
# 34 fF, so a gate that drives its registers directly above 30 fF gets a buffer.
proc driven_capacitance {net} {
  sta::redirect_string_begin
  report_net -digits 5 [$net getName]
  set report [sta::redirect_string_end]
  if {![regexp {Total capacitance: [0-9.]+-([0-9.]+)} $report -> capacitance]} { error "no load on [$net getName]" }
  return $capacitance
}

set buffered 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set net [[$inst findITerm GCLK] getNet]
  set direct 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} { set direct 1 }
  }
  if {!$direct || [driven_capacitance $net] <= 0.030} continue
  insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_4 -buffer_name [$inst getName]_drive
  incr buffered
}
puts "cts: $buffered clock gates given a buffer"

# FANOUT
# The builder leaves a few tree nets above eight loads. Their loads are split along x
# between new buffers, eight to a buffer.
proc split_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend loads [list $x "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  set loads [lsort -integer -index 0 $loads]
  set groups 0
  for {set first 0} {$first < [llength $loads]} {incr first 8} {
    set pins {}
    foreach load [lrange $loads $first [expr {$first + 7}]] { lappend pins [get_pins [lindex $load 1]] }
    insert_buffer -net [$net getName] -load_pins $pins -buffer_cell sg13g2_buf_8 -buffer_name [$net getName]_split$groups
    incr groups
  }
}

set crowded {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [llength [$net getITerms]] <= 9} continue
  if {[$net getFirstOutput] eq "NULL"} continue
  lappend crowded $net
}
foreach net $crowded { split_loads $net }
puts "cts: [llength $crowded] clock nets split to a fanout of 8"

# TRUNK RULE
# The first three levels of each tree below the root buffer, where every load is a
# clock buffer, take double width and spacing. Lower nets stay on the default rule: the
# global router gives up a rule it cannot fit one net at a time, each after a full round
# of rip-up iterations, which with every buffer-only net ruled (165 nets) kept the first
# global route from converging (runs/r04_global_route.rst).
set widths {}
set spacings {}
foreach name {Metal2 Metal3 Metal4 Metal5} {
  set layer [$tech findLayer $name]
  lappend widths $name [expr {2 * [$layer getWidth] / 1000.0}]
  lappend spacings $name [expr {2 * [$layer getSpacing] / 1000.0}]
}
create_ndr -name clock_trunk -width $widths -spacing $spacings

set trunk_levels 3
proc trunk_nets {net level} {
  if {$level >= $::trunk_levels} { return {} }
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { lappend loads [$iterm getInst] }
  }
  if {![llength $loads]} { return {} }
  foreach inst $loads {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} { return {} }
  }
  set trunk [list $net]
  foreach inst $loads { lappend trunk {*}[trunk_nets [[$inst findITerm X] getNet] [expr {$level + 1}]] }
  return $trunk
}

set trunk {}
foreach port {core_clk fab_clk} {
  set net [[$block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} { lappend trunk {*}[trunk_nets [[$inst findITerm X] getNet] 0] }
  }
}
foreach net $trunk { assign_ndr -ndr clock_trunk -net [$net getName] }
puts "cts: [llength $trunk] trunk nets at double width and spacing"

# FAR SINKS
# Where the tree reaches a lone register over a long wire, its clock pin misses the
# 150 ps slew of the typical corner (about 0.22 ns here at the slow corner). Such a
# register gets its own buffer beside it.
set isolated 0
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] <= 0.2} continue
  set iterm [sta::sta_to_db_pin $pin]
  lassign [[$iterm getInst] getLocation] x y
  insert_buffer -net [[$iterm getNet] getName] -load_pins [list $pin] -buffer_cell sg13g2_buf_4 \
    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name [[$iterm getInst] getName]_clock
  incr isolated
}
puts "cts: $isolated far registers given their own clock buffer"

# TIMING REPAIR
# Port budgets count from the mean register clock, so the constraints are read again
# now that the tree exists.
set ::clock_tree_built 1
read_constraints constraints/func.sdc
estimate_parasitics -placement

# The tree builder moves clock gates toward their registers, which stretches the enable
# nets, so data nets are repaired again, to the same 0.75 ns as at placement.
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -slew_margin 25
set_case_analysis 0 [get_ports {test_mode scan_en}]
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.1 -repair_tns 100
detailed_placement
estimate_parasitics -placement

# Hold is repaired at both corners with 10 ps over the 40 ps uncertainty.
set cells_before [llength [$block getInsts]]
repair_timing -hold -hold_margin 0.01
detailed_placement
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
check_constrained
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts [format "cts: %s corner, setup slack %.3f ns, hold slack %.3f ns" $corner \
    [expr {1e9 * [sta::worst_slack_scene $scene max]}] [expr {1e9 * [sta::worst_slack_scene $scene min]}]]
}

set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
puts [format "cts: %d hold buffers, %.0f um2, %.2f%% of %.0f um2 cell area" $hold_count $hold_area [expr {100 * $hold_area / $cell_area}] $cell_area]
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew -setup -digits 3
report_design_area

write_db $build/cts.odb

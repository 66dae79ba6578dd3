read_db $::env(INPUT_LOGIC_ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "input-logic: FAIL, $::env(INPUT_LOGIC_ODB) holds no block"
  exit 1
}

# EXPECTED STRUCTURE
# From the interface specification, section Ports. A bit is looked up by its own name
# first and then by its bus. The trace ignores case analysis, so core_rst_n and test_mode
# are expected to meet logic through the reset synchronizer bypass, which holds them
# static in func. scan_en is expected to reach only scan flops and clock gates, which
# count as registers.
set expected {
  br_valid logic
  br_symbol_start logic
  br_index logic
  br_mode logic
  br_kind logic
  ahb_hsel logic
  ahb_htrans[1] logic
  ahb_htrans[0] {no load}
  ahb_hready logic
  bist_start logic
  core_rst_n logic
  test_mode logic
  ahb_haddr direct
  ahb_haddr[1] {no load}
  ahb_haddr[0] {no load}
  ahb_hwrite direct
  ahb_hsize direct
  ahb_hwdata direct
  fab_rst_n direct
  scan_in direct
  scan_en direct
}
foreach branch {0 1 2 3} {
  foreach field {rx_re rx_im ch_re ch_im} {
    dict set expected br${branch}_$field direct
  }
}
set clocks {core_clk fab_clk}

# CELL CLASSES
set passive {^sg13g2_(buf_|dlygate|antennanp)}
set sequential {^sg13g2_(sdf|df|dl|slgcp|lgcp)}

# Delay cells (sg13g2_dlygate) also match the latch prefix, so they are taken out first.
proc is_register {master} {
  expr {[$master isBlock] || ([regexp $::sequential [$master getName]] && ![regexp $::passive [$master getName]])}
}

# SELF-TEST
# An inverter pair between one branch data bit and its loads, which must turn that bit
# from direct to logic and nothing else.
set spoiled_port {br0_rx_re[0]}
if {[info exists ::env(INPUT_LOGIC_SELFTEST)] && $::env(INPUT_LOGIC_SELFTEST) eq "1"} {
  set bterm [$block findBTerm $spoiled_port]
  set inverter [[ord::get_db] findMaster sg13g2_inv_1]
  if {$bterm eq "NULL" || $inverter eq "NULL" || [$bterm getNet] eq "NULL"} {
    puts "input-logic: FAIL, self-test cannot find $spoiled_port or sg13g2_inv_1"
    exit 1
  }
  set port_net [$bterm getNet]
  set loads [$port_net getITerms]
  set middle [odb::dbNet_create $block selftest_inverted]
  set tail [odb::dbNet_create $block selftest_restored]
  set first [odb::dbInst_create $block $inverter selftest_inv_a]
  set second [odb::dbInst_create $block $inverter selftest_inv_b]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $tail
  }
  [$first findITerm A] connect $port_net
  [$first findITerm Y] connect $middle
  [$second findITerm A] connect $middle
  [$second findITerm Y] connect $tail
  puts "input-logic: self-test, sg13g2_inv_1 pair inserted between $spoiled_port and its loads"
}

# TRACE
# Forward from the port through every cell that is not a register, one instance once.
# An output port reached on the way is a combinational path through the block.
proc trace {net} {
  set registers {}
  set cells {}
  set outputs {}
  set seen {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { dict set outputs [$bterm getName] 1 }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} { continue }
      set inst [$iterm getInst]
      set name [$inst getName]
      if {[dict exists $seen $name]} { continue }
      dict set seen $name 1
      set master [$inst getMaster]
      if {[is_register $master]} {
        dict set registers $name 1
        continue
      }
      if {![regexp $::passive [$master getName]]} { dict set cells $name [$master getName] }
      foreach output [$inst getITerms] {
        if {[$output getIoType] ne "OUTPUT" || [$output getNet] eq "NULL"} { continue }
        lappend pending [$output getNet]
      }
    }
  }
  list $registers $cells $outputs
}

proc loads {net} {
  set count 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { incr count }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} { incr count }
  }
  return $count
}

set found {}
foreach bterm [lsort -dictionary [lmap bterm [$block getBTerms] { $bterm getName }]] {
  set bterm [$block findBTerm $bterm]
  set name [$bterm getName]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND} || $name in $clocks} { continue }
  set net [$bterm getNet]
  if {$net eq "NULL" || [loads $net] == 0} {
    dict set found $name [list {no load} {} {} {}]
    continue
  }
  lassign [trace $net] registers cells outputs
  set class [expr {[dict size $cells] > 0 ? "logic" : "direct"}]
  dict set found $name [list $class $registers $cells $outputs]
}
if {[dict size $found] == 0} {
  puts "input-logic: FAIL, no input ports in [$block getName]"
  exit 1
}

# REPORT
# One line for each bus and class, with the bit range when a bus splits.
proc bus_of {name} {
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit]} { return [list $bus $bit] }
  list $name {}
}

set groups {}
dict for {name entry} $found {
  lassign [bus_of $name] bus bit
  dict lappend groups [list $bus [lindex $entry 0]] $name
}
set widths {}
dict for {name entry} $found {
  dict incr widths [lindex [bus_of $name] 0]
}
foreach key [lsort -dictionary -index 0 [dict keys $groups]] {
  lassign $key bus class
  set members [dict get $groups $key]
  set bits [lmap name $members { lindex [bus_of $name] 1 }]
  set label $bus
  if {[lindex $bits 0] ne "" && [llength $members] < [dict get $widths $bus]} {
    set bits [lsort -integer -decreasing $bits]
    set label "$bus\[[lindex $bits 0]:[lindex $bits end]\]"
    if {[llength $bits] == 1} { set label "$bus\[[lindex $bits 0]\]" }
  }
  if {$class eq "no load"} {
    puts "input-logic: $label no load"
    continue
  }
  set registers {}
  set cells {}
  set outputs {}
  foreach name $members {
    lassign [dict get $found $name] - bit_registers bit_cells bit_outputs
    set registers [dict merge $registers $bit_registers]
    set cells [dict merge $cells $bit_cells]
    set outputs [dict merge $outputs $bit_outputs]
  }
  set masters {}
  foreach master [dict values $cells] { dict incr masters $master }
  set counts [lmap master [lsort [dict keys $masters]] { expr {"$master x[dict get $masters $master]"} }]
  set detail "[dict size $registers] first register[expr {[dict size $registers] == 1 ? "" : "s"}]"
  if {[llength $counts] > 0} { append detail "; [join $counts {, }]" }
  if {[dict size $outputs] > 0} { append detail "; to outputs [join [lsort [dict keys $outputs]] { }]" }
  puts "input-logic: $label $class ($detail)"
}

# COMPARE
set differences {}
set counts {direct 0 logic 0 {no load} 0}
dict for {name entry} $found {
  set class [lindex $entry 0]
  dict incr counts $class
  set bus [lindex [bus_of $name] 0]
  if {[dict exists $expected $name]} {
    set wanted [dict get $expected $name]
  } elseif {[dict exists $expected $bus]} {
    set wanted [dict get $expected $bus]
  } else {
    lappend differences "$name is $class but not in the expected list"
    continue
  }
  if {$class ne $wanted} { lappend differences "$name is $class, expected $wanted" }
  if {[dict size [lindex $entry 3]] > 0} { lappend differences "$name reaches an output port" }
}
foreach name [dict keys $expected] {
  set present [expr {[dict exists $found $name] || [llength [lsearch -all -glob [dict keys $found] "$name\\\[*"]] > 0}]
  if {!$present} { lappend differences "$name is expected but is not an input port" }
}

if {[llength $differences] > 0} {
  puts "input-logic: FAIL [join $differences {; }]"
  exit 1
}
puts "input-logic: PASS [dict size $found] input bits of [$block getName], [dict get $counts logic] meet logic, [dict get $counts direct] direct, [dict get $counts {no load}] without load, as the interface specification lists"

source flow/tech.tcl

read_db $build/[setting PLACE_START pdn].odb
set db [ord::get_db]
set block [ord::get_db_block]
read_views
read_constraints $func_sdc
set_corner_rc
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
check_constrained

# GLOBAL PLACEMENT
global_placement -timing_driven -density [setting PLACE_DENSITY 0.62]

# SRAM REGISTERS
# The read registers on each SRAM's A_DOUT and the registers that drive its enables and
# address go into rows in front of the macro's pins, each as near its pin as the rows
# allow, ahead of repair and legalization. A_DOUT must reach both read registers within
# the macro's 64 fF, and the macro's clock-to-output (about 6.5 ns at slow) leaves the
# read path little time for wire. A register shared by several macros stays where the
# placer put it. The timing-driven placer may already have buffered a register's wire to
# its pin, and those buffers go along with it.
proc is_register {inst} { return [string match sg13g2_sdf* [[$inst getMaster] getName]] }
proc is_buffer {inst} { return [string match sg13g2_buf_* [[$inst getMaster] getName]] }

proc pin_registers {macro} {
  set found {}
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set pin [[$iterm getMTerm] getName]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {[string match A_DOUT* $pin]} {
      foreach load [$net getITerms] {
        if {[[$load getMTerm] getName] eq "D" && [is_register [$load getInst]]} { dict set found [$load getInst] $x }
      }
    } elseif {[regexp {^A_(ADDR|MEN|WEN|REN)} $pin]} {
      set chain {}
      set macros 0
      while 1 {
        foreach load [$net getITerms] { if {[[[$load getInst] getMaster] isBlock]} { incr macros } }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} break
        lappend chain [$driver getInst]
        set net [[[$driver getInst] findITerm A] getNet]
      }
      if {$driver eq "NULL" || ![is_register [$driver getInst]] || $macros > 1} continue
      foreach inst [concat [$driver getInst] $chain] { dict set found $inst $x }
    }
  }
  return $found
}

# Rows are counted outward from the pin edge, which faces south in R0 and north in MX.
# Each register takes the row where it lands nearest its pin, counting a row's height
# as far as a step along it.
proc place_at_pins {macro registers} {
  set block [$macro getBlock]
  set core [$block getCoreArea]
  set height [[[lindex [$block getRows] 0] getSite] getHeight]
  set halo [expr {round([[odb::dbDoubleProperty_find $block flow_halo_pins] getValue] * [$block getDbUnitsPerMicron])}]
  set box [$macro getBBox]
  if {[$macro getOrient] eq "R0"} {
    set first [expr {[$core yMin] + (([$box yMin] - $halo - [$core yMin]) / $height - 1) * $height}]
    set step [expr {-$height}]
  } else {
    set first [expr {[$core yMin] + (([$box yMax] + $halo - [$core yMin] + $height - 1) / $height) * $height}]
    set step $height
  }
  set ends {}
  foreach {inst pin_x} [lsort -stride 2 -index 1 -integer $registers] {
    set width [[$inst getMaster] getWidth]
    set wanted [expr {$pin_x - $width / 2}]
    set best ""
    for {set row 0} {$row < 16} {incr row} {
      set x [expr {[dict exists $ends $row] ? max($wanted, [dict get $ends $row]) : $wanted}]
      set cost [expr {$x - $wanted + $row * $height}]
      if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $row $x] }
    }
    lassign $best cost row x
    dict set ends $row [expr {$x + $width}]
    $inst setLocation $x [expr {$first + $row * $step}]
    $inst setPlacementStatus PLACED
  }
}

set moved 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set registers [pin_registers $inst]
  place_at_pins $inst $registers
  incr moved [dict size $registers]
}
puts "place: $moved registers and buffers placed at their SRAM pins"

# SCAN CHAINS
# Flops are taken leaf by leaf of the clock, the leaves and the flops within each along a
# serpentine over the core, and cut into eight chains of equal length. Fabric flops close
# chain 7 behind a lockup latch on the core clock. No chain ends on a synchronizer, whose
# first stage must feed nothing but the second.
proc clock_root {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] } }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      switch -glob [[$inst getMaster] getName] {
        sg13g2_slgcp_1 { set next [[$inst findITerm CLK] getNet] }
        sg13g2_buf_* { set next [[$inst findITerm A] getNet] }
      }
    }
    set net $next
  }
  error "a clock net reaches no clock port"
}

proc serpentine {items} {
  set keyed {}
  foreach item $items {
    lassign $item x y
    set stripe [expr {int($y / 50000)}]
    lappend keyed [list $stripe [expr {$stripe % 2 ? -$x : $x}] $item]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lappend ordered [lindex $entry 2] }
  return $ordered
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  dict lappend leaves [$net getName] $inst
}
set ordered {core_clk {} fab_clk {}}
set groups {}
foreach {leaf flops} $leaves {
  set sum_x 0
  set sum_y 0
  set located {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
    lappend located [list $x $y $inst]
  }
  set count [llength $flops]
  lappend groups [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $leaf $located]
}
foreach group [serpentine $groups] {
  lassign $group x y leaf located
  set root [clock_root [$block findNet $leaf]]
  foreach item [serpentine $located] { dict lappend ordered $root [lindex $item 2] }
}

# Spare flops join their chain between two consecutive registers that both lie near them,
# so that both of their scan hops stay short. Taken as one leaf of their own, they were
# chained from group to group across the core, and the repair then resized them and
# buffered their scan hops. Placed where they added the least wire, they went into the
# chain's long hops and drove them.
set spare_flops {}
set others {}
foreach inst [dict get $ordered core_clk] {
  if {[string match spare_* [$inst getName]]} { lappend spare_flops $inst } else { lappend others [list $inst {*}[$inst getLocation]] }
}
if {[llength $spare_flops]} {
  set after {}
  foreach spare $spare_flops {
    lassign [$spare getLocation] spare_x spare_y
    set best ""
    for {set index 0} {$index < [llength $others] - 1} {incr index} {
      lassign [lindex $others $index] - x1 y1
      lassign [lindex $others [expr {$index + 1}]] - x2 y2
      set hop [expr {max(abs($x1 - $spare_x) + abs($y1 - $spare_y), abs($x2 - $spare_x) + abs($y2 - $spare_y))}]
      if {$best eq "" || $hop < $best} {
        set best $hop
        set position $index
      }
    }
    dict lappend after $position $spare
  }
  set merged {}
  set index 0
  foreach other $others {
    lappend merged [lindex $other 0]
    if {[dict exists $after $index]} { lappend merged {*}[dict get $after $index] }
    incr index
  }
  dict set ordered core_clk $merged
}

set core_flops [dict get $ordered core_clk]
set fabric_flops [dict get $ordered fab_clk]
set total [expr {[llength $core_flops] + [llength $fabric_flops]}]
set chains {}
set start 0
for {set chain 0} {$chain < 8} {incr chain} {
  set length [expr {$total / 8 + ($chain < $total % 8 ? 1 : 0)}]
  if {$chain < 7} {
    lappend chains [lrange $core_flops $start [expr {$start + $length - 1}]]
    incr start $length
  } else {
    lappend chains [concat [lrange $core_flops $start end] $fabric_flops]
  }
}

proc ends_on_sync {flops} { return [string match *sync* [[lindex $flops end] getName]] }

set tie_high [odb::dbNet_create $block scan_lockup_reset]
set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] scan_lockup_tie]
[$tie findITerm L_HI] connect $tie_high
for {set chain 0} {$chain < 8} {incr chain} {
  set flops [lindex $chains $chain]
  set tries 0
  while {[ends_on_sync $flops] && [incr tries] < [llength $flops]} {
    set flops [concat [lrange $flops 0 end-2] [lindex $flops end] [lindex $flops end-1]]
  }
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$chain"]
    $port connect $net
  }
  foreach inst $flops {
    if {$chain == 7 && $inst eq [lindex $fabric_flops 0]} {
      set previous [lindex $flops [expr {[lsearch -exact $flops $inst] - 1}]]
      set latch [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] scan_lockup]
      [$latch findITerm D] connect $net
      [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm RESET_B] connect $tie_high
      set net [odb::dbNet_create $block scan_lockup_q]
      [$latch findITerm Q] connect $net
      $latch setLocation {*}[$previous getLocation]
      $latch setPlacementStatus PLACED
      $tie setLocation {*}[$previous getLocation]
      $tie setPlacementStatus PLACED
    }
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $net
    set net [[$inst findITerm Q] getNet]
  }
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old [$port getNet]
  $port disconnect
  $port connect $net
  if {$old ne "NULL" && ![llength [$old getBTerms]] && [llength [$old getITerms]] == 1} {
    odb::dbInst_destroy [[lindex [$old getITerms] 0] getInst]
    odb::dbNet_destroy $old
  }
  puts "scan: chain $chain holds [llength $flops] flops"
}

# TIES
# Synthesis leaves one tie cell for every constant in the design, the SRAMs' A_BM
# included, and every flop without a reset holds RESET_B high. repair_tie_fanout puts
# a tie beside each load and ignores -max_fanout here, so neighbouring ties are then
# merged, up to the fanout limit of 8 within a 30 um tile.
proc share_ties {master pin} {
  set tile 30000
  set tiles [dict create]
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    lassign [$inst getLocation] x y
    dict lappend tiles "[expr {$x / $tile}] [expr {$y / $tile}]" [list $x $inst $net]
  }
  set removed 0
  dict for {key ties} $tiles {
    set keeper ""
    foreach tie [lsort -integer -index 0 $ties] {
      lassign $tie x inst net
      set loads [expr {[llength [$net getITerms]] - 1}]
      if {$keeper eq "" || $fanout + $loads > 8} {
        set keeper $net
        set fanout $loads
        continue
      }
      foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $keeper
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr fanout $loads
      incr removed
    }
  }
  puts "ties: $removed $master cells merged into their neighbours"
}

repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI
share_ties sg13g2_tielo L_LO
share_ties sg13g2_tiehi L_HI
estimate_parasitics -placement

# PORT BUFFERS AND REPAIR
# buffer_ports leaves out inputs under case analysis, so test_mode and scan_en get theirs
# by hand.
buffer_ports
foreach port {test_mode scan_en} {
  set net [[$block findBTerm $port] getNet]
  insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_4 -buffer_name ${port}_buffer
}

# repair_design leaves nets under case analysis alone, but scan_en and test_mode switch in
# shift, so they are released while it runs. The 35% slew margin aims data nets at
# 0.65 ns. The estimate here read the worst nets of r09 at about a third of their routed
# slew, so the repair after global routing has to take up the rest. The capacitance
# margin keeps A_DOUT clear of the SRAM's 64 fF.
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -slew_margin 35 -cap_margin 20
set_case_analysis 0 [get_ports {test_mode scan_en}]

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose
global_connect

# TIMING
estimate_parasitics -placement
check_constrained
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_begin $build/place_paths.rpt
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -corner slow -fields {fanout slew cap} -digits 3
sta::redirect_file_end
report_design_area

write_db $build/place.odb

source flow/tech.tcl

# Metal-only patch of release 1.1's final database (plan, Metal-only ECO). Spare gates are
# reconnected and the nets whose pins change are routed again; no cell is added, removed,
# resized or moved.
read_db $::env(ECO_START)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
read_views
set ::clock_tree_built 1
read_constraints $func_sdc
set_corner_rc
source flow/routing_layers.tcl
set reach 300.0

# REGISTERS
# Keyed by the RTL name, without the escapes and the mapper's suffix.
set registers {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set name [string map {\\ {}} [$inst getName]]
  regsub {\$_.*$} $name {} name
  dict set registers $name $inst
}

proc register {name} {
  if {![dict exists $::registers $name]} { error "patch: no register $name" }
  return [dict get $::registers $name]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { error "patch: [$inst getName]/$pin is not connected" }
  return $net
}

proc origin {inst} {
  lassign [$inst getLocation] x y
  list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]
}

# SPARES
# Spare gates by kind, with inputs on their group's tie cell and outputs open.
set spares {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_(nand|nor|inv|buf|mux)$} [$inst getName] -> group kind]} continue
  if {![$inst isDoNotTouch]} { error "patch: spare [$inst getName] is not dont_touch" }
  dict lappend spares $kind $inst
}
foreach kind {nand nor inv mux} {
  if {![dict exists $spares $kind]} { error "patch: no spare $kind in the database" }
}

# PLANNED GATES
# Each gate is planned first, with its kind, inputs (a net, or the output of another
# planned gate) and the registers that it serves, and placed on a spare afterwards.
set plan {}
proc plan_gate {name kind inputs anchors} {
  dict set ::plan $name [list $kind $inputs $anchors]
}

proc net_of {input} {
  if {[string index $input 0] eq "@"} { return [$::block findNet eco_[string range $input 1 end]] }
  return $input
}

# BRANCH WEIGHTS
# Bit 0 of weight_b takes the inverted erased flag where bits 4 to 1 are all 0, and keeps
# its own value elsewhere. The clamp at 0 and the erasure both leave the five bits at 0,
# so a branch that is not erased reads at least 1.
for {set branch 0} {$branch < 4} {incr branch} {
  set regs {}
  set bits {}
  for {set i 0} {$i < 5} {incr i} {
    set reg [register "g_branch\[$branch\].u_weight.weight\[$i\]"]
    lappend regs $reg
    lappend bits [pin_net $reg D]
  }
  set erased [pin_net [register "g_branch\[$branch\].u_weight.erased_out"] D]
  set bit0 [lindex $regs 0]
  plan_gate weight${branch}_zero_1_2 nor [list A [lindex $bits 1] B [lindex $bits 2]] [lrange $regs 1 2]
  plan_gate weight${branch}_zero_3_4 nor [list A [lindex $bits 3] B [lindex $bits 4]] [lrange $regs 3 4]
  plan_gate weight${branch}_above_1 nand [list A @weight${branch}_zero_1_2 B @weight${branch}_zero_3_4] $regs
  plan_gate weight${branch}_not_erased inv [list A $erased] [list $bit0]
  plan_gate weight${branch}_bit0 mux [list A0 @weight${branch}_not_erased A1 [lindex $bits 0] S @weight${branch}_above_1] [list $bit0]
  dict set targets $bit0 weight${branch}_bit0
}

# COMBINED WEIGHT
# The same on six bits, with the all-erased flag from the register before.
set regs {}
set bits {}
for {set i 0} {$i < 6} {incr i} {
  set reg [register "u_combiner.combined_3\[$i\]"]
  lappend regs $reg
  lappend bits [pin_net $reg D]
}
set erased [pin_net [register "u_combiner.total_erased"] Q]
set bit0 [lindex $regs 0]
plan_gate combined_zero_1_2 nor [list A [lindex $bits 1] B [lindex $bits 2]] [lrange $regs 1 2]
plan_gate combined_zero_3_4 nor [list A [lindex $bits 3] B [lindex $bits 4]] [lrange $regs 3 4]
plan_gate combined_above_1_4 nand [list A @combined_zero_1_2 B @combined_zero_3_4] [lrange $regs 1 4]
plan_gate combined_zero_1_5 nor [list A [lindex $bits 5] B @combined_above_1_4] [lrange $regs 1 5]
plan_gate combined_not_erased inv [list A $erased] [list $bit0]
plan_gate combined_bit0 mux [list A0 [lindex $bits 0] A1 @combined_not_erased S @combined_zero_1_5] [list $bit0]
dict set targets $bit0 combined_bit0

# REVISION
# CONFIG[11:8] reads 1: bit 8 of the read data is forced while the address decode of
# CONFIG is high, through a mux whose select and second input are both the decode. The
# decode net is found on the netlist by eco/compact_eco/find_decode.py. Its gate lies
# about 250 um from the read-data register, so a buffer beside the gate drives the way.
set file [open $::env(ECO_DECODE)]
set decode_name [string trim [read $file]]
close $file
set decode [$block findNet $decode_name]
if {$decode eq "NULL"} { error "patch: no net $decode_name" }
set read_bit [register "bus_rdata\[8\]"]
set decoder [[$decode getFirstOutput] getInst]
plan_gate revision_decode buf [list A $decode] [list $decoder]
plan_gate revision_bit8 mux [list A0 [pin_net $read_bit D] A1 @revision_decode S @revision_decode] [list $read_bit]
dict set targets $read_bit revision_bit8

# SPARE ASSIGNMENT
# For each kind, the smallest distance within which every planned gate of that kind can
# have its own spare is found, and the gates are matched to spares within it (augmenting
# paths, nearest spares tried first). A gate's place is the centre of the registers that
# it serves. A gate with no spare within reach stops the patch.
proc match {gate limit visited_name} {
  upvar #0 $visited_name visited
  foreach candidate [dict get $::candidates $gate] {
    lassign $candidate distance spare
    if {$distance > $limit} break
    if {[dict exists $visited $spare]} continue
    dict set visited $spare 1
    if {![dict exists $::holder $spare] || [match [dict get $::holder $spare] $limit $visited_name]} {
      dict set ::holder $spare $gate
      return 1
    }
  }
  return 0
}

proc assign {gates limit} {
  set ::holder {}
  foreach gate $gates {
    set ::visited {}
    if {![match $gate $limit ::visited]} { return 0 }
  }
  return 1
}

# Returns the smallest distance for a kind and fills ::assigned with spare, gate and
# distance.
proc assign_kind {kind} {
  global plan spares reach
  set gates {}
  set ::candidates {}
  set limits {}
  dict for {name item} $plan {
    lassign $item gate_kind inputs anchors
    if {$gate_kind ne $kind} continue
    lappend gates $name
    set cx 0.0
    set cy 0.0
    foreach reg $anchors {
      lassign [origin $reg] x y
      set cx [expr {$cx + $x / [llength $anchors]}]
      set cy [expr {$cy + $y / [llength $anchors]}]
    }
    set list {}
    foreach spare [dict get $spares $kind] {
      lassign [origin $spare] x y
      set distance [expr {hypot($x - $cx, $y - $cy)}]
      if {$distance <= $reach} {
        lappend list [list $distance [$spare getName]]
        lappend limits $distance
      }
    }
    dict set ::candidates $name [lsort -real -index 0 [lsort -dictionary -index 1 $list]]
  }
  set limits [lsort -real -unique $limits]
  set low 0
  set high [expr {[llength $limits] - 1}]
  if {$high < 0 || ![assign $gates [lindex $limits $high]]} { return -1 }
  while {$low < $high} {
    set middle [expr {($low + $high) / 2}]
    if {[assign $gates [lindex $limits $middle]]} { set high $middle } else { set low [expr {$middle + 1}] }
  }
  assign $gates [lindex $limits $low]
  dict for {spare gate} $::holder {
    foreach candidate [dict get $::candidates $gate] {
      if {[lindex $candidate 1] eq $spare} { dict set ::assigned $kind $spare [list $gate [format %.1f [lindex $candidate 0]]] }
    }
  }
  return [lindex $limits $low]
}

proc assign_all {} {
  set ::assigned {}
  set result {}
  foreach kind [lsort -unique [lmap {name item} $::plan { lindex $item 0 }]] {
    dict set result $kind [assign_kind $kind]
  }
  return $result
}

# There are fewer NOR2 than NOR functions near the registers. While the NOR gates reach
# further than a spare group's pitch, the farthest NOR function becomes a mux and an
# inverter: the mux passes its second input while that input is high, which makes an OR.
set near [setting ECO_NEAR 150.0]
while 1 {
  set limits [assign_all]
  if {[dict get $limits nor] >= 0 && [dict get $limits nor] <= $near} break
  set farthest ""
  dict for {spare item} [dict get $assigned nor] {
    lassign $item gate distance
    if {$farthest eq "" || $distance > $farthest_distance} {
      set farthest $gate
      set farthest_distance $distance
    }
  }
  set trial $plan
  lassign [dict get $plan $farthest] kind inputs anchors
  dict set plan ${farthest}_or [list mux [list A0 [dict get $inputs A] A1 [dict get $inputs B] S [dict get $inputs B]] $anchors]
  dict set plan $farthest [list inv [list A @${farthest}_or] $anchors]
  set trial_limits [assign_all]
  if {[dict get $trial_limits mux] < 0 || [dict get $trial_limits inv] < 0 \
      || [dict get $trial_limits mux] > $near || [dict get $trial_limits inv] > $near} {
    set plan $trial
    set limits [assign_all]
    break
  }
  puts "patch: $farthest made of a mux and an inverter"
}
dict for {kind limit} $limits {
  if {$limit < 0} { error "patch: the $kind gates cannot all have a spare within $reach um" }
  puts [format "patch: %d %s gates, every one within %.1f um of its registers" [dict size [dict get $assigned $kind]] $kind $limit]
}
set used {}
dict for {kind items} $assigned { set used [dict merge $used $items] }
set spare_of {}
dict for {spare item} $used { dict set spare_of [lindex $item 0] $spare }

# CONNECTIONS
# Pin changes, with every net that gains or loses a pin kept for routing.
set changed {}
proc attach {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::changed [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::changed [$net getName] 1
}

global_route -start_incremental
dict for {name item} $plan {
  set inst [$block findInst [dict get $spare_of $name]]
  $inst setDoNotTouch 0
  attach $inst [expr {[lindex $item 0] in {mux buf} ? "X" : "Y"}] [odb::dbNet_create $block eco_$name]
}
dict for {name item} $plan {
  set inst [$block findInst [dict get $spare_of $name]]
  foreach {pin input} [lindex $item 1] { attach $inst $pin [net_of $input] }
}
dict for {reg name} $targets { attach $reg D [$block findNet eco_$name] }

foreach name [dict keys $used] { [$block findInst $name] setDoNotTouch 1 }
puts "patch: [dict size $used] spare gates used, [dict size $changed] nets with changed pins"

# ROUTE
# Every cell stays where it is. The changed nets lose their wires and are routed again.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
foreach name [dict keys $changed] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file $build/patch_congestion.rpt
write_db $build/patch_groute.odb

# The router can stop on a pin of a net that was not changed, when a new wire took its
# only access point (DRT-1231). That net loses its wires too and is routed again.
set retries 0
while 1 {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $build/patch_drc.rpt -verbose 1} message]
  set log [utl::teeStringEnd]
  if {!$failed} break
  puts "patch: detailed routing stopped: $message"
  if {![regexp {Pin (\S+) does not have access point} $log -> pin] || [incr retries] > 5} { error $message }
  set slash [string last / $pin]
  set iterm [[$block findInst [string range $pin 0 $slash-1]] findITerm [string range $pin $slash+1 end]]
  set net [$iterm getNet]
  puts "patch: net [$net getName] of $pin is routed again"
  global_route -start_incremental
  dict set changed [$net getName] 1
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  global_route -end_incremental
}
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] > 1 && [$net getWire] eq "NULL"} { error "patch: $name has no wire after routing" }
}
set file [open $build/patch_drc.rpt]
set markers [regexp -all {violation type} [read $file]]
close $file
set antennas [check_antennas]
puts "patch: $markers router markers, $antennas nets over the antenna ratio"

write_db $build/final.odb
write_def $build/final.def

# SPARE USE
# Generated by eco/compact_eco/patch.tcl: the spare gates used, and the spares left.
set file [open $build/spare_use.csv w]
puts $file "# generated by eco/compact_eco/patch.tcl"
puts $file "spare,cell,function,output,distance_um,registers"
foreach spare [lsort -dictionary [dict keys $used]] {
  lassign [dict get $used $spare] name distance
  lassign [dict get $plan $name] kind inputs anchors
  set function [string toupper $kind]
  foreach {pin input} $inputs { append function " $pin=[string map {\\ {} @ eco_} [expr {[string index $input 0] eq "@" ? $input : [$input getName]}]]" }
  set registers [lmap reg $anchors { string map {\\ {}} [$reg getName] }]
  puts $file "$spare,[[[$block findInst $spare] getMaster] getName],$function,eco_$name,$distance,[join $registers { }]"
}
close $file
set file [open $build/spares_left.csv w]
puts $file "# generated by eco/compact_eco/patch.tcl"
puts $file "name,cell,x_um,y_um"
set left 0
foreach inst [$block getInsts] {
  if {![regexp {^spare_\d+_(nand|nor|inv|buf|mux|flop)$} [$inst getName]]} continue
  if {[dict exists $used [$inst getName]]} continue
  lassign [origin $inst] x y
  puts $file "[$inst getName],[[$inst getMaster] getName],[format %.2f $x],[format %.2f $y]"
  incr left
}
close $file
puts "patch: $left spare cells left"

# TIMING ON EXTRACTED PARASITICS
extract_corners $build/final.spef
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts [format "patch: %s corner, setup slack %.3f ns, hold slack %.3f ns" $corner \
    [expr {1e9 * [sta::worst_slack_scene $scene max]}] [expr {1e9 * [sta::worst_slack_scene $scene min]}]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
set_max_transition 0.75 [current_design]
puts "patch: [sta::max_slew_violation_count] pins above 0.75 ns"

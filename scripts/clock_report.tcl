source flow/tech.tcl

# CLOCK_STAGE names the database, CLOCK_CORNER the one corner loaded, CLOCK_OUT the folder
# for anything written.
set stage $::env(CLOCK_STAGE)
set corner $::env(CLOCK_CORNER)
set out $::env(CLOCK_OUT)
set views {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $views $corner] cells sram

read_db $build/$stage.odb
set block [ord::get_db_block]
read_liberty $platform/lib/$cells.lib
# The kit's SRAM views are read as they stand. Their wrong A_DOUT capacitance limit plays
# no part here, and the corrected copies would be written into the build folder.
foreach macro $macros { read_liberty $platform/lib/${macro}_$sram.lib }
set ::clock_tree_built 1
read_constraints constraints/func.sdc
source $platform/setRC.tcl

# SELF-TEST OF THE PIN COUNT
# CLOCK_SELFTEST=skip adds a second clock on the fabric clock port and disconnects one
# register's clock pin in memory, and the report must then fail on skipped pins.
set selftest [expr {[info exists ::env(CLOCK_SELFTEST)] ? $::env(CLOCK_SELFTEST) : ""}]
if {$selftest eq "skip"} {
  create_clock -name selftest_clk -period 20.0 -add [get_ports fab_clk]
  set_propagated_clock [get_clocks selftest_clk]
  foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} break
  }
  [$inst findITerm CLK] disconnect
  puts "clocks: self-test, a second clock on fab_clk and [$inst getName]/CLK disconnected"
}

# PARASITICS
# CLOCK_SPEF names the sign-off run's parasitics of this corner. Without it a routed
# database is extracted with the flow's rules, and its capacitance is scaled for the
# corner as the flow scales it (the typical corner is nominal).
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  set spef $::env(CLOCK_SPEF)
  if {![file exists $spef]} { error "$spef is missing" }
  read_spef $spef
  set parasitics $spef
} elseif {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rcx_rules

  # extract_parasitics leaves the timer without wire capacitance in this session, so the
  # SPEF is written and read back.
  file mkdir $out
  set spef $out/${stage}_$corner.spef
  write_spef $spef
  set file [open $spef]
  set text [read $file]
  close $file
  set scale [expr {[dict exists $corner_capacitance $corner] ? [dict get $corner_capacitance $corner] : 1.0}]
  if {![regsub {\n\*C_UNIT 1 PF\n} $text "\n*C_UNIT $scale PF\n" text]} { error "$spef: no C_UNIT of 1 PF" }
  set file [open $spef w]
  puts -nonewline $file $text
  close $file
  unset text
  read_spef $spef
  set parasitics "extracted, $spef"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# Every driver with a load must carry parasitics, or the figures below would leave out
# the wires. Unused input ports have no load.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [string trim [sta::redirect_string_end]] \n]
set first [lsearch -regexp $annotation {^Found \d+ unannotated drivers}]
set second [lsearch -regexp $annotation {^Found \d+ partially unannotated drivers}]
if {$first != 0 || $second < 0} { error "cannot read report_parasitic_annotation" }
proc loaded {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm ne "NULL"} { set net [$bterm getNet] } else {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} { error "report_parasitic_annotation names $name, which is neither port nor pin" }
    set net [[sta::sta_to_db_pin $pin] getNet]
  }
  return [expr {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1}]
}
set bare {}
foreach line [lrange $annotation 1 [expr {$second - 1}]] {
  set name [string trim $line]
  if {[loaded $name]} { lappend bare $name }
}
set partial {}
foreach line [lrange $annotation [expr {$second + 1}] end] {
  if {[regexp {^ \S} $line]} { lappend partial [string trim $line] }
}
puts "clocks: $stage at $corner, parasitics $parasitics, [llength $bare] loaded drivers without parasitics, [llength $partial] in part"
if {[llength $bare] || [llength $partial]} {
  puts "FAIL drivers without parasitics: [lrange $bare 0 4], in part: [lrange $partial 0 4]"
  exit 1
}

# TARGETS
set max_insertion 2.7
set max_skew 0.6
set max_clock_transition 0.5
set max_pair_skew 0.1

# BACK-TO-BACK PAIRS
# A register whose output reaches another register's D pin through buffers and delay
# cells only (hold buffers included), with nothing else on the way.
proc is_register {inst} {
  return [string match sg13g2_sdf* [[$inst getMaster] getName]]
}

proc pair_captures {inst} {
  set captures {}
  set nets [list [[$inst findITerm Q] getNet]]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[is_register $load] && [[$iterm getMTerm] getName] eq "D"} {
        lappend captures $load
      } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
        foreach out [$load getITerms] {
          if {[$out isOutputSignal]} { lappend nets [$out getNet] }
        }
      }
    }
  }
  return $captures
}

set pairs {}
foreach inst [$block getInsts] {
  if {![is_register $inst]} continue
  foreach capture [pair_captures $inst] {
    if {$capture ne $inst} { lappend pairs [list $inst $capture] }
  }
}
if {![llength $pairs]} { error "no back-to-back register pairs found" }

# SELF-TEST OF THE TARGETS
# CLOCK_SELFTEST=delay spoils the tree in memory before measuring: six delay cells go in
# series ahead of the clock pin of the first register of a pair within one clock, and the
# report must then fail on that register. The database is not written.
set spoiled ""
if {$selftest eq "delay"} {
  if {$routed} { error "the self-test needs an unrouted database" }
  set victim ""
  foreach pair $pairs {
    set clocks {}
    foreach inst $pair { lappend clocks {*}[lmap clock [get_property [get_pins [$inst getName]/CLK] clocks] { get_name $clock }] }
    if {[llength $clocks] == 2 && [lindex $clocks 0] eq [lindex $clocks 1]} {
      set victim [lindex $pair 0]
      break
    }
  }
  if {$victim eq ""} { error "no back-to-back pair within one clock" }
  for {set i 0} {$i < 6} {incr i} {
    set pin [get_pins [$victim getName]/CLK]
    insert_buffer -net [[[$victim findITerm CLK] getNet] getName] -load_pins [list $pin] \
      -buffer_cell sg13g2_dlygate4sd3_1 -buffer_name clock_selftest_$i
  }
  estimate_parasitics -placement
  set spoiled [$victim getName]
  puts "clocks: self-test, six delay cells ahead of $spoiled/CLK"
}

# The timer's names carry no escapes, the database's do.
proc label {name} {
  set bare [string map {\\ {}} $name]
  set victim [string map {\\ {}} $::spoiled]
  if {$victim ne "" && ($bare eq $victim || $bare eq "$victim/CLK")} { return "$name (the spoiled register)" }
  return $name
}

# CLOCK PINS
# Every clock pin of a register, latch, clock gate or SRAM is either measured or skipped
# with its reason, and a skip fails. The SRAMs' BIST clock pins are tied off by design
# and counted apart, but a tie on any other clock pin is a skip.
set sink_pins {}
foreach pin [all_registers -clock_pins] { dict set sink_pins [get_full_name $pin] 1 }
set candidates [concat [all_registers -clock_pins] [get_pins -hierarchical * -filter "is_clock==1"]]

set sinks {}
set skipped {}
set tied 0
set measured 0
set gate_pins 0
set worst_slew 0.0
set worst_slew_pin ""
foreach pin $candidates {
  set name [get_full_name $pin]
  if {[info exists seen($name)]} continue
  set seen($name) 1

  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    dict lappend skipped "not connected" $name
    continue
  }
  set driver_master ""
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} { set driver_master [[[$other getInst] getMaster] getName] }
  }
  if {[string match sg13g2_tie* $driver_master]} {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      incr tied
    } else {
      dict lappend skipped "tied off" $name
    }
    continue
  }

  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 0} {
    dict lappend skipped "no clock" $name
    continue
  }
  if {[llength $clocks] > 1} {
    dict lappend skipped "[llength $clocks] clocks" $name
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  set slew [get_property $pin slew_max]
  if {![string is double -strict $arrival] || ![string is double -strict $slew] || abs($arrival) > 1e3} {
    dict lappend skipped "no arrival or slew" $name
    continue
  }

  incr measured
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_slew_pin $name
  }
  if {[dict exists $sink_pins $name]} {
    dict lappend sinks [get_name [lindex $clocks 0]] [list $arrival $slew $name]
  } else {
    incr gate_pins
  }
}
if {!$measured} { error "no clock pins measured" }

set skip_count 0
dict for {reason names} $skipped { incr skip_count [llength $names] }
puts [format "clocks: %d clock pins at %s, %d measured (%d on clock gates), %d skipped, %d SRAM clock pins tied off" \
  [array size seen] $corner $measured $gate_pins $skip_count $tied]
puts [format "clocks: worst clock-pin slew %.3f ns at %s (%s)" $worst_slew $corner $worst_slew_pin]

set failures 0
dict for {reason names} $skipped {
  puts "clocks:   [llength $names] skipped, $reason: [lrange $names 0 4]"
}
if {$skip_count} {
  puts "FAIL $skip_count clock pins skipped"
  incr failures
}

dict for {clock entries} $sinks {
  set by_arrival [lsort -real -index 0 $entries]
  lassign [lindex $by_arrival 0] earliest - first
  lassign [lindex $by_arrival end] latest - last
  set slowest [lindex [lsort -real -index 1 $entries] end]
  set skew [expr {$latest - $earliest}]
  puts [format "clocks: %s at %s, %d sinks, insertion %.3f to %.3f ns, skew %.3f ns, worst clock-pin slew %.3f ns" \
    $clock $corner [llength $entries] $earliest $latest $skew [lindex $slowest 1]]
  puts "clocks:   earliest $first, latest $last, slowest edge [lindex $slowest 2]"
  if {$corner eq "slow" && $latest > $max_insertion} {
    puts "FAIL $clock insertion [format %.3f $latest] ns over $max_insertion ns at [label $last]"
    incr failures
  }
  if {$corner eq "slow" && $skew > $max_skew} {
    puts "FAIL $clock skew [format %.3f $skew] ns over $max_skew ns from [label $first] to [label $last]"
    incr failures
  }
}

# Back-to-back pairs at the fast corner.
if {$corner eq "fast"} {
  set worst 0.0
  set worst_pair ""
  set over 0
  set over_spoiled 0
  set crossing 0
  set over_pairs {}
  foreach pair $pairs {
    lassign $pair launch capture
    set launch_clocks [get_property [get_pins [$launch getName]/CLK] clocks]
    set capture_clocks [get_property [get_pins [$capture getName]/CLK] clocks]
    if {[llength $launch_clocks] != 1 || [llength $capture_clocks] != 1} { error "pair [$launch getName] to [$capture getName] has no single clock" }
    if {[get_name $launch_clocks] ne [get_name $capture_clocks]} {
      incr crossing
      continue
    }
    set skew [expr {abs([get_property [get_pins [$launch getName]/CLK] arrival_max_rise] - \
      [get_property [get_pins [$capture getName]/CLK] arrival_max_rise])}]
    if {$skew > $worst} {
      set worst $skew
      set worst_pair "[label [$launch getName]] to [label [$capture getName]]"
    }
    if {$skew > $max_pair_skew} {
      incr over
      lappend over_pairs [list $skew [label [$launch getName]] [label [$capture getName]] \
        [get_property [get_pins [$launch getName]/CLK] arrival_max_rise] [get_property [get_pins [$capture getName]/CLK] arrival_max_rise]]
      if {[string match *spoiled* "[label [$launch getName]] [label [$capture getName]]"]} { incr over_spoiled }
    }
  }
  puts [format "clocks: %d back-to-back register pairs in one clock at %s (%d between clocks left out), worst skew %.3f ns (%s)" \
    [expr {[llength $pairs] - $crossing}] $corner $crossing $worst $worst_pair]
  if {$over} {
    set note [expr {$over_spoiled ? ", $over_spoiled of them on the spoiled register" : ""}]
    puts "FAIL $over back-to-back register pairs over $max_pair_skew ns of skew, worst $worst_pair$note"
    # The pairs over the limit, worst first (up to 50), with the clock arrival of each.
    foreach item [lrange [lsort -real -decreasing -index 0 $over_pairs] 0 49] {
      lassign $item skew from to from_arrival to_arrival
      puts [format "clocks:   pair over, %.3f ns: %s (%.3f ns) to %s (%.3f ns)" $skew $from $from_arrival $to $to_arrival]
    }
    incr failures
  }
}

# Clock transition on every pin of a clock net at the slow corner.
if {$corner eq "slow"} {
  set worst 0.0
  set worst_pin ""
  set over {}
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set slew [get_property [get_pins $name] slew_max]
      incr count
      if {$slew > $worst} {
        set worst $slew
        set worst_pin $name
      }
      if {$slew > $max_clock_transition} { lappend over [format "%s %.3f" $name $slew] }
    }
  }
  if {!$count} { error "no clock nets found" }
  puts [format "clocks: %d clock-net pins at %s, worst transition %.3f ns (%s)" $count $corner $worst $worst_pin]
  if {[llength $over]} {
    puts "FAIL [llength $over] clock-net pins over $max_clock_transition ns of transition: [join [lrange [lsort -real -decreasing -index 1 $over] 0 9] {, }]"
    incr failures
  }
}

# SRAM clock pins
foreach pin [get_pins -hierarchical */A_CLK] {
  puts [format "clocks:   %s arrival %.3f ns, slew %.3f ns" [get_full_name $pin] [get_property $pin arrival_max_rise] [get_property $pin slew_max]]
}

# Clock gates that drive registers directly carry at most 30 fF.
set heavy 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set net [[$inst findITerm GCLK] getNet]
  set direct 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && ![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} { set direct 1 }
  }
  if {!$direct} continue
  sta::redirect_string_begin
  report_net -digits 5 [$net getName]
  regexp {Total capacitance: [0-9.]+-([0-9.]+)} [sta::redirect_string_end] -> load
  if {$load > 0.030} {
    puts [format "clocks:   gate %s drives %.1f fF" [$inst getName] [expr {1000 * $load}]]
    incr heavy
  }
}
if {$heavy} {
  puts "FAIL $heavy clock gates drive registers with over 30 fF"
  incr failures
}

if {$failures} {
  puts "clock_report: $failures targets missed on $stage at $corner"
  exit 1
}
puts "clock_report: $stage meets its clock targets at $corner"

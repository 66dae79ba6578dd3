source flow/tech.tcl

# CLOCK_STAGE names the database, CLOCK_CORNER the one corner loaded.
set stage $::env(CLOCK_STAGE)
set corner $::env(CLOCK_CORNER)
set views {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $views $corner] cells sram

read_db $build/$stage.odb
set block [ord::get_db_block]
read_liberty $platform/lib/$cells.lib
foreach macro $macros { read_liberty [sram_view $macro $sram] }
set ::clock_tree_built 1
read_constraints constraints/func.sdc
source $platform/setRC.tcl

set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
} else {
  estimate_parasitics -placement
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

# SELF-TEST
# CLOCK_SELFTEST=1 spoils the tree in memory before measuring: six delay cells go in
# series ahead of the clock pin of the first register of a pair, and the report must
# then fail. The database is not written.
if {[info exists ::env(CLOCK_SELFTEST)] && $::env(CLOCK_SELFTEST)} {
  if {$routed} { error "the self-test needs an unrouted database" }
  set victim [lindex $pairs 0 0]
  for {set i 0} {$i < 6} {incr i} {
    set pin [get_pins [$victim getName]/CLK]
    insert_buffer -net [[[$victim findITerm CLK] getNet] getName] -load_pins [list $pin] \
      -buffer_cell sg13g2_dlygate4sd3_1 -buffer_name clock_selftest_$i
  }
  estimate_parasitics -placement
  puts "clocks: self-test, six delay cells ahead of [$victim getName]/CLK"
}

# SINKS
# Every register and SRAM clock pin, with its clock, late arrival and slew.
set sinks {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    puts "clocks: $name has [llength $clocks] clocks"
    continue
  }
  set clock [get_name [lindex $clocks 0]]
  dict lappend sinks $clock [list [get_property $pin arrival_max_rise] [get_property $pin slew_max] $name]
}

set failures 0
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
    puts "FAIL $clock insertion [format %.3f $latest] ns over $max_insertion ns"
    incr failures
  }
  if {$corner eq "slow" && $skew > $max_skew} {
    puts "FAIL $clock skew [format %.3f $skew] ns over $max_skew ns"
    incr failures
  }
}

# Back-to-back pairs at the fast corner.
if {$corner eq "fast"} {
  set worst 0.0
  set worst_pair ""
  set over 0
  set crossing 0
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
      set worst_pair "[$launch getName] to [$capture getName]"
    }
    if {$skew > $max_pair_skew} { incr over }
  }
  puts [format "clocks: %d back-to-back register pairs in one clock at %s (%d between clocks left out), worst skew %.3f ns (%s)" \
    [expr {[llength $pairs] - $crossing}] $corner $crossing $worst $worst_pair]
  if {$over} {
    puts "FAIL $over back-to-back register pairs over $max_pair_skew ns of skew"
    incr failures
  }
}

# Clock transition on every pin of a clock net at the slow corner.
if {$corner eq "slow"} {
  set worst 0.0
  set worst_pin ""
  set over 0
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
      if {$slew > $max_clock_transition} { incr over }
    }
  }
  if {!$count} { error "no clock nets found" }
  puts [format "clocks: %d clock-net pins at %s, worst transition %.3f ns (%s)" $count $corner $worst $worst_pin]
  if {$over} {
    puts "FAIL $over clock-net pins over $max_clock_transition ns of transition"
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

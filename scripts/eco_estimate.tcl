# Size of the hold and transition ECO, measured on a routed database. The ECO raises
# hold uncertainty by 20 ps (40 to 60 ps) and lowers the data transition limit to
# 0.75 ns. Hold endpoints with less than 20 ps of slack at the fast corner and nets
# whose pins see more than 0.75 ns at the slow corner would each need a touch; their
# sum is compared with 4% of the instance count.
# ECO_STAGE names the database; ECO_CORNER (fast or slow) the one corner loaded;
# ECO_SPEF the parasitics to read for that corner (else they are extracted here).
source flow/tech.tcl
set stage $::env(ECO_STAGE)
set corner $::env(ECO_CORNER)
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
if {[info exists ::env(ECO_SPEF)] && $::env(ECO_SPEF) ne ""} {
  if {![file exists $::env(ECO_SPEF)]} { error "$::env(ECO_SPEF) is missing" }
  read_spef $::env(ECO_SPEF)
  set source $::env(ECO_SPEF)
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set source "extracted here"
}

set instances 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [string match sg13g2_fill_* [$master getName]]} continue
  incr instances
}
set budget [expr {int(0.04 * $instances)}]

if {$corner eq "fast"} {
  set near 0
  set failing 0
  foreach pin [concat [all_registers -data_pins] [all_outputs]] {
    set slack [get_property $pin slack_min]
    if {$slack eq "" || $slack eq "INF"} continue
    if {$slack < 0.020} { incr near }
    if {$slack < 0.0} { incr failing }
  }
  foreach pin [get_pins -hierarchical */A_*] {
    if {[get_property $pin direction] ne "input"} continue
    set slack [get_property $pin slack_min]
    if {$slack eq "" || $slack eq "INF"} continue
    if {$slack < 0.020} { incr near }
    if {$slack < 0.0} { incr failing }
  }
  puts "eco: $stage at fast ($source), $near hold endpoints within 20 ps of their target ($failing already failing), against 4% of $instances instances = $budget"
} else {
  set_max_transition 0.75 [current_design]
  set over 0
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set slew [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
      if {$slew > 0.75} {
        dict set nets [$net getName] 1
        break
      }
    }
  }
  set over [dict size $nets]
  puts "eco: $stage at slow ($source), $over data nets with a pin above 0.75 ns, against 4% of $instances instances = $budget"
}

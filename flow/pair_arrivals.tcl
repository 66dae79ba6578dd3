# Clock arrival of every register at the fast corner, for the back-to-back pair stage
# (flow/pairs.tcl). With both corners loaded a pin's arrival is the slow one, so this
# session loads the fast views alone, like the clock report, and reads the fast SPEF of
# the flow's extraction. It writes one line a register: name, arrival (ns) and clock.
source flow/tech.tcl

read_db $::env(PAIR_ODB)
set block [ord::get_db_block]
read_liberty $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro $macros { read_liberty $platform/lib/${macro}_fast_1p32V_m55C.lib }
set ::clock_tree_built 1
read_constraints $func_sdc
read_spef $::env(PAIR_SPEF)

set out [open $::env(PAIR_ARRIVALS) w]
set count 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set pin [get_pins [$inst getName]/CLK]
  set clocks [get_property $pin clocks]
  set arrival [get_property $pin arrival_max_rise]
  if {[llength $clocks] != 1 || $arrival eq ""} continue
  puts $out [list [$inst getName] $arrival [get_name $clocks]]
  incr count
}
close $out
if {$count == 0} { error "pairs: no register clock arrival at fast" }

source flow/tech.tcl

# Slack at the data pins that the patch changes, setup at slow and hold at fast, one
# corner a session, on a database and the SPEF of the flow's extraction.
set corner $::env(ENDPOINT_CORNER)
read_db $::env(ENDPOINT_ODB)
if {$corner eq "slow"} {
  read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  foreach macro $macros { read_liberty [sram_view $macro slow_1p08V_125C] }
} else {
  read_liberty $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
  foreach macro $macros { read_liberty [sram_view $macro fast_1p32V_m55C] }
}
set ::clock_tree_built 1
read_constraints $func_sdc
read_spef $::env(ENDPOINT_SPEF)

set pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^((g_branch\[\d\]\.u_weight\.weight|u_combiner\.combined_3)\[\d+\]|bus_rdata\[8\])\$_} $name]} {
    lappend pins [get_pins [$inst getName]/D]
  }
}
set worst_setup 1e9
set worst_hold 1e9
foreach pin $pins {
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  puts [format "endpoint: %s %s setup %.3f hold %.3f" $corner [get_full_name $pin] $setup $hold]
  set worst_setup [expr {min($worst_setup, $setup)}]
  set worst_hold [expr {min($worst_hold, $hold)}]
}
puts [format "endpoint: %s, %d data pins, worst setup slack %.3f ns, worst hold slack %.3f ns" \
  $corner [llength $pins] $worst_setup $worst_hold]
if {$corner eq "fast"} { report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 3 }
if {$corner eq "slow"} { report_checks -path_delay max -group_path_count 2 -digits 3 }

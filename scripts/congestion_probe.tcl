# Global route of a placed or clock-tree database with congestion allowed, for
# diagnosis only: writes the router's congestion report and its usage table.
# PROBE_ODB: database to read; PROBE_REPORT: congestion report to write;
# PROBE_ITERATIONS: rip-up rounds (default 10); PROBE_NO_NDR=1 takes the
# non-default rules off the clock nets first, so that the router does not spend
# a round of iterations on each rule that it gives up.
source flow/tech.tcl
read_db $::env(PROBE_ODB)
source flow/routing_layers.tcl
if {[info exists ::env(PROBE_NO_NDR)] && $::env(PROBE_NO_NDR)} {
  set cleared 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr cleared
    }
  }
  puts "probe: non-default rule taken off $cleared nets"
}
set iterations [expr {[info exists ::env(PROBE_ITERATIONS)] ? $::env(PROBE_ITERATIONS) : 10}]
global_route -allow_congestion -congestion_iterations $iterations \
  -congestion_report_file $::env(PROBE_REPORT) -verbose
if {[info exists ::env(PROBE_DB)]} { write_db $::env(PROBE_DB) }

# PROBE_TIMING=1 also reads the views and constraints and reports setup slack at the
# slow corner on the global routes, which shows wires forced round the macros.
if {[info exists ::env(PROBE_TIMING)] && $::env(PROBE_TIMING)} {
  read_views
  set ::clock_tree_built [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
  read_constraints constraints/func.sdc
  source $platform/setRC.tcl
  if {$::clock_tree_built} { set_propagated_clock [all_clocks] }
  estimate_parasitics -global_routing
  puts [format "probe: setup slack at slow on global routes %.3f ns" [expr {1e9 * [sta::worst_slack_scene [sta::find_scene slow] max]}]]
  report_checks -path_delay max -corner slow -fields {cap} -digits 3 -group_path_count 1
}

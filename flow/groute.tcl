source flow/tech.tcl

read_db $build/cts.odb
set block [ord::get_db_block]
read_views
set ::clock_tree_built 1
read_constraints $func_sdc
set_corner_rc
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# GLOBAL ROUTE
source flow/routing_layers.tcl
pin_access
set congestion $build/groute_congestion.rpt
if {[catch {global_route -congestion_report_file $congestion -congestion_iterations 50 -verbose} message]} {
  write_db $build/groute_overflow.odb
  error "global route overflows ($message); see $congestion and $build/groute_overflow.odb"
}

# TIMING REPAIR ON THE GLOBAL ROUTES
# After the tree, slack on the routed wires of r07 fell from -0.22 to -2.4 ns, mostly where
# hold buffers at macro pins drive long wires (runs/r07_route_repair.rst). Design rules,
# then setup and hold are repaired on the global-route parasitics, and the changed nets
# are routed again incrementally after legalisation.
# On the worst nets of r09 the global-route slew was 10% under the extracted one (up to
# 24%), so the 35% margin aims them at 0.65 ns here and at about 0.72 ns once routed,
# under the 0.75 ns of the ECO revision. The capacitance margin keeps A_DOUT clear of
# the SRAM's 64 fF.
estimate_parasitics -global_routing
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -slew_margin 35 -cap_margin 20
set_case_analysis 0 [get_ports {test_mode scan_en}]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/groute_congestion_design.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.01
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/groute_congestion_timing.rpt

# ANTENNAS
# Diodes go in beside their gates and their nets are rerouted at once, so nothing else
# moves after the global route.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
check_placement -verbose
global_connect

# TIMING AT GLOBAL ROUTE
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts [format "groute: %s corner at global route, setup slack %.3f ns, hold slack %.3f ns" $corner \
    [expr {1e9 * [sta::worst_slack_scene $scene max]}] [expr {1e9 * [sta::worst_slack_scene $scene min]}]]
}
write_db $build/groute.odb

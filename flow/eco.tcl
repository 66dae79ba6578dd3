source flow/tech.tcl

read_db $build/route.odb
set block [ord::get_db_block]
read_views
set ::clock_tree_built 1
read_constraints constraints/func.sdc
source $platform/setRC.tcl
source flow/routing_layers.tcl

# PARASITICS
# Extracted from the routed wires (nominal RC), and read for each corner on its own.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/route.spef
foreach corner {slow fast} { read_spef -corner $corner $build/route.spef }
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts [format "eco: before, %s corner, setup slack %.3f ns, hold slack %.3f ns" $corner \
    [expr {1e9 * [sta::worst_slack_scene $scene max]}] [expr {1e9 * [sta::worst_slack_scene $scene min]}]]
}

# REPAIR
# Slew and capacitance first, then setup and hold, on the extracted wires. Wires that a
# repair leaves behind could not be patched in place (DRT-1010 on split nets), so every
# signal is routed again from a fresh global route around the repaired placement.
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports {test_mode scan_en}]
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.02
detailed_placement
check_placement -verbose
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -congestion_report_file $build/eco_congestion.rpt -congestion_iterations 50
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
detailed_placement
global_connect
detailed_route -output_drc $build/eco_drc.rpt -verbose 1

# ANTENNAS
# Up to three rounds of diodes, each followed by a detailed route.
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 30
  detailed_route -output_drc $build/eco_drc.rpt -verbose 1
}
check_placement -verbose
global_connect

set antennas [check_antennas]
set markers [llength [regexp -all -inline {violation type} [read [set file [open $build/eco_drc.rpt]]]]]
close $file
puts "eco: $markers router markers, $antennas nets over the antenna ratio"
write_db $build/eco.odb

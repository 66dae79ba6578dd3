source flow/tech.tcl

read_db $build/groute.odb
set block [ord::get_db_block]
read_views
set ::clock_tree_built 1
read_constraints $func_sdc
set_corner_rc
source flow/routing_layers.tcl

# DETAILED ROUTE
# Signal wires run on Metal2 to Metal5 (flow/routing_layers.tcl); Metal1 serves pin
# access inside the cells.
set drc_report $build/route_drc.rpt
detailed_route -output_drc $drc_report -verbose 1

# A second round only when diodes were needed after the detailed route.
if {[check_antennas]} {
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
  detailed_route -output_drc $drc_report -verbose 1
}

set antennas [check_antennas]
set markers [llength [regexp -all -inline {violation type} [read [set file [open $drc_report]]]]]
close $file
puts "route: $markers router markers, $antennas nets over the antenna ratio"
write_db $build/route.odb

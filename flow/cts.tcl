source flow/tech.tcl

read_db $build/place.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set db [ord::get_db]
read_views
read_constraints $func_sdc
set_corner_rc
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# CLOCK TREES
# Built by flow/clock_tree.tcl: a trunk up the spine, a tap for each band, every clock
# gate at one depth, leaf clusters of 8 below the gates, and the SRAMs and free
# registers below buffers that stand in the gates' place.
source flow/clock_tree.tcl

# SPARE CELLS
# A level with spare cells (flow/spares.tcl) fixes its spare gates only now. The tree
# builder has reconnected the spare flops' clock pins and placement has shared the ties,
# and a dont_touch cell would have stopped either. Spare flops stay free like every
# other register: their scan enable and scan data nets are still repaired (scan_en
# buffers, shift-mode hold cells), and the resizer stops on a dont_touch load pin there
# (RSZ-3006 at the first repair below). It never removes a register.
set spares 0
foreach inst [$block getInsts] {
  if {![regexp {^spare_\d+_(nand|nor|inv|buf|mux)$} [$inst getName]]} continue
  $inst setDoNotTouch 1
  incr spares
}
if {$spares} { puts "cts: $spares spare gates set dont_touch" }

# TRUNK RULE
# The trunk stays on the default rule. With double width and spacing, the extraction left
# 4 of the 12 ruled trunk nets open at some of their pins in r12, and the sign-off
# parasitics check fails such nets.

# TIMING REPAIR
# Port budgets count from the mean register clock, so the constraints are read again
# now that the tree exists.
set ::clock_tree_built 1
read_constraints $func_sdc
estimate_parasitics -placement

# Clock gates and their copies stand at the centre of their registers, which stretches
# the enable nets, so data nets are repaired again, to the same 0.75 ns as at placement.
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -slew_margin 25
set_case_analysis 0 [get_ports {test_mode scan_en}]
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.1 -repair_tns 100
detailed_placement
estimate_parasitics -placement

# Hold is repaired at both corners with 10 ps over the 40 ps uncertainty.
set cells_before [llength [$block getInsts]]
repair_timing -hold -hold_margin 0.01
detailed_placement
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
check_constrained
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts [format "cts: %s corner, setup slack %.3f ns, hold slack %.3f ns" $corner \
    [expr {1e9 * [sta::worst_slack_scene $scene max]}] [expr {1e9 * [sta::worst_slack_scene $scene min]}]]
}

set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
puts [format "cts: %d hold buffers, %.0f um2, %.2f%% of %.0f um2 cell area" $hold_count $hold_area [expr {100 * $hold_area / $cell_area}] $cell_area]
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew -setup -digits 3
report_design_area

write_db $build/cts.odb

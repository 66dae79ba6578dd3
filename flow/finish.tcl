source flow/tech.tcl

# A level may add a stage after the post-route ECO (FINISH_START; the derivative's
# back-to-back pair stage, flow/pairs.tcl).
read_db $build/[setting FINISH_START eco].odb
set block [ord::get_db_block]

# FILL
# Plain fill only, because the decap cells break M1.b in the kit's deck.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect

# DATABASE AND DEF
# Both are written before extraction, which drops the router's patches.
write_db $build/final.odb
write_def $build/final.def

# TIMING ON EXTRACTED PARASITICS
read_views
set ::clock_tree_built 1
read_constraints $func_sdc
set_corner_rc
extract_corners $build/final.spef
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts [format "finish: %s corner, setup slack %.3f ns, hold slack %.3f ns" $corner \
    [expr {1e9 * [sta::worst_slack_scene $scene max]}] [expr {1e9 * [sta::worst_slack_scene $scene min]}]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# ECO SIZING
# The ECO revision raises hold uncertainty by 20 ps and lowers the data transition limit
# to 0.75 ns, so the endpoints and pins that would then fail are counted here.
set near 0
foreach pin [concat [all_registers -data_pins] [get_pins -hierarchical */A_*]] {
  set slack [get_property $pin slack_min]
  if {$slack ne "" && $slack < 0.02} { incr near }
}
set_max_transition 0.75 [current_design]
puts "finish: $near hold endpoints within 20 ps of their target, [sta::max_slew_violation_count] pins above 0.75 ns"

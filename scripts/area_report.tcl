# Hold-buffer area and utilization of a database, by the plan's definition:
# standard-cell area (fill, taps and antenna diodes aside) over core area less macro
# area. Hold buffers are the buffers and delay cells that hold repair names hold*
# (repair_timing and flow/hold_fix.tcl in the base) or eco_hold* (the ECO revision's
# delay cells, eco/eco.tcl); they must stay under 8% of the standard-cell area. Before
# the ECO's names were counted, the report on r17's ECO revision left out its 101 delay
# cells.
# AREA_STAGE names the database. AREA_SELFTEST=1 adds 10,000 unplaced delay cells named
# as hold buffers in memory before counting, and the report must then fail.
source flow/tech.tcl
set stage $::env(AREA_STAGE)
read_db $build/$stage.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set max_hold_share 0.08

if {[info exists ::env(AREA_SELFTEST)] && $::env(AREA_SELFTEST)} {
  set master [$db findMaster sg13g2_dlygate4sd3_1]
  for {set i 0} {$i < 10000} {incr i} { odb::dbInst_create $block $master hold_selftest_$i }
  puts "area: self-test, 10000 delay cells named as hold buffers added in memory"
}

set cell_area 0.0
set macro_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set name [$master getName]
  if {[$master isFiller] || [string match sg13g2_fill_* $name] || [string match sg13g2_decap_* $name] || $name eq "sg13g2_antennanp"} continue
  set cell_area [expr {$cell_area + $area}]
  if {([string match hold* [$inst getName]] || [string match eco_hold* [$inst getName]]) && ([string match sg13g2_buf_* $name] || [string match sg13g2_dlygate* $name])} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
if {$cell_area <= 0 || $macro_area <= 0} { error "no standard cells or no macros in $stage" }
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set utilization [expr {$cell_area / ($core_area - $macro_area)}]
set share [expr {$hold_area / $cell_area}]
puts [format "area: %s, standard cells %.0f um2, macros %.0f um2, core %.0f um2" $stage $cell_area $macro_area $core_area]
puts [format "area: utilization %.1f%% of core less macros (plan's definition)" [expr {100 * $utilization}]]
puts [format "area: %d hold buffers, %.0f um2, %.2f%% of standard-cell area" $hold_count $hold_area [expr {100 * $share}]]
if {$share >= $max_hold_share} {
  puts "FAIL hold buffers take [format %.2f [expr {100 * $share}]]% of the standard-cell area, target under 8%"
  exit 1
}
puts "area_report: $stage meets its area targets"

source flow/tech.tcl

read_db $build/scan.odb
suppress_message PPL 70
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} { return [expr {$value / double($::dbu)}] }
proc snap {value grid} { return [expr {round($value / $grid) * $grid}] }
proc snap_down {value grid} { return [expr {floor($value / $grid + 1e-9) * $grid}] }

# OUTLINE
# The base's outline was fixed at RTL freeze from 53% utilization (standard-cell area after
# scan over core area less macro area) and 1.6:1 on the frozen synthesis. The derivative
# passes its own, sized from each region's contents (plan, Derivative floorplan).
set core_width [setting CORE_WIDTH 2304.00]
set core_height [setting CORE_HEIGHT 1440.18]
set row_height 3.78
set site_width 0.48
set margin_x 10.08
set margin_y 11.34

set cell_area 0.0
set macro_area 0.0
set sram_rows {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend sram_rows $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# TRACKS
# Tracks on the cells' own grid; the platform's Metal1 and Metal3 tracks miss it.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set tech [ord::get_db_tech]
$block setMinRoutingLayer [[$tech findLayer Metal2] getRoutingLevel]
$block setMaxRoutingLayer [[$tech findLayer Metal5] getRoutingLevel]

# MACRO ROWS
# One row per branch, b0 at the north edge. History SRAMs sit west of the spine and
# persistence SRAMs east of it. Rows b0 and b2 face their pins south (R0), b1 and b3
# north (MX), so b0 and b1 share band A, b2 and b3 band B. The history macros of b1 and
# b2 stand back to back, their halos meeting: a channel between them trapped band logic
# that could reach its band only around the macros (runs/r04_global_route.rst).
set spine 40.0
set halo_side 5.0
set halo_pins 10.0
set middle_channel [expr {2 * $halo_side}]
set west_share [expr {225.0 / (225.0 + 112.0)}]

set hist {}
set pers {}
foreach inst $sram_rows {
  set name [$inst getName]
  if {![regexp {(\d+)} $name -> branch]} { error "no branch number in $name" }
  switch -glob [[$inst getMaster] getName] {
    *_512x64_* { dict set hist $branch $inst }
    *_256x64_* { dict set pers $branch $inst }
    default { error "unexpected macro [$inst getName]" }
  }
}
foreach branch {0 1 2 3} {
  if {![dict exists $hist $branch] || ![dict exists $pers $branch]} { error "branch $branch lacks an SRAM" }
}

set core_x $margin_x
set core_y $margin_y
set hist_master [[dict get $hist 0] getMaster]
set pers_master [[dict get $pers 0] getMaster]
set sram_width [um [$hist_master getWidth]]
set hist_height [um [$hist_master getHeight]]
set pers_height [um [$pers_master getHeight]]
set strips [expr {$core_width - 2 * $sram_width - $spine}]
set band [expr {($core_height - 4 * $hist_height - $middle_channel) / 2}]
if {$strips < 2 * $halo_side || $band < 2 * $halo_pins} {
  error "outline $core_width x $core_height um leaves [format %.1f $strips] um of strips and [format %.1f $band] um bands"
}
set west_strip [snap_down [expr {$strips * $west_share}] $site_width]
set hist_x [expr {$core_x + $west_strip}]
set pers_x [expr {$hist_x + $sram_width + $spine}]

# Row y of each branch. In every row the persistence macro lines up with the history
# macro's back, so that the space its shorter height leaves opens on the band in front of
# its pins. Lined up with the pin edges, it left pockets behind the persistence macros
# of b0 and b3 and between those of b1 and b2, which the placer filled with band logic
# whose wires could then reach the band only around the macros (runs/r04 and r05).
set top [expr {$core_y + $core_height}]
set row_y [dict create]
dict set row_y 0 [list R0 [expr {$top - $hist_height}]]
dict set row_y 1 [list MX [expr {$top - 2 * $hist_height - $band}]]
dict set row_y 2 [list R0 [expr {$core_y + $hist_height + $band}]]
dict set row_y 3 [list MX $core_y]

foreach branch {0 1 2 3} {
  lassign [dict get $row_y $branch] orient y
  set y [snap_down [expr {$y - $core_y}] $row_height]
  set y [expr {$core_y + $y}]
  if {$orient eq "MX"} {
    set pers_y $y
  } else {
    set pers_y [expr {$y + $hist_height - $pers_height}]
  }
  place_macro -macro_name [[dict get $hist $branch] getName] -location [list $hist_x $y] -orientation $orient -exact
  place_macro -macro_name [[dict get $pers $branch] getName] -location [list $pers_x $pers_y] -orientation $orient -exact
}

# HALOS
# Placement blockages keep 10 um in front of the pins and 5 um on the other edges.
proc halo_box {inst} {
  set box [$inst getBBox]
  set x1 [um [$box xMin]]
  set y1 [um [$box yMin]]
  set x2 [um [$box xMax]]
  set y2 [um [$box yMax]]
  if {[$inst getOrient] eq "R0"} {
    return [list [expr {$x1 - $::halo_side}] [expr {$y1 - $::halo_pins}] [expr {$x2 + $::halo_side}] [expr {$y2 + $::halo_side}]]
  }
  return [list [expr {$x1 - $::halo_side}] [expr {$y1 - $::halo_side}] [expr {$x2 + $::halo_side}] [expr {$y2 + $::halo_pins}]]
}

set core [$block getCoreArea]
foreach inst $sram_rows {
  lassign [halo_box $inst] x1 y1 x2 y2
  set x1 [expr {max($x1, [um [$core xMin]])}]
  set y1 [expr {max($y1, [um [$core yMin]])}]
  set x2 [expr {min($x2, [um [$core xMax]])}]
  set y2 [expr {min($y2, [um [$core yMax]])}]
  odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
}
cut_rows -halo_width_x $halo_side -halo_width_y $halo_side

# The spine passage beside the inner wall takes no cells: in the first placement on this
# floorplan its cells and the wires between the bands overflowed it (runs/r05_...).
lassign [spine_passage $block] x1 y1 x2 y2
odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
  [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
puts [format "floorplan: spine passage %.1f to %.1f um by %.1f to %.1f um kept free of cells" $x1 $x2 $y1 $y2]

# LEGALITY
set legal 1
foreach inst $sram_rows {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "Error: [$inst getName] lies outside the core"
    set legal 0
  }
  foreach other $sram_rows {
    if {$other eq $inst} continue
    set second [$other getBBox]
    if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
      puts "Error: [$inst getName] overlaps [$other getName]"
      set legal 0
    }
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    puts "Error: [$inst getName] is not fixed"
    set legal 0
  }
}
if {!$legal} { error "illegal macro placement" }

# PINS
# A pin may stand only where no macro lies within reach behind it.
set reach 20.0
set die_x2 $die_width
set die_y2 $die_height

proc blocked {side position} {
  foreach inst $::sram_rows {
    lassign [halo_box $inst] x1 y1 x2 y2
    switch $side {
      north { set hit [expr {$position >= $x1 && $position <= $x2 && $y2 >= $::top - $::reach}] }
      south { set hit [expr {$position >= $x1 && $position <= $x2 && $y1 <= $::core_y + $::reach}] }
      west { set hit [expr {$position >= $y1 && $position <= $y2 && $x1 <= $::core_x + $::reach}] }
      east { set hit [expr {$position >= $y1 && $position <= $y2 && $x2 >= $::core_x + $::core_width - $::reach}] }
    }
    if {$hit} { return 1 }
  }
  return 0
}

# Pins of a group follow their order from start, one pitch apart, north to south on
# west and east, west to east on north and south.
proc place_group {side names start pitch} {
  set layer [expr {$side in {north south} ? "Metal2" : "Metal3"}]
  set grid [expr {$side in {north south} ? 0.48 : 0.42}]
  set position [snap $start $grid]
  foreach name $names {
    if {[blocked $side $position]} { error "pin $name on the $side edge at $position um has a macro behind it" }
    switch $side {
      north { set location [list $position $::die_y2] }
      south { set location [list $position 0] }
      west { set location [list 0 $position] }
      east { set location [list $::die_x2 $position] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary -placed_status
    set position [expr {$side in {north south} ? $position + $pitch : $position - $pitch}]
  }
}

proc bus {name width} {
  set bits {}
  for {set i [expr {$width - 1}]} {$i >= 0} {incr i -1} { lappend bits "$name\[$i\]" }
  return $bits
}

proc row_centre {branch} {
  set box [[dict get $::hist $branch] getBBox]
  return [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
}

set pitch_side 2.1
set middle [expr {([row_centre 1] + [row_centre 2]) / 2}]

# Branch inputs, west
foreach branch {0 1 2 3} {
  set names {}
  foreach field {rx_re rx_im ch_re ch_im} { lappend names {*}[bus br${branch}_$field 12] }
  place_group west $names [expr {[row_centre $branch] + 24 * $pitch_side}] $pitch_side
}
set sideband [list br_valid br_symbol_start {*}[bus br_index 13] {*}[bus br_mode 2] {*}[bus br_kind 2]]
place_group west $sideband [expr {$middle + 9 * $pitch_side}] $pitch_side

# CSI outputs, east
foreach branch {0 1 2 3} {
  place_group east [bus csi_weight$branch 5] [expr {[row_centre $branch] + 2 * $pitch_side}] $pitch_side
}
place_group east [list csi_valid csi_symbol_start {*}[bus csi_combined 6]] [expr {$middle + 4 * $pitch_side}] $pitch_side

# AHB, north, over the east strip
set pitch_edge 2.4
set ahb [list fab_clk fab_rst_n ahb_hsel {*}[bus ahb_htrans 2] ahb_hready ahb_hwrite {*}[bus ahb_hsize 3] \
  {*}[bus ahb_haddr 12] {*}[bus ahb_hwdata 32] ahb_hreadyout ahb_hresp {*}[bus ahb_hrdata 32] ahb_irq]
set east_strip_x [expr {[um [[[dict get $pers 0] getBBox] xMax]] + $halo_side + $reach}]
set ahb_pitch [expr {floor(($core_x + $core_width - 2.0 - $east_strip_x) / [llength $ahb] / 0.48) * 0.48}]
if {$ahb_pitch < 0.96} { error "the east strip is too narrow for the AHB pins" }
place_group north $ahb $east_strip_x $ahb_pitch

# Clock at the foot of the spine, then reset, scan and BIST over the east strip
set spine_centre [expr {$hist_x + $sram_width + $spine / 2}]
place_group south core_clk $spine_centre $pitch_edge
set test [list core_rst_n test_mode scan_en {*}[bus scan_in 8] {*}[bus scan_out 8] bist_start bist_done bist_fail]
place_group south $test $east_strip_x $pitch_edge

foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { error "port [$bterm getName] has no pin" }
}

# REPORT
set free_area [expr {$core_width * $core_height - $macro_area}]
puts [format "floorplan: core %.2f x %.2f um, die %.2f x %.2f um" $core_width $core_height $die_width $die_height]
puts [format "floorplan: west strip %.1f um, east strip %.1f um, bands %.1f um, gap between history rows b1 and b2 %.1f um" \
  $west_strip [expr {$strips - $west_strip}] $band $middle_channel]
puts [format "floorplan: standard cells %.0f um2, macros %.0f um2" $cell_area $macro_area]
puts [format "floorplan: utilization %.1f%% of core less macros, utilisation_pct %.1f%% of core with macros" \
  [expr {100 * $cell_area / $free_area}] [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
report_design_area

# Recorded for the floorplan check, which holds them to the plan.
odb::dbDoubleProperty_create $block flow_cell_area_after_scan $cell_area
odb::dbDoubleProperty_create $block flow_core_width $core_width
odb::dbDoubleProperty_create $block flow_core_height $core_height
odb::dbDoubleProperty_create $block flow_spine $spine
odb::dbDoubleProperty_create $block flow_halo_side $halo_side
odb::dbDoubleProperty_create $block flow_halo_pins $halo_pins

write_db $build/floorplan.odb

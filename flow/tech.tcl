set_thread_count $::env(THREADS)

set top $::env(TOP)
set build $::env(BUILD)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macros $::env(MACROS)

# LEVEL SETTINGS
# A level other than the base passes its own through the environment; the defaults are
# the base's.
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}
set func_sdc [setting FUNC_SDC constraints/func.sdc]

# The SRAM views give A_DOUT a max_capacitance of 6.4e-14 pF, meant as 64 fF, which stops
# repair_design (RSZ-0169). The flow reads a run-time copy with 0.064 pF instead.
proc sram_view {macro corner} {
  global platform build
  set file [open $platform/lib/${macro}_$corner.lib]
  set text [read $file]
  close $file
  set count [regsub -all {max_capacitance\s*:\s*"6\.4e-14"} $text {max_capacitance : "0.064"} text]
  if {!$count} { error "$macro $corner: no A_DOUT max_capacitance to correct" }
  file mkdir $build/views
  set copy $build/views/${macro}_$corner.lib
  set file [open $copy w]
  puts -nonewline $file $text
  close $file
  return $copy
}

proc read_views {} {
  global platform macros
  define_corners slow fast
  read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
  foreach macro $macros {
    read_liberty -corner slow [sram_view $macro slow_1p08V_125C]
    read_liberty -corner fast [sram_view $macro fast_1p32V_m55C]
  }
}

# While the SDC is read, a query pattern that matches nothing stops the flow instead of
# leaving a path untimed.
set strict_queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}

proc strict_query {query args} {
  set found [::loose_$query {*}$args]
  set patterns [lindex $args end]
  if {[llength $args] && ![string match -* $patterns] && "-of_objects" ni $args} {
    set options [lrange $args 0 end-1]
    foreach pattern $patterns {
      if {![llength [::loose_$query {*}$options $pattern]]} { error "$query $pattern matches nothing" }
    }
  } elseif {![llength $found]} {
    error "$query $args matches nothing"
  }
  return $found
}

proc read_constraints {file} {
  foreach query $::strict_queries {
    rename ::$query ::loose_$query
    interp alias {} ::$query {} strict_query $query
  }
  set failed [catch {read_sdc $file} message]
  foreach query $::strict_queries {
    interp alias {} ::$query {}
    rename ::loose_$query ::$query
  }
  if {$failed} { error "$file: $message" }
}

# Unconstrained endpoints, unclocked registers and loops stop the flow.
proc check_constrained {} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -no_clock -loops
  set report [string trim [sta::redirect_string_end]]
  if {$report ne ""} {
    puts $report
    error "unconstrained endpoints"
  }
}

# SPINE PASSAGE
# The part of the spine beside the inner macro wall (history and persistence macros of
# b1 and b2), halos included, in microns: {x1 y1 x2 y2}. It is the only way between the
# bands near the middle of the core, so it holds no cells, only wires.
proc spine_passage {block} {
  set dbu [$block getDbUnitsPerMicron]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![regexp {g_branch\\?\[([12])\\?\]\.u_(hist|pers)} [$inst getName] -> branch kind]} continue
    dict set boxes $kind$branch [$inst getBBox]
  }
  foreach key {hist1 hist2 pers1 pers2} {
    if {![dict exists $boxes $key]} { error "spine passage: no macro $key" }
  }
  set x1 [expr {[[dict get $boxes hist1] xMax] / double($dbu)}]
  set x2 [expr {[[dict get $boxes pers1] xMin] / double($dbu)}]
  set y1 [expr {[[dict get $boxes hist2] yMin] / double($dbu) - 10.0}]
  set y2 [expr {[[dict get $boxes hist1] yMax] / double($dbu) + 10.0}]
  return [list $x1 $y1 $x2 $y2]
}

# PARASITICS
# The sign-off command extracts with the kit's OpenRCX rules and the LEF cut resistances,
# then scales every capacitance by 1.12 at the slow corner and by 0.88 at the fast corner
# (the SPEF's C_UNIT), resistance by neither. Estimates and extraction here do the same.
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set corner_capacitance {slow 1.12 fast 0.88}

# Resistance in kohm/um is the rules' own (0.44 ohm/um on Metal2 to Metal5, 0.69 on Metal1),
# via resistance the LEF's. Capacitance in pF/um is fitted per layer to the extraction of
# r09 with the same rules, so it holds the neighbours of a routed wire at this density.
# Metal1 carries only pin access and takes the Metal2 figure. Placement has no layers or
# vias, so its wire resistance is that of the r09 nets over 300 um, vias included.
proc set_corner_rc {} {
  set layers {
    Metal1 {0.688e-3 0.145e-3}
    Metal2 {0.440e-3 0.145e-3}
    Metal3 {0.440e-3 0.167e-3}
    Metal4 {0.440e-3 0.150e-3}
    Metal5 {0.440e-3 0.180e-3}
  }
  set vias {Via1 0.020 Via2 0.020 Via3 0.020 Via4 0.020 TopVia1 0.004 TopVia2 0.0022}
  foreach {corner scale} $::corner_capacitance {
    foreach {layer rc} $layers {
      lassign $rc resistance capacitance
      set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
    }
    foreach {via resistance} $vias { set_layer_rc -corner $corner -via $via -resistance $resistance }
    set_wire_rc -corner $corner -signal -resistance 1.04e-3 -capacitance [expr {0.165e-3 * $scale}]
    set_wire_rc -corner $corner -clock -resistance 1.23e-3 -capacitance [expr {0.166e-3 * $scale}]
  }
}

# Writes the nominal SPEF and one scaled copy for each corner beside it, and reads the copies.
proc extract_corners {spef} {
  set tech [ord::get_db_tech]
  foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [$tech findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::rcx_rules
  write_spef $spef
  set file [open $spef]
  set text [read $file]
  close $file
  foreach {corner scale} $::corner_capacitance {
    if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled]} { error "$spef: no C_UNIT of 1 PF" }
    set copy [file rootname $spef]_$corner.spef
    set file [open $copy w]
    puts -nonewline $file $scaled
    close $file
    read_spef -corner $corner $copy
  }
}

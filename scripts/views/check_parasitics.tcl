source flow/tech.tcl

set corner $::env(VIEWS_CORNER)
set spef $::env(VIEWS_SPEF)
set build $::env(VIEWS_CHECK_DIR)
file mkdir $build

proc fail {message} {
  puts "FAIL parasitics: $message"
  incr ::failures
}
set failures 0

# CORNER SCALING
# The sign-off command writes one extraction for every corner and scales capacitance in
# the header, by 1.12 at slow and 0.88 at fast.
set scaling {slow 1.12 fast 0.88}
set file [open $spef]
set header [read $file 2000]
close $file
if {![regexp {\*C_UNIT\s+(\S+)\s+PF} $header -> unit]} {
  fail "no C_UNIT in the header"
} elseif {$unit != [dict get $scaling $corner]} {
  fail "C_UNIT $unit PF, the command's $corner corner takes [dict get $scaling $corner]"
}

# ANNOTATION
# Every driver of a net with a load must be annotated. A port that reaches nothing has no
# wire and is left out.
set views {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $views $corner] cells sram
read_liberty $platform/lib/$cells.lib
foreach macro $macros { read_liberty [sram_view $macro $sram] }
read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
read_spef $spef

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated] || ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
  puts "parasitics: FAIL, report_parasitic_annotation not understood"
  exit 1
}
set unloaded 0
set open 0
set pins [lmap line [split $report \n] {
  if {[regexp {^Found} $line] || [string trim $line] eq ""} continue
  string trim $line
}]
# An output pin joined to no net (the derivative's spare gates and flops, whose outputs
# are left open) drives nothing and is counted apart. A pin that is not found fails.
foreach pin $pins {
  set bterm [$block findBTerm $pin]
  set iterm NULL
  set net NULL
  if {$bterm ne "NULL"} {
    set net [$bterm getNet]
  } elseif {[regexp {^(.*)/([^/]+)$} $pin -> instance mterm] && [set inst [$block findInst $instance]] ne "NULL"} {
    set iterm [$inst findITerm $mterm]
    if {$iterm ne "NULL"} { set net [$iterm getNet] }
  }
  if {$bterm eq "NULL" && $iterm eq "NULL"} {
    fail "$pin is reported unannotated and is not in the database"
    continue
  }
  if {$net eq "NULL"} {
    incr open
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    incr unloaded
    continue
  }
  fail "$pin drives a load but has no parasitics"
}
if {$partial} { fail "$partial drivers partly annotated" }

set nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} { incr nets }
}
puts "parasitics: [file tail $spef] at $corner, C_UNIT $unit PF, $nets routed nets,\
  [expr {$unannotated - $unloaded - $open}] loaded drivers unannotated ($unloaded ports reach nothing,\
  $open output pins open)"
if {$failures} {
  puts "parasitics: FAIL, $failures faults"
  exit 1
}
puts "parasitics: PASS"

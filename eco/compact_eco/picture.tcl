# Boxes of the cells around the patch, the used spares and the wires of the changed nets,
# for eco/compact_eco/picture.py.
read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set used {}
set file [open $::env(PICTURE_SPARES)]
foreach line [lrange [split [string trim [read $file]] \n] 2 end] { dict set used [lindex [split $line ,] 0] 1 }
close $file

set nets {}
dict for {name flag} $used {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set nets [$net getName] $net }
  }
}

set out [open $::env(PICTURE_BOXES) w]
set die [$block getDieArea]
puts $out "die [$block getDbUnitsPerMicron] [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} continue
  set box [$inst getBBox]
  set kind [expr {[dict exists $used [$inst getName]] ? "spare" : "cell"}]
  puts $out "$kind [$inst getName] [$master getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last ""
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$last ne ""} {
        lassign $last ax ay
        lassign $point bx by
        puts $out "wire $name [[$decoder getLayer] getName] [expr {min($ax, $bx)}] [expr {min($ay, $by)}] [expr {max($ax, $bx)}] [expr {max($ay, $by)}]"
      }
      set last $point
    } elseif {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set last ""
    }
  }
}
close $out

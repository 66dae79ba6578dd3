yosys -import

set top $::env(TOP)
set build $::env(BUILD)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set period_ps 8695

# Clock gates come only from csi_clock_gate instances, so the gate cells stay out of reach.
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set dont_use_args {}
foreach cell $dont_use { lappend dont_use_args -dont_use $cell }

# READ
read_liberty -lib $liberty
foreach macro $::env(MACROS) {
  read_liberty -lib $platform/lib/${macro}_slow_1p08V_125C.lib
}
set include_args {}
foreach dir $::env(RTL_INCLUDES) { lappend include_args -I $dir }
read_slang --top $top {*}$include_args {*}$::env(RTL_FILES)
hierarchy -check -top $top

# GENERIC
synth -flatten -top $top -run :fine
synth -top $top -run fine:check -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print
opt -purge

# Registers keep the name of the wire they drive, which the equivalence check and the chain order read.
splitnets
yosys rename -wire t:*DFF*

# MAPPING
# The derivative maps its flops after ABC (SYNTH_LATE_FLOPS=1), which proves a few flop
# inputs constant (top bits of the square trees in the pilot error units). Mapped before
# ABC, those flops stay with their data tied low. They hold their power-up value until
# their first clock and do no work, and the sign-off RTL comparison can settle them only
# by random simulation.
set late_flops [expr {[info exists ::env(SYNTH_LATE_FLOPS)] && $::env(SYNTH_LATE_FLOPS)}]
techmap -map $platform/cells_latch.v
if {$late_flops} {
  dfflibmap -prepare -liberty $liberty {*}$dont_use_args
  opt -noff
} else {
  dfflibmap -liberty $liberty {*}$dont_use_args
  opt
}
setundef -zero

set constraints $build/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell sg13g2_buf_4"
puts $file "set_load 6.0"
close $file

# ABC maps with map, which follows delay, rather than the area-driven &nf. Its buffering is
# left out because placement removes and redoes it.
abc -D $period_ps -constr $constraints -liberty $liberty {*}$dont_use_args \
  -script {+strash;dch;map -B 0.9;topo;stime -c;upsize -c;dnsize -c}

if {$late_flops} {
  opt_dff -nodffe -nosdff
  opt_clean
  dfflibmap -liberty $liberty {*}$dont_use_args
}

splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X
check -assert -mapped

# REPORT
tee -o $build/synth_stat.txt stat -liberty $liberty
write_verilog -noattr -noexpr -nohex -nodec $build/synth.v

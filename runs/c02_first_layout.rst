c02: the derivative's first layout, with release 1.0's netlist
===============================================================

Run c02 took the derivative through the whole flow at 8 threads in the fixed outline
(2,253.60 x 1,330.56 um), with the spare grid as it now stands (124 groups over the
strips, bands, pockets and outer spine) and spare flops stitched next to their nearest
register. Its synthesis was still release 1.0's (flops mapped before ABC), so its netlist
is the base's plus the spares. It ran in the working tree from the flow files of commit
37fe3b7 except flow/synth.tcl (the base's mapping order) and flow/place.tcl (each spare
flop stitched after its nearest register, before commit 775207c). The sign-off command ran
on it with every check but drc, mutants, coverage, bench, gatesim, ir and power, to find
what the derivative's own run would meet.

Flow
----

::

    cts: balanced, core_clk at slow, 11517 sinks, arrival 1.847 to 2.199 ns, skew 0.352 ns, register mean 2.022 ns
    cts: 620 spare gates set dont_touch
    cts: slow corner, setup slack 0.126 ns, hold slack 0.052 ns
    cts: fast corner, setup slack 3.027 ns, hold slack 0.010 ns
    cts: 1453 hold buffers, 23774 um2, 1.62% of 1463885 um2 cell area
    groute: slow corner at global route, setup slack 0.010 ns, hold slack 0.119 ns
    groute: fast corner at global route, setup slack 2.877 ns, hold slack -0.012 ns
    route: 0 router markers, 1 nets over the antenna ratio
    eco: 19 cells added, 4 resized, 0 moved, 0 removed, against 88469 cells before (0.03%)
    eco: 0 router markers, 0 nets over the antenna ratio, 19.6 min in all
    finish: slow corner, setup slack 0.048 ns, hold slack 0.070 ns
    finish: fast corner, setup slack 2.971 ns, hold slack 0.008 ns
    finish: 80 hold endpoints within 20 ps of their target, 0 pins above 0.75 ns
    spare list: 744 cells in 124 groups written to build/csi_top_compact/spares.csv

Hold is repaired against 60 ps of uncertainty here, so +0.008 ns at fast is 68 ps of
real margin. The routed regions (cells by their centres, fill left out) are west strip
71.7%, east strip 74.5%, band A 73.3% and band B 75.6%.

The floorplan check on the placed database passed every section but the spares, where
spare_12_flop and spare_15_flop had been resized to sg13g2_sdfrbp_2: both followed an
input register that ended its leaf, so the next hop of the chain was long. Commit 775207c
puts each spare flop where it adds the least scan wire. The worst register was 139.6 um
from a spare flop.

Own clock check
---------------

scripts/clock_report.tcl at fast on the final database, with its own extraction::

    clocks: core_clk at fast, 11517 sinks, insertion 0.766 to 0.922 ns, skew 0.156 ns, worst clock-pin slew 0.043 ns
    clocks: 4663 back-to-back register pairs in one clock at fast (107 between clocks left out), worst skew 0.097 ns (g_branch\[2\].u_freq_smoother.channel_line\[10\]\[7\]$_DFF_P_ to g_branch\[2\].u_freq_smoother.channel_line\[11\]\[7\]$_DFF_P_)
    clock_report: final meets its clock targets at fast

Every back-to-back pair is within 0.1 ns, which release 1.0 missed (32 pairs, worst
0.133 ns, on a core tree spread of 0.171 ns at fast against 0.156 ns here). On the clock
tree database the same check read 55 pairs over, because it estimates unrouted wires with
the platform's generic RC (2.49 ohm/um on clock wires) rather than the flow's fitted
figures. A trial that balanced the tree at fast instead of slow (not in the flow) lowered
that estimate to 33 pairs and changed nothing that the routed check needs.

Sign-off command
----------------

``signoff run signoff/csi_top_compact.toml --only equiv,structure,crossings,slack,clocks,electrical,sdc,constrained,exceptions,placement,routing,parasitics,antenna,lvs,rtl``::

    PASS  placement    3 of 3 items passed, 17 s
    PASS  antenna      1 of 1 items passed, 74 s
    PASS  structure    7 of 7 items passed, 80 s
    PASS  crossings    8 of 8 items passed, 116 s
    PASS  equiv        6 of 6 items passed, 142 s
    PASS  parasitics   3 of 3 items passed, 280 s
    PASS  electrical   19 of 19 items passed, 280 s
    PASS  slack        42 of 42 items passed, 283 s
    PASS  routing      6 of 6 items passed, 522 s
    PASS  constrained  19 of 19 items passed, 542 s
    PASS  clocks       16 of 16 items passed, 542 s
    PASS  sdc          23 of 23 items passed, 542 s
    PASS  rtl          7 of 7 items passed, 686 s
            note: not a full proof: 44 of 37349 compare points rest on 20000 random cycles (g_branch[0].u_pilot_error.channel_sum[22], ...)

The spare cells cost nothing at sign-off: equiv, structure and the rtl comparison pass
with them in the final netlist. The rtl note is release 1.0's, as expected for its
netlist; the derivative's own synthesis removes its cause (plan, Derivative csi_top_compact,
Synthesis). LVS passed too::

    PASS  lvs          11 of 11 items passed, 842 s
    SIGNOFF PARTIAL csi_top_compact (not signed off): 15 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, frozen, macros, grid, power, ir, drc, corners, rebuilt, levels, goals, faults, record

.. image:: img/c02_final.png

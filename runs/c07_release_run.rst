c07: the derivative's release run, with the back-to-back pair stage
===================================================================

Run c07 is one ``make signoff-compact THREADS=8 SIGNOFF_JOBS=6`` in a clean clone of
commit b1db6c7, with an empty build folder and an empty HOME. It built the derivative
from the RTL to GDS, ran the sign-off command (6 cores), the own checks and the hand-off
views, and ended with exit code 0 after 155 minutes (07:34 to 10:09 UTC). A second clean
clone, of commit ecf49a5 (the same flow without the pair stage), ran the same command at
the same time and is recorded below as a reproduction of c06.

Flow
----

Synthesis to the post-route ECO stage are c06's: the databases of each stage have the
SHA-256 of c06's (place.odb 481b2927..., route.odb 6faf4e45..., eco.odb 72499ee2...), and
their logs read the same figures. From the logs of the clone::

    cts: balanced, core_clk at slow, 11472 sinks, arrival 1.879 to 2.174 ns, skew 0.294 ns, register mean 2.034 ns
    groute: slow corner at global route, setup slack 0.075 ns, hold slack 0.056 ns
    route: 0 router markers, 3 nets over the antenna ratio
    eco: 26 cells added, 5 resized, 0 moved, 0 removed, against 88663 cells before (0.03%)
    eco: 0 router markers, 0 nets over the antenna ratio, 33.4 min in all
    pairs: 4770 back-to-back pairs, 8 in one clock over 0.090 ns at fast before the moves, at 1.2 min
    pairs: 8 registers moved to 7 leaves, 0 router markers, 0 nets over the antenna ratio, at 8.5 min
    pairs: after the moves, 3 pairs in one clock over 0.090 ns at fast, worst 0.095 ns, 9.7 min in all
    finish: slow corner, setup slack 0.150 ns, hold slack 0.037 ns
    finish: fast corner, setup slack 2.890 ns, hold slack 0.006 ns

The pair stage made the same moves as in run p19 (runs/p19_pair_stage.rst). The finish
reads its constraints before extraction, like c06's, whose figures it repeats.

Sign-off command
----------------

From build/signoff-compact.log of the clone::

    PASS  slack        42 of 42 items passed, 201 s
    PASS  electrical   19 of 19 items passed, 191 s
    PASS  clocks       16 of 16 items passed, 348 s
    PASS  routing      6 of 6 items passed, 581 s
    PASS  lvs          11 of 11 items passed, 701 s
    PASS  ir           2 of 2 items passed, 825 s
    PASS  gatesim      14 of 14 items passed, 837 s
    PASS  rtl          6 of 6 items passed, 975 s
    PASS  mutants      2 of 2 items passed, 1351 s
    PASS  drc          3 of 3 items passed, 2517 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS csi_top_compact: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Every check passed, ``record`` included: the figures lie within 2% of the derivative's
row in runs/signoff.csv, which c06 wrote. Against c06 (report.json of each run) setup
at slow is +0.099 ns (+0.098989 against +0.098964), hold at 60 ps +0.012 ns at fast in
both modes (unchanged), register skew 0.513 ns and port skew 0.264 ns (unchanged to the
picosecond), power 95.18 mW (95.17), wire 3,901.6 mm (+237 um) with 609,138 vias (+19),
and IR drop 0.12% (1.445 mV) on VDD. The rtl check is a full proof, as in c06.

Own checks
----------

::

    scan-sim: PASS, build/csi_top_compact/final.odb: 8 chains of 1449 to 1450 flops return their streams at exactly their length
    x-check: PASS, 0 of 106 samples of the control outputs unknown in reset, 0 of 2522 after release
    clocks: core_clk at slow, 11472 sinks, insertion 1.698 to 2.236 ns, skew 0.539 ns, worst clock-pin slew 0.098 ns
    clocks: fab_clk at slow, 135 sinks, insertion 1.985 to 2.098 ns, skew 0.113 ns, worst clock-pin slew 0.062 ns
    clocks: 18609 clock-net pins at slow, worst transition 0.198 ns (clkbuf_core_clk_south_0/A)
    clock_report: final meets its clock targets at slow
    clock_report: final meets its clock targets at typ
    clocks: core_clk at fast, 11472 sinks, insertion 0.748 to 0.924 ns, skew 0.176 ns, worst clock-pin slew 0.040 ns
    clocks: 4663 back-to-back register pairs in one clock at fast (107 between clocks left out), worst skew 0.095 ns (g_branch[0].u_nbi_detector.power_13[0] to g_branch[0].u_nbi_detector.power_14[0])
    clock_report: final meets its clock targets at fast
    area: utilization 72.5% of core less macros (plan's definition)
    area: 1455 hold buffers, 23649 um2, 1.61% of standard-cell area

Every own check passes: the back-to-back pairs are within 0.1 ns (c06: 2 at 0.103 ns),
and insertion, skew and clock transition are c06's.

Views
-----

From build/csi_top_compact/views-handoff/check.log::

    parasitics: csi_top_slow.spef at slow, C_UNIT 1.12 PF, 88710 routed nets, 0 loaded drivers unannotated (36 ports reach nothing, 744 output pins open)
    timing model: csi_top_slow.lib at slow, 686 port slacks compared, worst difference 0.0003 ns
    gds, netlist (2), abstract, parasitics (2), timing model (2), constraints (2): PASS
    input-logic: PASS 276 input bits of csi_top, 25 meet logic, 248 direct, 3 without load, as the interface specification lists

``make views-selftest`` on these views then saw each view check, the input trace
included, fail on its spoiled copy (runs/release_1.1.rst). scripts/views/port_timing.py
prints the same figures from c07's timing models as from c06's, at both corners.

Reproduction of c06
-------------------

The clean clone of commit ecf49a5, whose derivative flow is c06's, ran ``make
signoff-compact`` with the same settings in 147 minutes. Its databases have c06's SHA-256
at every stage from synthesis to the finish (route.odb 6faf4e45..., final.odb 72499ee2...,
final.def 7f744491...); only groute.odb differs bit for bit, with a log that reads the same
figures. The command gave SIGNOFF PASS (29 passed, ``record`` against c06's row), and the
own checks passed but the two pairs at 0.103 ns, as in c06.

Layout
------

The pair stage changes connections only, and the picture drawn from c07's final database
is byte for byte c06's:

.. image:: img/c06_final.png

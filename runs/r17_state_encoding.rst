r17: the sequencer state keeps its binary encoding; SIGNOFF PASS
=================================================================

Run r17 took the RTL of commit b1f840c, where ``seq_state`` in rtl/csi_sequencer.sv
carries ``(* fsm_encoding = "none" *)``, through the whole flow at 8 threads: synthesis to
the global route in a worktree of b1f840c, then detailed routing, the post-route ECO
stage and the finish in a worktree of 07cfebc, whose flow files for those stages are the
same except flow/eco.tcl (b4686ed: the incremental global route starts before each
round's edits). The stage digests matched throughout, so make reran only what changed.

Why
---

In r14 to r16 the sign-off ``rtl`` check failed on 213 of 11,877 registers: synthesis
recoded the state to one-hot and kept an unnamed binary copy for the readers outside the
state machine, so nothing paired with the RTL's state register. With the encoding left
as written, synthesis keeps the register's name.

Before the layout was finished, the command's ``rtl`` check was run alone on r17's
synthesized netlist (``--only rtl``, with the global-route database standing in for the
final one, which the configuration requires to exist)::

    FAIL  rtl          7 of 8 items passed
            fail pending/registers: nothing fails under the pending row csi_top:rtl:registers: remove the row

The row was removed (commit 90476a9).

Flow
----

::

    cts: balanced, core_clk at slow, 11393 sinks, arrival 1.850 to 2.173 ns, skew 0.323 ns
    cts: slow corner, setup slack 0.114 ns, hold slack -0.002 ns
    groute: slow corner at global route, setup slack -0.046 ns, hold slack 0.036 ns
    route: 0 router markers, 7 nets over the antenna ratio
    eco: round 1, 17 hold endpoints below 0.01 ns on the extracted wires
    eco: after round 1, slow corner, setup slack 0.072 ns, hold slack 0.045 ns
    eco: after round 1, fast corner, setup slack 2.898 ns, hold slack 0.005 ns
    eco: 25 cells added, 7 resized, 0 moved, 0 removed, against 86470 cells before (0.04%)
    eco: 0 router markers, 0 nets over the antenna ratio, 20.0 min in all

Sign-off run
------------

The whole sign-off run, 6 threads, from a worktree of commit 90476a9, with ``--record``
(runs/signoff.csv holds its figures)::

    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  electrical   19 of 19 items passed
    PASS  antenna      1 of 1 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          11 of 11 items passed
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 44 of 37349 compare points rest on 20000 random cycles (g_branch[0].u_pilot_error.channel_sum[22], ...)
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS csi_top: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Figures of the run: setup slack +0.135 ns (func, slow); hold slack +0.045 ns (slow),
+0.023 ns (typ), +0.005 ns (fast), the same in shift; clock skew 0.405 ns, port skew
0.185 ns and clock-pin slew 64.6 ps (the command's own figures); 94.2 mW on the
workload; IR drop 0.12% (1.48 mV); 0 DRC violations (SRAMs as the kit's black boxes,
density not checked); 1.439 mm2 of cells; 3.89 m of wire; 71,469 synthesized cells.

The ``rtl`` pass rests on random simulation for 44 of 37,349 compare points (the
command's note above), all ``channel_sum`` registers of the pilot error units; the
command's proof did not settle them.

Own checks
----------

``make own-checks`` on r17 with the sign-off run's parasitics (commit 4976b13)::

    scan-sim: PASS, build/r17/final.odb: 8 chains of 1439 to 1440 flops return their streams at exactly their length
    x-check: PASS, 0 of 106 samples of the control outputs unknown in reset, 0 of 2522 after release
    clocks: core_clk at slow, 11393 sinks, insertion 1.688 to 2.113 ns, skew 0.425 ns, worst clock-pin slew 0.102 ns
    clocks: fab_clk at slow, 135 sinks, insertion 1.911 to 1.979 ns, skew 0.068 ns, worst clock-pin slew 0.056 ns
    clocks: core_clk at fast, 11393 sinks, insertion 0.722 to 0.893 ns, skew 0.171 ns, worst clock-pin slew 0.043 ns
    FAIL 32 back-to-back register pairs over 0.1 ns of skew, worst g_branch\[0\].u_nbi_detector.nb_local\[3\]$_DFF_PN0_ to g_branch\[1\].u_nbi_detector.local_copy\[3\]$_DFF_PN0_
    area: utilization 61.3% of core less macros (plan's definition)
    area: 1480 hold buffers, 24014 um2, 1.67% of standard-cell area
    eco: final at fast, 92 hold endpoints within 20 ps of their target (1 already failing), against 4% of 86513 instances = 3460
    eco: final at slow, 1 data nets with a pin above 0.75 ns, against 4% of 86513 instances = 3460

Every self-test failed on its spoiled input as it should.

Back-to-back pairs
------------------

The new synthesis moved the placement, and with it the tree: r16 had 1 pair over the
limit, r17 has 32 (the report now lists them). They fall in two groups of arrivals at
fast, about 0.74 to 0.76 ns and 0.86 to 0.89 ns, with each pair's ends in different
groups::

    0.133 ns: g_branch[0].u_nbi_detector.nb_local[3] (0.871 ns) to g_branch[1].u_nbi_detector.local_copy[3] (0.738 ns)
    0.129 ns: g_branch[1].u_nbi_detector.prefix_line[10][17] (0.747 ns) to g_branch[1].u_nbi_detector.prefix_line[11][17] (0.876 ns)
    0.118 ns: g_branch[2].u_pilot_error.channel_power[19] (0.752 ns) to g_branch[2].u_pilot_error.channel_held[19] (0.871 ns)
    0.107 ns: g_branch[2].u_nbi_detector.power_13[4] (0.756 ns) to g_branch[2].u_nbi_detector.power_14[4] (0.862 ns)

The balancing of flow/clock_tree.tcl matches the mid-ranges of the children of every top
node, so the whole tree still spreads over 0.171 ns at fast, and a pair whose ends hang
below leaves at the two ends of that spread misses. Measured at slow on the placed tree
of r17 (estimates), the same pairs read 0.27 to 0.28 ns, at the top of 4,663 pairs. The
fourth attempt, a pass that pads leaves by their pairs, is run p18.

Hand-off views
--------------

``make views`` on r17 (commit f256b14) wrote every view and passed every view check::

    netlist: csi_top.v, 86513 instances and 87097 connected nets, 86513 and 87097 in the database, 351 ports
    abstract: csi_top.lef, 353 pins with 537 shapes, obstructed over the die on Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1, TopMetal2 free
    parasitics: csi_top_slow.spef at slow, C_UNIT 1.12 PF, 87065 routed nets, 0 loaded drivers unannotated (35 ports reach nothing)
    timing model: csi_top_slow.lib at slow, 686 port slacks compared, worst difference 0.0003 ns
    timing model: csi_top_fast.lib at fast, 686 port slacks compared, worst difference 0.0001 ns
    constraints: csi_top_shift.sdc, 1061 constraints read back, 2 clocks

``make views-selftest`` on these views (commit a2bcd2f): each of the six own view checks
failed on its spoiled copy as it should. doc/integration.rst quotes the port timing of
these models (scripts/views/port_timing.py).

Layout
------

.. image:: img/r17_final.png

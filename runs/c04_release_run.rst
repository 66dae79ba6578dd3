c04: the derivative's release run (not finished)
================================================

Run c04 is the ``make signoff-compact`` of the clean clone of run c03, brought to commit
2ea6b1b (spare flops stitched between two nearby registers), with the post-route ECO
stage of commit b961f19. make reran the stages from placement at 8 threads; synthesis,
scan, floorplan, grid and spare stages are c03's, whose inputs did not change.

Flow
----

::

    cts: balanced, core_clk at slow, 11472 sinks, arrival 1.879 to 2.174 ns, skew 0.294 ns, register mean 2.034 ns
    cts: slow corner, setup slack 0.135 ns, hold slack 0.033 ns
    cts: fast corner, setup slack 2.951 ns, hold slack -0.012 ns
    cts: 1440 hold buffers, 23562 um2, 1.61% of 1464157 um2 cell area
    groute: slow corner at global route, setup slack 0.075 ns, hold slack 0.056 ns
    groute: fast corner at global route, setup slack 2.893 ns, hold slack 0.010 ns
    route: 0 router markers, 3 nets over the antenna ratio
    eco: after round 2, slow corner, setup slack 0.022 ns, hold slack 0.069 ns
    eco: after round 2, fast corner, setup slack 2.777 ns, hold slack 0.019 ns
    eco: after round 2, 2 pins over their transition limit, 0 over their capacitance limit
    eco: 56 cells added, 5 resized, 0 moved, 0 removed, against 88663 cells before (0.07%)
    eco: hold buffers take 1.63% of the standard-cell area
    eco: FAIL 1 added or resized cells break a limit: wire31822
    eco: 0 router markers, 0 nets over the antenna ratio, 48.3 min in all

The floorplan check passed every section on c04's placement, the spares included::

    PASS 8 scan chains within 2.0%
         124 groups, 14174 um2, 1.05% of the other standard-cell area (plan 0.8% to 1.2%)
         worst register 135.8 um from a spare flop (g_branch\[3\].u_pilot_error.received_sum\[3\]$_DFF_P_), plan at most 150 um
    PASS 124 spare groups complete, tied off and within 150 um of every register

The early sign-off on the same placement passed (exceptions, constrained, sdc).

Setup is met at slow after the ECO stage (+0.022 ns on the flow's extraction), and hold at
60 ps with 19 ps of margin at fast. Two pins are over the 0.75 ns transition limit::

    g_branch[0].u_hist.macro_read$_DFF_PN0_/D    0.750    0.773   -0.023 (VIOLATED)
    g_branch[1].u_hist.macro_read$_DFF_PN0_/D    0.750    0.770   -0.020 (VIOLATED)

Both hang on wire31822, a buffer that the first round's setup repair added on a branch
input path, which drives 426 fF. The second round's design-rule repair did not take it
up. That round estimates the nets changed by the first round from Steiner trees, and
whether that estimate read the net under the repair's target, or the net was held out as
one whose fanout is over the limit only by its antenna diodes, was not found in the time
of this run. It is open (tb/pending), and the sign-off command's electrical check will
fail on it.

Sign-off command
----------------

The whole run was started on c04's final database. When this record was written it had
passed design, size, bench, placement, structure, antenna, crossings, coverage, grid,
equiv, parasitics and corners, and failed two checks on the same two pins::

    FAIL  electrical   17 of 19 items passed, 232 s
            fail slew/func/slow_1p08V_125C: 2 pins over; worst g_branch[0].u_hist.macro_read$_DFF_PN0_/D 0.7733 ns (at most 0.75), g_branch[1].u_hist.macro_read$_DFF_PN0_/D 0.7697 ns (at most 0.75)
    FAIL  slack        41 of 42 items passed, 243 s
            fail setup/func/slow_1p08V_125C: -0.029051 ns (at least 0), br_index[10] to g_branch[1].u_hist.macro_read$_DFF_PN0_/D; 2 of 24277 endpoints miss, by 0.05595 ns in all

The setup miss follows from the transition: the slow input edge raises the flops' setup
time, which the flow's extraction (+0.022 ns) did not show at that size. Both stand in
tb/pending. The remaining checks, the own checks and the views of c04 had not ended.

.. image:: img/c04_final.png

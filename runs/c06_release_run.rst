c06: the derivative's release run
=================================

The release run of release 1.1 is now c07 (runs/c07_release_run.rst), which adds the
back-to-back pair stage; c06's databases are rebuilt there from a clean clone.

Run c06 is the ``make signoff-compact`` of the clean clone of run c05 (built on a new
machine from commit c3122dc with an empty build folder and an empty HOME, 8 threads),
brought to commit e7e1e94. make reran the post-route ECO stage, whose script and
settings changed, and everything after it; synthesis to detailed routing are c05's,
whose inputs did not change. The sign-off command ran on 6 cores (SIGNOFF_JOBS).

Flow
----

::

    cts: balanced, core_clk at slow, 11472 sinks, arrival 1.879 to 2.174 ns, skew 0.294 ns, register mean 2.034 ns
    cts: 1440 hold buffers, 23562 um2, 1.61% of 1464157 um2 cell area
    groute: slow corner at global route, setup slack 0.075 ns, hold slack 0.056 ns
    groute: fast corner at global route, setup slack 2.893 ns, hold slack 0.010 ns
    route: 0 router markers, 3 nets over the antenna ratio
    eco: before, slow corner, setup slack 0.016 ns, hold slack -0.007 ns
    eco: after round 1, slow corner, setup slack 0.099 ns, hold slack 0.037 ns
    eco: after round 1, fast corner, setup slack 2.868 ns, hold slack 0.012 ns
    eco: after round 1, 0 pins over their transition limit, 0 over their capacitance limit
    eco: 26 cells added, 5 resized, 0 moved, 0 removed, against 88663 cells before (0.03%)
    eco: added and resized cells drive at most 406.3 fF, with at most 0.570 ns of transition at slow
    eco: 0 router markers, 0 nets over the antenna ratio, 33.8 min in all

With the port budgets read on the extracted wires the stage started at +0.016 ns (c05's
stage read +0.067 ns on the same routed database), and met every target after one round,
so the repeater of c05 was not needed: the first round's reroute of the branch input net
came out at 406 fF and 0.570 ns at the far macro_read register, where c04's and c05's
came out at 426 fF and 0.774 ns. Hold is repaired with 12 ps of margin over the 60 ps
uncertainty at fast.

Sign-off command
----------------

From the run's log (build/signoff-compact.log of the clone)::

    PASS  slack        42 of 42 items passed, 230 s
    PASS  structure    7 of 7 items passed, 54 s
    PASS  equiv        6 of 6 items passed, 191 s
    PASS  electrical   19 of 19 items passed, 227 s
    PASS  clocks       16 of 16 items passed, 382 s
    PASS  lvs          11 of 11 items passed, 708 s
    PASS  ir           2 of 2 items passed, 734 s
    PASS  gatesim      14 of 14 items passed, 814 s
    PASS  rtl          6 of 6 items passed, 931 s
    PASS  mutants      2 of 2 items passed, 1060 s
    PASS  drc          3 of 3 items passed, 2397 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for csi_top_compact: run once with --record, and commit it
    SIGNOFF FAIL csi_top_compact (not signed off): 28 passed; failed: record; not applicable: lock, frozen, rebuilt, levels, faults

Every check passed but ``record``, which needs the derivative's row in runs/signoff.csv.
The command was therefore run once more on the same database with ``--record`` (its
own folder, 10 cores), and its row was committed with release 1.1 (runs/release_1.1.rst).
The rtl check is a full proof: its notes name only the scan ports held at 0 and the scan
outputs left out, and no compare point rests on random cycles.

Figures of the command (report.json of the run):

.. list-table::
   :header-rows: 1

   * - figure
     - c06
   * - setup slack at slow, func and shift
     - +0.099 ns (func), +18.695 ns (shift)
   * - hold slack at 60 ps, func and shift
     - +0.012 ns at fast (both modes), +0.024 ns at typ, +0.037 ns at slow
   * - mean register arrival (clock latency) at slow
     - core_clk 1.866 ns, fab_clk 1.925 ns; register skew 0.513 ns, port skew 0.264 ns
   * - clock slew
     - 61.4 ps (the command's figure at typ)
   * - static IR drop
     - 0.12% (1.445 mV) on VDD, 0.09% on VSS, at 95.2 mW on the workload
   * - cells
     - 71,552 synthesized, 11,474 registers, 88,694 placed, 1,469,323 um2 of cells
   * - die and core
     - die 2,273.76 x 1,353.24 um (3,076,943 um2), core 2,253.60 x 1,330.56 um
   * - wire
     - 3,901 mm, 609,119 vias, 0 router violations, 0 DRC violations
   * - bench
     - 5,617 cycles a mode 3 symbol, latency 27 cycles, 5 taps; lines 99.46%, branches 98.85%
   * - mutants
     - 86.7% of all (26 of 30), 90% of control (18 of 20); the six survivors of release 1.0 (doc/verification.rst)

The worst setup path at slow is still a branch input path: from ``br_index[10]``
(input budget 3.5 ns after the mean arrival) through an xor2, a nor3, an and4, two nand2,
an inverter and an o21ai, with repeaters, to ``g_branch[0].u_hist.macro_read`` beside the
history SRAM of branch 0, at +0.099 ns; its last net (wire31822, 406 fF) runs round the
history SRAM column.

Own checks
----------

::

    scan-sim: PASS, build/csi_top_compact/final.odb: 8 chains of 1449 to 1450 flops return their streams at exactly their length
    x-check: PASS, 0 of 106 samples of the control outputs unknown in reset, 0 of 2522 after release
    clocks: core_clk at slow, 11472 sinks, insertion 1.698 to 2.236 ns, skew 0.539 ns, worst clock-pin slew 0.098 ns
    clocks: fab_clk at slow, 135 sinks, insertion 1.985 to 2.098 ns, skew 0.113 ns, worst clock-pin slew 0.062 ns
    clocks: 18609 clock-net pins at slow, worst transition 0.198 ns (clkbuf_core_clk_south_0/A)
    clocks: core_clk at fast, 11472 sinks, insertion 0.748 to 0.924 ns, skew 0.176 ns
    clocks: 4663 back-to-back register pairs in one clock at fast (107 between clocks left out), worst skew 0.103 ns
    FAIL 2 back-to-back register pairs over 0.1 ns of skew, worst g_branch\[0\].u_nbi_detector.power_13\[3\]$_DFF_P_ to g_branch\[0\].u_nbi_detector.power_14\[3\]$_DFF_P_
    area: final, standard cells 1468681 um2, macros 973132 um2, core 2998550 um2
    area: 1455 hold buffers, 23649 um2, 1.61% of standard-cell area

The clock targets at slow are met (insertion at most 2.7 ns, skew at most 0.6 ns, clock
transition at most 0.5 ns). Two back-to-back pairs are 3 ps over the plan's 0.1 ns at
fast; the derivative's tree is the base's design, whose pair skew is open with four
attempts (tb/pending, row clock-pairs). The views are in runs/release_1.1.rst.

.. image:: img/c06_final.png

e04: sign-off of the patch's fourth trial, with the record (csi_top_compact_eco)
================================================================================

The whole sign-off command ran with ``--record`` on trial 4 of run e01 (the patch script
of commit 5b0d060), against release 1.1's final database as the frozen start, at 12
jobs. It wrote the level's row of runs/signoff.csv (commit 6c11810), which the release
run's record check compares.

Result
------

::

    SIGNOFF OPEN csi_top_compact_eco (not signed off): 25 passed; open: bench, coverage, mutants, gatesim, goals; not applicable: rebuilt, levels, faults, record

Every layout, timing and equivalence check passes: electrical (no pin over 0.75 ns, 17
in run e03), slack, clocks, frozen, routing, antenna, ir, DRC (0 violations), LVS, rtl
(a full proof against the patched RTL) and equiv (against the patched RTL synthesized at
the derivative's settings, 71,362 cells). What stays open is the locked AHB case and
what follows from it (design review, R27; tb/pending):

- bench and gatesim: the AHB case fails at its four CONFIG reads on the RTL and on both
  netlists; every rev1 case passes on all three.
- coverage and mutants: not measured, because a run fails with no mutant on (run e02
  measures them on the bench without the AHB case).
- goals bench_symbol_cycles and latency_allowance: no run named workload prints them.
  The other five goals pass: die area, and no cell added, removed, resized or moved.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (c07)
     - e04
   * - setup slack at slow (0.26 ns, 5% OCV)
     - +0.099 ns
     - +0.099 ns (0.098946)
   * - hold slack at fast (60 ps)
     - +0.012 ns
     - +0.012 ns (0.011890)
   * - power on the workload
     - 95.2 mW
     - 95.233 mW (rev1_workload)
   * - IR drop, VDD
     - 1.445 mV
     - 1.445 mV (0.12%)
   * - cells added, removed, resized, moved
     - -
     - 0, 0, 0, 0
   * - nets rerouted (the command's count)
     - -
     - 94 (83 with changed pins, and 11 neighbours that the router moved)

On the same parasitics the project's clock report reads release 1.1's targets: core_clk
1.698 to 2.236 ns with 0.539 ns of skew and fab_clk 1.985 to 2.098 ns at slow, and the
worst back-to-back pair 0.095 ns at fast. Every register's clock arrival at fast, on the
flow's extraction, lies within 3.8 ps of release 1.1's (``make eco-arrivals``). The hold
buffers are release 1.1's 1,455 (1.61% of cell area). The views of this database, with
their checks and self-tests, pass, the input trace included (25 of 276 input bits meet
logic, as in release 1.1).

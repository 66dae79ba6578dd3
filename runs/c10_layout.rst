c10: csi_top_compact_eco laid out from the mended RTL (release 1.3)
====================================================================

Run c10 is ``make LEVEL=csi_top_compact_eco final spare-list THREADS=8`` in a clean
clone of commit 553d603, with an empty build folder and an empty HOME: the RTL of
revision 1 with the two boundary faults mended (design review, R29 and R30), in the
derivative's outline and with its settings. It ran from 05:00 to 06:25 UTC (85 minutes).
The clone was then moved to later commits, whose make found every stage's inputs
unchanged but synthesis (design.json gained the three boundary cases), which wrote the
same netlist, so nothing after it ran again. Two sign-off runs followed in the same
clone: the first found three shift-mode items in ``slack``; the stage shift_hold was
added to the flow for them, and make ran it, the finish and the GDS again, and the
second sign-off run with the own checks and the views.

Flow
----

From the stage logs of the clone::

    synth: 71,313 cells (1,085,628 um2 before scan)
    floorplan: core 2253.60 x 1330.56 um, die 2273.76 x 1353.24 um
    floorplan: utilization 61.8% of core less macros, utilisation_pct 74.2% of core with macros
    scan: 8 chains of 1450 flops
    cts: balanced, core_clk at slow, 11474 sinks, arrival 1.881 to 2.212 ns, skew 0.331 ns, register mean 2.043 ns
    cts: 1608 hold buffers, 26305 um2, 1.80% of 1463695 um2 cell area
    groute: slow corner at global route, setup slack 0.080 ns, hold slack 0.136 ns
    groute: fast corner at global route, setup slack 2.987 ns, hold slack 0.015 ns
    groute: 0 overflow on Metal2 to Metal5 (64.4% and 61.7% of Metal2 and Metal3 used)
    route: 0 router markers, 2 nets over the antenna ratio
    eco: after round 1, slow corner, setup slack 0.110 ns, hold slack 0.081 ns
    eco: after round 1, fast corner, setup slack 2.970 ns, hold slack 0.011 ns
    eco: 17 cells added, 2 resized, 0 moved, 0 removed, against 88496 cells before (0.02%)
    eco: 0 router markers, 0 nets over the antenna ratio, 18.0 min in all
    pairs: 4770 back-to-back pairs, 6 in one clock over 0.090 ns at fast before the moves, at 1.0 min
    pairs: 1 registers moved to 1 leaves, 0 router markers, 0 nets over the antenna ratio, at 6.8 min
    pairs: after the moves, 5 pairs in one clock over 0.090 ns at fast, worst 0.096 ns, 7.8 min in all
    finish: slow corner, setup slack 0.101 ns, hold slack 0.081 ns
    finish: fast corner, setup slack 2.961 ns, hold slack 0.001 ns
    spare list: 744 cells in 124 groups

Against release 1.1 (run c07) global route read +0.080 ns against +0.075 ns, and the
pair stage moved one register where c07 moved eight. The five pairs left over the
stage's 0.090 ns are g_branch[2].channel_log[2], [3], [5], [6] and [7] to their copies in
the frequency smoother's channel line, for which no leaf of the same enable lies within
reach. They are within the plan's 0.1 ns.

First sign-off run
------------------

``make signoff THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` at commit 1f1b931::

    FAIL  slack        39 of 42 items passed, 104 s
            fail hold/shift/slow_1p08V_125C: -0.00315 ns (at least 0), bus_rdata[11]$_DFF_P_/Q to ahb_hrdata[11]$_DFF_PN0_/D; 1 of 24264 endpoints miss
            fail removal/shift/typ_1p20V_25C: -0.015354 ns (at least 0), core_rst_n to u_reset_sync.stage[7]$_DFF_PN0_/RESET_B; 1 of 2424 endpoints miss
            fail removal/shift/fast_1p32V_m40C: -0.028673 ns (at least 0), core_rst_n to u_reset_sync.stage[7]$_DFF_PN0_/RESET_B; 1 of 2424 endpoints miss
    PASS  frozen       4 of 4 items passed
    PASS  drc          3 of 3 items passed, 2035 s
    PASS  faults       2 of 2 items passed, 20 s
    SIGNOFF FAIL csi_top_compact_eco (not signed off): 24 passed; failed: slack; open: bench, coverage, mutants, gatesim, goals; not applicable: lock, rebuilt, levels, record

Every other check passed: functional setup at slow +0.110 ns, functional hold at fast
+0.011 ns, no pin over 0.75 ns, DRC, LVS, antennas, rtl (a full proof), equiv, frozen
and faults. The open items are those of the locked AHB case (tb/pending). The own checks
and views that make runs after the command were stopped, since the database was to
change.

Cause. No flow stage times the shift mode's own constraints: every session reads the
functional SDC, and releases test_mode and scan_en where a repair must see the scan
paths, but with the functional clocks and port budgets. In shift, core_rst_n has a
minimum input delay of 0 after the tester clock, and the reset synchronizer's last stage
checks removal on it; the read-data crossing from bus_rdata to ahb_hrdata is timed as
one clock. Release 1.1 met both by a few picoseconds on its placement.

Fix. flow/shift_hold.tcl, a stage between the pair stage and the finish: on the pair
stage's database, a session of its own times a copy with the shift constraints on the
flow's extraction, and every hold or removal endpoint below 0.03 ns gets one delay cell
at its pin (flow/hold_fix.tcl), where the functional setup slack at slow, read in the
main session, leaves room. The fill is placed again around the new cells and their nets
are routed again. From its log::

    shift_hold: shift_start, shift mode, slow corner, setup slack 18.741 ns, hold slack -0.003 ns
    shift_hold: shift_start, shift mode, fast corner, setup slack 19.328 ns, hold slack -0.020 ns
    shift_hold: 70 hold and removal endpoints below 0.03 ns in shift
    shift_hold: 70 delay cells, 0 router markers, 0 nets over the antenna ratio, at 8.8 min
    shift_hold: shift_end, shift mode, slow corner, setup slack 18.737 ns, hold slack 0.053 ns
    shift_hold: shift_end, shift mode, fast corner, setup slack 19.326 ns, hold slack 0.023 ns
    shift_hold: 0 hold and removal endpoints below 0 ns in shift after, 10.1 min in all
    finish: slow corner, setup slack 0.101 ns, hold slack 0.115 ns
    finish: fast corner, setup slack 2.961 ns, hold slack 0.023 ns
    finish: 0 hold endpoints within 20 ps of their target, 0 pins above 0.75 ns

The 70 cells (66 sg13g2_buf_1, 4 sg13g2_dlygate4sd1_1) stand at the reset synchronizer's
last stage, 28 ahb_hrdata registers, 12 wdata_in and 4 address_in registers of the AHB
slave, and 23 data and 2 address pins of the SRAMs, all within 30 ps of their target in
shift. The first attempt stopped in
insert_buffer with a floating-point fault (pointOffMacro), because the placer's grid had
not been set up on the database read from disk; the stage now runs detailed_placement on
the locked cells first (commit 84013bc).

Second sign-off run
-------------------

``make signoff THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` at commit 84013bc, on
the database with the shift_hold stage::

    PASS  electrical   19 of 19 items passed, 97 s
    PASS  slack        42 of 42 items passed, 103 s
    PASS  equiv        6 of 6 items passed, 119 s
    PASS  frozen       4 of 4 items passed, 230 s
    OPEN  gatesim      20 of 22 items passed, 321 s
            fail synth/test=ahb: fails from seed1, seed2, seed3, ones: BENCH FAIL (4 errors), after: ERROR reset values, read 2 of 004: 00000145, expected 00000045 ...
            fail final/test=ahb: (the same)
    PASS  ir           2 of 2 items passed, 451 s
    PASS  rtl          6 of 6 items passed, 454 s
    PASS  lvs          11 of 11 items passed, 587 s
    PASS  drc          3 of 3 items passed, 1986 s
    OPEN  goals        1 of 3 items passed, 0 s
    PASS  faults       2 of 2 items passed, 20 s
    N/A   record       13 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN csi_top_compact_eco (not signed off): 25 passed; open: bench, coverage, mutants, gatesim, goals; not applicable: lock, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - figure (report.json)
     - first run
     - second run
   * - setup, func, slow
     - +0.110 ns
     - +0.110 ns
   * - hold, func, fast
     - +0.011 ns
     - +0.027 ns
   * - hold, shift, slow
     - -0.003 ns
     - +0.053 ns
   * - removal and hold, shift, fast
     - -0.029 ns
     - +0.023 ns
   * - removal and hold, shift, typ
     - -0.015 ns
     - +0.050 ns
   * - port skew
     - 0.202 ns
     - 0.202 ns
   * - power on rev1_workload
     - 95.11 mW
     - 95.11 mW
   * - IR drop on VDD
     - 0.11% (1.344 mV)
     - 0.11% (1.344 mV)
   * - wire length, vias
     - 3,865.6 mm, 607,028
     - 3,867.4 mm, 607,297

The worst setup path is a sideband input, br_index[1] to
g_branch[1].u_hist.macro_addr[3] (+0.110 ns at slow), as in release 1.1 (br_index[10]
to g_branch[0].u_hist.macro_read, +0.099 ns). Every bench run but the AHB case passes
on the RTL and on both netlists, the boundary cases included.

Own checks
----------

From build/signoff.log of the clone::

    scan-sim: PASS, build/csi_top_compact_eco/final.odb: 8 chains of 1450 to 1450 flops return their streams at exactly their length
    x-check: PASS, 0 of 106 samples of the control outputs unknown in reset, 0 of 2522 after release
    clocks: core_clk at slow, 11474 sinks, insertion 1.749 to 2.158 ns, skew 0.409 ns, worst clock-pin slew 0.093 ns
    clocks: fab_clk at slow, 135 sinks, insertion 2.111 to 2.182 ns, skew 0.072 ns, worst clock-pin slew 0.055 ns
    clocks: 18607 clock-net pins at slow, worst transition 0.166 ns (clkbuf_core_clk_north_0/A)
    clocks: 4663 back-to-back register pairs in one clock at fast (107 between clocks left out), worst skew 0.096 ns
    clock_report: final meets its clock targets at slow, typ and fast
    area: utilization 72.5% of core less macros (plan's definition)
    area: 1689 hold buffers, 26929 um2, 1.83% of standard-cell area
    cases: PASS 20 files match the model's

Each check's self-test failed on its spoiled input as expected (cases, scan-sim,
x-check, clocks three times, area).

Views
-----

From build/csi_top_compact_eco/views-handoff/check.log of the clone::

    parasitics: csi_top_slow.spef at slow, C_UNIT 1.12 PF, 88601 routed nets, 0 loaded drivers unannotated (37 ports reach nothing, 744 output pins open)
    timing model: csi_top_slow.lib at slow, 686 port slacks compared, worst difference 0.0003 ns
    timing model: csi_top_fast.lib at fast, 686 port slacks compared, worst difference 0.0001 ns
    gds, netlist (2), abstract, parasitics (2), timing model (2), constraints (2): PASS
    input-logic: PASS 276 input bits of csi_top, 25 meet logic, 248 direct, 3 without load, as the interface specification lists

``make views-selftest`` then saw each of the seven view checks, the input trace
included, fail on its spoiled copy. The whole ``make signoff`` took 48 minutes and ended
with exit code 0.

Not run
-------

A second clean clone of the release commit was not built here, so the claim that one
``make signoff`` rebuilds this database rests on make's content digests (every stage
before shift_hold kept its inputs' digest across the commits) and not on a rebuild.
Releases 1.0, 1.1 and 1.2 were not rebuilt in this session.

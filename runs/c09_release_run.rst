c09: release run of release 1.2 (csi_top_compact_eco)
=====================================================

A clean clone of commit 6c11810, with an empty build folder and an empty HOME, ran::

    make signoff-compact-eco THREADS=8 SIGNOFF_JOBS=12

It started at 17:19 and ended at 20:22 with exit code 0. The run before it, c08
on commit 5b0d060, was stopped in release 1.1's flow when run e03 showed that the
level's record check needs its row in runs/signoff.csv, which run e04 then wrote.

Release 1.1's database
----------------------

The derivative's flow rebuilt release 1.1's database from the RTL (place.odb
481b2927... as in c07), and the start check passed::

    start: pass final.odb SHA-256 a2b72572782069431afa27927351ed02c9054584bd432d44be3e542256498aff
    start: pass final.def SHA-256 e6c8bffd5c028a48c6996e14036da7141fbd0565a55565006e1076a16bf19fbb
    start: pass final.gds SHA-256 without header dates d79106a8d1977d04d2c6de828721d4457f470317a737df8161209f9ccacf97eb
    start: PASS 3 of 3 files are release 1.1's

The patch
---------

::

    find_decode: 1299 nets evaluated on 4096 samples; CONFIG decode: _019272_
    patch: weight0_zero_1_2 made of a mux and an inverter
    patch: weight3_zero_3_4 made of a mux and an inverter
    patch: weight3_zero_1_2 made of a mux and an inverter
    patch: 1 buf gates, every one within 26.7 um of its registers
    patch: 8 inv gates, every one within 133.6 um of its registers
    patch: 9 mux gates, every one within 131.1 um of its registers
    patch: 5 nand gates, every one within 113.1 um of its registers
    patch: 8 nor gates, every one within 138.6 um of its registers
    patch: 31 spare gates used, 83 nets with changed pins
    patch: 0 router markers, 0 nets over the antenna ratio
    patch: 713 spare cells left
    patch: 0 pins above 0.75 ns

The ECO's final.odb (7b332874...) and final.def (cc893636...) are those of trial 4 of
run e01 byte for byte, so run e04's sign-off and records hold for this database too.
The spare-use table (runs/c09_spare_use.csv), the spares left (runs/c09_spares_left.csv)
and the shapes changed by layer (runs/c09_masks.csv) are the run's files, copied from its
build folder; the patch script and eco/compact_eco/masks.py generate them.

Spares used, from runs/c09_spare_use.csv (spare, function, output net, distance from the
centre of the registers that it serves):

.. list-table::
   :header-rows: 1

   * - unit
     - spares
     - farthest
   * - branch 0
     - spare_40_inv and spare_41_mux (bits 1 and 2 zero, as an OR and an inverter), spare_42_nor, spare_43_nand, spare_42_inv, spare_42_mux
     - 138.6 um
   * - branch 1
     - spare_40_nor, spare_43_nor, spare_41_nand, spare_43_inv, spare_43_mux
     - 126.6 um
   * - branch 2
     - spare_37_nor, spare_36_nor, spare_37_nand, spare_39_inv, spare_39_mux
     - 136.9 um
   * - branch 3
     - spare_37_mux and spare_36_inv, spare_38_mux and spare_38_inv (bits 1 and 2, 3 and 4 zero), spare_36_nand, spare_37_inv, spare_36_mux
     - 133.6 um
   * - combiner
     - spare_38_nor, spare_39_nor, spare_39_nand, spare_41_nor, spare_41_inv, spare_40_mux
     - 132.5 um
   * - REVISION
     - spare_44_buf beside the CONFIG decode's gate, spare_49_mux beside bus_rdata[8]
     - 26.7 um

Shapes changed by layer, from runs/c09_masks.csv (eco/compact_eco/masks.py against
release 1.1's GDS; layers without a change left out)::

    layer,gds,start_shapes,eco_shapes,removed,added
    Metal1,8/0,298735,298758,38,61
    Via1,19/0,298036,298059,38,61
    Metal2,10/0,1014187,1014446,392,651
    Via2,29/0,272643,272761,109,227
    Metal3,30/0,519573,519949,234,610
    Via3,49/0,41909,41982,23,96
    Metal4,50/0,107208,107359,54,205
    Via4,66/0,33242,33258,12,28
    Metal5,67/0,63322,63348,18,44
    placed cells,-,154073,154073,0,0

The masks of release 1.2 are therefore Metal1 to Metal5 and Via1 to Via4. TopVia1,
TopMetal1, TopVia2, TopMetal2, pins and every placed cell keep every shape.

Sign-off
--------

From build/signoff-compact-eco.log::

    PASS  electrical   19 of 19 items passed
    PASS  slack        42 of 42 items passed
    PASS  equiv        6 of 6 items passed
    PASS  frozen       10 of 10 items passed
    PASS  rtl          6 of 6 items passed
    PASS  lvs          11 of 11 items passed, 788 s
    PASS  drc          3 of 3 items passed, 2481 s
    OPEN  goals        5 of 7 items passed, 0 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF OPEN csi_top_compact_eco (not signed off): 25 passed; open: bench, coverage, mutants, gatesim, goals; not applicable: lock, rebuilt, levels, faults

csi_top_compact_eco is not signed off. Every check that the command judges on the
layout, the timing and the netlists passes, and the record check finds run e04's
figures again (setup +0.099 ns at slow, hold +0.012 ns at fast, 95.233 mW). The open
items all come from the locked testbench's AHB case, which compares CONFIG with
0x00000045 on every revision (design review, R27; tb/pending): bench and gatesim (the
AHB case fails at its four CONFIG reads, every rev1 case passes on the RTL and on both
netlists), coverage and mutants (not drawn while a run fails; run e02), and the goals
on throughput and latency (no run named workload prints them; every rev1 word comes out
in its cycle of release 1.1's case). The lock check is not applicable in a clone outside
the project's folder; ``signoff lock`` passes in the project's checkout.

Own checks and views
--------------------

From build/signoff-compact-eco.log (make compact-eco-checks and make
views-compact-eco)::

    start: PASS 3 of 3 files are release 1.1's
    self-test: PASS, the check failed on its spoiled input as expected   (the start check on a changed final.def)
    scan-sim: PASS, build/csi_top_compact_eco/final.odb: 8 chains of 1449 to 1450 flops return their streams at exactly their length
    x-check: PASS, 0 of 106 samples of the control outputs unknown in reset, 0 of 2522 after release
    clock_report: final meets its clock targets at slow
    clock_report: final meets its clock targets at typ
    clock_report: final meets its clock targets at fast
    arrivals: 11598 registers compared at fast, largest difference 0.0038 ns
    arrivals: PASS against a tolerance of 0.0050 ns
    area: 1455 hold buffers, 23649 um2, 1.61% of standard-cell area
    masks: PASS 9 of 34 layers changed, all within the ECO's masks
    eco-cases: PASS 14 files match the patched model's
    gds, netlist (2), abstract, parasitics (2), timing model (2), constraints (2), input-logic: PASS
    self-test: PASS, the check failed on its spoiled input as expected   (arrivals, masks, eco-cases and the seven views)

The clock report reads release 1.1's insertion and skew (core_clk 1.698 to 2.236 ns,
0.539 ns of skew; fab_clk 1.985 to 2.098 ns at slow) and the worst back-to-back pair at
0.095 ns at fast. The input trace finds the same 25 of 276 input bits meeting logic as on
release 1.1. Every own check passes, with its self-test where it has one.

Not run here: the views of releases 1.0 and 1.1 (their databases did not change), and
the own clock check's self-test, which runs on a clock-tree database that the ECO does
not have.

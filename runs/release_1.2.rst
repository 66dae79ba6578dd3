Release 1.2
===========

Release 1.2 adds csi_top_compact_eco, the metal-only functional ECO of the derivative
(plan, Metal-only ECO csi_top_compact_eco), to releases 1.0 and 1.1. It is the commit
that adds run c09's record (see the README for its hash), and its database is that of run
c09 (runs/c09_release_run.rst). Its build, sign-off and check inputs are those of commit
6c11810, on which the release run was made; the later commits change only records,
documents and the CI target, which now runs its four parts side by side.

csi_top_compact_eco is not signed off. The sign-off command's verdict is SIGNOFF OPEN:
every check that it judges passes but those that the locked testbench's AHB case holds
open (design review, R27).

How it was run
--------------

A clean clone of commit 6c11810, with an empty build folder and an empty HOME, ran
``make signoff-compact-eco THREADS=8 SIGNOFF_JOBS=12`` once:

1. ``make compact``'s flow built release 1.1's database from the RTL (the derivative's
   flow, unchanged since release 1.1).
2. The start check compared its final.odb, final.def and final.gds with release 1.1's
   SHA-256 (runs/release_1.1.rst, Databases) and passed.
3. The patch (eco/compact_eco/patch.tcl) reconnected the spares and routed the changed
   nets, and the GDS was streamed.
4. The patched RTL was synthesized at the derivative's settings for the equivalence
   check, and the sign-off command ran with signoff/csi_top_compact_eco.toml.
5. The ECO's own checks (``make compact-eco-checks``) and its hand-off views with their
   self-tests (``make views-compact-eco``) followed.

It ended with exit code 0 after 183 minutes (runs/c09_release_run.rst).

Verdicts
--------

From the clone's build/signoff-compact-eco.log::

    start: PASS 3 of 3 files are release 1.1's
    SIGNOFF OPEN csi_top_compact_eco (not signed off): 25 passed; open: bench, coverage, mutants, gatesim, goals; not applicable: lock, rebuilt, levels, faults
    PASS  record       15 of 15 items passed, 0 s
    scan-sim: PASS, build/csi_top_compact_eco/final.odb: 8 chains of 1449 to 1450 flops return their streams at exactly their length
    x-check: PASS, 0 of 106 samples of the control outputs unknown in reset, 0 of 2522 after release
    clock_report: final meets its clock targets at slow, typ and fast
    arrivals: PASS against a tolerance of 0.0050 ns (largest difference 0.0038 ns)
    area: 1455 hold buffers, 23649 um2, 1.61% of standard-cell area
    masks: PASS 9 of 34 layers changed, all within the ECO's masks
    eco-cases: PASS 14 files match the patched model's
    gds, netlist (2), abstract, parasitics (2), timing model (2), constraints (2), input-logic: PASS
    self-test: PASS, the check failed on its spoiled input as expected   (11 times)

Every layout, timing and equivalence check of the command passes: setup +0.099 ns at
slow, hold +0.012 ns at fast at 60 ps, no pin over 0.75 ns, DRC 0, LVS, antennas, rtl as
a full proof against the patched RTL, equiv, and the frozen check on base layers, pins,
outline, clock tree and the top layers. No cell is added, removed, resized or moved; 31
spare gates are reconnected and 94 nets rerouted on Metal1 to Metal5 and Via1 to Via4.
The open items are the locked AHB case's CONFIG reads and what follows from them
(design review, R27; tb/pending). Every own check and every view passes.

Databases
---------

SHA-256 of the ECO's files in run c09::

    final.odb  7b332874472ae802041dd5064b43b8974597ce71c7ad6b90fc6042b3492ef00d
    final.def  cc893636bd7fbb9e58f77b9d8236c9583a32c899417213bba7e55e78438f9bf2
    final.gds  b48b75f3b4a68ff5be6e8c08bbae94fb2621f3c35121ac451be69649aaea4c79

final.odb and final.def are those of trial 4 of run e01 byte for byte, on which run e04
wrote the record row. The GDS carries the dates of its writing.

Releases 1.0 and 1.1 stay buildable
-----------------------------------

- Release 1.1: the release run itself rebuilt release 1.1's database from a clean clone,
  and the start check found final.odb and final.def equal to c07's by SHA-256 and the
  GDS equal without its header dates.
- Release 1.0: a clone that held release 1.0's rebuilt databases (runs/release_1.1.rst,
  Release 1.0 stays buildable) was brought to commit 6c11810, and ``make final eco``
  reran nothing: every stage digest of both revisions was unchanged, and the databases
  stayed release 1.0's (final.odb 61d2286f..., final.def 0afaea15..., the ECO revision's
  final.odb f18a933f...).

Release 1.1
===========

Release 1.1 adds the derivative csi_top_compact to release 1.0. It is the commit that
adds run c07's record (see the README for its hash), and its database is that of run c07
(runs/c07_release_run.rst). Its build, sign-off and check inputs are those of commit
b1db6c7, on which the release run was made; the later commits change only records and
documents (the design review, this record, the plan, the integration notes, the README
and the pending list).

An earlier record of release 1.1 (commit 15560f8, the database of run c06) signed the
derivative off with two back-to-back pairs 3 ps over the plan's 0.1 ns, and its release
run was put together from two clones at two commits. This record replaces it: the
derivative now has the back-to-back pair stage after the post-route ECO stage
(flow/pairs.tcl; design review, R20), and the release run is one make from a fresh
checkout.

How it was run
--------------

1. A clean clone of commit b1db6c7, with an empty build folder and an empty HOME, ran
   ``make signoff-compact THREADS=8 SIGNOFF_JOBS=6`` once (runs/c07_release_run.rst):
   the derivative from the RTL to GDS, the sign-off command on 6 cores, the own checks
   and the hand-off views. It ended with exit code 0 after 155 minutes.
2. In the same clone, ``make views-selftest`` on the derivative's views saw each of the
   seven view checks fail on its spoiled copy.
3. At the same time a clean clone of commit ecf49a5 (the flow of c06, with the input
   trace in the views check) ran the same command and rebuilt c06's databases bit for
   bit (runs/c07_release_run.rst, Reproduction of c06).

Verdicts
--------

From the clone's logs (build/signoff-compact.log, views-handoff/check.log and
views-handoff/selftest.log)::

    SIGNOFF PASS csi_top_compact: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    PASS  record       19 of 19 items passed, 0 s
    scan-sim: PASS, build/csi_top_compact/final.odb: 8 chains of 1449 to 1450 flops return their streams at exactly their length
    x-check: PASS, 0 of 106 samples of the control outputs unknown in reset, 0 of 2522 after release
    clock_report: final meets its clock targets at slow
    clock_report: final meets its clock targets at typ
    clock_report: final meets its clock targets at fast
    area: 1455 hold buffers, 23649 um2, 1.61% of standard-cell area
    gds, netlist (2), abstract, parasitics (2), timing model (2), constraints (2), input-logic: PASS
    self-test: PASS, the check failed on its spoiled input as expected   (7 times)

The derivative is signed off by the command (SIGNOFF PASS) in one run, and every own
check passes, the back-to-back pairs included (worst 0.095 ns at fast).

Databases
---------

The metal-only ECO of release 1.2 starts from these files, and its make target stops
when one differs (eco/compact_eco/start_check.py). SHA-256 of run c07's files, the
database of this release::

    final.odb  a2b72572782069431afa27927351ed02c9054584bd432d44be3e542256498aff
    final.def  e6c8bffd5c028a48c6996e14036da7141fbd0565a55565006e1076a16bf19fbb
    final.gds  8adb737a732683289401bf97d6bc6e1b5ae8ff9c5a43fae5259447e2f3619a7d

A later clean ``make signoff-compact`` of commit 8a0578c wrote the same final.odb and
final.def, and a final.gds with SHA-256 b7676d43f0785e1f15d6bf48ead4550340d5686ceaae0dc0322ac4e29b5b248d.
KLayout writes the time of writing into the header of the library and of every
structure, so a GDS streamed again differs in those bytes alone. The start check
therefore compares the GDS by the SHA-256 of its records with the header dates set to 0:
d79106a8d1977d04d2c6de828721d4457f470317a737df8161209f9ccacf97eb for c07's file, and the
same for c07's final.def streamed again on this machine (file SHA-256 7773e1e2...,
1,072 bytes of dates differing). The rebuild's GDS of commit 8a0578c was not at hand, so
its date-free digest was not computed here.

Release 1.0 stays buildable
---------------------------

Release 1.0's two revisions were rebuilt on this machine from a clean clone to release
1.0's databases bit for bit (runs/release_1.0_rebuild.rst). That clone was then brought
to this release's flow:

- At commit 2712bdf (the views' input trace, no stage script changed), ``make final`` and
  ``make eco`` reran nothing: every stage digest was unchanged.
- At commit 37e7c38, which adds the pair stage and lets the finish read a level's last
  stage (FINISH_START, the base's default eco), the finish script's content changed, so
  ``make final`` reran the base's finish. It wrote final.odb 61d2286f... and final.def
  0afaea15..., release 1.0's, so the GDS was not streamed again, and ``make eco`` found
  the ECO revision's inputs unchanged (final.odb f18a933f..., release 1.0's).

Open
----

- The branch input paths of the derivative are not kept short by placement (plan,
  Branch input paths); the worst is +0.099 ns at slow. A fenced decode beside the pins
  was tried (run t17) and lost at the clock tree stage.
- Back-to-back pairs of release 1.0's two revisions (tb/pending, row clock-pairs): the
  base's released flow has no pair stage.

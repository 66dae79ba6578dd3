Release 1.0
===========

Release 1.0 is commit 4bf97b2 and the ``make signoff`` run that judged its databases.

How it was run
--------------

1. A clean clone of commit f256b14 with an empty build folder ran ``make signoff``
   (8 threads for the flow and the ECO, 6 for the base's sign-off command), with an
   empty HOME. It built both revisions from the RTL: synthesis to the finished base
   database and GDS, then, side by side, the base's sign-off run, own checks and views,
   and the ECO revision, its sign-off run, own checks and views. Its verdicts: csi_top
   SIGNOFF PASS; csi_top_eco SIGNOFF FAIL on the command's ``record`` check alone
   (setup_slack_ns 0.18338 against the recorded -0.29081, and excepted_endpoints 404
   against 402), because runs/signoff.csv in that commit still held the ECO figures of
   the second run on r16. Every view of both revisions passed its check; the own checks
   passed but the pair skew of both revisions.
2. The clone was brought to commit 4bf97b2, which differs from f256b14 in records,
   documents, runs/signoff.csv (the ECO figures of r17's ECO run) and
   scripts/area_report.tcl (the ECO's own delay cells counted as hold buffers), and in
   nothing that a build stage reads. ``make signoff`` ran again in it: every stage's
   digest matched, so make rebuilt nothing and ran the sign-off commands, the own checks
   and the view checks of both revisions on the databases of step 1.

The databases are those of r17 and r17's ECO run, bit for bit: base route.odb, eco.odb,
final.odb and final.def, and the ECO revision's final.odb, final.def and
eco_changes.txt, have the same SHA-256 in both (the GDS files differ in their header
dates). The figures of the README and doc/integration.rst are therefore cited by those
runs.

Verdicts of step 2
------------------

From the run's log (build/signoff.log of the clone)::

    PASS  slack        42 of 42 items passed, 124 s
    PASS  rtl          7 of 7 items passed, 574 s
    PASS  drc          3 of 3 items passed, 2123 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS csi_top: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  slack        42 of 42 items passed, 182 s
    PASS  frozen       6 of 6 items passed, 306 s
    PASS  drc          3 of 3 items passed, 2126 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS csi_top_eco: 31 passed; not applicable: rebuilt, levels, faults
    scan-sim: PASS, build/csi_top/final.odb: 8 chains of 1439 to 1440 flops return their streams at exactly their length
    x-check: PASS, 0 of 106 samples of the control outputs unknown in reset, 0 of 2522 after release
    area: 1480 hold buffers, 24014 um2, 1.67% of standard-cell area
    scan-sim: PASS, build/csi_top_eco/final.odb: 8 chains of 1439 to 1440 flops return their streams at exactly their length
    area: 1582 hold buffers, 24763 um2, 1.72% of standard-cell area
    eco-count: PASS 296 changed cells (224 added, 72 resized, 0 moved, 0 removed) of 86513, 0.34% against at most 3460 (4%)
    FAIL 32 back-to-back register pairs over 0.1 ns of skew, worst g_branch\[0\].u_nbi_detector.nb_local\[3\]$_DFF_PN0_ to g_branch\[1\].u_nbi_detector.local_copy\[3\]$_DFF_PN0_

The second FAIL line of that kind is the ECO revision's (the same tree). Every own
check's self-test failed on its spoiled input as it should, and every view of both
revisions (GDS, netlists, abstract, SPEF and timing models at slow and fast, SDC of both
modes) passed its check. ``make signoff`` therefore exits non-zero: the one miss is the
back-to-back pair skew of both revisions (signoff/pending; four attempts, the last run
p18).

Both revisions are signed off by the command (SIGNOFF PASS). The pair skew, a target of
the specification that the command does not measure, is not met.

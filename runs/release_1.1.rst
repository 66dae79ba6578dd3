Release 1.1
===========

Release 1.1 adds the derivative csi_top_compact to release 1.0. It is the commit that
adds this record (see the README for its hash), and its databases are those of run c06.
Its build, sign-off and check inputs are those of commit e7e1e94, on which the release
run was made, but for two later changes that no build stage reads: the derivative's row
in runs/signoff.csv, which the sign-off command's ``record`` check compares, and the
parasitics view check (scripts/views/check_parasitics.tcl, commit affce81), which the
views were checked with again.

How it was run
--------------

1. On a new machine, a clean clone of commit c3122dc with an empty build folder and an
   empty HOME built the derivative from the RTL to the routed database (``make
   LEVEL=csi_top_compact route``, 8 threads; run c05).
2. The clone was brought to commit e7e1e94 step by step (runs c05 and c06) and ran
   ``make signoff-compact`` (8 threads for the flow, 6 cores for the command). make
   reran the post-route ECO stage and everything after it, since the stage's script and
   settings had changed, and nothing before it. The command passed every check but
   ``record`` (no row for csi_top_compact in runs/signoff.csv yet); the own checks passed
   but the back-to-back pair skew; the views check failed only on the parasitics check,
   which counted the spare cells' open outputs as unannotated drivers.
3. On the same final database, ``signoff run signoff/csi_top_compact.toml
   -D build=build/csi_top_compact --record --out build/signoff-compact-record -j 10``
   wrote the derivative's row to runs/signoff.csv. It started at commit e7e1e94, and the
   clone was brought to affce81 (the view check only) while it ran. Its verdict is
   below: **SIGNOFF PASS for csi_top_compact**, every check of the command passed, with
   ``record`` not applicable in the run that writes the figures. The row is committed with
   this record, so the ``record`` check of a later run compares against it.
4. At commit affce81 (the parasitics view check fixed), ``make views-compact`` checked
   the views again; they were not written again, since their inputs had not changed.
   ``make views-selftest`` on the derivative's views then saw each of the six view checks
   (the changed parasitics check among them) fail on its spoiled copy.

Verdicts
--------

From the logs of the clone (build/signoff-compact.log, record.log, views.log)::

    make signoff-compact (commit e7e1e94), the command:
    PASS  slack        42 of 42 items passed, 230 s
    PASS  electrical   19 of 19 items passed, 227 s
    PASS  rtl          6 of 6 items passed, 931 s
    PASS  drc          3 of 3 items passed, 2397 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for csi_top_compact: run once with --record, and commit it
    SIGNOFF FAIL csi_top_compact (not signed off): 28 passed; failed: record; not applicable: lock, frozen, rebuilt, levels, faults
    make signoff-compact, own checks:
    scan-sim: PASS, build/csi_top_compact/final.odb: 8 chains of 1449 to 1450 flops return their streams at exactly their length
    x-check: PASS, 0 of 106 samples of the control outputs unknown in reset, 0 of 2522 after release
    FAIL 2 back-to-back register pairs over 0.1 ns of skew, worst g_branch\[0\].u_nbi_detector.power_13\[3\]$_DFF_P_ to g_branch\[0\].u_nbi_detector.power_14\[3\]$_DFF_P_
    area: 1455 hold buffers, 23649 um2, 1.61% of standard-cell area
    signoff run --record, on the same database:
    PASS  slack        42 of 42 items passed, 143 s
    PASS  lvs          11 of 11 items passed, 744 s
    PASS  drc          3 of 3 items passed, 2486 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS csi_top_compact: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    make views-compact (commit affce81):
    parasitics: csi_top_slow.spef at slow, C_UNIT 1.12 PF, 88710 routed nets, 0 loaded drivers unannotated (36 ports reach nothing, 744 output pins open)
    timing model: csi_top_slow.lib at slow, 686 port slacks compared, worst difference 0.0003 ns
    timing model: csi_top_fast.lib at fast, 686 port slacks compared, worst difference 0.0001 ns
    gds, netlist (2), abstract, parasitics (2), timing model (2), constraints (2): PASS

The derivative is signed off by the command (SIGNOFF PASS). The pair skew, a target of
the specification that the command does not measure, is 3 ps over at two pairs. A further
whole ``make signoff-compact`` at the commit that committed the row (15560f8) was not
run. The command's checks that give the recorded figures were run there on the same
database with ``--only design,size,bench,placement,routing,power,corners,parasitics,
slack,exceptions,constrained,sdc,record`` (no sign-off by the command's rule), and the
``record`` check compared the committed row::

    PASS  slack        42 of 42 items passed, 108 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PARTIAL csi_top_compact (not signed off): 13 passed; not run: lock, coverage, mutants, gatesim, equiv, rtl, structure, crossings, frozen, macros, grid, antenna, ir, drc, lvs, clocks, electrical, rebuilt, levels, goals, faults

Release 1.0 stays as released: its two revisions rebuilt on the same machine to the
same databases, bit for bit, with release 1.1's flow (runs/release_1.0_rebuild.rst).

Open
----

- Back-to-back pairs (own check): 2 of 4,663 pairs of the derivative are over 0.1 ns at
  fast, worst 0.103 ns (tb/pending, row clock-pairs, with the base's 32 at 0.133 ns).
- The branch input paths of the derivative are not kept short by placement (plan,
  Branch input paths); the worst is +0.099 ns at slow.

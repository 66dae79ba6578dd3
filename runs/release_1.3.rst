Release 1.3
===========

Release 1.3 lays csi_top_compact_eco out again from the RTL, with the two faults at
symbol boundaries mended (design review, R29 and R30; plan, csi_top_compact_eco laid out
from the RTL). It is the commit that adds this record, and its database is that of run
c10 with the stage shift_hold (runs/c10_layout.rst). Its build, sign-off and check inputs
are those of commit 84013bc, on which its sign-off run was made; the later commits change
only records, documents and runs/signoff.csv (the row that the sign-off run wrote).

csi_top_compact_eco is not signed off. The sign-off command's verdict is SIGNOFF OPEN:
every check that it judges passes but those that the locked testbench's AHB case holds
open (design review, R27), as in release 1.2.

How it was run
--------------

1. A clean clone of commit 553d603, with an empty build folder and an empty HOME, ran
   ``make LEVEL=csi_top_compact_eco final spare-list THREADS=8`` (run c10, 85 minutes).
2. The clone was moved to commit 1f1b931 and ran ``make signoff THREADS=8 SIGNOFF_JOBS=12
   SIGNOFF_FLAGS=--record``. Synthesis ran again, since design.json had gained the
   boundary cases, and wrote the same netlist, so no later stage ran. The command's
   verdict was SIGNOFF FAIL on three shift-mode items of ``slack``.
3. The stage flow/shift_hold.tcl was added (commits 41489fe and 84013bc), and the clone,
   moved to 84013bc, ran ``make final spare-list THREADS=8``: the new stage, the finish and
   the GDS, and no stage before them.
4. The same clone ran ``make signoff THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` (48 minutes, exit code 0):
   the release 1.1 floorplan from its commit, the whole sign-off run, ``make own-checks``,
   and the views with their self-tests.

So the release database was not made in one make from a clean clone: its stages up to
the pair stage were, and the last three stages ran again in the same clone on a later
commit, whose make found every earlier stage's inputs unchanged. A clean clone of the
release commit rebuilds it with one ``make signoff``; that was not run here.

Verdict
-------

::

    SIGNOFF OPEN csi_top_compact_eco (not signed off): 25 passed; open: bench, coverage, mutants, gatesim, goals; not applicable: lock, rebuilt, levels, record

``lock`` is not applicable in the clone, which has no locked files beside it; ``signoff
lock`` in the working tree passes. ``record`` is not applicable because the run wrote
the level's row of runs/signoff.csv (``--record``), which later runs compare.

Databases
---------

SHA-256 of the release files (the GDS holds KLayout's write date in its header)::

    final.odb  a5a2fbc5dd0a51ffffe98866a1b3f4cacf88355456b6ae7a35e3d843e6148a94
    final.def  6b105251959d2f95e55674c37b386304af1b0c260564a3e2160d1dfac7699a09
    final.gds  a2dba0895eba11b9052f9e70aabf367dfb2883f15e583288e7d7d347aaabf71d

Earlier releases
----------------

Releases 1.0, 1.1 and 1.2 are built at their own commits (README, Use); this commit's
make builds csi_top_compact_eco alone. Their scripts stay in the tree: eco/eco.tcl,
eco/constraints.patch, eco/extract_base.tcl and mk/eco.mk (release 1.0's ECO revision),
eco/compact_eco/ with mk/compact_eco.mk and mk/compact_eco_cases.mk (release 1.2). The
derivative's make file mk/compact.mk is at its commit only. None of the three was rebuilt
in this session; each carries both boundary faults.

Release 1.0 rebuilt with the derivative's flow
==============================================

The derivative's settings reach the shared stage scripts through make, with the base's
values as defaults (mk/levels.mk), so release 1.0's stage scripts changed in content and
its stage digests changed with them. These runs show that ``make`` still builds release
1.0's two revisions as released.


A clean clone (commit 775207c, empty build folder, empty HOME,
8 threads) rebuilt the base from the RTL with ``make final`` as far as the routed
database. Brought to commit b961f19, whose post-route ECO stage has the new round rule,
make reran the ECO stage and the finish. The databases equal release 1.0's bit for bit::

    e1293a0e786c1c67b488c531bee94c4310debdd6245909131ea063b5ee76f2ad  route.odb (rebuilt and release 1.0)
    61d2286fdef87f946b113212d8c34492502cfe8367c652e525e53731a3a81a27  eco.odb and final.odb (rebuilt and release 1.0)
    0afaea15eed684ec2d8e921592222b33e32554564a05b64367ee7ccc5509fcf7  final.def (rebuilt and release 1.0)

The base's ECO stage ran the new round rule and met setup after its first round, as in
release 1.0:

::

    eco: after round 1, slow corner, setup slack 0.072 ns, hold slack 0.045 ns
    eco: after round 1, fast corner, setup slack 2.898 ns, hold slack 0.005 ns

The clone was then brought to commit 7d76dd9, whose flow differs from b961f19 only in the
placement stage's spare stitching. The base's placement, made again there, has the same
SHA-256 as release 1.0's (08f71038...), and ``make final`` then found nothing to redo.
In the same clone at commit 7d76dd9, ``make eco`` built the ECO revision from that final
database with eco/eco.tcl (8 threads). Its final database and change list equal release
1.0's::

    f18a933f65d3ff8df6c3bf6ddd430a1ba90ad34d6d037a4ff6619e7b69364d23  csi_top_eco final.odb (rebuilt and release 1.0)
    7dde369ab780c73b9ca729c3cd6b39f8c17a567eb0bc9848dd30f9af9b6bbec1  csi_top_eco eco_changes.txt (rebuilt and release 1.0)

The sign-off command was not run again on these databases, which are release 1.0's bit
for bit (SIGNOFF PASS for both revisions, runs/release_1.0.rst). Later commits change the
shared flow only where a level passes its own settings.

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

At release 1.1's flow
---------------------

The post-route ECO stage changed again for the derivative (commits 73db2a0 and e7e1e94: a
repeater on a net still over its transition limit after a round, a third round while a
target is missed, and the port budgets read again on each extraction where
ECO_PORT_BUDGETS=extracted). On a new machine, a clean clone (commit c3122dc, empty build
folder, empty HOME, 8 threads) rebuilt the base from the RTL with ``make final``. Its
placement, routed database, ECO stage database and final database equal release 1.0's::

    08f710389c03170a383fe1a61eb5b72bb0031fde1803e7f999feb8114b0a39ca  place.odb
    e1293a0e786c1c67b488c531bee94c4310debdd6245909131ea063b5ee76f2ad  route.odb
    61d2286fdef87f946b113212d8c34492502cfe8367c652e525e53731a3a81a27  eco.odb and final.odb
    0afaea15eed684ec2d8e921592222b33e32554564a05b64367ee7ccc5509fcf7  final.def

The clone was brought to commit e7e1e94, whose ECO stage is release 1.1's. make reran the
ECO stage (its script changed), which met every target after its first round as before
and wrote an eco.odb with the same SHA-256 (61d2286f...); the finish then had nothing to
redo, since its inputs' content had not changed, and a further ``make final`` did
nothing. In the same clone at commit e7e1e94, ``make eco`` built the ECO revision from that final
database (8 threads). Its final database and change list equal release 1.0's again::

    f18a933f65d3ff8df6c3bf6ddd430a1ba90ad34d6d037a4ff6619e7b69364d23  csi_top_eco final.odb
    7dde369ab780c73b9ca729c3cd6b39f8c17a567eb0bc9848dd30f9af9b6bbec1  csi_top_eco eco_changes.txt

c05: the repeater on the branch input net (sign-off stopped at a setup miss)
=========================================================================

Run c05 rebuilt the derivative from a clean clone (commit c3122dc, empty build folder,
empty HOME, 8 threads) to the routed database, and ran the post-route ECO stage of commit
73db2a0 on it, then ``make signoff-compact`` at commit 46e322a. The routed database is
c04's flow at the same thread count; the stage figures up to routing below are the same
as c04's (runs/c04_release_run.rst).

Cause of c04's transition miss
------------------------------

A copy of the ECO stage with reports added (not committed) printed the pins over their
limit at the start of round 2, the nets held out of repair for their antenna diodes, and
the resizer's own trace of the net (``rsz::set_debug_pin``)::

    dbg: round 2 start (extracted): 2 slew, 0 cap
    dbg:   g_branch[0].u_hist.macro_read$_DFF_PN0_/D  0.750  0.774  -0.024 (VIOLATED) | net net31812 held 0 dt 0 iterms 6 drv {wire31822 sg13g2_buf_8} cap 426.3
    [DEBUG RSZ-repair_net] load slew violation pin=wire31822/X load_slew=0.750 max_slew=0.562
    [DEBUG RSZ-repair_net] wl=1091.0 l=380.6
    [DEBUG RSZ-repair_net] load_slew=0.438 r_drvr=0.785 max_load_slew=0.669
    dbg: round 2 after repair_design: 2 slew, 0 cap

The net was not held. repair_design finds it on the slews of its extracted wires, but
rebuffers it on a Steiner tree of 1,091 um and 255 fF, whose slew (0.438 ns) is within
the limit, so it adds nothing. The routed wire is 2,148 um (Metal2 432 um, Metal3 778,
Metal4 548, Metal5 390) and 426 fF, because it runs round the column of history SRAMs
that the Steiner tree crosses. wire31822 itself came from the first round's repair_design
(the resizer names its long-wire repeaters ``wire``), not from setup repair.

Fix (commit 73db2a0): a load pin that is over its limit on the extracted wires at the
start of a round and still is after the round's repairs gets a repeater (sg13g2_buf_8),
one per net, half way along the routed wire from the driver to the farthest such load;
the next round checks it on its extracted wires, and up to three rounds run. On the
database of c05's first round a test of that block alone put the repeater at
(430.6, 581.4) um, on the wire west of the SRAM column, and the legalizer moved it 12.5
um.

ECO stage
---------

::

    eco: after round 1, slow corner, setup slack 0.022 ns, hold slack 0.037 ns
    eco: after round 1, fast corner, setup slack 2.777 ns, hold slack 0.012 ns
    eco: after round 1, 2 pins over their transition limit, 0 over their capacitance limit
    eco: round 2, eco_split_1 for 2 loads of net31812 over the transition limit, at 430.6 581.4 um
    eco: after round 2, slow corner, setup slack 0.041 ns, hold slack 0.037 ns
    eco: after round 2, fast corner, setup slack 2.867 ns, hold slack 0.012 ns
    eco: after round 2, 0 pins over their transition limit, 0 over their capacitance limit
    eco: 27 cells added, 5 resized, 0 moved, 0 removed, against 88663 cells before (0.04%)
    eco: hold buffers take 1.61% of the standard-cell area
    eco: 0 router markers, 0 nets over the antenna ratio, 34.0 min in all

Sign-off command
----------------

The transition miss is gone (electrical passes), but setup still misses at the same two
registers::

    PASS  electrical   19 of 19 items passed
    FAIL  slack        41 of 42 items passed
            fail setup/func/slow_1p08V_125C: -0.009948 ns (at least 0), br_index[10] to g_branch[1].u_hist.macro_read$_DFF_PN0_/D; 2 of 24277 endpoints miss, by 0.01795 ns in all

design, size, bench, placement, structure, antenna, grid, crossings, coverage, equiv,
parasitics, corners, macros, exceptions, constrained, clocks, sdc and routing passed
before the run was stopped for the fix below; drc, lvs, rtl, gatesim, mutants, ir and
power had not ended.

The command's path launches at the input budget, 3.5 ns after the mean register arrival
(1.959 ns at slow), and the repeater now drives the two far loads::

     4  258.4131  0.2055  0.2060  9.1716 ^ wire31822/X (sg13g2_buf_8)
     2  209.4650  0.1775  0.4334  9.6050 ^ eco_split_1/X (sg13g2_buf_8)
                  0.2166  0.0660  9.6710 ^ g_branch[1].u_hist.macro_read$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
                                  -0.0099   slack (VIOLATED)

Cause of the gap: the ECO stage reads the SDC before any parasitics are read, and the
SDC sets the input budgets against the registers' mean clock arrival at the time it is
read, a tree without wire loads. A session on c05's final database with the stage's own
corner SPEFs read +0.0411 ns with the SDC as the stage reads it, and -0.0100 ns once the
SDC was read again on the extracted wires, the command's figure. c04's gap (+0.022 ns
against -0.029 ns) is the same 0.051 ns, which the record of c04 put down to the slow
input edge alone. Fix (commit e7e1e94): for the derivative the stage reads the SDC again
after each extraction (ECO_PORT_BUDGETS=extracted), so that a round judges setup as the
command does and a later round repairs it with 50 ps of margin. Run c06 is the release
run with that stage.

.. image:: img/c05_final.png

r17 ECO: the ECO revision on r17, setup repaired in the round that breaks it
============================================================================

The ECO revision csi_top_eco was made from r17's final database by eco/eco.tcl of commit
4976b13, 8 threads (``make eco BUILD=build/none ECO_BASE=build/r17
ECO_BUILD=build/r17_eco``).

What changed since the runs on r16
----------------------------------

The second run on r16 (eco/eco.tcl of b4686ed) missed setup by 0.291 ns on 4 endpoints:
its transition repair, aiming 20% under 0.75 ns, put a fanout buffer (fanout28437) on
net28299, a 0.74 ns net to the history enables of branch 0 whose fanout is over 8 only by
its antenna diodes. Two trials on r16 followed, neither committed as the script:

- repair to the limit itself, with setup repaired at the start of the next round (0b657d4):
  the same buffer came back and setup missed by 0.644 ns after round 1, with 9 pins over
  0.75 ns;
- such nets held out of the repair up to 0.75 ns (fourth run): setup +0.082 ns after
  round 1, but 29 pins over 0.75 ns, and round 2's repair found a fanout violation again;
  stopped.

The script now keeps the second run's repair (20% margin, nets held out below 0.6 ns) and
repairs setup on the estimates of the changed nets in the same round, whenever the
repairs leave it negative or the round started with it negative; a round ends the ECO
only with setup met too.

ECO
---

::

    eco: before, func, slow corner, setup slack 0.072 ns, hold slack 0.025 ns
    eco: before, func, fast corner, setup slack 2.898 ns, hold slack -0.015 ns
    eco: before, func, 3 pins over their transition limit, 0 over their capacitance limit
    eco: round 1, 100 hold endpoints below 0.01 ns on the extracted wires
    [INFO RSZ-0034] Found 148 slew violations.
    [INFO RSZ-0035] Found 2 fanout violations.
    eco: round 1, setup slack 0.193 ns on the estimates after the repairs
    eco: round 1, 174 cells added, 561 nets to route again at 2.6 min
    eco: after round 1, func, slow corner, setup slack 0.192 ns, hold slack 0.073 ns
    eco: after round 1, func, fast corner, setup slack 3.021 ns, hold slack 0.008 ns
    eco: after round 1, func, 9 pins over their transition limit, 0 over their capacitance limit
    eco: round 2, 1 hold endpoints below 0.01 ns on the extracted wires
    eco: after round 2, func, slow corner, setup slack 0.186 ns, hold slack 0.072 ns
    eco: after round 2, func, fast corner, setup slack 3.010 ns, hold slack 0.010 ns
    eco: after round 2, func, 0 pins over their transition limit, 0 over their capacitance limit
    eco: 224 added, 72 resized, 0 moved, 0 removed: 296 changed of 86513 cells (0.34%), limit 3460 (4%); 370 nets with changed pins
    eco: 0 router markers, 0 nets over the antenna ratio, 31.1 min in all

Setup was not broken in either round, so the setup repair did not run. The 224 added
cells (eco_changes.txt): 101 sg13g2_buf_1 delay cells at listed hold endpoints
(eco_hold_r*), one sg13g2_dlygate4sd3_1 of the hold repair, 43 antenna diodes, and 79
buffers of the transition repair (69 wire, 8 load-slew and 2 fanout buffers).

Sign-off run
------------

The whole sign-off run on the revision, 6 threads, with ``--record`` (runs/signoff.csv
holds its figures as csi_top_eco), from a worktree of commit 4976b13 whose
signoff/pending still held the row for the second run's setup miss::

    PASS  electrical   19 of 19 items passed, 173 s
    FAIL  slack        42 of 43 items passed, 180 s
            fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row csi_top_eco:slack:setup/func/slow_1p08V_125C: remove the row
    PASS  frozen       6 of 6 items passed, 404 s
    PASS  lvs          11 of 11 items passed, 710 s
    PASS  routing      6 of 6 items passed, 739 s
    PASS  rtl          7 of 7 items passed, 848 s
    PASS  drc          3 of 3 items passed, 2269 s
    SIGNOFF FAIL csi_top_eco (not signed off): 29 passed; failed: slack; not applicable: rebuilt, levels, faults, record

Every other check passed (29 in all). The one failing item is the stale pending row, which commit f256b14 removed; the
revision's own verdict is the release run's (README). Figures: setup slack +0.183 ns
(func, slow); hold slack at 60 ps of uncertainty +0.072 ns (slow), +0.037 ns (typ),
+0.010 ns (fast), the same in shift; clock skew 0.400 ns, port skew 0.197 ns, clock-pin
slew 64.4 ps; IR drop 0.12% (1.48 mV) on VDD and 0.10% (1.23 mV) on VSS at 94.2 mW;
0 DRC violations (SRAMs as black boxes, density not checked); 1.442 mm2 of cells.

Own checks
----------

``make eco-checks`` with the sign-off run's parasitics::

    scan-sim: PASS, build/r17_eco/final.odb: 8 chains of 1439 to 1440 flops return their streams at exactly their length
    clocks: core_clk at slow, 11393 sinks, insertion 1.688 to 2.108 ns, skew 0.420 ns, worst clock-pin slew 0.102 ns
    clocks: fab_clk at slow, 135 sinks, insertion 1.910 to 1.977 ns, skew 0.068 ns, worst clock-pin slew 0.056 ns
    FAIL 32 back-to-back register pairs over 0.1 ns of skew, worst g_branch\[0\].u_nbi_detector.nb_local\[3\]$_DFF_PN0_ to g_branch\[1\].u_nbi_detector.local_copy\[3\]$_DFF_PN0_ (0.132 ns)
    area: utilization 61.4% of core less macros (plan's definition)
    area: 1481 hold buffers, 24030 um2, 1.67% of standard-cell area
    eco-count: PASS 296 changed cells (224 added, 72 resized, 0 moved, 0 removed) of 86513, 0.34% against at most 3460 (4%)

The area report counted cells named hold* only, which left out the ECO's 101 delay cells
(eco_hold_r*). With those counted (scripts/area_report.tcl as corrected after this run,
on the same database): 1,582 hold buffers, 24,763 um2, 1.72% of the standard-cell area.
The pair skew is the base's tree's (open in signoff/pending).

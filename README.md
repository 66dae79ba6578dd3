# csi_top

csi_top is the pilot interference estimator and CSI weighting unit of a four-branch ISDB-T demodulator. The four equalizers send one carrier per cycle each. At the scattered pilots the block measures the error power against the known pilot, smooths it per pilot column over symbols (history in SRAM) and over a 5-tap window of columns in frequency, and interpolates it to every carrier. It flags narrowband interferers with a persistence count per carrier (also in SRAM), and returns a 5-bit weight per branch and a 6-bit combined weight for every data carrier, 27 cycles after the carrier. It is one flat block on IHP SG13G2 at 115 MHz, with eight single-port SRAMs, an AHB-Lite register slave on a 50 MHz fabric clock, full scan in eight chains and a March C- memory test.

Release 1.0 has two revisions. csi_top, the base, goes to engineering samples. csi_top_eco, the production stepping, is a hold and transition ECO on the base's routed database: hold uncertainty 60 ps in place of 40 ps and data transition at most 0.75 ns in place of 1.0 ns, with the clock tree, SRAMs, pins and outline kept.

Release 1.1 adds the derivative csi_top_compact: the same RTL in a smaller outline for a chip floorplan that gives the block less area, a core of 2,253.60 x 1,330.56 um at 62% start utilization inside a die of 2,273.76 x 1,353.24 um, 3,076,943 um2 (9.5% under the base's 3,399,921 um2; limit 3,080,000 um2). It is signed off directly at the production stepping's limits (hold uncertainty 60 ps, data transition 0.75 ns), and it carries 124 spare groups for a later metal-only change.

Release 1.2 adds csi_top_compact_eco, a metal-only functional ECO of the derivative made on its spare gates. Weight 0 is kept for erasures: a branch that is not erased gets a weight of at least 1, and the combined weight is 0 only when all four branches are erased or the carrier is not trusted, so that the chip's outer decoder can take it as an erasure flag. CONFIG[11:8] REVISION reads 1 on this revision and 0 on every earlier one, so that software can tell them apart. The patch starts from release 1.1's final database, checked by SHA-256, and reconnects 31 spare gates. No cell is added, removed, resized or moved, and only Metal1 to Metal5 and Via1 to Via4 change.

Release 1.3 lays csi_top_compact_eco out again from the RTL, with two faults at symbol boundaries mended (design review, R29 and R30). A carrier that no symbol takes, presented at a multiple of 3 in the cycle after a symbol's last carrier, took the last column's place on the window's shared multiplier, and a start soon after a memory read could reload a read register that a trusted carrier still used. Both gave wrong trusted CSI words. Function, REVISION, ports, pins, outline, latency and throughput are release 1.2's, and the frozen check holds ports, pins and outline to release 1.1's. Releases 1.0, 1.1 and 1.2 carry both faults.

| release | revisions | built at commit | boundary faults (R29, R30) |
|---|---|---|---|
| 1.0 | csi_top (engineering samples), csi_top_eco (production stepping) | 4bf97b2 | carried |
| 1.1 | csi_top_compact | b1db6c7 | carried |
| 1.2 | csi_top_compact_eco, metal-only ECO on release 1.1 | 6c11810 | carried |
| 1.3 | csi_top_compact_eco, laid out again | 84013bc (release commit in runs/release_1.3.rst) | mended |

![csi_top routed (r17, the databases of release 1.0): SRAM rows in grey; pilot error orange, time smoother blue, frequency smoother green, detector magenta, sequencer red, weight yellow, register file cyan, clock cells black](runs/img/r17_final.png)

![csi_top_compact routed (run c07, the database of release 1.1; drawn from c07 it is byte for byte c06's picture), colours as above](runs/img/c06_final.png)

![csi_top_compact_eco release 1.2, the patch's region (run c09, the database of release 1.2): the 31 spare gates used in blue, the wires of the nets on their pins in red, other cells pale in the colours above](runs/img/c09_patch.png)

![csi_top_compact_eco release 1.3 routed (run c10), colours as above](runs/img/c10_final.png)

## Status

**Release 1.3 is the commit that adds runs/release_1.3.rst**; its build and sign-off inputs are those of commit 84013bc, on which its sign-off run was made (runs/release_1.3.rst, runs/c10_layout.rst). The layout is run c10's, made by make from a clean clone with an empty build folder and an empty HOME, with the stage flow/shift_hold.tcl added after its first sign-off run and run by make on the same clone. **csi_top_compact_eco is not signed off: the command's verdict is SIGNOFF OPEN**, with 25 checks passing and the record written by that run (`--record`, so not compared). Every layout, timing and equivalence check passes: setup at slow +0.110 ns, hold at 60 ps +0.023 ns at fast (shift; func +0.027 ns), no pin over 0.75 ns, DRC, LVS and antennas clean, rtl a full proof against the RTL, equiv, the frozen check of ports, pins, pin order and outline against release 1.1's floorplan, and the faults check, which plants each boundary fault again and sees its case fail. What stays open follows from the locked testbench, as in release 1.2: its AHB case expects CONFIG to read 0x00000045 and fails at its four CONFIG reads on revision 1, so bench and gatesim stay open on that case (every other run passes, the boundary cases included, on the RTL and on both netlists), coverage and mutants are not drawn, and the throughput and latency goals have no figure (design review, R27; tb/pending). Every own check passes: scan shift, the reset check, the clock targets at slow, typ and fast with the back-to-back pairs (worst 0.096 ns), the hold-buffer area, and the cases regenerated from the model, each with its self-test. Every hand-off view passes its check and its self-test. Releases 1.0, 1.1 and 1.2 are built at their own commits (Use).

**Release 1.2 is commit 1915877**, the commit that adds runs/c09_release_run.rst; its build and sign-off inputs are those of commit 6c11810, on which the release run was made (runs/release_1.2.rst). One `make signoff-compact-eco` in a clean clone with an empty build folder and an empty HOME built release 1.1's database again, found its final.odb, final.def and final.gds to be release 1.1's by SHA-256, made the patch and ran the sign-off command on it. **csi_top_compact_eco is not signed off: the command's verdict is SIGNOFF OPEN.** Every layout, timing and equivalence check passes (25 checks, the record included): setup at slow +0.099 ns, hold at 60 ps +0.012 ns at fast, no pin over 0.75 ns, DRC, LVS and antennas clean, rtl a full proof against the patched RTL, and the frozen check on base layers, pins, outline, clock tree and the top layers. What stays open follows from the locked testbench: its AHB case expects CONFIG to read 0x00000045 on every revision and fails at its four CONFIG reads on this one, so bench and gatesim stay open on that case, coverage and mutants are not drawn, and the throughput and latency goals have no figure, since only a run named workload prints them (design review, R27; tb/pending). Every own check passes: the start check, scan shift, the reset check, the clock targets with every arrival within 5 ps of release 1.1's, the hold-buffer area, the masks and the ECO's cases, each with its self-test where it has one. Every hand-off view passes its check and its self-test. Releases 1.0 and 1.1 still build (runs/release_1.2.rst).

**Release 1.1 is commit 12a9764**, the commit that adds runs/c07_release_run.rst; its build and sign-off inputs are those of commit b1db6c7, on which the release run was made (runs/release_1.1.rst). Its database is that of run c07: one `make signoff-compact` in a clean clone with an empty build folder and an empty HOME, which built the derivative from the RTL to GDS and gave **SIGNOFF PASS for csi_top_compact** (29 checks, `record` against the committed row included), with setup at slow +0.099 ns, hold at 60 ps +0.012 ns at fast, no pin over 0.75 ns, DRC, LVS and antennas clean and rtl a full proof. Every own check passes: scan shift, the reset check, the area, and the clock targets at slow, typ and fast, the back-to-back pairs included (worst 0.095 ns, after the derivative's pair stage, flow/pairs.tcl). Every hand-off view passes its check, the input trace included, and each view check fails on its spoiled copy. It replaces an earlier record of release 1.1 (commit 15560f8, run c06), which had two pairs at 0.103 ns and a release run put together from two clones. Release 1.0 still builds: a clean clone rebuilt both revisions to release 1.0's databases bit for bit (runs/release_1.0_rebuild.rst), and with release 1.1's flow the base's finish, which it reruns, writes release 1.0's final.odb and final.def again (runs/release_1.1.rst).

**Release 1.0 is commit 4bf97b2** and its `make signoff` run (runs/release_1.0.rst). Both revisions were built from a clean clone with an empty build folder, and the sign-off command gives **SIGNOFF PASS for csi_top and for csi_top_eco** on them. The project's own checks pass on both but one: 32 back-to-back register pairs are over the 0.1 ns skew target at fast, worst 0.133 ns (open, tb/pending). Every hand-off view of both revisions passes its check. The released databases are bit for bit those of runs r17 and r17 ECO, so the figures below name those runs.

- csi_top, run r17 (RTL of commit b1f840c, flow of commit 07cfebc; runs/r17_state_encoding.rst): the sign-off command's verdict is **SIGNOFF PASS** (29 checks passed; frozen, rebuilt, levels, faults and record not applicable), with its figures recorded in runs/signoff.csv; the release run gives SIGNOFF PASS with 30 (the record check then compared those figures). Of the project's own checks, all pass but the back-to-back pair skew: 32 of 4,663 register pairs are over 0.1 ns at fast, the worst at 0.133 ns (tb/pending).
- csi_top_eco, the ECO revision on r17's final database (eco/eco.tcl of commit 4976b13; runs/r17_eco_revision.rst): setup is met at slow (+0.183 ns), hold at 60 ps of uncertainty in both modes at every corner (+0.010 ns at fast), no pin is over 0.75 ns, and 296 of 86,513 instances changed (0.34% against 4%). The command's verdict on it in the release run is SIGNOFF PASS (31 checks passed, frozen included); its own sign-off run on r17's ECO had failed only on the stale pending row of the earlier setup miss. Its own checks pass but the pair skew, which is the base's tree's.

The RTL is frozen since commit 56a2256, with the outline: a core of 2,304.00 x 1,440.18 um inside a die of 2,324.16 x 1,462.86 um (3.400 mm2). After the freeze it was changed three times, each for a report of a run (doc/plan.rst, RTL freeze).

## Targets of release 1.3

Each figure names the run that made it. Runs are listed in runs/runs.rst, each with its record. The layout is run c10's, and its sign-off figures come from the release run's sign-off command and own checks on that database (runs/c10_layout.rst), unless a cell names another run.

| target | specification | csi_top_compact_eco, release 1.3 (c10) | source |
|---|---|---|---|
| core clock | 8.695 ns (115 MHz) at slow, 0.26 ns setup uncertainty, 5% OCV | WNS +0.110 ns at slow, no failing endpoint; worst path br_index[1] to g_branch[1].u_hist.macro_addr[3] | sign-off slack |
| hold | 60 ps of uncertainty at every corner and mode | func +0.027 ns (fast), shift +0.023 ns (fast); shift removal and hold met after the shift_hold stage (first sign-off: -0.029 ns removal, -0.003 ns hold) | sign-off slack |
| data transition | 0.75 ns | met, no pin over | sign-off electrical |
| clock transition | 0.5 ns, and the command's 150 ps at clock pins | worst clock pin 0.109 ns, clock net 0.166 ns at slow | make clock-report, sign-off clocks |
| clock insertion and skew | at most 2.7 ns and 0.6 ns at slow | core_clk 1.749 to 2.158 ns, skew 0.409 ns; fab_clk 2.111 to 2.182 ns, skew 0.072 ns | make clock-report |
| back-to-back pairs | at most 0.1 ns of skew at fast | none over, worst 0.096 ns (pair stage) | make clock-report |
| port budgets | 3.5 ns in (branches), 3.9 ns out (CSI), AHB 9 ns in and 10 ns out | held by the SDC; sdc, constrained and clocks (port skew 0.202 ns) pass | sign-off |
| hold buffers | under 8% of cell area | 1.83% (with the 70 shift-mode delay cells) | make area |
| throughput | a mode 3 symbol in about 5,620 cycles | 5,617 cycles: every word of every rev1 replay case in its cycle of the released case (no figure printed, goal open) | bench; model/gen_rev1_cases.py |
| latency | 36 cycles plus 3 per two added taps (33 at 5 taps) | 27 cycles, on the same ground (goal open) | bench |
| size | about 69,400 cells planned; at most 140,000 synthesized | 71,313 cells (the command's synthesis 71,305) | synth_stat.txt, sign-off size |
| outline | release 1.1's core 2,253.60 x 1,330.56 um and die 3,076,943 um2 (limit 3,080,000) | release 1.1's (frozen check); 61.8% at the start, 72.5% routed | floorplan.log, make area, sign-off frozen |
| static IR drop | 3% per rail | 0.11% (1.344 mV) at 95.1 mW on rev1_workload | sign-off ir |
| DRC, LVS, antennas | clean | DRC 0 violations (SRAMs as the kit's black boxes, density not checked); LVS, routing and antenna pass | sign-off |
| RTL match | the final netlist equals the RTL | rtl a full proof and equiv pass | sign-off rtl and equiv |
| boundary faults (R29, R30) | trusted words as the model gives them at every boundary | rev1_window_edge, rev1_read_registers and rev1_boundary_mix pass on the RTL and both netlists, and fail on the released RTL (17, 6 and 7 words, run f01); faults check passes | sign-off bench, gatesim, faults; f01 |
| scan | 8 chains, equal within 2%, every chain shifts | 8 chains of 1,450 with the spare flops, all shift on the routed netlist | make scan-sim |
| reset | no control output unknown after reset | none unknown | make x-check |
| mutants | 26 of 30 and 14 of 20 | not drawn by the command (the AHB case fails, open); 26 of 30 and 16 of 20 without it (f01) | f01 |
| coverage | 90% of lines and branches | not measured by the command (open); 97.95% of lines, 96.31% of branches without the AHB case (f01) | f01 |
| gate-level simulation | every bench run on both netlists | every run but the AHB case passes on both netlists; the AHB case fails at its CONFIG reads (open) | sign-off gatesim |
| spare cells | about 1% of cell area, a group within about 150 um of every register | 124 groups, 744 cells, none used; within 150 um of every register (floorplan check) | spare list, make check-floorplan |

## Targets of releases 1.0 to 1.2

Each figure names the run that made it. Runs are listed in runs/runs.rst, each with its record. Figures of the release runs are the same (runs/release_1.0.rst, runs/release_1.1.rst). The ECO revision csi_top_compact_eco's figures come from its release run c09 (the sign-off command's run and make compact-eco-checks), except where a cell names another run. The derivative's figures come from its release run c07 (the sign-off command's run, make compact-checks and the ECO stage's report), except where a cell names another run; c07's databases are c06's up to the post-route ECO stage, and its sign-off figures c06's to the picosecond but for the pair stage's clock wires.

| target | specification | csi_top | csi_top_eco | csi_top_compact (c07) | csi_top_compact_eco (c09) | source |
|---|---|---|---|---|---|---|
| core clock | 8.695 ns (115 MHz) at slow, 0.26 ns setup uncertainty, 5% OCV | WNS +0.135 ns, no failing endpoint | WNS +0.183 ns, no failing endpoint | WNS +0.099 ns at slow, no failing endpoint (c04 -0.029 ns, c05 -0.010 ns) | WNS +0.099 ns at slow, no failing endpoint; the changed data pins +2.25 ns or more (e01, flow) | sign-off slack, r17 and r17 ECO |
| hold | base 40 ps, ECO 60 ps of uncertainty at every corner and mode | met in func and shift at every corner, worst +0.005 ns (fast) | met in func and shift at every corner at 60 ps, worst +0.010 ns (fast) | 60 ps in func and shift at every corner, worst +0.012 ns (fast) | 60 ps in func and shift at every corner, worst +0.012 ns (fast) | sign-off slack, r17 and r17 ECO |
| data transition | base 1.0 ns, ECO 0.75 ns | met; 1 net with a pin over 0.75 ns | met at 0.75 ns | met at 0.75 ns (c04 and c05 sign-off had 2 pins at 0.773 ns) | met at 0.75 ns (e03, with spares up to 212 um away: 17 pins over) | sign-off electrical; make eco-estimate, r17 |
| clock transition | 0.5 ns, and the command's 150 ps at clock pins | worst clock pin 0.102 ns at slow; the command's 64.6 ps at typ | worst clock pin 0.102 ns at slow; the command's 64.4 ps at typ | worst clock pin 0.098 ns, clock net 0.198 ns at slow; the command's 61.4 ps at typ | as c07: worst clock pin 0.098 ns, clock net 0.198 ns at slow; the command's 61.4 ps at typ | make clock-report and sign-off clocks, r17 and r17 ECO |
| clock insertion and skew | at most 2.7 ns and 0.6 ns at slow | core_clk 1.688 to 2.113 ns, skew 0.425 ns; fab_clk 1.911 to 1.979 ns, skew 0.068 ns | core_clk 1.688 to 2.108 ns, skew 0.420 ns; fab_clk 1.910 to 1.977 ns, skew 0.068 ns (tree kept) | core_clk 1.698 to 2.236 ns, skew 0.539 ns; fab_clk 1.985 to 2.098 ns, skew 0.113 ns | as c07 (tree frozen); every register's arrival at fast within 3.8 ps of c07's | make clock-report, r17 and r17 ECO |
| back-to-back pairs | at most 0.1 ns of skew at fast | 32 of 4,663 pairs over, worst 0.133 ns (open) | 32 pairs over, worst 0.132 ns (open, the base's tree) | none over, worst 0.095 ns (pair stage; c06 without it: 2 over, 0.103 ns) | none over, worst 0.095 ns | make clock-report, r17 and r17 ECO |
| port budgets | 3.5 ns in (branches), 3.9 ns out (CSI), AHB 9 ns in and 10 ns out | held by the SDC; sdc, constrained and clocks (port skew 0.185 ns) pass | as the base; sdc, constrained and clocks pass | held by the SDC; sdc, constrained and clocks (port skew 0.264 ns) pass | as c07; sdc, constrained and clocks (port skew 0.264 ns) pass | sign-off, r17 and r17 ECO |
| hold buffers | under 8% of cell area | 1.67% | 1.72% (the ECO's 101 delay cells counted) | 1.61% | 1.61% (release 1.1's) | make area, r17 and r17 ECO |
| throughput | a mode 3 symbol in about 5,620 cycles | 5,617 cycles | unchanged | 5,617 cycles | 5,617 cycles: every word of every rev1 case in its cycle of release 1.1's case (no figure printed, goal open) | bench, r17 sign-off |
| latency | 36 cycles plus 3 per two added taps (33 at 5 taps) | 27 cycles | unchanged | 27 cycles | 27 cycles, on the same ground (goal open) | bench, r17 sign-off |
| window | 5 to 9 taps | 5 taps | unchanged | 5 taps | 5 taps | r01 |
| size | about 69,400 cells planned; at most 140,000 synthesized | 71,469 cells | unchanged | 71,552 cells, 11,474 registers (45 flops fewer than release 1.0) | release 1.1's cells; the patched RTL synthesizes to 71,362 cells (equiv's netlist) | sign-off size, r17 |
| outline | 1.6:1, 53% start utilization, fixed at RTL freeze; die at most 3,400,000 um2 | core 2,304.00 x 1,440.18 um, 53.5% at the start, 61.3% routed; die 3.400 mm2 | unchanged | core 2,253.60 x 1,330.56 um, 61.9% at the start, 72.5% routed; die 3,076,943 um2 (limit 3,080,000) | release 1.1's (frozen) | floorplan.log and make area, r17 |
| static IR drop | 3% per rail | 0.12% (1.48 mV) on VDD, 0.10% (1.23 mV) on VSS at 94.2 mW on the workload | 0.12% (1.48 mV) on VDD, 0.10% on VSS at 94.2 mW | 0.12% (1.445 mV) on VDD, 0.09% on VSS at 95.2 mW on the workload | 0.12% (1.445 mV) on VDD at 95.2 mW on rev1_workload | sign-off ir, r17 and r17 ECO |
| DRC, LVS, antennas | clean | DRC 0 violations (SRAMs as the kit's black boxes, density not checked); LVS and antenna pass | DRC 0 violations (SRAMs as black boxes, density not checked); LVS, routing, parasitics, antenna and frozen pass | DRC 0 violations (SRAMs as black boxes, density not checked); LVS, routing and antenna pass | DRC 0 violations (SRAMs as black boxes, density not checked); LVS, routing, antenna and frozen pass | sign-off, r17 and r17 ECO |
| RTL match | the final netlist equals the RTL | rtl and equiv pass; 44 of 37,349 compare points rest on 20,000 random cycles | rtl and equiv pass, as the base | rtl a full proof (no random cycles) and equiv pass | rtl a full proof against the patched RTL; equiv against its synthesis at the derivative's settings | sign-off rtl and equiv, r17 and r17 ECO |
| scan | 8 chains, equal within 2%, every chain shifts | 7 chains of 1,440 and 1 of 1,439, all shift on the routed netlist | 7 chains of 1,440 and 1 of 1,439, all shift | 8 chains of 1,449 to 1,450 with the spare flops, all shift on the routed netlist | 8 chains of 1,449 to 1,450, all shift on the patched netlist | make scan-sim, r17 and r17 ECO |
| reset | no control output unknown after reset | none unknown | unchanged RTL | none unknown | none unknown on the patched RTL | make x-check, r17 |
| mutants | 26 of 30 and 14 of 20 | 26 of 30 and 18 of 20; the six survivors are answered in doc/verification.rst | unchanged RTL | 26 of 30 and 18 of 20, the same six survivors | not drawn by the command (the AHB case fails, open); 26 of 30 and 16 of 20 without the AHB case (e02) | sign-off mutants, r17 |
| coverage | 90% of lines and branches | 99.46% of lines, 98.85% of branches | unchanged RTL | 99.46% of lines, 98.85% of branches | not measured by the command (open); 97.94% of lines, 96.26% of branches without the AHB case (e02) | sign-off coverage, r17 |
| gate-level simulation | every bench run on both netlists | passes | passes | passes | every rev1 case passes on both netlists; the AHB case fails at its CONFIG reads (open) | sign-off gatesim, r17 and r17 ECO |
| ECO size | at most 4% of the base's instances added, resized or moved | - | 296 of 86,513 (0.34%): 224 added, 72 resized, 0 moved, 0 removed | - | no cell added, removed, resized or moved; 31 spare gates reconnected, 94 nets rerouted | eco_changes.txt, make eco-count, r17 ECO |
| spare cells | about 1% of cell area, a group within about 150 um of every register | - | - | 124 groups, 14,174 um2 (1.05% of the other cells), worst register 135.8 um (c06 and c07 placement, floorplan check) | 31 of 620 spare gates used, each within 139 um; 713 spare cells left (runs/c09_spares_left.csv) | floorplan check, c04 |
| weight rule and REVISION | weight 0 only for an erased branch, combined weight 0 only with all four erased; CONFIG[11:8] = 1 | - | - | - | rev1_erasure passes on the patched RTL and on both netlists, and fails on release 1.1's RTL (4,013 errors, e02); CONFIG reads 0x00000145 | sign-off bench and gatesim, c09; e02 |
| masks | metal and via layers of signal routing alone; TopMetal1 and TopMetal2 unchanged | - | - | - | Metal1 to Metal5 and Via1 to Via4; TopVia1, TopMetal1, TopVia2, TopMetal2 and every placed cell unchanged | make eco-masks and sign-off frozen, c09 |

## Open items

The rows are listed in tb/pending (the list beside the locked testbench; an own check's row by name).

- csi_top_compact_eco, the locked testbench (design review, R27): its AHB case compares CONFIG with 0x00000045 on every revision and fails at its four CONFIG reads on revision 1, which reads 0x00000145 by its specification. Every other check of that case passes. The rows csi_top_compact_eco:bench, gatesim, coverage, mutants and goals in tb/pending follow from it: the command draws no coverage or mutants while a run fails (run f01 measured them on the mended RTL without the AHB case: 97.95% of lines, 96.31% of branches, mutants 26 of 30 and 16 of 20), and the throughput and latency goals have no figure because only a run named workload prints them, while revision 1's workload is rev1_workload. Its words all come out in their cycles of the released case, so throughput and latency are release 1.1's. The testbench is locked and is not changed here, so these stay open, and csi_top_compact_eco is not signed off.
- The model's reset value of WEIGHT is 0x20002000, where the interface specification and the RTL give 0x20702070. No case depends on it, since every case writes WEIGHT before its trusted symbols, and the boundary cases write the reset value in their prologue (run f01). The model is not mended here.
- REVISION reads 1 on releases 1.2 and 1.3 alike, so software cannot tell a part that carries the boundary faults from one that does not by its registers (doc/integration.rst, csi_top_compact_eco laid out from the RTL).
- The AHB wait-state bound for a transfer that a core reset meets (9, interface specification, AHB-Lite transfers) is derived from the RTL. The testbench checks such transfers against 16 wait states only, and runs fab_clk at 20 ns alone, so the bound and the clock-ratio range are not tested.
- Surviving mutants without the AHB case (run f01): 15 and 107 of the AHB slave, which only the failing AHB case drives; whether it catches them is not measured.
- Release 1.2 (csi_top_compact_eco, run c09) has the same open items of the locked AHB case, and carries both boundary faults. Mutant 93 of its draw without the AHB case is now answered in doc/verification.rst.
- Back-to-back pairs (own check), release 1.0's two revisions: 32 of 4,663 register pairs are over 0.1 ns of skew at fast, the worst 0.133 ns (g_branch[0].u_nbi_detector.nb_local[3] to g_branch[1].u_nbi_detector.local_copy[3], r17). The derivative meets the target with its pair stage, which release 1.0's flow does not have. The tree's balancing matches the mid-ranges of the children of every node, so the whole core tree still spreads over 0.171 ns at fast, and a pair whose ends hang below leaves at the two ends of that spread misses. Four attempts: the builder's tree (r09, 212 pairs over, worst 0.364 ns), the designed tree on r09's placement (r11, 4 over at global route), the designed tree in the frozen outline (r14 and r16, 1 over at 0.102 ns; r17, 32 over on the placement of the final RTL), and a pass that pads leaves by their pairs (run p18, 21 pairs over, worst 0.127 ns: the pads are as coarse at fast as the misses, and placement estimates do not carry to the routed tree; not in the committed flow).
- Release 1.0 only: the `rtl` check passes with 44 of 37,349 compare points (`channel_sum` registers of the pilot error units) resting on 20,000 random cycles rather than a proof (the command's note). This is release 1.0's netlist: the 44 are flops whose data ABC proves constant, and the derivative's synthesis, which maps flops after ABC, drops them and makes the check a full proof (runs c03 and c06).
- The chip's share of the IR drop (2%, against the block's 1%) is an assumption in doc/integration.rst that the chip team must confirm.
- DRC runs with the SRAMs as the kit's black boxes, and density is not checked by the command.

- csi_top_compact and csi_top_compact_eco, branch input paths: the worst setup path is still a sideband input (``br_index[1]`` to ``g_branch[1].u_hist.macro_addr[3]``, +0.110 ns at slow, release 1.3; ``br_index[10]`` to ``g_branch[0].u_hist.macro_read``, +0.099 ns, release 1.1), whose last net runs round the history SRAM column. The plan asked that the derivative keep this path short by placement. Run t17 fenced the sequencer's decode beside the sideband pins: the history legs became a third as long with no gain, and the persistence and sequencer legs lost up to 1.16 ns (worst sideband path -0.056 ns at the clock tree stage against +0.179 ns), because the path is set by the decode's depth more than by its wire. The decode stays where the placer puts it, so the path is not kept short, and it stays the first path that a later increase of the chip's input delay breaks (plan, Branch input paths).
- csi_top_compact: the own clock check on a clock-tree database estimates unrouted wires with the platform's generic RC, not the flow's fitted figures, and read 55 pairs over 0.1 ns on c02's tree where the routed database had none (runs/c02_first_layout.rst).

## Use

Tools: the sign-off command `signoff` (the project's sign-off; only SIGNOFF PASS is signed off), Yosys with read_slang, OpenROAD, OpenSTA, Verilator 5, Icarus Verilog, KLayout, git and Python 3.11, with IHP SG13G2 in `$PDK_ROOT` and the platform files under `$FLOW_HOME`.

At this commit make builds one level, csi_top_compact_eco, into build/csi_top_compact_eco/.

| command | what it does |
|---|---|
| `make ci` | the test command that CI runs, two parts side by side: the model's self-checks, the cases regenerated from the model and compared with tests/cases/ (`cases-selftest`), and `signoff run --only lock,design,bench,coverage,mutants`; and the flow to placement, `signoff run --early` on the placed database, the floorplan and scan check, and the frozen check of ports, pins and outline against release 1.1's floorplan |
| `make place`, `make cts`, `make groute`, `make route`, `make eco-stage`, `make pairs`, `make shift-hold`, `make final` | the flow with the derivative's settings (mk/levels.mk), each stage rerun only when its inputs' content changes; the post-route ECO stage (flow/eco.tcl) repairs on extracted corner parasitics, the pair stage (flow/pairs.tcl) moves back-to-back pairs over the target to matching leaves, and the shift_hold stage (flow/shift_hold.tcl) puts delay cells at hold and removal endpoints short in shift; `make final` ends with final.odb, final.def, the corner SPEFs and final.gds |
| `make spare-list` | the list of spare cells (build/csi_top_compact_eco/spares.csv) for a later metal-only change |
| `make release-1.1-floorplan` | release 1.1's floorplan, built from its commit b1db6c7 (git archive) in build/release-1.1/, the start of the frozen check |
| `make signoff` | the layout to GDS and the spare list, the whole `signoff run` with signoff/csi_top_compact_eco.toml (every check, both modes, on SIGNOFF_JOBS cores), `make own-checks`, and the views with their self-tests; it exits non-zero if any of them fails |
| `make own-checks` | the targets the command does not measure, on the final database: scan shift through every chain (`scan-sim`), the four-state reset check (`x-check`), clock insertion, skew, transition and back-to-back pairs on the sign-off run's parasitics (`clock-report`), hold-buffer area and utilization (`area`), the cases regenerated and compared (`cases`), and each check's self-test on a spoiled input (`cases-selftest`, `checks-selftest`) |
| `make views`, `make views-selftest` | the hand-off views (GDS, netlists, LEF abstract, Liberty and SPEF at slow and fast, each corner in a session of its own, and the SDC of each mode), each checked against what it was made from; the self-test spoils each view and must see its check fail |
| `make early`, `make check-floorplan` | the early sign-off and the floorplan and scan check on the placed database |
| `make cases` | the rev1 cases written again from the model (model/gen_rev1_cases.py) and compared with tests/cases/ |
| `signoff run signoff/csi_top_compact_eco.toml --record` | writes the level's figures to runs/signoff.csv, which the command's `record` check compares in every later run; rerun and commit it when a release changes the database |

Give `BUILD=build/NAME` to keep a run apart. build/ is not part of the repository; make rebuilds every result from committed files.

Each earlier release is built at its own commit, in a clean clone (`git checkout COMMIT`, then the command):

| release | revisions | commit | command |
|---|---|---|---|
| 1.0 | csi_top, csi_top_eco | 4bf97b2 | `make signoff` |
| 1.1 | csi_top_compact | b1db6c7 | `make signoff-compact` |
| 1.2 | csi_top_compact_eco, metal-only ECO on release 1.1 | 6c11810 | `make signoff-compact-eco` |

The scripts and patches of the two ECOs stay in the tree and run at those commits: eco/eco.tcl, eco/constraints.patch, eco/extract_base.tcl and mk/eco.mk (release 1.0's csi_top_eco), and eco/compact_eco/ with mk/compact_eco.mk and mk/compact_eco_cases.mk (release 1.2). This commit's make does not include them.

## Documents

- runs/release_1.3.rst, runs/release_1.2.rst, runs/release_1.1.rst and runs/release_1.0.rst: the release runs, their commits and verdicts; runs/runs.rst: every deciding run.
- doc/plan.rst: the specification, with the number formats, sequencing, latency, memories, floorplan, clocking and the clock tree.
- doc/interface.rst: ports, registers, AHB-Lite behaviour, resets and what happens when requests meet.
- doc/integration.rst: what the chip must provide and what it can rely on, for every revision.
- doc/design_review.rst: the review of the plan and of the specification, with the test or run that covers each finding.
- doc/verification.rst: the model, the cases and the bench runs.

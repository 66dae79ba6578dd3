Runs
====

One line per run that decided something. Figures are at the slow corner (1.08 V, 125 C) with 5% OCV and 0.26 ns setup uncertainty unless the record says otherwise. Hold is at the fast corner. A dash means that the stage did not produce the figure.

.. list-table::
   :header-rows: 1
   :widths: 6 18 12 9 9 9 9 7 16

   * - run
     - what
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area
   * - r01
     - first synthesis, 7 and 5 taps
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 1.118 / 1.071 mm2 cells before scan
   * - r02
     - first placement, 5 taps
     - detailed placement
     - +0.579
     - 0
     - -0.379 (ideal clocks)
     - -
     - -
     - 1.237 mm2 cells after scan, 53.1% at floorplan
   * - r03
     - shared ties, first clock tree
     - clock tree
     - +0.210
     - 0
     - +0.009
     - -
     - -
     - 1.475 mm2 cells; core_clk insertion 3.124 ns and skew 0.716 ns (missed)
   * - r04
     - first global route; probe with rules off
     - global route (stopped)
     - -
     - -
     - -
     - 994 (probe)
     - -
     - middle channel and macro crossings; runs/r04_global_route.rst
   * - r05
     - inner wall closed, spine passage kept free
     - global route
     - -5.920
     - -
     - -0.257
     - 0
     - -
     - 1.489 mm2 cells after the tree; pockets trap logic
   * - r06
     - clock gates cloned to groups of six (tree only)
     - clock tree
     - -0.021
     - -0.023
     - +0.010
     - -
     - -
     - skew 1.76 ns; not taken (runs/r05_first_route.rst)
   * - r07
     - no pockets
     - global route
     - -3.197
     - -
     - -0.284
     - 0
     - -
     - late SRAM clocks; runs/r07_route_repair.rst
   * - r08
     - SRAM clocks on the register tree, repair at global route
     - global route
     - +0.046
     - 0
     - +0.012
     - 0
     - -
     - runs/r07_route_repair.rst
   * - r09
     - first full pass to GDS, whole sign-off run
     - GDS, sign-off
     - -1.292
     - -50.5
     - -0.308 (func), -1.917 (shift, slow)
     - 0
     - 0 router markers; sign-off DRC in the record
     - 1.497 mm2 cells, 63.8% routed; runs/r09_first_signoff.rst
   * - r10
     - padded fabric root, delayed SRAM clocks, post-route ECO (trial, not taken)
     - GDS, partial sign-off
     - -1.527
     - -173.1
     - met (func), -0.046 (shift)
     - 0
     - 0 router markers, antennas met
     - 3.36% hold buffers; runs/r10_eco_trial.rst
   * - r11
     - designed clock tree on the placement of r09 (runs/r11_clock_tree.rst); flow timing correlated with the command on r09's databases (runs/r09_correlation.rst)
     - clock tree, global route
     - +0.112
     - 0
     - +0.010
     - 0
     - -
     - 1.412 mm2 cells after the tree; core_clk 1.93 to 2.25 ns, skew 0.32 ns at slow
   * - r12
     - SRAM controls beside the macros, designed tree, flow at the command's RC, post-route ECO stage (runs/r12_sram_controls.rst)
     - GDS; sign-off parasitics only
     - -0.318
     - -
     - -0.004
     - 0
     - 0 router markers
     - outline off the frozen one (3.432 mm2 die); branch input paths -0.561 ns at global route; trunk nets open in extraction
   * - r13
     - look-ahead shortened (RTL b12c087) in the frozen outline; trunk still on a double-width rule (runs/r13_frozen_outline.rst)
     - cut off in the ECO stage's second round; build lost
     - +0.018 (ECO round 1)
     - -
     - -0.016 (ECO round 1)
     - 0
     - 0 router markers
     - 71,286 cells; core_clk 1.932 to 2.233 ns at the tree stage
   * - r14
     - the whole flow from an empty build folder with the post-route ECO stage (runs/r14_clean_rebuild.rst)
     - GDS, whole sign-off run
     - +0.078
     - 0
     - -0.016
     - 0
     - 0 router markers; DRC and LVS pass
     - 1.438 mm2 cells, 61.3% routed; 1.47% hold buffers; antenna 1 net, rtl check fails
   * - r15
     - delay cells at hold endpoints listed on extracted wires (runs/r15_hold_at_pins.rst)
     - GDS, sign-off run stopped after slack, clocks and rtl
     - +0.078
     - 0
     - +0.011
     - 0
     - 0 router markers
     - antenna 1 net (four diode passes), rtl check fails as in r14
   * - r16
     - a buf_16 at the antenna pin that diodes left (runs/r16_antenna_buffer.rst); whole sign-off run with --record, own checks and views
     - GDS, whole sign-off run (SIGNOFF OPEN)
     - +0.078
     - 0
     - +0.004 (shift), +0.011 (func)
     - 0
     - DRC 0, LVS and antenna pass
     - 1.439 mm2 cells, 61.3% routed; 1.47% hold buffers; rtl open; 1 pair at 0.102 ns
   * - r16 ECO, first run
     - the ECO revision on r16's final database, eco/eco.tcl of 7eacc95 (runs/r16_eco_revision.rst)
     - GDS; sign-off run stopped in DRC
     - +0.067 (flow)
     - 0
     - met at 60 ps
     - 0
     - 41 nets open (routing, LVS)
     - 292 of 86,119 instances changed (0.34%); 15 pins over 0.75 ns
   * - r16 ECO, second run
     - incremental global route started before each round's edits (eco/eco.tcl of b4686ed)
     - GDS, whole sign-off run
     - -0.291
     - -0.521
     - met at 60 ps
     - 0
     - DRC 0, LVS, routing and frozen pass
     - 243 of 86,119 instances changed (0.28%); no pin over 0.75 ns
   * - r16 ECO, third run
     - transition repaired to the limit, setup repaired in later rounds (eco/eco.tcl of 0b657d4)
     - stopped after round 1
     - -0.644 (flow)
     - -
     - met at 60 ps (flow)
     - 0
     - -
     - 32 cells added in round 1; 9 pins over 0.75 ns
   * - r16 ECO, fourth run
     - fanout-only diode nets held out of the transition repair up to the 0.75 ns limit (trial of eco/eco.tcl, not committed)
     - stopped in round 2
     - +0.082 (flow)
     - -
     - met at 60 ps (flow)
     - 0
     - -
     - 29 pins over 0.75 ns after round 1; round 2's repair found a fanout violation again
   * - r17
     - sequencer state kept binary (RTL of b1f840c); the whole flow, sign-off with --record and own checks (runs/r17_state_encoding.rst)
     - GDS, whole sign-off run (SIGNOFF PASS)
     - +0.135
     - 0
     - +0.005 (func and shift)
     - 0
     - DRC 0, LVS, antenna and rtl pass
     - 1.439 mm2 cells, 61.3% routed; 1.67% hold buffers; 32 pairs over 0.1 ns, worst 0.133 ns
   * - r17 ECO
     - the ECO revision on r17's final database, setup repaired in the round that breaks it (eco/eco.tcl of 4976b13; runs/r17_eco_revision.rst)
     - GDS, whole sign-off run (failed only on a stale pending row)
     - +0.183
     - -
     - +0.010 at 60 ps (func and shift)
     - 0
     - DRC 0, LVS, routing and frozen pass
     - 296 of 86,513 instances changed (0.34%); no pin over 0.75 ns
   * - p18
     - leaves padded by their back-to-back pairs on r17's placement, 4 threads (runs/p18_pair_pads.rst; the pass is not in the committed flow)
     - GDS, own clock report
     - +0.112 (flow)
     - -
     - +0.010 (flow)
     - 0
     - 0 router markers
     - 21 pairs over 0.1 ns, worst 0.127 ns (32 and 0.133 ns in r17)
   * - release 1.0
     - make signoff from a clean clone (commit f256b14), then again at commit 4bf97b2 with every stage up to date (runs/release_1.0.rst)
     - GDS of both revisions, whole sign-off runs, own checks, views
     - +0.135 / +0.183 (ECO)
     - 0
     - +0.005 / +0.010 at 60 ps (ECO)
     - 0
     - DRC 0, LVS pass, both revisions
     - SIGNOFF PASS for csi_top and csi_top_eco; databases identical to r17 and r17 ECO; 32 pairs over 0.1 ns
   * - c01
     - derivative csi_top_compact, trial of the derived outline 2,253.60 x 1,330.56 um with the first spare grid (runs/c01_trial_outline.rst)
     - global route
     - -0.054
     - -
     - +0.011
     - 0
     - -
     - 62.0% at the start; regions 67.0% to 69.2% placed; first clock tree stage stopped on a dont_touch spare flop (RSZ-3006)
   * - t16
     - derivative at 1.6:1, 2,190.24 x 1,368.36 um, 4 threads (runs/t16_trial_outline.rst)
     - global route
     - +0.061
     - -
     - +0.011
     - 0
     - -
     - 62.0% at the start; regions 67.4% to 69.7% placed, 32,000 um2 of strip logic in the bands
   * - c02
     - derivative's first layout, release 1.0's netlist with 124 spare groups (runs/c02_first_layout.rst)
     - GDS, sign-off command without drc, ir and the function checks
     - +0.048 (flow)
     - 0
     - +0.008 at 60 ps (flow)
     - 0
     - 0 router markers; LVS, antenna, equiv pass
     - regions 71.7% to 75.6% routed; 1.63% hold buffers; pairs within 0.1 ns (worst 0.097 ns); rtl note of release 1.0 stays
   * - c03
     - derivative with its own synthesis (flops mapped after ABC), clean clone, make signoff-compact (runs/c03_release_candidate.rst)
     - GDS, sign-off command without drc (stopped)
     - -0.072 (sign-off)
     - -0.153
     - +0.011 at 60 ps (flow)
     - 0
     - LVS, antenna, equiv, rtl (full proof) pass
     - 3 branch input paths short after the ECO stage's reroute; 19 spare flops resized at placement
   * - c04
     - derivative's release run: clean clone of c03 at commit 2ea6b1b with the ECO stage of b961f19 (runs/c04_release_run.rst)
     - GDS; sign-off command started, not ended
     - -0.029 (sign-off; +0.022 flow)
     - -0.056
     - +0.019 at 60 ps (flow)
     - 0
     - 0 router markers, antennas pass
     - 2 pins over 0.75 ns (0.773 ns) and setup short at the same 2 registers (open); floorplan, scan and spare checks pass; 1.63% hold buffers
   * - c05
     - derivative rebuilt on a new machine from a clean clone; ECO stage with the repeater on nets left over their transition limit (runs/c05_transition_repair.rst)
     - GDS; sign-off command stopped after 20 checks
     - -0.010 (sign-off; +0.041 flow)
     - -0.018
     - +0.012 at 60 ps (flow)
     - 0
     - 0 router markers, antennas, electrical, equiv pass
     - no pin over 0.75 ns; the ECO stage read the port budgets before any parasitics, 0.051 ns better than the command
   * - c06
     - derivative's release run: c05's clone at commit e7e1e94 (ECO stage reads the port budgets on each extraction), make signoff-compact (runs/c06_release_run.rst)
     - GDS, sign-off command, own checks, views
     - +0.099 (sign-off)
     - 0
     - +0.012 at 60 ps (sign-off, fast)
     - 0
     - every check passes but record (no row yet); with --record SIGNOFF PASS
     - 2 back-to-back pairs at 0.103 ns (open); 1.61% hold buffers; rtl a full proof
   * - 1.0 rebuild
     - release 1.0's two revisions rebuilt from a clean clone with the current flow (runs/release_1.0_rebuild.rst)
     - GDS of both revisions
     - +0.072 (flow)
     - -
     - +0.005 (flow)
     - 0
     - -
     - route.odb, final.odb, final.def and the ECO revision's final.odb and change list equal release 1.0's (SHA-256)
   * - 1.0 rebuild at 1.1
     - release 1.0's base rebuilt on a new machine from a clean clone, then its ECO stage rerun with release 1.1's, and the ECO revision built (runs/release_1.0_rebuild.rst)
     - GDS of both revisions
     - +0.072 (flow)
     - -
     - +0.005 (flow)
     - 0
     - -
     - place, route, eco and final databases, final.def and the ECO revision's final.odb and change list equal release 1.0's (SHA-256)
   * - t17
     - derivative with the sideband decode fenced beside its pins, from c06's spare cells, 8 threads (runs/t17_sideband_fence.rst; not in the committed flow)
     - clock tree
     - -0.077 (flow)
     - -0.120
     - +0.010 (flow)
     - -
     - -
     - worst sideband path -0.056 ns at the tree stage against +0.179 ns in c06; history legs a third as long with no gain, persistence and sequencer legs 0.04 to 1.16 ns worse
   * - p19
     - derivative's back-to-back pair stage (flow/pairs.tcl) on c06's ECO database, 4 threads (runs/p19_pair_stage.rst)
     - pair stage (routed)
     - -
     - -
     - -
     - -
     - 0 router markers, 0 antenna nets
     - 8 registers moved to 7 leaves; pairs worst 0.095 ns at fast (c06: 2 over, 0.103 ns), clock report meets its targets
   * - c06 at ecf49a5
     - c06's flow from a clean clone of commit ecf49a5, make signoff-compact (runs/c07_release_run.rst, Reproduction of c06)
     - GDS, sign-off command, own checks, views
     - +0.099 (sign-off)
     - 0
     - +0.012 at 60 ps (sign-off, fast)
     - 0
     - SIGNOFF PASS (29, record included)
     - every database c06's bit for bit but groute.odb (same figures); 2 pairs at 0.103 ns as in c06
   * - c07
     - derivative's release run: clean clone of commit b1db6c7 with the pair stage, make signoff-compact (runs/c07_release_run.rst)
     - GDS, sign-off command, own checks, views
     - +0.099 (sign-off)
     - 0
     - +0.012 at 60 ps (sign-off, fast)
     - 0
     - SIGNOFF PASS (29, record included); 0 router markers, antennas pass
     - every own check passes: pairs worst 0.095 ns at fast; 1.61% hold buffers; rtl a full proof; views and their self-tests pass
   * - e01, trial 1
     - metal-only ECO csi_top_compact_eco on release 1.1's final database: nearest spare unit by unit (runs/e01_patch_trials.rst)
     - ECO routed, flow's extraction
     - +0.150 (flow)
     - 0
     - +0.006 (flow, fast)
     - 0
     - 0 router markers; 1 net over the antenna ratio
     - 27 spare gates, NOR2 up to 254 um away; +0.727 ns at combined_3[0]/D
   * - e01, trial 2
     - spares matched within the smallest distance, jumpers by repair_antennas -jumper_only
     - detailed route (stopped)
     - -
     - -
     - -
     - 0
     - DRT-1231 on a pin of a net not touched
     - NOR2 within 212 um
   * - e01, trial 3
     - as trial 2 without jumpers
     - ECO routed, GDS
     - +0.150 (flow)
     - 0
     - +0.006 (flow, fast)
     - 0
     - 0 router markers, antennas met
     - 27 spare gates within 212 um; signed off as e03
   * - e02
     - the ECO's cases on release 1.1's and the patched RTL; coverage and mutants without the AHB case (runs/e02_function.rst)
     - RTL simulation
     - -
     - -
     - -
     - -
     - -
     - rev1_erasure fails on release 1.1's RTL (4,013 errors); 97.94% lines, 96.26% branches; mutants 26 of 30 and 16 of 20
   * - e03
     - whole sign-off run on trial 3 (runs/e03_signoff_trial3.rst)
     - sign-off command
     - +0.099 (sign-off)
     - 0
     - +0.012 at 60 ps (sign-off, fast)
     - 0
     - DRC 0, LVS, routing, antenna, frozen, rtl and equiv pass
     - electrical fails: 17 pins over 0.75 ns at slow, worst 1.151 ns on the CONFIG decode
   * - e01, trial 4
     - every gate within a group pitch (150 um), NOR functions beyond it as a mux and an inverter, decode buffered (patch script of commit 5b0d060)
     - ECO routed, GDS
     - +0.150 (flow)
     - 0
     - +0.006 (flow, fast)
     - 0
     - 0 router markers, antennas met
     - 31 spare gates within 139 um; no pin above 0.75 ns (flow); signed off as e04
   * - e04
     - whole sign-off run with --record on trial 4 (runs/e04_signoff_trial4.rst)
     - sign-off command, own checks, views
     - +0.099 (sign-off)
     - 0
     - +0.012 at 60 ps (sign-off, fast)
     - 0
     - SIGNOFF OPEN (25 pass; the AHB case's CONFIG reads open); DRC 0, LVS, antenna, frozen, rtl and equiv pass
     - no cell added, removed, resized or moved; 94 nets rerouted; no pin over 0.75 ns; pairs worst 0.095 ns
   * - c08
     - release run of release 1.2 from a clean clone of commit 5b0d060
     - stopped in release 1.1's flow, before the patch
     - -
     - -
     - -
     - -
     - -
     - stopped when run e03 showed that the level needs its row in runs/signoff.csv for the command's record check (written by run e04); no figures
   * - c09
     - release run of release 1.2: clean clone of commit 6c11810, make signoff-compact-eco (runs/c09_release_run.rst)
     - release 1.1 rebuilt to GDS, start check, patch, GDS, sign-off command, own checks, views
     - +0.099 (sign-off)
     - 0
     - +0.012 at 60 ps (sign-off, fast)
     - 0
     - SIGNOFF OPEN (25 pass, record included; the AHB case's CONFIG reads open); DRC 0, LVS, antenna, frozen, rtl and equiv pass
     - release 1.1's database rebuilt bit for bit; ECO database e01 trial 4's bit for bit; every own check and view passes
   * - f01
     - boundary cases on the released and the mended RTL; coverage and mutants on the mended RTL without the AHB case (runs/f01_function.rst)
     - bench, coverage, mutants
     - -
     - -
     - -
     - -
     - -
     - the three boundary cases fail on the released RTL (17, 6 and 7 words) and pass on the mended one; 97.95% of lines, 96.31% of branches, mutants 26 of 30 and 16 of 20
   * - c10
     - csi_top_compact_eco laid out from the mended RTL: clean clone of 553d603, make final; first sign-off; stage shift_hold added; second sign-off, own checks and views (runs/c10_layout.rst)
     - GDS, sign-off command, own checks, views
     - +0.110 (sign-off)
     - 0
     - +0.023 at 60 ps (sign-off, shift, fast; first run -0.029 removal in shift)
     - 0
     - SIGNOFF OPEN (25 pass; the AHB case's CONFIG reads open); DRC 0, LVS, antenna, frozen, faults, rtl and equiv pass
     - 72.5% routed, hold buffers 1.83%; release 1.3's database

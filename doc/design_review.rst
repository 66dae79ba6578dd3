csi_top design review
=====================

The plan was read against the requirements before design work started, apart from its writing. Each reading worked concrete cases through the plan and kept only faults that a case could show. A second reading of the plan added four cases (C1 to C4). The plan was fixed as the table says, and doc/plan.rst is the fixed version. Because the specification then changed the architecture (every error restarts the warm-up, and a clearing rule decides which carriers are trusted), it was read again in the same way, with only the requirements and the specification. Those findings are rows S1 to S9 (serious) and M1 to M12 (minor). Bench runs are the ``+test=`` runs of tb/csi_tb.sv. Flow runs are recorded in runs/.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 33 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - Pilot, TMCC and AC positions came from a ``br_kind`` field that the requirements do not list. Without it a pilot at k = 6 (mod 12) cannot be told from data, and no word per data carrier can be formed.
     - serious
     - Kept as a requirement on the equalizer, whose carrier map already holds the standard's tables. The block checks the kind: a pilot off the multiples of 3, or off the symbol's first pilot modulo 12, is a protocol error (PILOT).
     - bench runs workload, modes (modes 1 to 3 against the model) and errors (misplaced pilot, error status and zero weights)
   * - R2
     - A 13-entry PRBS seed table fits one mode. Mode 3 seeds in mode 1 give the wrong pilot sign at 222 of 468 columns, and every weight from segment 1 on is 0.
     - serious
     - The PRBS register is loaded with all ones at carrier 0 and stepped once per carrier, which gives the standard's value at each segment in every mode. No seed table.
     - model's sign list per segment (``--list-prbs``); bench runs workload and modes
   * - R3
     - With symbols back to back the last history word is in use for one carrier, so a prefetch of word w + 1 reads word 0 one cycle late and column 0 is aligned with the wrong word.
     - serious
     - Reads on a fixed schedule (history word w when carrier 12w is presented), two read registers, a two-word write-back buffer that loses to reads, one access a cycle.
     - bench runs workload (back-to-back mode 3) and modes (back-to-back modes 1 and 2)
   * - R4
     - With every input registered, HREADYOUT cannot answer the address phase: a read completes at once with stale data, or an IDLE gets a wait state.
     - serious
     - HSEL, HTRANS and HREADY feed the HREADYOUT and HRESP registers through decode logic. Outputs stay registered.
     - bench run ahb (IDLE and BUSY zero-wait OKAY, reads after wait states, back-to-back transfers)
   * - R5
     - Settings loaded at a symbol start mix two settings in one symbol, because later stages still hold the last symbol's carriers.
     - minor
     - One snapshot at the input symbol start while CTRL.HOLD is 0, loaded by each stage when the symbol-start marker passes.
     - bench run settings (changes with HOLD set and cleared at several points)
   * - R6
     - A bridge request pending at a core reset had three outcomes within 4 ns of pulse width, and the slave's view of the reset lagged by up to 57 ns. After a short fabric reset a transfer could complete on the old acknowledge.
     - serious
     - The core leaves reset 8 cycles after the pin rises. A core-down flag in the fabric domain ends every transfer not yet acknowledged with ERROR. Held read data has no reset, and the acknowledge synchronizer resets to busy.
     - bench runs ahb (core reset and fabric reset alone, accesses at each bridge phase and in the first cycle after) and bist_reset (both resets in mid-traffic)
   * - R7
     - An index jump in warm-up left 33 history columns unwritten, a March run during traffic left every word 0, and three sideband faults were not errors.
     - serious
     - Index past the last, early symbol start and a mode change inside a symbol are errors. Every error and every March run is a restart with a full warm-up, and carriers near the event get weights 0.
     - bench runs errors and bist_reset; gate-level simulation from random and all-ones starts
   * - R8
     - Pilot error power reaches 26 bits into a 16-bit history with no scaling, so the most disturbed carriers got the top weight. The window overflowed above a coefficient sum of 256, and log2 of 0 was undefined.
     - serious
     - Pe is shifted by INPUT_SHIFT and saturated. The IIR stays in range by construction, the window saturates, log2 of 0 gives the lowest code, and counts saturate.
     - bench run settings (strong and zero interference, coefficient sum above 256)
   * - R9
     - Yosys's clockgate pass ties the test pin low, so register-file flops would shift only on scattered cycles in scan.
     - serious
     - No inferred clock gates. Every gate is a ``csi_clock_gate`` instance with its test enable on ``scan_en``.
     - floorplan and scan check in CI (every gate's test enable on ``scan_en``, no sg13g2_lgcp_1)
   * - R10
     - Bands A and B would reach about 70% before the clock tree at the SRAM pin rows, while the east strip stayed at 12%.
     - serious
     - Weight units move to the east strip, the look-ahead carries log2 of the channel power, and each region is sized from its own units' area after the first synthesis.
     - first placement run record (region utilization and congestion map)
   * - R11
     - About 2,600 back-to-back register pairs under different clock gates would each need a delay cell, about 5% of cell area before any other hold repair.
     - serious
     - Each delay line sits under one gate per branch, back-to-back pairs see at most 0.1 ns of skew at the fast corner, and chains are stitched in clock-leaf order.
     - own skew script on back-to-back pairs and hold-buffer area script, at the first routed run
   * - R12
     - sg13g2_slgcp_1 meets the 150 ps clock-pin slew at the typical corner only up to about 34 fF, and driving eight flops over 160 um gives about 195 ps.
     - serious
     - Clock pins are budgeted at 150 ps typical; every gate drives a buffer or less than 30 fF.
     - sign-off clocks check and own insertion and skew script, at the first routed run
   * - R13
     - The row of strips, macros and spine was 1.2 um wider than the core, and the 53% was not the figure the sign-off command prints.
     - minor
     - Outline snapped to rows and sites with halos; utilization defined as cells over core less macros, printed next to the command's utilisation_pct.
     - floorplan script and the floorplan check in CI
   * - C1
     - The band-edge pilot (carrier 1,404, 2,808 or 5,616, each 0 modulo 12) fails the modulo-12 check in three symbols of four, so warm-up never ends.
     - serious
     - The last carrier is exempt from the modulo-12 comparison and must be a pilot in every symbol (EDGE error otherwise).
     - every case sends it as a pilot; bench run errors (EDGE)
   * - C2
     - The core-down flag changed asynchronously and fed the slave's state, HREADYOUT and HRESP registers directly, which could disagree on one edge.
     - serious
     - The flag passes a two-flop ``fab_clk`` synchronizer before any slave logic, and the window is specified with that delay.
     - bench runs ahb and bist_reset
   * - C3
     - After a symbol aborted mid-way, word 0 was never read again, so the next symbol's first columns and carriers took another word's history and counts.
     - serious
     - Word 0 of both memories is read whenever an accepted symbol start is presented, and every error starts a warm-up.
     - bench run errors (an aborted symbol followed by a new one)
   * - C4
     - A lost symbol in warm-up let the first pilots fall at carriers 0, 3, 9 and 0, so columns 2, 6, 10 and so on were never written.
     - serious
     - During warm-up the first pilot must advance by 3 modulo 12 from the symbol before, or the warm-up count starts again.
     - bench run settings (a warm-up that loses a symbol)
   * - S1
     - An accepted early start raised EARLY_START, and the live rule then made its own symbol dead, so three readings of the next symbols gave different words.
     - serious
     - EARLY_START belongs to the symbol it cuts short. The accepted start carrier opens the new symbol and is live, and that symbol is the first warm-up symbol.
     - bench run errors (early start after warm-up)
   * - S2
     - The interface sent weights 0 for every word from a March start, while the plan trusted carriers presented more than CLEAR_DEPTH cycles before it.
     - serious
     - Defined by carrier in both documents: carriers presented from the run's start, and the CLEAR_DEPTH before it while a symbol is open, get weights 0.
     - bench run bist_reset
   * - S3
     - A carrier presented in the cycle of a CTRL.RESTART write or a March start could be trusted while its window needs columns that are never read.
     - serious
     - The clearing window includes the event's own cycle, and the sequencer leaves run at the event.
     - bench runs settings and bist_reset
   * - S4
     - The core reset exit was given as the eighth cycle in one place and the eighth edge in another.
     - serious
     - Given as edges: the first carrier taken is the one sampled at edge E + 8, E being the first edge with the pin high.
     - bench runs ahb and bist_reset (bist_reset case)
   * - S5
     - A core reset in mid-traffic loses the words of carriers in flight, which the interface did not allow.
     - serious
     - The output registers clear at once, and the words of carriers in flight are lost; stated in the interface.
     - bench runs ahb and bist_reset
   * - S6
     - Two history read registers seemed too few at a symbol boundary.
     - none
     - Not a fault with the read sampled two edges after carrier 12w: word 467 leaves its register before word 0 of the next symbol lands. The timing is now stated in the plan (Memories).
     - bench run workload (back-to-back mode 3)
   * - S7
     - The March run end and the first start accepted after it were not given in cycles.
     - serious
     - The first start that can be accepted is the one presented when bist_done is first high, and the sequencer stays in idle with no error checks during the run.
     - bench run bist_reset
   * - S8
     - START_INDEX and MODE_ILLEGAL in idle and abort were both raised and not raised.
     - serious
     - Raised in every state except during a March run; the start is not accepted and the sequencer goes to abort.
     - bench run errors
   * - S9
     - The interrupt was written as the OR of STATUS and IRQ_ENABLE bit by bit.
     - serious
     - The interrupt is 1 when any bit of STATUS AND IRQ_ENABLE is 1.
     - bench run ahb (interrupt checks)
   * - M1
     - One carrier could raise several causes, and an early start also matched JUMP and PILOT literally.
     - minor
     - Every cause that applies is set; JUMP applies only to carriers without a start.
     - bench run errors
   * - M2
     - Starts that are not accepted could arm the block and mark csi_symbol_start.
     - minor
     - Only accepted starts arm the block and mark the next data word.
     - bench run errors
   * - M3
     - bist_start held high through a core reset could start a run.
     - minor
     - After a core reset bist_start must be seen low before a rise starts a run.
     - bench run bist_reset
   * - M4
     - A missing pilot was not detected, so a column could stay unwritten after warm-up.
     - minor
     - PILOT is also raised for a non-pilot where the phase needs a pilot, and for no pilot among carriers 0 to 9.
     - bench run errors
   * - M5
     - The settings snapshot had no reset value.
     - minor
     - A core reset loads the snapshot and every stage's copy with the register reset values.
     - bench runs ahb and bist_reset
   * - M6
     - STATUS.ERROR against ERROR_CAUSE, STATE bit 2 in idle and STATUS.SYMBOL after a cut were open.
     - minor
     - STATUS.ERROR is an event bit cleared on its own, STATE bit 2 is 1 while the count is below four, and SYMBOL needs a live last carrier.
     - bench run errors
   * - M7
     - Errors in end cleared the last carriers of a completed symbol.
     - minor
     - Only events in run clear carriers.
     - bench run errors (end-state errors)
   * - M8
     - With the reset settings every weight was 31 at any SNR above about 3 dB.
     - minor
     - CSI_OFFSET and COMB_OFFSET reset to 112, which spreads about 0 to 23 dB over the weights.
     - register reset check in bench run ahb
   * - M9
     - D - CSI_OFFSET needs 11 bits, LH tops out at 368, and the window reaches 3H + 2 carriers.
     - minor
     - Stated: full-width differences, the true maxima, and CLEAR_DEPTH kept at 3H + 3 as one carrier of margin.
     - bench run settings
   * - M10
     - At 30 cycles the CSI arrives 6 cycles before the combiner's 36-cycle delay line.
     - minor
     - No padding: the specification allows at most 36, and the integration notes state the tap that the combiner must use.
     - bench figure latency_cycles
   * - M11
     - The ERROR answer's wait states and the outcome of a core reset racing the acknowledge were open.
     - minor
     - Both are stated in the interface.
     - bench runs ahb and bist_reset
   * - M12
     - SEGCOUNT numbering could be read as the standard's segment numbers.
     - minor
     - Stated as carrier order.
     - bench run nbi
   * - M13
     - An accepted start cut short by an early start less than about LATENCY cycles later leaves its late stages to load the next symbol's snapshot. If a working setting was written between the two starts, the cut symbol's first trusted carriers mix two settings.
     - minor
     - Open. A fix needs a snapshot per stage group. The cut symbol has at most a few trusted carriers and the case needs a register write inside that short symbol, so it stays listed as a known weakness.
     - none; the model's cases keep register writes 64 cycles from every start
   * - M14
     - After freeze the SRAM controls were moved into registers beside each macro, loaded a cycle ahead. The datapath's access for the cycle in which a March run starts is decided before the start is seen, so a read or write-back can still be made in that cycle.
     - minor
     - Accepted and stated in the interface (Memory test). No trusted carrier uses that read, and the run overwrites every word. Predicting the start a cycle earlier would need the synchronizer's first stage.
     - none; no bench run makes an access in a March start cycle

Derivative csi_top_compact
--------------------------

The derivative (plan, Derivative csi_top_compact) was read the same way, against the requirements, the plan and the released design's scripts and run records, for faults against the budgets and at the limits. The outline, die, pin pitch, hold-buffer share, spare-cell area, clock and IR drop were recomputed and found consistent. Four faults were found in the plan (R14 to R17), and the plan was changed as the table says. Two more, in the shared post-route ECO stage, were found by the derivative's layout runs (R18, R19), and one in the clock tree's balancing by its release run (R20).

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 33 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R14
     - The strips run the full core height, so at 1.6:1 they lose 20.5% of their area against 11% for the bands. With release 1.0's contents they would start near 73% and end near 82% routed, which does not route.
     - serious
     - The shape is sized from each region's measured contents, every region within about 3 points of the 62% average, aspect 1.5:1 to 1.8:1. A trial outline is placed and globally routed before the outline is fixed.
     - runs c01 (derived outline: regions 67.0% to 69.2% at placement, no overflow) and t16 (1.6:1), with each region's utilization and the overflow figures
   * - R15
     - Spare flops created with dont_touch after placement stop the clock tree stage, which reconnects every register's clock pin (ODB-0370), and tie sharing reconnects tie loads the same way.
     - serious
     - Spares are created before placement without dont_touch, and the spare flops are free-running registers for the tree. dont_touch is set on the spare gates once the tree is built and the ties are shared. Spare flops stay free, because the later repairs stop on a dont_touch load pin (RSZ-3006, seen in run c01).
     - the derivative's clock tree stage (run c02) and its clock report, with the spare flops among the sinks
   * - R16
     - A spare flop without scan fails the floorplan check, and one that a later change puts into use would be a register that no chain reaches.
     - serious
     - Spare flops are sg13g2_sdfrbp_1, stitched next to their nearest register. The chains stay within 2%, and the floorplan check lists the spares.
     - scan shift simulation through every chain of the derivative; CI floorplan check on the derivative's placement
   * - R17
     - The floorplan check held every placement to 53% and the frozen core, so the derivative failed CI at its first placement.
     - serious
     - The derivative is a level of its own. 53% and the frozen outline stay the targets of csi_top and csi_top_eco, and the floorplan check takes its targets per level.
     - CI floorplan check on the base's placement (53%) and on the derivative's (62%)
   * - R18
     - The post-route ECO stage finds a net on the slews of its extracted wires, but repair_design rebuffers it on a Steiner estimate. Where the routed wire detours round an SRAM column, the estimate is within the limit and the net is left: in run c04, wire31822 drove 426 fF over 2,148 um of routed wire (255 fF and 1,091 um estimated) and two macro_read registers saw 0.773 ns against 0.75 ns.
     - serious
     - A load pin still over its limit on the extracted wires after a round's repairs gets a repeater half way along the routed wire to its farthest such load, and a further round checks it (at most three rounds). The base, clean after its first round, is unchanged.
     - run c05 (no pin over 0.75 ns, the command's electrical check passes); release 1.0 rebuilt with the same stage to the same databases (runs/release_1.0_rebuild.rst)
   * - R19
     - The ECO stage read the SDC before any parasitics, so the input budgets, which the SDC sets against the registers' mean clock arrival, came from a tree without wire loads. The derivative's branch input paths read 0.051 ns better in the stage than in the sign-off command (c04 and c05), and the stage stopped at +0.041 ns where the command read -0.010 ns.
     - serious
     - For the derivative the stage reads the SDC again on each extraction (ECO_PORT_BUDGETS=extracted), so that each round judges setup as the command does. The base keeps its released stage, whose sign-off passed with +0.135 ns.
     - run c05 (the same SDC read again on the stage's extraction gave the command's -0.010 ns); release run c06
   * - R20
     - The tree balances each node's children by their mid-range, and a balancing pad can make one copy of a clock gate later than the other copies of the same gate. In run c06 two back-to-back pairs of branch 0's interference detector (stage 12 to stage 13) were 0.103 ns apart at fast, against the plan's 0.1 ns, because stage 13's registers hung on a leaf of the copy below two pads.
     - minor
     - The derivative moves a register of each pair over 0.09 ns to a leaf below a gate with the same enable whose arrival matches, on the routed database with the flow's extraction at fast (flow/pairs.tcl), connections only. The base keeps its released flow, and its pairs stay open (tb/pending).
     - run p19 (worst pair 0.095 ns at fast); release run of release 1.1 (runs/release_1.1.rst)

Metal-only ECO csi_top_compact_eco
----------------------------------

The metal-only ECO of the derivative (plan, Metal-only ECO csi_top_compact_eco) was read the same way. Six faults were found in the plan (R21 to R26), and the plan was changed as the table says. R27 is a limit of the locked testbench on the new revision, and it stays open. R28 was found by the ECO's sign-off run e03.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 33 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R21
     - The new rule changes expected words in every replay case (2,809 of 9,984 trusted words in workload, 4,504 of 11,232 in nbi, 536 of 2,555 in errors). The locked testbench reads each case's stimulus and expected words from the project by name, so a patch applied to a copy is never seen, and the ECO's bench, gatesim and mutants checks would fail. Writing the new words over the released files breaks release 1.1's sign-off.
     - serious
     - The ECO's bench runs have cases of their own (rev1_workload, rev1_modes, rev1_errors, rev1_settings, rev1_nbi, rev1_bist_reset) with expected words from the patched model, listed in the ECO's own design description. The testbench and release 1.1's cases are not changed.
     - the ECO's sign-off bench, gatesim and mutants runs on the rev1 cases; release 1.1's sign-off on its own cases
   * - R22
     - The ECO must start from the database that went to masks, but no record held a hash of release 1.1's final.odb, final.def or final.gds, and the frozen check compares only with its own start. A rebuilt start that differs from the masks passes the base-layer check and still gives metal masks that do not fit the wafers.
     - serious
     - The Release 1.1 record carries the SHA-256 of the three files, the ECO's make stops when its start differs from them, and the frozen table's start is that database.
     - the ECO's start check, which stops make when release 1.1's final.odb, final.def or final.gds differ from the SHA-256 in the release record, seen to fail once on a changed start
   * - R23
     - With the registers unchanged, ID and CONFIG read the same on release 1.1 and 1.2, while release 1.1 keeps the old rule. In the nbi case 27% of trusted words carry combined weight 0 under the old rule against 5% under the new one, so a chip set up for the new meaning on a release 1.1 part would erase about a quarter of its carriers with nothing to show why.
     - serious
     - CONFIG[11:8] REVISION reads 1 in csi_top_compact_eco and 0 in every earlier revision, made from spare gates on CONFIG's decode. The integration notes give the meaning of weight 0 on each revision.
     - the rev1_erasure case reading REVISION; the equivalence checks (rtl, equiv) on the patched RTL
   * - R24
     - Only 8 spare groups lie within 150 um of the 26 changed registers, in two clusters, with 8 NOR2 against about 10 needed. The plan's NAND and inverter pair for a NOR gives an AND.
     - minor
     - The patch is written for the kinds at hand: a mux whose select is also its second input makes an OR, and with an inverter behind it a NOR. Each kind's gates take the spares within the smallest distance that serves them all, and the farthest NOR functions become a mux and an inverter (R28 bounds the distance).
     - the spare-use table and the slack at the changed pins in runs e01 and c08
   * - R25
     - The clock tree stage sets dont_touch on every spare gate, so reconnecting one stops with ODB-0370.
     - minor
     - The ECO clears dont_touch on the spares that it uses and sets it again.
     - the ECO's run record
   * - R26
     - No locked limits file carried the ECO level's name, and the plan counted TopMetal2 as part of the block's grid, which uses Metal1, Metal5 and TopMetal1.
     - minor
     - The ECO level's limits are locked with the derivative's. TopMetal1 keeps its shapes and TopMetal2 stays empty.
     - ``signoff lock``; the frozen check's layers
   * - R27
     - The locked testbench's ahb run (``+test=ahb``) compares CONFIG with 0x00000045 on every revision, so on csi_top_compact_eco it fails at its four CONFIG reads while everything else in it passes. The command measures coverage and draws mutants only when every run passes, so neither is judged on the ECO. The testbench's workload figures (symbol cycles, latency, window taps) are printed only by a run named workload, which the ECO cannot use because its expected words differ, so the goals on throughput and latency have no figure.
     - minor
     - Open. The ahb run stays in the ECO's bench list, and the bench, gatesim, coverage, mutants and the two goals are listed open with this reason. REVISION is checked by rev1_erasure, and throughput and latency by the rev1 cases, which expect every word in its cycle of release 1.1's cases. Coverage and mutants are measured on the same bench without the ahb run (run e02, not a sign-off).
     - the ECO's bench: ahb failing only at its CONFIG reads; rev1_erasure (REVISION); the rev1 cases (word cycles); run e02
   * - R28
     - The plan let the patch use groups up to about 300 um away because setup slack at the changed registers is above 4 ns. Distance costs transition instead: the D nets' own drivers and the spare gates are the smallest cells, and with gates up to 212 um away the sign-off run e03 found 17 pins over 0.75 ns at slow, the worst the CONFIG decode at 1.151 ns (a nor2_1 driving 350 um) and three weight D nets at 0.775 to 0.862 ns.
     - serious
     - Every gate stays within a group pitch (150 um) of its registers, the NOR functions that have no NOR2 that near are made of a mux and an inverter, and a spare buffer beside the decode's gate drives the way to the read-data register.
     - runs e01 (trial 4: worst 0.659 ns on the flow's extraction) and e04; the electrical check of the release run c08


Two faults of the RTL at symbol boundaries were found after release 1.2, with stimuli that no released case sent (R29 and R30). Both are in every released revision, at REVISION 0 and 1. The RTL was mended and csi_top_compact_eco laid out again from it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 33 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R29
     - The window schedule took every carrier at a multiple of 3 as a column, live or not. A column that the symbol's last column CMAX meets one cycle later takes CMAX's second phase on the shared multiplier, so W[CMAX] is formed from its pair and the last trusted carriers of the symbol come out wrong (weights up to 6 off). A stray carrier in end (PAST_LAST at index 1407 after carrier 1404), a start that is not accepted (START_INDEX at such an index, MODE_ILLEGAL at index 0) and a start presented in the first cycle of a March run that began one cycle after the last carrier all did it, in every mode.
     - serious
     - Only live carriers at multiples of 3 are columns of the schedule (plan, Carrier timing and latency).
     - the case rev1_window_edge (17 words wrong on the released RTL, none on the mended RTL) and the random boundary case rev1_boundary_mix; the fault planted again in a copy (tests/faults/window_columns.patch), which the command's faults check must see fail rev1_window_edge
   * - R30
     - Each memory has two read registers, and every read took the register that the read before it did not use. Every accepted start reads word 0, so two more reads soon after a word's read reloaded its register while trusted carriers still used it: an early start soon after a persistence word was read (counts taken from the wrong word, an erasure missed), and three starts in a row after a symbol's last carrier (the last history column updated from the wrong word). A legal stream never does this, because the first read after a start comes 12 or 32 cycles later.
     - serious
     - Word 0 of an accepted start is read one cycle later for the history and four cycles later for the persistence, into the register that the start took, when no trusted carrier of the symbol before can still use either register (plan, Memories).
     - the case rev1_read_registers (6 words wrong on the released RTL, carrier 664 of input A among them, none on the mended RTL) and rev1_boundary_mix; the fault planted again in a copy (tests/faults/start_reads.patch), which the faults check must see fail rev1_read_registers

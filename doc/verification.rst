csi_top verification
====================

We check csi_top against a bit-exact reference model written from the specification alone. The model reads the same per-cycle input stream as the design (resets, ``bist_start``, carriers and register accesses) and gives every CSI word with the cycle of its carrier and of its output, and the value that each register read must return. The testbench replays each case on the RTL and on the netlists and compares ``csi_valid`` and the word in every cycle, and the masked read data of every access.

Reference model
---------------

``model/csi_model.py`` is plain Python 3.11 with no packages beyond the standard library. It steps the sequencer cycle by cycle and runs the datapath of a symbol when the symbol closes, which is exact because the function is defined per symbol and the latency is fixed. ``--window-taps`` (5, 7 or 9, default 7) sets H, LATENCY = 21 + 3H and CLEAR_DEPTH = 3H + 3.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - command
     - result
   * - ``python3 model/csi_model.py gen``
     - writes every case into ``tests/cases`` and prints its figures
   * - ``python3 model/csi_model.py run CASE.stim --exp OUT``
     - runs one stimulus, checks its reads and writes the expected words
   * - ``python3 model/gen_rev1_cases.py``
     - writes every rev1 case into ``tests/cases``; ``--compare REFERENCE GENERATED`` compares two folders of them (``make cases``)
   * - ``python3 model/csi_model.py --list-prbs``
     - pilot sign w and the PRBS register at each segment's first carrier, modes 1 to 3
   * - ``cd model && python3 -m unittest``
     - self-checks against hand-computed values

Three things keep the model from agreeing with a faulty design by accident:

- SRAM contents are unknown after a core reset, a restart or a March run, and a column or count that was not written since is carried as unknown. A trusted word that depends on an unknown value stops the generator, so the cases show that the warm-up really covers every word in use. Columns past the point where a symbol was cut are unknown too, which checks the clearing depth.
- Every register access is placed where its outcome does not depend on when it reaches the core. The generator refuses a read of a register that changes within 40 cycles before or 72 cycles after its line, a W1C write that meets a set, a write to a working setting within 66 cycles of a snapshot, and a CTRL.RESTART write with carriers within 40 cycles before or 96 after.
- The written files are read back and run again, and must give the same words and reads.

The model follows the specification's rules on the points where a reading could differ. We list them here because the RTL and the testbench follow the same ones.

- The first carrier taken after a core reset is the one presented 8 cycles after the first line with ``core_rst_n`` high. A word whose output cycle falls at or after the first line with ``core_rst_n`` low is not presented. The cases put a pilot, not a data carrier, LATENCY cycles before each core reset.
- START_INDEX and MODE_ILLEGAL are raised in every state outside a March run. EARLY_START is raised by an accepted start in run. A start carrier raises no JUMP or MODE_CHANGE. Other checks are made in parallel, so one carrier can set several causes, but every case raises one at a time.
- A clearing event clears the carriers presented in the CLEAR_DEPTH cycles before it only when the sequencer is in run. A restart by a new mode is not a clearing event.
- The March run starts when the second synchronizer stage first shows ``bist_start`` high, and ends 5,128 cycles later, when ``bist_done`` is first high. From the start no carrier is live and symbol starts are ignored without error.
- STATE[2] is 1 whenever the warm-up count is below four, so it reads 1 in idle after a restart. STATE[5:3] goes to 0 at a restart and when a warm-up symbol fails the pilot phase check, in the cycle of its first pilot.
- Only accepted starts arm the block and mark ``csi_symbol_start``.
- Segment levels and SEGCOUNT are cleared only by a core reset. The settings snapshot resets to the register reset values.

Case files
----------

Each case is a ``.stim`` and an ``.exp`` file in ``tests/cases``, written by the generator and committed with it. Every case starts with a core reset of 4 cycles and 12 idle cycles, and writes its settings before its first symbol. Symbols follow back to back unless an idle gap is needed for register accesses. The ``.exp`` file ends with a summary line giving the accepted symbols, the trusted words and the nonzero branch weights.

The signal is made as an equalizer would see it. Each branch has its own multipath channel (three or four paths up to 4.4 us, a slow phase drift between symbols), 16-QAM data, pilots signed by the PRBS, BPSK on TMCC and AC carriers, and Gaussian noise whose level rises in one or two parts of the band. TMCC and AC positions are drawn once per mode off the pilot columns, because the block takes the kind from ``br_kind`` and does not check those tables.

.. list-table::
   :header-rows: 1
   :widths: 12 9 10 9 60

   * - case
     - cycles
     - symbols
     - trusted words
     - what it covers
   * - workload
     - 34,400
     - 6, mode 3
     - 9,984
     - six symbols back to back at one carrier per cycle, two of them trusted; throughput and the activity for power; ID and CONFIG
   * - modes
     - 21,592
     - 5 + 5, modes 1 and 2
     - 3,744
     - a mode change between back-to-back symbols, the restart it causes, trusted symbols in each mode
   * - errors
     - 35,815
     - 27, mode 1
     - 2,555
     - every protocol error with ERROR_CAUSE, STATUS and STATE reads and W1C clears; GAP, JUMP and EARLY_START in trusted symbols
   * - settings
     - 16,661
     - 11, mode 1
     - 4,992
     - a warm-up that loses a symbol, HOLD set and cleared, per-symbol settings, saturation, zero interference, CTRL.RESTART
   * - nbi
     - 20,305
     - 13, mode 1
     - 11,232
     - narrowband interferers, persistence counts, erasure, NB_ENABLE off for a symbol, NB_ERASE changed, SEGCOUNT reads; flags held one LSB from flipping in both tests, pilot errors of every size
   * - bist_reset
     - 25,979
     - 15, mode 1
     - 2,640
     - a fabric reset and a March run in mid-symbol, a second ``bist_start`` during the run, a core reset in mid-symbol
   * - rev1_window_edge
     - 105,381
     - 50, modes 1 to 3
     - 17,472
     - a carrier that no symbol takes in the cycle after a trusted symbol's last carrier (PAST_LAST, START_INDEX, MODE_ILLEGAL), and a March run whose first cycle holds the next symbol's start; the band-edge words of the symbol before
   * - rev1_read_registers
     - 32,704
     - 28, mode 1
     - 3,668
     - an early start after carrier 675 with interferers on branch 2, and accepted starts in the three cycles after a last carrier; the persistence counts and history columns that the trusted carriers before them use
   * - rev1_boundary_mix
     - 151,425
     - 80, modes 1 to 3
     - 19,732
     - random starts, errors, restarts and March starts within the last 50 carriers of trusted symbols and in the cycles after their last carriers, with interferers at both band edges

All six release cases together take 154,752 cycles. The three boundary cases exist for revision 1 only and are written by ``model/gen_rev1_cases.py`` with the other rev1 cases.

workload
   We set INPUT_SHIFT 3, ALPHA 2, CSI_OFFSET 60, CSI_STEP 2, COMB_OFFSET 140 and COMB_STEP 0, so that the weights spread over their range. Two weak co-channel carriers on branch 3 are flagged and erased. After the last symbol we read STATUS, STATE, ERROR_CAUSE, two SEGCOUNT registers, ID and CONFIG. Of the trusted branch weights 8% are 0 and 2.5% are 31, and the combined weights spread from 0 to 63 with a median near 34.

modes
   Five mode 1 symbols are followed at once by five mode 2 symbols. The first mode 2 start restarts the warm-up, and the last mode 1 symbol must still give trusted words, because a new mode is not a clearing event. Word 0 of both memories is read straight after the last mode 1 word.

errors
   The errors in warm-up come first: PAST_LAST after a complete symbol, a pilot off the symbol's phase, a pilot off the column grid, MODE_CHANGE at carrier 300, START_INDEX and MODE_ILLEGAL after an idle gap in end, and EDGE on a symbol whose last carrier is data. After each we read ERROR_CAUSE and STATUS, clear them and, where the case needs it, read them again as 0. Then three warm-ups each lead to a trusted symbol cut by GAP at carrier 400, JUMP at carrier 500 and EARLY_START at carrier 600. The words of the 12 carriers before each of these are 0 and the carrier 13 before keeps its weights. The EARLY_START symbol is carried through its warm-up to a trusted symbol.

settings
   The warm-up runs phases 0, 1 and then 3, so the count restarts and two more symbols are needed (STATE reads 0x0D after the third). HOLD is set and cleared once within the warm-up and once after it, and COEF0, PILOT and WEIGHT are written in mid-symbol so that four trusted symbols run with three different snapshots. From the second trusted symbol the coefficients sum to 704, so W saturates where branch 1 has strong interference (its pilot error power already saturates there), and branch 2 has a part of the band with no interference at all (log2 of 0). A CTRL.RESTART write in an idle gap is followed by one warm-up symbol.

nbi
   Branch 1 carries a spur on one carrier and on a pair of carriers, and branch 2 on one carrier near the upper band edge, in every symbol. Branch 3 has one from the first trusted symbol on, and branch 0 one in the first trusted symbol only. All of them lie off the pilot columns, so only the detector sees them. With NB_ERASE 2 the persistent spurs are erased in the first trusted symbol, none is erased in the symbol with NB_ENABLE off, and those flagged again are erased in the next. NB_ERASE is then raised to 3 for one symbol. SEGCOUNT 2, 5, 8 and 12 are read after each of these symbols from the last warm-up on.

   Five directed symbols follow back to back with NB_ERASE 1, so that every flag erases its carrier and shows in SEGCOUNT. In the first four NB_SEGMENT is 0 and the local test alone decides. Natural traffic alone rarely brings 16q within one step of NB_LOCAL x M, so a one-LSB error in q, in the neighbour sum or in the comparison would go unseen. On every branch, five stretches of 56 carriers therefore carry detector powers that are flat around a base level with steps of one or two LSBs. The steps are chosen so that about a third of the carriers change their flag when their own q, or the neighbour sum A, moves by one LSB. NB_LOCAL is 16 with base levels from 1 to 30,000, and 17 and 15 with base levels from 6 to 16, where an odd factor still leaves the flag at the margin. The received values of a stretch are drawn among all pairs that give the wanted q, with both signs and magnitudes from 0 to 2,047, so the low bits of \|r\|^2 take all their values. All 13 SEGCOUNT registers are read in every directed symbol.

   The same symbols set a pilot error of chosen size on every pilot of every branch, through the channel estimate, which only enters the weights at data carriers. The magnitude of E is spread evenly on a log scale, with INPUT_SHIFT and ALPHA per symbol as below, and the WEIGHT offsets keep most of the weights off 0 and 31. The partial products that carry into bit 21 of P from bit 12 of a component are only nonzero when that component exceeds 4,096, so one symbol runs with INPUT_SHIFT 10, which keeps Pe below saturation up to 8,192.

   .. list-table::
      :header-rows: 1

      * - NB_LOCAL
        - INPUT_SHIFT
        - ALPHA
        - \|E\|
      * - 16
        - 6
        - 0
        - 256 to 2,048
      * - 17
        - 8
        - 1
        - 512 to 4,096
      * - 15
        - 10
        - 0
        - 2,048 to 8,192
      * - 16
        - 4
        - 0
        - 256 to 1,024
      * - 0
        - 6
        - 0
        - 256 to 2,048

   The fifth directed symbol tests the segment levels in the same way. NB_LOCAL is 0, so the local test passes for every q above 0, and NB_SEGMENT is 16. Every carrier of segment s on branch b gets a q of G or G + 1 at random, where G is the level of that segment and branch that the fourth directed symbol leaves. About half the carriers of each segment are then flagged, and a level one LSB off, or a level taken from the wrong symbol or at the wrong carrier, turns about half the flags of its segment. The SEGCOUNT reads and the erased weights show it.

bist_reset
   A fabric reset falls at carrier 300 of a trusted symbol and must not disturb a word, and PILOT is read 8 cycles after it. ``bist_start`` rises at carrier 900 of the same symbol, so weights are 0 from 12 carriers before the run's start, traffic continues through the run, and ``bist_start`` rises again 2,000 cycles into it. STATE reads 0x41 during the run and STATUS.BIST is set after it. After a second warm-up, ``core_rst_n`` is held low for 5 cycles at carrier 702 of a trusted symbol while the carriers continue. A new symbol starts in the first cycle that can be taken, and the registers read their reset values until they are written again.

rev1_window_edge
   We run at the reset settings, with WEIGHT written as its reset value 0x20702070 because the model's reset table holds 0x20002000 for it. The noise rises toward both band edges, so the edge weights stay off their clamps. Nine parts each send four warm-up symbols and a trusted symbol, and in the cycle after its last carrier a line that no symbol takes: PAST_LAST at index 1407, 3, 1401, 1410 and 1413, START_INDEX at index 3 and MODE_ILLEGAL at index 0 in mode 1, and PAST_LAST at index 2811 in mode 2 and 5619 in mode 3. Every one of these indices is a multiple of 3, so the line looks like a column to the window schedule. ERROR_CAUSE is read and cleared after each part. In a tenth part ``bist_start`` is first high in the last carrier's cycle minus one, so the March run starts in S = LAST + 1, and the next symbol follows back to back with its start in S. None of these events clears anything, so the last trusted words (carriers 1402 and 1403, 2806 and 2807, 5614) must be those of the symbol alone.

rev1_read_registers
   We run at the reset settings, with WEIGHT written as above. Branch 2 carries interferers on carriers 601, 604 ... 697 of every symbol, and every second one of them (604, 610 ... 694) is six times as strong as the others, so it is flagged in every symbol. Branch 0 has two on carriers 1393 and 1396. After the warm-up a trusted symbol is cut by an accepted start after carrier 675 (EARLY_START), so the count of carrier 664, 12 cycles before the start, rises to 2 and the carrier is erased. The start's symbol begins a new warm-up, and its trusted symbol is followed by accepted starts in the three cycles after its last carrier. Carriers 1393 to 1396, 10 to 13 cycles before the second start, are trusted, and the carriers with interferers among them are erased. Both parts run twice with other data.

rev1_boundary_mix
   The generator draws 14 boundaries from a fixed seed, six in mode 1, one each in modes 2 and 3 and six more in mode 1, and each section has its own NBI setting (NB_ERASE 1, 2, 3 and 2, NB_ENABLE 1). Each boundary has four warm-up symbols and a trusted symbol. Half of the trusted symbols are cut within their last 50 carriers, half of those just after the first carrier of a persistence word (32 carriers) or of a history word (12 carriers). The others are sent in full. A run of one to four events follows in consecutive cycles, with at least one error or March start: accepted starts, carriers of the started symbol, carriers that no symbol takes, starts at a nonzero index or in mode 0, idle cycles, a change of ``br_mode`` and a March start in any of these cycles. A boundary ends with the rest of a started symbol, an idle gap or, after a March start, idle cycles up to the run's end. One gap holds a CTRL.RESTART write. On every branch the carriers within 48 of the first and 96 of the last, pilots aside, carry interferers at fixed places, flagged in every symbol, and others drawn anew in each symbol, so that the persistence counts at both ends of the band differ from word to word. The case raises EARLY_START 7 times, JUMP 3 times, MODE_ILLEGAL 3 times, START_INDEX and PAST_LAST twice each and MODE_CHANGE once, and has 3 March runs.

Review items
------------

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - item
     - covered by
   * - R1
     - errors (PILOT off phase and off grid, EDGE); workload and modes for modes 1 to 3
   * - R2
     - ``--list-prbs``; every trusted word of workload and modes depends on the pilot signs of every segment
   * - R3
     - workload (mode 3 back to back); modes (modes 1 and 2 back to back and a mode change)
   * - R5
     - settings
   * - R6
     - bist_reset (core reset and fabric reset alone in mid-traffic, an access after each); the testbench adds the AHB phases
   * - R7
     - errors (every cause, errors in warm-up, an aborted symbol followed by a new one); bist_reset (March run during traffic)
   * - R8
     - settings (Pe and W saturation, log2 of 0); nbi (counts)

The AHB protocol itself (IDLE and BUSY, wait states, ERROR responses, transfers pending at each phase of a core reset and a fabric reset, the first transfer after each), ``ahb_irq``, the register reset values, ``bist_done`` and ``bist_fail`` of an idle March run are checked by the testbench's own run ``ahb``, outside these files. Scan and the flow checks have their own scripts.

Testbench runs
--------------

tb/csi_tb.sv has seven runs: one for each case (``+test=workload``, ``modes``, ``errors``, ``settings``, ``nbi``, ``bist_reset``) and ``+test=ahb``. In the case runs it also checks on its own that every data carrier presented while the block is armed gives exactly one word LATENCY cycles later, and that weights are 0 in warm-up. The workload run prints ``FIGURE symbol_cycles`` (the mean interval between successive ``csi_symbol_start`` words), ``FIGURE latency_cycles`` (measured at the ports) and ``FIGURE window_taps`` (read from CONFIG).

Surviving mutants
-----------------

The mutant draw of the sign-off command leaves these survivors (the same six in r16 and r17, and in the derivative's release run c06, as its mutants 13, 24, 29, 32, 98 and 102). On the RTL laid out in run c10, the draw of run f01, made on the bench without the AHB case (whose CONFIG reads fail on revision 1, design review R27), leaves five of them (mutants 13, 24, 30, 99 and 103); the persistence write-backs are not among its survivors, and whether it drew that mutant was not traced. It also leaves the stage 14 gate below (mutant 93, first seen in run e02), and two mutants of the AHB slave (15, the core-down flag held low, and 107, the ERROR answer to a bad size or a core that is down), which only the AHB case drives; whether it catches them is not measured while it fails. Each was compared with the RTL and the specification by reasoning, set out below, and no port can see any of them, so no test can kill them. The bars allow for them.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - mutant
     - why no port sees it
   * - persistence write-back entry 0 of branch 1 with its gate held open
     - The entry's 32 fields are loaded by its own word's carriers in consecutive cycles, and the word is written in the next cycle, before any extra load takes effect. Only a symbol start exactly 16 cycles after a last carrier delays that write, and the one extra load then falls on the field after the mode's last carrier, which no carrier of that mode reads and which the warm-up of any larger mode rewrites before it is read.
   * - control pipeline gate of the sequencer open whenever the core is out of reset
     - The gate only changes what the control lines hold after the pipeline has drained. Every consumer of those lines is clocked or qualified by the valid bit of its own stage, or reads a line that is 0 for an empty slot, so the extra values never reach a register that matters.
   * - bit 1 of a zero row bit in the branch 0 \|r\|^2 tree set to 1
     - It adds 2 to rx_re^2 + rx_im^2. That changes q = \|r\|^2 >> 8 only when \|r\|^2 mod 256 is 254 or 255, and a sum of two squares is never 6 or 7 modulo 8.
   * - PRBS stepped in cycles without a carrier
     - A cycle without a carrier in run is a GAP error, so between an accepted start and its last live carrier every cycle carries one and the sequence is the same.
   * - register file read data loaded on writes too
     - ``ahb_hrdata`` takes the core's read data only at the end of an OKAY read, and each such read has its own access in the core, which reloads the read data after any earlier write.
   * - persistence write-backs not dropped at an error, a restart or a March start
     - No entry is taken from the event to the next accepted start, so only words completed before the event are still written, in the first free cycles after it or after the March run. They belong to the cut symbol, and the warm-up that the event starts rewrites every word in use before a trusted carrier reads it.
   * - stage 14 clock gate of a detector held open
     - Stage 15 reads the stage 14 registers (``local_pair``, ``level_pair``) only in a cycle with a valid carrier at stage 15, and the valid bits shift one stage a cycle, so that carrier was at stage 14 in the cycle before, when the gate was open in any case and loaded the same values.

csi_top plan
============

csi_top computes channel state information for a four-branch ISDB-T receiver. Each branch's equalizer sends one carrier per cycle in FFT order, with its received value r and channel estimate h. At the scattered pilots the block measures the error against the known pilot, smooths its power in time per pilot column and in frequency over a window of columns, and interpolates it to every carrier. It flags narrowband interferers, and for every data carrier it returns a 5-bit weight per branch and a 6-bit combined weight a fixed number of cycles later, in the order that the combiner feeds the deinterleavers. The block is one flat level on IHP SG13G2 with eight single-port SRAMs, at 115 MHz.

The ports, registers and the outcome of colliding requests are in doc/interface.rst. The review of this plan is in doc/design_review.rst.

Terms
-----

- Mode m is 1, 2 or 3. The last carrier is LAST = 1404 x 2^(m-1), so a symbol has LAST + 1 carriers.
- A segment has SEG = 108 x 2^(m-1) carriers. Carrier k is in segment min(k / SEG, 12) (integer division), so the last carrier belongs to segment 12.
- A pilot column is every third carrier: column c is carrier 3c, and CMAX = LAST / 3 is the last column (468, 936 or 1,872).
- H = (WINDOW_TAPS - 1) / 2 is the half width of the frequency window (2 at the 5 taps built).
- ``x >> n`` is a shift right that rounds toward minus infinity, also for negative x. sat16(x) is min(x, 65535).

Data flow
---------

All four branches see the same carrier index in the same cycle, so one sequencer decodes the sideband and every branch repeats the same datapath.

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - unit
     - copies
     - job
   * - ``csi_sequencer``
     - 1
     - input registers of the sideband, protocol checks, segment and column counts, SRAM word schedule, window edge flags, warm-up and restart state, live and trusted flags, settings snapshot, PRBS pilot sign
   * - ``csi_pilot_error``
     - 4
     - pilot error power, log2 of the channel power, detector power
   * - ``csi_time_smoother``
     - 4
     - IIR per pilot column over the history SRAM
   * - ``csi_freq_smoother``
     - 4
     - window over pilot columns with mirrored edges, interpolation to every carrier
   * - ``csi_nbi_detector``
     - 4
     - narrowband flag, persistence count in the persistence SRAM, segment levels and flagged counts
   * - ``csi_weight``
     - 4
     - log2 of the interference, branch SNR, 5-bit weight
   * - ``csi_combiner``
     - 1
     - log-domain sum of the branch SNRs, combined weight, output registers
   * - ``csi_regfile``
     - 1
     - core-side registers, status and interrupt
   * - ``csi_ahb_slave``
     - 1
     - AHB-Lite slave on ``fab_clk`` and the fabric half of the bridge
   * - ``csi_mbist``
     - 1
     - March C- over the eight SRAMs
   * - wrappers
     -
     - ``csi_sram_hist``, ``csi_sram_pers``, ``csi_clock_gate``, ``csi_sync``, ``csi_reset_sync``

Function
--------

Everything below is exact. The reference model (model/csi_model.py) implements it, and the testbench compares every CSI word with the model.

Pilot sign
~~~~~~~~~~

An 11-bit register s[1..11] is set to all ones at carrier 0 of every symbol and stepped once per carrier. The bit for carrier k is w(k) = s[11]. A step shifts s[i] into s[i+1] and loads s[1] with s[9] xor s[11]. The pilot is p = +4/3 when w(k) = 0 and -4/3 when w(k) = 1. Stepping from carrier 0 reproduces the standard's initial value at every segment in every mode, so the block keeps no seed table. The model lists w at each segment's first carrier (model/csi_model.py, ``--list-prbs``).

Pilot error power
~~~~~~~~~~~~~~~~~

At a pilot, with sign s = +1 for w = 0 and -1 for w = 1, the block forms the integer error 3e = 3r - 4sh, which is three times r - ph and needs no division::

    E_re = 3 rx_re - 4 s ch_re        (15-bit signed)
    E_im = 3 rx_im - 4 s ch_im
    P    = E_re^2 + E_im^2            (29 bits)
    Pe   = sat16(P >> INPUT_SHIFT)

Pe is nine times |e|^2 scaled by 2^-INPUT_SHIFT. The factor of nine moves every log2 code below by a constant, which CSI_OFFSET absorbs.

Time smoother
~~~~~~~~~~~~~

Each branch keeps a 16-bit interference power I[c] for every column c. A column is updated only by a live pilot on its carrier (live is defined under Protocol errors)::

    warm-up symbol:  I[c] = Pe
    otherwise:       I[c] = I[c] + ((Pe - I[c]) >> ALPHA)

The second form stays within 0 to 65535 because it lies between the old value and Pe. A column whose carrier is not a pilot keeps its value. The value that the window uses for column c in a symbol is I[c] after that symbol's update.

Frequency smoother
~~~~~~~~~~~~~~~~~~

For every column c of a symbol::

    W[c] = sat16( (sum over i = -H..H of C|i| x I[m(c + i)]) >> 8 )

where m(j) = -j for j < 0, 2 CMAX - j for j > CMAX, and j otherwise (mirrored at both band edges), and C0 to CH are the unsigned 8-bit coefficients. The sum is not normalized by the coefficients' total: a sum above 256 raises W, and sat16 bounds it.

Carrier k = 3c + d (d = 0, 1 or 2) then gets::

    d = 0:  N(k) = W[c]
    d = 1:  N(k) = (171 W[c] + 85 W[c+1]) >> 8
    d = 2:  N(k) = (85 W[c] + 171 W[c+1]) >> 8

Log2 codes
~~~~~~~~~~

The block compares powers as log2 codes with 4 fraction bits. For an unsigned x::

    x = 0:  L(x) = 0
    x > 0:  L(x) = 16 e + f,  e = floor(log2 x),  f = floor(x x 16 / 2^e) - 16

so the fraction is the four bits after the leading one, truncated. Log2 of 0 gives the lowest code, as does log2 of 1. One code step is 1/16 of an octave of power, about 0.19 dB.

- LH(k) = L(ch_re^2 + ch_im^2), up to 368 (9 bits).
- LN(k) = L(N(k)), up to 255 (8 bits).
- D(k) = LH(k) - LN(k), the branch SNR code, -255 to 368 (10-bit signed).

Narrowband detector
~~~~~~~~~~~~~~~~~~~

Each branch forms a detector power q(k) = (rx_re^2 + rx_im^2) >> 8 (16 bits) for every carrier. The neighbour sum A(k) adds q over the sixteen carriers presented 1 to 8 cycles before and 1 to 8 cycles after carrier k. A neighbour counts only when it is live and its index is exactly k minus or plus its distance in cycles, otherwise it counts as 0. This keeps band edges, gaps and other symbols out. M(k) = A(k) >> 4 is the local mean.

The segment level of segment s is G[s] = (sum of q over the segment's carriers) >> (6 + m). It is taken when the segment's last carrier is live, and the level that a carrier uses is the one taken for its segment in an earlier symbol (0 after a core reset). The levels of a symbol become visible when the next symbol's first carrier reaches the detector. Dividing by a power of two rather than by SEG scales the level by 27/32, which NB_SEGMENT absorbs.

Carrier k is flagged when NB_ENABLE is 1 and both::

    16 q(k) > NB_LOCAL x M(k)
    16 q(k) > NB_SEGMENT x G[segment(k)]

so the factors are unsigned 4.4 fixed point (16 is a factor of one).

Each carrier has a 2-bit persistence count n(k) in the persistence SRAM. For a live carrier::

    warm-up symbol:       n = flagged ? 1 : 0
    flagged otherwise:    n = min(n + 1, 3)
    not flagged:          n = max(n - 1, 0)

The carrier is erased when NB_ERASE is not 0 and the new n is at least NB_ERASE.

The flagged carriers of each segment are counted per branch, saturating at 255, and the count is copied to SEGCOUNT when the segment's last carrier is live. Counting starts from 0 in every segment. Segments are numbered in carrier order (s = k / SEG), which is not the standard's segment numbering.

Weights
~~~~~~~

For each branch b::

    weight_b = 0                                               when erased or the carrier is not trusted
    weight_b = min(max((D_b - CSI_OFFSET) >> CSI_STEP, 0), 31)  otherwise

The combiner adds the branch SNRs in the linear domain with a max-plus-correction rule::

    a (+) b = max(a, b) + T[min(|a - b| >> 2, 31)]
    T[i]    = round(16 log2(1 + 2^(-i/4)))

An erased branch takes no part: a (+) erased = a, and erased (+) erased = erased. The sum is formed as a tree, S = (D0 (+) D1) (+) (D2 (+) D3), and::

    combined = 0                                                   when S is erased or the carrier is not trusted
    combined = min(max((S - COMB_OFFSET) >> COMB_STEP, 0), 63)     otherwise

The differences D_b - CSI_OFFSET and S - COMB_OFFSET are formed at full width (11 bits signed), so they never wrap. With the reset INPUT_SHIFT of 10, D is about 16 log2(SNR) + 109, so the reset offsets of 112 map about 0 to 23 dB of SNR onto weights 0 to 31.

T, from i = 0: 16, 14, 12, 11, 9, 8, 7, 6, 5, 4, 4, 3, 3, 2, 2, 2, 1, 1, 1, 1, 1, 1, 1, 0, 0, 0, 0, 0, 0, 0, 0, 0.

These are the rules of csi_top, csi_top_eco and csi_top_compact (CONFIG.REVISION 0). csi_top_compact_eco raises the lower clamp of both weights to 1 and keeps 0 for erasures (Metal-only ECO csi_top_compact_eco below).

Sequencing
----------

Protocol errors
~~~~~~~~~~~~~~~

The sequencer follows the sideband through four states: idle (after a restart, waiting for a symbol start), run (a symbol is open), end (the symbol's last carrier was taken) and abort (after an error, waiting for a symbol start). A carrier presented with ``br_symbol_start``, index 0 and a legal mode is an accepted symbol start in every state but during a March run. It opens a new symbol, which takes its mode, and the sequencer is in run from that carrier on. The carriers of a symbol are its start carrier and every carrier taken in run after it, up to its last carrier or the first error.

The pilot phase of a symbol is the index modulo 12 of its first pilot, which must lie at carrier 0, 3, 6 or 9. After it, every carrier at a multiple of 3 with that phase must be a pilot, and no other carrier may be one except the mode's last carrier, which must be a pilot in every symbol (the band-edge continual pilot).

These are protocol errors. A carrier sets the ERROR_CAUSE bit of every row that applies to it, and STATUS.ERROR in the same cycle. A carrier without ``br_symbol_start`` in run is judged by every row at its own index, with its symbol's mode and pilot phase, also when it raises JUMP or MODE_CHANGE. A carrier with ``br_symbol_start`` raises only START_INDEX, MODE_ILLEGAL and EARLY_START.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - cause
     - case
   * - GAP
     - in run, a cycle without a carrier
   * - JUMP
     - in run, a carrier without ``br_symbol_start`` whose index is not the previous index plus one
   * - PAST_LAST
     - in end, a carrier without ``br_symbol_start``
   * - START_INDEX
     - in any state, a carrier with ``br_symbol_start`` and an index other than 0
   * - EARLY_START
     - in run, an accepted symbol start (the open symbol is cut short)
   * - MODE_CHANGE
     - in run, a carrier without ``br_symbol_start`` whose ``br_mode`` differs from the symbol's
   * - PILOT
     - a carrier of a symbol that breaks the pilot rule above: a pilot off the phase or off the multiples of 3, a non-pilot where the phase needs a pilot, the mode's last carrier excepted (EDGE checks it), or no pilot among carriers 0 to 9 (raised at carrier 9)
   * - EDGE
     - a carrier of a symbol at the mode's last index that is not a pilot
   * - MODE_ILLEGAL
     - in any state, a carrier with ``br_symbol_start`` and ``br_mode`` = 0

During a March run the sequencer stays in idle and raises no error. Carriers in idle and abort raise no error other than START_INDEX and MODE_ILLEGAL. A carrier that raises START_INDEX or MODE_ILLEGAL is not accepted, and the sequencer goes to abort. EARLY_START belongs to the symbol that is cut short: the start carrier that raises it is accepted and opens the new symbol.

A carrier is live when it is a carrier of a symbol and raised no error other than EARLY_START, so the first error of a symbol ends its live carriers. An accepted start carrier and a last carrier that raise no other error are live. Only live carriers update the history, the persistence counts, the segment levels and the counts. STATUS.SYMBOL is set when a symbol's last carrier is live.

Restarts and warm-up
~~~~~~~~~~~~~~~~~~~~

A restart is a core reset, a CTRL.RESTART write, the start of a March run, any protocol error, or an accepted symbol start whose mode differs from the previous accepted symbol's (every start after a core reset). A restart sets the warm-up count to zero. A CTRL.RESTART write, a March start and an error other than EARLY_START also send the sequencer to idle (abort for an error), so the rest of the open symbol is not live. A carrier presented in the cycle of a CTRL.RESTART write or of a March start (both cycles are defined under Trusted carriers) is handled after the restart. It is live only if it is an accepted symbol start, and at a March start no start is accepted. During a March run the sequencer is held in idle and accepts no symbol start. The first start that can be accepted after the run is the one presented in the cycle in which ``bist_done`` is first presented high, or later.

A symbol is a warm-up symbol when the warm-up count is below four at its start. A warm-up symbol takes each pilot's power directly into its column and writes persistence counts from zero, and its carriers are not trusted. When a warm-up symbol's last carrier is live the count rises by one, and STATUS.WARM is set when it reaches four. From the second warm-up symbol on, a symbol's pilot phase must be its predecessor's plus 3, modulo 12. If it is not, the count goes back to zero when the first pilot is taken, and this symbol becomes the first of the four again. A symbol that is cut short by an error leaves the count at zero, whether it was a warm-up symbol or not. STATE gives the count, and STATE bit 2 (warm-up) is 1 whenever the count is below four.

So after four warm-up symbols every column of the mode has taken a pilot, and every word in use has been written. Every error starts a warm-up, not only one during warm-up. We chose this because an aborted symbol leaves its SRAM words partly updated and its read schedule cut short. After four warm-up symbols no output depends on those words, whatever was written between the error and the next symbol start.

Trusted carriers
~~~~~~~~~~~~~~~~

A clearing event is a protocol error raised in run (in the cycle of the offending carrier, or of the missing one for GAP), or a CTRL.RESTART write or the start of a March run while the sequencer is in run. A carrier is trusted when it is live, its symbol is not a warm-up symbol, and no clearing event happens in the cycle in which it is presented or in the CLEAR_DEPTH = 3H + 3 cycles after. The window and the interpolation of a carrier reach at most 3H + 2 carriers ahead, and the detector 8, so every carrier whose result could depend on a column at or after the event is cleared. Events in end, idle and abort clear nothing, because a completed symbol mirrors its window at the band edge and reads nothing after its last carrier. A carrier that is not trusted is sent with all weights 0.

The cycle of a CTRL.RESTART write is the cycle in which the core performs it. The cycle of a March start is the second cycle after ``bist_start`` is first presented high.

Settings snapshot
~~~~~~~~~~~~~~~~~

The sequencer copies the working settings (PILOT, COEF0, COEF1, NBI, WEIGHT and CTRL.NB_ENABLE) into a snapshot at each accepted symbol start, in the cycle in which the start carrier is presented, unless CTRL.HOLD is 1. A core reset loads the snapshot and every stage's copy with the registers' reset values. Each stage loads its own copy from the snapshot when the symbol-start marker reaches it, so every carrier of a symbol, and every window computed for it, uses one set of settings. A write to a register in the snapshot cycle is seen from the next snapshot.

Carrier timing and latency
--------------------------

Carriers of a symbol arrive in consecutive cycles. The pipeline has no stall: every stage moves every cycle and carries a valid bit, so the latency is fixed in cycles. The window needs columns up to H ahead, that is 3H carriers, and the interpolation one more column, so the worst carrier (d = 1) waits 3H + 2 carriers for its data. The window of a column is summed in two phases a cycle apart on one multiplier, so the window schedule takes columns three cycles apart. Only live carriers at multiples of 3 are columns of the schedule, so a carrier that no symbol takes (in end, idle or abort, a start that is not accepted, or one during a March run) never displaces a phase of a column that a trusted carrier uses. A symbol's first column is summed one cycle late, so that it never meets the last column of the symbol before it.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - step (5 taps, as built)
     - cycles
   * - input registers
     - 1
   * - pilot error, squares in two multiplier stages
     - 4
   * - history read alignment and IIR update
     - 2
   * - window and interpolation look-ahead (3H + 2)
     - 8
   * - window sum (pre-add, multiply, adder tree)
     - 3
   * - interpolation
     - 2
   * - log2 and weight
     - 3
   * - combiner and output registers
     - 4
   * - total, against 33 allowed at 5 taps
     - 27

The latency from the cycle in which a carrier is presented to the cycle in which its CSI word is presented is LATENCY = 21 + 3H cycles: 27 at 5 taps, 30 at 7 and 33 at 9. Each added pair of taps adds 3 cycles, as does the allowance of the specification (36 cycles at 7 taps).

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 14 38 10 38

   * - memory
     - macro
     - per branch
     - layout
   * - history
     - RM_IHPSG13_1P_512x64_c2_bm_bist (784.48 x 191.34 um)
     - 1
     - column c at word c / 4, bits 16 (c mod 4) + 15 down to 16 (c mod 4); 469 words in mode 3
   * - persistence
     - RM_IHPSG13_1P_256x64_c2_bm_bist (784.48 x 118.78 um)
     - 1
     - carrier k at word k / 32, bits 2 (k mod 32) + 1 down to 2 (k mod 32); 176 words in mode 3

Each word is read once and written once per symbol. A word that continues a symbol is read as its first carrier is taken: the read of history word w is sampled by the macro one edge after carrier 12w is sampled, because the wrapper's control registers are loaded at the edge that samples the carrier, and its data is in a read register from the next edge, ahead of the pilot error power of carrier 12w. Persistence word w is read in the same way from carrier 32w. An accepted symbol start always reads word 0 of both memories, also after an aborted symbol, but later: history word 0 is sampled by the macro two edges after the start carrier and lands three edges after it, and persistence word 0 is sampled five edges after it and lands six edges after it. Both still land ahead of the start's own column at stage 5 and its own carrier at stage 16. Each memory has two read registers. A word takes the register that the word before it did not take, and every carrier carries the number of its word's register. A history word is last used by its column 4w + 3 (carrier 12w + 9) at stage 5, and a persistence word by its carrier 32w + 31 at stage 16, both after the next word has landed. The delay of word 0 keeps a start from reloading a register that a trusted carrier of the symbol before still uses. After a clearing start only the carriers presented ten or more cycles before it are trusted. Their windows reach columns presented up to two cycles before the start, which use their register at stage 5 up to two edges after it, and their persistence words are used at stage 16 up to five edges after it. So two or three starts in a row, or a start soon after an error, find both registers free for word 0, and at a boundary without an error the last word and word 0 of the next symbol are in different registers. Every read that a trusted carrier needs is made before a March run's first access, which comes four cycles after the run starts, since a carrier is trusted only when no March run starts in the nine cycles after it. A word is written back after its last column or carrier has been updated, to an address counted when the word completes, because the read address may already hold the next symbol's word 0. Write-backs wait in a two-word buffer and lose to reads, and a port makes at most one access a cycle. Pending writes are dropped at any error, restart or March start, and no write is made until the next accepted start. A write-back that was already decided for the cycle of a March start is still made. Positions of a word that a mode does not use (persistence bits past LAST) are written as 0.

A_BM is tied high, A_DLY to 1, and the A_BIST port is unused with A_BIST_EN low, so each macro has one clock pin. The wrapper selects the March engine's or the datapath's access of the next cycle and registers it beside the macro, so that registers drive A_MEN, A_WEN, A_REN and A_ADDR. A_DIN is selected by ``macro_march``, the registered copy of the March state. The wrapper compares its own read register 0 with the engine's expected value, so that one bit a memory, not 64, travels back to the engine. Contents are not reset. A warm-up writes every word in use before it is read for a trusted carrier.

Clocks, resets and crossings
----------------------------

``core_clk`` (8.695 ns) clocks the datapath, the SRAMs, the register file and the March engine. ``fab_clk`` (20 ns, asynchronous) clocks only the AHB slave and its half of the bridge. Both run at 40 ns from one tester clock in scan shift.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - crossing
     - scheme
   * - request level, fabric to core
     - two-flop synchronizer (resets to 1, so a request must be seen low after a core reset)
   * - held address, write data and direction
     - qualified by the synchronized request
   * - acknowledge level, core to fabric
     - two-flop synchronizer, resets to busy
   * - held read data
     - qualified by the synchronized acknowledge
   * - interrupt level, core to fabric
     - two-flop synchronizer
   * - core reset state, core to fabric (core-down flag)
     - two-flop synchronizer before any slave logic
   * - ``core_rst_n``
     - eight-stage reset synchronizer, asserted at once, bypassed in ``test_mode``
   * - ``bist_start``
     - two-flop synchronizer, reset to 1

Crossings are bounded in the SDC by ``set_max_delay 8.695 -ignore_clock_latency`` with hold removed, never by clock groups. What each reset alone does is in doc/interface.rst (Resets).

Modes and test
--------------

``func`` has ``test_mode`` and ``scan_en`` at 0. ``shift`` has both at 1 and both clocks at 40 ns. Every flip-flop is replaced by a scan flip-flop after synthesis, and the flow stitches eight chains by placement, equal in length within 2%. The csi_top integration notes give each level's chain lengths (Test). The fabric-domain flops close chain 7 behind a lockup latch (sg13g2_dllrq_1). Every clock gate is a ``csi_clock_gate`` instance (sg13g2_slgcp_1) with its test enable on ``scan_en``, and synthesis infers none. Gates sit per branch and per stage on the pipeline's valid bits, and each delay line sits under one gate per branch. In ``test_mode`` the core reset synchronizer is bypassed so that the tester owns the reset.

Size
----

The first synthesis (runs/r01_first_synthesis.rst) gave 71,915 cells at 7 taps and 69,437 at 5 taps, with 11,366 flip-flops and 1.071 mm2 of cells before scan. Both are more than twice the planned 32,000, so WINDOW_TAPS was set to 5, the accepted size nearest the plan. The first estimate of about 32,000 cells did not count the look-ahead delay lines and the per-branch state in full; the planned size is therefore the first synthesis at 5 taps, about 69,400 cells. The design was neither padded nor cut to meet either figure. The locked cell count (140,000) is a ceiling on the synthesized size, twice the planned size, and the locked die area (at most 3,400,000 um2) holds the frozen outline. The synthesis of the frozen RTL (commit 56a2256, build/csi_top/synth_stat.txt) gives 70,376 cells and 1.078 mm2 before scan; scan flops raise the cell area to 1.242 mm2.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 56a2256, after the last changes that the layout runs called for: the March compare moved into the memory wrappers (runs/r04_global_route.rst) and the index checks decoded as the index is taken (runs/r07_route_repair.rst). From here an RTL change needs a reason from a report, a review finding or a failing test, and is recorded with it. The outline is fixed with the freeze: at 53% utilization and 1.6:1 the frozen synthesis gives a core of 2,304.00 x 1,440.18 um (3.318 mm2) inside a die of 2,324.16 x 1,462.86 um (3.400 mm2).

After the freeze the RTL was changed once, because the sign-off run r09 (runs/r09_first_signoff.rst) missed setup at the slow corner by 1.292 ns on the enables, write enables and addresses of all eight SRAMs, and by 0.80 ns on the persistence field that selects each detector's buffer word. The SRAM pins were driven from the sequencer's carrier checks through buffer chains of up to 2 mm, then through the March select in each wrapper, and the macro's setup time (0.48 ns) came on top. Each memory wrapper now holds its own control registers (``macro_enable``, ``macro_write``, ``macro_read`` and ``macro_addr``, with ``macro_slot`` and ``macro_march`` beside them), which drive the macro pins with no logic in between. They are loaded one cycle ahead with the access that the sequencer or the March engine will make in the next cycle. For this the sequencer checks each carrier as it is taken into the input registers, against the state it will meet there, so that the check results are registers. A carrier can continue a symbol only with the index after the previous one, and that index is decoded one cycle earlier (``expect_*``), so the look-ahead for a live carrier needs one compare on the branch index. The persistence field of stage 16 is likewise registered a cycle ahead, one copy for each branch's detector. Latency, throughput and the read and write-back schedule are unchanged, and the bench passes without a change. The one difference is the cycle in which a March run starts (review finding M14). The changed RTL synthesizes to 71,677 cells and 1.091 mm2 before scan, against 70,376 cells and 1.078 mm2 at the freeze, and the outline stays as frozen.

With the SRAM controls registered beside the macros, the branch input paths became the worst in the block. They arrive 3.5 ns into the cycle, cross from the west pins to the sequencer, and end in the sequencer's look-ahead registers or, through the read decision and the address select, in the wrapper registers about 1 mm away. At global route in run r12 they missed setup at the slow corner by up to 0.56 ns (TNS -11.9 ns, 59 endpoints). We changed the RTL a second time for this. The schedule, the latency and everything seen at the ports and registers are unchanged:

- The checks of a carrier that continues a symbol are made on the ``expect_*`` decodes alone, so they depend only on registers. What the branch inputs meet is the index compare, the mode compare and the kind select. ``error`` is taken from these checks too. A continuing carrier that fails a check at its own index must differ from the expected index and so raises JUMP as well, so the OR of the causes is the same.
- The nine cause bits reach only the status, one cycle after ``error``, so they are now decoded from the input and state registers in that cycle, with one new register (``follows``) for the index compare. Modulo 3 of the branch index now feeds only registers, and is computed as a tree of base-4 residues instead of a chain of adders.
- Each wrapper selects its next access with the read decision last, between the write-back or March access and the read address, which are ready early. The sequencer never reads while ``bist_active`` is high, so a read needs no March select. ``macro_slot`` is loaded with the slot of the next read whether or not a read follows, because only a read uses it.
- Synthesis treats the branch inputs as arriving no later than the registers. To save area it had chained the compares into paths of up to 13 gates, so the partial compares and the carrier checks are kept as separate wires.

Synthesis merges the identical select logic of the four wrappers into one copy, so the select still sits before the wire to the four macros. On the synthesized netlists with no wires, the worst branch input path gains 0.48 ns to the history addresses, 0.75 ns to the persistence addresses, 1.76 ns to ``error`` and 1.77 ns to ``expect_*``, and no longer reaches a cause bit or ``macro_slot``. A trial global route of the new RTL with the flow and constraints of r12 met setup at the slow corner, with a worst slack of +0.028 ns and no failing endpoint. every branch input path had at least +0.029 ns there, against -0.561 ns in r12. The RTL synthesizes to 71,286 cells and 1.087 mm2 before scan, and the outline stays as frozen.

A third change touches no function. The sign-off comparison of r14's final netlist with the RTL could not pair 213 registers (runs/r14_clean_rebuild.rst). Synthesis had recoded the sequencer's state ``seq_state`` to one-hot and kept an unnamed binary copy of it for the cause decode and the SRAM look-ahead, so neither the one-hot registers nor the copy matched the RTL's state register, and every register whose next state reads the state could not be proved. ``seq_state`` now carries ``fsm_encoding = "none"``, which keeps its two binary registers under their own names. A scratch miter of the sequencer's RTL against a resynthesis of it with the generic steps of flow/synth.tcl (ABC dprove, reset held in the first step; not kept in the repository) found the two equal, and failed when one cause bit was changed on purpose. That proof covers the sequencer alone and not synth.v itself. On r17, the first run with the change, the sign-off command's ``rtl`` check paired every register and passed (runs/r17_state_encoding.rst).

Floorplan
---------

We define utilization as standard-cell area after scan over core area less macro area. The eight macros take 0.973 mm2. At 53% the core is 0.973 + 1.242 / 0.53 = 3.32 mm2, which at 1.6:1 and snapped to the rows (3.78 um) and sites (0.48 um) gives the frozen core of 2,304.00 x 1,440.18 um inside a die of 2,324.16 x 1,462.86 um (flow/floorplan.tcl holds it since the freeze, and the floorplan check compares it). The command's utilisation_pct, which counts the macros too, is 66.8% for this outline.

- Four macro rows, one per branch, b0 at the north core edge to b3 at the south. In each row the history SRAM is at the west and the persistence SRAM at the east, with a 40 um spine between them for the clock trunk, register fan-out and the CSI gather.
- Rows b0 and b2 are R0 with pins facing south, rows b1 and b3 MX with pins facing north. Band A (332.4 um) lies between b0 and b1 and holds both branches' logic, band B between b2 and b3. The history macros of b1 and b2 stand back to back with their 5 um halos meeting, and in every row the persistence macro lines up with the history macro's back. The room that its shorter height (72.6 um less) leaves therefore opens on the band in front of its pins. A channel between b1 and b2, or a pocket behind a persistence macro, filled with band logic whose wires could reach the band only around the macros, and global routing overflowed or took detours of up to 1 mm there (runs/r04_global_route.rst, runs/r05_first_route.rst).
- The west strip (463.7 um) takes the branch inputs, input registers and pilot error logic. The east strip (231.4 um) takes the weight units, the combiner and the output registers. The strips share what the macro columns leave in the plan's 225:112 ratio. The sequencer, register file, AHB slave, March engine and reset synchronizer are placed freely.
- The spine passage, the 40 um of spine beside the inner wall of b1 and b2 macros with their halos, holds no cells and keeps Metal2 for wires: it is the only way between the bands near the middle of the core. Clock gates whose registers lie on both sides of the wall are cloned, one copy on each side.
- Halos are 5 um on the backs and sides of the macros and 10 um on the pin edges.
- Pins are on Metal2 north and south and Metal3 west and east, only where no macro lies behind them: branch inputs west in branch order (b0 north), CSI east, AHB north over the east strip, the clock at the foot of the spine, and reset, scan and BIST south over the east strip.
- Signals use Metal1 to Metal5. The grid is Metal1 followpins, Metal5 straps across the SRAMs' Metal4 supply pins (2 um at a 20 um pitch), and TopMetal1 straps over the whole core (2.2 um at a 75.6 um pitch), which are the block's supply pins. TopMetal2 is left to the chip.
- The clock enters at the south end of the spine, and its tree is derived in Clock tree below.

Clock tree
----------

Each clock has one buffered tree from its pin. Every register and SRAM clock pin sits at the same depth below a trunk, a tap for each band, three levels of distribution, a slot (a clock gate, or a buffer in a gate's place), a driver and a leaf buffer. Early branches are then delayed by padding buffers until every branch meets the latest. The tree is built by flow/clock_tree.tcl from the placed database, which it finds by query: the clock ports, the clock gates (sg13g2_slgcp_1), the registers and the SRAM clock pins. TritonCTS is not used. The figures below are at the slow corner on the placed tree, with the flow's wire estimate (1.23 ohm/um and 0.166 fF/um for clock wires, capacitance scaled by 1.12), late derate included, from run r11.

Sinks
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - sinks (placed database of r09)
     - ``core_clk``
     - ``fab_clk``
   * - register clock pins
     - 11,226
     - 135
   * - behind a clock gate
     - 10,749
     - 75
   * - on the root with no gate
     - 477
     - 60
   * - clock gates in the netlist
     - 245
     - 3
   * - SRAM clock pins
     - 8
     - 0

A gate drives 1 to 398 registers. The registers of one gate lie up to 2.6 mm apart (half perimeter, the sequencer's pipeline gate), and half the gates spread over more than 290 um. A tree below such a gate would be several levels deep for some gates and none for others, and that is where the skew of r09 came from.

Slots
~~~~~

- Every gate is copied until each copy drives at most 64 registers within 300 um (half perimeter), on one side of the inner wall. A copy shares the gate's CLK, GATE and SCE nets and stands at the centre of its registers. This gave 363 copies (361 in ``core_clk``, 2 in ``fab_clk``), so 606 gate slots in ``core_clk`` and 5 in ``fab_clk``.
- Registers with no gate are grouped in the same way, and each group hangs below a sg13g2_buf_2 that stands in the gate's place (58 groups in ``core_clk``, 1 in ``fab_clk``).
- Each SRAM clock pin has a slot of its own, so it is clocked at the registers' latency and not on a separate macro tree.

The slot's only load is its driver, a sg13g2_buf_8 beside it (8 fF plus a few um of wire), so sg13g2_slgcp_1 stays far below the 30 fF at which it would break the clock-pin slew. The driver feeds at most 8 leaf buffers (sg13g2_buf_8), and each leaf drives at most 8 sinks. The fanout limit of 8 of the kit's Liberty therefore holds on every clock net. The arrivals within one slot differ by at most 33 ps.

Top tree
~~~~~~~~

The 672 core slots are split at the inner wall into the half of band A and the half of band B. Each half is one subtree with fanouts of 4, 4, 4 and 8 (512 slots at most), split at every node across the longer side of its slots into parts of equal count. Every node stands at the centre of its children. The nodes are sg13g2_buf_16, except the last level, which drives 8 slots and is sg13g2_buf_8.

- The root buffer (sg13g2_buf_16) stands at the ``core_clk`` pin at the foot of the spine.
- One trunk repeater stands in the spine just below the passage, 500 um up. It feeds the tap of band B back down the spine and the tap of band A through the passage (556 um). The passage holds wires only.
- Each tap is the top node of its half and stands in the spine at the height of its band.
- The fabric tree has a root at the ``fab_clk`` pin (north edge, over the east strip) and one node of up to 8 slots, with the same slots, drivers and leaves.

Every clock net is routed on the default rule. In r11 and r12 the trunk and the first level below each tap carried double width and spacing (12 nets), but the extraction of r12 left 4 of them open at some of their pins, which the sign-off parasitics check fails, and the global route had put them mostly on Metal2 and Metal3 anyway, because every clock net may use Metal2 to Metal5. The delays below assume the lower layers.

Stage delays
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 36 24 14

   * - stage (r11, paths into band A's half)
     - load
     - delay (ns)
   * - port to root, with the SDC's sg13g2_buf_2 drive
     - root input, a few um
     - 0.05
   * - root to trunk repeater
     - 500 um
     - 0.19
   * - trunk repeater to tap of band A
     - 556 um and the tap of band B
     - 0.21
   * - tap to level 3
     - 4 nodes, up to 780 um away
     - 0.29
   * - level 3 to level 2
     - 4 nodes, up to 470 um away
     - 0.29
   * - level 2 to level 1
     - 4 nodes
     - 0.20
   * - level 1 (sg13g2_buf_8) to slot
     - 8 slots
     - 0.15
   * - clock gate to driver
     - one sg13g2_buf_8
     - 0.19
   * - driver to leaf
     - up to 8 leaves
     - 0.19
   * - leaf to register
     - up to 8 clock pins
     - 0.16
   * - total through a gate, without pads
     -
     - 1.92

The wire itself adds little. A 500 um trunk segment is 93 fF and 615 ohm at the estimate, so its own RC is about 30 ps, and on Metal4 or Metal5 (0.44 ohm/um, half that with the double-width rule) about 10 ps. Most of each stage is the buffer charging its wire and loads. The levels differ mainly in the wire that each node drives. The bands are nearer the pin than the far ends of the strips (up to 2.7 mm from the pin, Manhattan), so the branches toward the spine arrive early.

Balance
~~~~~~~

Before padding, ``core_clk`` arrives between 1.50 and 2.08 ns at the slow corner. The tree is then balanced from the slots upward, one level at a time and measured again after each level. Below each node, a child whose sinks' mid-range lies 84 ps or more ahead of the latest child's gets sg13g2_buf_2 pads ahead of its input. A pad adds 0.10 to 0.19 ns at the slow corner, with its load and input slew, so a pad is only added where it cannot overshoot by much. Run r11 added 220 pads, most of them ahead of slots.

The fabric tree is then padded at its root (chained pads of 0.11 ns) until its mean register arrival meets the core's. In shift both pins come from one tester clock, and the crossings between the domains then see matched clocks.

Expected figures
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure (r11)
     - placed tree
     - global route
     - target
   * - ``core_clk`` insertion at slow (ns)
     - 1.93 to 2.25
     - 1.83 to 2.22
     - 2.7 at most
   * - ``core_clk`` skew at slow (ns)
     - 0.32
     - 0.39
     - 0.6 at most
   * - ``core_clk`` skew at fast (ns)
     - 0.15
     - 0.19
     -
   * - ``fab_clk`` insertion at slow (ns)
     - 2.03 to 2.09
     - 2.04 to 2.09
     - 2.7 at most
   * - mean register arrival at slow, core and fabric (ns)
     - 2.10 and 2.07
     - 2.06 and 2.11
     -

The placed figures are the flow's own estimate. The global-route figures are the clock report on the global-route estimate of each corner, with the means from the flow's estimate. We keep about 0.5 ns of insertion and 0.2 ns of skew in hand for detailed routing, extraction and the flow's later buffers. The residual skew comes from the quantum of the pads and from wire that the pads correct at the slow corner only, since a pad's delay scales with the corner and a wire's hardly does. At the fast corner this leaves a few back-to-back pairs between neighbouring slots above 0.1 ns (4 at global route).

Budgets at the slow corner
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - path
     - budget
   * - SRAM read, 6.48 ns clock to output plus 5% derate, setup and 0.26 ns uncertainty
     - leaves about 1.5 ns for wire and skew to the read register next to the macro
   * - input ports
     - 8.695 - 3.5 - 0.26 = 4.9 ns to the input register
   * - output ports
     - 8.695 - 3.9 - 0.26 = 4.5 ns from the output register
   * - AHB inputs and outputs
     - 20 - 9 = 11 ns to the first register (10.7 ns with uncertainty), 10 ns from the output registers
   * - clock
     - 2.7 ns insertion, 0.6 ns skew, 0.5 ns transition (150 ps at typical on clock pins)
   * - data transition
     - 1.0 ns, repaired with margin toward the later revision's 0.75 ns
   * - hold
     - 40 ps uncertainty, repaired with about 10 ps of margin; all hold buffers under 8% of cell area
   * - static IR drop
     - 3% per rail, shared with the chip grid above the block

Derivative csi_top_compact
--------------------------

csi_top_compact is release 1.0's design in a smaller outline, for a chip floorplan that gives the block less area. RTL, clocks, modes, port names and pin sides are the base's, and so is the netlist but for the 45 flops that its synthesis drops (Synthesis below). It is a new tapeout, so it is signed off directly at the production stepping's limits (hold uncertainty 60 ps, data transition 0.75 ns), and its die must stay at or under 3,080,000 um2. It carries spare cells for a later metal-only change. The base and its ECO revision keep their 53% start and frozen outline and stay buildable as released. The derivative runs the same flow scripts with its own settings (mk/levels.mk), in its own build folder, with its own constraints (the base's with the two limits changed) and its own sign-off configuration.

Synthesis
~~~~~~~~~

The derivative maps its flops after ABC instead of before (SYNTH_LATE_FLOPS in flow/synth.tcl). ABC proves the inputs of 44 flops constant, the top bits of the carry-save rows of the square trees in the four pilot error units (11 in each: ``channel_sum``, ``received_sum`` and ``error_sum`` bits). Mapped before ABC, as in release 1.0, those flops stay with their data tied low and no reset. They do no work, and they hold their power-up value until their first clock, so the sign-off RTL comparison could settle them only by 20,000 random cycles and not by proof. Mapped after ABC, they are removed, and one more flop is merged with its equal (``u_sequencer.expect_index[0]`` with ``in_index[0]``, which the comparison proves). Everything else in the netlist is release 1.0's.

Outline
~~~~~~~

The derivative starts at 62% on average, by our definition of utilization. Synthesis and scan give 1,255,529 um2 of standard cells and the SRAMs take 973,132 um2, so the core is about 2,025,000 um2 of free area plus the macros, 2.998 mm2.

At 1.6:1 that core is 2,190.24 x 1,368.36 um. The strips run the full core height, so they lose more than the bands: 387.8 and 193.4 um wide, against 463.7 and 231.4 um in the base, while the bands only drop from 332.4 to 296.5 um. Release 1.0's placement (run r17) held these cells in each region:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - region
     - cells at placement, r17
     - at 1.6:1
     - derivative outline
   * - west strip
     - 384,519 um2
     - 72.5%
     - 67.2%
   * - east strip
     - 192,101 um2
     - 72.6%
     - 67.3%
   * - band A
     - 376,871 um2
     - 63.2%
     - 66.6%
   * - band B
     - 376,962 um2
     - 63.2%
     - 66.6%

These are placed cells, repair buffers included, so they read about 5 points above the start. We therefore size the shape from these contents: each region's free area in proportion to what it held. The strips keep the base's 225:112 split, which matches their measured contents (384,519 to 192,101 is 2.00). With the row (3.78 um) and site (0.48 um) grids and the die limit this gives a core of 2,253.60 x 1,330.56 um (4,695 sites, 352 rows, 1.69:1) and a die of 2,273.76 x 1,353.24 um, 3,076,943 um2, 9.5% under the base's 3,399,921 um2. The strips are 430.1 and 214.6 um, the bands 277.6 um, and the start is 62.0%. The command's utilisation_pct, which counts the macros, is 74.3%.

The outline was judged at global route before it was fixed. The trial with this outline (run c01) placed every region between 67.0% and 69.2% and routed globally with no overflow, Metal2 at 64.5% and Metal3 at 62.0% of their derated capacity, against 59.2% and 57.2% in r17. A trial at 1.6:1 (run t16) showed where the strips' cells go when the strips are too narrow: the placer spreads evenly, so it put about 25,000 um2 of west strip logic into the bands, and setup at placement read +0.084 ns against +0.381 ns with the derived outline. The runs' records give the region tables and the overflow figures.

The growth from the start to the routed database was 7.8 points in the base. From 62% it brings every region to about 70%, which is near the limit of what routes on Metal2 to Metal5 beside the SRAM strips.

Floorplan, pins, grid and clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The floorplan script is the base's and finds its objects by query, so the macro rows, halos, spine, spine passage and pins follow the outline:

- Macro rows as in the base, b0 at the north edge. History SRAMs start 430.1 um from the west core edge, the spine is 40 um, and the persistence SRAMs end 214.6 um from the east core edge.
- Pins keep their sides, layers, order and pitch. Each branch's 48 inputs are centred on its macro row at a 2.1 um pitch, and the sideband between b1 and b2. CSI outputs face their rows on the east edge. The AHB pins sit over the east strip at a 1.92 um pitch, as in the base. The clock stays at the foot of the spine, and reset, scan and BIST pins are over the east strip on the south edge.
- The grid keeps the base's straps: Metal1 followpins, Metal5 at a 20 um pitch over the SRAMs, and TopMetal1 (2.2 um at a 75.6 um pitch for each rail) over the core. The TopMetal1 straps start at the base's positions (VSS at x 22.58 um, VDD at 60.38 um); the last is VDD at 2,252.78 um.
- The clock tree is the base's design. The trunk rises from the south pin through the spine. At the clock tree stage of c01 the core clock reached its sinks between 1.789 and 2.151 ns at slow (skew 0.362 ns), against 1.850 to 2.173 ns in r17.

Timing at the production limits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Hold is repaired to the 60 ps uncertainty with 10 ps of margin in the flow at both corners, in func and shift. The base needed 1,480 hold buffers at 40 ps and its ECO added 101 delay cells for 60 ps, about 1.8% of cell area in all, well under the 8% cap. Data nets are repaired with a slew margin that aims them at about 0.65 ns, so the 0.75 ns limit holds once routed. Setup at slow keeps 0.26 ns uncertainty and 5% OCV.

Branch input paths
~~~~~~~~~~~~~~~~~~

The worst setup path of release 1.0 starts at the sideband pins (``br_index``, ``br_kind`` and the rest), passes the sequencer's index and kind decode, and ends at an address register beside a branch 0 SRAM. It is the first path that a later increase of the chip's input delay breaks. Its length is set by the floorplan. The sideband pins stand on the west edge between rows b1 and b2, and the address pins of the branch 0 macros face band A, so the path must cross the west strip and the history column and rise past row b1. That is about 2.1 mm at the least in the derivative's outline, about 0.1 mm less than in the base, because the west strip and the bands are narrower. The decode serves the address registers of all eight macros, from branch 0 at the north edge to branch 3 at the south. The placer puts it at the top edge of band B, under the persistence macro of branch 2, which makes the branch 0 path about 2.5 mm in run c02. In band A it would shorten that path to about 2.1 mm but lengthen the branch 3 path to about 2.6 mm. The middle, where all four legs would be short, lies under the macros of rows b1 and b2 and in the spine passage, which stays free of cells. The derivative therefore relies on its outline and on the post-route ECO stage, which repairs setup again once the rerouted wires are extracted (run c03 missed these paths by 0.072 ns before that). A point beside the pins lies on a shortest path to every register that the decode loads, and run t17 fenced the decode there (runs/t17_sideband_fence.rst): its cells and the sequencer registers that the sideband loads were placed in an exclusive region at the west core edge, centred on the pins. The legs to the history registers of branches 0 and 1 became a third as long, but their slack did not move, and the persistence and sequencer legs lost 0.04 to 1.16 ns, so that the worst sideband path read -0.056 ns at the clock tree stage against +0.179 ns in c06. The path is set by the decode's depth (up to ten cells, 2.7 ns at slow) more than by its wire, which is about 2 mm wherever the decode stands; the fence kept the input and repair buffers out of the region; and from beside the pins the persistence legs take the channel between rows b1 and b2, where no repeater can stand. The decode therefore stays where the placer puts it, and this path is not kept short by placement: in the release run (c06) it runs from ``br_index[10]`` to ``g_branch[0].u_hist.macro_read`` at +0.099 ns at slow, and it stays the first path that a later increase of the chip's input delay breaks (an open item). Shortening it takes a shallower decode or a register at the pins, both changes of the RTL.

The post-route ECO stage is the base's, with two changes that the derivative's runs showed were needed (design review, R18 and R19). A load pin that is still over its transition limit on the extracted wires after a round's repairs gets a repeater half way along the routed wire, and a further round checks it, up to three rounds: repair_design rebuffers on Steiner estimates, which miss a wire that detours round an SRAM column (run c04: 426 fF routed against 255 fF estimated, 0.773 ns at two macro_read registers). And the derivative's stage reads its SDC again on each extraction (ECO_PORT_BUDGETS=extracted), because the port budgets follow the registers' mean clock arrival, which the stage had read before any parasitics, 0.051 ns better than the sign-off command on the branch input paths (runs c04 and c05). The base's stage reads its SDC once, as released.

Back-to-back pairs
~~~~~~~~~~~~~~~~~~

The clock tree is the base's design, and it leaves the same kind of miss: it balances each node's children by their mid-range, so the leaves still spread over about 0.17 ns at fast, and a back-to-back pair whose registers hang below leaves at the two ends of that spread goes over the 0.1 ns budget. In the release run c06 two pairs did, at 0.103 ns: ``power_14[2]`` and ``power_14[3]`` of branch 0's interference detector hung on a leaf of one copy of their stage's clock gate that a balancing pad had made 0.07 ns later than the leaves of the gate's other copies. The derivative therefore has a stage after the post-route ECO stage (flow/pairs.tcl). On the routed database, with the flow's extraction at fast, it moves a register of each pair over 0.09 ns to another leaf below a clock gate with the same enable (a copy of its own gate, or the same stage's gate in another branch, since the stage enables are shared) or, for a free register, below the same clock root, whose arrival brings every pair of that register within 0.09 ns. It changes connections only: no cell is added, resized or moved, a leaf keeps the fanout limit of 8, and a register moves at most 150 um from its new leaf's buffer. The changed clock nets are routed again as in the ECO stage, and the pairs are measured again. On c06's ECO database it moved 8 registers to 7 leaves, with no router marker and no antenna net, and left the worst pair at 0.095 ns (run p19); the release run c07 made the same moves, and the own clock check read 0.095 ns on the sign-off command's parasitics. The base keeps its released flow, which has no such stage.

Spare cells
~~~~~~~~~~~

A spare group holds a two-input NAND, a two-input NOR, an inverter, a buffer and a two-input mux (drive 1, 12.0 um side by side in one row) and a scan flop with reset (sg13g2_sdfrbp_1) in the row above. The groups stand at the centres of a grid laid at about 135 um over the west strip (30 groups), the east strip (20), each band (24), each pocket that a persistence macro leaves on its band (6), and the spine beside rows b0 and b3 (1), so every register has a group within about 150 um. The 124 groups take 14,174 um2, 1.13% of the standard-cell area.

- flow/spares.tcl creates them after the power grid and before placement, fixed in place (FIRM) and without dont_touch. Gate inputs and the flop's data are tied low, its reset high, and gate outputs are left open. The placement stage splits and shares the ties like any others.
- Spare flops hang on the core clock like free-running registers, so the tree builder puts them on free leaves. Scan stitching puts each next to the register nearest to it, so their scan hops are short and the chains stay within 2%.
- The clock tree stage sets dont_touch on the spare gates once the tree is built and the ties are shared. The spare flops stay free like every register: their scan enable and scan data nets are still repaired later (scan enable buffers, shift-mode hold cells), and the resizer stops on a dont_touch load pin (RSZ-3006). It never removes a register.
- make writes the spare list (name, cell, origin) from the final database (``make spare-list``), and the integration notes summarize it.

Metal-only ECO csi_top_compact_eco
----------------------------------

csi_top_compact_eco (release 1.2) is the derivative with two functional changes made in metal alone, on its spare gates: weight 0 is kept for erasures, and CONFIG gains a read-only REVISION field. Latency, throughput, ports, pins, settings, the outline and the clock tree are release 1.1's. The level has the top module ``csi_top``, the derivative's limits, and its own sign-off configuration and design description, which read the RTL and the reference model with the patches in eco/ applied to a copy. Release 1.0's two revisions have no spares and release 1.1 is already on masks, so all three keep the rule of Weights above.

Why weight 0 is reserved
~~~~~~~~~~~~~~~~~~~~~~~~

The chip's outer decoder takes a combined weight of 0 as an erasure flag. The bytes that such a carrier carries are marked as erasures for the RS(204,188) decoder, which corrects at most 8 byte errors or 16 erasures in a packet. The chip's combiner likewise counts a branch of weight 0 as absent. Under the earlier rule a carrier that is only weak also gives 0, and weak carriers are far more common than narrowband interferers, so they would use up a packet's erasure budget. In the new revision a branch weight of 0 therefore means an erased branch, and a combined weight of 0 four erased branches, or in either case a carrier that is not trusted.

Rule
~~~~

For a trusted carrier::

    weight_b = 0                                                 when branch b is erased
    weight_b = min(max((D_b - CSI_OFFSET) >> CSI_STEP, 1), 31)   otherwise

    combined = 0                                                 when S is erased (all four branches erased)
    combined = min(max((S - COMB_OFFSET) >> COMB_STEP, 1), 63)   otherwise

A carrier that is not trusted still gives 0 in every field. D_b, S, the offsets and the steps are those of Weights above, and only the lower clamp moves from 0 to 1. So the combined weight is at least 1 unless all four branches are erased.

Revision field
~~~~~~~~~~~~~~

CONFIG[11:8] is a read-only field REVISION, from which the chip's software selects the meaning of weight 0. It reads 0 in csi_top, csi_top_eco and csi_top_compact, where these bits were always 0, and 1 in csi_top_compact_eco. It is made from spare gates beside the read-data registers, on the address decode that CONFIG already uses. ID does not change.

Method
~~~~~~

We start from release 1.1's final database, never from a rebuild that might differ from the masks. Such a start would pass the frozen check, which compares only with its own start, and still give metal masks that do not fit the wafers. The ECO's make target therefore compares the start's final.odb, final.def and final.gds with the SHA-256 in the Release 1.1 record (the GDS without the dates that KLayout writes into its headers at every stream) and stops when one differs. Release 1.1's RTL, scripts, cases and databases stay as they are.

- Only spare gates are reconnected: two-input NAND and NOR, inverter, buffer and two-input mux. The change adds no state, so the spare flops stay as they are.
- The clock tree stage set dont_touch on every spare gate. The ECO clears it on the spares that it uses and sets it again when they are connected.
- Only the nets whose pins change are routed again.
- No cell is added, removed, resized or moved. Fillers, taps and ties keep their masters, places and orientations.
- A hold miss on a new path is repaired with a spare buffer. Diodes are base-layer cells, so a rerouted net that breaks the antenna ratio is repaired by a layer change in its route.
- TopMetal1, the grid's top layer, keeps its shapes, and TopMetal2 stays empty because it belongs to the chip.
- Timing is the derivative's: setup at slow with 0.26 ns uncertainty and 5% OCV, hold to 60 ps in func and shift at every corner, and 0.75 ns transition.

The sign-off configuration's frozen table holds the base layers, ports, pins and their order, the outline, the clock tree and every shape on TopVia1, TopMetal1, TopVia2 and TopMetal2 against release 1.1's database. Its goals allow no cell added, removed, resized or moved.

Spare budget
~~~~~~~~~~~~

We count the gates from the logic that each change needs on release 1.1's netlist. The clamp at 0 and the erasure both leave a weight register's D nets at 0, so bit 0 takes a mux: its own D net where the higher bits are not all 0, and the inverted erased flag where they are. The zero test of bits 4 to 1 is two NOR2 and a NAND2. The combiner's zero test covers five bits and takes a third NOR2, with the all-erased flag from the register before. REVISION is one mux on bit 8 of the read data whose select and second input are both CONFIG's decode, which makes an OR without a tie.

.. list-table::
   :header-rows: 1
   :widths: 52 12 12 12 12

   * - change
     - NOR2
     - NAND2
     - inverter
     - mux
   * - branch weight unit, each of four
     - 2
     - 1
     - 1
     - 1
   * - combiner
     - 3
     - 1
     - 1
     - 1
   * - REVISION
     -
     -
     -
     - 1
   * - total
     - 11
     - 5
     - 5
     - 6

The 124 spare groups hold 620 gates, so the ECO uses about 5% of them. Nearness matters more than the count. The 26 weight and combined registers have 8 spare groups within 150 um, in two clusters (branches 0 and 1 and the combiner reach one, branches 2 and 3 the other), and 15 within 250 um. Eleven NOR2 are needed against the eight nearby, so the patch is written for the kinds at hand:

- A mux whose select is also its second input passes that input while it is high, which is an OR. With an inverter behind it, it stands in for a NOR2.
- The patch gives each kind's gates the spares within the smallest distance that serves them all, and turns the farthest NOR functions into a mux and an inverter while any NOR2 would lie beyond a group pitch (150 um).

Setup slack at the 26 D pins is +4.1 to +4.8 ns at slow in release 1.1, so distance costs little setup. It costs transition: the D nets' own drivers and the spare gates are the smallest cells, and about 200 um of wire on them breaks the 0.75 ns limit at slow. The CONFIG decode's gate lies about 250 um from the read-data register, so a spare buffer beside the gate drives the way. The ECO's run records give the spares used, the nets routed again and the slack and transition at the changed pins.

Masks
~~~~~

Only the metal and via layers on which signal routing lies can change, which is Metal1 to Metal5 and Via1 to Via4 at most. The ECO's run record lists exactly the layers that changed, and these are the masks of release 1.2. TopVia1, TopMetal1, TopVia2, TopMetal2 and every base layer do not change.

Verification
~~~~~~~~~~~~

The testbench is locked and reads each case's stimulus and expected words by name. The new rule changes words in every replay case, so the ECO's bench runs have their own cases:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - case
     - content
   * - rev1_workload, rev1_modes, rev1_errors, rev1_settings, rev1_nbi, rev1_bist_reset
     - the stimulus of the released case of the same name without the prefix, with expected words from the patched model
   * - rev1_erasure
     - trusted carriers whose SNR lies below the offsets, with one, three and four branches erased, and a CONFIG read. It must fail on release 1.1's RTL and pass on the patched RTL and on the ECO's netlist.

- Release 1.1's cases are not touched, and its sign-off still runs on them.
- Every rev1 case expects each word in the cycle of release 1.1's case, which shows that latency and throughput did not change. The testbench prints its workload figures only in a run named workload, which the ECO cannot use.
- The ahb run stays in the ECO's bench list. It compares CONFIG with 0x00000045 on every revision, so it fails at its four CONFIG reads on this revision (design review, R27). rev1_erasure checks REVISION instead.
- Equivalence compares the ECO's final netlist with the patched RTL (rtl) and with a synthesis of the patched RTL at the derivative's settings (equiv). Coverage and mutants run on the patched RTL.
- Scan shift, the reset check and the clock targets run on the ECO's database, whose clock arrivals must be release 1.1's.

csi_top_compact_eco laid out from the RTL
-----------------------------------------

Two faults of the RTL at symbol boundaries (design review, R29 and R30) are in every released revision. They are mended in the sequencer alone: the window schedule takes only live carriers as columns (Carrier timing and latency), and word 0 of an accepted start is read later, into the register that the start took (Memories). The mend changes the read decisions that go from the sideband decode to the eight memory wrappers, which is the block's worst setup path (+0.099 ns at slow in release 1.1, Branch input paths), and it needs two new registers there. A patch on spare gates would add a gate and up to a group pitch (150 um) of wire to that path, which has 0.099 ns to spare, so csi_top_compact_eco is laid out again from the RTL instead, with the same function and REVISION as release 1.2, and keeps its own spares for a later change.

- The RTL holds revision 1's weight rule and REVISION field directly, and the model likewise, so the build reads no patched copy. The ECO's patches and scripts stay in eco/ and mk/ and run at release 1.2's commit.
- Level ``csi_top_compact_eco`` runs the flow's scripts with the derivative's settings (outline, spares, pair stage, post-route ECO stage) into its own build folder, and is signed off at the derivative's locked limits.
- Ports, pins, their order and the outline are release 1.1's, so that the block fits in place of releases 1.1 and 1.2. The frozen check compares them with release 1.1's floorplan, which make builds from release 1.1's own commit.
- The cases rev1_window_edge, rev1_read_registers and rev1_boundary_mix send the stimuli of the two faults, and a random mix of starts, errors, restarts and March starts near the end of trusted symbols, with expected words from the model. Each fails on the released RTL and passes on the mended RTL, and each fault is planted again in a copy for the command's faults check, which must see its case fail.
- Latency and throughput do not change. The rev1 replay cases still expect every word in the cycle of the released case.

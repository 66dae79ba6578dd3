csi_top interface
=================

csi_top has four groups of ports: the branch inputs from the four equalizers, the CSI output to the combiner, an AHB-Lite slave on the fabric clock, and the clock, reset, scan and memory test pins. This note gives what is seen at each of them, the register map, and the outcome wherever two requests meet on one register or memory. The algorithms behind the CSI words are in the plan (doc/plan.rst, sections Function and Number formats).

Cycles below are ``core_clk`` cycles unless they are called fabric cycles. A signal "presented in cycle n" is stable before rising edge n and is sampled there. An output "presented in cycle m" changes just after edge m-1 and is sampled by the receiver at edge m.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - clock
     - meaning
   * - ``br_valid``
     - in
     - core
     - a carrier is presented in this cycle
   * - ``br_symbol_start``
     - in
     - core
     - the carrier is the first of a symbol (index 0)
   * - ``br_index[12:0]``
     - in
     - core
     - carrier index k, 0 to the mode's last carrier
   * - ``br_mode[1:0]``
     - in
     - core
     - 1, 2 or 3 for modes 1 to 3; 0 is illegal
   * - ``br_kind[1:0]``
     - in
     - core
     - 0 data, 1 scattered pilot (the band-edge continual pilot included), 2 TMCC, 3 AC
   * - ``br{0..3}_rx_re[11:0]``, ``br{0..3}_rx_im[11:0]``
     - in
     - core
     - received carrier r of branch b, two's complement
   * - ``br{0..3}_ch_re[11:0]``, ``br{0..3}_ch_im[11:0]``
     - in
     - core
     - channel estimate h of branch b, two's complement
   * - ``csi_valid``
     - out
     - core
     - a CSI word is presented; once per data carrier
   * - ``csi_symbol_start``
     - out
     - core
     - the word is the first data carrier at or after an accepted symbol start
   * - ``csi_weight{0..3}[4:0]``
     - out
     - core
     - weight of branch b, 0 to 31; 0 when erased or not trusted
   * - ``csi_combined[5:0]``
     - out
     - core
     - combined weight, 0 to 63
   * - ``fab_clk``
     - in
     -
     - fabric clock, 50 MHz, asynchronous to ``core_clk``
   * - ``fab_rst_n``
     - in
     - fabric
     - fabric reset, low active, asserted asynchronously and released on ``fab_clk``
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     - fabric
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``
     - out
     - fabric
     - AHB-Lite slave outputs
   * - ``ahb_irq``
     - out
     - fabric
     - interrupt, high active level
   * - ``core_clk``
     - in
     -
     - core clock, 115 MHz (8.695 ns)
   * - ``core_rst_n``
     - in
     - async
     - core reset, low active, synchronized inside
   * - ``test_mode``
     - in
     - static
     - 1 in scan test; bypasses the core reset synchronizer
   * - ``scan_en``
     - in
     - static in function
     - scan shift enable; also opens every clock gate
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - shift
     - scan chains 0 to 7
   * - ``bist_start``
     - in
     - async
     - a rising level starts a March run
   * - ``bist_done``, ``bist_fail``
     - out
     - core
     - March run result

The figures given in fabric cycles (wait states, the core-down flag, ``ahb_irq``) and the outcomes of a fabric reset hold at any phase while the frequency of ``core_clk`` is more than 1.5 and less than 7 times that of ``fab_clk`` (2.3 at 115 and 50 MHz). Both limits are derived under AHB-Lite transfers (Wait states).

Every output comes from a register. These inputs reach their registers through buffers and hold delay cells alone: the branch data (``br0_rx_re`` to ``br3_ch_im``), ``ahb_haddr[11:2]``, ``ahb_hwrite``, ``ahb_hsize``, ``ahb_hwdata``, ``fab_rst_n``, ``scan_in`` and ``scan_en``. ``ahb_haddr[1:0]`` and ``ahb_htrans[0]`` have no load. The inputs below meet logic before their first register.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - inputs
     - logic before the first register
   * - ``br_valid``, ``br_symbol_start``, ``br_index``, ``br_mode``, ``br_kind``
     - Each bit has a plain input register in the sequencer. The same pins also feed the sequencer's checks and index decodes (index modulo 3, next index, last-carrier and word-start compares, whether the carrier is accepted or continues the symbol). These end in the sequencer's decode and status registers, and in the address, enable, read and write registers of all eight SRAM wrappers, because the SRAM reads of the next cycle are decided from the pins.
   * - ``ahb_hsel``, ``ahb_htrans[1]``, ``ahb_hready``
     - the address-phase decode into the ``ahb_hreadyout`` register and the slave's state register
   * - ``bist_start``
     - one inverter, because the first synchronizer stage resets high and is built as a reset flop that holds the inverse
   * - ``core_rst_n``
     - none in func, where it resets only the eight synchronizer stages. With ``test_mode`` at 1 it passes the synchronizer bypass to the asynchronous reset of every core register and to the reset term of the clock gate enables.
   * - ``test_mode``
     - static, and drives only the synchronizer bypass

Both revisions of release 1.0 (csi_top and csi_top_eco) and the derivative csi_top_compact have this structure, because they are built from the same RTL, and the views check traces it on each revision's final database. The setup and hold that these inputs need at the pin are given in the csi_top integration notes, section Port budgets.

Branch inputs
-------------

The four equalizers share one sideband (``br_valid``, ``br_symbol_start``, ``br_index``, ``br_mode``, ``br_kind``) and send one carrier per cycle in FFT order, index 0 first. The inputs are valid-only: there is no back-pressure and every carrier presented is taken. Symbols may follow back to back. The mode's last carrier is 1,404, 2,808 or 5,616.

The block takes the carrier kind from ``br_kind``. This is a requirement on the equalizer: scattered pilots fall at k = 3p + 12n in a symbol whose first pilot is at 3p, the band-edge continual pilot is the mode's last carrier and is sent as a scattered pilot, and TMCC and AC carriers follow the standard's carrier map. The block checks only the pilot positions (see Protocol errors in the plan).

CSI output
----------

One CSI word is presented for every data carrier (``br_kind`` = 0) that was presented while the block was armed, exactly ``LATENCY`` cycles after the carrier. ``LATENCY`` is 21 + 3 (WINDOW_TAPS - 1)/2 cycles, which is 27 at the 5 taps built. No word is presented for pilot, TMCC or AC carriers, and ``csi_valid`` is 0 in every other cycle. When ``csi_valid`` is 0 the other CSI outputs hold their last values.

The block is armed from the first accepted symbol start after a core reset ends, and stays armed until the next core reset. Errors, warm-up and March runs do not disarm it: words still come for every data carrier, with weights 0. ``csi_symbol_start`` is 1 on the first word of a data carrier presented at or after an accepted symbol start.

A core reset clears the output registers at once, so ``csi_valid`` is 0 from the cycle in which ``core_rst_n`` is first presented low, and the words of carriers still in the pipeline are lost.

The combiner's delay line must take the CSI word LATENCY cycles after its carrier, which is within the 36 cycles (plus 3 for every two added taps) that the specification allows.

The weights follow the rule of the revision, which CONFIG.REVISION gives (Registers). D_b is the SNR code of branch b and S the combined SNR code, both defined in the plan (Weights). Only the lower clamp differs between the revisions.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - output
     - REVISION 0 (csi_top, csi_top_eco, csi_top_compact)
     - REVISION 1 (csi_top_compact_eco)
   * - every field, carrier not trusted
     - 0
     - 0
   * - ``csi_weight{b}``, branch b erased
     - 0
     - 0
   * - ``csi_weight{b}``, otherwise
     - min(max((D_b - CSI_OFFSET) >> CSI_STEP, 0), 31)
     - min(max((D_b - CSI_OFFSET) >> CSI_STEP, 1), 31)
   * - ``csi_combined``, all four branches erased
     - 0
     - 0
   * - ``csi_combined``, otherwise
     - min(max((S - COMB_OFFSET) >> COMB_STEP, 0), 63)
     - min(max((S - COMB_OFFSET) >> COMB_STEP, 1), 63)

In REVISION 1 a weight of 0 is therefore sent only for an erased branch, for a carrier whose four branches are all erased, or for a carrier that is not trusted. In REVISION 0 a weak branch or carrier can also give 0.

Memory test
-----------

``bist_start`` passes a two-stage synchronizer. A rising level starts a March C- run on all eight SRAMs. The run starts in the second cycle after ``bist_start`` is first presented high (the cycle in which the synchronizer's second stage shows it). After a core reset ``bist_start`` must be seen low before a rise starts a run, so a pin held high through a reset starts nothing. Let S be the run's start cycle. ``bist_done`` and ``bist_fail`` are presented low from cycle S + 1. The engine makes its first access in cycle S + 4 and then one access a cycle, 5,120 in all: up (w0), up (r0, w1), up (r1, w0), down (r0, w1), down (r1, w0), up (r0), with the background 0 or 1 written to all 64 bits. The persistence macros take part only at addresses below 256. ``bist_done`` is first presented high in cycle S + 5,128, and ``bist_fail`` with it if any read differed from the expected value. Both then hold until the next run starts or a core reset. Contents are not kept.

A rise starts a run if the synchronizer's second stage first shows it in or after the cycle in which ``bist_done`` is first presented high, that is if ``bist_start`` is first presented high no earlier than two cycles before that. An earlier rise is ignored.

A run is a restart of the datapath (plan, Restarts and warm-up, and Trusted carriers). Carriers presented from the run's start on, and those presented in the CLEAR_DEPTH cycles before it while a symbol was open, are sent with weights 0. The datapath makes no SRAM access from cycle S + 1 and accepts no symbol start until ``bist_done`` is presented high. Its accesses are decided one cycle ahead, so a read or write-back can still be made in cycle S itself. No trusted carrier uses that read, and the run overwrites every word.

Registers
---------

Registers are 32 bits wide at word addresses in a 4 KB window (``ahb_haddr[11:2]``). Unused bits read 0. Writes to read-only registers and to unmapped addresses are ignored, and unmapped addresses read 0. No register has a read side effect. W1C bits are cleared by writing 1.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 16 48

   * - offset
     - register
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0x43534930
     - identification
   * - 0x004
     - CONFIG
     - RO
     - 0x00000045 (REVISION 0), 0x00000145 (REVISION 1)
     - [3:0] WINDOW_TAPS, [7:4] branches (4), [11:8] REVISION
   * - 0x008
     - CTRL
     - RW
     - 0x00000002
     - [0] HOLD, [1] NB_ENABLE, [8] RESTART (write 1 to restart; reads 0)
   * - 0x00C
     - STATUS
     - W1C
     - 0
     - [0] ERROR, [1] SYMBOL, [2] WARM, [3] BIST
   * - 0x010
     - IRQ_ENABLE
     - RW
     - 0
     - [3:0] enables for the STATUS bits
   * - 0x014
     - STATE
     - RO
     - 0x00000004
     - [1:0] mode of the last accepted symbol, [2] warm-up (count below four), [5:3] completed warm-up symbols (0 to 4), [6] March run active, [7] symbol in progress
   * - 0x018
     - ERROR_CAUSE
     - W1C
     - 0
     - [0] GAP, [1] JUMP, [2] PAST_LAST, [3] START_INDEX, [4] EARLY_START, [5] MODE_CHANGE, [6] PILOT, [7] EDGE, [8] MODE_ILLEGAL
   * - 0x020
     - PILOT
     - RW
     - 0x0000030A
     - [3:0] INPUT_SHIFT, [10:8] ALPHA
   * - 0x024
     - COEF0
     - RW
     - 0x10203040
     - [7:0] C0 (centre), [15:8] C1, [23:16] C2, [31:24] C3
   * - 0x028
     - COEF1
     - RW
     - 0
     - [7:0] C4
   * - 0x02C
     - NBI
     - RW
     - 0x00024040
     - [7:0] NB_LOCAL, [15:8] NB_SEGMENT, [17:16] NB_ERASE
   * - 0x030
     - WEIGHT
     - RW
     - 0x20702070
     - [9:0] CSI_OFFSET (signed), [13:12] CSI_STEP, [25:16] COMB_OFFSET (signed), [29:28] COMB_STEP
   * - 0x040 + 4s
     - SEGCOUNT0 to SEGCOUNT12
     - RO
     - 0
     - flagged carriers in segment s of the last symbol that completed it: [7:0] branch 0, [15:8] branch 1, [23:16] branch 2, [31:24] branch 3

Coefficients above C(WINDOW_TAPS-1)/2 are stored but not used. The CONFIG values are for the 5 taps built. REVISION names the weight rule (CSI output). It reads 0 in csi_top, csi_top_eco and csi_top_compact and 1 in csi_top_compact_eco, and like the rest of CONFIG it is read-only. ID reads the same on every revision.

STATUS.SYMBOL is set when a symbol's last carrier is live (plan, Sequencing). STATUS.WARM is set when the fourth warm-up symbol completes. STATUS.BIST is set when a March run ends, at edge S + 5,128 (Memory test). For a carrier presented in cycle n (for GAP, the missing one), STATE shows its effect from edge n + 1, and STATUS and ERROR_CAUSE from edge n + 2. SEGCOUNT changes at edge n + 17 when the carrier is its segment's last and is live. ``ahb_irq`` is 1 when any bit of STATUS AND IRQ_ENABLE is 1. The level passes a two-stage ``fab_clk`` synchronizer, so it follows STATUS within three fabric cycles. STATUS.ERROR is set in the same cycle as any ERROR_CAUSE bit, and the two registers are cleared independently.

The working settings are PILOT, COEF0, COEF1, NBI, WEIGHT and CTRL.NB_ENABLE. They reach the datapath only through the snapshot taken at an accepted symbol start while CTRL.HOLD is 0, and that snapshot applies to every carrier of the symbol.

AHB-Lite transfers
------------------

A transfer is taken when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` (NONSEQ or SEQ) are 1 at a rising edge of ``fab_clk``. IDLE and BUSY transfers, and cycles without ``ahb_hsel``, get a zero-wait OKAY. A taken transfer always starts its data phase with ``ahb_hreadyout`` low, and then ends in one of two ways:

- OKAY: ``ahb_hreadyout`` rises with ``ahb_hresp`` low, and for a read ``ahb_hrdata`` holds the register in that cycle. With the core running this takes at most 10 wait states.
- ERROR: after the first data-phase cycle, ``ahb_hresp`` is high for two cycles, with ``ahb_hreadyout`` low in the first and high in the second. This is the answer to an ``ahb_hsize`` other than word (3'b010), and to any transfer while the core-down flag is set (Resets). For these two cases there are no other wait states. An ERROR transfer reaches no register.

A transfer that a core reset, or the clearing of the core-down flag, meets ends within 9 wait states.

``ahb_haddr[1:0]`` are ignored. ``ahb_hrdata`` holds its last value outside a read's final cycle, and is 0 from a fabric reset to the next read's final cycle.

A taken transfer is carried to the core over a request and acknowledge handshake. The slave holds address, data and direction, raises a request, and waits. The core performs the access in one cycle once it sees the request and raises an acknowledge. The slave completes the transfer when it sees the acknowledge, and lowers the request. A new request starts only after the acknowledge has been seen low.

Wait states
~~~~~~~~~~~

The bounds follow from the handshake. When the slave raises or releases its request at a fabric edge, the core's acknowledge follows within three core cycles (two synchronizer stages and the access). The slave's first synchronizer stage samples that change no later than the k-th fabric edge after the request's, and the slave's state register acts on it two edges after that. Here k is the number of fabric cycles that cover three core cycles together with the acknowledge's clock-to-output delay and the synchronizer's window. At 115 and 50 MHz three core cycles take 26.1 ns against 40 ns for two fabric cycles, so k = 2.

- A transfer raises its request at the end of its second data-phase cycle, and ``ahb_hreadyout`` rises k + 2 cycles later, after k + 4 wait states.
- A transfer that follows another one first waits until the acknowledge of the one before is seen low. That request was released one cycle before the new transfer was taken, so the new request is raised k + 1 cycles after the transfer is taken, and the transfer takes 2k + 3 wait states (7). The bound of 10 holds while k is at most 3.
- A fabric reset releases the request as it starts, and the slave's first edge out of reset comes at least one fabric cycle later, as in the case above. The first transfer after the reset also takes at most 2k + 3 wait states (7, within 16).
- A core reset that clears the acknowledge before the slave has sampled it ends the transfer with ERROR. The slave samples the core-down flag no later than it would have sampled the acknowledge, or one edge later if the reset falls in the synchronizer's window, and the ERROR's first cycle adds one more. Such a transfer takes at most 2k + 5 wait states (9). A transfer taken as the flag clears finds the acknowledge already low and gets either the zero-wait ERROR or an OKAY after k + 4.

The ratio limits under Ports come from these cases. The lower one keeps k at 2 or less, which the bound of 9 needs. The fabric reset needs it too, because every change that the acknowledge of an access cut short by the reset can still make then comes before the slave's second edge out of reset, and so cannot complete the first transfer after it. The upper one keeps the shortest core reset visible in the fabric domain. The core stays in reset for more than seven core cycles after ``core_rst_n`` falls, and the core-down flag needs that time to span a ``fab_clk`` edge and the synchronizer's window.

The testbench's fabric monitor checks 10 wait states, and 16 for the first transfer after a fabric reset and for transfers near a core reset. It runs ``fab_clk`` at 20 ns only.

Resets
------

Core reset (``core_rst_n`` low)
   clears every core register: settings, status, counts, datapath and March engine. SRAM contents are kept but are not trusted. Let E be the first rising edge at which ``core_rst_n`` is sampled high. The core leaves reset on edge E + 7, and the first carrier that can be taken is the one sampled at edge E + 8. This holds where ``core_rst_n`` rises away from a ``core_clk`` edge. A release within the synchronizer's setup and hold window can move it by one cycle. Carriers presented before it are dropped, and no CSI word is sent until a carrier with ``br_symbol_start`` has been taken. The core then restarts (warm-up). In ``test_mode`` the synchronizer is bypassed and ``core_rst_n`` acts directly.

   In the fabric domain the core's reset state passes a two-stage ``fab_clk`` synchronizer and becomes the core-down flag. It is set within 3 fabric cycles after ``core_rst_n`` falls and cleared within 3 fabric cycles after the core leaves reset. While it is set, every taken transfer ends with ERROR, and a pending transfer that has not yet seen its acknowledge ends with ERROR. A transfer taken in the fabric cycle at either end of the window may get either answer. A transfer that ends with ERROR has no lasting effect, because a write that reached the core before the reset is cleared by it. After the core leaves reset it ignores a request that is already high until it has seen it low.

Fabric reset (``fab_rst_n`` low)
   clears the slave and its synchronizers. ``ahb_hreadyout`` is 1, ``ahb_hresp`` 0, ``ahb_hrdata`` 0 and ``ahb_irq`` 0 during the reset. It also clears the core-down flag, which is set again within 3 fabric cycles after the reset ends if the core is still in reset. A transfer taken before then waits and ends with ERROR. The core keeps its registers and keeps running, and the CSI stream is not disturbed. A transfer in flight is either performed completely or not at all, because the held address, data and direction have no reset. The acknowledge synchronizer resets to busy, so the first transfer after the reset waits until the core's old acknowledge has been seen low, at most 16 wait states.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - AHB write to a working setting in the cycle of a symbol-start snapshot
     - the snapshot takes the value from before the write; the write is seen from the next snapshot on
   * - CTRL.HOLD written in the snapshot cycle
     - the old HOLD value decides whether this snapshot is taken
   * - W1C write to a STATUS or ERROR_CAUSE bit in the cycle in which the bit is set again
     - the bit stays set
   * - SEGCOUNT read in the cycle in which it is updated
     - the old value is returned
   * - CTRL.RESTART together with a protocol error or symbol start
     - one restart; the symbol start is taken as the first symbol of the new warm-up if it is otherwise accepted
   * - ``bist_start`` during traffic
     - the March run has the SRAM ports from the cycle after its start, and a datapath access decided before the start can still be made in the start cycle; the datapath's reads, write-backs and buffered writes stop, weights are 0, and the datapath restarts after ``bist_done``
   * - ``bist_start`` rising again during a run
     - ignored; only a later rise starts a new run (Memory test)
   * - history or persistence read and write-back in the same cycle
     - the read goes first; the write waits in a two-word buffer and is performed in the next free cycle
   * - core reset during a pending AHB transfer
     - ERROR, or OKAY if the acknowledge was seen first; the reset clears the register in either case
   * - fabric reset during a pending AHB transfer
     - the access is performed completely or not at all
   * - AHB transfer in the first fabric cycle after the fabric reset ends
     - taken; waits until the old acknowledge is seen low, then completes with OKAY
   * - AHB transfer in the first fabric cycle after the core-down flag clears
     - taken and completed with OKAY
   * - carrier sampled at edge E + 8, E being the first edge at which ``core_rst_n`` is sampled high
     - taken (the first one that can be); the one at edge E + 7 is dropped

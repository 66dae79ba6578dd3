csi_top integration notes
=========================

csi_top is a hard block with one instance on the demodulator. Each of the four equalizers sends it one carrier per cycle on ``core_clk`` (115 MHz), and it returns a CSI word for every data carrier to the combiner a fixed number of cycles later. Its registers sit behind an AHB-Lite slave on ``fab_clk`` (50 MHz). It contains eight SRAM macros, full scan in eight chains and a March C- engine, on a die of 2,324.16 x 1,462.86 um. What is seen at each port and register is specified in doc/interface.rst, and the floorplan and clocking in doc/plan.rst. These notes give what the chip must provide and what it can rely on.

Figures come from run r17 (runs/r17_state_encoding.rst) and its hand-off views, unless a row names another source; the release 1.0 run rebuilt the same databases from a clean checkout (README). r17 is signed off by the sign-off command (SIGNOFF PASS); of the project's own checks, 32 back-to-back register pairs miss the 0.1 ns skew target at fast, the worst by 33 ps (README, open items). The pin map, outline, supply straps and layer use follow from the floorplan and grid scripts and are frozen for the ECO revision.

Neighbours
----------

- The four equalizers must present their carriers in the same cycle with one shared sideband, in FFT order, one carrier per cycle within a symbol. They must send ``br_kind`` from their own carrier maps, with scattered pilots at k = 3p + 12n, the band-edge continual pilot (the mode's last carrier) as a scattered pilot, and TMCC and AC carriers as such. The block checks the pilot positions and treats a wrong kind as a protocol error, but it keeps no copy of the TMCC and AC tables.
- The combiner receives one CSI word per data carrier, LATENCY = 21 + 3 (WINDOW_TAPS - 1)/2 cycles after the carrier was presented, which is 27 cycles at the 5 taps built. Its delay line must take the word at that tap. The specification allows up to 36 cycles at 7 taps, plus or minus 3 for every two taps, which is 33 at 5 taps.
- ``fab_clk`` and ``core_clk`` are asynchronous to each other. The block synchronizes every crossing itself, for the range of their frequency ratio that the csi_top interface gives (Ports).

Hand-off views
--------------

``make views`` writes the views of csi_top_compact_eco from build/csi_top_compact_eco/final.odb into build/csi_top_compact_eco/views-handoff/ and then checks each of them against what it was made from. The views of releases 1.0 to 1.2 are made at their own commits (README). ``make views-selftest`` spoils a copy of each view and must see its check fail. The sign-off command judges a block's abstract and timing models only where the block is a hardened macro of a top-level configuration (its macros and corners checks), which is the chip's own.

.. list-table::
   :header-rows: 1
   :widths: 13 17 22 30 18

   * - view
     - file
     - made by
     - checked against
     - r17
   * - GDS
     - csi_top.gds
     - copy of final.gds
     - the file (SHA-256) that the sign-off run compared with the database and passed through DRC and LVS
     - passes (DRC with the SRAMs as the kit's black boxes)
   * - netlist
     - csi_top.v
     - write_verilog, fill cells left out
     - final.odb, every port, instance, master and pin connection
     - passes, 86,513 instances and 87,097 connected nets
   * - netlist with supplies
     - csi_top_pg.v
     - write_verilog with supply pins, every instance
     - final.odb, as above with the supply pins
     - passes, 183,828 instances with fill
   * - abstract
     - csi_top.lef
     - write_abstract_lef, every used layer obstructed
     - final.odb, the size and every pin's name, direction, use, layer and shapes, an obstruction over the die on every layer with shapes, nothing on TopMetal2
     - passes, 353 pins with 537 shapes
   * - parasitics
     - csi_top_slow.spef, csi_top_fast.spef
     - the sign-off command's extraction and corner scaling
     - final.odb, every driver with a load annotated, capacitance scaled by 1.12 (slow) and 0.88 (fast)
     - passes, and equal to the command's own SPEF but for the date line
   * - timing models
     - csi_top_slow.lib, csi_top_fast.lib
     - write_timing_model in mode func, one corner a session
     - the block's own timing at the same corner, every port's setup and hold slack within 2 ps
     - passes, 686 slacks each, worst difference 0.3 ps (slow) and 0.1 ps (fast)
   * - constraints
     - csi_top_func.sdc, csi_top_shift.sdc
     - write_sdc after the mode's SDC, clocks propagated
     - what the mode's own SDC gives on the final database, read back with every query matching
     - passes

The timing models carry no on-chip variation derate, so the chip applies its own. Their clock pins are not driven by a cell, and every arc counts from the block's clock pin. Only the functional mode has models. The shift mode is timed flat, with the netlist, the SPEF and csi_top_shift.sdc.

Pins
----

Every signal pin is a 0.20 x 0.72 um rectangle on the die edge, on Metal2 along the north and south edges and on Metal3 along the west and east edges. Coordinates are pin centres from the die's lower-left corner. Buses run from the most significant bit at the first coordinate given.

.. list-table::
   :header-rows: 1
   :widths: 10 10 50 18 12

   * - side
     - layer
     - ports, in order
     - span (um)
     - pitch (um)
   * - west
     - Metal3
     - ``br0_rx_re``, ``br0_rx_im``, ``br0_ch_re``, ``br0_ch_im``, from north to south
     - y 1,404.90 to 1,306.20
     - 2.10
   * - west
     - Metal3
     - the same four buses of branch 1
     - y 879.48 to 780.78
     - 2.10
   * - west
     - Metal3
     - ``br_valid``, ``br_symbol_start``, ``br_index``, ``br_mode``, ``br_kind``
     - y 747.60 to 709.80
     - 2.10
   * - west
     - Metal3
     - the same four buses of branch 2
     - y 679.14 to 580.44
     - 2.10
   * - west
     - Metal3
     - the same four buses of branch 3
     - y 157.50 to 58.80
     - 2.10
   * - east
     - Metal3
     - ``csi_weight0``
     - y 1,358.70 to 1,350.30
     - 2.10
   * - east
     - Metal3
     - ``csi_weight1``
     - y 833.28 to 824.88
     - 2.10
   * - east
     - Metal3
     - ``csi_valid``, ``csi_symbol_start``, ``csi_combined``
     - y 737.10 to 722.40
     - 2.10
   * - east
     - Metal3
     - ``csi_weight2``
     - y 632.94 to 624.54
     - 2.10
   * - east
     - Metal3
     - ``csi_weight3``
     - y 111.30 to 102.90
     - 2.10
   * - north
     - Metal2
     - ``fab_clk``, ``fab_rst_n``, ``ahb_hsel``, ``ahb_htrans``, ``ahb_hready``, ``ahb_hwrite``, ``ahb_hsize``, ``ahb_haddr``, ``ahb_hwdata``, ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``, ``ahb_irq``, from west to east
     - x 2,107.68 to 2,276.64
     - 1.92
   * - south
     - Metal2
     - ``core_clk``, at the foot of the clock spine
     - x 1,278.24
     -
   * - south
     - Metal2
     - ``core_rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``, ``bist_start``, ``bist_done``, ``bist_fail``, from west to east
     - x 2,107.68 to 2,158.08
     - 2.40

Layers and supplies
-------------------

The block routes signals on Metal1 to Metal5 and has its supply straps on TopMetal1. The abstract obstructs Metal1 to TopMetal1 over the whole outline, so the chip may route across the block only on TopMetal2, and reaches the signal pins from outside the die edge.

VDD and VSS are vertical TopMetal1 straps, 2.2 um wide, over the full height of the die. Each net has a strap every 75.6 um, and the two nets alternate 37.8 um apart. The first VSS strap has its left edge at x = 22.58 um and the first VDD strap at x = 60.38 um, which gives 31 VSS and 30 VDD straps. These straps are the block's supply pins. The chip joins them with horizontal TopMetal2 straps and TopVia2 at the crossings. The SRAMs' VDD!, VDDARRAY! and VSS! pins are on VDD and VSS inside the block.

The specification allows a static IR drop of 3% per rail, and the drops of the chip and the block add. The block is given 1% (12 mV at 1.2 V) and the chip 2% (24 mV) up to the block's TopMetal1 straps. The block's own drop is 0.12% (1.48 mV) on VDD and 0.10% (1.23 mV) on VSS at 94.2 mW on the bench's workload at the typical corner (r17, an estimate). It rests on the SRAMs' abstracts, whose inner grids are not modelled, and on every strap being held at the supply along its length. The chip's analysis must therefore include the TopMetal1 straps between its TopVia2 crossings. The block draws about 78 mA at 1.2 V on that workload (r17).

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 20 16 16 34

   * - clock
     - pin
     - period in func
     - period in shift
     - uncertainty, setup and hold
   * - ``core_clk``
     - south, x 1,278.24
     - 8.695 ns
     - 40 ns
     - 0.26 ns and 0.04 ns (0.06 ns in the ECO revision)
   * - ``fab_clk``
     - north, x 2,107.68
     - 20 ns
     - 40 ns
     - 0.26 ns and 0.04 ns (0.06 ns in the ECO revision)

The chip's clock tree balances against the insertion delay from each clock pin to the block's registers. The table gives three views of it for r17, each with the sign-off command's parasitics. The timing models' clock-tree arcs are for the rising edge with no derate (``min_clock_tree_path`` to ``max_clock_tree_path``). The register arrivals are the latest arrivals at every register clock pin with the constraints' 5% late derate (make clock-report). The mean register arrival is the sign-off command's figure, and it is the reference of the port budgets. The specification sets insertion at most 2.7 ns and skew at most 0.6 ns at the slow corner, and both clocks meet them.

.. list-table::
   :header-rows: 1
   :widths: 14 10 22 30 24

   * - clock
     - corner
     - model clock-tree arc (ns)
     - register arrivals and skew (ns)
     - mean register arrival (ns)
   * - ``core_clk``
     - slow
     - 1.52 to 1.92
     - 1.688 to 2.113, skew 0.425
     - 1.790
   * - ``core_clk``
     - typ
     - no model
     - 1.073 to 1.319, skew 0.246
     - 1.136
   * - ``core_clk``
     - fast
     - 0.65 to 0.82
     - 0.722 to 0.893, skew 0.171
     - 0.766
   * - ``fab_clk``
     - slow
     - 1.73 to 1.80
     - 1.911 to 1.979, skew 0.068
     - 1.866
   * - ``fab_clk``
     - fast
     - 0.73 to 0.76
     - 0.796 to 0.829, skew 0.032
     - 0.779

All figures in this table are from r17. The fabric tree is balanced to the core tree's mean arrival (doc/plan.rst, Clock tree), so that shift, where one tester clock drives both pins, meets hold between the domains. The ECO revision keeps the tree, so its figures differ only by the wires that its rounds routed again.

Port budgets
------------

The budgets are the specification's for the functional ports and the project's for the scan ports in func and for every port in shift. Each counts from the block's mean register arrival of its clock, not from the clock pin. An input budget is the time after that edge by which the chip must have the input at the pin, and an output budget the time that the chip may take from the pin to its capturing register. Every input is driven by sg13g2_buf_2 in the constraints and every output sees 10 fF. Data transition is limited to 1.0 ns (0.75 ns in the ECO revision) and clock transition to 0.5 ns.

.. list-table::
   :header-rows: 1
   :widths: 34 12 18 18 18

   * - ports
     - clock
     - input, max and min (ns)
     - output, max and min (ns)
     - mode
   * - ``br_*``, ``br0_*`` to ``br3_*``
     - core
     - 3.5 and 0
     -
     - func
   * - ``csi_*``
     - core
     -
     - 3.9 and 0
     - func
   * - ``bist_done``, ``bist_fail``
     - core
     -
     - 4.35 and 0
     - func
   * - ``ahb_*`` inputs, ``fab_rst_n``
     - fabric
     - 9.0 and 0
     -
     - func
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``, ``ahb_irq``
     - fabric
     -
     - 10.0 and 0
     - func
   * - ``core_rst_n``, ``bist_start``
     - core
     - asynchronous, bounded to 8.695 ns, no hold check
     -
     - func
   * - ``scan_in``, ``scan_out[6:0]``
     - core
     - 4.0 and 0
     - 4.0 and 0
     - func
   * - ``scan_out[7]``
     - fabric
     -
     - 10.0 and 0
     - func
   * - every port but the clocks, ``test_mode`` and ``scan_en``, on the clock of its function
     - core or fabric
     - 10.0 and 0
     - 10.0 and 0
     - shift

``test_mode`` and ``scan_en`` are static in each mode, at 0 in func and 1 in shift, and the timing models have no arcs for them. Every output comes straight from a register. The branch sideband and the AHB address-phase controls meet logic before their first register, and ``bist_start`` meets one inverter (csi_top interface, Ports). Every other input reaches its registers through buffers and hold delay cells alone. ``core_rst_n`` resets only the reset synchronizer in func, and it reaches every core register through the synchronizer bypass only in shift, which is timed flat.

The timing models give what the block itself needs at its pins, counted from the clock pin, so their setup and hold figures contain the insertion delay above. A negative setup figure means that the input may arrive after the clock edge at the pin. At the slow corner (r17) every branch data input must therefore be valid from 0.38 ns until 1.36 ns after the ``core_clk`` edge at the pin. An equalizer clocked at the time of the block's clock pin would break hold, so the chip's tree must bring the equalizers' and the combiner's registers to about the block's mean register arrival, where the budgets of the table above apply.

.. list-table::
   :header-rows: 1
   :widths: 30 16 16 22 16

   * - ports (r17)
     - corner
     - setup (ns)
     - hold (ns)
     - clock to output at 10 fF (ns)
   * - branch data
     - slow
     - -1.25 to -0.38
     - 0.49 to 1.36
     -
   * - branch sideband
     - slow
     - 2.26 to 2.73
     - 0.28 to 1.23
     -
   * - ``ahb_*`` inputs, ``fab_rst_n``
     - slow
     - -1.34 to 0.15
     - 1.16 to 1.45
     -
   * - ``csi_*``
     - slow
     -
     -
     - 2.08 to 2.81
   * - ``ahb_*`` outputs
     - slow
     -
     -
     - 2.27 to 2.50
   * - ``bist_done``, ``bist_fail``
     - slow
     -
     -
     - 2.77 to 2.98
   * - branch data
     - fast
     - -0.56 to -0.23
     - 0.26 to 0.60
     -
   * - branch sideband
     - fast
     - 0.89 to 1.11
     - 0.11 to 0.57
     -
   * - ``ahb_*`` inputs, ``fab_rst_n``
     - fast
     - -0.57 to 0.00
     - 0.49 to 0.61
     -
   * - ``csi_*``
     - fast
     -
     -
     - 0.88 to 1.12
   * - ``ahb_*`` outputs
     - fast
     -
     -
     - 0.95 to 1.03
   * - ``bist_done``, ``bist_fail``
     - fast
     -
     -
     - 1.12 to 1.19

The figures were read from the checked timing models of r17 by scripts/views/port_timing.py: for each group the range over its pins of the worse of the rise and fall constraint, and of clock-to-output interpolated at 10 fF.

Inputs that meet logic
~~~~~~~~~~~~~~~~~~~~~~

Each bit of the branch sideband (``br_valid``, ``br_symbol_start``, ``br_index``, ``br_mode``, ``br_kind``) has a plain input register, but the same pins also feed the sequencer's checks and index decodes. These decide in the cycle of the carrier whether it is taken and which SRAM word is read next, and end in the address, enable, read and write registers beside the eight SRAMs. The sideband therefore needs about 3 ns more setup at the pin than the branch data, and the worst setup path of the block starts on it in both revisions:

- csi_top: from ``br_index[2]`` through an xor2, a nor4, a nand4, a nand2b and two o21ai cells, with twelve buffers, to ``g_branch[0].u_pers.macro_addr[5]`` beside the persistence SRAM of branch 0, at +0.135 ns.
- csi_top_eco: from ``br_kind[0]`` through a nor2b, a nor4, an a21oi, a nand2b and three o21ai cells to the same register, at +0.183 ns.

Both slacks come from the sign-off command's setup report at slow in func, in the release 1.0 run. The AHB address-phase controls (``ahb_hsel``, ``ahb_htrans[1]``, ``ahb_hready``) pass an and3, an o21ai and a nor2b into the ``ahb_hreadyout`` register, which raises their setup by about 0.4 ns against the other AHB inputs, well inside the 20 ns period.

The table gives, for each input that meets logic, the largest setup over its bits from the slow timing model and the largest hold from the fast timing model of release 1.0, for each revision (csi_top_slow.lib and csi_top_fast.lib in each revision's views). Each figure is the worse of the rise and fall constraint and counts from the clock pin, like the table above. The last three rows are inputs that go straight to a register, for comparison. Hold on the sideband is set by its plain input registers, so the logic does not raise it.

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - inputs
     - setup at slow, csi_top (ns)
     - setup at slow, csi_top_eco (ns)
     - hold at fast, csi_top (ns)
     - hold at fast, csi_top_eco (ns)
   * - ``br_index``
     - 2.73
     - 2.68
     - 0.32
     - 0.32
   * - ``br_kind``
     - 2.65
     - 2.68
     - 0.22
     - 0.21
   * - ``br_mode``
     - 2.62
     - 2.62
     - 0.27
     - 0.27
   * - ``br_symbol_start``
     - 2.48
     - 2.51
     - 0.22
     - 0.22
   * - ``br_valid``
     - 2.46
     - 2.49
     - 0.57
     - 0.56
   * - ``ahb_hsel``
     - -0.81
     - -0.81
     - 0.50
     - 0.50
   * - ``ahb_htrans[1]``
     - -0.81
     - -0.82
     - 0.50
     - 0.50
   * - ``ahb_hready``
     - -0.80
     - -0.80
     - 0.49
     - 0.49
   * - ``bist_start``
     - -0.96
     - -0.96
     - no hold check
     - no hold check
   * - ``br0_rx_re``
     - -0.48
     - -0.48
     - 0.53
     - 0.53
   * - every branch data bit
     - -0.38
     - -0.38
     - 0.60
     - 0.57
   * - ``ahb_haddr``, ``ahb_hwrite``, ``ahb_hsize``, ``ahb_hwdata``
     - -1.17
     - -1.17
     - 0.61
     - 0.60

The views check traces every input's fan-out to its first registers on the final database (scripts/views/input_logic.tcl) and compares the inputs that meet logic with the list of the interface specification (Ports): on the final databases of csi_top and csi_top_eco (release 1.0, rebuilt as released) and of csi_top_compact (release 1.1, runs c06 and c07) the same 25 of 276 input bits meet logic, 248 reach their registers through buffers and delay cells alone, and 3 have no load. The trace is structural, so it also counts ``core_rst_n`` and ``test_mode``, which meet the reset synchronizer's bypass, a path that is static in func and timed only in shift. The derivative's setup and hold must be taken from its own timing models, and none of the figures above apply to it; its ranges are in the derivative's section below.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - reset
     - asserted
     - released
   * - ``core_rst_n``
     - low, at any time, asynchronously; clears every core register at once
     - at any time; the core leaves reset 8 ``core_clk`` cycles after the pin rises (doc/interface.rst, Resets)
   * - ``fab_rst_n``
     - low, asynchronously; clears the AHB slave and its synchronizers
     - synchronously to ``fab_clk``, by the fabric, within the 9 ns AHB input budget

Either reset may be applied alone. A core reset leaves the slave running, and it answers every AHB transfer with ERROR until the core-down flag clears, within 3 fabric cycles after the core leaves reset. A fabric reset leaves the core and the CSI stream running. The reset order at power-up is therefore free. The recommended sequence:

1. Hold both resets low and ``bist_start`` low while both clocks start.
2. Release ``core_rst_n`` and ``fab_rst_n`` in either order.
3. Make the first AHB transfer no earlier than 8 ``core_clk`` cycles plus 3 ``fab_clk`` cycles after the later release (130 ns at 115 and 50 MHz), or accept ERROR answers until then.
4. Let the equalizers start the first symbol. CSI words follow from the first accepted symbol start, with weights 0 through four warm-up symbols.

A ``bist_start`` held high through a core reset starts nothing; it must be seen low before a rise starts a run. In ``test_mode`` the core reset synchronizer is bypassed and ``core_rst_n`` acts directly, so the tester owns the reset.

Test
----

Scan shift runs with ``test_mode`` and ``scan_en`` at 1 and both clock pins driven from one 25 MHz tester clock, in phase. There are eight chains from ``scan_in[i]`` to ``scan_out[i]``, and a full load takes as many shift cycles as the longest chain holds flops.

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - level
     - database
     - flops per chain
   * - csi_top, csi_top_eco
     - r17, both revisions (release 1.0)
     - seven of 1,440 and one of 1,439
   * - csi_top_compact, csi_top_compact_eco
     - c07 (release 1.1), c09 (release 1.2)
     - 1,449 or 1,450, spare flops included
   * - csi_top_compact_eco
     - c10 (release 1.3)
     - 1,450 in every chain, spare flops included

Chain 7 ends on the fabric-domain flops behind a lockup latch that is transparent while ``core_clk`` is low, so ``scan_out[7]`` is timed against ``fab_clk``. ``scan_en`` also opens every clock gate. Only shift is constrained as a test mode. Capture with ``scan_en`` at 0 is not a separate mode in the block's constraints. Since r14 the fabric tree is balanced to the core tree's mean arrival, and shift meets hold between the two trees (r17).

The March C- test runs in func. A rising ``bist_start`` starts it through a two-stage synchronizer, and ``bist_done`` rises 5,130 ``core_clk`` cycles after ``bist_start`` is first presented high (44.6 us at 115 MHz), with ``bist_fail`` high if any read differed. Both then hold until the next run or a core reset. A run takes the SRAMs from the datapath, so the CSI words carry weights 0 from its start, and the datapath warms up again after ``bist_done``. SRAM contents are not kept.

Revisions
---------

The base revision csi_top goes to engineering samples and the ECO revision csi_top_eco is the production stepping. The ECO revision raises the hold uncertainty to 60 ps at every corner and mode and lowers the data transition limit to 0.75 ns. Every other limit is the base's.

The ECO keeps the clock tree, the SRAMs, the pins and the outline, so the pin map, the abstract, the supply straps and the clock figures above hold for both revisions. It adds hold buffers and delay cells and resizes drivers on the base's routed database, within 4% of the base's instances, and its netlist stays equivalent to the base's. The ECO script lists every added, resized, moved and removed instance in build/csi_top_eco/eco_changes.txt. On r17 it changed 296 of 86,513 instances (0.34%, against at most 3,460): 224 added and 72 resized, and no cell of the base moved (runs/r17_eco_revision.rst). Its setup slack at slow is +0.183 ns and its hold slack at 60 ps of uncertainty +0.010 ns at fast; its core_clk register arrivals at slow are 1.688 to 2.108 ns (skew 0.420 ns) against the base's 1.688 to 2.113 ns, and its mean register arrivals at slow are 1.786 ns (core_clk) and 1.864 ns (fab_clk) against the base's 1.790 and 1.866 ns, at fast 0.764 and 0.779 ns against 0.766 and 0.779 ns; they differ by the wires that its rounds routed again (the sign-off command's figures). The netlists, parasitics, timing models, constraints (hold uncertainty 0.06 ns) and GDS of the two revisions therefore differ, and the chip must take each revision's own views.

Derivative csi_top_compact
--------------------------

csi_top_compact (release 1.1) is the same block in a smaller outline, for a chip floorplan that gives it less area. Ports, pin sides, layers, clocks, modes, resets, the register map and everything seen at the ports are release 1.0's, so the neighbours, resets and test sections above hold for it unchanged. It is signed off at the production stepping's limits (hold uncertainty 60 ps, data transition 0.75 ns), like csi_top_eco. The chip must take its own views, written by ``make views-compact`` into build/csi_top_compact/views-handoff/ and checked as the base's are. What differs from release 1.0:

- Outline. The core is 2,253.60 x 1,330.56 um inside a die of 2,273.76 x 1,353.24 um (3,076,943 um2, against 3,399,921 um2). The margins from core to die edge are the base's (10.08 um west and east, 11.34 um north and south).
- Netlist. Synthesis drops 45 flops that do no work (plan, Derivative csi_top_compact), and the layout adds 124 spare groups. The spare flops are stitched into the eight scan chains (Test), and every chain shifts on the routed netlist.
- Pins. Every pin keeps its side, layer, order and pitch, and moves with the outline. The table is printed from the final database by scripts/pin_map.tcl (centres from the die's lower-left corner).

.. list-table::
   :header-rows: 1
   :widths: 10 10 44 22 14

   * - side
     - layer
     - ports, in order
     - span (um)
     - pitch (um)
   * - north
     - Metal2
     - ``fab_clk`` to ``ahb_irq``, in the base's order
     - x 2,074.08 to 2,243.04
     - 1.92
   * - east
     - Metal3
     - ``csi_weight0``
     - y 1,249.08 to 1,240.68
     - 2.10
   * - east
     - Metal3
     - ``csi_weight1``
     - y 780.36 to 771.96
     - 2.10
   * - east
     - Metal3
     - ``csi_valid``, ``csi_symbol_start``, ``csi_combined``
     - y 684.18 to 669.48
     - 2.10
   * - east
     - Metal3
     - ``csi_weight2``
     - y 580.02 to 571.62
     - 2.10
   * - east
     - Metal3
     - ``csi_weight3``
     - y 111.30 to 102.90
     - 2.10
   * - south
     - Metal2
     - ``core_clk``
     - x 1,244.64
     - -
   * - south
     - Metal2
     - ``core_rst_n`` to ``bist_fail``, in the base's order
     - x 2,074.08 to 2,124.48
     - 2.40
   * - west
     - Metal3
     - ``br0_rx_re``, ``br0_rx_im``, ``br0_ch_re``, ``br0_ch_im``, from north to south
     - y 1,295.28 to 1,196.58
     - 2.10
   * - west
     - Metal3
     - the same four buses of branch 1
     - y 826.56 to 727.86
     - 2.10
   * - west
     - Metal3
     - ``br_valid``, ``br_symbol_start``, ``br_index``, ``br_mode``, ``br_kind``
     - y 694.68 to 656.88
     - 2.10
   * - west
     - Metal3
     - the same four buses of branch 2
     - y 626.22 to 527.52
     - 2.10
   * - west
     - Metal3
     - the same four buses of branch 3
     - y 157.50 to 58.80
     - 2.10

- Supplies. The TopMetal1 straps keep their width (2.2 um), pitch (75.6 um for each rail) and first positions (VSS at x 22.58 um, VDD at 60.38 um), and the last is VDD at x 2,252.78 um. Metal5 straps over the SRAMs are the base's.
- Clocks. The trunk still enters at the foot of the spine, now at x 1,244.64 um. On the release database (run c07, the own clock check on the sign-off command's parasitics) ``core_clk`` reaches its 11,472 sinks between 1.698 and 2.236 ns at slow (skew 0.539 ns) and between 0.748 and 0.924 ns at fast (skew 0.176 ns), and ``fab_clk`` its 135 sinks between 1.985 and 2.098 ns at slow (skew 0.113 ns) and 0.822 to 0.870 ns at fast. The worst clock pin has a 0.098 ns edge at slow, and no back-to-back register pair is more than 0.095 ns apart at fast: a stage after the post-route ECO stage moved 8 registers to other leaves of their own stage's clock gates, a change of clock connections only (plan, Back-to-back pairs). The sign-off command's mean register arrivals, which the port budgets follow, are 1.866 ns (``core_clk``) and 1.925 ns (``fab_clk``) at slow and 0.796 and 0.797 ns at fast, against the base's 1.790 and 1.866 ns, and 0.766 and 0.779 ns. The chip's tree must bring the equalizers and the combiner to the derivative's mean register arrival, and read the insertion at the clock pins from the derivative's own timing models (below).
- Spare cells. The derivative carries 124 spare groups for a later metal-only change, one group within about 150 um of every register (the worst register is 135.8 um from a spare flop on the placement of runs c06 and c07, which is the same). Each group has a two-input NAND (sg13g2_nand2_1), a two-input NOR (sg13g2_nor2_1), an inverter (sg13g2_inv_1), a buffer (sg13g2_buf_1) and a two-input mux (sg13g2_mux2_1) in one row, with their inputs tied low and their outputs open, and a scan flop with reset (sg13g2_sdfrbp_1) in the row above, on a free-running leaf of ``core_clk``, data tied low, reset held high and stitched into a scan chain. ``make spare-list`` writes their names, cells and origins to build/csi_top_compact/spares.csv from the final database. The groups stand on a grid of about 135 um: 30 in the west strip, 20 in the east strip, 24 in each band, 6 in each pocket beside a persistence macro and one in the spine beside rows b0 and b3. A change that uses a spare flop must keep it in its chain, and one that uses a spare gate reconnects its tied inputs.
- Timing. The sign-off command's run on the release database (c07) reads setup at slow at +0.099 ns and hold at 60 ps of uncertainty at +0.012 ns at fast, in func and shift, with no pin over the 0.75 ns transition limit. The branch sideband still meets logic before its first register (Inputs that meet logic), and its paths to the registers beside the branch 0 SRAMs are the worst setup paths of the derivative too: from ``br_index[10]`` through an xor2, a nor3, an and4, two nand2, an inverter and an o21ai, with repeaters, to ``g_branch[0].u_hist.macro_read`` beside the history SRAM of branch 0, at +0.099 ns.
- Timing models. The derivative's models (csi_top_slow.lib and csi_top_fast.lib in build/csi_top_compact/views-handoff/, each corner written in a session of its own and checked) give, by scripts/views/port_timing.py on run c07 (the same figures as on c06's models), as ranges over each group's pins of the worse of rise and fall, counted from the clock pin:

  .. list-table::
     :header-rows: 1
     :widths: 30 10 22 22 16

     * - group
       - corner
       - setup (ns)
       - hold (ns)
       - clock to output at 10 fF (ns)
     * - branch data
       - slow
       - -1.24 to -0.42
       - 0.54 to 1.34
       -
     * - branch sideband
       - slow
       - 2.43 to 2.69
       - 0.47 to 1.17
       -
     * - ``ahb_*`` inputs, ``fab_rst_n``
       - slow
       - -1.33 to -0.22
       - 0.76 to 1.44
       -
     * - ``csi_*``, ``ahb_*`` outputs, ``bist_done``, ``bist_fail``
       - slow
       -
       -
       - 2.19 to 2.79, 2.32 to 2.52, 2.91 to 3.07
     * - branch data
       - fast
       - -0.56 to -0.25
       - 0.29 to 0.60
       -
     * - branch sideband
       - fast
       - 1.03 to 1.14
       - 0.16 to 0.53
       -
     * - ``ahb_*`` inputs, ``fab_rst_n``
       - fast
       - -0.57 to -0.15
       - 0.33 to 0.60
       -
     * - ``csi_*``, ``ahb_*`` outputs, ``bist_done``, ``bist_fail``
       - fast
       -
       -
       - 0.95 to 1.13, 0.96 to 1.02, 1.19 to 1.24

  The clock-tree arcs of the models put ``core_clk`` at 1.53 to 2.04 ns and ``fab_clk`` at 1.79 to 1.90 ns at slow, and 0.68 to 0.85 ns and 0.75 to 0.79 ns at fast. The sideband needs up to 2.69 ns of setup at the pin at slow (release 1.0: 2.73 ns), about 3 ns more than the branch data, because it meets the sequencer's decode before its first register (Inputs that meet logic).

Metal-only ECO csi_top_compact_eco
----------------------------------

csi_top_compact_eco (release 1.2) is csi_top_compact on release 1.1's base layers, with spare gates reconnected in metal (plan, Metal-only ECO csi_top_compact_eco). Ports, pins, outline, supplies, clock tree, latency, throughput and every register but CONFIG are release 1.1's, so the derivative's pin map and supplies above hold for it. Its netlist, parasitics, timing models and GDS are its own, and its run record gives its timing.

It changes what a weight of 0 means. In every earlier revision a weak carrier can give a combined weight of 0, and a weak branch a branch weight of 0. In csi_top_compact_eco the lower clamp is 1, so 0 is kept for erasures and for carriers that are not trusted (csi_top interface, CSI output). The chip cannot tell the revisions apart by ID, which reads 0x43534930 on every revision, so it reads CONFIG.REVISION (bits 11:8) once at start, after the first AHB transfer is allowed (Resets above), and treats the weights as follows.

.. list-table::
   :header-rows: 1
   :widths: 18 12 35 35

   * - revision
     - REVISION (CONFIG)
     - combined weight 0
     - branch weight 0
   * - csi_top, csi_top_eco, csi_top_compact
     - 0 (0x00000045)
     - may be a weak carrier, so it must not be taken as an erasure flag
     - an erased or weak branch, or the carrier not trusted
   * - csi_top_compact_eco
     - 1 (0x00000145)
     - every branch erased, or the carrier not trusted, so it may flag the carrier's bytes as erasures for the outer decoder
     - an erased branch, or the carrier not trusted

A carrier that is not trusted (warm-up, errors, March runs) gives 0 in every field on every revision. With REVISION 0 the outer decoder must not mark erasures from the combined weight, because weak carriers are far more common than narrowband interferers and would use up the 16 erasures that RS(204,188) corrects in a packet.

The patch uses 31 of the 620 spare gates: 8 NOR2, 5 NAND2, 8 inverters, 9 muxes and 1 buffer, each within 139 um of the centre of the registers that it serves. runs/c09_spare_use.csv lists them with their functions and nets, and runs/c09_spares_left.csv the 713 spare cells left for a later change (589 gates and the 124 spare flops), both written by the patch script from the release database. Every cell, filler, tap and tie keeps its master and place, so the base layers are release 1.1's. The masks that change are Metal1 to Metal5 and Via1 to Via4. TopVia1, TopMetal1, TopVia2 and TopMetal2 keep every shape (runs/c09_release_run.rst).

csi_top_compact_eco laid out from the RTL
-----------------------------------------

Release 1.3 is csi_top_compact_eco laid out again from the RTL, with the two faults at symbol boundaries mended (design review, R29 and R30; plan, csi_top_compact_eco laid out from the RTL). Function, registers, REVISION (CONFIG reads 0x00000145), latency, throughput, ports, pin sides and positions, pin order, outline and supplies are release 1.2's, and the sign-off command's frozen check holds ports, pins, pin order and outline to release 1.1's floorplan. The block therefore takes the place of release 1.1 or 1.2 in the chip floorplan unchanged. Every mask is new, and so are the netlist, parasitics, timing models, constraints files and GDS, so the chip takes this release's own hand-off views. The figures of this section come from run c10 and the sign-off run on its database (runs/c10_layout.rst).

The faults of releases 1.0, 1.1 and 1.2 give wrong weights on trusted carriers in these cases, and only in them:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - input
     - trusted words that can be wrong
   * - in the cycle after a symbol's last carrier, a carrier at an index that is a multiple of 3 that no symbol takes: one in end (PAST_LAST), a start that is not accepted (START_INDEX at such an index, MODE_ILLEGAL at index 0), or a start presented in the first cycle of a March run that starts in that cycle
     - the last three or so carriers of the symbol (1402 and 1403 in mode 1, weights up to 6 off)
   * - an accepted start soon after another read of the same memory: an early start within 12 cycles after a carrier at a multiple of 32, a start that follows an error shortly after a start, or accepted starts in each of the three cycles after a symbol's last carrier
     - carriers 10 to 13 cycles before the start: persistence counts taken from the wrong word (an erasure missed or added), and the last history columns updated from the wrong word
   * - any legal stream of back-to-back or spaced symbols without errors or March runs at a boundary
     - none

REVISION reads 1 on release 1.2 and on release 1.3, so software cannot tell them apart by the block's registers. A chip that needs to know which parts carry the faults takes it from its own identification.

- Netlist. 71,313 cells after synthesis. Scan chains as in Test above; the spare groups are the derivative's 124, listed in the spare list that make writes (744 cells), and none is used.
- Timing. Setup slack at slow +0.110 ns, hold slack at fast +0.027 (func) and +0.023 (shift) ns (60 ps uncertainty), shift-mode hold and removal met at every corner (flow/shift_hold.tcl adds 70 delay cells for them); no pin over 0.75 ns.
- Clocks. core_clk arrivals at slow 1.749 to 2.158 ns (skew 0.409 ns), fab_clk 2.111 to 2.182 ns (skew 0.072 ns); back-to-back pairs worst 0.096 ns at fast. The timing models and the input-logic figures of the tables above are release 1.0's; this release's are in its own views.

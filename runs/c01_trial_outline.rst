c01: trial of the derivative's outline to global route
=====================================================

Run c01 took the base's RTL and flow into the derivative's outline (plan, Derivative
csi_top_compact), with the derivative's constraints and the first form of the spare
cells, through global route at 8 threads, so that the outline could be judged before it
was fixed. It ran from the working tree before commit 8495d5a, whose flow files it used
except two: flow/spares.tcl then made one-row groups over the strips and bands alone at a
125 um pitch, and flow/place.tcl had no stitching rule for spare flops.

Outline
-------

The floorplan stage with CORE_WIDTH 2253.60 and CORE_HEIGHT 1330.56::

    floorplan: core 2253.60 x 1330.56 um, die 2273.76 x 1353.24 um
    floorplan: west strip 430.1 um, east strip 214.6 um, bands 277.6 um, gap between history rows b1 and b2 10.0 um
    floorplan: standard cells 1255529 um2, macros 973132 um2
    floorplan: utilization 62.0% of core less macros, utilisation_pct 74.3% of core with macros
    spares: 107 groups, 12231 um2, 0.97% of 1257082 um2 standard-cell area

Regions at placement
--------------------

scripts/region_utilization.tcl on the placed database, against release 1.0's placement
(r17) in the base's outline. Cells are counted by their centres, repair buffers and
spare cells included:

.. list-table::
   :header-rows: 1

   * - region
     - free (um2)
     - cells (um2)
     - c01
     - r17
   * - west strip
     - 572,247
     - 391,558
     - 68.4%
     - 57.6%
   * - east strip
     - 285,485
     - 197,559
     - 69.2%
     - 57.7%
   * - band A
     - 565,942
     - 379,121
     - 67.0%
     - 57.3%
   * - band B
     - 565,942
     - 388,151
     - 68.6%
     - 57.9%

Every region lies within 1.3 points of the 67.9% that the placed cells give on average,
and the strips kept the logic that release 1.0 put in them (391,558 and 197,559 um2
against 384,519 and 192,101). Setup at placement with ideal clocks was +0.381 ns, against
-0.407 ns for r17.

Clock tree: a failed start
--------------------------

The first clock tree stage set dont_touch on every spare cell once the tree was built,
and the next repair stopped::

    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'spare_101_flop/SCE' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net net28271

repair_design rebuffers the scan enable tree, and it cannot move a dont_touch pin to a new
buffer. Shift-mode hold repair at the scan data pins would meet the same. The stage now
sets dont_touch on the spare gates only; the spare flops stay free like every other
register, and the resizer never removes a register. The rerun from the placed database::

    cts: balanced, core_clk at slow, 11500 sinks, arrival 1.789 to 2.151 ns, skew 0.362 ns, register mean 1.955 ns
    cts: 535 spare gates set dont_touch
    cts: slow corner, setup slack 0.292 ns, hold slack 0.011 ns
    cts: fast corner, setup slack 3.084 ns, hold slack 0.002 ns
    cts: 1481 hold buffers, 24231 um2, 1.66% of 1461966 um2 cell area

Global route
------------

The router needed 11 of its 50 extra rip-up rounds (GRT-0101, GRT-0102) to clear the
first pass's overflow (r17 needed 10), and ended with none, so the overflow map is empty::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          183471        118406           64.54%             0 /  0 /  0
    Metal3          324693        201343           62.01%             0 /  0 /  0
    Metal4          454539         78492           17.27%             0 /  0 /  0
    Metal5          549054        129214           23.53%             0 /  0 /  0
    groute: slow corner at global route, setup slack -0.054 ns, hold slack 0.109 ns
    groute: fast corner at global route, setup slack 2.963 ns, hold slack 0.011 ns

r17 read 59.2% on Metal2 and 57.2% on Metal3 here, and -0.046 ns of setup at slow,
which its extracted wires turned into +0.135 ns.

.. image:: img/c01_groute.png

The picture shows the units as in r17's: the sequencer (red) sits at the east end of band
B, near the persistence SRAMs and the weight units, and the register file (cyan) and
AHB slave in the north-east corner.

Spare cells on the placed database
----------------------------------

The floorplan check's spare section, run on c01's placement, found two faults in the
first form of the spares, and both were fixed for run c02:

- 7 spare flops were resized to sg13g2_sdfrbp_2 and their scan outputs buffered. Before
  the tree every spare flop hangs on the core clock net itself, so the chain stitching
  took them as one leaf and chained them from group to group across the core (hops of up
  to about 430 um). Each spare flop now joins its chain next to the register nearest
  to it.
- 413 registers were more than 150 um from a spare flop, the worst 245 um, in the pockets
  that the shorter persistence macros leave on the bands and in the spine beside rows b0
  and b3. The grid now covers those regions too (124 groups at a 135 um pitch), and each
  group stacks its flop over its gates so that it fits the 30 um of spine.

Decision
--------

The outline is fixed at 2,253.60 x 1,330.56 um. Run t16 places the same design at 1.6:1
for comparison.

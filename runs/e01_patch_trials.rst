e01: the metal-only patch on release 1.1's final database (csi_top_compact_eco)
================================================================================

Four trials of eco/compact_eco/patch.tcl ran on release 1.1's final database (run c07's,
final.odb a2b72572...), each at 8 threads in a scratch folder, with the CONFIG decode net
found by eco/compact_eco/find_decode.py (``_019272_``, high exactly at word address 1 over
all 1,024 addresses). Each trial reconnects spare gates, routes the changed nets again
and extracts the result with the flow's rules. The fourth is the committed script (commit
5b0d060); its database went through the sign-off command as run e04.

Logic
-----

Bit 0 of each weight register takes a mux: its own D net where bits 4 to 1 are not all 0,
and the inverted erased flag where they are. Both the clamp at 0 and the erasure leave
the five D nets at 0, so the mux gives 1 for a branch that is not erased and 0 for one
that is. The combiner does the same on six bits with the all-erased flag. Bit 8 of the
read data takes a mux whose select and second input are both the CONFIG decode. Per
branch this takes two NOR2, a NAND2, an inverter and a mux; the combiner takes three
NOR2. Before routing, a bit-parallel simulation of the patched netlist over 4,096 random
register states matched the intended function of the old D nets in all five units (about
1,030 states a unit forced to 1); the sign-off command's rtl and equiv checks then proved
the result.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - trial
     - spare assignment
     - result
   * - 1
     - nearest free spare, unit by unit (branches 0 to 3, then the combiner); 27 gates,
       NOR2 up to 254 um from their registers
     - 0 router markers, 1 net over the antenna ratio (``_001082_``, combined_3[3]/D, with
       240 um of wire to spare_109_nor); setup at combined_3[0]/D +0.727 ns at slow
       against +4.542 ns before
   * - 2
     - smallest distance that gives every gate of a kind its own spare (matching by
       augmenting paths); NOR2 within 212 um; jumpers by ``repair_antennas -jumper_only``
       after global routing
     - the router stopped: ``[ERROR DRT-1231] Pin g_branch\[3\].u_nbi_detector.erase_line\[21\]$_DFF_P_/SCD
       does not have access point``, on a net that the patch does not touch
   * - 3
     - as trial 2, without jumpers
     - 0 router markers, 0 antenna nets; sign-off (run e03): 17 pins over 0.75 ns at
       slow, worst the CONFIG decode at 1.151 ns (a nor2_1 driving 350 um) and the D nets
       of three weight bits that feed NOR2 about 200 um away (0.862, 0.782, 0.775 ns)
   * - 4
     - NOR functions whose spare would lie beyond 150 um (a group pitch) become a mux
       that passes its select as an OR and an inverter; the decode drives the read-data
       mux through a spare buffer beside its gate; 31 gates within 139 um
     - 0 router markers, 0 antenna nets, no pin above 0.75 ns at slow (worst 0.659 ns,
       spare_42_nor/A)

The greedy order of trial 1 let the branches take the nearest NOR2 and left the combiner
the farthest. The matching of trial 2 bounds the worst distance, and the jumper pass,
run on a detailed-routed database (``GRT-0121``), found no violation and still made the
router lose a pin access point. Trial 3 showed that the plan's 300 um reach costs
transition, not setup: a D net's own driver and a NOR2's output are the smallest cells
and do not carry 200 um of wire within 0.75 ns. Trial 4 therefore keeps every gate within
a group pitch. There are eight NOR2 within reach of the 26 weight and combined registers
for eleven NOR functions, and the three farthest (weight0_zero_1_2, weight3_zero_1_2,
weight3_zero_3_4) were made from a mux and an inverter, which the groups had to spare.

From the log of trial 4::

    patch: weight0_zero_1_2 made of a mux and an inverter
    patch: weight3_zero_3_4 made of a mux and an inverter
    patch: weight3_zero_1_2 made of a mux and an inverter
    patch: 1 buf gates, every one within 26.7 um of its registers
    patch: 8 inv gates, every one within 133.6 um of its registers
    patch: 9 mux gates, every one within 131.1 um of its registers
    patch: 5 nand gates, every one within 113.1 um of its registers
    patch: 8 nor gates, every one within 138.6 um of its registers
    patch: 31 spare gates used, 83 nets with changed pins
    patch: 0 router markers, 0 nets over the antenna ratio
    patch: 713 spare cells left
    patch: slow corner, setup slack 0.150 ns, hold slack 0.037 ns
    patch: fast corner, setup slack 2.890 ns, hold slack 0.006 ns
    patch: 0 pins above 0.75 ns

The worst slacks of the whole design on the flow's extraction are release 1.1's (trial 1
read the same). At the 27 changed data pins (eco/compact_eco/endpoints.tcl, flow's
extraction, one corner a session):

.. list-table::
   :header-rows: 1

   * - data pins
     - release 1.1
     - trial 1
     - trial 4
   * - worst setup at slow
     - +3.829 ns (bus_rdata[8])
     - +0.727 ns (combined_3[0])
     - +2.247 ns
   * - worst hold at fast
     - +0.268 ns
     - +0.288 ns
     - +0.295 ns

No hold buffer was needed. Every patch routes in about ten minutes, most of it the
router's pin access over the whole block.

Masks
-----

eco/compact_eco/masks.py compared the GDS of trials 1, 3 and 4 with release 1.1's, shape
by shape on every layer of the top cell and cell by cell. No placed cell differs in any
of them, and the changed shapes lie on Metal1 to Metal5 and Via1 to Via4 alone (trial 1:
Metal2 381 shapes removed and 667 added, Metal5 18 and 87, Via4 12 and 52). Pins, TopVia1,
TopMetal1, TopVia2 and TopMetal2 do not change. The release run's table of shapes by layer
is in its record.

.. image:: img/c09_patch.png

The patch's region on trial 4's database, which is release run c09's byte for byte (make eco-picture): the spares used in blue,
the wires of the nets on their pins in red.

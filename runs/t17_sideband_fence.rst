t17: the sideband decode fenced beside its pins (derivative, trial)
===================================================================

Run t17 took the derivative's database after the spare cells (run c06's spares.odb, same
RTL, synthesis and floorplan) through a new stage and the placement and clock tree
stages, at 8 threads, in a scratch folder. The stage and the placement hook are kept as
runs/t17_sideband_fence.patch against commit cead60e; they are not in the committed
flow, and release 1.1's databases do not have them.

Idea
----

The worst setup path of c06 runs from the sideband pins on the west edge, between rows b1
and b2, 2 mm east to the sequencer's index decode at the east end of band B, and back
west to ``g_branch[0].u_hist.macro_read`` beside the history SRAM of branch 0 (+0.099 ns
at sign-off). A point beside the pins lies on a shortest path from the pins to every
register that the decode loads, so the trial puts the decode there:

- A stage after the spare cells (flow/sideband.tcl in the patch) takes the combinational
  cells that the 19 sideband pins reach before any register, and the 39 sequencer
  registers that they load, and places them in a square at the west core edge centred on
  the pins, at half its area, in order of their depth from the pins. The registers beside
  the SRAMs (101) stay with the placement stage.
- This OpenROAD's global placer does not place a group into its region: it counts every
  fixed cell of the core against the region (``Fixed instances area: 1094805.331 um^2``
  for a region of 9,435 um2, utilization -0.462%) and stops (GPL-0302, GPL-0304). The
  cells are therefore held FIRM through global placement, then freed and fenced in an
  exclusive region for legalization and every later repair (flow/place_sideband.tcl in
  the patch, around the base's unchanged flow/place.tcl).

Result
------

::

    sideband: 240 cells of the decode and 39 sequencer registers, 4600 um2, in a region of 96.0 x 98.3 um at (10.1, 623.7), 6 levels deep
    sideband: 279 cells fenced in their region after global placement
    place: worst slack max -0.602, tns max -8.267             (c06: -0.483, -0.483)
    cts: slow corner, setup slack -0.077 ns, hold slack 0.081 ns (c06: +0.135 ns, +0.033 ns)
    cts: fast corner, setup slack 2.976 ns, hold slack 0.010 ns  (c06: 2.951 ns, -0.012 ns)

The worst setup slack from the sideband pins to each group of registers on the clock tree
stage's database, at slow with the placement estimate and the derivative's constraints
(an OpenROAD session with the flow's corner setup, on t17's and c06's cts.odb):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - registers
     - t17 (ns)
     - c06 (ns)
   * - branch 0 history
     - +0.265
     - +0.272
   * - branch 1 history
     - +0.284
     - +0.280
   * - branch 2 history
     - +0.270
     - +0.497
   * - branch 3 history
     - +0.236
     - +0.445
   * - branch 0 persistence
     - +0.141
     - +0.179
   * - branch 1 persistence
     - +0.121
     - +0.775
   * - branch 2 persistence
     - -0.056
     - +1.108
   * - branch 3 persistence
     - -0.022
     - +0.875
   * - sequencer
     - +0.175
     - +0.887

The fence made the wires to the history registers of branches 0 and 1 about a third as
long, but their slack did not move, and every other group lost 0.04 to 1.16 ns. The worst
sideband path went from +0.179 to -0.056 ns at this stage, so the trial was not taken
further. Its worst path shows why::

    br_index[2] (in)                        5.519
    input26803/X (sg13g2_buf_1)      0.433  5.952   at (12.5, 495.2), 170 um south of the pin
    _056820_ ... _073832_ (10 cells) 2.681  8.633   inv, nand3, nor4, inv, nor4, inv, nand2, o21ai, with 3 buffers
    wire26931, wire26930, place9563  0.631  9.264   west strip, up to x 336 um
    place9562/X (sg13g2_buf_16)      0.361  9.624   at (1264.8, 827.8), the spine
    g_branch[2].u_pers.macro_addr[0] 0.121  9.746   slack -0.056

- The path is set by the decode's depth (ten cells, 2.7 ns at slow) more than by its
  wire, and the wire is about as long wherever the decode stands: 1.9 mm here, against
  2.5 mm from pin to register in c06.
- Cells that are not in the group stay out of an exclusive region, so the input buffers
  and the repair buffers of the decode's own nets stood outside it, up to 170 um away.
- From beside the pins, a leg to a persistence register takes the channel between rows
  b1 and b2 to the spine, where no repeater can stand: a 0.9 mm stretch with one
  buf_16 at its end.
- The sequencer followed its decode into the west strip (red in the picture), and its
  registers that the sideband loads lost 0.7 ns.

The decode's place in c06, at the east end of band B, stays. The branch input paths are
therefore still not kept short by placement (plan, Branch input paths).

Layout
------

t17 after placement (sequencer in red, west strip at the left):

.. image:: img/t17_place.png

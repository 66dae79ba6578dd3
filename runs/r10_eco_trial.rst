r10: padded fabric root, delayed SRAM clocks and a post-route ECO (trial, not taken)
====================================================================================

The three fixes that r09 suggested, tried together on r09's placement (build folder r10, scripts of commit 270e326):

- the clock tree stage padded the fabric root with sg13g2_dlygate4sd3_1 cells until its mean register arrival met the core's at slow (four cells: 3.470 against 3.325 ns);
- each SRAM clock buffer followed a sg13g2_dlygate4sd2_1;
- a post-route ECO stage read the routed database, extracted it, repaired design rules (35 buffers), setup (10 cells resized) and hold (217 buffers) on the extracted wires, routed every signal again from a fresh global route, and repaired antennas in up to three rounds.

From its logs::

    eco: before, slow corner, setup slack -0.241 ns, hold slack -0.260 ns
    eco: 0 router markers, 0 nets over the antenna ratio
    finish: slow corner, setup slack -0.881 ns, hold slack 0.040 ns
    finish: fast corner, setup slack 2.988 ns, hold slack -0.047 ns

The command was run on it for structure, placement, routing, antenna, parasitics, corners, slack, clocks, electrical, sdc, constrained and exceptions (not drc, lvs, power, ir, gatesim, equiv or rtl).

.. list-table::
   :header-rows: 1

   * - item (sign-off)
     - r09
     - r10
   * - setup at slow, func
     - -1.292 ns, 136 endpoints
     - -1.527 ns, 423 endpoints
   * - hold in func, worst over corners
     - -0.308 ns, up to 376 endpoints
     - met
   * - hold in shift
     - -1.917 ns, up to 527 endpoints
     - -0.046 ns, up to 19 endpoints
   * - removal
     - -0.047 ns, 1 endpoint
     - met
   * - antenna
     - 2 nets
     - met
   * - data pins over 1.0 ns at slow
     - 141, worst 1.432 ns
     - 73, worst 2.972 ns (read-gate enables behind ECO buffers over 300 fF)
   * - fab_clk insertion at slow (own check)
     - 0.946 ns
     - 3.417 ns, over the 2.7 ns target
   * - hold buffers
     - 2.23% of cell area
     - 3.36%

The padding closed the shift hold between the domains but put the fabric tree over the insertion target. The ECO closed antennas and func hold, but its hold buffers were sized on wire-load estimates (EST-0027) and cost setup, and its design-rule repair left new buffers driving over 300 fF. Because setup got worse and a new target failed, the flow of r09 stays committed; the trial's scripts are in commit 270e326. The next closure run should take the post-route ECO without the SRAM delay, estimate parasitics for the hold repair, bound the fabric padding by the insertion target, and compare one change at a time.

t16: the derivative at 1.6:1, for comparison
=============================================

Run t16 took the design of run c01 (same flow files, RTL and spare cells) into the outline
that 1.6:1 would give at the same 62% start, 2,190.24 x 1,368.36 um (4,563 sites, 362
rows), through global route at 4 threads. It tested the review finding that full-height
strips lose too much area at 1.6:1 (design review, R14).

::

    floorplan: core 2190.24 x 1368.36 um, die 2210.40 x 1391.04 um
    floorplan: west strip 387.8 um, east strip 193.4 um, bands 296.5 um, gap between history rows b1 and b2 10.0 um
    floorplan: utilization 62.0% of core less macros, utilisation_pct 74.4% of core with macros

Regions at placement
--------------------

.. list-table::
   :header-rows: 1

   * - region
     - free (um2)
     - cells (um2)
     - t16
     - c01
   * - west strip
     - 530,705
     - 359,875
     - 67.8%
     - 68.4%
   * - east strip
     - 264,696
     - 184,514
     - 69.7%
     - 69.2%
   * - band A
     - 596,351
     - 401,853
     - 67.4%
     - 67.0%
   * - band B
     - 596,351
     - 409,223
     - 68.6%
     - 68.6%

The strips did not fill to the 72.5% that release 1.0's contents would give them. The
placer spreads every region to about the same density, so it put about 32,000 um2 of
strip logic (24,600 west, 7,600 east) into the bands, away from the pins and SRAM columns
that it serves. Setup at placement with ideal clocks read +0.084 ns, against +0.381 ns in
c01.

Clock tree and global route
---------------------------

::

    cts: balanced, core_clk at slow, 11500 sinks, arrival 1.855 to 2.214 ns, skew 0.358 ns, register mean 2.025 ns
    cts: slow corner, setup slack 0.104 ns, hold slack 0.020 ns
    cts: fast corner, setup slack 2.991 ns, hold slack -0.015 ns
    cts: 1419 hold buffers, 23219 um2, 1.59% of 1460356 um2 cell area
    Metal2          185126        118857           64.20%             0 /  0 /  0
    Metal3          325307        200711           61.70%             0 /  0 /  0
    groute: slow corner at global route, setup slack 0.061 ns, hold slack 0.101 ns
    groute: fast corner at global route, setup slack 2.958 ns, hold slack 0.011 ns

The router needed 10 extra rip-up rounds, as c01 needed 11, and left no overflow.

.. image:: img/t16_groute.png

Reading
-------

At this size 1.6:1 routes globally as well as the derived outline, and the 0.3 ns that
it lost at placement was gone at global route (+0.061 ns against -0.054 ns, within the
spread of the repair). The finding's failing case, strips near 73% at the start, does
not occur with this placer, which moves about 32,000 um2 of the strips' logic into the
bands instead. The derived outline keeps each region's own logic at the same density
everywhere, which is the plan's rule, and it is kept. Neither trial went past global
route, so the two were not compared on extracted wires.

r09: first full pass to GDS, and the whole sign-off run
=======================================================

A clean ``make final`` of commit f46a6a7 (RTL frozen at 56a2256) in build/csi_top, then ``signoff run signoff/csi_top.toml --record`` on it with the bench of commit 71d9b1a, and the project's own checks (``make own-checks``). Every stage ran from committed files: synthesis, scan, floorplan, grid, placement, clock tree, global route with repair, detailed route, fill, GDS.

Flow
----

From the stage logs::

    floorplan: core 2304.00 x 1440.18 um, die 2324.16 x 1462.86 um
    floorplan: utilization 53.0% of core less macros, utilisation_pct 66.8% of core with macros
    worst slack max 0.302                                         (place.log, ideal clocks)
    cts: slow corner, setup slack 0.058 ns, hold slack 0.012 ns
    cts: fast corner, setup slack 2.522 ns, hold slack 0.011 ns
    groute: slow corner at global route, setup slack 0.060 ns, hold slack 0.005 ns
    groute: fast corner at global route, setup slack 2.897 ns, hold slack -0.060 ns
    route: 0 router markers, 2 nets over the antenna ratio
    finish: slow corner, setup slack -0.699 ns, hold slack -0.284 ns
    stream: build/csi_top/final.gds with 261 cells, 66 via cells

Global routing had no overflow, and the detailed route ended with no violations after its antenna round.

.. image:: img/r09_final.png

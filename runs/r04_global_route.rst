r04: global route that did not converge, and its cause
======================================================

The first global route (flow/route.tcl of commit d9f732d, on the r03 clock tree) ran for over two hours without converging and was stopped. Its log repeated, for one clock net after another::

    [INFO GRT-0102] Start extra iteration 9/10
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_3_2_0_core_clk
    [INFO GRT-0102] Start extra iteration 1/10

The router gives up a non-default rule one net at a time, each after a full round of rip-up iterations. The tree stage had given the rule to every net whose loads were all clock buffers (165 nets in this run), so the router could spend a round on each.

Diagnosis
---------

The clock tree database was then routed with the rules taken off and congestion allowed, ten rounds (scripts/congestion_probe.tcl with PROBE_NO_NDR=1, after the March compare moved into the memory wrappers, commit dc62f37). It finished in 23 s::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          213905        113760           53.18%             0 /  2 / 220
    Metal3          373666        222446           59.53%             3 /  0 / 126
    Metal4          529637         92058           17.38%             1 /  2 / 516
    Metal5          633397        178004           28.10%             4 /  0 / 132
    Total          1750605        606268           34.63%             8 /  4 / 994

Usage is low overall, so the overflow is local. scripts/congestion_summary.py on the router's report::

    congestion: 921 cells over capacity, overflow 994
    congestion: Vertical congestion: 735
    congestion: Horizontal congestion: 259
        1000    800  Vertical   98
        1200    700  Horizontal 93
         900    800  Vertical   84
    congestion: units of the nets through overflowing cells
      g_branch[1].u_nbi_detector               435
      g_branch[0].u_time_smoother              90

The picture shows the overflowing global cells in red over the placement. The vertical overflow is 27 nets that run straight over the history macros of b1 and b2, through cells of zero capacity: the macros block Metal1 to Metal4, and Metal5 runs horizontally. The horizontal overflow is at both ends of the 56 um middle channel between those macros.

.. image:: img/r04_congestion.png

The placer had filled the middle channel with band logic, mostly branch 1's detector. Its wire-length model sees those cells 200 um from their band across a macro, but a wire can reach the band only around the macro, through the spine or the west strip, and the channel's own horizontal tracks then fill up.

Before this, the March engine had taken read register 0 of all eight memories (512 nets) to its place in the middle, also through the spine and the channel; each wrapper now compares its own word and returns one bit (plan, Memories).

Fix
---

- The history macros of b1 and b2 stand back to back with their halos meeting, so no band logic can be placed between them; the bands grow from 307.5 to 330.5 um. The middle pocket between the shorter persistence macros, east of the spine, stays and takes the sequencer and register file (flow/floorplan.tcl, plan, Floorplan).
- Only the first three levels of each tree below its root buffer take the trunk rule (flow/cts.tcl).
- Global route is a stage of its own (flow/groute.tcl, groute.odb), ahead of the detailed route.

The next run is r05.

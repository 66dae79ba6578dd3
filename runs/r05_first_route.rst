r05: inner wall closed, first global route without overflow, and the pockets
=============================================================================

Floorplan and tree as r04 planned them: the history macros of b1 and b2 back to back, their persistence macros lined up with the history backs, the spine passage beside that inner wall kept free of cells with Metal2 at a 0.15 adjustment there, clock gates whose registers straddle the wall cloned (16 copies), and the trunk rule on the top three levels (12 nets). Commit faecc2f, build folder r05.

Placement and clock tree
------------------------

From place.log and cts.log::

    worst slack max -0.812        (placement; sequencer to the b0 history read enable)
    cts: 16 clock gates cloned across the inner wall
    cts: slow corner, setup slack 0.030 ns, hold slack 0.016 ns
    cts: fast corner, setup slack 3.251 ns, hold slack 0.006 ns
    cts: 1420 hold buffers, 23257 um2, 1.56% of 1489339 um2 cell area

The congestion probe on the clock tree database (ten rounds, rules kept) ended with no overflow in 13 s::

    Total          1746614        588480           33.69%             0 /  0 /  0

Global route
------------

flow/groute.tcl converged with no overflow (50 rounds allowed), but timing on the global routes fell apart::

    groute: slow corner at global route, setup slack -5.920 ns, hold slack -0.029 ns
    groute: fast corner at global route, setup slack 2.606 ns, hold slack -0.257 ns

The worst path, inside branch 0's frequency smoother, has gates driving 0.13 to 0.20 pF. Its cells stand at y = 1,236 um (band A, in front of the persistence macro of b0) and y = 1,380 um (the pocket between that macro's back and the north core edge): the wire has to go round the 784 um macro. The pockets that the persistence macros of b0 and b3 left at the core edges, meant for the AHB slave and the March engine, trapped band logic in the same way as the middle channel of r04.

The detailed route then stopped at once: ``[ERROR DRT-0509] -bottom_routing_layer is deprecated``.

Fix
---

- Every persistence macro lines up with its history macro's back, so the room its shorter height leaves opens on the band in front of its pins and no pocket is left behind a macro. The AHB pins move to the north edge over the east strip, the reset, scan and BIST pins to the south edge over the east strip; the clock stays at the foot of the spine.
- detailed_route takes its layers from set_routing_layers (Metal2 to Metal5 for wires, Metal1 for pin access).

A second tree on the same placement, with each clock gate cloned down to groups of six registers and only the root nets given to the builder (build folder r06), cut the least insertion from 2.58 to 1.85 ns but raised skew from 1.35 to 1.76 ns, because the gates' copies and the ungated registers were built as separate trees. It was not taken.

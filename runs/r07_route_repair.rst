r07 and r08: no pockets, SRAM clocks on the register tree, repair on the global routes
=====================================================================================

r07: no pockets
---------------

Floorplan with every persistence macro lined up with its history macro's back (runs/r05_first_route.rst), build folder r07, otherwise as r05. From place.log and the congestion probe with timing (scripts/congestion_probe.tcl, PROBE_TIMING=1) on the placed database, ideal clocks::

    worst slack max 0.217                                   (r05: -0.812)
    Total          1747065        504184           28.86%             0 /  0 /  0
    probe: setup slack at slow on global routes -0.427 ns    (r05 after the tree: -5.920)

After the clock tree the same probe read -2.422 ns. The worst path runs from the sequencer's index register to an address pin of the persistence macro of b1; its last cell is a hold buffer (sg13g2_dlygate4sd3_1) that drives 0.244 pF in 1.6 ns::

       0.244    1.595   13.498 ^ hold28022/X (sg13g2_dlygate4sd3_1)
                0.247   13.744 ^ g_branch[1].u_pers.u_macro/A_ADDR[4]
                4.052   12.747   clock network delay (propagated)      (capture, the SRAM)
                3.112    3.112   clock network delay (propagated)      (launch)

The tree builder had put the eight SRAM clock pins with the clock gates on a tree of its own, which clocked them about 0.9 ns after the registers around them. Hold repair then put delay cells on the address pins, and on the global routes those cells drive long wires. The global route itself converged (59 s, no overflow) and read -3.197 ns at slow before any repair. The run then stopped on a flow script edited while it ran; it was not repeated.

Fixes
-----

- The SRAM clock pins are taken off the root net before the tree is built. Afterwards each gets a buffer of its own beside the pin, fed from the nearest leaf net of the ungated register tree (flow/cts.tcl).
- The global-route stage repairs design rules, then setup and hold, on the global-route parasitics, and reroutes the changed nets incrementally (flow/groute.tcl).
- The sequencer decodes the index checks as the index is taken (commit 56a2256), so the read enables and addresses of the eight SRAMs no longer start with a 13-bit divider and two 13-bit compares.

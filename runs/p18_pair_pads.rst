p18: leaves padded by their back-to-back pairs (fourth attempt at the pair skew)
==============================================================================

Run p18 took r17's placed database (same RTL and flow to placement, copied with its
stage digests) through the clock tree stage with a pass added to flow/clock_tree.tcl,
then global and detailed routing, the post-route ECO stage and the finish, at 4 threads
(the other cores ran the release run). The pass is kept as runs/p18_pair_pads.patch
against flow/clock_tree.tcl of commit 4976b13; it is not in the committed flow, and the
released databases do not have it.

Idea
----

In r17, 32 back-to-back pairs were over 0.1 ns at fast, each with its ends below leaves
at the two ends of the tree's 0.171 ns spread (runs/r17_state_encoding.rst). After the
level balancing, the pass measures every pair in one clock whose ends hang below
different leaves, at slow on the placed tree, and pads (one sg13g2_buf_2) the leaf that
clocks the early register of a pair over 0.17 ns at slow, if that lowers the worst skew
of every pair of the leaf's registers and no neighbouring leaf is padded in the same
pass. On r17's placement, the pairs that failed at fast read 0.23 to 0.28 ns at slow.

Result
------

::

    cts: pairs, pass 1, 124 of 3105 back-to-back pairs in one clock over 0.17 ns at slow, 30 leaves padded
    cts: pairs, pass 2, 44 of 3105 back-to-back pairs in one clock over 0.17 ns at slow, 14 leaves padded
    cts: pairs, pass 3, 2 of 3105 back-to-back pairs in one clock over 0.17 ns at slow, 2 leaves padded
    cts: pairs, pass 4, 0 of 3105 back-to-back pairs in one clock over 0.17 ns at slow, 0 leaves padded
    cts: balanced, core_clk at slow, 11393 sinks, arrival 1.850 to 2.173 ns, skew 0.323 ns
    groute: slow corner at global route, setup slack 0.006 ns, hold slack 0.034 ns
    finish: slow corner, setup slack 0.112 ns, hold slack 0.048 ns
    finish: fast corner, setup slack 2.886 ns, hold slack 0.010 ns

The own clock report at fast on the final database (own extraction, which gave r17's
figures exactly)::

    clocks: core_clk at fast, 11393 sinks, insertion 0.731 to 0.910 ns, skew 0.180 ns, worst clock-pin slew 0.042 ns
    FAIL 21 back-to-back register pairs over 0.1 ns of skew, worst g_branch[1].u_nbi_detector.prefix_line[5][18] to g_branch[1].u_nbi_detector.prefix_line[6][18]
    clocks:   pair over, 0.127 ns: g_branch[1].u_nbi_detector.prefix_line[5][18] (0.765 ns) to g_branch[1].u_nbi_detector.prefix_line[6][18] (0.891 ns)
    clocks:   pair over, 0.126 ns: g_branch[1].u_pilot_error.channel_power[21] (0.910 ns) to g_branch[1].u_pilot_error.channel_held[21] (0.784 ns)
    clocks:   pair over, 0.104 ns: g_branch[0].u_nbi_detector.nb_local[3] (0.887 ns) to g_branch[0].u_nbi_detector.local_copy[3] (0.783 ns)

21 pairs over (32 in r17), the worst 0.127 ns (0.133 ns). Every pair was under 0.17 ns at
slow on the placed tree, so the estimates there do not carry to the routed tree at fast:
the pad's delay is about 0.05 ns at fast, as coarse as the misses themselves, and the
routed leaf wires move arrivals by a few tens of picoseconds against the placement
estimate. The attempt lowers the count but does not close the target; the sign-off
command was not run on p18. A pass on the routed tree (extracted arrivals at fast, with
a smaller delay element than a buffer) is the next step.

Layout
------

.. image:: img/p18_final.png

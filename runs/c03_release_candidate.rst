c03: the derivative with its own synthesis, first whole run
============================================================

Run c03 was the first ``make signoff-compact`` of the derivative, in a clean clone with an
empty build folder and an empty HOME, at 8 threads for the flow and 6 for the sign-off
command. Synthesis to the spare stage ran at commit 37fe3b7, which maps the flops after
ABC; the clone was then brought to commit 775207c (spare flops stitched where they add the
least scan wire), and make reran the stages from placement.

Synthesis
---------

::

    scan: 11474 flops replaced, 11474 scan flops, standard-cell area 1253377 um2
    floorplan: utilization 61.9% of core less macros, utilisation_pct 74.3% of core with macros

45 flops fewer than release 1.0 (11,519), as the plan derives, and 2,152 um2 less area
after scan.

Flow
----

::

    cts: balanced, core_clk at slow, 11472 sinks, arrival 1.880 to 2.219 ns, skew 0.338 ns, register mean 2.040 ns
    cts: slow corner, setup slack 0.128 ns, hold slack 0.028 ns
    cts: 1423 hold buffers, 23284 um2, 1.59% of 1463642 um2 cell area
    groute: slow corner at global route, setup slack -0.015 ns, hold slack 0.059 ns
    route: 0 router markers, 3 nets over the antenna ratio
       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -0.067 |      -33.2 |       -0.2 |      6 | g_branch\[1\].u_hist.macro_addr\[0\]$_DFF_P_/D
    final |       0 |       2 |        0 |      0 |     0 |    +0.0% |    0.012 |      -33.1 |        0.0 |      0 | g_branch\[0\].u_pers.macro_addr\[1\]$_DFF_P_/D
    eco: after round 1, slow corner, setup slack -0.077 ns, hold slack 0.037 ns
    eco: after round 1, fast corner, setup slack 2.792 ns, hold slack 0.011 ns
    finish: 29 hold endpoints within 20 ps of their target, 0 pins above 0.75 ns

Sign-off command
----------------

Every check but drc had run when the run was stopped::

    FAIL  slack        41 of 42 items passed, 204 s
            fail setup/func/slow_1p08V_125C: -0.072335 ns (at least 0), br_kind[0] to g_branch[0].u_hist.macro_addr[0]$_DFF_P_/D; 3 of 24276 endpoints miss, by 0.153 ns in all
    PASS  rtl          6 of 6 items passed, 1016 s

design, size, bench, structure, placement, antenna, crossings, coverage, equiv, grid,
macros, parasitics, electrical, corners, exceptions, clocks, constrained, sdc, power,
routing, ir, lvs, gatesim and mutants passed as well. The rtl check proved every register
(no random-cycle note), which release 1.0's netlist did not (run c02).

Cause and fix
-------------

The three misses are the branch input paths through the sequencer's index and kind
decode to the SRAM address registers of branch 0, the paths that the integration notes
name as the first to break. The ECO stage's first round repaired them on its estimates
(+0.012 ns) and routed the changed nets, which then read 0.09 ns worse on their extracted
wires. The round loop stopped as soon as hold, transitions and antennas were met, with
setup still short. The stage now repairs setup again in a later round whose extracted start
misses it, with 50 ps of margin, and goes on while setup misses (commit b961f19). The
base's stage meets setup after its first round and runs the same commands as before.

The floorplan check on c03's placement failed its spare section: 19 spare flops had been
resized to sg13g2_sdfrbp_2. Placed where they added the least scan wire, they went into the
chain's existing long hops and drove them. They now join between two consecutive
registers that both lie near them (commit 2ea6b1b), and the run was restarted from
placement.

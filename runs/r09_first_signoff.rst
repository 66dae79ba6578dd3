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

Sign-off
--------

``signoff run`` (signoff 1.6d, every check, both modes) passed lock, design, bench, coverage, mutants (26 of 30, 17 of 20), gatesim (both netlists, three random starts and all ones), size, equiv, rtl, structure, crossings, placement, macros, grid, routing, parasitics, corners, power (115.6 mW on the workload), ir (0.16%), drc (0 violations in 3,689 s; density not checked, the SRAMs taken as the kit's black boxes), lvs, sdc, constrained, exceptions and goals. It missed four checks, each now a row in signoff/pending. The verdict was ``SIGNOFF FAIL`` because the rows were written after the run; ``--only antenna,slack,clocks,electrical`` on the same layout with the rows in place reads ``open: antenna, slack, clocks, electrical``. The misses::

    FAIL  antenna      nets: 2 nets break an antenna rule (ratio 311.80 and 310.42, at most 200.00)
    FAIL  electrical   slew/func/slow_1p08V_125C: 141 pins over; worst _078451_/A2 1.432 ns (at most 1)
                       capacitance/func/slow_1p08V_125C: 4 pins over; worst g_branch[1].u_pers.u_macro/A_DOUT[58] 81.96 fF (at most 64)
    FAIL  slack        setup/func/slow_1p08V_125C: -1.2924 ns, state[0]$_DFF_PN0_/Q to g_branch[0].u_hist.u_macro/A_MEN; 136 of 23541 endpoints miss
                       hold/func/fast_1p32V_m40C: -0.30848 ns, g_branch[3].u_pilot_error.channel_held[23] to g_branch[3].channel_log[8]; 376 of 23407 endpoints miss
                       hold/shift/slow_1p08V_125C: -1.9167 ns, bus_wdata[26] to u_regfile.coef_low[26]; 207 of 23540 endpoints miss
                       removal/func/fast_1p32V_m40C: -0.047324 ns on one reset pin
    FAIL  clocks       port_skew/func/slow_1p08V_125C/core_clk: 0.57003 ns (at most 0.5); 2 of 262 port registers over
                       slew/func/typ_1p20V_25C: 179.71 ps (at most 150), u_sequencer.in_start$_DFF_PN0_/CLK

Own checks on final.odb (``make own-checks``)::

    scan-sim: PASS, build/csi_top/final.odb: 8 chains of 1420 to 1420 flops return their streams at exactly their length
    x-check: PASS, 0 of 106 samples of the control outputs unknown in reset, 0 of 2522 after release
    clocks: core_clk at slow, 11234 sinks, insertion 1.679 to 2.795 ns, skew 1.115 ns
    FAIL core_clk insertion 2.795 ns over 2.7 ns
    FAIL core_clk skew 1.115 ns over 0.6 ns
    clocks: 19848 clock-net pins at slow, worst transition 0.120 ns
    clocks: 4660 back-to-back register pairs in one clock at fast (107 between clocks left out), worst skew 0.364 ns
    FAIL 212 back-to-back register pairs over 0.1 ns of skew
    area: utilization 63.8% of core less macros (plan's definition)
    area: 2045 hold buffers, 33394 um2, 2.23% of standard-cell area

Each own check was seen to fail on a spoiled input (``make checks-selftest``): a scan flop's enable tied low, a csi_valid register without reset that holds its own value, six delay cells ahead of one register's clock pin, and 10,000 delay cells named as hold buffers.

ECO size
--------

``make eco-estimate`` on the sign-off run's parasitics, one corner a session::

    eco: final at fast, 654 hold endpoints within 20 ps of their target (582 already failing), against 4% of 86036 instances = 3441
    eco: final at slow, 195 data nets with a pin above 0.75 ns, against 4% of 86036 instances = 3441

The count at fast is of data pins (D, scan and reset pins, SRAM inputs and outputs), so it is an upper bound on the endpoints. Together the two are about a quarter of the 4% budget, but 582 of the pins already fail at 40 ps and must be closed in the base revision first.

Diagnosis
---------

- Setup: the sequencer's state and input registers drive the enables and addresses of all eight SRAMs in one cycle, across up to 2 mm, through chains of buffers on 100 to 170 fF nets. The SRAM clocks were on time with the registers, so no skew helped.
- Hold in func: gated subtrees of consecutive pipeline stages differ by up to 0.8 ns at fast (for example branch 3's pilot error gates 3 and 4: 1.144 and 1.953 ns).
- Hold in shift: both clocks come from one tester clock in shift, and the fabric tree (0.8 to 0.9 ns at slow) is about 2 ns shorter than the core tree, so the crossings between the domains fail hold there.
- The flow's own timing after the detailed route read setup -0.699 ns against the command's -1.292 ns: the flow extracts nominal RC, the command max RC at slow.

Fixes taken into the flow after this run (run r10):

- The clock tree stage pads the fabric root with delay cells until its mean register arrival meets the core's at slow.
- Each SRAM clock buffer follows a delay cell, so the macros are clocked a little after the sequencer that drives their enables.
- A post-route ECO stage (flow/eco.tcl) repairs design rules, setup and hold on extracted wires, reroutes every signal from a fresh global route, and repairs antennas in up to three rounds.

p19: back-to-back pairs moved to matching leaves on the routed database (derivative)
=====================================================================================

Run p19 ran the derivative's back-to-back pair stage (flow/pairs.tcl, commit 37e7c38 with
the listing of the pairs left over the target added after the run) on a copy of run
c06's ECO database, at 4 threads, in a scratch folder. It is the fifth attempt at the
pair target, after the four on the base (tb/pending, row clock-pairs), and the first on
the routed tree with the flow's extraction at fast.

Cause
-----

On c06's final database the own clock report put 2 of 4,663 pairs over 0.1 ns at fast,
both 0.103 ns: ``power_13[2]`` and ``power_13[3]`` to ``power_14[2]`` and ``power_14[3]`` of
branch 0's interference detector. Stage 12's registers arrive at 0.753 ns and stage 13's
at 0.855 and 0.856 ns. The two clock paths share the tree down to
``clkbuf_core_clk_north_0``; below it, stage 13's gate copy 1 is reached through two
balancing pads (sg13g2_buf_2, 0.069 and 0.055 ns at fast), and stage 12's gate through
none. Below each gate the gate, its driver and the leaf add about the same (0.207 and
0.203 ns). The leaves of stage 13's gate copies themselves spread from 0.787 ns (copies 2
and 3) to 0.856 ns (copy 1 and the gate), so a register of stage 13 on a leaf of copy 2
meets its stage 12 partner within 0.04 ns. Every copy of a stage's gate, and the same
stage's gate in each branch, takes the same enable (``stage_valid[13] | ~rst_n``, shared
through buffers), so a register can change leaves among them with no change of function.

Result
------

From the stage's log::

    pairs: 4770 back-to-back pairs, 8 in one clock over 0.090 ns at fast before the moves, at 1.2 min
    pairs: g_branch[0].u_nbi_detector.power_13[3]/CLK from ...g_stage_gate[12].u_gate.u_gate_leaf_3_net to ...g_stage_gate[12].u_gate.u_gate_copy1_leaf_1_net, 56 um from its buffer, 0.854 ns at fast, its pairs within 0.002 ns
    pairs: g_branch[0].u_nbi_detector.power_14[2]/CLK from ...g_stage_gate[13].u_gate.u_gate_copy1_leaf_1_net to ...g_stage_gate[13].u_gate.u_gate_copy2_leaf_0_net, 79 um from its buffer, 0.787 ns at fast, its pairs within 0.034 ns
    pairs: g_branch[0].u_nbi_detector.power_14[0]/CLK from ...g_stage_gate[13].u_gate.u_gate_leaf_0_net to clkbuf_g_branch[1].u_nbi_detector.g_stage_gate[13].u_gate.u_gate_leaf_1_net, 110 um from its buffer, 0.840 ns at fast, its pairs within 0.088 ns
    (five more moves of registers of stages 12 and 13 in branches 0 and 1)
    pairs: 8 registers moved to 7 leaves, 0 router markers, 0 nets over the antenna ratio, at 15.1 min
    pairs: after the moves, 3 pairs in one clock over 0.090 ns at fast, worst 0.095 ns, 16.5 min in all

The project's clock report on the stage's database (own extraction, fast)::

    clocks: core_clk at fast, 11472 sinks, insertion 0.748 to 0.924 ns, skew 0.176 ns, worst clock-pin slew 0.040 ns
    clocks: 4663 back-to-back register pairs in one clock at fast (107 between clocks left out), worst skew 0.095 ns (g_branch[0].u_nbi_detector.power_13[0] to g_branch[0].u_nbi_detector.power_14[0])
    clock_report: pairs meets its clock targets at fast

Every pair is within the 0.1 ns budget (0.103 ns in c06), with insertion and skew as in
c06. The leaf means that the stage predicts from are a few picoseconds off the arrival of
a moved register, so three pairs stay between 0.090 and 0.095 ns. An earlier trial on the
final database, a script that moved only the two registers of the failing pairs to copy
2's leaf, read the same setup
(+0.099 ns at slow) and hold (+0.012 ns at fast) as c06 on the flow's extraction. The
stage's database was not taken through the finish and the sign-off command here; the
release run does that (runs/release_1.1.rst). No cell is added, resized or moved, so the
layout picture is c06's (runs/img/c06_final.png).

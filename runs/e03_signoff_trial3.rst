e03: sign-off of the patch's third trial (csi_top_compact_eco)
==============================================================

The whole sign-off command ran on trial 3 of run e01 (the logic and spare assignment of
commit 57ebb7a's patch script, with the CONFIG decode driving the read-data mux directly
and NOR2 up to 212 um from their registers), against release 1.1's final database as the frozen start, at 8 jobs::

    signoff run signoff/csi_top_compact_eco.toml -D build=build/csi_top_compact_eco \
      -D base=(release 1.1's build folder) --out build/signoff-compact-eco -j 8

Result
------

Every layout, timing and equivalence check passed but one::

    FAIL  electrical   17 of 19 items passed, 180 s
            fail slew/func/slow_1p08V_125C: 17 pins over; worst spare_49_mux/A1 1.151 ns (at most 0.75), spare_49_mux/S 1.151 ns (at most 0.75)
    PASS  slack        42 of 42 items passed, 189 s
    PASS  equiv        6 of 6 items passed, 221 s
    PASS  frozen       10 of 10 items passed, 362 s
    PASS  routing      6 of 6 items passed, 586 s
    PASS  ir           2 of 2 items passed, 638 s
    PASS  rtl          6 of 6 items passed, 731 s
    PASS  lvs          11 of 11 items passed, 869 s
    PASS  drc          3 of 3 items passed, 2609 s

Setup was +0.099 ns at slow and hold +0.012 ns at fast, release 1.1's figures, and rtl was
a full proof against the patched RTL. The frozen check passed on base layers, ports,
pins, pin order, outline, clock tree and the shapes of TopVia1, TopMetal1, TopVia2 and
TopMetal2. The bench, gatesim, coverage and mutants failed on the AHB case's CONFIG reads
alone (design review, R27; the pending rows were added after this run started), and the
goals on throughput and latency had no figure. The record check failed because
runs/signoff.csv had no row for the level yet.

The pins over 0.75 ns, from the command's slew report at slow::

    spare_49_mux/A1                         0.750000    1.151344   -0.401344 (VIOLATED)
    _076525_/Y                              0.750000    1.151213   -0.401213 (VIOLATED)
    spare_38_nor/B                          0.750000    0.861728   -0.111728 (VIOLATED)
    g_branch[1].u_weight.weight[2]$_SDFF_PP0_/D    0.750000    0.861508   -0.111508 (VIOLATED)
    spare_34_nor/B                          0.750000    0.782481   -0.032481 (VIOLATED)
    spare_38_nor/A                          0.750000    0.774994   -0.024994 (VIOLATED)
    spare_38_nor/Y                          0.750000    0.754108   -0.004108 (VIOLATED)

The CONFIG decode's gate (a nor2_1 at 2,102 by 1,032 um) drove 350 um of wire to the
mux beside the read-data register, and the D nets of weight bits drove the NOR2 of
spare groups 34 and 38, about 200 um away. Setup at those pins had ns to spare, so the
plan's reach of 300 um was right for setup and wrong for transition (design review,
R28). Trial 4 keeps every gate within 150 um and buffers the decode (run e01), and run
e04 signs it off.

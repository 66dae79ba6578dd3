f01: the boundary cases, coverage and mutants on the mended RTL (csi_top_compact_eco)
====================================================================================

The RTL at this point is revision 1 (weight rule and REVISION merged from
eco/compact_eco/) with the two boundary faults mended (design review, R29 and R30).
model/gen_rev1_cases.py writes the cases from the model, and ``make cases`` writes them
again and compares them with the committed files.

Boundary cases
--------------

Each new case was run alone with the locked testbench on the released RTL (commit
12676ea, revision 1 with the faults) and on the mended RTL (commit 09157b5).

.. list-table::
   :header-rows: 1

   * - case
     - cycles
     - released RTL
     - mended RTL
   * - rev1_window_edge
     - 105,381
     - BENCH FAIL, 17 words
     - BENCH PASS
   * - rev1_read_registers
     - 32,704
     - BENCH FAIL, 6 words
     - BENCH PASS
   * - rev1_boundary_mix
     - 151,425
     - BENCH FAIL, 7 words
     - BENCH PASS

Every error on the released RTL is a word mismatch. In rev1_window_edge each sub-case
fails: PAST_LAST at 1407, 3, 1401, 1410 and 1413 after carrier 1404, START_INDEX at 3,
MODE_ILLEGAL at 0, the March start in S = LAST + 1 with the next start presented in S
(carriers 1402 and 1403), and modes 2 (carriers 2806 and 2807) and 3 (carrier 5614). In
rev1_read_registers carrier 664 of branch 2 comes out with weight 31 where the model
erases it, and carriers 1393 and 1396 differ after the three starts. rev1_boundary_mix
hits both faults (1402 and 1403 at two boundaries, 2800 in mode 2, 5593 in mode 3 and
1396).

Two findings while writing them:

- The model's reset value of WEIGHT is 0x20002000, where the interface specification
  and the RTL give 0x20702070. No released case depended on it, because each writes
  WEIGHT before its trusted symbols. The new cases at reset settings write 0x20702070 in
  their prologue. The model is not changed here (an open item).
- Interferers of equal power on every third carrier from 601 to 697 do not pass the
  local test (four of them among each one's 16 neighbours), so every second one is six
  times as strong, which flags them in every symbol and brings carrier 664 to count 2.

The command's faults check plants each fault again in a copy
(tests/faults/window_columns.patch, tests/faults/start_reads.patch) and must see its
case fail. On the mended RTL (``signoff run ... --only design,bench,faults``)::

    OPEN  bench        14 of 15 items passed, 22 s
            fail run/test=ahb: BENCH FAIL (4 errors), after: ERROR reset values, read 2 of 004: 00000145, expected 00000045 ... [open: ...]
    PASS  faults       2 of 2 items passed, 25 s

Coverage and mutants
--------------------

The AHB case fails at its CONFIG reads on revision 1 (design review, R27), so the command
draws neither in a sign-off run. runs/f01_without_ahb.toml and .json give the same bench
without it (not a sign-off configuration)::

    signoff run runs/f01_without_ahb.toml --only bench,coverage,mutants --out build/f01 -j 6

    PASS  bench        14 of 14 items passed, 34 s
    PASS  coverage     3 of 3 items passed, 40 s
    PASS  mutants      2 of 2 items passed, 264 s

.. list-table::
   :header-rows: 1

   * - figure
     - e02 (release 1.2's patched RTL)
     - f01 (mended RTL)
   * - lines
     - 97.94%
     - 97.95%
   * - branches
     - 96.26%
     - 96.31%
   * - mutants, all
     - 26 of 30
     - 26 of 30
   * - mutants, control
     - 16 of 20
     - 16 of 20

Survivors: 13, 24, 30, 99 and 103 are answered in doc/verification.rst; 93 (the stage 14
clock gate of branch 3's detector held open) is now answered there too; 15 and 107 are in
the AHB slave, which only the AHB case drives.
The persistence write-back survivor of the released draws is not among them; whether f01
drew it was not traced.

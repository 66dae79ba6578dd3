e02: the ECO's cases, coverage and mutants on the patched RTL (csi_top_compact_eco)
===================================================================================

The patched copy of the RTL and the model (eco/compact_eco/rtl.patch and model.patch,
applied by ``make eco-source``) was run with the ECO's cases, which
eco/compact_eco/gen_cases.py writes from the patched model (``make eco-cases`` writes
them again and compares them with the committed files).

Cases
-----

The six released cases keep their stimulus; only the expected words change, and every
word keeps its cycle. Words that differ from release 1.1's expected words:

.. list-table::
   :header-rows: 1

   * - case
     - words changed
     - trusted words
   * - rev1_workload
     - 2,809
     - 9,984
   * - rev1_modes
     - 754
     - 3,744
   * - rev1_errors
     - 536
     - 2,555
   * - rev1_settings
     - 1,265
     - 4,992
   * - rev1_nbi
     - 4,504
     - 11,232
   * - rev1_bist_reset
     - 640
     - 2,640

In rev1_nbi the share of trusted words with combined weight 0 falls from 26.6% to 4.8%.
rev1_workload also reads CONFIG as 0x00000145. The new case rev1_erasure (19,359
cycles, 6,676 trusted words) forces erasures per carrier with NB_ERASE, with none, one,
two, three and four branches erased, under five WEIGHT settings that put the carriers
below their offsets and reach both clamps, then cuts a symbol with a gap, reads CONFIG
and runs a March test.

On release 1.1's RTL (a scratch configuration with ``+test=rev1_erasure`` alone)::

    BENCH FAIL (4013 errors)

that is 4,012 words and the CONFIG read, the same 4,012 words that release 1.1's model
gives differently. On the patched RTL every rev1 case passes, and the locked AHB case
fails at its four CONFIG reads alone (design review, R27)::

    ERROR reset values, read 2 of 004: 00000145, expected 00000045 under mask ffffffff
    ERROR register pass 0, read 30 of 004: 00000145, expected 00000045 under mask ffffffff
    ERROR register pass 1, read 30 of 004: 00000145, expected 00000045 under mask ffffffff
    ERROR register pass 2, read 30 of 004: 00000145, expected 00000045 under mask ffffffff
    BENCH FAIL (4 errors)

Coverage and mutants
--------------------

The sign-off command measures coverage and draws mutants only when every run passes, so
on the ECO's configuration both stop at the AHB case. This run used
runs/e02_without_ahb.toml, the same bench without the AHB case, which is not a sign-off
configuration::

    signoff run runs/e02_without_ahb.toml --only design,bench,coverage,mutants -j 6

    PASS  bench        11 of 11 items passed, 21 s
    PASS  coverage     3 of 3 items passed, 25 s
    PASS  mutants      2 of 2 items passed, 199 s

Coverage is 97.94% of lines (1,092 of 1,115) and 96.26% of branches (335 of 348), against
99.46% and 98.85% with the AHB case on release 1.1. Most lines and branches not reached
are the AHB slave's error responses and the register file's, which the AHB case drives
(build/e02/coverage/uncovered.txt lists them). Mutants: 26 of 30 in all and 16
of 20 in control logic. Building rev1_erasure, a first draw left 25 of 30: mutant 21 (a
memory read slot during a March run) survived until the case got its own March run.
Five survivors are release 1.1's known ones (doc/verification.rst, Surviving mutants:
mutants 13, 24, 29, 98 and 102). Two need AHB transfers that a case file cannot make,
during a core reset (15) or of another size than a word (106), and the AHB case drives
both. One was not in release 1.1's draw and has not been answered: mutant 93, the enable
of stage 14's clock gate in branch 3's interference detector stuck at 1. It stays listed
here as a weakness of the ECO's cases.

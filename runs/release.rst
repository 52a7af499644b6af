Release 1.0 and the clean rebuild
=================================

Commit d5229f3 is the candidate for release 1.0. It was cloned afresh into a
folder with an empty ``build/`` on 2026-12-23 and rebuilt there from its
committed files alone, as::

    make signoff
    signoff run signoff/dpd_chain.toml --release
    signoff run build/dpd_array/dpd_array.toml --release
    make handoff

``make signoff`` built both levels to GDS, ran the whole sign-off of the
partition and then of the top, and ran the project's own checks. The two
release runs followed once the top's whole run had ended, beside the own
checks, and ``make handoff`` ran last. The flow ran on 8 threads, as
``FLOW_CORES`` pins it.

=====================================  ===============  ==========================
Step                                   Result           Time (UTC)
=====================================  ===============  ==========================
Both flows to GDS, ECO included        done             18:13 to 18:18
Partition, whole sign-off              SIGNOFF PASS     18:18 to before 18:29
Top, whole sign-off                    SIGNOFF PASS     to 18:48
Partition, ``--release``               SIGNOFF PASS     18:48 to 18:57
Top, ``--release``                     SIGNOFF PASS     18:57 to 19:18
Own checks of ``make signoff``         all passed       18:48 to 20:03
``make handoff``                       FAIL             20:03 to 20:09
=====================================  ===============  ==========================

The own checks were the four-state reset simulation, the floorplan checks of
both levels, flat timing in every mode at SS and FF, the 25 level
measurements, and the final-netlist scan and BIST simulations, each with its
bad-input runs caught.

``make handoff`` failed on the array's shift and capture constraints, whose
port budgets could not be resolved within 2 ps of the project's timing at all
three corners (``handoff.rst``, Run on the release candidate). Release 1.0 is
therefore not declared, and the commit is not tagged.

Comparison with the recorded runs
---------------------------------

The README's figures come from the whole sign-off runs at commit d0cf1fb on
the layouts that ``make routed`` built at commit 0361841 in the working
checkout. Every figure of the clean rebuild equals them, so the layouts came
out the same from an empty build folder. The sign-off's ``record`` check,
which holds the main figures within 2% of ``runs/signoff.csv``, passed in
both release runs.

=====================================  ===================  ===================
Figure                                 Recorded             Clean rebuild
=====================================  ===================  ===================
Partition setup / hold (ps)            17.8 / 9.8           17.8 / 9.8
Partition drop, power                  0.318%, 62.70 mW     0.318%, 62.70 mW
Partition cell area, wire length       4,408 um2, 164,450   4,408 um2, 164,450
                                       um                   um
Top setup / hold (ps)                  30.2 / 13.5          30.2 / 13.5
Top drop, power                        1.171%, 508.17 mW    1.171%, 508.17 mW
Top cell area, wire length             2,161 um2, 184,424   2,161 um2, 184,424
                                       um                   um
Flat setup SS / hold FF (ps)           14.1 / 9.8           14.1 / 9.8
=====================================  ===================  ===================

The release runs in the clean folder could not compare the lock, because
the copy of the locked limits lies beside the working checkout and not beside
the clean folder, so ``lock`` was not applicable there. The same two release
runs were repeated in the working checkout on the same layouts, where the
lock is compared, between 19:20 and 19:57. Both gave SIGNOFF PASS, the
partition with 29 checks passed and the top with 30, ``lock`` among them::

  SIGNOFF PASS dpd_chain: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS dpd_array: 30 passed; not applicable: frozen, antenna, rebuilt, faults

No check was open in either run, and ``signoff/pending`` is empty.

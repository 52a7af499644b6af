Release 1.0 and the clean rebuild
=================================

Release 1.0 is built from commit 4cabf04. It was cloned afresh into a folder
with an empty ``build/`` on 2026-12-23 and rebuilt there from its committed
files alone, as::

    make signoff
    signoff run signoff/dpd_chain.toml --release --out build/signoff-release/dpd_chain
    signoff run build/dpd_array/dpd_array.toml --release --out build/signoff-release/dpd_array
    make handoff

``make signoff`` built both levels to GDS, ran the whole sign-off of the
partition and then of the top, and ran the project's own checks. The two
release runs followed once the top's whole run had ended, beside the own
checks, each in a folder of its own so that the whole runs' folders, which
the hand-off reads, stayed as they were. ``make handoff`` was started by
hand once both whole runs had passed, beside the own checks and the release
runs, and ran again after ``make signoff`` had ended. The flow ran on 8
threads, as ``FLOW_CORES`` pins it. The clone sat beside the working
checkout, where the sign-off finds the locked limits, so both release runs
compared them (``lock``).

=====================================  ===============  ==========================
Step                                   Result           Time (UTC)
=====================================  ===============  ==========================
Clone of commit 4cabf04, empty build   done             2026-12-23 23:02
Both flows to GDS, ECO included        done             23:02 to 23:10
Partition, whole sign-off              SIGNOFF PASS     23:10 to 23:21
Top, whole sign-off                    SIGNOFF PASS     23:21 to 2026-12-24 00:09
Partition, ``--release``               SIGNOFF PASS     00:09 to 00:26
Top, ``--release``                     SIGNOFF PASS     00:26 to 01:13
``make handoff``, views                done             00:10 to 00:23
``make handoff``, read-back            PASS             00:31 to 00:37, at 45c9678
Own checks of ``make signoff``         all passed       00:09 to 01:46
``make handoff``, again               PASS             01:46 to 01:51, at 45c9678
=====================================  ===============  ==========================

The read-back first ran at 4cabf04 and was stopped: with one SDC a
corner, that check named its sessions by the corner twice (``handoff.rst``).
The clone was fast-forwarded to commit 45c9678, which corrects only the
check, and ``make handoff`` then rebuilt no view and ran the read-back. The
views and ``MANIFEST.txt`` name commit 4cabf04. The final-netlist scan and
BIST binaries were compiled by the same make rules (``scripts/final_sims.mk``)
ahead of their turn, while flat timing ran; ``make signoff`` then found them
current and ran the simulations.

The own checks were the four-state reset simulation, the floorplan checks of
both levels, flat timing in every mode at SS and FF, the 25 level
measurements, and the final-netlist scan run (68 chains, the 2,048 receive
bits and all 2,565 top flops captured and matched) and BIST run (40 of 40
register files, with the faulty one reported), each with its bad-input runs
caught. ``make signoff`` ended at 01:46 with exit status 0.

Comparison with the recorded runs
---------------------------------

The README's figures come from the whole sign-off runs at commit d0cf1fb on
the layouts that ``make routed`` built at commit 0361841 in the working
checkout. Every figure of the release build equals them, so the layouts came
out the same from an empty build folder. The sign-off's ``record`` check,
which holds the main figures within 2% of ``runs/signoff.csv``, passed in
both release runs.

=====================================  ===================  ===================
Figure                                 Recorded             Release build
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

The first clean rebuild
-----------------------

A first clone, of commit 11a4eab, was rebuilt the same way from 20:57 UTC.
Both whole sign-offs and both release runs gave SIGNOFF PASS with the same
figures, ``lock`` compared. Of the own checks, the reset simulation, the
floorplan checks, flat timing in every mode at SS and FF, the 25 level
measurements and the partition's final-netlist scan run passed; the run was
stopped while it compiled the array's scan simulation, to give its cores to
the release build, so its array scan run and BIST run were not made.

Its hand-off was built after a fast-forward to commit 4cabf04, which changes
only the hand-off scripts and documents. The first call stopped because the
committed chain map was older than the layouts: the top's four chains had
been restitched in the receive-bus rework. The map was regenerated and
committed (4cabf04), and the second call passed (``handoff.rst``).

The candidate before it, commit d5229f3, passed ``make signoff`` and both
release runs, but its ``make handoff`` failed on the array's scan-mode
constraints, whose one reference register could not time all three corners
within 2 ps of the project's constraints. The hand-off now writes one file a
mode and corner, with every budget a number (``handoff.rst``).

False paths inside one clock
----------------------------

The release run of the top notes that the hold false paths at line 108 of
``constraints/dpd_array_func.sdc`` and ``constraints/dpd_array_mbist.sdc``
(from ``tck`` to the core's scan inputs) are not proved by the sign-off and
need the project's proof or assertion. The TAP's 324 registers are clocked by
``tck`` and, through the test multiplexers, by ``clk`` as well, so the scan
inputs that the constraints name include the TAP's own, and a part of those
paths lies inside one clock.

``make scan-false-path`` (``scripts/scan_false_path.tcl``, added after the
release build and run on its final netlists on 2026-12-24) reads each mode's
constraints on the flat netlist and checks that every scan input they name
belongs to a register whose scan enable the mode holds at a constant 0, so
that the scan input is never loaded and no hold check on it can matter. Both
modes passed, 38,973 scan inputs each, none loadable. With the functional
constraints changed to hold ``scan_en`` at 1 it failed on all 38,973. The
proof is one of the own checks of ``make signoff`` from commit d52ba17 on.

Excerpts of the release runs
----------------------------

From the two ``--release`` runs of the release build::

  PASS  lock         2 of 2 items passed, 0 s
  SIGNOFF PASS dpd_chain: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  lock         2 of 2 items passed, 0 s
  SIGNOFF PASS dpd_array: 30 passed; not applicable: frozen, antenna, rebuilt, faults

From ``make handoff`` after ``make signoff``::

  handoff_check: PASS, 48 sessions within 2.0 ps, abstracts match their layouts

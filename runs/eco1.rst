Release 1.1 ECO: DAC word at zero while its valid is low
=========================================================

Release 1.1 changes one rule at the DAC interface: ``m_axis_dac_tdata`` is
zero in every cycle in which ``m_axis_dac_tvalid`` is low (doc/interface.rst,
Stream interfaces). The change is made as an ECO on the routed release 1.0
layouts of commit 4cabf04, so the outline, the pins, the clock tree and the
top's layout stay those of release 1.0. This record gives the change, how it
was carried into the partition's layout, what the top needed, and the
figures before and after.

The change
----------

The 32 output data registers of the predistorter load zero in every cycle in
which the output valid register loads zero, core reset included. The RTL
change is one ``if`` in ``dpd_predistorter.sv`` and lives with the testbench
and model changes in ``eco/eco1/design.patch``, which make applies to a copy
of the sources in ``build/eco1/src``. Release 1.0's own sources are not
edited, so ``make signoff`` still rebuilds release 1.0.

The patched sources are synthesized with release 1.0's script and
constraints (``build/eco1/dpd_chain/synth.v``, 25,285 cells against 25,273).
``eco/eco1/cones.py`` then finds the registers whose next state changed. It
simulates the fan-in of every register in both netlists on 4,096 random
patterns, with the same values on registers, macros and ports of the same
name, and compares the results. Exactly the 32 registers
``u_predistorter.m_axis_dac_tdata[*]`` differ, which is the list that
``eco/eco1/changed.txt`` expects from the RTL change. A first comparison by
structure flagged 2,449 registers, because synthesis maps unchanged logic
differently from run to run, and was dropped.

The new cones hold 145 cells, fed from 47 nets: ``rst_n``, the two stage-10
valid registers and bits 11 to 32 of the two tap-sum registers.

Tests
-----

Every run of both benches checks, at each rising edge from the first core
reset sampled with ``test_mode`` low, that ``m_axis_dac_tdata`` is exactly
zero (X fails too) whenever ``m_axis_dac_tvalid`` is low, and prints the
number of cycles checked (``dac_zero:``); a run that checks none fails. At
the array each of the eight lanes is held to its own valid bit, from the
eighth edge of a core reset at the ``rst_n`` pin, which covers the
synchronizer, the hub register and the two spine stages. The array has a new
run, ``dac_gaps``: every chain streams with 5 to 75% gaps, chain 3 commits
new tables in mid-stream, and the core is reset in mid-stream, followed by
samples with the tables not valid. The reference model gives zero data in
every cycle without a valid output, and its self-test has five checks of the
rule.

=====================  ==========  ============  =======  =====  ========
Level (patched RTL)    Runs, time  Mutants all   Control  Lines  Branches
=====================  ==========  ============  =======  =====  ========
``dpd_chain``          9, 0.50 s   29 of 30      19/20    99.6%  99.1%
``dpd_array``          10, 6.47 s  30 of 30      20/20    99.6%  98.7%
=====================  ==========  ============  =======  =====  ========

The two partition survivors are release 1.0's (runs/mutants.rst). The draw
put no mutant on the new term, so six were made by hand in scratch copies
(no reset term, no valid term, one cycle late, one cycle early, tables term
dropped, low half only): the partition bench caught all six and the array
bench the three that were tried there. With the 1.0 predistorter all nine
partition runs fail, for example ``dac_zero: m_axis_dac_tdata fefbf7eb
(-2069,-261) while m_axis_dac_tvalid is low`` in ``workload``, and seven of
the ten array runs; ``slverr``, ``bist_drain`` and ``test_mode_resets`` pass
there, because the simulator starts the tables at zero.

Not done or weak: no ``dpd_chain`` run commits after a reset or BIST with the
stream running (doc/design_review.rst, E4). The patched vector generator
would write zero data into the 52 gap entries of ``full_scale_out.hex``,
which the bench never reads, and the patch does not carry that file, so the
bench reads release 1.0's vectors. That the array check may start at the
eighth reset edge was not shown to be tight, since data and valid now come
from the same term. The four-state reset simulation holds the
control outputs to known values only, so it does not check that
``m_axis_dac_tdata`` is known after reset. The chain-map comparison takes
the scan-shift clock edges from the project's shift constraints on the
flow's parasitics, not from the hand-off's resolved constraints; it matched
the committed map on both releases' netlists.

In the final-netlist scan run each partition loads its stage-10 valid bits,
the sum bits and, at the array, its reset, and the captured word is checked
exactly: zero where valid, tables valid or reset is low, else the rounded
and saturated sums. The array's eight partitions cover valid low, tables
low, reset, data in range and saturated data. On release 1.0's netlists the
check fails in every partition that must zero (``output word 7fff7fff with
valid 0 ... expected 00000000``).

The ECO stage of the partition
------------------------------

``make eco1-chain`` runs the stage on the released final database
(``build/dpd_chain/results/asap7/dpd_chain/eco/6_final.odb``) and writes the
variant ``eco1`` beside it:

1. ``eco/eco1/cones.tcl`` removes the fillers, creates the new cells and
   nets, moves the D pins of the 32 registers to them and sweeps the 132 cells
   of the old cones, which then drive nothing. The registers keep their
   released instance names, so their chains and positions do not change.
2. The new cells are placed with every cell of the release locked. As
   synthesized, the cones put ``rst_n``, which arrives 400 ps after the clock
   edge, four single-strength gates deep and missed setup by 161 ps at
   placement. The cones are therefore sized and buffered against the
   functional constraints with every cell and net of the release held
   (``set_dont_touch``), which gave +47.3 ps on those ends at placement. The
   cells that the repair added are placed with the release locked again.
3. The touched nets lose their wires and are routed again incrementally,
   the rows are filled and the supplies joined.
4. ``eco/eco1/repair.tcl`` repairs each mode in a session of its own, in the
   order func, mbist, shift and capture, so that no mode's port budgets are
   read from another's constraints (runs/closure.rst, BIST mode in the flow's
   repair). No mode needed a change: setup was +14.1 ps in the flow's own
   extraction in every session, as in release 1.0.
5. The flow's final report and GDS step writes the variant's DEF, netlist,
   SPEF and GDS, and the views for the top are written one corner a session.

The list of cells added and removed and of the nets routed again is written
to ``build/eco1/dpd_chain/changes.txt``. The new cells lie between x 25.7 and
141.3 um and y 32.9 and 50.2 um, around the tap-sum and output registers.

===============================  ======  ==========================================
Change                           Count   Why
===============================  ======  ==========================================
Cells added                      147     145 cells of the new cones, remapped and
                                         buffered by the sizing step
Cells removed                    132     the old cones of the 32 registers
Cells resized (release cells)    0       every release cell was held
Cells moved                      0       new cells only were placed
Nets routed again                328     new cone nets, the 32 register inputs,
                                         the 47 boundary nets and the old cones'
                                         nets
===============================  ======  ==========================================

The counts are the sign-off's ``frozen`` figures. The worst path into the
changed registers in the flow's extraction runs from
``u_predistorter.sum_i_e10[11]`` through the rounding carry and the zeroing
gate with +41.8 ps at SS; the path from ``rst_n`` has +80.3 ps.

The top
-------

The top needed no repair. ``make eco1-array`` copies the released final
layout of the top (``eco/6_final.*``) into the variant ``eco1``, compares its
DEF with the release byte for byte, and merges its GDS with the ECO
partition's. The partition's abstract and its three clock latency files came
out equal to release 1.0's, so only the Liberty views changed. The top's
netlist, synthesized again from the patched sources with the partition as a
black box, is equal to release 1.0's.

The top's sign-off configuration, ``signoff/dpd_array-eco1.toml``, takes the
ECO partition's views, GDS and sign-off report. Its frozen check first
started from the released DEF and stopped with "frozen.start is the final
layout itself", since the DEF is unchanged. It now starts from the released
netlist and holds the ports, the netlist, the clock tree and the logic, and
the byte comparison in make holds the rest of the layout. That comparison
failed, as it must, on a copy of the DEF with one cell's x coordinate
changed ("differ: byte 300821, line 4720"). Its goals allow no
added, removed or resized cell, and the setup margin of 10 ps.

What failed on the way
----------------------

- The layout database escapes the brackets of register names, so the first
  run found no register ``u_predistorter.sum_i_e10[11]``.
- The first complete run placed the cones as synthesized, and the routed
  repair gave up at -151 ps ("setup is too far from its target for new
  wires to pay"). The sizing step at placement (step 2) replaced it.
- The sizing step destroys some of the nets that it rebuilds, so the list of
  nets to route is now kept by name.
- The top's GDS merge stopped because the flow writes its log into a folder
  of the variant that did not exist yet.

Figures
-------

The figures come from the whole sign-off runs of ``signoff/dpd_chain.toml``
(release 1.0) and ``signoff/dpd_chain-eco1.toml`` (the ECO) in the same build
folder on 2026-12-24.

===============================  =============  =============
Partition                        Release 1.0    ECO
===============================  =============  =============
Setup slack, SS, every mode      +17.8 ps       +17.8 ps
Hold slack, SS and FF            +9.8 ps        +9.8 ps
Placed cells                     29,754         29,769
Cell area                        4,408.0 um2    4,409.1 um2
Utilization                      55.81%         55.82%
Wire length                      164,450 um     164,993 um
Power, peak workload             62.70 mW       62.71 mW
Static IR drop                   0.318%         0.318%
DRC violations                   0              0
Synthesized cells                25,273         25,285
Line and branch coverage         99.6%, 99.1%   99.6%, 99.1%
Mutants caught (all, control)    29/30, 19/20   29/30, 19/20
===============================  =============  =============

===============================  =============  =============
Top                              Release 1.0    ECO
===============================  =============  =============
Setup slack, SS, every mode      +30.2 ps       +30.2 ps
Hold slack, SS and FF            +13.5 ps       +13.5 ps
Placed cells                     15,736         15,736
Power, peak workload             508.17 mW      508.28 mW
Static IR drop                   1.171%         1.171%
DRC violations                   0              0
Cells of both levels             211,273        211,369
===============================  =============  =============

The partition's ECO configuration gave SIGNOFF PASS on its first whole run,
with the frozen check holding ports, pins, pin order, outline, clock tree and
placement (but for the 132 swept cells) to the release. The top's gave
SIGNOFF PASS on its second, after the frozen check's start was changed as
above; the first was stopped once that check had failed. Both were run again
with ``--record`` and their figures are in ``runs/signoff.csv`` under
``dpd_chain-eco1`` and ``dpd_array-eco1``. Excerpts::

  SIGNOFF PASS dpd_chain-eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  PASS  frozen       7 of 7 items passed, 247 s
          note: placement: frozen.except allows 132 changes
  SIGNOFF PASS dpd_array-eco1: 30 passed; not applicable: antenna, rebuilt, faults, record
  PASS  frozen       4 of 4 items passed, 117 s

The planted fault ``no_zeroing`` (``eco/eco1/faults/no_zeroing.patch``),
which takes the zeroing out of the patched RTL, is caught by the partition
bench::

  pass no_zeroing: caught by bench:run/test=workload: ... dac_zero: m_axis_dac_tdata fefbf7eb (-2069,-261)
  while m_axis_dac_tvalid is low

Release build
-------------

Release 1.1 is commit c9caeb0. A fresh clone of that commit in
``/work/rel12``, beside the working checkout so that the sign-off compared
the locked limits, with ``build/`` linked to an empty folder, ran
``make signoff`` from 12:12 UTC on 2026-12-24, and then ``make handoff`` and
``make handoff-eco1`` beside its own checks. Sign-off was version 1.6d.

Layouts. The final DEFs of both levels of release 1.0 and of the ECO
partition and top are equal byte for byte to those of the working build, and
the release 1.0 DEFs to those of the release 1.0 build of commit 4cabf04.

Sign-off runs, one after the other (times are when each report was written;
the ECO runs read ``--release`` bars and compared the lock):

=====================================  ============  ============  ========
Run in the fresh clone of c9caeb0      Verdict       Setup / hold  Ended
=====================================  ============  ============  ========
``dpd_chain`` (release 1.0)            SIGNOFF PASS  17.8 / 9.8    12:35
``dpd_array`` (release 1.0)            SIGNOFF PASS  30.2 / 13.5   13:10
``dpd_chain-eco1``, ``--release``      SIGNOFF PASS  17.8 / 9.8    13:22
``dpd_array-eco1``, ``--release``      SIGNOFF PASS  30.2 / 13.5   13:51
=====================================  ============  ============  ========

Every figure of the four reports equals its recorded row in
``runs/signoff.csv`` to the recorded digits, the frozen figures of the
partition too (147 cells added, 132 removed, 0 resized, 0 moved, 328 nets
routed again; the top 0, 0, 0).

Own checks. Release 1.0's checks ran from 12:23 to 14:50 beside the sign-off
runs, and the ECO layouts' checks (``make eco1-checks``) after them, from
14:50 to 16:26. Every check passed: ``eco1_xcheck``, both floorplan checks,
``eco1_flat_timing`` (every mode at SS and FF), ``eco1_measure`` (25
figures, 0 failed), ``eco1_scan_false_path``, ``eco1_chain_map``,
``eco1_scan_sim`` and ``eco1_bist_sim``, each with its bad inputs caught,
and the log ends::

  eco1-checks: every check passed

``make signoff`` ended at 16:26 without a failure mark, after 4 h 14 min.

Hand-off. ``make handoff`` (release 1.0 views) and then
``make handoff-eco1`` (release 1.1 views) ran in the same clone from 14:20 to 14:51,
beside the own checks. Each manifest names commit c9caeb0 with a clean work
tree, and both read-backs passed::

  build/handoff:      handoff_check: PASS, 48 sessions within 2.0 ps, abstracts match their layouts
  build/handoff-eco1: handoff_check: PASS, 48 sessions within 2.0 ps, abstracts match their layouts

Build time. The final-netlist simulations' Verilator builds run under the
job server of ``make -j2`` in ``make signoff``, under which one compiler
process was seen at a time. The release 1.0 array scan build took 4,026 s there, against 615 to
996 s alone (runs/final_netlist_sims.rst). The ECO's three simulation
binaries (``build/eco1/finalsim``) were therefore built from 14:52 by the
same rules of ``scripts/final_sims.mk`` in a second ``make`` in the clone,
with its own jobs (array scan 1,748 s, BIST 1,814 s, partition scan 231 s,
beside the other runs), and ``make eco1-checks`` found them current and ran
them. The peak memory use seen, sampled each minute, was 30 GB of 47.

First release build (commit 7d81e4b)
------------------------------------

A fresh clone of commit 7d81e4b, with an empty ``build/`` and beside the
working checkout so that the sign-off compared the locked limits, ran
``make signoff`` from 07:42 UTC on 2026-12-24. It built both releases'
layouts: the final DEFs of both levels of release 1.0 and of the ECO
partition are equal byte for byte to those of the working build (the GDS
files differ only in their time stamps). Both ECO configurations then gave
SIGNOFF PASS with ``--release``, with the figures of the working build's
recorded runs to the last digit:

=====================================  ============  ============  ========
Run in the fresh clone                 Verdict       Setup / hold  Time
=====================================  ============  ============  ========
``dpd_chain-eco1``, ``--release``      SIGNOFF PASS  17.8 / 9.8    08:36
``dpd_array-eco1``, ``--release``      SIGNOFF PASS  30.2 / 13.5   08:54
=====================================  ============  ============  ========

The build did not pass as a whole. ``make signoff`` then ran the own checks
of both releases side by side with the sign-off runs, and their eight flat
timing sessions (about 4 GB each) with the sign-off exhausted the 47 GB of
the machine. The kernel killed one tile of the routing check of the release
1.0 partition (``openroad exited with -9``; its other 28 checks passed,
``goals`` and ``record`` among them), then the release 1.0 top's whole run
and one flat timing session of the ECO checks. The release 1.0 own checks
were stopped to free memory. The top's ECO run also found no patched top
netlist at first, because no rule asked for it, and was started again by
hand after ``make build/eco1/dpd_array/synth.v``. Commits 7e5440d and f3d1795
run the two releases' own checks one after the other and build that netlist
with the ECO layouts.

``make handoff-eco1`` then built the 1.1 views in the same clone from 09:58
to 10:15, with the manifest naming commit 7d81e4b, and its read-back
passed::

  handoff_check: PASS, 48 sessions within 2.0 ps, abstracts match their layouts

That build was not a release: commit c9caeb0 carries the two fixes.

Frozen outline
==============

The outlines of both levels are now fixed numbers of the floorplan step
(see the specification, *Partition outline*, *Macro row and bus channel* and
*Top column and spine*). Before, the step derived them again from every
synthesized netlist, so a rebuild or an ECO could move them. The derivation
is kept in ``flow/derive_outline.py``, which the flow does not run. The step
now stops when the netlist no longer fits the frozen outline.

This run checked that nothing moved. It used the synthesized netlists and
the partition abstract of the signed-off layouts, and ran the flow's
floorplan stage of both levels in a build folder of its own. Placement and
later stages were not run.

Floorplan step
--------------

The new step and the derivation were run on the same netlists. The step
reports::

    floorplan: 25278 cells, 4514 flops, 3667.9 um2 standard cells (3997.0 after scan), 5 macros of 1217.2 um2
    floorplan: die 146.016 x 73.008 um, core 143.856 x 70.740 um, 51.8% utilization with 53.5 um2 of taps
    floorplan: 9184 cells, 2565 flops, 1431.9 um2 standard cells (1620.1 after scan), 8 partitions
    floorplan: die 181.440 x 629.712 um, 23807.7 um2 of core outside the column, 8.3% utilization with 344.3 um2 of taps

===============================  ===========================  ===========================
Output                           Derived (before)             Frozen (after)
===============================  ===========================  ===========================
Partition ``outline.mk``         as signed off                identical, byte for byte
Top ``outline.mk``               as signed off                identical, byte for byte
Partition floorplan DEF          as signed off                identical, byte for byte
Top floorplan DEF                as signed off                identical, byte for byte
Partition utilization            51.8%                        51.8%
===============================  ===========================  ===========================

The DEFs were written from each level's ``2_floorplan.odb``. They hold the
same die area, the same 715 rows in the partition and 4,647 in the top, the
register files in their five slots and the partitions at their eight
origins. The flow's own report gives the same figures before and after::

    Design area 5269 um^2 52% utilization.     (partition)
    Design area 87213 um^2 76% utilization.    (top, partitions counted as macros)

The outline's ``.json`` summary of the top no longer holds the derivation's
spine figures (131 spine-fed pins, 28.75 um for routing, 5.03 um for
cells). It now holds the top's utilization and the partition origins. No
script reads it.

Stopping on a bad netlist
-------------------------

``make floorplan-test`` runs the step on both synthesized netlists and on
bad copies of them, and passes only when the real ones pass and every bad
copy is refused with no outline written.

==============================================  ==========  ==================================
Input                                           Exit        Reason given
==============================================  ==========  ==================================
Partition netlist                               0           51.8%
Partition with every fifth cell doubled         1           59.6% is outside 52% +- 3
Partition with every fifth cell removed         1           43.9% is outside 52% +- 3
Top netlist                                     0           8.3%
Top with each of its cells nine times           1           62.7% is above 55%
Top without ``u_chain7``                        1           7 partitions, not 8
Partition abstract 0.432 um taller              1           not the frozen 146.016 x 73.008 um
==============================================  ==========  ==================================

The test was seen to fail twice. With the tolerance of the step widened to
30 points, the three oversized and undersized netlists were accepted and the
test failed. With it narrowed to 0.1 points, the real partition netlist was
refused and the test failed.

Floorplan check
---------------

``scripts/check_floorplan.py`` now also holds the placed die to
``DIE_AREA``, every row to ``CORE_AREA``, and each partition of the top to
its origin. It passed on both placed DEFs of the signed-off layouts. It
failed, as it should, on the partition with a die and core changed in the
settings (the die and five rows reported) and on the top with ``u_chain3``
moved 0.432 um north.

Not checked
-----------

The top's tap cells are estimated at 344 um^2, where the placed top holds
10,524 taps of about 307 um^2. The difference is under 0.2 points of the
top's utilization. Placement, routing and sign-off were not run again,
because the floorplan DEFs are identical.

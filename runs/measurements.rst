Measured targets of the final levels
====================================

The sign-off command does not measure every target of the requirements. The
utilization, the share of SLVT cells, the scan chains and the clock arrival of
the partitions' registers together with the top's are measured by
``scripts/measure_levels.py`` on the final layouts of ``dpd_chain`` and
``dpd_array`` (the ECO variant). You run it with::

    make measure

It prints one line for each figure with its limit and PASS or FAIL, and exits
non-zero when any figure fails or an input is missing. The clock arrivals come
from the flat timing run (``make flat-timing``, see *Flat timing of the
array*), whose arrival files must be newer than both final netlists.

How each figure is measured
---------------------------

=======================  ==========================================================  ===========================
Figure                   Method                                                      Limit
=======================  ==========================================================  ===========================
Utilization              Cells and macros (blocks at the top) from the DEF, sized    52% +- 3 for the placed
                         by their LEF, over the floorplan's core. Fillers and        partition, reported after
                         decaps are left out, tap cells are counted.                 routing
SLVT share               Standard cells of the final netlist whose name ends in      At most 32% at each level
                         ``_SL``, over all standard cells except fillers and taps
Scan chains              Traced in the final DEF from each ``scan_in`` port          8 in the partition, 4 at
                         through buffers, lockup latches and the TAP's scan muxes    the top, lengths within 2%
                         to its ``scan_out`` port, then compared flop by flop with   of the longest
                         the flow's chain map
Clock skew               Clock arrival of every flip-flop on ``clk``, midway         Every register within 5% of
                         between early and late, top and partitions together         the period (40.7 ps) of the
                                                                                     mean
Trunk balance            Mean arrival of each partition's registers less the         Within 40.7 ps
                         mean of the top's
Partition insertion      Mean arrival of a partition's registers less the arrival    150 to 250 ps at SS
                         at its clock root buffer
=======================  ==========================================================  ===========================

The chain trace accepts a flop without a scan input (the TAP's flops, which
have an asynchronous reset) only behind its own scan mux, so that a functional
fan-out of a scan flop's output is never taken for the next link.

Results
-------

The figures below come from ``make -f scripts/checks.mk BUILD=build measure``
on 2026-12-23 at 17:37 UTC, on the final layouts that ``make routed`` built at
commit 0361841, and from the flat timing sessions ``func_SS`` and ``func_FF``
of the same layouts. All 25 figures passed.

=========  ============================================  ===========================  =====================  ======
Level      Figure                                        Measured                     Limit                  Result
=========  ============================================  ===========================  =====================  ======
dpd_chain  Utilization as placed                         53.3%                        52% +- 3               PASS
dpd_chain  Utilization after routing                     55.8% of 10,176 um2          reported
dpd_chain  SLVT share of cells                           12.7% (3,792 of 29,754)      at most 32%            PASS
dpd_chain  Scan chains                                   8                            8                      PASS
dpd_chain  Chain lengths                                 564 to 565 flops (0.18%)     within 2%              PASS
dpd_chain  Chain map against the layout                  same flops in all 8          same                   PASS
dpd_array  Utilization after routing                     76.8% of 114,242 um2         reported
dpd_array  SLVT share of cells                           11.8% (1,864 of 15,736)      at most 32%            PASS
dpd_array  Scan chains                                   4                            4                      PASS
dpd_array  Chain lengths                                 640 to 642 flops (0.31%)     within 2%              PASS
dpd_array  Chain map against the layout                  same flops in all 4          same                   PASS
=========  ============================================  ===========================  =====================  ======

The partition's chains carry 0 to 10 lockup latches each and the top's 2 to 4.

Clock arrival of ``clk`` in the functional mode, in ps, from the flat timing
sessions:

============================================  ======================  ======================  ==============  ======
Figure                                        SS                      FF                      Limit           Result
============================================  ======================  ======================  ==============  ======
Insertion delay, all flip-flops               366.2 mean              214.9 mean              reported
Skew, all flip-flops                          35.9 (22.7 off mean)    25.9 (13.8 off mean)    40.7 off mean   PASS
Partition mean less top mean                  +2.9 to +13.2           -5.7 to +3.2            40.7            PASS
Partition insertion (root buffer to mean)     170.5 to 170.7          not checked             150 to 250      PASS
============================================  ======================  ======================  ==============  ======

The top's clock divider register is left out of the skew, because its output
is the source of ``axi_clk``.

What failed or was not checked
------------------------------

* The clock figures rest on the flat timing run, whose port budgets and hold
  at FF are discussed in *Flat timing of the array*. The skew window is the
  sign-off's window for registers on port paths, applied here to every
  flip-flop of the array. No requirement sets a skew limit of its own.
* The partition's insertion delay at FF has no stated range and is not
  checked.
* The core areas are the floorplan's, from each level's generated outline,
  since the DEF carries rows but no core.

Each check was seen to fail on a bad input, built under
``build/checks/bad``:

* A copy of the partition's final netlist with every ``_R`` cell turned into
  its ``_SL`` twin gave ``SLVT share of cells 71.1% (21210 of 29837) at most
  32% FAIL``.
* A copy of the partition's final DEF in which the scan input of
  ``u_rx_stage.rx_out_data[59]`` was moved one link back, so that chain 3
  skips ``u_rx_stage.rx_out_data[44]``, gave ``2 successors after
  u_rx_stage.rx_out_data[39]``, ``scan chains in the final layout 7 ... FAIL``
  and a failed comparison with the chain map.
* With no arrival file from the flat timing run, both clock figures failed
  with the missing file named. The script then exited with 1.

Release 1.3: the three-tap derivative, first full pass
======================================================

Release 1.3 is the derivative of release 1.2 with three memory taps, so each
partition holds seven register files and the array 56. This record covers
its first synthesis, floorplan, placement and routing of both levels, and
the first whole sign-off runs. The specification gives the derivative's
function, register map and outline (Three-tap derivative), and the review is
in the design review (Release 1.3).

Sources and flow
----------------

The derivative's sources are those of release 1.2 with ``eco/t3/design.patch``
on top, which sets ``DPD_NUM_TAPS`` to 3, names the levels ``dpd_chain_t3``
and ``dpd_array_t3`` and raises the IDCODE version to 1, and
``eco/t3/bench.patch``, which takes the model, the vectors and the benches to
three taps. Make applies both to a copy in ``build/t3/src`` and generates the
vectors there from the patched model. The layout flow is the releases' flow
and constraints, copied to ``build/t3`` with the level names renamed, and
``eco/t3/flow.patch`` on top (``eco/t3/flow.mk``). The patch changes the
outlines, adds the third tap's slots to the macro row, sizes the port clock
gates, keeps the register files on their gates through the clock tree and
sets the phase of the top's M5 straps. Releases 1.0 to 1.2 read none of these
files.

First synthesis
---------------

=======================  ==========  ==========  ===========  ===========
Level                    1.0 cells   1.3 cells   1.3 SLVT     Estimate
=======================  ==========  ==========  ===========  ===========
Partition, synthesized   25,278      34,658      15.4%        38,000
Partition, placed        27,381      37,457      11.1%        38,000
Top, synthesized         9,176       9,834       5.8%         15,000
Top, placed              11,537      12,366      9.2%         15,000
=======================  ==========  ==========  ===========  ===========

Placed counts leave out tap cells and the register files or partitions. The
latest path of the partition's synthesis estimate was the three-product tap
sum, with 2 ps to spare, so it was watched through placement. It did not
return among the worst paths at placement or in the sign-off runs (the
review measured 20.1 ps of slack on it in the first routed partition).

Floorplan and placement
-----------------------

``flow/derive_outline.py`` gives the partition 170.208 x 85.104 um at 52.1%
and the macro row of the specification, and the top 206.928 x 726.480 um with
a spine of 31.536 um. The first top was placed with a spine of 31.104 um,
taken from a hand calculation that left out the halo. It was replaced by the
derived one before any sign-off result was kept.

Placed timing at SS in every mode, with scan flops, clock gates and ideal
clocks:

==========  ===================  ==========================================================
Level       Setup, func/mbist    Worst path
==========  ===================  ==========================================================
Partition   -9.0 ps              ``u_bin_update.g_tap[2].u_term`` multiply to its correlation
Top         -159.9 ps            ``u_aligner.current_low_i`` to ``u_aligner.delayed_i``
==========  ===================  ==========================================================

The partition lies within 1.1% of the period. The top's aligner path is the
one that release 1.0's top showed at placement (-94.5 ps on the same
database step), and that the repair after the clock tree closes. It is not a
path of the derivative's change. Shift and capture had 4.6 ns and 0.78 ns of
setup slack at both levels.

Routing
-------

The partition routed with no violation and needed no hold buffer in its ECO.
The first top, on the derived spine, left six spacing faults on M3 at
``rx_in_data[7]`` and ``rx_in_data[9]`` against the via stacks of a VDD M5
strap at the south edge, and a hold miss of 9.3 ps on ``axil_aclk`` in shift
and capture at FF. The receive-bus pins stand in line with the partitions'
bus pins, so widening the spine had moved them against the top's M5 straps,
which start at a fixed offset from the die's west edge. Starting the straps
1.296 um further in restores the phase that the releases have, and the next
run routed clean.

======================  ===========  ===========  ==========  ===========  =========
Layout (flow's report)  Setup SS     Hold FF      Violations  Cells        SLVT
======================  ===========  ===========  ==========  ===========  =========
Partition, ECO          +8.6 ps      +10.2 ps     0           40,564       12.4%
Top, 31.104 um spine    +32.9 ps     +5.9 ps      0           16,178       13.7%
Top, derived spine      +21.8 ps     -9.3 ps      6           16,754       9.7%
Top, straps in phase    -1.7 ps      +18.9 ps     0           18,268       11.5%
======================  ===========  ===========  ==========  ===========  =========

The top's last row is the layout of the sign-off run below. Its worst setup
path in the flow's report is ``u_chain5`` to ``m_axis_dac_tdata[161]``
through four hold buffers, which the sign-off's own extraction passes.

Whole sign-off runs
-------------------

The first run of the partition (``signoff run signoff/dpd_chain_t3.toml``,
07:53 to 08:03 UTC on 2026-12-25, in the working build) failed only in the
checks that follow the bench, because the partition bench then read the
two-tap vectors (design review, Release 1.3, T12). Every layout check passed.
The first run of the top was cut off when the machine ran out of memory, and
the second failed its design check on a source copy that was being rebuilt
beside it, and its levels check on a partition GDS written again after the
partition's run. All its layout checks passed.

With the benches at three taps, both levels were run whole with ``--record``
in the working build on the layouts of the first pass (partition written at
08:22, top at 08:25 UTC):

============================  ===========  ============  ==============
Run                           Ended (UTC)  Verdict       Checks passed
============================  ===========  ============  ==============
``dpd_chain_t3``, --record    10:17        SIGNOFF PASS  29
``dpd_array_t3``, --record    10:52        SIGNOFF PASS  30
============================  ===========  ============  ==============

The figures went into ``runs/signoff.csv``. The 1.2 figures beside them are
those of the release build of commit d2580a6.

==============================  ================  ==============  ================  ==============
Figure                          ``dpd_chain_t3``  ``dpd_chain``   ``dpd_array_t3``  ``dpd_array``
                                                  1.2                               1.2
==============================  ================  ==============  ================  ==============
Setup slack, SS                 +15.2 ps          +17.8 ps        +49.7 ps          +30.3 ps
Hold slack, FF                  +9.9 ps           +8.8 ps         +18.7 ps          +13.5 ps
Power, sign-off workload        59.98 mW          45.21 mW        486.92 mW         368.28 mW
IR drop, worse rail             0.232% (VSS)      0.178%          1.006% (VSS)      0.940%
IR drop limit                   0.4%                              2.0%
Die area                        14,485 um2        10,660 um2      150,329 um2       114,255 um2
Cells, synthesized              34,651            25,149          9,826             9,176
Cells, placed and routed        40,564            29,779          18,268            15,736
Clock latency, SS               209.5 ps          190.5 ps        532.0 ps          518.1 ps
Clock skew                      23.6 ps           19.0 ps         92.1 ps           80.9 ps
DRC, LVS                        clean             clean           clean             clean
==============================  ================  ==============  ================  ==============

The top's power is that of the whole array at the sign-off workload, every
chain at full scale with one adapting and one committing. The register-file
figures rest on their typical-only view and are estimates. Mutants and
coverage of both levels are in ``t3_bench.rst``: 30 of 30 mutants and 20 of
20 control mutants at each level, and line and branch coverage of 99.6% and
99.5% in the partition and 99.6% and 98.7% in the top.

Own checks
----------

``make t3-checks`` ran every own check on these layouts and passed
(``t3_checks.rst``): the four-state reset simulation, the floorplans, flat
timing in every mode at SS and FF with the clock-gated registers timed
(``t3_flat_timing.rst``), the level measurements, the scan-input false-path
proof, the final-netlist scan run of 68 chains with capture and the BIST run
of all 56 macros in one parallel run. The planted fault that drops the last
macro's done at the hub fails the BIST run (``make t3-bist-fault``). Flat
timing gives +10.3 ps of setup at SS and +10.2 ps of hold at FF. The skew at
SS (37.7 ps from the mean) and the partitions' offset from the top (39.4 ps)
lie within 3.0 and 1.3 ps of the measurement's 40.7 ps window, which the
closure of the derivative should widen.

Power
-----

=================================  ========  ========  ==========================================
Figure, mW                         1.3       1.2       Run
=================================  ========  ========  ==========================================
Partition, sign-off workload       59.98     45.21     whole sign-off run of ``dpd_chain_t3``
Partition, streaming workload      57.07     42.83     ``make t3-power`` (1.2 method)
Array, sign-off workload           486.92    368.28    whole sign-off run of ``dpd_array_t3``
=================================  ========  ========  ==========================================

The streaming figure uses the workload and configuration of release 1.2
(``eco/r12/stream_tb.sv`` and ``eco/r12/power_config.py``) on the derivative's
partition. The third tap adds two register files at 1.2 mW each, four port
clocks and its own interpolator, multiplier, update term and accumulator, so
the partition draws 33% more on both workloads. No power goal
applies to the derivative.

Build from an empty build folder
--------------------------------

A fresh clone of commit d687790 with an empty ``build/``
(``/var/cache/barbet-dpd/rel16-build``) ran ``make signoff-t3`` from 10:58:41
UTC on 2026-12-25, with nothing done by hand. CI ran on another clone beside
it from 11:56 to 12:14, and the layouts of releases 1.0 to 1.2 were built in
a third clone from 12:19 to 12:26.

=====================================  ===========  =======
Step                                   UTC          Minutes
=====================================  ===========  =======
Synthesis and layouts of both levels   10:58-11:04  5
``dpd_chain_t3`` sign-off              11:04-11:15  11
``dpd_array_t3`` sign-off              11:15-11:46  31
Power check, streaming run             11:46-11:50  4
Own checks, from the layouts on        11:04-12:52  108
``make signoff-t3``                    10:58-12:52  114
=====================================  ===========  =======

``make signoff-t3`` ended with exit code 0 after 6,822 s, **1 h 54 min**.
Both sign-off runs gave SIGNOFF PASS, the partition with 30 checks and the
top with 31, their figures compared with ``runs/signoff.csv`` (the record
check) and the top's partition GDS judged by the partition's own run (the
levels check). The four DEFs of both levels are byte-equal to those of the
working build. Every own check passed. The flat sessions at SS took 35 to 45
minutes under the load of the sign-off runs and CI, against 15 to 21 on a
quieter machine. The peak memory, sampled every 30 s, was 46.2 GB of 47 at
11:22, with the top's run, four flat sessions and a simulation build. The
final-netlist binaries were built inside the own checks, since this commit
did not yet name them as a build step of their own. Commit d0bf4c5 does,
and its rule found the binaries of this build current. The own checks, not
the sign-off runs, were the longest path.

Lines of the two sign-off reports in that build::

    dpd_chain_t3  PASS  slack        72 of 72 items passed, 133 s
    dpd_chain_t3  PASS  drc          3 of 3 items passed, 369 s
    dpd_chain_t3  PASS  mutants      2 of 2 items passed, 398 s
    dpd_chain_t3  PASS  ir           2 of 2 items passed, 574 s
    dpd_chain_t3  PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS dpd_chain_t3: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    dpd_array_t3  PASS  slack        78 of 78 items passed, 139 s
    dpd_array_t3  PASS  ir           2 of 2 items passed, 799 s
    dpd_array_t3  PASS  drc          3 of 3 items passed, 1731 s
    dpd_array_t3  PASS  levels       1 of 1 items passed, 0 s
    dpd_array_t3  PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS dpd_array_t3: 31 passed; not applicable: frozen, antenna, rebuilt

A fresh clone of commit d0bf4c5 built the layouts of releases 1.0, 1.1 and
1.2 (``make layouts-1.0 layouts-1.1 layouts-1.2``) in 428 s, and their ten
final and placed DEFs are byte-equal to those of the release build of commit
d2580a6.

A whole ``make signoff`` of the four releases was not run. Its sign-off runs
take the 83 minutes of releases 1.0 to 1.2 in the release build of commit
d2580a6 and the 46 minutes above, about 2 h 20 min with the layouts, one after
the other. The release build of d2580a6 took 2 h 24 min in all, its own
checks ending last, and the derivative's own checks add about an hour of
work in four job slots in place of five. This estimate of three to three and
a half hours is not a measurement. The release after this one is declared
on a measured run.

RTL freeze and frozen outline
-----------------------------

The derivative's RTL is frozen as ``eco/t3/design.patch`` of commit 6d9a910,
unchanged since, over the sources of release 1.2. The review found no fault
in it, and the benches pass at both levels with every planted fault caught.
The outlines are frozen as follows.

============  ==========  ===========  ============
Level         Width (um)  Height (um)  Area (um2)
============  ==========  ===========  ============
dpd_chain_t3  170.208     85.104       14,485.4
dpd_array_t3  206.928     726.480      150,329.1
============  ==========  ===========  ============

Second pass on the release 1.4 sources
--------------------------------------

The derivative's sources became the release 1.4 sources with its own patches
(``runs/r14.rst``): ``eco/t3/design.patch`` is unchanged and applies with line
offsets only, and ``eco/t3/bench.patch`` was rebased onto the 1.4 bench. The
constraints of the top's flow copy take ``eco/r14/constraints.patch``, and
the top's sign-off configuration reads them from that copy, with the crossing
entries of release 1.4. Both levels were laid out again by the same flow, in
about ten minutes, and signed off in whole runs with ``--record`` in the
working build on 2026-12-25 (layouts of commit ed35989).

==========================  ==================  ==================
Figure                      ``dpd_chain_t3``    ``dpd_array_t3``
==========================  ==================  ==================
Verdict                     SIGNOFF PASS        SIGNOFF PASS
Setup at SS, every mode     +16.4 ps            +28.6 ps
Hold at SS and FF           +6.2 ps             +15.0 ps
Power, sign-off workload    60.58 mW            491.2 mW
IR drop, worse rail         0.173%              0.822%
Cells, synthesized          35,772              9,769
Cells, placed               41,857              16,702
Mutants (all, control)      96.7%, 100%         100%, 100%
Lines, branches             99.6%, 99.5%        99.6%, 99.0%
==========================  ==================  ==================

The partition's run left the slope-rounding mutant of release 1.4 alive (see
``runs/r14.rst``). The bench's new rounding segments catch it in the
derivative too (30 of 30 in a mutant run of their own). Own checks on these
layouts: the four-state reset, both floorplans, flat timing in every mode at SS and FF (+8.2 ps setup, +6.2 ps hold, no clock pin without an edge), the level measurements (skew at SS 25.7 ps from the mean, partitions +13.7 to +25.0 ps after the top), the scan-input false-path proof, and the final-netlist scan run and BIST run of all 56 macros passed in the working build. The streaming power check then passed as well: the partition draws 58.29 mW on the streaming workload (42.83 mW in release 1.2, +36.1%) and 60.58 mW on the sign-off workload, and the array 491.2 mW.

Third pass: the ADAPT entry repair and the grid halo
----------------------------------------------------

Release 1.4's sixth repair, the wait before a block entered by a STATE write
of ADAPT (``runs/r14.rst``, fault 6), reaches the derivative through
``eco/r14/chain.patch``, and its run ``adapt_after_commit`` through the 1.4
bench. The run fails in all three of its ways on the RTL before the repair
(tap 0 bin 8 0x5034, tap 1 0x000c0032 and tap 2 0x0016002e against tables B)
and passes on the repair. Both levels were laid out again.

The partition's first run on the new layout failed the static drop on VSS,
0.458% against 0.4%, at ``clkbuf_leaf_112_clk`` (60.4, 30.2) in the first row
above the register files. The core's M5 straps ended 1.15 um above the
register files, at the edge of that row's rail, so the rail had no via along
the 45 um of shadow memories, and the clock buffer then placed on it dropped
3.2 mV. The register files' grid halo at their tops is 0.9 um in
``eco/t3/flow.patch`` (and in release 1.4's partition), the straps reach the
rail with vias, and the partition was laid out again with the top.

==========================  ==================  ==================
Figure                      ``dpd_chain_t3``    ``dpd_array_t3``
==========================  ==================  ==================
Verdict                     SIGNOFF PASS        SIGNOFF PASS
Setup at SS, every mode     +17.0 ps            +44.6 ps
Hold at SS and FF           +10.4 ps            +15.6 ps
Power, sign-off workload    60.85 mW            493.8 mW
IR drop, worse rail         0.176%              1.121%
Cells, synthesized          36,381              9,769
Cells, placed               42,647              16,651
Mutants (all, control)      100%, 95.0%         100%, 100%
Lines, branches             99.6%, 99.6%        99.3%, 98.8%
==========================  ==================  ==================

Whole runs with ``--record`` in the working build on 2026-12-26. The control
mutant that survives in the partition is the wait count's bit 8 on the branch
where the count is always zero, which no test can catch (``runs/r14.rst``,
Tests). Own checks in the working build on these layouts:

==============================  ==========  ==============================================================
Check                           Result      Figures
==============================  ==========  ==============================================================
Four-state reset (xcheck)       passed
Floorplan, partition and top    passed
Flat timing, SS and FF          passed      setup +15.4 ps (func, mbist at SS), hold +10.6 ps at FF
Scan false paths (proof)        passed
Final-netlist scan run          passed
Final-netlist BIST run          passed
Level measurements              passed      partitions +19.4 to +34.3 ps after the top at SS, +0.5 to +9.3 ps at FF
Streaming power                 passed      58.55 mW a partition, +36.7% on release 1.2's 42.83 mW
==============================  ==========  ==============================================================

Not checked
-----------

- The derivative has no hand-off views yet. They come with its release.
- The top's first layout on the derived spine needed the strap phase above,
  and its setup in the flow's own report was -1.7 ps on a stream-out port
  through four hold buffers, which the sign-off's extraction gives +49.7 ps
  of slack overall. The closure should look at the hold buffers on the
  partitions' stream outputs.
- The array's testbench takes 25 to 38 s of the sign-off's 40 s simulation
  guideline, against 12 s for release 1.2 (``t3_bench.rst``).

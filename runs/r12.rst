Release 1.2: register-file port clocks gated to their accesses
==============================================================

Release 1.2 lowers the partition's power without changing its function at
the ports, its latency, outline, pins or margins. The kit's view of a
register file charges 1.345 pJ on every edge of ``rclk`` and of ``wclk``,
whatever ``ren_in`` and ``wen_in`` are, and releases 1.0 and 1.1 clock both
ports of all five register files from the free-running ``clk``. That is
33.05 mW of the partition's 62.71 mW. Release 1.2 puts a clock gate on each
port, open in exactly the cycles in which the port is accessed. It is an ECO
on the routed release 1.1 partition of commit c9caeb0, and the top keeps its
released layout. This record gives the breakdown that sized the change, the
change, the layout route and why, the figures, and what failed on the way.

Where the power goes
--------------------

The partition's power was split by part with the sign-off's own power check
on two workloads, the sign-off's workload and a streaming workload (a
full-scale sample in every cycle, tables valid, no ADAPT, LOAD or COMMIT).
The method, the streaming testbench and the full tables are in
`r12_power.rst <r12_power.rst>`_. In short, on release 1.1:

====================================  ========  =========
Part, mW                              Peak      Streaming
====================================  ========  =========
Ten register-file port clock pins     33.05     33.05
Register files, other pins             0.75      0.73
``macro_mw`` added                     5.60      5.60
Clock tree and gates                   3.15      3.15
Bin-update engine                      7.05      9.96
Predistorter                           7.39      8.35
Receive stage                          2.13      2.13
Other units and wrappers               3.60      3.03
Partition                             62.71     65.99
====================================  ========  =========

The streaming figure is the higher one, because the sign-off's workload
spends part of its run loading and reading back tables with the stream
stopped. On the stream, eight of the ten port clocks run for nothing: both
ports of the shadow tables and the live tables' write ports are idle, and the
loop-delay memory is accessed in half of the cycles. Gating the ports was
estimated to save 17.5 mW at the peak and 23.1 mW on the stream, enough for
both goals alone. The next part is the bin-update engine (9.96 mW on the
stream), whose pipeline runs on the reference and the feedback in every
cycle. The commit sequencer (0.04 mW) and the register bank (0.27 mW) would
not pay for a gate.

The change
----------

``eco/r12/design.patch`` adds two ``clock_gate`` instances to
``dpd_memory_wrapper.sv``, applied by make over the release 1.1 sources in
``build/r12/src``. Each gate's enable is the port's enable after the BIST
multiplexer (``macro_ren``, ``macro_wen``), which already carries the
functional access, the commit sequencer's write and the BIST engine's access.
Its SE is on ``scan_en``. The macro acts on an edge only when its port's
enable is high, so the function is that of release 1.1, which the release
1.1 testbenches confirm on the 1.2 RTL with every run of their lists.
Synthesis of the 1.2 sources gives 25,149 cells (release 1.1: 25,285, the
difference being synthesis noise; the ten gates are there).

The bin-update engine was not gated. Gating it outside ADAPT changes what
its pipeline holds when a block starts, which needs its own review and
tests, and moves its 1,705 flip-flops to a new branch of the clock tree,
which the routed 1.1 tree cannot take as an ECO. That is a new layout of the
partition and a new chain map, which this release does not make. It is
listed as open in the README with its figure.

Layout route
------------

The clock tree needed ten new cells, each driving one pin, and no flip-flop
moves to a gated branch. So release 1.2 is an ECO on the routed release 1.1
database (``eco/r12/gates.tcl``), and the outline, pins, pin order,
placement and the whole tree above the register files stay as released. In
release 1.1 each register file's two clock pins hang on a
``clock_macro_buffer_N`` (BUFx16f). The ECO puts a gate between that buffer
and each pin, places it at the pin with every released cell locked, connects
SE to the nearest net of the ``scan_en`` buffer tree and ENA to the net of
the port's enable pin, routes the 28 touched nets again, and repairs each
mode in a session of its own with the release 1.1 repair script. The
partition's abstract (LEF) is byte-equal to release 1.1's, so the top keeps
its netlist, placement and routing and is signed off with the new partition
views, and its GDS is merged again with the new partition's.

Three attempts came before the one that was kept. Each was judged on the
flow's routed timing before the first repair session (hold at the worse of
the slow and fast corners).

=======================================  ===========  ==========  ========================
Attempt                                  Setup, slow  Hold        Repair
=======================================  ===========  ==========  ========================
ICGx1 (synthesized cell) on the buffer   14.1 ps      -68.5 ps    1,803 hold buffers
ICGx8DC, RVT, in place of the buffer      7.2 ps       4.4 ps     82 hold buffers
ICGx8DC, RVT, on the buffer              14.1 ps       4.9 ps     359 hold buffers
ICGx8DC, SLVT, on the buffer (kept)      14.1 ps      10.1 ps     none
=======================================  ===========  ==========  ========================

A port's clock pin loads its gate with 25 fF. The single-strength gate of the
synthesized netlist took 190 ps at SS with a 290 ps slew, which moved the
macros' clock so late that their input hold failed by 69 ps at SS. Feeding
the strongest gate from the buffer's input instead of its output kept the
macros' latency, but rerouted a leaf net of the released tree and cost 7 ps of
setup elsewhere. On the buffer's output the regular-threshold gate left a
macro input 4.9 ps of hold at FF, under the flow's margin of 5 ps, and the
repair then buffered hundreds of macro inputs. The low-threshold gate is
5 ps faster at FF, and no repair was needed. The ten gates move the SLVT
share by a negligible amount.

Figures
-------

The figures come from the whole sign-off runs of ``signoff/dpd_chain-r12.toml``
and ``signoff/dpd_array-r12.toml`` with ``--record`` on 2026-12-24, on the
layouts of commit 2a01182 and the checks of commit 1aa3fbc.

=========================================  ============  ============  ============
Figure                                     Goal or bar   1.1           1.2
=========================================  ============  ============  ============
Partition setup slack at SS, every mode    >= 10 ps      +17.8 ps      +17.8 ps
Partition hold slack, SS and FF            >= 0          +9.8 ps       +8.8 ps
Partition power, sign-off workload         <= 57.0 mW    62.71 mW      45.21 mW
Partition power, streaming workload        <= 46.2 mW    65.99 mW      42.83 mW
Cells added, removed, resized              10, 0, 0      n/a           10, 0, 0
Cells moved, nets routed again             0, 40         n/a           0, 32
Mutants caught, all and control            85%, 70%      29/30, 19/20  29/30, 19/20
Line and branch coverage                   90%           99.6%, 99.1%  99.6%, 99.1%
=========================================  ============  ============  ============

The streaming goal is 70% of release 1.1's 65.99 mW on the same workload and
method. The worst hold is now at a shadow table's data input at FF, 1 ps
below release 1.1's worst, since the gates add 6 to 12 ps at FF to the
macros' clock (design review, Release 1.2, G10).

Own checks
----------

``make r12-checks`` ran the release 1.0 checks on the 1.2 layouts in the
working build on 2026-12-24, with the 1.2 sources and the release 1.1
testbenches. The two simulations ran again after the fix below and passed,
each with its bad inputs caught. The streaming power check was added later
and ran alone. It fails when its goal is set to 60%.

=====================================  ========================================================
Check                                  Result
=====================================  ========================================================
Four-state reset simulation            passed
Floorplan of both routed levels        passed, the top with the 1.2 partition's abstract
Flat timing, four modes, SS and FF     passed: setup +14.1 ps, hold +9.8 ps (1.1: +14.1, +9.8)
Level measurements                     25 figures passed, SLVT 12.9% and 11.8%
Scan-input false-path proof            passed
Chain map of the 1.2 netlists          equal to ``handoff/scan_chains.txt``
Final-netlist scan simulation          68 chains shifted, 2,565 top flops and the receive bits captured
Final-netlist BIST simulation          all 40 macros started in one run through the TAP, done and passing
Streaming power against the goal       passed: 42.83 mW, 64.9% of release 1.1's 65.99 mW (goal 70%)
=====================================  ========================================================

The partition's chains are those of release 1.1, since the ECO adds no
flip-flop and no gate drives one, so no chain crosses a new branch and no
lockup latch was needed. The final-netlist simulations first failed to
build, because their cell models held a clock gate of the synthesized size
only (``ICGx1``). The models now cover every ICG of the kit.

Hand-off
--------

``make handoff-r12`` built the 1.2 views in ``build/handoff-r12`` and read
them back in 34 min 38 s: the 48 SDC sessions within 2 ps and the 18
Liberty models of the shift, capture and mbist modes within 2 ps of the
netlist (`r12_handoff.rst <r12_handoff.rst>`_). The manifest names the
commit that the views were built from. In the working build that tree held
uncommitted records, which the manifest says.

Release runs
------------

Both 1.2 configurations then gave SIGNOFF PASS with ``--release`` in the
working build on 2026-12-24, with the locked limits compared (``lock``), the
recorded figures compared (``record``) and every goal met: ``dpd_chain-r12``
with 31 checks passed, and ``dpd_array-r12`` with 31 passed and the faults
check not applicable at the top (``build/signoff-release/``). The
configurations were those of commit 1aa3fbc. The streaming goal cannot be a
goal of these configurations, whose workload is the sign-off's, so the own
check ``power_stream`` of ``make r12-checks`` runs the streaming power of
both releases and holds release 1.2 to 70% of release 1.1 (64.9%).

The verdict lines of the two runs, partition first::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 251 s
    PASS  slack        72 of 72 items passed, 354 s
    PASS  power        3 of 3 items passed, 1442 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS dpd_chain-r12: 31 passed; not applicable: antenna, rebuilt, levels
    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       4 of 4 items passed, 81 s
    PASS  slack        78 of 78 items passed, 200 s
    PASS  power        4 of 4 items passed, 642 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS dpd_array-r12: 31 passed; not applicable: antenna, rebuilt, faults

A fresh clone of commit 0e98981 with an empty ``build/`` rebuilt the layouts
of the three releases (``make layouts-1.0 layouts-1.1 layouts-1.2``) in
16 min 41 s on this machine. Every final DEF of both levels and releases, the
1.2 partition's netlist, abstract and fast view are byte-equal to those of
the working build, so the 1.0 and 1.1 layouts stay those of their releases.

A fresh clone of commit 1408769 ran the whole ``make signoff`` of the three
releases until its machine was shut down after 4 h 28 min. The runs of
releases 1.0 and 1.1 passed with their recorded figures, and
``dpd_chain-r12`` failed on the missing 1.2 netlist, which commit 9b74c59
now builds with the 1.2 layouts (`r12_buildtime.rst <r12_buildtime.rst>`_,
Release build of commit 1408769).

A fresh clone of commit d2580a6 with an empty ``build/`` then passed the
whole ``make signoff`` of the three releases in 2 h 24 min on 2026-12-25,
with nothing done by hand. Both 1.2 runs gave SIGNOFF PASS with
``--release`` and the lock compared, and so did those of 1.0 and 1.1. Every
figure equals ``runs/signoff.csv``, and every own check passed. ``make
handoff`` then built and read back the views of the three releases. Release
1.2 is commit d2580a6 (`r12_buildtime.rst <r12_buildtime.rst>`_, Release
build of commit d2580a6).

What failed or went unchecked
-----------------------------

The first form of the port clock check was bound into the testbench's top and
the memory wrappers, and the sign-off's design check refused it as a bench
that reaches inside the design. The check is now bound to the register-file
models that the ``[[macro]]`` entries of the 1.2 configurations name, and it
needs no free clock (`r12_bench.rst <r12_bench.rst>`_). It cannot see
``scan_en``, which no RTL bench run and no gate-level run of the sign-off
raises.

In shift mode the flat timing of the 1.2 layouts counts 1,376 clock pins that
see no clock edge, 40 more than in 1.1 and than in capture mode (1,336, the
clock-gated registers of `flat_timing.rst <flat_timing.rst>`_). The 40 are the
``rclk`` pins of the 40 register files (``build/r12/checks/flat``, the arrival
files of ``shift_SS`` in 1.1 and 1.2 compared). Shift mode holds ``scan_en``
at 1 by case analysis, and OpenSTA passes no rising edge through a clock gate
whose SE is held at 1, so the project's flat timing does not time the
register files' read ports in shift mode. The sign-off times them, and its
slack check passed in every mode at both levels.

The first ECO runs in the working build re-ran the release 1.0 and 1.1
partition stages, since a new checkout gives every source a new date. The
layouts came out byte-equal to the release build of commit c9caeb0, but the
1.1 partition's GDS was written again with new structure dates.

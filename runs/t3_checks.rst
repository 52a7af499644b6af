Own checks of the three-tap derivative
======================================

Release 1.3 is checked by the releases' own scripts, run on its final
layouts: ``dpd_chain_t3`` with seven register files and ``dpd_array_t3`` with
eight partitions, 56 register files in all. ``make t3-checks`` runs the checks
one after the other, each judged as ``t3_NAME`` so that ``signoff/pending``
can list it, and fails when any of them fails. The checks read the layouts as
they stand and start no flow stage, so a missing layout fails its check. The
rules are in ``eco/t3/checks.mk``.

The scripts are a copy of ``scripts/`` in ``build/t3/scripts``, with the two
final-netlist testbenches of ``build/t3/src/tb`` beside them. The copy gets the
corrected flat timing (``eco/t3/flat_timing.patch``, see *Flat timing of the
gated registers in the test modes*), the level names of ``eco/t3/flow.mk``
and ``eco/t3/scripts.patch``. The copied makefiles run in ``build/t3`` with
``BUILD=.``, so that their layouts, constraints (``build/t3/constraints``) and
flow settings (``build/t3/flow``) are the derivative's. Only files whose
content changed are written again, so a new copy leaves the flat timing of an
unchanged script current.

=================================  ==========================================================
File of the copy                   Change in ``eco/t3/scripts.patch``
=================================  ==========================================================
``check_floorplan.py``             Die of each level as ``flow/floorplan.py`` freezes it; one
                                   delay and six table register files, each in a slot of the
                                   macro row; a supply pin judged by its highest shape; a chain
                                   followed through hold buffers behind a scan mux; defaults
                                   relative to ``build/t3``
``measure_levels.py``              Register files of the partition (7) and of the top's
                                   partitions (56); channels between the partitions, at most
                                   10 um
``final_sims.mk``                  The faulty register file of the BIST run is macro 40, the
                                   live table of tap 1 in chain 5
``tb/bist_final_tb.sv``            Seven macros a chain, 56 started at once, IDCODE 1D9DA001
=================================  ==========================================================

Results
-------

The checks ran in the working build on 2026-12-25 on the layouts written at
08:22 (partition) and 08:25 UTC (top) from the flow of commit 008b61f. The
last whole ``make -f build/t3/checks/Makefile.t3 t3-checks`` (a makefile that
includes ``Makefile`` and ``eco/t3/checks.mk``) ended at 10:57 with "every
check passed" in 679 s. It found the simulation binaries and the flat timing
sessions current, read every session's verdict again and ran the rest.

=====================================  =================================================================
Check                                  Result
=====================================  =================================================================
``t3_xcheck``                          passed, no control output unknown after reset
``t3_floorplan_dpd_chain``             passed: die 170.208 x 85.104 um, 7 register files in their slots,
                                       8 chains of 756 to 757 flops
``t3_floorplan_dpd_array``             passed: die 206.928 x 726.480 um, spine 31.536 um, channels
                                       5.04 um, 4 chains of 705 to 706 flops
``t3_flat_timing``                     passed in every mode at SS and FF, table below
``t3_measure``                         28 figures passed, table below
``t3_scan_false_path``                 passed: 51,645 scan inputs named in ``func`` and ``mbist``, each
                                       with SE at a constant 0
``t3_scan_sim``                        passed: 68 chains shifted, the receive bits of all eight
                                       partitions and 2,821 top flops captured
``t3_bist_sim``                        passed: all 56 macros started in one run through the TAP, done
                                       and passing 3.9 us after the start; macro 40 made faulty is
                                       reported failing
``t3_power``                           passed, figures below
=====================================  =================================================================

Flat timing, worst slack in ps, with no clock pin left without an edge in any
session:

=======  ============  ==========  ==========
Mode     Setup at SS   Hold at SS  Hold at FF
=======  ============  ==========  ==========
func     +10.3         +27.8       +10.2
shift    +732.7        +27.8       +10.2
capture  +823.5        +27.8       +10.2
mbist    +10.3         +27.8       +10.2
=======  ============  ==========  ==========

The worst setup path runs inside ``u_chain2``'s bin-update engine
(``reference_tap[1][1]`` to ``g_tap[1].u_term.ii_low[23]``), and the worst
hold at FF inside ``u_chain0``'s (a scan link of ``reference_tap[0]``).
Release 1.2 gave +14.1 ps setup and +9.8 ps hold on the released script
(*Release 1.2*, Own checks), which left the gated registers of the test modes
untimed.

Measurements beside their limits::

    dpd_chain_t3 utilization as placed                 53.6%                  52% +- 3
    dpd_chain_t3 SLVT share of cells                   12.4% (5046 of 40564)  at most 32%
    dpd_chain_t3 scan chain lengths (flops)            756 to 757, 0.13%      within 2%
    dpd_array_t3 SLVT share of cells                   11.5% (2097 of 18268)  at most 32%
    dpd_array_t3 scan chain lengths (flops)            705 to 706, 0.14%      within 2%
    dpd_array_t3 register files in the partitions      56 in 8 partitions     exactly 56
    dpd_array_t3 channels between partitions (um)      5.040 to 5.040         above 0, at most 10
    array        clk skew at SS, all registers (ps)    58.3, worst 37.7 off   within 40.7 of the mean
    u_chain0     own insertion delay at SS (ps)        188.4                  150 to 250
    array        partition mean less top mean at SS    +24.2 to +39.4         within 40.7
    array        clk skew at FF, all registers (ps)    28.3, worst 14.3 off   within 40.7 of the mean

Note that the skew at SS (37.7 ps off the mean) and the partitions' offset
from the top (39.4 ps) come within 3.0 and 1.3 ps of the 40.7 ps window.

Power, in mW on the typical corner:

=================================  ========  ========  ==========================================
Figure                             1.3       1.2       Run
=================================  ========  ========  ==========================================
Partition, sign-off workload       59.98     45.21     whole sign-off run of ``dpd_chain_t3``
Partition, streaming workload      57.07     42.83     ``make t3-power``, the 1.2 method
Top, sign-off workload             486.92    368.3     whole sign-off run of ``dpd_array_t3``
=================================  ========  ========  ==========================================

``make t3-power`` reads the sign-off figures from
``build/signoff/dpd_chain_t3/report.json`` and, where it exists,
``build/signoff/dpd_array_t3/report.json``. It takes a figure only from a run
whose recorded input DEF is the final DEF as it stands, and refuses a top
figure below eight partition figures. The partition's figure comes from the
whole run that ended at 10:14 and the top's from the one that ended at
10:50, both with SIGNOFF PASS. An earlier partition run on the same DEF,
which ended at 08:03 with its bench failing on the two-tap vectors, gave
58.18 mW. An earlier top run, which ended at 09:30, gave 7.12 mW, below eight
partitions at 58.18 mW, and the target printed it as not usable. The
streaming figure comes from a copy of the partition's configuration that
``eco/r12/power_config.py`` writes, with the 1.2 streaming testbench renamed
for the derivative. All three figures rest on the register files' stated 1.2
and 0.8 mW and are estimates.

Planted fault
-------------

``make t3-bist-fault`` applies ``eco/t3/faults/last_bist_done_ignored.patch``
to a copy of ``build/t3/src/rtl``. The fault is in the top's BIST controller,
and no netlist of the faulty RTL exists, so the top's RTL stands in for its
final netlist beside the routed partition netlists under every instance. The
same form with the unchanged RTL runs first and must pass, so that the
failure is the fault's::

    unchanged: bist: PASSED, 56 macros done, fail mask 00000000000000
    faulty:    bist: poll 40 at 143050000: done 7fffffffffffff fail 00000000000000 refused 00
    faulty:    bist: macro 55 (chain 7, macro 6) done 0 fail 0
    faulty:    bist: FAIL done 7fffffffffffff, expected every macro

Bad inputs
----------

Each check was seen to fail once. The scan and BIST runs carry their bad
inputs in their own targets. The others were run by hand on the copies named
below, all under ``build/t3/checks/bad``.

=========================  ===============================================================  ================================================
Check                      Bad input                                                        Outcome
=========================  ===============================================================  ================================================
Four-state reset           ``s_axil_bvalid`` left out of the AXI4-Lite reset                XCHECK FAIL, 22 unknown control outputs
Floorplan, partition       live table of tap 2 moved up 1.08 um                             off the macro row, fillers in its keep-out
Floorplan, partition       one table register file taken out                                5 instances of fakeregfile_64x64, not 6
Floorplan, partition       release 1.2's partition                                          die 146.016 x 73.008 um, not 170.208 x 85.104
Floorplan, top             ``u_chain5`` moved up 5.4 um                                     not at its origin, channels of 10.44 and -0.36 um
Floorplan, top             the M9 shapes of both supply pins taken out                      VDD and VSS reach M8, not M9
Flat timing                ``func`` at FF with a hold uncertainty of 40 ps, not 10          hold -19.8 ps, 44,192 endpoints failing
Measurements               a top flop moved from chain 64 to chain 65 in the map            chain map against the final layout FAIL
Measurements               ``u_chain5`` moved up 5.4 um in the final DEF                    channels -0.360 to 10.440 um FAIL
Scan-input false path      ``func`` constraints without ``scan_en`` held at 0               all 51,645 scan inputs loadable, FAIL
Scan simulation            a flipped shift bit, swapped receive flops, swapped top flops,   each caught, as the target requires
                           a flipped start state
BIST simulation            read data bit 7 of macro 40 stuck at 1                           macro 40 failing, and a run not expecting it fails
Power                      no partition report; the 1.2 streaming report                    FAIL, no report; FAIL, a report of dpd_chain
=========================  ===============================================================  ================================================

What failed on the way
----------------------

The first layouts of both levels (07:42 and 07:52 UTC) were built again at
08:22 and 08:25. On the first top, the array scan run failed on chains 64
and 65::

    scan: FAIL scan_out[64] shift cycle 705 is 0, expected 1
    scan: FAIL scan_out[65] shift cycle 705 is 1, expected 0

The chain map gave both chains 705 flops, and the floorplan check traced 706
and 704 in the routed DEF. On the layouts of 08:25 the map, both traces and
the simulation agree, and the run passes.

Three rules of the copied floorplan check had to change for the derivative's
layouts, each shown failing on a bad input above:

- The check took a supply pin's layer from its first shape. The grid's straps
  end in pin shapes on M1, M2 and M6 to M8 as well, in release 1.2 too, and on
  the derivative's top the first shape of VSS is an M6 strap end. A supply pin
  is now judged by its highest shape (M9 at the top, M6 in the partition).
- The top's hold repair put buffers (``hold8851``, ``hold8615``) between the
  TAP's scan muxes and their flops, where the check expected the mux to drive
  D and stopped with an exception. It now follows the mux output through
  buffers to the D pin.
- The top's die changed from 206.496 to 206.928 um in commit 008b61f. The die
  is now taken from ``flow/floorplan.py`` instead of a typed constant.

The streaming power run first failed to elaborate, because the clock gate
check model bound modules that the streaming testbench does not hold
(``Can't resolve module reference: 'dpd_chain'``). It passed after that model
changed at 08:51.

A first flat timing run was stopped and its folder removed, because a second
copy of it had been started on the same folder by mistake and the two wrote
the same session files. The sessions above come from a clean folder. The
copy of the sources (``build/t3/src``) was made again at 08:38:37, when a
make call of these checks found the derivative's patch list changed. The
top's whole sign-off run, which had started at 08:38:06, then failed its
design check on a missing ``build/t3/src/rtl/common/cdc_sync.sv``. Of that
run, only the power figure noted above is quoted here.

Times
-----

===========================================  ===========================
Step                                         Time
===========================================  ===========================
Flat timing session at SS, one thread        27 to 35 min, 5.5 GB
Flat timing session at FF, one thread        16 to 19 min
Scan-input false-path proof, both modes      147 s
Array scan build, ``-O0``                    389 to 443 s, 4.5 GB
BIST build, ``-O0``                          784 s, 4.4 GB
BIST builds of ``t3-bist-fault``, ``-O0``    809 s and 939 s, 4.2 GB
BIST run, good and faulty macro              31 s and 23 s
BIST run of the planted fault (40 polls)     about 8 min
Streaming power run                          189 s
===========================================  ===========================

The machine also ran both levels' whole sign-off runs and other flat timing
sessions at the time, at a load of 10 to 30, so the times carry that spread.
The flat sessions took 5.5 GB each, more than the releases' 4.2 GB, and ran
two to four at a time, as the other work left memory free.

Not run
-------

- The chain map check of release 1.2 (``r12-chain-map``) compares the chains
  with the committed map of release 1.0, which the derivative's chains are
  not, so it has no counterpart here.
- The checks ran through a makefile that includes ``eco/t3/checks.mk``
  beside ``Makefile``, and not through ``make signoff``, where the flat timing
  sessions keep to four of their own beside the job slots of the other steps.

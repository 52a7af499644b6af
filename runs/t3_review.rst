Release 1.3 review: directed tests and planted faults
=====================================================

The three-tap derivative was reviewed on its patched copy, ``build/t3/src``,
with three review benches and twelve planted faults. The cases and their
verdicts are in the design review (*Design review*, Release 1.3). This record
gives the runs, their figures and what was left unchecked. No case failed in
the RTL.

Benches
-------

=====================================  ==============================================================
Bench                                  What it drives and checks
=====================================  ==============================================================
``eco/t3/review/t3_chain_tb.sv``       The partition, with four runs. ``window``: the shadow window
                                       of every tap at both ends, the fourth tap's window and the
                                       holding register, then the committed set on the stream.
                                       ``takeover``: LOAD and six commits with every tap in one bin,
                                       then two commits with random samples. ``rmw``: thirteen bin
                                       sequences on each tap in turn, a saturating bin and random
                                       traffic, each group read back and compared with the
                                       sequential formula. ``full_scale``: isolated samples, six sets
                                       of extreme tables with corner samples, and rounding at the
                                       half step. Every valid output is compared with an own
                                       predictor 12 edges after its input.
``eco/t3/review/e4_t3_tb.sv``          The release 1.2 bench ``e4_tb`` unchanged, on the three-tap
                                       partition through a module of the old name.
``eco/t3/review/t3_array_tb.sv``       The array through its TAP: IDCODE, the length of each data
                                       register measured with a marker, BIST of all 56 macros in one
                                       run, each macro alone, and refused starts of chains 0 and 7
                                       set in LOAD over AXI4-Lite.
=====================================  ==============================================================

Runs
----

``make -j2 -f Makefile -f eco/t3/review/review.mk t3-review-tests`` passed in
4 min 22 s on the copy built with the derivative's bench patch. Every run of
the review benches passed, and every fault failed its bench with BENCH FAIL
and a mismatch. Lines from the passing runs::

    window seed 1: 3560 outputs compared with the written tables, last tap in bin 0 168 times and in bin 63 1881 times
    takeover seed 1: commit with every tap in bin 63: switch at the sample of edge 12918, 0 outputs the same in both sets
    takeover seed 1: commit with random samples: 42 outputs placed the watermark inside the table
    rmw seed 1, LOOP_DELAY 24: tap 2: updates with the same bin 1, 2 and 3 cycles earlier: 103, 67, 40
    rmw seed 3, LOOP_DELAY 256: 237 updates saturated a gain
    full_scale: extreme tables: largest tap sum 1610612736 (2^30 is 1073741824), 690 sums beyond 31 bits
    full_scale: rounding: 532 tap sums at a half step, 512 just below it
    e4_tb seeds 1 to 3: BIST of mask 1111111 done, every takeover seen, 5906 to 5933 outputs compared
    t3_array_tb: BIST_START: 56 bits between TDI and TDO; BIST_STATUS: 120 bits between TDI and TDO
    t3_array_tb: parallel run of all 56 macros: done ffffffffffffff, fail 00000000000000

==========================  ============  ===============================================================
Fault                       Bench, run    First mismatch
==========================  ============  ===============================================================
``fourth_window_open``      ``window``    write of 0xE00 not refused
``holding_unguarded``       ``window``    2 shadow entries of tap 2 differ after the refused accesses
``last_tap_dropped``        ``window``    output of the committed set differs (tap sum 485,870,882)
``live_write_stagger``      ``takeover``  output mixes old and new entries of bin 0
``last_bin_last_tap``       ``takeover``  output differs after the first commit
``last_tap_third_forward``  ``rmw``       1 entry of tap 2 differs after tap 2's group, none before
``tap_lines_two``           ``rmw``       25 entries of tap 2 differ after tap 0's group
``sum_no_guard``            full scale    tap sum 2^30 gives -32768 for 32767
``round_half_down``         full scale    tap sum 2048 gives 0 for 1
``write_after_idle``        ``e4_tb``     shadow tap 0 bin 0 reads zero
``flag_early``              ``e4_tb``     zero output where the committed set is due
``mask_width_two_tap``      array         BIST_START is 40 bits long, expected 56
==========================  ============  ===============================================================

``last_tap_third_forward`` drops the third forward of the last tap only, and
it is caught by a single entry after tap 2's group. A live-read enable cut to
the first two taps' samples was also tried as a fault and survived. It is
equivalent: the reads of taps 1 and 2 serve an output only when the sample of
tap 0 is valid, and that sample already enables the read. The RTL therefore
reads the live tables in cycles whose output is discarded, which costs port
clock power in streams with gaps but changes no result.

The partition bench and its vectors
-----------------------------------

The sign-off starts the partition bench in the repository root, where
``tests/cases`` holds the two-tap vectors. The bench before the derivative's
bench patch read them there, loaded zero into the third tap's tables (the
missing-vector check uses ``$isunknown``, which a two-state simulator never
sets), and failed only its shadow comparisons (``rmw_hazard``: 26 shadow
entries differ, the six listed all of tap 2). To see what that bench could
miss, it was
rebuilt from the three design patches alone in ``build/t3/review/pre-bench``
and run from the root on ``last_tap_dropped``, a partition that sums two of
its three taps::

    python3 eco/r12/review/review_sim.py --design build/t3/review/pre-bench/designs/dpd_chain_t3.json \
      --src build/t3/review/pre-bench/src --tb build/t3/review/pre-bench/src/tb/dpd_chain_tb.sv \
      --top dpd_chain_tb --expect report --work build/t3/review/pre-bench-dropped \
      --fault eco/t3/review/faults/last_tap_dropped.patch --run "+test=workload ..." ...

==============================  ===========================  ===========================
Run on ``last_tap_dropped``     Bench before the patch       Bench with the patch
==============================  ===========================  ===========================
``+test=workload``              PASS                         FAIL at cycle 1729
``+test=carrier_change``        PASS                         FAIL at cycle 1687
``+test=full_scale``            PASS                         FAIL at cycle 1691
==============================  ===========================  ===========================

The patched bench reads ``build/t3/src/tests/cases`` and refuses vectors
whose recorded tap count differs, so ``t3-review-bench`` now requires its
workload run to fail on this fault.

The final-netlist BIST bench in ``build/t3/src/tb/bist_final_tb.sv`` still
holds 5 macros a chain and IDCODE 0x0D9DA001. Run on the derivative's RTL it
fails (``done ffffff0000 fail 000000ffff`` after a 40-bit start). The copy
that the derivative's own checks build is corrected by their scripts patch
(7 macros, 0x1D9DA001), so the final-netlist run is not affected.

Timing of the first layouts
---------------------------

``make -f Makefile -f eco/t3/review/review.mk t3-review-timing`` took
1 min 9 s. It times the layouts in OpenSTA at SS with the flow's SPEF and the
functional constraints: the derivative's top (``6_final.def`` SHA-256
``56a61cf28bfb98bc``) through the partition's slow view, the release 1.2 top
through its own, and the derivative's partition (``0a115e90aafd8301``). The
synthesized netlists are timed with ideal clocks and no wires. Slack in ps:

========================================  ===========  ===========
Path                                      Release 1.2  Release 1.3
========================================  ===========  ===========
Spine, worst hub to stage or back         111.2        69.3
Receive bus, ``u_chainK`` to K+1          309.8        256.7
``rx_in`` ports into ``u_chain0``         29.9         71.8
``u_chain7`` to ``rx_out`` ports          90.9         32.0
Tap sum, synthesized netlist              90.2         33.8
Complex multiply, synthesized netlist     57.0         50.1
Tap sum, routed partition                              20.1
Complex multiply, routed partition                     11.9
========================================  ===========  ===========

The release 1.2 synthesized column is the two-tap netlist of the release
build. Groups that three taps leave unchanged also moved between the two
syntheses (quantizer 105.1 to 70.6, update term 74.2 to 41.4), so the tap
sum's fall is only partly its third operand. The top's layout changed between
two runs of this target (the worst spine path was 84.2 ps and the path to
``rx_out`` 69.4 ps on the top of 08:13), and the figures above are those of
the DEF named.

Not checked
-----------

The derivative's sign-off, flat timing, hold at FF, final-netlist scan and
BIST runs and IR runs were not run. The mbist power of the review (61.5 mW a
partition, 499 mW for the array against about 481 mW at the functional peak)
is an estimate from the release 1.2 measurements scaled by macro and cell
count. The documents keep the two-tap register values (review T13).

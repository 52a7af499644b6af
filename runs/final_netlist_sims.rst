Final netlist simulations
=========================

These runs simulate the final netlists of the ECO variant, the partition
(``build/dpd_chain/results/asap7/dpd_chain/eco/6_final.v``) and the top
(``build/dpd_array/results/asap7/dpd_array/eco/6_final.v``) with the partition
netlist linked in as ``dpd_chain`` eight times. Verilator runs them without
delays. The cell models are written from the kit's typical Liberty files for
RVT, LVT and SLVT (Yosys ``read_liberty``), because Verilator can't read the
kit's UDP-based Verilog models of the flip-flops. Liberty has no function for
the clock gate, so ``ICGx1`` gets a small latch model of its own. The register
files are the models in ``rtl/mem``.

You run them with ``make scan-sim`` and ``make bist-sim``, which are defined in
``scripts/final_sims.mk`` and write everything under ``build/finalsim``. Each
target exits non-zero on any miss.

Scan shift and capture
----------------------

The testbench (``tb/scan_shift_tb.sv``) holds ``test_mode`` high and every
reset inactive, runs ``clk`` at 10 ns and reads the chain maps that scan
insertion writes. A chain's length is its count of flip-flops (lockup
latches add no cycle). Every scan flip-flop feeds the next one from ``QN`` and
the lockup latches and port buffers do not invert, so a chain inverts exactly
when it holds an odd number of flip-flops. The testbench takes this from the
map's ``inverts`` column.

A random pattern is shifted into all chains at once for twice the longest
chain plus 40 cycles, and every ``scan_out`` bit is compared with the bit that
entered its chain exactly one chain length earlier. One capture cycle follows
with ``scan_en`` low and a random word on ``rx_in_data``, and then every chain
is unloaded. The 256 receive-bus flip-flops of each partition are found by
name in the map. Each of them must have captured its input, with one polarity
for all of a partition's bits. The input is the ``rx_in_data`` port for the
partition alone and for ``u_chain0``. For the other partitions it is the state
that the shift loaded into the same bit of the partition before.

Results of ``make scan-sim`` on 23 December 2026. The partition build took
104 to 116 s (0.75 GB) and its run 0.1 s. The array build took 629 to 651 s
(3.2 GB) and its run 2 to 2.5 s. ``make scan-sim`` exits with an error at the
array. The array build keeps ``dpd_chain`` as one module of its own (a
Verilator configuration file with ``no_inline``), because eight inlined
copies gave 456 MB of C++, of which only five files had compiled after five
minutes.

==================  ======  ===================  =========  ======  =======
Level               Chains  Lengths (flops)      Inverting  Shift   Capture
==================  ======  ===================  =========  ======  =======
dpd_chain alone     8       564 (6), 565 (2)     the 565s   pass    pass
dpd_array, parts    64      564 (48), 565 (16)   the 565s   pass    miss
dpd_array, top      4       641 (3), 642 (1)     the 642    3 of 4  unchecked
==================  ======  ===================  =========  ======  =======

The partition alone passes. Its 256 receive-bus flip-flops captured the
random ``rx_in_data`` word, all inverted, which is the polarity of ``QN``.

Top chain 2 misses
~~~~~~~~~~~~~~~~~~

``scan_out[66]`` (top chain 2, 641 flip-flops in the map) shifts in 640
cycles. The run reports about half of its bits wrong from cycle 641 on::

    scan: FAIL scan_out[66] shift cycle 641 is 1, expected 0
    scan: FAIL scan_out[66] shift cycle 643 is 0, expected 1
    scan: shift done, 351 failures

With a map copy in which one flip-flop of that chain was replaced by an
inverting row that is not counted, so that the chain has 640 flip-flops and
the same polarity, the chain passes. The cause is in the map at positions 81
and 82::

    2 81 u_tap.tap_tdo_en$_DFF_NP0_ DFFASRHQNx1_ASAP7_75t_SL _12111_ 1
    2 82 u_tap.tap_tdo$_DFF_NP0_ DFFASRHQNx1_ASAP7_75t_SL _12111_ 1

These two registers change on the falling edge of ``tck`` (``tap_tdo`` and
``tap_tdo_en``). Synthesis built them from a rising-edge cell on an inverted
clock, and the stitching takes every ``DFFASRHQN`` cell as rising-edge, so
they were not moved to the head of the chain as ``SDFL`` cells would be. In
shift they take the previous cell's new value half a cycle after it changes,
so together they give one cycle, not two. ATPG that takes the chain length
from the map will be off by one on this chain. The fix belongs in the
stitching, which must treat a cell on an inverted clock as falling-edge.

Array capture misses
~~~~~~~~~~~~~~~~~~~~

In the array every partition misses the capture check, although the same
check passes on the partition alone. About half of the receive bits disagree
with the captured input, and the testbench's report shows that the unload
matches neither an extra shift nor a hold at the capture edge::

    scan: FAIL partition 0: 138 of 256 receive flops disagree with their captured input
    scan: partition 0 unload matches a shift in 127 and a hold in 129 of 256 receive flops
    scan: partition 7 unload matches a shift in 127 and a hold in 129 of 256 receive flops

All eight partitions give the same counts, although each was loaded with
its own random bits. The top drives ``scan_en``, ``test_mode`` and ``clk`` to
every partition through buffers only, with an even number of inversions in
the clock path. The cause was not found in the time available. The array
build differs from the partition build in keeping ``dpd_chain`` as a
separate module, so the simulation of that module, or the testbench's
mapping of the unload at the array level, should be ruled out before the
netlist is suspected. The next step is to dump the receive flip-flops of
``u_chain0`` directly around the capture edge.


Memory BIST
-----------

The testbench (``tb/bist_final_tb.sv``) runs ``clk`` at 0.814 ns, the nearest
picosecond to 1228.8 MHz, and ``tck`` at 20 ns with ``test_mode`` low. It
holds all three resets for 40 ``clk`` cycles, resets the TAP with TMS, reads
IDCODE, shifts BIST_START with all 40 mask bits set, and then reads
BIST_STATUS every 50 ``tck`` cycles until every done bit is set or 40 reads
have passed.

For the second run one 64x64 table model is made faulty. The build compiles a
copy of ``rtl/mem/fakeregfile_64x64.sv`` under ``build/finalsim/bist`` in
which read data bit 7 sticks at 1 in the one instance named by
``+faulty_macro``. Without that argument the copy behaves as the original, so
one build serves both runs. The faulty instance is
``u_chain5.gen_tap[1].u_live_memory.gen_table.u_macro``, the live table of
tap 1 in chain 5, which is macro 29.

Results of ``make bist-sim``, run on 23 December 2026 (build 705 s and
3.2 GB, each run under 1.5 s):

::

    bist: IDCODE 0d9da001
    bist: started all 40 macros at 2370000
    bist: poll 1 at 5590000: done ffffffffff fail 0000000000 refused 00
    bist: PASSED, 40 macros done, fail mask 0000000000

=========================  ==============  ==============  =======
Run                        Done            Fail            Refused
=========================  ==============  ==============  =======
All models as in rtl/mem   all 40          none            none
Macro 29 faulty            all 40          macro 29 only   none
=========================  ==============  ==============  =======

All 40 engines had finished at the first status read, 3.2 us after the
start. The faulty run was checked twice, once told to expect macro 29 to fail
(it passes) and once told to expect no failure (it fails with
``fail 0020000000, expected 0000000000``).

Checks seen to fail
-------------------

Every check was run once on a bad input, on 23 December 2026, with the
builds above. The flipped bit, the swapped map and the faulty macro are also
part of the make targets, so they run again each time.

==============================  ==============================================  =====================================================
Check                           Bad input                                       Report
==============================  ==============================================  =====================================================
Shift, every chain              One bit of ``scan_in[3]`` flipped               ``scan_out[3] shift cycle 847 is 1, expected 0``
                                (``+corrupt_port=3``)
Chain length                    Map copy with one flip-flop of chain 2 removed  ``chain 2 lists 564 flops but holds 563``, then
                                                                                ``scan_out[2]`` shift misses
Polarity                        Map copy with one ``inverts`` entry of chain 4  ``scan_out[4] shift cycle 564 is 1, expected 0``
                                set to 0
Capture, named flip-flops       Map copy with ``rx_out_data[0]`` and ``[1]``    ``partition 0: 254 of 256 receive flops disagree``
                                swapped (input bits 0 and 1 are made to
                                differ)
BIST fail mask                  Macro 29 faulty, no failure expected            ``fail 0020000000, expected 0000000000``
==============================  ==============================================  =====================================================

What was not covered
--------------------

* The simulations have no delays and two states. An unknown value shows as a
  random 0 or 1, so no check looks for X.
* The BIST done bits were already all set at the first read, so the check on
  done was never seen to fail. Only the fail bits were.
* The register files are behavioural models, not the macros' netlists.
* Only the receive-bus flip-flops are checked after capture. The rest of the
  unload is only taken, not compared.
* The checks at the array level on bad inputs were not run, because the
  array's good run already fails.

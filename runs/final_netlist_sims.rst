Final netlist simulations
=========================

These runs simulate the final netlists of the ECO variant, the partition
(``build/dpd_chain/results/asap7/dpd_chain/eco/6_final.v``) and the top
(``build/dpd_array/results/asap7/dpd_array/eco/6_final.v``) with the partition
netlist linked in as ``dpd_chain`` eight times. Verilator runs them without
delays. The cell models are written from the kit's typical Liberty files for
RVT, LVT and SLVT (Yosys ``read_liberty``), because Verilator can't read the
kit's UDP-based Verilog models of the flip-flops. Liberty has no function for
the clock gate, so ``ICGx1`` gets a small latch model of its own, and the
fillers, decaps and taps (LEF class spacer or well tap) get empty modules,
because a netlist written again from its database holds them. The register
files are the models in ``rtl/mem``.

You run them with ``make scan-sim`` and ``make bist-sim``, which are defined in
``scripts/final_sims.mk`` and write everything under ``build/finalsim``. Each
target exits non-zero on any miss.

The results below come from layouts that ``make routed`` built from commit
0a800c1 on 23 December 2026, and from simulations of those layouts with the
testbench of the same commit.

Scan shift and capture
----------------------

The testbench (``tb/scan_shift_tb.sv``) holds ``test_mode`` high and every
reset inactive, runs ``clk`` at 10 ns and reads the chain maps that scan
insertion writes. A chain's length is its count of flip-flops (lockup
latches add no cycle). Inputs are driven and outputs sampled in the middle of
the low phase, a quarter period after the falling edge, as a tester does with
a return-to-zero clock. The falling-edge cells at the head of a chain then
take the new bit on the falling edge after the rising one, and every
flip-flop adds exactly one shift cycle. Every scan flip-flop feeds the next
one from ``QN``, and the lockup latches and port buffers do not invert. The
testbench takes each cell's inversion from the map's ``inverts`` column.

A random pattern is shifted into all chains at once for twice the longest
chain plus 40 cycles, and every ``scan_out`` bit is compared with the bit that
entered its chain exactly one chain length earlier. The bits that the shift
leaves in the 256 receive-bus flip-flops of each partition (found by name in
the map) are chosen so that each of them holds the opposite of its input at
the capture edge. One capture cycle follows with ``scan_en`` low and a random
word on ``rx_in_data``, and then every chain is unloaded. Each receive
flip-flop must then hold exactly its input: the ``rx_in_data`` bit for the
partition alone and for ``u_chain0``, and for the other partitions the bit
that the shift loaded into the same flip-flop of the partition before. So
every one of the 256 bits of every partition must change at the capture edge.

At the array level the same capture cycle also checks every flip-flop on the
top's own four chains. ``scripts/scan_probes.py`` lists the flip-flops of the
top netlist and writes an include with a hierarchical reference to the
functional data input and the clock pin of each. The data input is ``D`` of a
scan flip-flop. For the 12 flip-flops with asynchronous set or reset it is
``A1`` of the ``_scan_mux`` gate that the scan swap put in front of ``D``, so a
capture that took the scan input instead would show. The testbench samples
these pins in the middle of the low phase before the capture edge, 100 ps
before the rising edge, in the middle of the high phase, 100 ps before the
falling edge, and in the middle of the next low phase. A clock pin that rises
with ``clk`` loads its flip-flop on the rising edge. One that rises when
``clk`` falls, as on the TAP's ``tap_tdo`` and ``tap_tdo_en``, loads it on the
falling edge, after the rising-edge flip-flops have captured. The testbench
finds each flip-flop of the top map in the include by name when it runs, and
its unloaded bit must equal its input sampled just before its own edge. The
lockup latches are passed over, because they capture nothing.

A top flip-flop is not judged when its clock pin shows no single edge in the
capture cycle, when its set or reset is asserted at that edge, or when its
input depends on state that the scan load does not set. The simulation has
two states, so an unknown input cannot be seen as such. The target therefore
first runs the array from a second random start state (``+verilator+seed+8``
instead of 7) with the same patterns (``+pattern_seed=1``), and a flip-flop
whose input differs between the two runs is not judged. An unjudged
flip-flop fails the run like a mismatch, because its capture was never
checked. So does a map entry that names no flip-flop of the netlist, and a
netlist flip-flop that is on no top chain.

=================  ======  ===================  =================  ======  =======
Level              Chains  Lengths (flops)      Inverting          Shift   Capture
=================  ======  ===================  =================  ======  =======
dpd_chain alone    8       564 (6), 565 (2)     the 565s           pass    pass
dpd_array, parts   64      564 (48), 565 (16)   the 565s           pass    pass
dpd_array, top     4       641 (3), 642 (1)     the 641s           pass    unchecked
=================  ======  ===================  =================  ======  =======

Both levels pass. The top's capture was not checked in these runs. Its
results are given under the runs on the signed-off layouts below. The array's
run ends with::

    scan: shift done, 0 failures
    scan: partition 0 captured all 256 receive bits, every one of them changed
    scan: partition 7 captured all 256 receive bits, every one of them changed
    scan: PASSED, 68 chains

The partition build took 106 s (0.75 GB) and its run 0.1 s. The array build
took 615 s (3.2 GB) and its run 1.9 s. The array build keeps ``dpd_chain`` as
one module of its own (a Verilator configuration file with ``no_inline``),
because eight inlined copies gave 456 MB of C++, of which only five files had
compiled after five minutes.

==========================  ======================  ======================
Check                       Before                  After
==========================  ======================  ======================
Partition alone             pass                    pass
Array, shift                351 misses on chain 2   pass, 68 chains
Array, capture              fail in 8 partitions    pass, 2,048 bits
==========================  ======================  ======================

Top chain 2 shifted one cycle short
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Before the fix ``scan_out[66]`` (top chain 2, 641 flip-flops in its map)
shifted in 640 cycles, and about half of its bits were wrong from cycle 641
on::

    scan: FAIL scan_out[66] shift cycle 641 is 1, expected 0
    scan: shift done, 351 failures

The TAP's ``tap_tdo`` and ``tap_tdo_en`` change on the falling edge of
``tck``. Synthesis built them from the rising-edge ``DFFASRHQNx1`` on the
inverted clock (net ``_12111_``), and the stitch took every such cell for a
rising-edge one. The two sat at positions 81 and 82 of the chain, between a
lockup latch on ``clk`` that opens on the falling edge on which they load and
a latch on their own clock that opens on the rising edge on which the next
cell loads, so together they gave one cycle, not two::

    2 80 scan_lockup_2_2 DLLx1_ASAP7_75t_R clk 0
    2 81 u_tap.tap_tdo$_DFF_NP0_ DFFASRHQNx1_ASAP7_75t_SL _12111_ 1
    2 82 u_tap.tap_tdo_en$_DFF_NP0_ DFFASRHQNx1_ASAP7_75t_SL _12111_ 1
    2 83 scan_lockup_2_3 DLLx1_ASAP7_75t_R _12111_ 0

The stitch (``flow/scan_stitch.tcl``) now takes each scan cell's edge from the
clock-to-output arc of its Liberty cell and counts the inverters (Liberty
``is_inverter``) on its clock net back to the clock's root. A cell that loads
on the falling edge of the shift clock goes to the head of its chain::

    2 0 u_tap.tap_tdo$_DFF_NP0_ DFFASRHQNx1_ASAP7_75t_SL _12111_ 1
    2 1 u_tap.tap_tdo_en$_DFF_NP0_ DFFASRHQNx1_ASAP7_75t_SL _12111_ 1
    2 2 u_aligner.current_q[13]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R clk 1

A lockup latch goes where the clock net changes between cells of the same
edge. From a falling-edge cell to a rising-edge one the data already has half
a period before the capture, which is what a latch would give, so none goes
there. The map's lengths now equal the shift cycles of every chain. Chain 2's
lockup latches fell from 6 to 4.

The testbench used to drive the scan inputs on the falling edge. With
falling-edge cells at the head of a chain that is a race in a simulation
without delays, so it now drives them a quarter period later.

Receive-bus capture missed at the array
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Before the fix every partition missed the capture check in the array with the
same counts, although each partition had been loaded through its own chains::

    scan: partition 0 unload matches a shift in 136 and a hold in 139 of 256 receive flops
    scan: partition 7 unload matches a shift in 136 and a hold in 139 of 256 receive flops

A build with the flip-flops of ``u_chain0`` and ``u_chain1`` read directly
around the capture edge showed that the netlist captured correctly: bit 0 of
``u_chain0`` took ``rx_in_data[0]``, and bit 0 of ``u_chain1`` took the bit
that ``u_chain0`` had held. The cause was in the simulator. The testbench kept
the patterns, the unload and the per-flop inversions in arrays of queues, one
queue for each of the 68 chains, and Verilator 5.046 gave all elements of such
an array one shared queue. A test of its own showed this for arrays of 33, 65
and 68 queues, but not for 8, 16, 32 or 64. At the array level every chain was
therefore fed the same bits, and the unload was read from an interleaved list.
The partition alone, with 8 chains, was not affected.

The testbench now keeps fixed arrays. Because all chains had been fed the
same bits, each receive flip-flop of a partition had held the same bit as the
one of the partition before it, so the old check could not tell a capture
from a hold at the array level. It also allowed either polarity for the bits
of a partition. The check therefore now loads every receive flip-flop with
the opposite of its input and requires the exact input afterwards.

Synchronizer first stages on the scan path
------------------------------------------

The top's crossings check in the last whole sign-off failed because the
stitch put the first stage of a synchronizer ahead of whatever came next in
placement order::

    fail synchroniser/u_bist.status_done: u_bist.status_done[36] to u_tap.u_status_sync.stage[0][36]:
      stage 1 of 2 (u_tap.u_status_sync.stage[0][36]) must feed one flip-flop of its own clock and
      nothing else, and feeds scan_lockup_3_1, u_tap.u_status_sync.stage[1][36]

The stitch now finds each first stage of a ``cdc_sync`` wrapper, follows its
output through buffers and inverters to the one flip-flop that it loads,
which must be its own next stage, and stitches the stages as one unit. Of the
top's 91 first stages (88 of the BIST status in the TAP, the BIST start
toggle, and the core and register-bus reset synchronizers), the scan
successor was as follows, before in a rebuild of the previous commit:

=======================  ======  =====
Scan successor           Before  After
=======================  ======  =====
Own second stage         8       91
Another first stage      53      0
Another flip-flop        29      0
Lockup latch             1       0
=======================  ======  =====

``signoff run build/dpd_array/dpd_array.toml --only crossings`` on the new
layout passes ``synchroniser/u_bist.status_done``, which covers the done,
fail and refused bits. It still fails ``synchroniser/rst_n`` (the test-mode
reset bypass), which is a separate open item, and it fails the pending row
for the BIST status synchronizers because nothing fails under it any more.
The partition has no synchronizer, and its crossings check passes. Its
chains came out exactly as before, since every partition cell loads on the
rising edge.

Effect on the top's layout
~~~~~~~~~~~~~~~~~~~~~~~~~~

The new chains change the top's placement, clock tree and ECO. The top's
timing and electrical checks were run with ``--only slack,electrical`` on the
new layout and on a rebuild of the previous commit (521ec40, in
``build/base521``), and the level measurements (``make measure``) and flat
timing (``make flat-timing``) on the new layouts:

=========================================  ==========================  ==========================
Figure                                     Previous commit, rebuilt    This commit
=========================================  ==========================  ==========================
Top setup slack, worst mode at SS          29.4 ps                     34.2 ps
Top hold slack, worst mode at FF           -8.0 ps, 109 endpoints      -1.1 ps, 1 endpoint
Top ports with no buffer (open item)       946                         1,175
Flat hold at FF, func and mbist            not run                     -1.2 ps, 5 endpoints
Flat hold at FF, shift and capture         not run                     -0.0 ps and -9.3 ps
``make measure``                           not run                     25 figures, none failed
=========================================  ==========================  ==========================

The top's one hold miss is ``tap_tms`` into ``u_tap.state[3]`` in capture
mode, an input path that the flow's ECO had at +3.6 ps. The rebuilt previous
commit missed hold at FF in every mode on ``rx_in_data`` into ``u_chain0``.
The ports without a buffer differ mostly in which stream and scan inputs of
the partitions the ECO's hold repair buffered. The flat run's capture mode at
SS, which had not been run to its end before, passes.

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

Results of ``make bist-sim`` (build 705 s and 3.2 GB, each run under 1.6 s)::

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

Every check was run on a bad input with the builds above. The flipped bit,
the swapped map and the faulty macro are part of the make targets, so they
run again each time.

==============================  ==============================================  =====================================================
Check                           Bad input                                       Report
==============================  ==============================================  =====================================================
Shift, every chain              One bit of ``scan_in[3]`` flipped               ``scan_out[3] shift cycle 847 is 1, expected 0``
                                (``+corrupt_port=3``)                           (partition), ``cycle 886`` (array)
Chain length                    Top map copy with one flip-flop of chain 2      ``chain 2 lists 641 flops but holds 640``, then
                                removed                                         ``scan_out[66]`` shift misses
Polarity                        Top map copy with the ``inverts`` entry of      ``scan_out[66] shift cycle 641 is 1, expected 0``
                                ``tap_tdo`` set to 0
Capture, named flip-flops       Map copy with ``rx_out_data[0]`` and ``[1]``    ``partition 0: 2 of 256 receive flops disagree``,
                                swapped (input bits 0 and 1 are made to         at both levels
                                differ)
Capture edge                    Testbench copy that keeps ``scan_en`` high      ``partition 0: 111 of 256 receive flops disagree``,
                                in the capture cycle (partition, not kept)      ``matches a shift in 256``
Top capture, named flip-flops   Top map copy with the first two flip-flops of   ``top chain 2 flop 0 u_bridge.chain_wdata[20]$_DFFE_PP_
                                chain 2 whose inputs differ swapped             unloaded 0, its input at the rising edge was 1``
                                (``tap_tdo`` and ``chain_wdata[20]``)           and the same for ``tap_tdo`` at flop 6
Top capture, start state        Input of ``u_spine0.fb_data[1]`` flipped in     ``not judged: input 0 here, 1 from the other start
                                the second start state's file                   state``, 1 unjudged instead of 0
Top capture, map and netlist    Top map copy with one name changed (not kept)   ``is not a flop of the netlist`` and ``netlist flop
                                                                                u_spine0.reg_sel$_SDFF_PP0_ is on no top chain``
Top capture edge                Testbench copy that keeps ``scan_en`` high      ``1367 missed`` of 2,565, and 120 of 256 receive
                                in the capture cycle (array, not kept)          flip-flops in ``u_chain0``
Top clock edge                  Testbench copy that drops ``test_mode`` in      ``412 without a single clock edge`` (the TAP, on the
                                the capture cycle (array, not kept)             idle ``tck``), run failed with 415 failures
BIST fail mask                  Macro 29 faulty, no failure expected            ``fail 0020000000, expected 0000000000``
==============================  ==============================================  =====================================================

What was not covered
--------------------

* The simulations have no delays and two states. An unknown value shows as a
  random 0 or 1, so no check looks for X. The top capture check compares two
  start states instead, which finds an input that depends on unscanned state
  only where the two random starts differ in it.
* The BIST done bits were already all set at the first read, so the check on
  done was never seen to fail. Only the fail bits were.
* The register files are behavioural models, not the macros' netlists.
* In the partitions only the receive-bus flip-flops are checked after
  capture. The rest of their unload is only taken, not compared.
* Of the 2,565 top flip-flops, 1,393 had an input equal to the value that the
  shift had loaded, so for them the unload alone cannot tell a capture from a
  hold. That they were clocked rests on the edge seen at their clock pins.
* The top capture check was run with one pattern and one capture cycle.
* The map swap of two receive flip-flops is caught only in ``u_chain0``,
  because the same swap in the partition before leaves the later partitions
  consistent.

Runs on the signed-off layouts
------------------------------

Both targets were run again on the final netlists that ``make routed`` built
at commit ae097f9, the layouts of the final whole sign-off runs (see
``signoff.rst``). They were started as ``make -f scripts/final_sims.mk
BUILD=build scan-sim`` and ``bist-sim``, so that make did not look at the
layout stamps.

=====================================  ======================================
Run                                    Result
=====================================  ======================================
Partition, scan shift and capture      pass, 8 chains, 256 receive bits
Array, scan shift and capture          pass, 68 chains, 256 receive bits in
                                       each of the 8 partitions
Array, BIST of all 40 register files   pass, 40 done, fail mask 0
Array, BIST with macro 29 faulty       pass, fail mask 0020000000
=====================================  ======================================

The array's scan run shifted 1,324 cycles through the 68 chains (top chains
of 641 and 642 flops) and ended with ``scan: PASSED, 68 chains``. The
partition build took 151 s and the array build 996 s (3.2 GB), longer than
before because flat timing and the top's sign-off ran beside them. Both
bad-input runs of each target were caught again. The top chains were checked
for shifting only, not for capture.

Top capture
~~~~~~~~~~~

The capture check of the top flip-flops was run on 23 December 2026 on copies
of the same final netlists and maps (the layouts of commit ae097f9), with the
testbench of this change, as::

    make -f scripts/final_sims.mk BUILD=build FLOW_HOME=/opt/orfs/flow scan-sim-array
    make -f scripts/final_sims.mk BUILD=build FLOW_HOME=/opt/orfs/flow scan-sim-chain

The partition target was run again because it shares the testbench. It
passes as before (build 110 s). The array build took 716 s (3.3 GB) and each
array run 2.4 s. The good run ends with::

    scan: 2565 top flop inputs read from build/finalsim/scan_array/start_state.txt
    scan: top chains hold 2565 flops and 12 lockup latches, the netlist 2565 flops
    scan: top capture 2565 checked, 2565 matched (1172 of them changed, 2 on the falling edge), 0 unjudged, 0 missed, 0 not in the netlist
    scan: top unjudged by cause: 0 without a single clock edge, 0 in set or reset, 0 on the start state
    scan: PASSED, 68 chains

========================================  ======
Top flip-flops                            Count
========================================  ======
On the four top chains, checked           2,565
Matched their input at the capture edge   2,565
Changed at the capture                    1,172
Loaded on the falling edge                2
Not judged                                0
Missed                                    0
Flip-flops of the netlist on no chain     0
========================================  ======

The two falling-edge flip-flops are ``u_tap.tap_tdo`` and
``u_tap.tap_tdo_en``, found from their clock pins, and both hold the input
that they had after the rising-edge flip-flops captured. The run from the
second start state gave the same input to every top flip-flop, so none was
left out on that count. The top map comes from the stitch and the netlist
from the ECO, and their flip-flops agree by name.

The swapped top map and the flipped start-state input are part of the target
and failed as listed under the checks seen to fail. The one-off copies were
built once from the testbench of this change with two extra plus arguments
and are not part of the repository. In the copy that drops ``test_mode``, 3 flip-flops were also
left out on the start state, because the second start state's file came from
a run in test mode, so those inputs differed with the mode and not with the
start.

Runs on the receive-bus rework
------------------------------

Both targets were run on 23 December 2026 on the final netlists that
``make routed`` built at commit 0361841 (``closure.rst``), with the testbench
of the top capture check, as ``make -f scripts/final_sims.mk BUILD=build
FLOW_HOME=/opt/orfs/flow scan-sim`` and then ``bist-sim``. Both passed, and
every bad input of both targets was caught again.

=====================================  ======================================
Run                                    Result
=====================================  ======================================
Partition, scan shift and capture      pass, 8 chains, 256 receive bits
Array, scan shift and capture          pass, 68 chains, 256 receive bits in
                                       each partition, 2,565 of 2,565 top
                                       flip-flops matched (1,145 changed,
                                       2 on the falling edge, 0 unjudged)
Array, BIST of all 40 register files   pass, 40 done, fail mask 0
Array, BIST with macro 29 faulty       pass, fail mask 0020000000
=====================================  ======================================

The top chains now hold 642, 640, 641 and 642 flip-flops. The array build
took 809 s (3.3 GB) and its run 2.1 s.

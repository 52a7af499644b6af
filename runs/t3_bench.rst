Release 1.3 bench: three-tap vectors, benches, mutants and faults
=================================================================

The benches of the three-tap derivative are the release 1.2 benches with the
patch ``eco/t3/bench.patch`` on top of ``eco/t3/design.patch``. ``make
t3-src`` applies both to the copy in ``build/t3/src`` and then regenerates the
copy's vectors with its own ``model/gen_vectors.py``, which takes the tap count
from ``rtl/chain/dpd_pkg.sv``. The locked testbench in ``tb/`` is unchanged.
Every run of the 1.2 lists is kept, with the zero-word check (``dac_zero``) in
every run and the port clock check of ``eco/r12/port_clock_check.sv`` bound
through the ``[[macro]]`` model lists of ``signoff/dpd_chain_t3.toml`` and
``signoff/dpd_array_t3.toml``.

First failure and its cause
---------------------------

The first bench run of the derivative failed in ``rmw_hazard`` at the
partition and in ``train_switch`` and ``every_chain`` at the top::

    tap 2 bin 7: expected 0000000000000000, seen 00cc00e1022e0268
    MISMATCH cycle 4892: shadow after the bin sequences: 26 shadow entries differ

The model and the vector generator were right at three taps: the copy's
``tests/cases/rmw_shadow.hex`` holds 192 entries and a non-zero third tap. The
sign-off runs every bench from the project's root, and the benches opened
``tests/cases/*.hex`` there, which is the released two-tap set. Its files hold
128 entries, so the third tap's entries of every table read as zero. The
bench's guard against such vectors tested the last entry for X, which a
two-state simulator never gives. Every run with loaded tables therefore
drove a third tap of zero, its outputs matched, and only the shadow compares
after adaptation saw the third tap's updates. The array runs ``axi_resets``,
``tap_bist`` and ``slverr`` failed on their two-tap constants.

Changes
-------

The patch makes these changes in the copy:

* Both benches read the copy's vectors (``build/t3/src/tests/cases/``, a path
  relative to the root that the sign-off runs from).
* The generator writes ``taps.hex`` with the tap count, and both benches fail
  when it differs from ``DPD_NUM_TAPS``. On the copy as it was before the fix,
  which has no such file, the check fails the run at once (``model vectors
  missing or generated for another tap count``).
* The array bench derives ARRAY_INFO (0xD9DA3883) and CHAIN_INFO (0xD9C00703)
  from the package, expects IDCODE 32'h1D9DA001, and takes the offset above
  the shadow windows as 0x800 + 0x200 x TAPS (0xE00).
* ``hazard_tables`` starts the third tap at bin A near full scale too, so that
  the bypass of the third tap also forwards clamped values.
* ``model/test_model.py`` takes the tap count from the package and checks each
  tap alone, the sum of all taps and one update's bins in every tap. It passes
  47 of 47 at three taps and 46 of 46 at two. A model that leaves out the third
  tap fails 8 of them.
* ``rmw_hazard`` resets the partition while the burst is in the update loop,
  once for 16 cycles and once for two edges with ``test_mode`` high (see
  Mutants).

With the right vectors every table of the benches has a non-zero third tap
except the unity and low-gain sets of ``adapt_blocks`` and ``full_scale``. No
run was added to the 1.2 lists, because the workload, commit and reset runs
already compare every output with a third tap of random gains.

Runs and results
----------------

Each level's runs pass (9 of 9 at the partition, 10 of 10 at the top). The
workload run of both levels prints ``FIGURE tx_latency_cycles 12`` and
``FIGURE tx_samples_per_cycle 1.0000``.

=========  =====================================================  =======
Level      Runs                                                   Result
=========  =====================================================  =======
dpd_chain  workload, rmw_hazard, full_scale, carrier_change,      9 pass
           adapt_blocks, state_rules, bist, resets, bist_drain
dpd_array  workload, axi_resets, tap_bist, train_switch, slverr,  10 pass
           every_chain, bist_in_reset, bist_drain,
           test_mode_resets, dac_gaps
=========  =====================================================  =======

You repeat the figures with these commands, one after the other::

    make t3-src
    signoff run signoff/dpd_chain_t3.toml --only lock,design,bench,coverage,mutants,faults -j 4 --out build/t3/h1/chain
    signoff run signoff/dpd_array_t3.toml --only lock,design,bench,coverage,mutants,faults -j 4 --out build/t3/h1/array

The figures below come from these commands on the copy that ``make t3-src``
builds at commit 072182f, with other builds sharing the machine (load average 10 to 19 on 15
cores). Both levels pass the bars of 1.x (85% of all mutants, 70% of control
mutants, 90% of lines and branches).

=========  ===========  ===========  ===========  ============  ===========  ==========  ==========
Level      All mutants  Control      Lines        Branches      Bench (sim)  Mutants     Whole run
=========  ===========  ===========  ===========  ============  ===========  ==========  ==========
dpd_chain  30 of 30     20 of 20     532 of 534   215 of 216    0.87 s       177 s       417 s
dpd_array  30 of 30     20 of 20     904 of 908   386 of 391    37.6 s       804 s       1,086 s
=========  ===========  ===========  ===========  ============  ===========  ==========  ==========

The lines not reached are those of release 1.2: the BIST engine's mismatch
branch (``dpd_march_bist.sv`` 142, 143) at both levels, and at the top two
branches of the state entry in ``dpd_table_control.sv`` (193, 204), the
register-bus hold in ``axil_slave.sv`` (100, 101) and the cleared start mask in
``bist_controller.sv`` (55).

Mutants
-------

The first partition run, before the reset test, caught 29 of 30. The survivor
was::

    dpd_bin_update.sv:49: rst_n stuck at 1 as the condition of 'issue_valid <= '0;'

The memory wrapper holds its write enable in reset, so updates still in the
loop write nothing during a reset of 16 cycles, and the bench could not see
the lost reset. The partition's reset can be as short as two edges of ``clk``
in test mode, which is shorter than the update loop. The new step of
``rmw_hazard`` loads the shadow, feeds the burst of ``rmw_burst.hex`` and
resets the partition after 19 of its updates. The shadow must then equal the
model after a prefix of the burst, without the updates fed in the last three
cycles before the reset. On the RTL both resets keep 11 updates::

    core reset of 16 cycles cut the burst after 11 of the 19 updates fed before it, shadow exact
    core reset of 2 cycles cut the burst after 11 of the 19 updates fed before it, shadow exact

With the mutant built by hand in a scratch copy, the two-edge reset leaves a
shadow that is no prefix of the burst (``prefix -1 found, expected 1 to 16``).

==============================  ===========  ========  ===========  ============
Partition run                   All mutants  Control   Lines        Branches
==============================  ===========  ========  ===========  ============
Before the reset test           29 of 30     20 of 20  532 of 534   214 of 216
With the reset test             30 of 30     20 of 20  532 of 534   215 of 216
==============================  ===========  ========  ===========  ============

Planted faults
--------------

Each fault is a patch for ``build/t3/src`` with a ``[[fault]]`` entry. The
``third_tap_dropped`` and ``last_bist_done_ignored`` patches are in
``eco/t3/faults/``. The 1.2 array configuration has no planted faults, so
``no_zeroing`` and ``enable_held`` stay in the partition's configuration only.
``bist_gate_open`` belongs to the clock gate check and is listed for
completeness.

==========================  ===================================================  ==========================================
Fault                       Change                                               Result
==========================  ===================================================  ==========================================
``third_tap_dropped``       the tap sum adds only taps 0 and 1                    caught at both levels in ``workload``
``last_bist_done_ignored``  the BIST hub stage drops the done of macro 55         caught at the top in ``tap_bist``
                            (chain 7, macro 6)
``no_zeroing``              release 1.1's fault                                  caught at the partition by ``dac_zero``
``enable_held``             release 1.2's fault                                  caught at the partition by the port clock
                                                                                 check
``commit_gate_shut``        release 1.2's fault                                  caught at the partition by the port clock
                                                                                 check
``bist_gate_open``          BIST clock gates held open                           caught at both levels by the clock gate
                                                                                 check
==========================  ===================================================  ==========================================

With ``third_tap_dropped`` the partition's workload run fails at ``dac sample
of input edge 1717: expected (10103,-26341), seen (11920,-27766)``. In a
scratch copy it also failed 7 of the 8 other partition runs (all but
``bist_drain``) and the top's ``workload``, ``dac_gaps``, ``every_chain`` and
``tap_bist``. With ``last_bist_done_ignored`` the top's ``tap_bist`` fails at
``all-macro BIST done 7fffffffffffff``. The fault lies in the top's BIST
controller, so the partition bench cannot see it, and the partition's
configuration does not list it.

Open items
----------

* The array's runs take 37.6 s of simulation together in this run, 25.7 s in
  another sign-off run of the same sources and about 27 s in a scratch build,
  all on a loaded machine. Release 1.2 took 12.3 s. The sign-off asks for under
  40 s, so the margin is small. ``every_chain``, ``tap_bist`` and ``workload``
  take most of it (7 to 10 s each), since each chain now has seven macros
  instead of five and 192 shadow entries instead of 128.
* The benches name the copy's path, so a move of ``build/t3/src`` needs the
  patch changed too.
* Gate-level simulation and the final-netlist BIST run were not part of these
  runs.

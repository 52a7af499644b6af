Clock gate check: BIST engine gates and array mutant 26
=======================================================

Every register file sits behind a memory wrapper with three clock gates, all
instances of the kit cell ``ICGx1_ASAP7_75t_R``:

==================================  =======================================  ======================
Gate                                Enable (``ENA``)                         Test enable (``SE``)
==================================  =======================================  ======================
``u_bist_clock_gate``, BIST engine  reset, ``bist_clear``, ``bist_start``,   ``scan_en | test_mode``
                                    ``bist_running``
``u_read_clock_gate``               ``macro_ren``                            ``scan_en``
``u_write_clock_gate``              ``macro_wen``                            ``scan_en``
==================================  =======================================  ======================

With ``scan_en`` and ``test_mode`` low, a gated clock must run only in the
cycles whose enable is high. The clock gate check holds all 120 gates of the
1.2 array (168 in the derivative) to this rule in every bench and mutant run
of both levels, and it leaves the design unchanged.

Cause
-----

Array mutant 26 ties ``SE`` of the BIST engine gate of
``u_chain2.gen_tap[0].u_live_memory`` to 1 (``clock_gate.sv`` line 10). The
engine is then clocked in every cycle. Its registers hold while it is idle,
and the wrapper's multiplexer passes its outputs only while ``bist_running``
is high, so no port of the array changes. Only the engine's clock power does.
The mutant survived the 1.2 array run (record Release 1.2 bench, section
Mutants and coverage). The port clock check sees only the register-file pins,
and the testbench may reach only the ports of ``dut``, so neither could see
the engine's clock.

The check
---------

``eco/t3/clock_gate_check.sv`` is listed in the ``[[macro]]`` model lists
beside the port clock check, so it is compiled into every run that uses the
register-file models. The mutant runs flatten the design, and the kit cells
and register files are the only instances left, so the check is bound to the
clock gate cell and sees its four pins. A second small module is bound to the
top of each level and watches its ``scan_en`` and ``test_mode`` ports.
``eco/t3/clock_gate_levels.sv`` names the derivative's levels, and the 1.2
target writes a copy with the 1.2 names into ``build/t3/f2``.

The rule is applied once no watched level has had ``scan_en`` or
``test_mode`` high for two falling clock edges. A rising edge of ``GCLK``
fails when ``ENA`` was low both at the preceding falling edge of ``CLK`` and
at the edge itself. An enable that changes in the same instant as a clock
edge is therefore never judged. The ``test_mode_resets`` run raises
``test_mode`` partway through and keeps it high to the end, and the check
pauses from then on.

==================================================================  ===========================================
Message                                                             Cause
==================================================================  ===========================================
``gated clock rose with the enable low at T ns``                    gate open without its enable, in
                                                                    functional operation
``no level's test pins are watched, so no edge can be judged``      the levels file is missing from the
                                                                    model list
==================================================================  ===========================================

A first form read the test pins as ``dut.scan_en`` from inside the cell. The
sign-off elaborates the design without the testbench for its design check,
where that name does not exist (``Can't find definition of scope/variable:
'dut'``), so it was dropped. A second form named the 1.2 and the derivative's
levels in one file. The simulator looks for an unknown bind target in a file
of the same name, and ``rtl/chain/dpd_chain.sv`` of the derivative holds
``dpd_chain_t3`` (``Can't resolve module reference: 'dpd_chain'``), so each
release now gets its own list of levels. With the final form the design check
passes at every level (``0 places where the bench reaches inside the
design``).

Release 1.2
-----------

The released 1.2 configurations and files are unchanged. You run the 1.2
benches with the check through ``eco/t3/f2.mk``, which writes copies of
``signoff/dpd_array-r12.toml`` and ``signoff/dpd_chain-r12.toml`` into
``build/t3/f2`` with the check in the model lists and the fault below::

    make t3-f2-r12           # array: lock, design, bench, mutants
    make t3-f2-r12-chain     # partition: lock, design, bench, mutants
    make t3-f2-r12-faults    # faults of both levels, each in a copy of the project

The copies keep the 1.2 names, so the mutant draw is the 1.2 draw. The
figures below come from these targets on the 1.2 sources, which
``make r12-src`` builds unchanged from the release patches. The before
figures are those of the record Release 1.2 bench.

=========  ==================  ==================  ==================  ==================
Level      All, before         All, with check     Control, before     Control, with check
=========  ==================  ==================  ==================  ==================
dpd_array  29 of 30            30 of 30            20 of 20            20 of 20
dpd_chain  29 of 30            29 of 30            19 of 20            19 of 20
=========  ==================  ==================  ==================  ==================

Array mutant 26 is now caught. The mutant check records the first run that
failed, ``test_mode_resets``, at 37.037 ns, before that run raises
``test_mode``::

    clock gate check: dpd_array_tb.dut.u_chain2.gen_tap[0].u_live_memory.u_bist_clock_gate.u_cell.u_clock_gate_check:
    gated clock rose with the enable low at 37.037 ns (test enable 1, scan_en and test_mode low)

Repeated by hand with the run's scripts (``mutants/bench0``) and
``+signoff_mutant=26``, the ``workload``, ``every_chain``, ``tap_bist`` and
``bist_drain`` runs failed at the same edge. The check caught no other array
mutant. In the partition draw it caught mutants 92 and 99 (``test_mode``
stuck at 1 in the engine gate's ``scan_en | test_mode``, shadow tables of
taps 1 and 0) at 16.687 ns. The 1.2 record gives both as proved equivalent,
which replaced them in the draw, so the partition's counts do not change.
Its survivors 3 and 108 are those of the record Mutant survivors.

The bench figure ``rtl_simulation_s`` was 12.9 s at the array and 0.48 s at
the partition, against 12.3 s and 0.62 s in the 1.2 record. The machine was
shared with other builds in both cases.

Planted fault
-------------

``eco/t3/faults/bist_gate_open.patch`` ties the test enable of every BIST
engine gate to 1, which mutant 26 does to one gate. The function is
unchanged. The patch applies to both the 1.2 and the derivative's sources,
since the memory wrapper is the same in both.

=========================  ===========================  ====================  ==========
Configuration              Faults check                 Runs failing on it    Time
=========================  ===========================  ====================  ==========
1.2 partition (copy)       4 of 4 faults caught         9 of 9                16.687 ns
1.2 array (copy)           1 of 1                       10 of 10              37.037 ns
``dpd_chain_t3``           5 of 5                       9 of 9                16.687 ns
``dpd_array_t3``           3 of 3                       10 of 10              37.037 ns
=========================  ===========================  ====================  ==========

Every run of the planted copies failed on the check first, at the BIST
engine gate of ``u_delay_memory`` (in ``u_chain0`` at the array). The other
faults of each configuration were caught as before.

Derivative
----------

The check and the levels file are in the model lists of
``signoff/dpd_chain_t3.toml`` and ``signoff/dpd_array_t3.toml``, and both
list ``bist_gate_open`` under ``[[fault]]``. You repeat the runs with::

    signoff run signoff/dpd_chain_t3.toml --only lock,design,bench,mutants --out build/t3/f2/dpd_chain_t3
    signoff run signoff/dpd_array_t3.toml --only lock,design,bench,mutants --out build/t3/f2/dpd_array_t3
    signoff run signoff/dpd_chain_t3.toml --only faults --out build/t3/f2/dpd_chain_t3-faults
    signoff run signoff/dpd_array_t3.toml --only faults --out build/t3/f2/dpd_array_t3-faults

The derivative's sources include the bench patch for three taps, and both
benches pass with the check. The derivative's array draw holds the same
mutant 26 (the engine gate of ``u_chain2.gen_tap[0].u_live_memory``), and the
check caught it at 37.037 ns, first in ``test_mode_resets`` and by hand in
the same four runs as at 1.2. No mutant run of the derivative was made
without the check.

============  ===========  ===========  ==========================================
Level         All          Control      Caught by the check
============  ===========  ===========  ==========================================
dpd_chain_t3  30 of 30     20 of 20     93 and 100 (``test_mode`` stuck at 1 in
                                        the engine gate's test enable)
dpd_array_t3  30 of 30     20 of 20     26
============  ===========  ===========  ==========================================

The derivative array's bench took 33.4 s and 34.6 s with the check, and
34.3 s and 32.4 s without it, in two alternating pairs of
``--only design,bench`` runs on a shared machine. The check adds no time
that these runs can show, but the bench is within 6 s of the 40 s budget.

Not checked
-----------

- An engine gate whose enable is stuck high is not seen, because the cell
  then sees its enable high. The partition draws hold one such mutant (1.2
  mutant 1, derivative mutant 2). Both passed every run and were proved
  equivalent. An engine clocked straight from ``clk``, past its gate, is not
  seen either.
- The sign-off's gate-level runs flatten the netlist into the cells'
  functions, so no clock gate cell remains and the check does not run there.
  The 1.2 partition's gate-level check passed 18 of 18 runs with the check in
  the model lists.
- The rule pauses while ``scan_en`` or ``test_mode`` is high, and no run of
  the sign-off raises ``scan_en``.
- Only the kit's clock gate that the RTL instantiates is bound. A gate built
  from other cells would not be checked.
- No whole sign-off run and no coverage run was made with the check.

Release 1.2 bench: port clock check, faults, mutants and coverage
==================================================================

Release 1.2 gates the read and the write clock of every register file in the
memory wrapper (``macro_rclk`` and ``macro_wclk``, from ``u_read_clock_gate``
and ``u_write_clock_gate``). The testbench of release 1.1 runs unchanged on
the 1.2 RTL, with every run of its list. One new check,
``eco/r12/port_clock_check.sv``, is listed after the testbench in both 1.2
design descriptions, so it runs in every bench run of the partition and of
the array.

The port clock check
--------------------

In every cycle in which ``scan_en`` is low, each port's clock must rise once
if the register file's enable pin (``ren_in`` or ``wen_in``) is high at that
rising edge of ``clk``, and must not rise if it is low. Every access reaches
the register file through these two pins: the functional read or write, the
commit sequencer's write and the BIST engine's access. The testbench checks
that the accesses are right, and this check holds each gate to them. A gate
held open shows as an edge with the enable low, and a gate held shut as an
enable with no edge.

One check instance is bound into each register-file model, so the partition
has five and the array 40. The mutant check reads the RTL through Yosys and
flattens it, so the memory wrapper is gone in the mutant runs while the
register files stay instances with their own pins. A second instance, bound
into the testbench top, takes the free ``clk`` and ``scan_en`` and triggers
every check on the falling edge of ``clk``, where the enables are stable. It
counts the checks at the fourth edge and fails the run unless it finds 5 or
40. A check that compared no cycle fails the run at its end.

===========================================================  =========================================
Message                                                      Cause
===========================================================  =========================================
``rclk rose 1 times in a cycle with ren_in 0``               read gate open without a read
``wclk rose 0 times in a cycle with wen_in 1``               write gate shut during a write
``N register files checked, M expected``                     a bind missed some register files
``no cycle was checked``                                     the free clock did not reach the check
===========================================================  =========================================

Sign-off verdicts
-----------------

The bench check accepts the new file at both levels. The design check
refuses it, because it counts every ``bind`` of the bench as reaching inside
the design:

.. code-block:: text

   FAIL  design       13 of 14 items passed
           fail bench/inside: 4 places where the bench reaches inside the design:
           eco/r12/port_clock_check.sv:87 bind fakeregfile_64x64, ... :94 bind fakeregfile_128x64,
           ... :101 bind dpd_chain_tb, ... :107 bind dpd_array_tb

Both 1.2 configurations therefore fail ``design`` for as long as the check is
bound from the bench. This is open. A check of the gated clocks needs the
register files' pins, which no port of either level shows.

Planted faults
--------------

Each fault is a patch on ``build/r12/src`` in ``eco/r12/faults/``, and
``signoff/dpd_chain-r12.toml`` lists it under ``[[fault]]`` with release
1.1's ``no_zeroing``. The faults check planted each in a copy of the project
and passed with 3 of 3 caught. You run it alone with ``signoff run
signoff/dpd_chain-r12.toml --only faults --out FOLDER``, and the folder must
be a spare one, because every run empties its folder first. The runs without the check used a scratch copy whose design
description leaves the check out.

=====================  ====================================================  ===============================  =====================
Fault                  Change                                                With the check                   Without the check
=====================  ====================================================  ===============================  =====================
``enable_held``        read gate enable of every register file tied to 1     caught in 9 of 9 runs, at 2 ns   passes, 9 of 9 runs
``commit_gate_shut``   write gate of tap 0's live table shut while           caught in 8 of 9 runs            caught in 8 of 9 runs
                       ``commit_busy`` is high
``no_zeroing``         release 1.1's fault                                   caught by ``dac_zero``           not run
=====================  ====================================================  ===============================  =====================

``enable_held`` leaves the function unchanged, so only the port clock check
sees it. With ``commit_gate_shut`` the check fails first, at the first commit
write (``wclk rose 0 times in a cycle with wen_in 1``). Without it the
testbench fails at the first sample after the commit (``dac sample of input
edge 1162: expected (-13380,-3733), seen (0,0)``). The ``bist_drain`` run
makes no commit and passes.

The check was also tried on the flattened netlist of the mutant runs. With
the ``ENA`` pin of one port gate tied to 1 (tap 1 live table, write) and, in
a second build, to 0 (tap 0 shadow table, read), every partition run failed
on the port clock check.

Mutants and coverage
--------------------

You repeat the runs with::

    signoff run signoff/dpd_chain-r12.toml --only lock,design,bench,coverage,mutants --out build/signoff-bench/dpd_chain-r12
    signoff run signoff/dpd_array-r12.toml --only lock,design,bench,coverage,mutants --out build/signoff-bench/dpd_array-r12

The figures below come from these commands on 24 December 2026, on the 1.2
patch of commit 567377d with the files of this record, while other builds
shared the machine. Both levels pass the locked bars (85% of all mutants,
70% of control mutants, 90% of lines and branches).

=========  ============  ==============  ============  ============  ============  ======
Level      All mutants   Control         Lines         Branches      Bench (sim)   Wall
=========  ============  ==============  ============  ============  ============  ======
dpd_chain  29 of 30      19 of 20        531 of 533    214 of 216    0.62 s        193 s
dpd_array  29 of 30      20 of 20        903 of 907    386 of 391    12.3 s        774 s
=========  ============  ==============  ============  ============  ============  ======

Coverage is that of release 1.1. The new gate instances hold no procedure or
branch. The lines not reached are the BIST engine's mismatch branch
(``dpd_march_bist.sv`` 141 to 143) at both levels, and at the array two
branches of the state entry in ``dpd_table_control.sv`` (193, 204), the
register-bus hold in ``axil_slave.sv`` (100) and the cleared start mask in
``bist_controller.sv`` (55).

In every mutant run the check found its 5 or 40 register files, but in two
runs that ended before the fourth edge (partition mutant 109, ``reg_ack``
stuck at 1, and array mutant 28, which hung). Every caught mutant
failed on a testbench message or a hang, and none on the port clock check or
a build error. The draw hit no enable of the new gates at either level.

=================  ======================================================================  ==========================
Survivor           Place                                                                   Status
=================  ======================================================================  ==========================
Partition 3        ``dpd_bin_update.sv:49``, lost reset of ``issue_valid``                 as in release 1.1
Partition 108      ``dpd_table_control.sv:94``, ``settle_q == 2'd3`` stuck at 1            as in release 1.1
Array 26           ``clock_gate.sv:10``, SE of ``u_chain2.gen_tap[0].u_live_memory``'s     proved in release 1.1,
                   BIST engine gate stuck at 1                                             see below
=================  ======================================================================  ==========================

The two partition survivors are the ones that the record Mutant survivors
(Remaining survivors) explains, where the second is numbered 109. Array mutant 26 clocks one BIST engine in
every cycle. The engine's control registers hold while it is idle, and the
wrapper's multiplexer passes its outputs only while ``bist_running`` is high,
so no output changes. Only the engine's clock power does. The partition
draw holds three mutants with the same effect on other engines (1, 92 and 99,
the gate's enable or its test enable stuck at 1), and the proof showed them
equivalent there. Release 1.1's array draw held this same mutant as number
26, and its proof showed it equivalent. On the 1.2 RTL the proof ended
without an answer (empty ``proofs/proof26.log``), so it stands as a survivor.
The gate is release 1.0's and not one of the new enables, and no port of the
array shows its clock.

Bench time
----------

The sign-off's own measure of the bench (``rtl_simulation_s``) is 0.62 s for
the nine partition runs and 12.3 s for the ten array runs, under the 40 s
budget. Run one after the other on the same builds with and without the
check, the partition's runs took 0.95 s against 0.82 s and the array's 11.4 s
against 11.2 s (means of two to five repeats). The spread of the array's
repeats, 8 s to 15 s, is larger than the difference.

Not checked
-----------

The check has not run in the gate-level check of the sign-off, on the 1.2
synthesized or final netlist. No bench run raises ``scan_en``, so the
exemption for scan shift was exercised only in a scratch bench, which is not
kept. The faults were planted at the partition only.

Release 1.2 bench: port clock check, faults, mutants and coverage
==================================================================

Release 1.2 gates the read and the write clock of every register file in the
memory wrapper (``macro_rclk`` and ``macro_wclk``, from ``u_read_clock_gate``
and ``u_write_clock_gate``). The testbench of release 1.1 runs unchanged on
the 1.2 RTL, with every run of its list. One new check,
``eco/r12/port_clock_check.sv``, is bound to the register-file models, which
the ``[[macro]]`` entries of both 1.2 configurations list with it. It
therefore runs in every bench, gate-level and mutant run of the partition
and of the array, on each port of the five or 40 register files.

The port clock check
--------------------

Every access reaches a register file through its enable pins (``ren_in``,
``wen_in``): the functional read or write, the commit sequencer's write and
the BIST engine's access. The testbench checks that the accesses are right,
and this check holds each gate to them. A port's clock must rise in every
cycle whose rising edge finds the port's enable high, and in no other. The
model sees no free clock, so the check works from the enable's own edges and
from the period that every bench run is given (``+period_ns``):

- a clock edge while the enable is low (the value that the gate latched)
  fails, which is a gate held open;
- while the enable is high, more than 1.5 periods without a clock edge
  fails, which is a gate held shut inside a burst;
- the enable falling at an instant with no clock edge fails, which is a gate
  held shut in the last or only cycle of a burst.

Edges at time 0 are not judged, since the clock starts from an unknown
value there. The model has no ``scan_en``, so the check cannot leave scan
shift aside. No RTL bench run raises ``scan_en``, and the sign-off's
gate-level runs hold it at 0.

=================================================  ==================================
Message                                            Cause
=================================================  ==================================
``clock edge with the enable low``                 gate open without an access
``enable high for T with no clock edge``           gate shut inside a burst
``enable fell at T without a clock edge``          gate shut in a burst's last cycle
``no +period_ns``                                  the run gave no period
=================================================  ==================================

The first form of the check was bound into the testbench's top and took the
free ``clk`` and ``scan_en`` from there. The sign-off's design check refuses
any ``bind`` in a bench file as reaching inside the design
(``fail bench/inside: 4 places where the bench reaches inside the design``),
so that form was dropped. Its first trial of the model-bound form took the
period as exact and counted edges over a burst. The bench clock's period is
rounded to the picosecond, so 6,431 access cycles gave 6,429 edges at the
``workload`` run's end, and the check now times the gaps between edges
instead.

With the model-bound check, ``--only design,bench`` passes at both levels
(14 of 14 design items, 12 of 12 and 14 of 14 bench items).

Planted faults
--------------

Each fault is a patch on ``build/r12/src`` in ``eco/r12/faults/``, and
``signoff/dpd_chain-r12.toml`` lists it under ``[[fault]]`` with release
1.1's ``no_zeroing``. The faults check planted each in a copy of the project
and passed with 3 of 3 caught. You run it alone with ``signoff run
signoff/dpd_chain-r12.toml --only faults --out FOLDER``, and the folder must
be a spare one, because every run empties its folder first. The verdicts of
the table come from the first, bench-bound form of the check, and the runs
without the check used a scratch copy that leaves the check out. With the
model-bound form the faults check again caught 3 of 3, alone and in the
whole sign-off run of ``dpd_chain-r12``.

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

With the first form of the check, every caught mutant failed on a
testbench message or a hang, and none on the port clock check or a build
error. The draw hit no enable of the new gates at either level. The whole
sign-off run of ``dpd_chain-r12`` with the model-bound check gave the same
partition figures (29 of 30, 19 of 20).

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

The check has no exemption for scan shift, which no run of the sign-off
needs. The final-netlist scan simulation uses the plain register-file models
and does not run it. The faults were planted at the partition only.

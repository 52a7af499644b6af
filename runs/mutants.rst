Mutant survivors
================

The sign-off mutant check left five survivors on the RTL of commit 00c1b11,
three in the partition and two in the array. Three new testbench runs now catch three of
them. The other two change nothing that the specification fixes, and they are
kept as survivors with the reason below.

You repeat the record on a checkout with ``make bench``, which runs, for each
level::

    signoff run signoff/dpd_chain.toml --only lock,design,bench,mutants --out build/signoff-bench/dpd_chain
    signoff run signoff/dpd_array.toml --only lock,design,bench,mutants --out build/signoff-bench/dpd_array

The figures below come from these commands with ``-j 3`` on 23 December 2026,
at commit 4f7773b. The RTL is the signed-off RTL, unchanged.

Counts
------

=========  ==============  ==============  ==================  ==================
Level      All, before     All, after      Control, before     Control, after
=========  ==============  ==============  ==================  ==================
dpd_chain  29 of 30        29 of 30        18 of 20            19 of 20
dpd_array  29 of 30        30 of 30        19 of 20            20 of 20
=========  ==============  ==============  ==================  ==================

The before counts are the partition's run at 00c1b11 and the array's last
whole sign-off. The bars are 26 of 30 and 14 of 20, and both levels passed
them before as well. The bench took 50 s at the partition and 71 s at the array, and the
mutant check 132 s and 524 s. Every new run simulates under 8 us.

New tests
---------

==========================  ============================  ============================================================
Survivor                    Run                           What the run checks
==========================  ============================  ============================================================
Chain 91, BIST engine       ``bist_drain`` (partition)    Every engine is started three times from one pulse. The
ends two cycles early                                     ``bist_done`` bits of the four 64-word tables must rise at
                                                          the same edge.
Array 109, chain 4 starts   ``bist_drain`` (array)        One shadow table of every chain is started through the TAP
BIST over a sample in                                     three times: with the stream running every cycle, with it
flight                                                    stopped, and with a single sample in the last cycle that
                                                          ``s_axis_tx_tready`` is high. The single sample must keep
                                                          ``tready`` low at least as long as the full pipeline does.
                                                          The partition run makes the same check.
Array 24, register-bus      ``test_mode_resets`` (array)  In test mode a write with a partial strobe is answered and
reset bypass                                              held with ``bready`` low. ``axil_rst_n`` low across two
                                                          ``clk`` edges must drop that response, and the next write
                                                          must be answered. ``rst_n`` low across two edges must
                                                          reset every chain.
Chain 3, lost reset of the  none                          Survives, see below
engine's issue pipeline
Chain 109, DRAIN settle     none                          Survives, see below
count
==========================  ============================  ============================================================

The BIST start crosses from ``tck``, so the array run predicts the edge at
which the chains leave IDLE from the edge at which the TAP hands the mask
over, as measured in the run with the full pipeline. It repeats the attempt
up to four times if the sample misses that edge. The first attempt hit it in
every run seen. The partition run drives ``bist_start`` itself and needs no
repeat.

The specification now states the three rules that the runs rely on: a sample
taken in the last ready cycle is drained before BIST starts, engines of
macros of one size finish in the same cycle, and in test mode a reset pin
held low across two ``clk`` edges resets its domain.

Each new check was seen to fail once:

* The equal-size check failed on partition mutant 91 (``macro 4 done at edge 786,
  macro 1 of the same size at 788``).
* The drain check failed at the partition on a build copy of the table
  controller without ``!x_valid`` in ``stream_empty`` (``tready low for 1543
  cycles, 1555 with a full pipeline``), and at the array on mutant 109 (775
  against 787 cycles in chain 4).
* The test-mode check failed on array mutant 24 (``the response outlived a
  register-bus reset of two clk edges in test mode``).
* The guard that the single sample was placed failed when the bench copy
  aimed it three cycles late.

The lost compare behind mutant 91 is not itself seen. A read mismatch at the
last address needs a faulty macro, and the bench must not reach inside the
design to make one, so the run catches it by its early ``bist_done``.

Remaining survivors
-------------------

Partition mutant 3 removes the reset of ``issue_valid`` in the bin-update engine. The
table controller leaves ADAPT at the first edge of a reset, so no new update
issues, and the write-port registers are reset, so no update lands while the
reset lasts. Within nine edges the pipeline is empty either way. A probe
bench (not kept) reset the partition in mid-adapt and read the shadow
afterwards. The mutant's shadow differed after a reset of 2 cycles and was
identical after 8, 9 and 16. The specification gives ``rst_n`` a minimum of
16 cycles, so no conforming reset shows the mutant.

Partition mutant 109 removes the three-cycle settle count from ``quiet``.
The engine registers each grant in the cycle in which the controller makes
it, so its ``busy`` flag already covers every update in flight, and the count
only delays the end of DRAIN when nothing is in flight. The only difference
that the probe found: a STATE read right after an IDLE request from ADAPT
with no feedback returned DRAIN (``0x04``) on the RTL and IDLE (``0x00``)
with the mutant. The specification lets DRAIN end once the last shadow write
has landed, so both answers are correct.

Not checked
-----------

The new runs were not simulated on the synthesized or final netlists, which
the whole sign-off does in its gate-level check. The repeat of the single
sample in the array run has not been needed, so that path has not run.

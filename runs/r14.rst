Release 1.4: five repairs of release 1.2, and a new layout of both levels
=========================================================================

Release 1.4 is release 1.2 with five faults mended at their cause. Simulation
at the array's ports found them in release 1.2, and the three-tap derivative
shared them, since its RTL is that of release 1.2 with three taps. The
derivative's sources are now those of release 1.4 with its own patches, so it
carries the same repairs (``runs/t3.rst``). The specification and interface
describe the repaired design, and the design review holds one case for each
repair (Release 1.4, F1 to F6).

Sources and flow
----------------

The sources are the release 1.2 sources with three more patches, which make
applies to a copy in ``build/r14/src`` (``eco/r14/r14.mk``):
``eco/r14/chain.patch`` (the partition), ``eco/r14/top.patch`` (the top) and
``eco/r14/bench.patch`` (model, generator and benches). The layout flow is the
releases' flow and constraints copied to ``build/r14``, with
``eco/r14/constraints.patch`` (the armed flag's synchronizer joins the bounded
``tck`` to ``clk`` endpoints) and ``eco/r14/flow.patch`` (the port clock gates
of release 1.2 sized after the floorplan and left on their own branch of the
tree, as in the derivative).

Both levels are laid out anew rather than by an ECO on the release 1.2
databases. The repairs add flip-flops at both levels (the partition's reset
register, the armed flag's synchronizer and the start delay at the top) and
logic in the update term, which sits in a path timed at 813.8 ps. Neither
the top nor the bin-update engine had taken a functional ECO before. The new
layouts keep the outline, pins and pin order of releases 1.0 to 1.2, which the
sign-off's frozen check holds to the release 1.0 layouts. The ECO stages of
releases 1.1 and 1.2 (``eco/eco1``, ``eco/r12``) are not needed by these
layouts. They stay in the tree, outside ``make signoff`` and CI, and run as
at commit d2580a6.

Faults and repairs
------------------

1. **Adaptation at the reset values.** The update step truncated toward minus
   infinity at the table's step of 2^-14. With MU_SHIFT 23 the exact step at
   ``|x| = 4096`` is below one LSB for any error below 25%, so a positive step
   was lost and a negative one became -1. The loop never corrected one sign
   of error, and a zero-mean term moved the later taps' gains down. The gain
   and slope steps are now rounded to nearest with ties away from zero, and
   the reset values are MU_SHIFT 17 and ADAPT_LEN 4 (2 with three taps). The
   block factor stays 1/32 at ``|x| = 4096`` and 1/4 at full scale (1/64 and
   1/8 with three taps), and a setting settles to about
   ``2^(MU_SHIFT-1)/|x|^2``, 0.39% at ``|x| = 4096``. The rounding is folded into
   the existing partial products, so the update term keeps its depth.
2. **Stale AXI4-Lite answer.** The response valids were cleared by
   ``bus_reset`` at an ``axi_clk`` edge, and a core reset stops that clock, so
   the first edge after the restart still presented the old answer. The
   ``axil_rst_n`` pin now clears ``s_axil_rvalid`` and ``s_axil_bvalid``
   without a clock edge (held off in test mode). ``bus_reset`` holds their D
   inputs low from at most five ``clk`` edges after the pin falls until after
   it rises, so the release cannot race an edge.
3. **Samples lost at a BIST start.** ``tables_valid`` was cleared at the
   accepted start, before the drain, so the last three samples read their
   tables after the clear. It is now cleared when the engines start.
4. **A sample accepted at the partition's reset edge.** The ready register
   was cleared by the same synchronous reset as the input register, one edge
   late. The partition's stream and table logic now takes the reset from a
   register behind the ``rst_n`` pin, and the ready is cleared from the pin,
   one edge ahead. The register bank and the receive-bus stage keep the pin.
   The partition's logic is in reset from edge r+6 (r+5 in release 1.2), and
   the ready is low at every edge at which it is.
5. **trst_n into the BIST start.** ``start_armed`` was read on ``clk`` by
   the 40 (56) ``bist_start`` flip-flops without a synchronizer, and
   ``trst_n`` clears it at any time. It now crosses on its own two-flop
   synchronizer, and the controller reads it one cycle after the synchronized
   toggle edge, so one resolved flop decides for every bit. The crossing
   entries of both tops and the comment in the controller say so.

6. **ADAPT entered just after a commit.** Entering ADAPT set the engine
   straight to its update phase, so the wait of ``LOOP_DELAY + 16`` cycles
   that follows a block's own commit was skipped whenever the block was
   entered by a STATE write: ADAPT recorded in a commit, written in IDLE or
   LOAD soon after one, or replacing the target of a drain that followed a
   block's commit. The first block after a carrier change then adapted the
   new tables with the old tables' error. The table control now counts
   ``LOOP_DELAY + 15`` cycles from the last write of every commit, and an
   ADAPT entered before the count ends starts in the wait phase. This fault
   was found in release 1.4's first RTL, after its first layout, and the
   second layout below carries the repair.

The partition's register bank also drives ``reg_rdata`` to zero while in
reset. When a core reset cut a read at the edge after ``reg_sel``, the data
was presented for one cycle without ``reg_ack``. The bench's ``resets`` run
showed it once the new ADAPT_LEN reset made the read value non-zero, and the
same read fails on release 1.2 (design review, F6).

Tests
-----

Each new run fails on the release 1.2 RTL with the 1.4 bench and model, and
passes on release 1.4. The run for fault 6 fails on release 1.4's first RTL,
with two taps and with three. The runs that fail on release 1.2 for the new reset
values or the rounded model results (``rmw_hazard``, ``state_rules``,
``axi_resets``, ``train_switch``, ``every_chain``) are left out of the table.

==================================  =====  ==========================================================================
Run                                 Fault  First failure on release 1.2
==================================  =====  ==========================================================================
chain ``adapt_reset_values``        1      tone: loop gain error 0.2002 after 2 blocks, above 0.1947
array ``adapt_reset_values``        1      tone: loop gain error 0.2001 after 2 blocks, above 0.1948
array ``transfer_edges``            2 3 4  ``s_axil_rvalid`` 1 at clk edge 4 of the register-bus reset
chain ``bist_accepted``             3      no DAC sample for the input accepted at edge 1217
chain ``reset_ready``               4      ``s_axis_tx_tready`` high at edge 1218, at which the partition samples its reset
chain ``adapt_after_commit``        6      ADAPT recorded in the commit: tap 0 bin 8 holds 0x5068, expected 0x5000 of tables B
==================================  =====  ==========================================================================

Run past its first error on release 1.2, the closed loop at the reset values
kept the tone's error at 0.2000 over 100 blocks, and the random-phase
envelope's error grew from 0.20 to 0.55 with the tap 1 gains drifting to about
-5000. On release 1.4 they fall to 0.0038 and 0.0156. Fault 5 cannot show in
a simulation without delays. Its case rests on the crossing analysis in the
design review and the sign-off's crossings check of both tops.

The first whole run's mutant check of the partition left one survivor in the
new logic, bit 1 of the gain step's round-up term in the slope's low partial
product (``dpd_update_term.sv`` line 102), beside the two survivors of earlier
releases. The ``rmw_hazard`` run now ends with eight segments of 200 updates,
one for each of MU_SHIFT 0, 1, 5, 10, 14, 17, 22 and 27, whose samples and
feedback put the gain step and the slope step on or beside their rounding
ties, and compares every shadow entry with the model. The mutant then fails
all eight segments, and the mutant check on the 1.4 sources alone caught 29
of 30 mutants (19 of 20 control) against 28 before. The derivative's check
caught 30 of 30.

The run ``adapt_after_commit`` takes the bench's twelfth entry together with
``adapt_reset_values``, since the sign-off takes at most twelve runs. At
LOOP_DELAY 200 it commits tables B, which cancel the bench's PA gain of 0.8,
over tables A, which leave a 20% error, and enters ADAPT in three ways: ADAPT
recorded during the commit, ADAPT written at once after it, and ADAPT
replacing the target of the drain of a block whose commit wrote tables B at
MU_SHIFT 31. After one block every tap's bin 8 must still hold tables B, and
the block must be counted no sooner than ``LOOP_DELAY + 16 + 64`` cycles
after the commit ended. All three ways fail on the first RTL (tap 0 0x5068
and tap 1 0x00180064 with two taps, tap 0 0x5034 with three) and pass on the
repair, and partial repairs of one way each fail only the other two ways. The
commit writes bin 8 about 55 cycles before it ends, so the shadow check
catches a wait that is at least about 75 cycles short, and the block count
about 20 cycles short. A wait of ``LOOP_DELAY`` in place of
``LOOP_DELAY + 16`` would pass.

The mutant check of both partitions leaves a third survivor, bit 8 of the
wait count stuck at 0 on the branch of a block's commit phase before its last
write (``dpd_table_control.sv`` line 151). The count is zero throughout
that phase, because a block's updates start only once it is zero and no other
commit can end before the block's own, so the mutant changes no behaviour
and no test can catch it.

Layouts
-------

Both levels ran from their netlists to GDS in the flow copy, in about 7
minutes for the partition and 8 for the top. The top then takes a clock
balance stage on its routed database ahead of its timing ECO (below). The
pictures of both levels, placed and routed, are ``dpd_chain_r14_placed.png``,
``dpd_chain_r14_routed.png``, ``dpd_array_r14_placed.png`` and
``dpd_array_r14_routed.png`` (``make r14-pictures``).

==================  ========  ========  =================================================================
Stage               Setup     Hold      Worst path
==================  ========  ========  =================================================================
Partition, placed   -8.3 ps   13.0 ps   ``u_predistorter.g_tap[1].u_multiplier`` partial product to sum
Top, placed         -134.1    26.1 ps   ``u_aligner.weight`` to ``current_low_i``, as in release 1.0
Partition, routed   11.4 ps   9.4 ps    flow's own report after the timing ECO
Top, routed         7.6 ps    18.8 ps   flow's own report after the clock balance and the timing ECO
==================  ========  ========  =================================================================

Placed timing is at SS in the functional and BIST modes with ideal clocks.

Clock balance of the top
~~~~~~~~~~~~~~~~~~~~~~~~

The first whole layout missed the level measurement at SS. The partitions'
registers arrived at 341.0 to 371.4 ps (mean of each partition), as in
release 1.0 (361.1 to 371.3 ps), but the top's own registers arrived at
315.0 ps, 43 ps earlier than in release 1.0 (358.1 ps). The skew was 48.6 ps
from the mean and the partitions sat +26.0 to +56.4 ps after the top, against
a window of 40.7 ps. The tree builder balances each partition's clock pin by
the longest clock path of its view, and the port clock gates of release 1.2
made that path longer than the partition's mean register latency. A layout
with the tree's skew bound at 15 ps in place of 30 ps gave a byte-equal top.

``eco/r14/clock_balance.tcl`` is now a stage on the routed top
(``make r14-array-balance``). It times the top at SS alone on extracted
wires, takes each partition's registers at its clock pin's arrival plus the
mean latency of the partition's slow view (190.7 ps), and finds the subtrees
of the clock tree that reach no partition. It puts buffer stages in front of
their roots until the mean of the top's registers lies at the partitions'
mean, then legalizes and routes the new cells. The partitions hold 94% of the
registers of ``clk``, so their mean is the array's mean arrival, from which
the port budgets count, and the top's registers then meet those budgets as
the array does. The timing ECO that follows repairs, in every mode, what the
later clock costs. On the released layout it added 6 hold buffers and
buffers on the ports ``scan_in[65]`` and ``test_mode``.

=================================  ===============  ===============================================================
Figure                             First pass       Released layout
=================================  ===============  ===============================================================
Roots and buffers                  none             one root (``clkbuf_5_0__f_clk``), two BUFx2 in LVT, +40.7 ps
Top's registers at SS (flat)       315.0 ps         355.6 ps
Partitions less top at SS (flat)   +26.0 to +56.4   -14.6 to +15.7 ps
Partitions less top at FF (flat)   -5.0 to +23.0    -27.1 to +0.9 ps
Skew at SS from the mean (flat)    48.6 ps          33.1 ps
=================================  ===============  ===============================================================

Two earlier forms of the stage were run and replaced:

- Delaying only the leaves that clock the top's registers found 35 roots and
  left behind the 35 registers that share a leaf with the ``axi_clk``
  divider. It cost 5 ps of setup inside the aligner and left 6.6 ps of hold
  from the divider to ``bus_reset`` at FF. The stage therefore delays the
  top's whole tree below the partitions' branch point, with the divider, the
  register bus and the TAP's scan clock.
- Aiming at the middle of the partitions' spread took one BUFx2 in RVT
  (+30.6 ps, top at 345.4 ps). It passed the level measurement (partitions
  -4.4 to +26.0 ps from the top at SS, -20.0 to +8.0 ps at FF) and both
  sign-off runs, but flat timing, with the budgets counted from the array's
  mean, left ``s_axis_obs_tvalid`` into the aligner 3.1 ps short of setup at
  SS in four endpoints. The top then sat 16 ps before the array's mean.

The view's latency reads about 10 ps less than the partitions' registers in
flat timing, and a stage of BUFx2 in LVT adds about 23 ps at SS (the second
one 18 ps), so the top lands within a stage of the target. Run on a missing
latency file, the stage stops with ``clock balance: FAIL /dev/null holds no
latency`` and writes no database.

Sign-off runs
-------------

Whole runs with ``--record`` in the working build on 2026-12-26, on the
layouts with the clock balance of the top. The partition's layout is the one
of the first pass, rebuilt byte for byte but for the date in its GDS, so its
run was repeated for the top's ``levels`` check.

==========================  =================  =================
Figure                      ``dpd_chain-r14``  ``dpd_array-r14``
==========================  =================  =================
Verdict                     SIGNOFF PASS       SIGNOFF PASS
Setup at SS, every mode     +15.9 ps           +15.0 ps
Hold at SS and FF           +9.7 ps            +18.3 ps
Power, sign-off workload    45.00 mW           367.1 mW
IR drop, worse rail         0.180%             1.230%
Cells, synthesized          25,769             9,181
Cells, placed               29,857             16,231
Mutants (all, control)      96.7%, 95.0%       100%, 100%
Lines, branches             99.6%, 99.1%       99.6%, 99.0%
==========================  =================  =================

Lines of the reports::

    dpd_chain-r14  PASS  frozen       4 of 4 items passed, 117 s
    dpd_chain-r14  PASS  slack        72 of 72 items passed, 153 s
    dpd_chain-r14  PASS  crossings    6 of 6 items passed, 179 s
    dpd_chain-r14  PASS  mutants      2 of 2 items passed, 501 s
    dpd_chain-r14  PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS dpd_chain-r14: 30 passed; not applicable: antenna, rebuilt, levels, record
    dpd_array-r14  PASS  crossings    13 of 13 items passed, 122 s
    dpd_array-r14  PASS  slack        78 of 78 items passed, 171 s
    dpd_array-r14  PASS  drc          3 of 3 items passed, 1832 s
    dpd_array-r14  PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS dpd_array-r14: 31 passed; not applicable: antenna, rebuilt, record

The first pass's runs (configuration of commit ed35989) gave the same
partition figures with 93.3% of mutants, and +15.2 ps setup, +18.5 ps hold
and 367.2 mW at the top. The first run of the balanced top failed only
``levels``, because the partition's GDS had been written again since its own
run.

The first partition run stopped in its bench, because the clock gate check of
the derivative watched the test pins of ``dpd_chain_t3`` and ``dpd_array_t3``
only and so judged no edge. Release 1.4 binds it to its own levels
(``eco/r14/clock_gate_levels.sv``).

Own checks
----------

The own checks run in the copy ``build/r14`` of the releases' scripts with the
corrected flat timing of the derivative (``eco/t3/flat_timing.patch``) and
the changes of ``eco/r14/scripts.patch``. The table holds their results in
the working build on the first pass's layouts, before the clock balance
stage. The fresh-clone build's results are under Release build.

==============================  ==========  ==============================================================
Check                           Result      Figures
==============================  ==========  ==============================================================
Four-state reset (xcheck)       passed
Floorplan, partition            passed      8 chains of 564 to 565 flops, 4,519 of 4,519 stitched
Floorplan, top                  passed      4 chains of 642 flops, 2,568 of 2,568 stitched
Flat timing, SS and FF          passed      setup +2.7 ps (func, mbist at SS), hold +10.1 ps (FF), no clock pin without an edge
Level measurements              FAILED      skew at SS 48.6 ps from the mean, partitions +26.0 to +56.4 ps after the top, window 40.7 ps
Scan false paths (proof)        passed
Final-netlist scan run          passed      8 partition chains and all 68 array chains with capture, every bad input caught
Final-netlist BIST run          passed      40 of 40 macros done and passing in one run; the planted faulty macro 29 reported failing
Streaming power                 passed      43.16 mW, 65.4% of release 1.1's 65.99 mW, goal 70%
==============================  ==========  ==============================================================

The floorplan check first stopped on the top, because hold repair had put a
buffer between the scan multiplexer of a response valid and its flop, and the
check looked for the flop on the multiplexer's output net.
``eco/r14/scripts.patch`` follows such buffers, and both floorplans then
passed.

The first scan run failed the output-stage capture in partitions 1, 4 and 6
of the array ("output word 00000000 with valid 1, table valid 1 and rst_n 1").
The bench took the stage's reset from the partition's ``rst_n`` pin, while in
release 1.4 it comes from the register behind the pin, which the chains load.
The bench now loads and reads that register, and checks the pin's planned
value at the array level.

The first pass's level measurement missed its window at SS (Clock balance
of the top, above). Its flat timing passed with +2.7 ps of setup and
+10.1 ps of hold, but on the balanced top it showed -1.3 ps of hold at FF on
six inputs from ``s_axis_obs_tdata`` into the aligner, against +22.7 ps in
the sign-off's timing of the top. The port budgets count from the register
nearest the mean clock arrival, which is chosen when the constraints are
read. The flat session read them before the parasitics and chose a lockup
latch in partition 4, which lies 24 ps before the array's mean at FF once
the wires are in. ``eco/r14/scripts.patch`` now reads the wires first, as the
sign-off's own timing does. The scripts of the earlier releases keep the old
order.

Release build
-------------

A fresh clone of commit 576fb8e ran ``make signoff`` of releases 1.4 and 1.3
on 2026-12-26 from 05:08 and was stopped at 06:19. The partition's run
passed with ``--release``. The top's run failed ``routing``, because the DRC
tile 17-1 was killed for want of memory while four flat timing sessions of
the working build ran beside the build, and ``record``, because
``runs/signoff.csv`` held the figures of the one-stage balance (cell area
2,186.3 um2 against 2,122.4 um2). ``r14-signoff-runs`` then called a power
check target that no file defined. Commit 6443d53 records the two-stage top
and drops that call, since the streaming power is one of the own checks.

A fresh clone of commit 6443d53 then ran ``make signoff-1.4`` alone on the
machine, from 06:46. The layouts took 14 minutes and
were equal to the working build's. Both sign-off runs passed with
``--release``:

==========================  =================  =================
Figure                      ``dpd_chain-r14``  ``dpd_array-r14``
==========================  =================  =================
Verdict                     SIGNOFF PASS       SIGNOFF PASS
Setup at SS, every mode     +15.9 ps           +14.9 ps
Hold at SS and FF           +9.7 ps            +15.2 ps
Power, sign-off workload    45.00 mW           367.0 mW
IR drop, worse rail         0.180%             1.232%
Cells, placed               29,857             15,413
Mutants (all, control)      96.7%, 95.0%       100%, 100%
Lines, branches             99.6%, 99.1%       99.6%, 99.0%
==========================  =================  =================

Lines of the reports::

    dpd_chain-r14  PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS dpd_chain-r14: 30 passed; not applicable: lock, antenna, rebuilt, levels
    dpd_array-r14  PASS  drc          3 of 3 items passed, 1276 s
    dpd_array-r14  PASS  levels       1 of 1 items passed, 0 s
    dpd_array-r14  PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS dpd_array-r14: 31 passed; not applicable: lock, antenna, rebuilt

The build ended after 1 h 17 min with one own check failed:

==============================  ==========  ==============================================================
Check                           Result      Figures
==============================  ==========  ==============================================================
Four-state reset (xcheck)       passed
Floorplan, partition            passed
Floorplan, top                  passed
Flat timing, SS and FF          FAILED      func and mbist at SS: -0.7 ps setup on one endpoint; hold +27.9 ps at SS, +6.3 ps at FF
Level measurements              passed      partitions -14.6 to +15.7 ps from the top at SS, -27.1 to +0.9 ps at FF; skew 33.1 and 27.8 ps
SLVT share                      passed      11.5% partition, 12.6% top
Scan false paths (proof)        passed
Final-netlist scan run          passed      all 68 array chains with capture, every bad input caught
Final-netlist BIST run          passed      40 of 40 macros; the planted faulty macro reported failing
Streaming power                 passed      43.16 mW, 65.4% of release 1.1's 65.99 mW, goal 70%
==============================  ==========  ==============================================================

The one failing endpoint is ``rx_in_data[6]`` into
``u_chain0/u_rx_stage.rx_out_data[6]``. Its budget of 440 ps counts from the
array's mean arrival, whose reference register arrives at 395.7 ps late at
SS, and the capturing flop at 342.5 ps early. The path crosses the top in
51 ps and then 170 ps of the partition's own hold buffers, which its rx_in
hold budget of 0 ps asked for. The sign-off's timing of the top counts the
budgets from the top's registers and passes the path. With the one-stage
balance the same endpoint had +3.0 ps, since the reference register was
another one. The miss stands in ``signoff/pending``.

Second layout
-------------

The repair of fault 6 changes the partition's RTL, so both levels were laid
out again, once for all six repairs, and the flat timing miss above was taken
up in the same layouts. Three changes of the flow came with them.

**Receive bus at the top.** The partition's constraints give the top 40 ps
of the bus's budget, from the ``clk`` edge at the array's mean arrival to
partition 0's ``rx_in`` pins, and hold the partition's hold padding behind
its pins. Each ``rx_in`` port lies 5.2 um straight below the partition's pin
of the same name, but the 257 ports stand 54 nm apart, and the flow's port
buffers had been placed along the edge, a median 4.6 um and at most 38 um
from their ports. The port and buffer took 51 ps on ``rx_in_data[6]``. The
layouts then tried were:

=====================================================  ===============================================================
Top's receive-bus buffers                              Result
=====================================================  ===============================================================
As the flow placed them (first layout)                 flat -0.7 ps at SS on ``rx_in_data[6]``, 51 ps in the top
BUFx4 in SLVT after the placement's repair             flat -12.8 ps on 28 endpoints. Legalization and repair moved
                                                       them a median 11.5 um and at most 79 um, 65 ps in the top
Put back at their ports before detailed placement      legalization moved them a median 21 um along the edge
Taken out, each port straight into the partition       flat +21.0 ps, but the sign-off's ``port_buffers`` fails:
                                                       257 ports meet logic with no buffer
Placed at their ports in turn in each row below the    flat +20.9 ps at SS, every buffer within 2.3 um of its port
partition, held there at BUFx4 in SLVT
=====================================================  ===============================================================

The last form is ``flow/dpd_array/receive_inputs.tcl`` in
``eco/r14/flow.patch``, a hook after the placement's repair. It sorts the
ports along the edge, gives the buffers in turn to the rows between the die's
edge and the partition, so that the buffers of one row stand eight or more
ports apart, places each at the first free site from its port, and holds it
there at its size. Every buffer lies within 2.3 um of its port.

**Grid above the register files.** The derivative's partition run failed the
static drop on VSS (0.458% against 0.4%) at a clock leaf buffer in the first
row above the register files. The core's M5 straps ended at the edge of that
row's rail, too short for a via, so the rail had none along the 45 um of
register files.
The register files' grid halo at their tops is now 0.9 um in place of
1.08 um, in both partitions, and the rail has its vias.

**Clock balance.** The stage added a whole stage of 22.7 ps where 6.4 ps was
wanted, which left the top 16 ps past the target. It now adds the rounded
number of stages and hands the routed database on unchanged when that number
is none, as in the second layout (offsets -2.1 to +10.1 ps, 22.5 ps a stage).

Release build of the second layout
----------------------------------

A fresh clone of commit 34297eb with an empty ``build/`` ran
``make signoff-1.4`` on 2026-12-26 from 12:49, with the working build's last
sign-off run of the derivative's top and the derivative's own checks beside
it in its first hour. It took 1 h 30 min. Both sign-off runs gave
SIGNOFF PASS with ``--release``, with the same figures as the working build:

==========================  =================  =================
Figure                      ``dpd_chain-r14``  ``dpd_array-r14``
==========================  =================  =================
Verdict                     SIGNOFF PASS       SIGNOFF PASS
Setup at SS, every mode     +24.1 ps           +34.1 ps
Hold at SS and FF           +9.9 ps            +3.3 ps
Power, sign-off workload    45.31 mW           369.0 mW
IR drop, worse rail         0.178%             1.720%
Cells, synthesized          25,361             9,181
Cells, placed               29,864             16,151
==========================  =================  =================

Lines of the reports::

    dpd_chain-r14  PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS dpd_chain-r14: 30 passed; not applicable: lock, antenna, rebuilt, levels
    dpd_array-r14  PASS  drc          3 of 3 items passed, 1282 s
    dpd_array-r14  PASS  levels       1 of 1 items passed, 0 s
    dpd_array-r14  PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS dpd_array-r14: 31 passed; not applicable: lock, antenna, rebuilt

==============================  ==========  ==============================================================
Check                           Result      Figures
==============================  ==========  ==============================================================
Four-state reset (xcheck)       passed
Floorplan, partition and top    passed
Flat timing, SS and FF          passed      setup +20.9 ps (func, mbist at SS), hold +27.3 ps at SS and +3.9 ps at FF
Level measurements              passed      partitions +6.2 to +18.4 ps from the top at SS, -14.6 to +4.4 ps at FF; skew 39.4 and 32.4 ps
SLVT share                      passed      13.3% partition, 15.3% top
Scan false paths (proof)        passed
Final-netlist scan run          passed      all 68 array chains with capture, every bad input caught
Final-netlist BIST run          passed      40 of 40 macros; the planted faulty macro reported failing
Streaming power                 passed      43.48 mW, 65.9% of release 1.1's 65.99 mW, goal 70%
==============================  ==========  ==============================================================

The top's hold slack of +3.3 ps lies from the ``axi_clk`` divider into the
scan input of ``u_bridge.bridge_busy`` at FF, which flat timing also gives
+3.9 ps. The top's drop of 1.720% lies at the receive-bus buffers below
partition 0, which draw their supply along the rails from the spine, against
1.232% in the first layout.

``make handoff-1.4``, started in that clone once both sign-off runs had
passed, built and read back the views in 12 minutes beside the last own
checks: the committed chain map and TAP code table matched the layouts, the
manifest names commit 34297eb with a clean work tree, and the read-back passed
with 48 sessions within 2 ps and 18 test-mode models within 2 ps of the
netlist.

Not run or open
---------------

- The first layout's hand-off views were never built, and the second
  layout's flat timing was first run, in the working build, in the
  functional, BIST and capture modes at SS and the functional mode at FF
  only. The release build ran all eight sessions.
- The run ``adapt_after_commit`` misses a wait that is less than about 20
  cycles short (Tests).
- CI still runs the flow through placement, the equivalence proof and early
  sign-off on release 1.0's partition and top, not on release 1.4's.
- The derivative's array bench takes 48 s of simulation in all, above the
  sign-off's 40 s guideline.

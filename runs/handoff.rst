Hand-off views
==============

``make handoff`` builds ``build/handoff/`` from the final ECO layouts of both
levels: for ``dpd_array`` and for ``dpd_chain`` alone, the GDS, the LEF
abstract, Liberty models at SS, TT and FF, the netlist, the SPEF and one SDC
for each mode, with each level's sign-off report and a summary. The array's
folder also holds the partition's SPEF, and the top of the folder holds the
chain map, the TAP table, a guide (``handoff/README.rst``) and
``MANIFEST.txt`` with the size and sha256 of every file and the commit it was
built from. The chain map and the TAP table are committed under ``handoff/``,
and the target fails when a committed copy differs from the one built. It
ends with the read-back check (``make handoff-check``). Set
``HANDOFF_SESSIONS`` to change the four single-threaded sessions that run at
once.

The target takes the layouts as they stand and never starts a flow stage: it
depends on the final layout files only where they are missing, so that a
clean tree builds them first, and it follows their content through a stamp.
``make -n handoff`` on the built tree lists the hand-off steps and no flow
stage. Run ``make routed`` first after a change to the design.

How each view is made
---------------------

The GDS of the array is the flow's own merge. The script checks that its
``dpd_chain`` cell and every cell below it equal the partition's final GDS.
The merge draws 25,623 shapes of the standard cells that both files hold
twice over, identical, as in the layout that was signed off. The register
files stay empty cells, since the kit has no layout for them.

The partition's LEF and Liberty files are the flow's own views, with which
the top was built and signed off. The array's are written from its database
in one session a corner, with that corner's libraries and the partition's
view of the same corner, from the functional constraints without their
driving cells. The SPEF of each level is extracted from its database with the
platform's rules. The kit has one set, so one SPEF serves all corners, as in
the sign-off.

The project's constraints count port budgets from the register nearest the
mean clock arrival (``at_mean_arrival``), and the sign-off times one corner a
session, so each corner picks its own register. Each mode's constraints are
written back resolved (``write_sdc``) on the hand-off netlist, at each corner
alone and at all three together, and cleaned of scripts, library names and
repeated derates. The hand-off keeps the reference register that times every
corner closest to the project's own constraints, named in the file's head.

Cause and fix
-------------

The first build resolved every mode with all three corners loaded. The
register it chose lay within 0.07 ps of the mean arrival at each corner, yet
the read-back failed in scan shift and capture at FF::

  dpd_array  shift    FF      868.15     868.15    0.01     4.06     8.76   4.69  FAIL
  dpd_array  capture  FF      868.15     868.15    0.01     4.06     8.76   4.69  FAIL

The worst hold path runs from the register-bus clock divider to the
``axil_aclk`` port. Its required time counts from the reference register's
clock, and the clock reconvergence pessimism that it gets back depends on how
much of the tree the two share: 6.33 ps with the register that the project's
constraints take at FF, 10.92 ps with the one chosen for all corners. A
register next to the mean can therefore still move a port path by several
ps. Now each candidate is timed at every corner, and the closest is kept.

=========  ==================================  ==========================  ============
Mode       Reference register taken            Largest departure, before   After
=========  ==================================  ==========================  ============
func       at SS, TT and FF together           0.96 ps                     0.96 ps
shift      at TT alone                         4.69 ps                     1.31 ps
capture    at TT alone                         4.69 ps                     1.37 ps
mbist      at SS, TT and FF together           0.96 ps                     0.96 ps
=========  ==================================  ==========================  ============

No single register serves every corner exactly, and one SDC per mode cannot
name a register per corner. The shift and capture files are 1.31 ps
pessimistic in setup and 1.16 ps optimistic in hold at FF, against the
project's constraints.

Read-back
---------

The check runs 48 sessions: each level, mode and corner, once with the
project's constraints and once with the hand-off's, on the hand-off netlist
and SPEF (for the array the whole netlist, with the partition's SPEF read
once for each instance). The worst setup and hold slack must agree within
2 ps, and ``check_setup`` must report the same gaps. A session fails on any
error, on a warning while the parasitics or constraints are read, or without
its result line. Each LEF's pins must cover exactly the shapes that the DEF
places, and each Liberty view must have the LEF's signal pins.

Run on 2026-12-23 from 16:54 to 17:02 UTC, hand-off built at commit 9ad6503
with a clean work tree, on the layouts of commit ae097f9. Both sign-off
reports list the sha256 of the DEF and GDS handed off. Every row passed, and
both abstracts match their DEF (726 and 1,316 pins). Slack in ps:

=========  =======  ======  =========  =========  =======  ========  ========  ======
Level      Mode     Corner  Setup      Hand-off   Diff     Hold      Hand-off  Diff
=========  =======  ======  =========  =========  =======  ========  ========  ======
dpd_chain  func     SS      14.19      14.19      0.00     27.13     27.13     0.00
dpd_chain  func     TT      143.49     143.69     0.20     17.35     17.35     0.00
dpd_chain  func     FF      195.88     195.96     0.09     10.13     10.13     0.00
dpd_chain  shift    SS      4629.18    4629.38    0.21     27.13     27.13     0.00
dpd_chain  shift    TT      4729.69    4729.89    0.20     17.35     17.35     0.00
dpd_chain  shift    FF      4782.08    4782.16    0.09     10.13     10.13     0.00
dpd_array  func     SS      5.39       4.43       -0.96    27.13     27.13     0.00
dpd_array  func     TT      122.26     122.61     0.35     17.33     17.33     0.00
dpd_array  func     FF      185.19     185.18     -0.01    10.13     10.13     0.00
dpd_array  shift    SS      785.74     786.17     0.43     27.13     27.13     0.00
dpd_array  shift    TT      838.60     838.60     0.00     17.33     17.33     0.00
dpd_array  shift    FF      868.15     866.84     -1.31    4.06      5.22      1.16
=========  =======  ======  =========  =========  =======  ========  ========  ======

The capture mode gives the shift figures but 787.10 ps of setup at SS, and
the BIST mode gives the functional ones. OpenSTA (``sta``) read the
partition's functional file without a warning and gave 14.18 ps of setup and
27.09 ps of hold at SS.

These figures rest on the hand-off's SPEF, whose wires hold more capacitance
than those that the sign-off extracted: 29.71 against 27.07 pF in the
partition and 31.12 against 29.22 pF in the top, with resistance within 2%.
The partition's functional setup at SS is 14.2 ps here and 17.9 ps in its
sign-off. The array's figures are flat, so they differ from the top's
sign-off, which times the partitions through their views (7.3 ps).

The check was seen to fail on bad inputs, each run by hand:

============================================  =================================================================
Input                                         Outcome
============================================  =================================================================
``rx_in_data[79]`` input budget 440 to 443    dpd_array func SS setup 1.43 against 5.39 ps, FAIL
A command that SDC lacks                      the session stops reading the constraints, FAIL
A false path to a pin that does not exist     STA-0363 and STA-0473 while reading, FAIL
An SDC file that is missing                   FAIL before any session
One M4 pin of the LEF moved by 0.036 um       ``scan_in[3]`` differs on M4, FAIL
Two flops of the partition's map swapped      chain 5 differs from the flow's map at position 10, FAIL
A shape added to a cell of the partition GDS  the array's ``dpd_chain`` differs in 1 cell, FAIL
A partition of three taps in the RTL          the netlist has 88 bits of ``u_tap.data_shift``, the RTL 120, FAIL
A view missing, one empty, one unlisted       the manifest reports all three, FAIL
============================================  =================================================================

Time
----

``make handoff`` took 7 min 48 s on four sessions. The array's constraints
take most of it, each mode with up to 16 sessions in a row.

===========================================  ============
Step                                         Time
===========================================  ============
SPEF, partition and top                      3.5 s, 2.8 s
Array's Liberty and LEF, three sessions      4.5 s each
GDS, partition and array                     1.1 s, 11.5 s
Netlist, TAP table, sign-off summaries       under 1 s
Partition's constraints, each mode           30 to 32 s
Array's constraints, each mode               257 to 306 s
Scan edges and chain map                     9.9 s, 7.8 s
Read-back, 48 sessions and the pin checks    117 s
===========================================  ============

What is not delivered or checked
--------------------------------

- Layout of the 40 register files, which the kit does not have. The GDS
  holds empty cells of their names, and timing through them rests on their
  typical-only views.
- Timing models of the test modes. The Liberty files model the functional
  mode. ``write_timing_model`` warns that it leaves out exceptions with
  ``-through`` or ``-to``, so the array's model may be too tight on the
  crossings that they bound.
- Budgets as plain numbers. Each port delay names its reference register,
  because the mean clock arrival differs by corner and a file serves all
  three.
- The partition's Liberty views were written by the flow with its own SPEF,
  not with the hand-off's.
- A change of a budget by less than about 2 ps, which the tolerance
  absorbs. The check compares worst slack and gaps, not each endpoint, and
  its reference registers were chosen with the same sessions, so it mainly
  confirms that the files on disk hold what was resolved.
- The array's SDC in a timer other than the one that made it.

Run on the release candidate
----------------------------

``make handoff`` was run on 2026-12-23 from 20:03 to 20:09 UTC in a fresh
clone of commit d5229f3 with an empty ``build/``, after ``make signoff`` had
passed there (``release.rst``). It failed. The array's shift and capture
constraints could not be resolved within the 2 ps tolerance::

  handoff_sdc: dpd_array_shift_candidate0.sdc, registers taken at SS, TT, FF together, departs up to 2.65 ps
  handoff_sdc: dpd_array_shift_candidate3.sdc, registers taken at FF alone, departs up to 9.75 ps
  handoff_sdc: FAIL: dpd_array_shift: every resolution departs from the project's timing by more than 2.0 ps, the least by 2.65 ps
  handoff_sdc: FAIL: dpd_array_capture: every resolution departs from the project's timing by more than 2.0 ps, the least by 2.65 ps

The functional and BIST constraints of the array resolved within 0.42 ps and
every mode of the partition within 0.60 ps. On the rebuilt layouts the
register nearest the mean clock arrival differs from corner to corner in the
scan modes, and no single reference register times all three corners within
2 ps of the project's constraints. One constraints file for each mode and
corner, each taking the register that the project's constraints take at that
corner alone, would remove the gap, since such a file equals the project's
timing at its corner. It is not built yet, so the hand-off of the release
candidate is incomplete and stays open.

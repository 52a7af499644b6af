Hand-off views
==============

``make handoff`` builds ``build/handoff/`` from the final ECO layouts of both
levels: for ``dpd_array`` and for ``dpd_chain`` alone, the GDS, the LEF
abstract, Liberty models at SS, TT and FF, the netlist, the SPEF, one SDC for
each mode and corner, and each level's sign-off report with a summary. The
array's folder also holds the partition's SPEF, and the top of the folder
holds the chain map, the TAP table, a guide (``handoff/README.rst``) and
``MANIFEST.txt`` with the size and sha256 of every file and the commit it was
built from. The chain map and the TAP table are committed under ``handoff/``,
and the target fails when a committed copy differs from the one built. It
ends with the read-back check (``make handoff-check``). Set
``HANDOFF_SESSIONS`` to change the four single-threaded sessions that run at
once.

The target takes the layouts as they stand and never starts a flow stage: it
depends on the final layout files only where they are missing, so that a
clean tree builds them first, and it follows their content through a stamp.
Run ``make routed`` and ``make signoff`` first after a change to the design.

How each view is made
---------------------

The GDS of the array is the flow's own merge. The script checks that its
``dpd_chain`` cell and every cell below it equal the partition's final GDS.
The merge draws 25,623 shapes of the standard cells that both files hold
twice over, identical, as in the layout that was signed off. The register
files stay empty cells, since the kit has no layout for them.

The partition's LEF and Liberty files are the flow's own views, with which
the top was built and signed off, each corner written in a session of its
own. The array's are written from its database in one session a corner, with
that corner's libraries and the partition's view of the same corner, from the
functional constraints without their driving cells.

The SPEF of each level is the one that the level's whole sign-off extracted
from the layout that it signed off (``parasitics/SS.spef`` of the run). The
kit has one set of RC rules, and ``scripts/handoff_spef.py`` refuses the file
unless the sign-off's SS, TT and FF files are identical and name the level.
Earlier builds extracted a second SPEF with the flow's rules, whose wires held
5 to 10% more capacitance than the sign-off's; with the sign-off's own file
the partition's functional setup at SS reads 17.80 ps here, as in its
sign-off.

Constraints: numbers, one file a mode and corner
------------------------------------------------

The project's constraints count each port budget from the clock arrival at
the register nearest the mean arrival (``at_mean_arrival``), and the
sign-off times one corner a session, so each corner picks its own register
and its own arrival. ``scripts/handoff_sdc.py`` resolves each mode at each
corner in three timer sessions on the hand-off netlist and SPEF:

1. The project's constraints at that corner alone, written back resolved
   (``write_sdc``) and timed, with each port's worst setup and hold slack.
2. The same constraints with every referenced port delay counted from the
   ideal clock edge (the budget alone), timed the same way.
3. The file with each port's delay moved by the difference of its slack in
   the two sessions, since setup slack falls and hold slack rises one for one
   with a port delay. It must give every port the project's worst setup and
   hold slack within 0.05 ps, the same worst slack, and the same gaps and
   endpoints in ``check_setup``; otherwise the target fails.

An input's delay is thus the budget plus the clock arrival from which the
project counts it, and an output's the budget less it, each corrected by the
clock pessimism that the port's worst path gets back. The inputs of one
budget get one value; the outputs spread by up to 45 ps, since each output's
worst path leaves a different register. A port that no timed path passes in
that mode (9 in the array's scan modes, 1 in its functional mode, 2 in the
partition's scan modes) takes the
middle value of its group. The file is cleaned of scripts, library names and
repeated derates, and its head gives each budget's range of delays.

The first hand-off wrote one file a mode, with the delays counted from one
named register (``-reference_pin``) for all three corners. On the layouts of
the receive-bus rework no single register timed the array's scan modes
within 2 ps of the project's constraints at every corner (2.65 ps at best,
``release.rst``), and the budgets were not numbers. One file a mode and corner
removes both.

Read-back
---------

The check runs 48 sessions: each level, mode and corner, once with the
project's constraints and once with the hand-off's, on the hand-off netlist
and SPEF (for the array the whole netlist, with the partition's SPEF read
once for each instance). The worst setup and hold slack, and each port's
worst setup and hold slack, must agree within 2 ps, and ``check_setup`` must
report the same gaps. A session fails on any error, on a warning while the
parasitics or constraints are read, or without its result line and port
report. Each LEF's pins must cover exactly the shapes that the DEF places, and
each Liberty view must have the LEF's signal pins.

Run of record: on 2026-12-24 from 00:31 to 00:37 UTC in the release build
(``release.rst``), with the views built there at commit 4cabf04 and the
check of commit 45c9678. Every row passed, and both abstracts match their DEF
(726 pins with 961 shapes, and 1,316 pins with 11,798 shapes). Worst slack in
ps:

=========  =======  ======  =========  =========  =====  ========  ========  =====
Level      Mode     Corner  Setup      Hand-off   Diff   Hold      Hand-off  Diff
=========  =======  ======  =========  =========  =====  ========  ========  =====
dpd_chain  func     SS      17.80      17.80      0.00   27.06     27.06     0.00
dpd_chain  func     TT      126.58     126.58     0.00   17.24     17.24     0.00
dpd_chain  func     FF      178.57     178.57     0.00   9.80      9.80      0.00
dpd_chain  shift    SS      4623.13    4623.13    0.00   15.40     15.40     0.00
dpd_chain  shift    TT      4723.27    4723.27    0.00   13.94     13.94     0.00
dpd_chain  shift    FF      4783.50    4783.50    0.00   9.80      9.80      0.00
dpd_array  func     SS      17.80      17.80      0.00   27.06     27.06     0.00
dpd_array  func     TT      133.12     133.12     0.00   17.24     17.24     0.00
dpd_array  func     FF      191.84     191.84     0.00   9.80      9.80      0.00
dpd_array  shift    SS      779.35     779.35     0.00   27.06     27.06     0.00
dpd_array  shift    TT      847.44     847.44     0.00   17.24     17.24     0.00
dpd_array  shift    FF      866.27     866.27     0.00   9.80      9.80      0.00
dpd_array  capture  SS      794.75     794.75     0.00   27.06     27.06     0.00
dpd_array  capture  TT      851.66     851.66     0.00   17.24     17.24     0.00
dpd_array  capture  FF      866.27     866.27     0.00   9.80      9.80      0.00
=========  =======  ======  =========  =========  =====  ========  ========  =====

The partition's capture mode gives its shift figures, and the BIST mode of
each level gives its functional ones. The array's figures are flat, timed
with the sign-off's SPEF of both levels: the worst setup at SS lies inside
the partitions and equals the partition's own sign-off (17.8 ps), and the
worst hold at FF (9.80 ps) equals it too. The top's sign-off, which times the
partitions through their views, gives 30.2 ps of setup. The project's flat
timing check (``flat_timing.rst``) reads the flow's SPEF and gives 14.1 ps.

The first read-back of these views, in the first clean clone at 23:09 UTC
with the check of commit 4cabf04, gave the same worst slacks but is not
counted: it named each session by the corner twice, so the four modes of a
level and corner wrote their gap and port reports to one file, and a session
could be judged on another mode's reports. Commit 45c9678 names the sessions
by level, mode and corner, and the check now refuses two sessions of one
name.

The check and the scripts it uses were seen to fail on bad inputs, each run
by hand on the release build's hand-off folder:

============================================  ==================================================================
Input                                         Outcome
============================================  ==================================================================
``rx_in_data[79]`` input delay 3 ps larger    port setup slack 43.97 against 46.97 ps; the worst slack did not
in the array's func SS file                   move (17.80), so only the port comparison caught it. FAIL
A hand-off SDC that is missing                FAIL before any session
The top's sign-off SPEF taken for the         ``names the design dpd_array, not dpd_chain``, FAIL
partition
SS, TT and FF SPEF files that differ          ``the corners' files differ``, FAIL
Project constraints with a rise-only budget   ``a port delay of a form that this resolver does not read``, FAIL
The functional mode named twice               ``two sessions share a name``, FAIL before any session
============================================  ==================================================================

These were run on 2026-12-24 with the scripts of commit 45c9678. The bad
inputs of the views that did not change were run on the layouts of commit
ae097f9 with the scripts of that time: a command that SDC lacks, a false path
to a pin that does not exist, one M4 pin of the LEF moved by 0.036 um, two
flops of the partition's map swapped, a shape added to a cell of the
partition GDS, a partition of three taps in the RTL, and a view missing, one
empty and one unlisted. Each failed the target.

Time
----

The times below come from the first clean clone, while that clone's own
checks ran beside it. There a first call of ``make handoff`` stopped on the
stale committed chain map, and a second call took 7 min 16 s on four sessions
to build what was left (two of the array's constraint files among it) and run
the read-back. In the release build, with its
own checks and release runs beside it, the array's constraints took 172 to
246 s each and the read-back 395 s.

===========================================  ============
Step                                         Time
===========================================  ============
SPEF copies, partition and top               1.0 s, 0.5 s
Array's Liberty and LEF, three sessions      6 to 10 s each
GDS, partition and array                     2.2 s, 25.7 s
Partition's constraints, each mode, corner   13 to 16 s
Array's constraints, each mode, corner       131 to 169 s
Scan edges and chain map                     30.3 s, 16.9 s
Read-back, 48 sessions and the pin checks    289 s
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
- A port delay equals the project's budget for the port's worst path. Other
  paths from the same output can be up to the spread of its group (45 ps at
  most) more pessimistic than the project's constraints count them, since
  their clock pessimism differs.
- The partition's Liberty views were written by the flow with its own SPEF,
  not with the sign-off's.
- The read-back's project sessions and the resolver's use the same timer and
  netlist, so the check mainly confirms that the files on disk hold what was
  resolved and that each port keeps its slack.
- The SDC files in a timer other than OpenSTA. laypnr read every file in the
  read-back, and ``sta`` read the partition's functional file at SS without a
  warning and gave 17.82 ps of setup and 27.03 ps of hold (laypnr 17.80 and
  27.06).

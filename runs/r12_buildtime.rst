Build time of make signoff
==========================

``make signoff`` builds the layouts of every release, runs the whole sign-off
of each level of each release, one run at a time, and runs each release's own
checks beside those runs. The release build of commit c9caeb0 took 4 h 14 min
for releases 1.0 and 1.1, with three simulation binaries built beside it by
a second make (Release 1.1 ECO, section Release build). On the same rules
release 1.2 would have added its own checks after those of 1.1, at least 86
minutes, for about 5 h 45 min.

The sections below follow in the order of the work. The release build of
commit d2580a6, on the build rules of the section "Build rules of the second
release build", took 2 h 24 min for the three releases (last section).

Running the sign-off
--------------------

You build and sign off every release with ``make signoff``, and one release
with ``make signoff-1.0``, ``make signoff-1.1`` or ``make signoff-1.2``. A
release's target builds the layouts that its own layouts start from, but
signs off and checks only that release. ``RELEASES`` narrows
``make signoff`` to a list, for example ``make signoff RELEASES="1.0 1.1"``.
Start only one of these targets at a time, because each of them runs whole
sign-off runs. Every step runs, and a failed level or check fails the target
at the end. The sign-off runs and own checks take their job slots from the
target itself, whatever ``-j`` you give make.

Where the time went
-------------------

The table is read from the log of that build and from the dates of the files
that each step wrote (``/var/cache/barbet-dpd/rel12-build``). The sign-off
runs went one after the other, and each release's own checks went one check
after the other, release 1.0 first.

===========================================  ===========  =======
Step                                         UTC          Minutes
===========================================  ===========  =======
Layouts of 1.0 and 1.1, with syntheses       12:12-12:24  12
``dpd_chain`` sign-off                       12:24-12:35  12
``dpd_array`` sign-off                       12:35-13:11  35
``dpd_chain-eco1`` sign-off, ``--release``   13:11-13:22  12
``dpd_array-eco1`` sign-off, ``--release``   13:22-13:51  29
1.0 flat timing, 8 sessions, 4 at a time     12:24-13:33  68
1.0 scan false-path proof                    13:33-13:37  4
1.0 partition scan build                     13:37-13:46  10
1.0 BIST build                               13:46-14:33  47
1.0 array scan build                         13:51-14:58  67
1.0 simulation runs                          14:58-15:00  2
1.1 reset simulation, floorplan checks       15:00        1
1.1 flat timing                              15:00-16:17  77
1.1 proof, chain map, simulation runs        16:17-16:26  9
===========================================  ===========  =======

The sign-off runs took 87 minutes and were never on the longest path. That
path ran through the own checks of both releases, 4 h 2 min one after the
other, for three reasons:

- The Verilator builds of the final-netlist simulations ran under the job
  server of ``make -j2``. When ``MAKEFLAGS`` names a job server, Verilator
  gives its own make no ``-j``, so the C++ waited for free slots of that job
  server, and every slot was held by the sign-off runs and the checks. The
  array scan build compiled one file at a time: 3,603 s of its 4,026 s went
  to the compiler (Verilator's report, ``bld=3603``).
- Flat timing ran four sessions at a time on one thread each. Its sessions
  took 32 to 44 minutes at the slow corner and 18 to 27 at the fast corner.
- The checks of release 1.1 started only when the simulations of release 1.0
  had ended, at 15:00, although both releases' layouts were ready at 12:24.

The peak memory seen, sampled each minute from 13:51, was 30 GB of 47.

Build rules that changed
------------------------

No rule that reaches synthesis, a flow stage or a sign-off configuration
changed, so the layouts of releases 1.0 and 1.1 come out as before, and the
sign-off runs are the same commands with the same arguments.

==========================  ==================================  ============================================
Rule                        Before                              After
==========================  ==================================  ============================================
Simulation builds           Verilator under the caller's job    outside it (``env -u MAKEFLAGS -u MFLAGS
                            server, ``-j 4``                    -u MAKELEVEL``), ``-j 8 --build-jobs 8``
Simulation build memory     none                                one build at a time, on
                                                                ``build/finalsim.lock`` (``flock``)
Simulation binaries         built by the simulation checks      also built ahead by ``finalsim-builds`` and
                                                                ``eco1-sim-builds``
Flat timing sessions        ``-threads 1``, four at a time on   ``-threads 4``, slow corner first, in the
                            a job server of their own           caller's job server when there is one
``release-checks``          one make with every check as a      one make for each check, in turn, since the
                            goal                                measurements read the flat timing run
``make signoff``            releases 1.0 and 1.1 written in,    ``RELEASES`` (1.0 1.1 1.2) under ``-j5``:
                            ``-j2``, the own checks of 1.0      sign-off runs in turn, simulation builds and
                            and then 1.1 beside the runs        the own checks of every release, newest first
``make signoff-1.0`` and    none                                layouts, sign-off runs, simulation builds
the others                                                      and own checks of one release
==========================  ==================================  ============================================

The rules live in ``scripts/final_sims.mk`` (simulation builds),
``scripts/checks.mk`` (flat timing), ``eco/eco1/checks.mk``
(``eco1-sim-builds``) and the ``Makefile`` (the rest).

Release 1.2 enters through its own targets ``r12-layouts``,
``r12-signoff-runs`` and ``r12-checks``, and its simulation binaries are built
ahead of its checks by ``r12-sim-builds`` (``SIM_BUILDS_1.2``).

The flat timing sessions with four threads give the same reports as with
one. The ``func`` session at SS on the 1.1 layouts wrote a summary, a path
report and an arrival file equal byte for byte to those of one thread, and a
log equal to that of the recorded 1.1 run.

Measurements
------------

All runs below ran on the working build's layouts, which are equal byte for
byte to those of the c9caeb0 release build, with their outputs under
``build/buildtime``. Other work shared the machine at a load of 2 to 40, so
the times carry that spread. The memory is the summed resident size of the
step's processes, sampled every 10 s.

Each pair of simulation builds ran as two goals of one ``make -j2``, the
partition's and the array's scan build of release 1.0, as the release build
of c9caeb0 ran them.

=============================  =========================  ===================  ==================
Build                          Release build of c9caeb0   Before, measured     After, ``-j 8``
=============================  =========================  ===================  ==================
Partition scan                 579 s                      942 s                195 s
Array scan                     4,026 s                    3,534 s              1,304 s
Array scan, translation        390 s                      489 s                535 s
Array scan, compiler           3,603 s                    2,998 s              721 s
BIST, alone after the change   2,801 s                    not run              1,528 s
Both as one ``make -j2``       does not apply             3,538 s              1,503 s
Peak memory of the pair        not sampled                6.0 GB               9.8 GB
=============================  =========================  ===================  ==================

Before the change the array build compiled one file at a time while the
partition build ran, and two after it, since the partition build's slot then
came free. After it the builds took their eight compilers under ``make -j2``
as well, and the two builds went one after the other on the lock. Verilator's
own translation, about 8 minutes of the array build, does not shorten with
more threads. With ``-j 4`` the array build took 1,477 s and 9.2 GB, little
below the 9.8 GB of ``-j 8``, so the builds use 8. The binaries built on the
new rules pass ``scan-sim`` and ``bist-sim`` (68 chains, 40 macros), and
every bad input of those targets fails as before::

  scan-sim: array passed, and every bad input was caught
  bist: PASSED, 40 macros done, fail mask 0000000000

The sign-off runs of 1.0 and 1.1 were not repeated for this record. Their
memory comes from whole runs of the release 1.2 configurations of both
levels, which ran on the machine at the time, sampled the same way. Release
1.2 keeps the 1.1 outline, macros and top layout, so these runs stand for
those of 1.0 and 1.1.

=========================================  ========  =======
Step                                       Time      Peak
=========================================  ========  =======
Flat timing, ``func`` SS, one thread       2,815 s   4.2 GB
Flat timing, ``func`` SS, four threads     1,887 s   4.2 GB
Scan false-path proof, both sessions       288 s     2.0 GB
Array scan build, ``-j 8``                 1,304 s   9.8 GB
Array scan build, ``-j 4``                 1,477 s   9.2 GB
BIST build, ``-j 8``                       1,528 s   7.8 GB
Partition scan build, ``-j 8``             195 s     3.2 GB
Whole sign-off run, ``dpd_chain-r12``      20 min    15.1 GB
Whole sign-off run, ``dpd_array-r12``      49 min    21.4 GB
=========================================  ========  =======

Memory plan
-----------

The first release build of commit 7d81e4b ran eight flat timing sessions
(33.6 GB) beside the partition's sign-off run and was stopped by the kernel.
The build of c9caeb0 ran four sessions (16.8 GB) beside the same runs and
passed. The sampled runs fit between the two, with 15.1 GB at the partition
(sampled from its sixth minute on) and 21.4 GB at the top, 14 minutes in,
while its DRC windows, mutants and routing check ran side by side.

``make signoff`` runs its steps under ``make -k -j5`` (``SIGNOFF_SLOTS``).
The sign-off runs hold one slot and go one after the other. The simulation
builds of releases 1.0 and 1.1 hold a second one and also go one after the
other, and the own checks of each release hold one each. The flat timing
sessions take every slot that comes free, so at most five steps run at a
time, and a simulation build of any release waits for the lock, so at most
one runs at a time.

==================================================  ==============  =========
Steps at once                                       Own checks      With the
                                                                    top's run
==================================================  ==============  =========
One build and three flat sessions, first 115 min    22.4 GB         43.8 GB
Four flat sessions, until the sign-off runs end     16.8 GB         38.2 GB
Five flat sessions, after them                      21.0 GB         no run
==================================================  ==============  =========

The worst case leaves 3.2 GB of the 47 GB free, and only if a build
compiles in the one minute of the top's peak. A sixth slot would add a
session (4.2 GB) to it and leave too little, and four slots would give up
one session at every stage (``make signoff`` about 14 minutes longer with
four-thread sessions). The processors are shared as well: a sign-off run
takes its own cores, a build eight and a session four, so the 15 cores are
often all busy, and the session times below come from runs that shared them
in the same way.

Expected time of three releases
-------------------------------

Release 1.2 is taken to add what release 1.1 added: 3 minutes of layouts, a
partition run of 12 minutes and a top run of 29 minutes, and own checks like
those of 1.1 with its simulation binaries built at their end. The sign-off
runs of the three releases then take 128 minutes after 15 minutes of
layouts. The own checks were laid out on the five slots step by step, with
the session and build times below, in the order in which make starts them.

=====================================  ================  ================
Figure                                 Sessions as in    Sessions with
                                       c9caeb0           four threads
=====================================  ================  ================
Flat session, slow corner              37 min            25 min
Flat session, fast corner              21 min            14 min
Array scan build                       22 min            22 min
BIST build                             25 min            25 min
Own checks of 1.0 end                  3 h 54 min        2 h 45 min
Own checks of 1.1 end                  3 h 34 min        2 h 46 min
Own checks of 1.2 end                  3 h 52 min        3 h 23 min
Sign-off runs end                      2 h 22 min        2 h 22 min
``make signoff``                       3 h 54 min        3 h 23 min
=====================================  ================  ================

The second column uses the session times of the c9caeb0 build scaled by the
measured gain of four threads (0.67). The first assumes no gain, and still
fits four hours, with 6 minutes to spare. Started oldest first, the own
checks would end at 3 h 37 min with four threads, because release 1.2 would
then wait longest for free slots and build its simulations last of all. Two
releases on the new rules come to about 2 h 6 min. The table
assumes that release 1.2 builds its binaries in its own checks. With the
entry ``SIM_BUILDS_1.2`` (``r12-sim-builds``), which builds them ahead like
those of 1.1, the model gives about 2 h 59 min for three releases.

The sampled 1.2 runs took 20 and 49 minutes on the shared machine. With
those figures for release 1.2 the sign-off runs end at 2 h 51 min, and
``make signoff`` still ends at 3 h 23 min with four-thread sessions. Without
the gain of the threads it would end at 4 h 8 min, over four hours.

What was not run
----------------

- No whole ``make signoff`` ran on these rules. The targets were read with
  ``make -n`` for ``signoff`` with two and with three releases,
  ``signoff-1.0``, ``signoff-1.1``, ``signoff-1.2`` and ``sim-builds``, and
  the sharing of the job server was tried on a small makefile of sleeps. The
  targets of release 1.2 were read as they stood in the work tree, before
  they were committed.
- The BIST build was timed after the change alone, not as a pair under
  ``make -j2``, and not before the change.
- Flat timing was timed with four threads in one session only (``func`` at
  SS), and the other sessions are scaled by its gain.
- The memory of the 1.0 and 1.1 sign-off runs was not sampled. The 1.2 runs
  stand for them, and the partition's was sampled from its sixth minute on,
  so its first minutes are not in the figure.
- The time of a whole release build on these rules rests on the step times
  above, not on a run.

Release build of commit 1408769
-------------------------------

A fresh clone of commit 1408769 with an empty ``build/`` ran ``make signoff``
of the three releases from 22:42 UTC on 2026-12-24, with ``make handoff`` to
follow. The machine was shut down at about 03:10 UTC, before the build
ended, so the build neither passed nor failed as a whole. Its folder was lost
with the machine. The figures below come from its log as it was read during
the run.

The layouts of the three releases were built by 22:58, in 16 minutes. All
ten final and placed DEFs were byte-equal to those of the working build.

==========================================  ==============  ============  =======
Sign-off run                                Verdict         Ended (UTC)   Minutes
==========================================  ==============  ============  =======
``dpd_chain``                               SIGNOFF PASS    23:16         18
``dpd_array``                               SIGNOFF PASS    00:16         60
``dpd_chain-eco1``, ``--release``           SIGNOFF PASS    00:38         22
``dpd_array-eco1``, ``--release``           SIGNOFF PASS    01:46         68
``dpd_chain-r12``, ``--release``            SIGNOFF FAIL    02:14         28
``dpd_array-r12``, ``--release``            not known       still running at 02:54
==========================================  ==============  ============  =======

- Every figure of the four runs that passed equals ``runs/signoff.csv`` to
  the recorded digits.
- ``dpd_chain-r12`` failed gatesim (the synthesized netlist's run only), size,
  equiv and record on one cause. The error read "files.synth: there is no
  file build/r12/dpd_chain/synth.v". The 1.2 layouts start from the routed
  1.1 database, so no rule of ``make signoff`` built the 1.2 RTL's netlist
  that the configuration names. The working build held it from earlier work.
  Its other 27 checks passed. Commit 9b74c59 makes ``r12-layouts`` depend on
  that netlist.
- The netlist was then built by hand in the clone at 02:30
  (``make build/r12/dpd_chain/synth.v``, 11 s). It was byte-equal to the
  working build's. No run of the clone read it before the machine stopped.
- ``make handoff-1.0`` (876 s) and ``make handoff-1.1`` (908 s) were run by
  hand beside the build. Both ended with exit code 0. ``make handoff-1.2``
  did not run.

Own checks seen to pass before the stop:

- the four-state reset simulations and the floorplan checks of all three
  releases;
- flat timing of every session that ended, on every release. The four
  sessions at SS of each release took 30 to 53 minutes each. On 1.2,
  ``func`` at SS gave setup +14.1 ps, and hold at FF was +10.2 ps in
  ``func`` and +9.8 ps in ``shift``.

The simulation builds ran one at a time on their lock:

====================  ========  ========  ================================
Build                 1.0       1.1       1.2
====================  ========  ========  ================================
Partition scan        355 s     434 s     487 s
Array scan            2,064 s   1,785 s   2,126 s
BIST                  2,450 s   3,073 s   started 02:30, not ended
====================  ========  ========  ================================

The machine's load average stayed between 24 and 30 on 15 cores. The peak
memory, sampled each minute, was 42.7 GB at 23:33.

The expected 3 h 23 min was wrong. After 4 h 12 min the build still had the
last top run, a BIST build and the 1.2 checks that follow it to go. Read
from the log, the causes were these:

- The processors were oversubscribed, and the sign-off runs, which are the
  longest path, took 1.5 to 2.3 times as long as in the runs that the
  estimate used (partition 18 to 28 minutes against 12 to 20, top 60 to 68
  against 29 to 49).
- The flat timing sessions took four threads each. Alone, that costs 2.7
  times the processor time for 1.5 times the speed. On a machine with no
  idle core it only takes time from the other steps.
- The nine simulation builds went one at a time, and under this load they
  took about 4 h 20 min together. That is longer than the sign-off runs.
- The two streaming power runs of release 1.2 come last in its own checks,
  after the BIST build.

Build rules of the second release build
---------------------------------------

The machine that ran the build of commit 1408769 was replaced, so every step
below was measured again on its successor (15 cores, 47 GB), which has the
same tools. The layouts of the three releases were built again in a new
``build/`` (``make layouts-1.0 layouts-1.1 layouts-1.2``) in 6 min 44 s on an
idle machine, against 16 minutes in the release build of commit 1408769 and
16 min 41 s for commit 0e98981.

Every measurement in this section ran on those layouts, under
``build/meas-*`` and ``/var/cache/barbet-dpd/meas``, with at most one other
step beside it.

=============================================  ==========  ==========
Step, release 1.0 layouts                      ``-Os``     ``-O0``
=============================================  ==========  ==========
Partition scan build, ``-j 8``                 72 s        44 s
Partition scan run                             0.15 s      0.45 s
Array scan build, ``-j 8``                     500 s       261 s
Array scan build, Verilator's translation      192 s       203 s
Array scan build, compiler                     290 s       42 s
Array scan build, peak resident size           3.3 GB      3.3 GB
``scan-sim-array``, all six runs               13 s        50 s
=============================================  ==========  ==========

The two array binaries gave the same ``pass.log`` line for line but for the
name of their folder, and both passed ``scan-sim-array`` with every bad
input caught. The peak of 3.3 GB is that of Verilator alone (``time %M``),
not the sum over the compilers.

Flat timing was tried in laypnr as well as in sta. ``func`` at FF took 27 s
and 1.4 GB in laypnr against 670 s and 4.1 GB in sta, both on one thread.
The verdict was the same (hold +10.2 ps), but laypnr counted 81,511
endpoints against sta's 81,378 and gave a latest clock arrival of 228.6 ps
against 228.7 ps. Its timer is not sta's, so it would not reproduce the
recorded figures of releases 1.0 and 1.1, and the flat timing stays in sta.

The build rules change as follows. No rule that reaches synthesis, a flow
stage, a sign-off configuration or a testbench changes.

==========================  ==================================  ============================================
Rule                        Before                              After
==========================  ==================================  ============================================
Simulation builds' C++      Verilator's default, ``-Os``        ``-O0`` (``FINALSIM_OPT``, passed as
                                                                ``OPT_FAST`` and ``OPT_GLOBAL``)
Flat timing sessions        ``-threads 4``                      ``-threads 1``
Priority of the own checks  that of the sign-off runs           ``nice -n 10`` (``CHECK_NICE``), for the
and simulation builds                                           simulation builds and every own check
``make signoff`` job slots  5                                   6, since a build now holds 3.3 GB
==========================  ==================================  ============================================

The rules live in ``scripts/final_sims.mk`` (``FINALSIM_OPT``),
``scripts/checks.mk`` (``FLAT_THREADS``) and the ``Makefile``
(``CHECK_NICE``, the ``niced-%`` rule and ``SIGNOFF_SLOTS``).

Under ``-j6`` the sign-off runs hold one slot and the simulation builds one,
and the own checks of each release hold one each. One slot is left for a
further flat session, and a second comes free when the builds end. So at most
five steps run beside a sign-off run, of which at most one is a build:

==================================================  ==============  =========
Steps beside a sign-off run                         Own checks      With the
                                                                    top's run
==================================================  ==============  =========
One build (3.3 GB) and four flat sessions (4.2 GB)  20.1 GB         41.5 GB
Five flat sessions, after the builds                21.0 GB         42.4 GB
==================================================  ==============  =========

Own checks of release 1.2 in a new build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The own checks of release 1.2 had never run in a build that held nothing
but the layouts. On the new rules, and before a whole release build,
``make -k -j6 niced-sim-builds-1.2 niced-own-checks-1.2`` ran in the working
build, which held only the layouts of the three releases. It passed every
check in 2,300 s (38 min), from 03:34:45 to 04:13 UTC on 2026-12-25. No sign-off run ran beside it
until 04:00, when the release build below started.

=====================================  ==================================
Step                                   Time
=====================================  ==================================
Flat sessions at SS, five at once      16 to 21 min each
Flat sessions at FF                    6 to 12 min each
Partition scan build                   48 s
Array scan build                       270 s
BIST build                             394 s (translation 355 s)
Streaming power runs, 1.1 and 1.2      ended 04:10:35 and 04:13:03
=====================================  ==================================

The flat figures equal those of the working build's earlier run: ``func``
at SS setup +14.1 ps, hold at FF +10.2 ps in ``func`` and +9.8 ps in
``shift`` and ``capture``, and 1,376 clock pins without an edge in shift
mode. The streaming power came to 42.83 mW against 65.99 mW, 64.9%. The
peak memory, sampled every 30 s, was 27.4 GB, with five flat sessions and
the array scan build.

Release build of commit d2580a6
-------------------------------

A fresh clone of commit d2580a6 with an empty ``build/``
(``/var/cache/barbet-dpd/rel15-build``) ran ``make signoff`` from 03:59:50
to 06:24:03 UTC on 2026-12-25, and then ``make handoff``. Nothing was done
by hand in the clone. ``make signoff`` ended with exit code 0 after
8,654 s, **2 h 24 min**, against the target of four hours. For its first 13
minutes the two streaming power runs of the rehearsal above (``-j 4`` each)
shared the machine with it, at nice 10.

===========================================  ===========  =======
Step                                         UTC          Minutes
===========================================  ===========  =======
Layouts of the three releases                03:59-04:07  7
``dpd_chain`` sign-off                       04:07-04:15  8
``dpd_array`` sign-off                       04:15-04:36  20
``dpd_chain-eco1`` sign-off, ``--release``   04:36-04:44  8
``dpd_array-eco1`` sign-off, ``--release``   04:44-05:03  19
``dpd_chain-r12`` sign-off, ``--release``    05:03-05:11  8
``dpd_array-r12`` sign-off, ``--release``    05:11-05:31  20
Simulation builds, nine in turn              04:07-05:42  95
Flat timing, 24 sessions                     04:07-06:16  129
Own checks of 1.0 end                        06:07
Own checks of 1.1 end                        06:14
Own checks of 1.2 end, power last            06:24
===========================================  ===========  =======

Every sign-off run gave SIGNOFF PASS: ``dpd_chain`` 29 checks,
``dpd_array`` 30, and each ECO and 1.2 configuration 31 with ``--release``,
so the lock was compared. The 90 figures of ``runs/signoff.csv`` were
compared with the six ``report.json`` files at the recorded digits, and
all were equal. Every own check of the three releases passed. Among them:

- the four-state reset simulations;
- the floorplans;
- flat timing in four modes at SS and FF, 24 sessions;
- the level measurements;
- the scan-input false-path proofs;
- the chain maps of 1.1 and 1.2;
- the final-netlist scan runs (68 chains, with capture);
- the BIST runs (40 macros, one parallel run);
- the streaming power of 1.2, at 42.83 mW against 65.99 mW, or 64.9%.

The sign-off runs took 83 minutes together. The estimate from idle runs was
157 minutes, and the build of commit 1408769 took more than 196 minutes for
five of them. With the own checks at nice 10 the sign-off runs kept the
processors that they asked for. The flat sessions then took 40 to 60
minutes each at SS while the runs went on, and 6 to 20 minutes after them.
The flat timing, at most five sessions at a time under the job slots, was
the longest path of the own checks.

The simulation builds took 104 to 424 s for a partition and 472 to 1,497 s
for an array. The spread comes from the priority: a build that ran beside
a top's sign-off run waited for processors. All nine ended at 05:42, 34
minutes before the last flat session.

The peak memory, sampled each minute, was 39.6 GB at 04:20, during the
``dpd_array`` run, with five flat sessions and the 1.0 array scan build
beside it. The load average peaked at 26.0 on 15 cores.

``make handoff`` followed in the same clone from 06:24:03 to 06:46:38
(1,355 s) and ended with exit code 0. Each of the three releases' views
passed its read-back, and each manifest names commit d2580a6 with a clean
work tree:

::

  handoff_check: PASS, 48 sessions within 2.0 ps, abstracts match their layouts; record in build/handoff/work/readback.txt
  handoff_check: PASS, 48 sessions within 2.0 ps, abstracts match their layouts; record in build/handoff-eco1/work/readback.txt
  handoff_check: PASS, 48 sessions within 2.0 ps, 18 models within 2.0 ps of the netlist, abstracts match their layouts; record in build/handoff-r12/work/readback.txt
  handoff: the views of releases 1.0 1.1 1.2 were built and read back

The verdicts of the six sign-off runs, from the log of ``make signoff``:

::

  SIGNOFF PASS dpd_chain: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS dpd_array: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS dpd_chain-eco1: 31 passed; not applicable: antenna, rebuilt, levels
  SIGNOFF PASS dpd_array-eco1: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS dpd_chain-r12: 31 passed; not applicable: antenna, rebuilt, levels
  SIGNOFF PASS dpd_array-r12: 31 passed; not applicable: antenna, rebuilt, faults

The 1.2 figures of the build: the partition's setup slack +17.8 ps, hold
+8.8 ps and power 45.21 mW; the top's setup slack +30.3 ps, hold +13.5 ps and
power 368.3 mW.

What this build does not show:

- The layouts were compared byte for byte only with the working build on
  the new machine, not with the builds of the releases, whose folders are
  gone. The ten final and placed DEFs of the clone equal those that the
  working build made from commit 9b74c59 earlier that day. The release
  build of commit 1408769 compared its DEFs the same way with the working
  build on the old machine. No commit since then changes a flow rule.
  The sign-off figures of 1.0 and 1.1 equal their records.
- The memory was sampled once a minute, so a shorter peak can be missed.
- Only one build ran on these rules, on a machine that did nothing else
  after the first 13 minutes. The four hours hold for this machine and
  this load.

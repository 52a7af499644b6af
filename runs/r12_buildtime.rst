Build time of make signoff
==========================

``make signoff`` builds the layouts of every release, runs the whole sign-off
of each level of each release, one run at a time, and runs each release's own
checks beside those runs. The release build of commit c9caeb0 took 4 h 14 min
for releases 1.0 and 1.1, with three simulation binaries built beside it by
a second make (Release 1.1 ECO, section Release build). On the same rules
release 1.2 would have added its own checks after those of 1.1, at least 86
minutes, for about 5 h 45 min.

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

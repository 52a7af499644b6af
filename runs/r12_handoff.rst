Release 1.2 hand-off: Liberty models of the test modes
======================================================

Release 1.2 ships Liberty models of the shift, capture and mbist modes at SS,
TT and FF for both levels, beside the functional models, so that chip
integration can time the array's scan and BIST ports. ``HANDOFF_LIB_MODES``
names the modes with models. It is ``func`` by default, so ``make handoff``
and ``make handoff-eco1`` build what they built before, and
``make handoff-r12`` (``eco/r12/handoff.mk``) sets it to all four modes. A
test mode's model is named ``LEVEL_MODE_CORNER.lib`` (for example
``dpd_array_shift_SS.lib``, library ``dpd_array_shift_slow``), and the
functional models keep their names.

The rules and the read-back were developed and run on the release 1.1
layouts, views and sign-off runs (``eco1``), into
``/var/cache/barbet-dpd/work/handoff-dev``, with the hand-off scripts of the
work tree: the views on commit 567377d and the read-back on 2a01182. The 1.2
layouts had no sign-off runs yet, so ``make handoff-r12`` was only run dry.

How the models are made
-----------------------

Each model is written in a timer session of its own, one mode and corner a
session, with only that corner's libraries loaded. The session reads the
hand-off's netlist and SPEF of the level, the array's with every partition's
netlist and SPEF (flat), and the project's constraints of the mode without
their ``set_driving_cell`` lines, since the model would count the driver into
every arc.

The first array model was written as the functional one is, from the top's
layout with the partition's model of the same mode. Timed against the flat
netlist as the read-back does (shift at SS), it gave up to 4.27 ps less setup
slack (``rx_in_data[86]``) and 3.18 ps less on the outputs, with 372 port
slacks over 2 ps, since the partition's model stands for the partition's
input wires by lumped pin loads. Written flat, the array's models agree with
the netlist within 0.81 ps.

Read-back of the models
-----------------------

For each model the check runs two more sessions: the netlist and SPEF under
the hand-off's SDC of that mode and corner without driving cells, and the
model alone in a one-cell wrapper under the same SDC. Every port's worst setup
and hold slack must agree within 2 ps, as in the SDC read-back. The check
fails on a missing or empty model, on a failed session, and on a port that
one side times and the other does not.

The driving cells are left out on both sides because a Liberty pin has one
lumped capacitance. With the SDC's ``BUFx4`` drivers on both sides, the
partition's mbist model at SS gave 5.03 ps less setup slack and 4.08 ps more
hold slack than the netlist on ``rx_in_data[86]``, and eight receive-bus
inputs were over 2 ps. Without the drivers the largest difference was
0.62 ps. The hand-off guide gives this margin.

The model's wrapper cannot take constraints on pins inside the level, so
these are dropped from its SDC and their ports left out of the comparison.
The check writes them in its record:

=========================================  ==============================================================
Left out                                   Reason
=========================================  ==============================================================
``clk``, and ``tck`` in the array's mbist  A clock port's slack is that of paths inside the level, which
                                           no model holds.
``axil_aclk`` and 114 ``s_axil_*`` ports   In the array's mbist mode these are timed on ``axil_aclk``,
                                           which starts at the divider inside the array, and the model
                                           has no arc to that pin.
``rst_n``, ``axil_rst_n``, ``trst_n``      In the array's mbist mode these are bounded by
                                           ``set_max_delay -ignore_clock_latency``, while the model's
                                           arcs count the clock tree.
=========================================  ==============================================================

Figures
-------

The SDC read-back passed all 48 sessions with the figures of the release 1.1
build (``handoff-eco1``). The models, largest difference of a port's slack in
ps (model less netlist), all within 2 ps:

=========  =======  =====  ===  ========  ========  ========  =======  =======  =======
Level      Mode     Ports  Out  Setup SS  Setup TT  Setup FF  Hold SS  Hold TT  Hold FF
=========  =======  =====  ===  ========  ========  ========  =======  =======  =======
dpd_chain  shift    723    1    -0.62     -0.37     -0.20     -0.25    -0.17    -0.16
dpd_chain  capture  723    1    -0.62     -0.37     -0.20     -0.25    -0.17    -0.16
dpd_chain  mbist    723    1    -0.62     -0.37     -0.20     -0.25    -0.17    -0.16
dpd_array  shift    1,313  1    -0.81     -0.79     -0.64     -0.55    -0.40    -0.29
dpd_array  capture  1,313  1    -0.81     -0.79     -0.64     -0.55    -0.40    -0.29
dpd_array  mbist    1,194  120  -0.81     -0.79     -0.64     -0.55    -0.40    -0.29
=========  =======  =====  ===  ========  ========  ========  =======  =======  =======

From the record (``work/readback.txt``)::

  dpd_array  mbist    SS   1194   120       9.33       9.33   -0.81    50.49    50.21  -0.55  pass
  handoff_check: PASS, 48 sessions within 2.0 ps, 18 models within 2.0 ps of the netlist,
  abstracts match their layouts

Both abstracts matched their DEF with 12 timing views each. The models'
pins are checked against the LEF as the functional views' are.

The functional models are not held to the netlist, as before. Timed the same
way by hand in a scratch folder, they failed the 2 ps tolerance:

=========  =====  ========  ========  ========  =======  =======  =======
Level      Ports  Setup SS  Setup TT  Setup FF  Hold SS  Hold TT  Hold FF
=========  =====  ========  ========  ========  =======  =======  =======
dpd_chain  723    -6.95     -4.45     -2.91     6.27     3.87     2.59
dpd_array  1,194  -9.08     -6.98     -5.39     6.98     5.92     4.76
=========  =====  ========  ========  ========  =======  =======  =======

The partition's functional views were written by the flow from its own
parasitics, which hold 5 to 10% more capacitance than the sign-off's, and the
array's are written on those views. The hold side is optimistic, so the guide
tells integration to allow the margin or use the netlist.

Bad inputs
----------

Each was run on a scratch folder of links to the built views:

===================================================================  ================================================
Input                                                                Outcome
===================================================================  ================================================
Partition's shift model at SS, setup of ``rx_in_data[5]`` 10 ps up   Setup slack 4733.03 against the netlist's
                                                                     4742.48 ps at that port, FAIL
The array's capture model at TT missing                              ``is missing or empty``, FAIL before any session
Partition's mbist model at FF cut off at 900 kB                      The model session stops on ``STA-0164``, and
                                                                     the pin check finds 444 signal pins missing,
                                                                     FAIL
A model of ``mbist`` asked for, with ``shift`` alone timed           ``has no constraints to be timed with``, FAIL
                                                                     before any session
===================================================================  ================================================

Time
----

Four sessions at a time, while other jobs held the machine's load average at
23 to 33 during the views and at 10 to 19 during the read-back:

==========================================  ==================
Step                                        Time
==========================================  ==================
Views, from an empty folder                 1,042 s
Read-back, 84 sessions and the pin checks   555 s
Partition's test-mode models, each          13.5 to 19.1 s
Array's test-mode models, each              150 to 241 s
Partition's constraints, each               13.8 to 18.6 s
Array's constraints, each                   132 to 216 s
Read-back, array's netlist sessions         49 to 57 s
Read-back, model sessions                   1 s
==========================================  ==================

The 1.2-style views thus took 26 min 37 s to build and read back. An array
model session needs about 1.7 GB.

Defaults and what went unchecked
--------------------------------

``make -n handoff`` and ``make -n handoff-eco1`` print exactly the commands of
the rules before the change (133 lines each), so both build the same files.
Their ``README.rst`` is a copy of ``handoff/README.rst``, which changed, so
its line in the manifest changes too.

- In the run on the 1.1 layouts, the partition's sign-off summary failed:
  ``build/dpd_chain/results/asap7/dpd_chain/eco1/6_final.gds changed after the
  sign-off of dpd_chain-eco1``. Another build wrote that GDS again during the
  run. It differs from the signed-off one in 1,434 bytes of structure dates.
  Every other view was built, the manifest was not, and the read-back was run
  by its own command line. ``make handoff-eco1`` fails the same way until
  that sign-off is run again.
- ``make handoff-r12`` on the 1.2 layouts, whose sign-off runs do not exist
  yet.
- The models in a timer other than laypnr.

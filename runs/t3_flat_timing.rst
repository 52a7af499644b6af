Flat timing of the gated registers in the test modes
====================================================

The flat timing of the array (`flat_timing.rst <flat_timing.rst>`_) links
the top's final netlist with the partition's under ``u_chain0`` to
``u_chain7`` and times every mode at SS and FF in OpenSTA. On the release
1.2 layouts it saw no rising clock edge at 1,376 register clock pins in
shift mode and at 1,336 in capture mode (`r12.rst <r12.rst>`_), so the paths
of those registers were not timed. The sign-off's own timing times them.
This record gives the cause, the corrected flat timing and its results on
the 1.2 layouts.

Registers behind the held gates
-------------------------------

Every partition has 15 clock gates, all of them ASAP7 ICG cells, and the top
has none:

========================================  =====  =========================  ==================================
Gate                                      Count  SE                         Clock pins behind it
========================================  =====  =========================  ==================================
``u_bist_clock_gate`` (ICGx1)             5      ``scan_en | test_mode``    167 flip-flops, 12 lockup latches
``u_read_clock_gate`` (ICGx8DC, SLVT)     5      ``scan_en``                ``rclk`` of the register file
``u_write_clock_gate`` (ICGx8DC, SLVT)    5      ``scan_en``                ``wclk`` of the register file
========================================  =====  =========================  ==================================

Both test modes hold ``test_mode`` at 1 and so hold SE of the BIST engines'
gates at 1. Shift mode also holds ``scan_en`` at 1, which holds SE of the
port gates of release 1.2. The released script counts only the edge-triggered
registers with one clock, so its 1,336 are the 8 x 167 BIST flip-flops and
its 1,376 add the 40 ``rclk`` pins. The 96 lockup latches and the 40 ``wclk``
pins, which have a setup and hold check but no register output, were missing
their edge as well and were not counted.

Cause
-----

The case values are those of the modes and are right. The difference lies in
the gate's Liberty view. Each ICG cell of the kit has three arcs from CLK to
GCLK: a fall arc under ``when : "(ENA) + (!ENA * SE)"``, a fall arc under
``when : "(!ENA * !SE)"``, and an arc with no condition that carries both the
rise and the fall. OpenSTA drops an arc without a condition whenever another
arc between the same pins has a condition that evaluates to 1. With SE or ENA
held at 1 the first condition is 1, so the gate keeps only a fall arc and
passes no rising edge. In the functional and BIST modes neither condition is
constant, all three arcs stay, and the gated registers are timed. On a
netlist of one gate and one flip-flop in ``build/t3/flat-scratch/tiny``,
``report_disabled_edges`` shows it with SE at 1::

    u_gate CLK GCLK constant SE=1

and the flip-flop's clock pin then has a fall arrival and no rise arrival.
No session setting restores the arc: ``sta::set_cond_default_arcs_enabled 0``
only disables such arcs further, and the result was the same. The sign-off's
timing sessions read copies of the sequential libraries in which the enabled
fall arc has no condition (``timing/MODE/CORNER/sta.tcl`` in its output
folder), which is why they time these registers.

Fix
---

``eco/t3/flat_timing.patch`` changes a copy of ``scripts/flat_timing.tcl``
and ``scripts/checks.mk``, which ``eco/t3/flat.mk`` makes in
``build/t3/flat-r12/src``. The released scripts stay as they are.

* Before reading the libraries, the script writes a copy of each sequential
  library (RVT, LVT, SLVT of the corner) into ``FLAT_DIR/liberty`` with the
  condition taken off the enabled fall arc of every clock gate, and reads the
  copy in its place. A gate held open then keeps the same three arcs as a
  free-running gate in the functional mode. The script stops when a library
  does not give exactly one such arc for each of its clock gates (10 in each
  library of the kit).
* The script counts every input pin that Liberty marks as a clock on a leaf
  cell (flip-flops, latches, clock gates and both ports of the register
  files, 39,089 pins in the array) and lists in ``MODE_CORNER.unclocked``
  each one that has no clock, or no arrival of the rise or of the fall. Any
  such pin fails the session (exit 2), as a missed setup or hold does.
* The outcome line prints the setup slack at FF as well, marked as not
  judged, since the requirements judge setup at SS only.
* The top and partition module names come from make (``FLAT_TOP``,
  ``FLAT_PARTITION``), and ``checks.mk`` runs the ``flat_timing.tcl`` that
  lies beside it, so that a later level can run the same copy under its own
  names and layouts.

Note that the port budgets of the test modes count from the mean clock
arrival of the registers, which now takes in the 1,376 registers that were
not clocked before. The reference register moves with it, so the port paths'
slack changes by a few picoseconds.

Results
-------

The corrected sessions ran on 2026-12-25 between 08:26 and 09:12 UTC on
the release 1.2 layouts in ``build/dpd_chain/results/asap7/dpd_chain/r12``
and ``build/dpd_array/results/asap7/dpd_array/r12``, the inputs of ``make
r12-check-flat_timing``, one thread a session. Their outputs are in
``build/t3/flat-r12``. The figures before are those of the released script on
the same layouts, from its outputs in ``build/r12/checks/flat`` (2026-12-25,
03:46 to 04:03 UTC). Slack is in ps. Setup at FF is shown but not judged.

=======  ======  ===============  ===============  ===============
Mode     Corner  Pins without     Setup worst      Hold worst
                 edge, before     before, after    before, after
                 and after
=======  ======  ===============  ===============  ===============
func     SS      0, 0             14.1, 14.1       27.0, 27.0
func     FF      0, 0             187.7, 187.7     10.2, 10.2
shift    SS      1,376, 0         769.9, 771.8     27.0, 27.0
shift    FF      1,376, 0         884.4, 876.4     9.8, 10.2
capture  SS      1,336, 0         851.9, 850.0     27.0, 27.0
capture  FF      1,336, 0         896.0, 904.0     9.8, 10.2
mbist    SS      0, 0             14.1, 14.1       27.0, 27.0
mbist    FF      0, 0             187.7, 187.7     10.2, 10.2
=======  ======  ===============  ===============  ===============

The count before is the released script's, which takes registers only. The
corrected count, run on the kit's own libraries (below), gives 1,512 pins in
shift mode and 1,432 in capture mode at FF. Every session passed, with no
setup or hold miss, so no violation was found on the 1.2 layouts.

The functional and BIST sessions are equal to the released ones in every
figure, and their arrival files and path reports are byte-equal, since no
gate is held in those modes. In shift and capture mode the newly timed
registers appear among the worst paths of their groups, for example (shift,
``shift_SS.summary`` and ``shift_FF.summary``)::

    path top_to_partition min 94.9 u_spine5.chain_reset_n$_DFF_P_/QN u_chain5/u_delay_memory.u_bist.check[0]$_SDFF_PP0_/D
    path inside_u_chain0 max 4744.8 u_chain0/gen_tap[0].u_live_memory.u_bist.expect_even_pipe[1]$_DFF_P_/QN u_chain0/scan_lockup_1_3/D
    path partition_to_top min 53.8 u_chain6/u_delay_memory.u_bist.fail$_SDFFE_PP0P_/QN u_spine6.fail[0]$_SDFF_PP0_/D

The worst hold at FF in the test modes moves from the port path
``s_axis_tx_tdata[149]`` into ``u_chain5/u_input.x_data[9]`` (9.8 ps, now
16.4 ps) to the scan path inside ``u_chain1/u_bin_update`` that sets the
functional mode's 10.2 ps. The port path moves because its budget counts
from the mean clock arrival of the registers, which now takes in the newly
clocked ones. The sessions took 9 to 12 minutes at FF and 15 to 21 minutes
at SS, with up to four at once.

On the partition alone (its final netlist and SPEF, its own shift
constraints, FF), a scratch session found no path at all into the data pins
of a register file or into a BIST register with the kit's libraries, and with
the corrected copy a hold slack of 10.2 ps at
``gen_tap[1].u_shadow_memory.gen_table.u_macro/wdata_in`` and 20.4 ps at
``u_delay_memory.u_bist.check[0]``.

Failure on a bad input
----------------------

A scratch copy of the corrected script that reads the kit's sequential
libraries in place of the corrected copies, as the released script does, was
run on the same layouts in shift and capture mode at FF. Both sessions failed
with exit 2, and their slack equals the released script's::

    flat_timing: no rise at u_chain0/gen_tap[0].u_live_memory.u_bist.address[2]$_DFF_P_/CLK SDFHx1_ASAP7_75t_R rise
    flat_timing: 1512 of 39089 clock pins without an edge
    flat_timing: shift FF setup worst 884.4 TNS 0.0 (0 failing) not judged, hold worst 9.8 TNS 0.0 (0 failing), 81446 endpoints, 1512 clock pins without an edge, clk arrival 174.0 to 226.2 ps FAIL

The 1,512 pins are 189 in each partition: 167 flip-flops and 12 lockup
latches behind the BIST gates, and both clock pins of the five register
files. Capture mode lists the 179 of each partition without the register
files (1,432). The library copy was also given a library without clock gates
and one in which the condition of one gate was written in another form, and
refused both ("0 clock gates, 0 enabled fall arcs" and "10 clock gates, 9
enabled fall arcs").

Commands
--------

The corrected flat timing of the 1.2 layouts::

    make t3-flat-timing-r12

It copies ``scripts/flat_timing.tcl`` and ``scripts/checks.mk`` into
``build/t3/flat-r12/src``, applies ``eco/t3/flat_timing.patch`` and runs the
copy's ``flat-timing`` target with the layout folders of release 1.2, four
sessions at a time. A later level passes its own folders and module names
in the same way (``T3_FLAT_R12_VARIABLES`` in ``eco/t3/flat.mk``). In this
run the eight sessions were started one at a time through the copy's own
rule, as memory on the shared machine allowed, and ``make -f Makefile -f
eco/t3/flat.mk t3-flat-timing-r12`` then found all eight logs up to date and
printed ``flat timing: passed in every mode and corner``.

What was not checked
--------------------

* The released script stays as it is, so ``make r12-check-flat_timing``
  still leaves the 1,376 and 1,336 pins untimed. The corrected figures above
  come from the patched copy only.
* The corrected count was run on the kit's libraries at FF only. At SS the
  released count is the same, since the case values do not depend on the
  corner.
* Other sessions of the project read the kit's sequential libraries in the
  test modes too, among them the flow's repair sessions of each mode and the
  hand-off's Liberty models of the shift and capture modes. Whether their
  figures leave out the same registers was not checked.
* Both levels are timed on the flow's SPEF, not on the sign-off's own
  extraction, and the register files have a typical view only, so every
  margin at a macro pin is an estimate.

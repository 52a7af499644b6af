=====================================
Integrating the predistortion array
=====================================

The array ``dpd_array`` is one hard block of 181.44 x 629.712 um in ASAP7.
Its eight partitions, ``u_chain0`` in the south to ``u_chain7`` in the north,
stand in one column on the east side, and the top's spine runs along the west
side with the hub at mid-height. You place the block whole and feed it from
bumps over its own area. Its function is described in the *Transmit
predistortion array* specification, and its ports and registers in *Ports and
registers* (``doc/interface.rst``).

Outline and pins
================

The outline is frozen in the locked limits (``signoff/dpd_array.limits.toml``),
which bound the die to 114,256 um^2. ``flow/floorplan.py`` derives the rest
from the partition's size. The spine is 30.24 um wide. Partition ``k``
measures 146.016 x 73.008 um and has its origin at x = 30.24 um and
y = 5.184 + 78.048 k um. The channels between the partitions are therefore
5.04 um, and the column stands 5.184 um in from the east, south and north
edges, where rows hold the top's port buffers. The block routes its signals on
the layers up to M7 and covers the whole die with its supply grid on M7, M8
and M9, so you should route nothing of the chip over it.

The pins lie on the four edges as follows, in the final layout.

.. list-table::
   :header-rows: 1
   :widths: 44 8 12 36

   * - Pins
     - Side
     - Layer
     - Place
   * - ``s_axis_tx_*`` of chain k, ``scan_in[8k+7:8k]`` and
       ``scan_out[8k+7:8k]``
     - west
     - M4
     - Beside partition k, each on the track of the partition pin that it
       meets
   * - ``scan_in[67:64]`` and ``scan_out[67:64]``
     - west
     - M4
     - One pair in each quarter of the edge
   * - ``clk``, ``rst_n``, ``axil_rst_n``, ``axil_aclk``, ``s_axil_*``,
       ``s_axis_obs_*``, ``tck``, ``trst_n``, ``tap_*``, ``test_mode`` and
       ``scan_en``
     - west
     - M4
     - One row at the hub, y 302.700 to 326.460 um
   * - ``m_axis_dac_*`` of chain k
     - east
     - M4
     - Beside partition k
   * - ``rx_in_*``
     - south
     - M5 and M3
     - x 91.701 to 105.417 um
   * - ``rx_out_*``
     - north
     - M5 and M3
     - The same x as ``rx_in_*``, bit for bit

The west and east pins are 0.24 um long and lie on every third M4 track, which
puts them 0.144 um apart. The receive-bus pins take every second M5 track (the
even bits and the valid bit) and every third M3 track (the odd bits), so that
the bus from the decimators can pass straight through the block to the
fronthaul framer.

Supply
======

The block has one supply, VDD at 0.7 V, with ground VSS. Its grid
(``flow/dpd_array/pdn.tcl``) has these layers.

=====  ==================================================  ===================================
Layer  Straps                                              Carries
=====  ==================================================  ===================================
M9     Vertical, 2 um wide, one for each rail every 6 um,  Bump current, 30 straps a rail
       full height
M8     Horizontal, 2 um wide, one for each rail every      Bump current across the die
       6 um, full width
M7     Vertical, 0.544 um wide, one for each rail every    Supply to the partitions and spine
       5 um
M6     The partitions' own straps every 1.8 um             The partitions' supply pins
=====  ==================================================  ===================================

The M9 straps of VDD are centred at x = 5 + 6 i um and those of VSS at
x = 2 + 6 i um. Each rail has its own bump array at 50 um pitch, and the VSS
array is offset from the VDD array by 25 um in x and in y. ``flow/bumps.py``
places the bumps, with 16 um pads, from the grid of the layout. On this die
each rail has 36 bumps.

=====  ======================  ================================
Rail   Columns, x in um        Rows, y in um
=====  ======================  ================================
VDD    28.22, 78.22, 128.22    27.356 + 50 i, for i = 0 to 11
VSS    53.22, 103.22, 153.22   52.356 + 50 i, for i = 0 to 11
=====  ======================  ================================

Each bump feeds the M9 straps of its own rail under its pad, at points 2 um
apart along each strap, which gives 768 feed points a rail. The sign-off fed
each rail at these points alone, as ideal supplies. If your bumps stand
elsewhere, the top's IR run must be repeated with your bump places given as
the sign-off's ``power.sources``, in the form that ``flow/bumps.py`` writes.

The sign-off power run gives the array 505.27 mW at peak load, which is
0.72 A on each rail at 0.7 V, or about 20 mA a bump on average. The
specification (Measured power) lists what this figure contains. It counts
every partition with the activity of the partition's own workload, and the
register files' part of it is an estimate.

The requirement allows a static drop of 3% per rail at 1.25 times peak power,
which is 2.4% at peak. The array uses all of it, from ideal bumps down to its
cells, and the sign-off runs on the layouts built at commit ae097f9 measured
the following drops (``runs/signoff.rst``, Final runs).

==========================================  =======  ========  ========
Share at peak power                         Limit    VDD       VSS
==========================================  =======  ========  ========
Inside a partition                          0.4%     0.318%    0.304%
From the bumps to the partition pins        2.0%     1.512%    1.097%
Sum                                         2.4%     1.83%     1.40%
==========================================  =======  ========  ========

No part of the requirement's budget is left for the drop above the bumps, so
the package, the bumps and your own supply network need a budget of their own.
The measured sums stay 0.57% (VDD) and 1.0% (VSS) below 2.4%. Because the
worst points of the two levels lie in different places, the sums are upper
bounds. This is a margin of runs whose register-file power is estimated, not
a share that you can allocate.

Clocks
======

==============  =========  ===========  ====================================================
Clock           Direction  Frequency    Use
==============  =========  ===========  ====================================================
``clk``         in         1228.8 MHz   Core, in the functional and BIST modes
``clk``         in         100 MHz      Every register, in scan shift and capture
``axil_aclk``   out        614.4 MHz    ``clk`` divided by two in the hub, for the
                                        register-bus master
``tck``         in         50 MHz       TAP, asynchronous to ``clk``
==============  =========  ===========  ====================================================

``clk`` enters at the hub and reaches the eight partitions through a balanced
trunk. The array's flip-flops are clocked 318.9 ps after the ``clk`` pin on
average at SS and 193.9 ps at FF (``runs/measurements.rst``, Results), and
all of them within 309.5 to 339.8 ps at SS and 181.8 to 205.9 ps at FF
(``runs/flat_timing.rst``, Clock arrival and trunk balance). In release 1.4
they are clocked 345.6 ps after the pin on average at SS and 204.7 ps at FF,
all within 325.7 to 365.2 ps at SS and 189.5 to 221.8 ps at FF
(``runs/r14.rst``, Second layout). The port budgets count from
that mean arrival. You should therefore clock the
registers that face the array at the same time, one insertion delay of the
array after its ``clk`` pin, because any offset comes out of the budgets. The
array was signed off with a clock uncertainty of 25 ps for setup and 10 ps
for hold, and 5% on-chip variation on cells and wires.

The register-bus master must run on ``axil_aclk`` as it leaves the array,
never on a clock that it divides from ``clk`` itself, because its own divider
can come out of phase with the array's after a reset (``doc/design_review.rst``,
R3). The ``s_axil_*`` budgets count from the edge of ``axil_aclk`` at the
array's pin. The insertion delay of the master's clock tree therefore counts
against the budget of the array's inputs and in favour of the budget of its
outputs.

``axil_aclk`` stops low while ``rst_n`` is asserted and restarts when the
core reset ends. The array drops its readies before the clock stops. An access
that was outstanding is answered with SLVERR after the restart, and no new
access is taken for 8 ``axil_aclk`` cycles. The master must therefore keep an
outstanding access open across a core reset. If you reset the master with
``axil_rst_n`` while the clock is stopped, ``s_axil_rvalid`` and
``s_axil_bvalid`` fall with that pin and stay low at every ``axil_aclk`` edge
until a new access has been answered, so the master never completes a
handshake for an access that it has dropped.

``tck`` is asynchronous to ``clk``. Every path between them passes a
synchronizer or a qualified handshake inside the array. ``tap_tdo`` and
``tap_tdo_en`` change on the falling edge of ``tck``. In shift and capture the
TAP and the register-bus registers run on ``clk`` through test multiplexers,
and ``tck`` is not used.

Each of the four modes (func, shift, capture and mbist) has its own constraint
file, ``constraints/dpd_array_MODE.sdc``, with the case analysis given in the
specification (Clocks and modes).

Resets
======

All three resets are active low and asserted asynchronously. The array
synchronizes ``rst_n`` and ``axil_rst_n`` on ``clk`` and resets the TAP
directly from ``trst_n``, so you need no synchronizer of your own.
``axil_rst_n`` also clears ``s_axil_rvalid`` and ``s_axil_bvalid`` directly,
without a clock. The minimum lengths are those of the specification
(Resets).

================  ======================  ==========================  ==========================================
Reset             Minimum length          Clock that must run         Resets
================  ======================  ==========================  ==========================================
``rst_n``         16 ``clk`` cycles       ``clk``                     Partitions, spine, aligner, BIST
                  (13.0 ns)                                           controller and the divider, which stops
                                                                      ``axil_aclk``
``axil_rst_n``    32 ``clk`` cycles       ``clk``                     The AXI4-Lite slave alone, whose
                  (26.0 ns)                                           response valids fall with the pin
``trst_n``        20 ns                   none                        The TAP alone
================  ======================  ==========================  ==========================================

Assert all three together at power-up. Keep ``tap_tms`` high while ``trst_n``
rises, so that the TAP stays in Test-Logic-Reset with IDCODE selected. No
chain sends a valid sample after a core reset until its tables are loaded and
committed. In test mode the reset synchronizers are bypassed and ``trst_n`` is
forced inactive, so ``rst_n`` and ``axil_rst_n`` act from their pins without
the synchronizer stages.

The stream ports follow a core reset at fixed edges. Count them from the
``clk`` edge ``r`` at which the array's synchronizer first samples ``rst_n``
low and the edge ``s`` at which it first samples it high.

=======================================================  ================================
Event                                                    ``clk`` edges
=======================================================  ================================
Partition's stream and table logic in reset              ``r+6`` to ``s+5``
``s_axis_tx_tready`` low                                 ``r+6`` to ``s+5``
``s_axis_tx_tready`` high again                          From ``s+6``
Samples cleared in the pipeline, never sent              Accepted at ``r-5`` to ``r+5``
``m_axis_dac_tvalid`` low, ``m_axis_dac_tdata`` zero     From ``r+7``
``s_axis_obs_tready`` low                                ``r+3`` to ``s+2``
=======================================================  ================================

In test mode, with ``r`` and ``s`` the edges at which the hub register
samples ``rst_n`` low and high, the partition's logic is in reset and the
ready low at ``r+4`` to ``s+3``, and the ready is high again from ``s+4``.

Port budgets
============

The maximum budgets of the top ports in the functional and BIST modes, and the
tester timing of shift and capture, are those of the specification (Port
timing budgets, Top ports). The locked limits hold the same figures. A budget
is the time outside the array, counted from the mean clock arrival at its
registers, or from ``axil_aclk`` at its pin for ``s_axil_*``. For an input it
is the time that your logic and wires may take after that edge to bring the
data to the pin. For an output it is the time that they may take from the pin
to your capturing register, its setup included.

The following also hold and are not in the specification's table.

================================================  ==========================  ===================================
Item                                              Value                       Source
================================================  ==========================  ===================================
Minimum budget of every port in every mode        0 ps                        ``signoff/dpd_array.limits.toml``
``scan_in``, ``scan_out`` in func and mbist       325 ps                      ``signoff/dpd_array.toml``
Driver assumed at every input                     ``BUFx4_ASAP7_75t_R``       ``signoff/dpd_array.limits.toml``
Load assumed at every output                      5 fF                        ``signoff/dpd_array.limits.toml``
================================================  ==========================  ===================================

A minimum budget of 0 means that an input must not change before the clock
edge as the array's registers see it, and that your capture of an output may
need no hold time after that edge.

The thinnest port paths of the signed-off array are listed below. Each
keeps some reserve, but the budgets leave you no room to spare on them.

=========================================  ===========  ===================================  ==========================
Path                                       Check        Slack                                Record
=========================================  ===========  ===================================  ==========================
``rx_in_data`` into ``u_chain0``           Setup, SS    +30.2 ps at sign-off, +26.0 ps flat  ``runs/closure.rst``
``s_axis_tx_tdata`` into ``u_chain5``      Hold, FF     +18.3 ps at sign-off, +9.8 ps flat   ``runs/closure.rst``,
                                                                                             ``runs/flat_timing.rst``
``s_axis_obs_tdata`` into the aligner      Hold, FF     +23.7 ps at sign-off                 ``runs/closure.rst``
=========================================  ===========  ===================================  ==========================

Scan
====

Full scan uses 68 chains, each with a port pair of its own. Chain ``c`` of
partition ``k`` runs from ``scan_in[8k+c]`` to ``scan_out[8k+c]``, and the
top's four chains use ``scan_in[67:64]`` and ``scan_out[67:64]``. No chain
passes from one partition to another or into the top. The lengths below come
from the final layouts (``runs/measurements.rst``, Results, and
``runs/final_netlist_sims.rst``).

===================  ===================  ===============  ==============  ================================
Chains               Ports                Flip-flops       Lockup latches  Inverted from input to output
===================  ===================  ===============  ==============  ================================
64, in partitions    ``[63:0]``           564 or 565       0 to 10 each    The chains of 565
4, in the top        ``[67:64]``          640 to 642       2 to 4 each     ``scan_out[66]`` (641)
===================  ===================  ===============  ==============  ================================

Drive the test pins as follows.

=================  ===========  ===========  ==========================
Pin                Shift        Capture      Functional and BIST
=================  ===========  ===========  ==========================
``test_mode``      1            1            0
``scan_en``        1            0            0
``clk``            100 MHz      100 MHz      1228.8 MHz
=================  ===========  ===========  ==========================

``test_mode`` is static in every mode, and ``scan_en`` drives a buffer tree
inside each level. A pattern shifts for the longest chain, 642 cycles or
6.42 us at 100 MHz. Every port has the tester timing of 4 ns, with a minimum
of 0.

Each chain starts at its ``scan_in`` port through a buffer of its own and ends
at its ``scan_out`` port through another, with no lockup latch at either end.
The lockup latches (``DLLx1``) inside the levels stand only where a chain
changes clock branch or clock. The last cell of every chain loads on the
rising edge of ``clk``. The first two cells of the chain from ``scan_in[66]``
(the TAP's ``tap_tdo`` and ``tap_tdo_en``) load on the falling edge. If you
join chains, or connect them to a compressor or tester channel on another
clock branch, you must add a lockup latch at each join.

Each scan flip-flop feeds the next from its inverting output, and the chain
map gives the polarity of every cell in its ``inverts`` column. The
final-netlist simulation shifted a random pattern through all 68 chains and
checked a capture of the receive-bus stage in every partition. It drove the
inputs and sampled the outputs in the middle of the low phase of ``clk``.

Memory BIST through the TAP
===========================

Each register file has its own March C- engine, which runs at speed on
``clk``. You start the engines and read their results through the TAP, with
``test_mode`` low, ``clk`` at 1228.8 MHz and ``rst_n`` released. A chain
accepts a start only in IDLE, which every chain enters at the core reset. All
registers of the TAP shift least significant bit first.

1. Reset the TAP, either with ``trst_n`` low for 20 ns and ``tap_tms`` high,
   or with five ``tck`` cycles of ``tap_tms`` high. The TAP is then in
   Test-Logic-Reset with IDCODE (4'b0001) selected.
2. Check the part if you wish. Shift-DR then reads 32 bits, 32'h0D9DA001.
3. Shift 4'b1000 (BIST_START) into the instruction register, which captures
   4'b0001.
4. Shift the 40-bit start mask into the data register and pass Update-DR. Bit
   ``i`` selects macro ``i = 5k + j`` of chain ``k``, where ``j`` is 0 for the
   loop-delay memory, 1 and 2 for the shadow tables of taps 0 and 1, and 3 and
   4 for their live tables. An all-zero mask starts nothing. Leave at least 8
   ``tck`` cycles before the next Update-DR of BIST_START.
5. Wait for the engines. A chain that accepts the start lowers
   ``s_axis_tx_tready``, drains its pipeline and then runs its selected
   engines. Every sample that it accepted before the start leaves with its
   predistorted value. The other chains stream on. In the final-netlist
   simulation every one of the 40 engines had finished by the first status
   read, 3.2 us after the start (``runs/final_netlist_sims.rst``, Memory
   BIST).
6. Shift 4'b1001 (BIST_STATUS) into the instruction register. Capture-DR
   takes the status, and Shift-DR reads 88 bits: ``[39:0]`` done,
   ``[79:40]`` fail and ``[87:80]`` refused, one bit per chain. A macro has
   passed when its done bit is set and its fail bit is clear. A refused bit
   means that the chain was not in IDLE when the start arrived.
7. Load the shadow tables of every tested chain and commit them. A tested
   chain returns to IDLE with its tables invalid, and sends no valid sample
   until the commit.

An accepted start clears the done and fail bits of the macros that it
selects. A core reset stops a running BIST and clears its status, and a start
handed over during a core reset is dropped. ``trst_n`` may fall at any time.
A start that it meets in the few ``clk`` cycles of the handover runs whole or
is dropped whole, so no chain runs part of its mask. The full instruction
table is in *Ports and registers* (TAP).

Hand-off views
==============

``make handoff`` builds the hand-off views of both levels of every release,
one release after the other: release 1.0 in ``build/handoff/``, release 1.1
in ``build/handoff-eco1/`` and release 1.2 in ``build/handoff-r12/``
(``make handoff-1.0``, ``handoff-1.1`` and ``handoff-1.2`` build one). Each
holds the GDS, the LEF, Liberty at SS, TT and FF (for release 1.2 of the
shift, capture and mbist modes too), the netlist,
the SPEF, one SDC for each mode and corner, the scan chain map, the table of
TAP instruction codes, the sign-off reports and a manifest with the size,
sha256 and commit of every file. Its read-back check times the hand-off
netlist, SPEF and SDC against the project's own constraints.
``handoff/README.rst`` describes each file, and ``runs/handoff.rst`` records
the run. The chain map and the TAP code table are also committed in
``handoff/``.

The project's constraints count each port budget from the clock arrival at
the register nearest the mean arrival, which differs from corner to corner.
The hand-off therefore gives one SDC for each mode and corner
(``LEVEL_MODE_CORNER.sdc``), in which every port delay is a plain number: the
budget plus the clock arrival from which it counts at that corner. Time each
corner with its own file.

Known limits
============

* The register files (``fakeregfile_64x64`` and ``fakeregfile_128x64``) have
  the kit's typical Liberty only. Their power, their share of the static drop
  and every timing margin at a macro pin are estimates. The constraints double
  the on-chip variation on them to 10%.
* The register files have no layout. In the array's GDS their two cells are
  empty, and the partition's sign-off took them as black boxes by their LEF
  pins. The loop-delay memory was placed and routed with a copy of the kit's
  abstract whose M4 supply rails are cut back to the obstruction
  (``flow/macro_lef.py``), so your checks must use that copy until a real
  layout is merged.
* The DRC deck ran on the share of windows that the sign-off command draws,
  240 of the 1,197 windows of the array and 36 of the 120 of a partition.
  Markers in rules that stock blocks break too were not judged (533,076 in 17
  rules at the top, 35,963 in 11 rules in a partition, by the sign-off
  reports of the final runs). ASAP7 has no LVS deck and no antenna rules, so
  the sign-off traced the metal to the cells' pins without extracting
  devices.
* Flat timing of the whole array used the layout flow's parasitics, not the
  sign-off's own extraction. In shift and capture it left 1,336 registers
  behind clock gates unclocked, which the partition's own sign-off times.
* Only static drop was analysed, and glitch power is left out of the power
  figure, because the activity comes from a simulation without cell delays.
* Two mutants of the partition survive its testbench, each with its reason in
  ``runs/mutants.rst``. The mutant check passes its bars.
* The Liberty models of both levels cover the functional mode only, and
  ``write_timing_model`` leaves out exceptions with ``-through`` or ``-to``.
  Time the test modes with the netlist, SPEF and SDC.

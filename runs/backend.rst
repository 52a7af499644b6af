Clock tree, routing and ECO of the partition and the top
========================================================

This record takes ``dpd_chain`` and ``dpd_array`` from their placed databases
to routed databases, a timing ECO in every mode and GDS, with the stock flow's
stages and the hooks in ``flow/``. The figures below come from one run of
``make routed routed-timing`` from synthesis of the current RTL, which took
about five minutes for both levels. A second run in an empty build folder gave
the same figures.

You rebuild both levels with ``make routed``. Each stage has a target that
restarts from the database of the stage before it (``chain-cts``,
``chain-route``, ``chain-finish``, ``chain-eco``, and the same with
``array-``), and ``make routed-timing`` writes the timing of every mode at the
slow and fast corners, one corner a session, on extracted wires. The final
layouts are the ECO variant's ``6_final.def`` and ``6_final.gds`` under
``build/dpd_chain/results/asap7/dpd_chain/eco`` and
``build/dpd_array/results/asap7/dpd_array/eco``. The partition's views
(``build/dpd_chain/views``) are written from its ECO database.

How the levels are built
------------------------

The clock tree is built from each level's clock port with a skew limit of
30 ps and its wires estimated on M5. In the partition the five register files'
clock pins are taken off the clock net before the tree and hung on it
afterwards, each by a copy of the nearest free-running leaf's cell that is fed
from that leaf's own input net. The SDC is then read again with the tree
marked as built, so that the port budgets count from the mean register
latency, and setup and hold are repaired at the slow and fast corners (hold
margin 10 ps). The top repairs in its four sign-off modes at once, because the
flow's constraints leave ``scan_en`` free and time it into the TAP and
register-bus registers, which no mode does.

Global routing uses M2 to M6 in the partition and M2 to M7 at the top. The ECO
reads the routed database, extracts it, times all four modes at both corners
together from the sign-off constraints, and repairs and routes the last
misses. Hold misses that repair cannot reach, such as a register fed from the
divider's output, get buffers in front of the register pin. The ECO writes its
own variant, whose final report extracts the layout again and writes the DEF,
netlist, SPEF and GDS.

Results
-------

.. image:: dpd_chain_routed.png

.. image:: dpd_array_routed.png

The figures come from ``make routed-timing``: slack in ps, worst and total
negative, at the slow corner for setup and at both corners for hold. They rest
on the register files' typical view and on the partition's abstract and
timing views at the top, so they are estimates.

=========  ======  ========  =========  =============  ========  ===  ======  =========
Level      Stage   Setup SS  Setup TNS  Hold SS / FF   Overflow  DRC  Cells   Cell area
=========  ======  ========  =========  =============  ========  ===  ======  =========
dpd_chain  Routed  16.6      0          0.0 / -8.6     0         0    29,583  4,384 um2
dpd_chain  ECO     16.1      0          27.0 / 9.7     0         0    29,837  4,406 um2
dpd_array  Routed  31.8      0          -14.8 / -25.1  0         0    13,440  1,994 um2
dpd_array  ECO     31.8      0          28.0 / 6.6     0         0    13,518  2,000 um2
=========  ======  ========  =========  =============  ========  ===  ======  =========

Cells exclude fillers, taps and blocks. With the register files and taps, the
partition fills 55.8% of its 10,176 um2 core, and the top, with its eight
partitions, 80.2% of 109,122 um2. The partition meets setup and hold in every
mode after the ECO:

=======  =========  =========  =======  =======
Mode     Setup SS   Setup FF   Hold SS  Hold FF
=======  =========  =========  =======  =======
func     16.1       191.5      27.0     9.7
shift    4,602.3    4,777.7    27.0     9.7
capture  4,602.3    4,777.7    27.0     9.7
mbist    16.1       191.5      27.0     9.7
=======  =========  =========  =======  =======

The partition has 10.1% SLVT cells and the top 15.7%, against the limit of
32%. The partition's registers are clocked between 192.8 and 226.9 ps at the
slow corner (mean 197.1 ps, register files included), and its views give a
mean register latency of 167.6 ps at the slow corner and 95.6 ps at the fast
one from a clock pin with no driving cell.

The top meets setup and hold in every mode after the ECO:

=======  =========  =========  =======  =======
Mode     Setup SS   Setup FF   Hold SS  Hold FF
=======  =========  =========  =======  =======
func     31.8       229.7      28.1     6.6
shift    838.9      890.8      28.0     7.0
capture  838.9      890.8      28.0     7.0
mbist    31.8       229.7      28.1     6.6
=======  =========  =========  =======  =======

Partition
---------

**M6 over the register files.** The first global route left 11 gcell edges
over capacity on M6 beside the shadow table of tap 1::

  violation type: Horizontal congestion
    comment: capacity:6 usage:7 congestion:1
    bbox = (51.3000, 8.5500) - (51.8700, 9.1200)

Over a register file only M5 and M6 are free, and M6 carries the shadow tables'
words to the live tables across the bus channel. M6 is 24% used over the die,
so ``flow/dpd_chain/global_route.tcl`` takes 0.10 of its capacity off instead
of the platform's 0.25. With 0.15 two edges stayed over, and with 0.10 none.

**Delay memory pins.** The first detailed route stopped at 355 violations
(174 M4 spacing, 78 M4 shorts and end-of-line rules), all at x 16.42 um, the
pin edge of the loop-delay memory::

  Violations left: 174 Metal Spacing on M4, 78 Short on M4, 51 Lef58EolKeepOut on M4, ...
  24 at ( 16.42 7.25 ) - ( 16.52 8.57 ): pins or wires hemmed in by obstructions or supply wires

The kit's ``fakeregfile_128x64`` abstract starts its M4 supply rails 24 nm
from the signal pins, where the 64x64 tables leave 48 nm, so every pin beside
a rail could be reached only from above, and the vias of neighbouring pins
collided. The flow now reads a copy of that abstract whose rails stop at the
M4 obstruction (``flow/macro_lef.py``, 88 rails cut from 0.048 to 0.100 um).
The router then closed with no violation. The register file has no layout, so
the GDS is not affected, but sign-off must name the same copy as the macro's
LEF.

**Hold in the scan modes.** The routed partition missed hold in shift and
capture at the fast corner, by up to 10.4 ps on ``reg_wdata`` and ``fb_data``
paths, because those modes give the spine-fed inputs a minimum delay of 0
where the flow's constraints give 20 ps. The ECO repairs in all four modes at
once and added 254 hold buffers.

**Register files on the leaves.** Hung straight on the nearest leaf, each
register file put its two 25 fF clock pins on a net that drives about 40
flops, so 94 registers were clocked more than 30 ps after the mean (up to
252.5 ps against 196.1 ps). A copy of the leaf's buffer for each register file
cured it:

================================  ======  =====
Partition, slow corner            Before  After
================================  ======  =====
Registers beyond 30 ps of mean    94      0
Latest register clock (ps)        252.5   226.9
Setup WNS after the ECO (ps)      6.9     16.1
================================  ======  =====

Top
---

**Congestion at the hub.** With the hub's flops held in a region at mid-height,
global routing overflowed by 28,802 tracks over the whole spine around the
hub. The region kept the hub's registers in but pushed the unnamed logic
between them out to its edges, so 2,188 nets crossed its upper edge against
about 1,400 vertical tracks there (889 crossed its middle). Halving the
region's density left 26,425. Without the region the placer kept the hub at
its ports by its wires alone, and global routing ended with no overflow.

**Ports at the partitions' edges.** Global routing stopped with no access
point for 418 ports (``DRT-0073``) on the east, south and north edges, where
each port lies on a partition pin and the partition's obstruction closes all
other ways in. ``promote_pins`` now gives such ports the partition pin's metal
before global routing, and repair keeps off the 778 nets that join a port
straight to a partition pin at the die's edge. Before that, hold repair had
put a buffer 146 um away in the spine on every ``m_axis_dac`` bit.

**West pins against the grid.** The first detailed route left 20 violations
where the west pins' M4 ends met the via stacks of M5 straps 0.3 um from the
die's edge. The top's M5 straps now start 1.38 um in, as the partition's do.

**Partition clock pins.** The tree takes the view's longest clock path
(230 ps at the slow corner) as the partition's insertion delay, whereas its
registers' mean is 167.6 ps. By that mean the partitions' registers were
50 ps earlier than the top's at the slow corner and 29 ps at the fast one, and
the ``m_axis_dac`` and ``scan_out`` ports missed hold at the fast corner by up
to 13.6 ps. Delaying every partition clock pin by the full difference
overshot, and ``rx_in`` into ``u_chain0`` missed by 12.3 ps instead, since the
ports that join a partition at the die's edge have only their hold margin on
either side. After the tree, ``flow/post_cts.tcl`` therefore adds a BUFx6f in
the spine before every partition clock pin until the hold slack at those
ports is split evenly between inputs and outputs::

  clock tree: hold at the edge ports 23.4 ps in, -8.0 ps out, 0 buffers before each block
  clock tree: hold at the edge ports 10.1 ps in, 3.7 ps out, 1 buffers before each block

After the ECO the top's registers are clocked at a mean of 332.5 ps at the
slow corner (258.0 to 337.5 ps) and 211.9 ps at the fast one. The partition
clock pins arrive at 148 to 181 ps and 93 to 119 ps, which with the views'
167.6 and 95.6 ps puts the partitions' registers within 7 ps of the top's at
the slow corner and 6 to 15 ps early at the fast one. A tree net with the
clock's spacing rule into one partition pin overflowed global routing by one
track, so the delay buffers' short nets carry no such rule.

**Scan links between clocks.** The first routed tops missed setup in the
functional modes by up to 647.5 ps at about ten scan inputs fed from another
clock, such as ``scan_in[66]`` to ``u_tap.tap_tdo/SI``, since the scan flops
have no arc that ``scan_en`` switches off. The functional constraints now
bound these links by one core period, and they meet.

The ECO added four hold buffers by hand before the scan input of
``u_clocks.u_core_reset_sync.stage[1]``, which hangs on the divider's output
and so on the source of ``axi_clk``, where repair does not buffer. In an
earlier placement the same step put one buffer before the ``axil_aclk`` port,
which carries the forwarded clock as data in the scan modes.

Sign-off checks
---------------

The sign-off command's own slack, clocks, electrical, placement, macros, grid
and routing checks were run on both ECO layouts, from a copy of each level's
configuration under ``build/signoff-backend`` whose files point at the ECO
variant and whose delay memory takes the flow's abstract (``signoff run ...
--only slack,clocks,electrical,placement,macros,grid,routing``).

=========  ============  ==========  ===========================================
Level      Setup slack   Hold slack  Checks
=========  ============  ==========  ===========================================
dpd_chain  17.9 ps       9.4 ps      all seven passed
dpd_array  37.7 ps       9.8 ps      six passed, electrical failed
=========  ============  ==========  ===========================================

The top failed ``port_buffers``::

  fail port_buffers: 1135 ports meet logic with no buffer or pad between: m_axis_dac_tdata[0], ...

The top gives no port a buffer (``DONT_BUFFER_PORTS``), and the ports at the
east, south and north edges lie on the partition pins themselves, where no
row stands. Each of those partition pins has its own port buffer inside the
partition, whose ``electrical`` check passes, but sign-off sees the partition
as a black box.

What failed or was not checked
------------------------------

* ``port_buffers`` fails at the top, as above. The west ports (stream in,
  scan and the hub's ports) could take buffers in the spine. The ports at the
  partitions' edges cannot without a buffer 146 um away.
* The top's least hold slack is 6.6 ps at the fast corner, on ``rx_in_data``
  into ``u_chain0``, and rests on the partition's timing view. Flat timing of
  the hierarchy was not run to confirm it.
* The register files' views are typical only, and the top is timed through
  the partition's timing views. Flat timing of the hierarchy, the sign-off
  checks not named above (among them sdc, constrained, exceptions, power, ir,
  drc and lvs) and static IR drop at the bumps were not run. The flow's own
  drop figures (2.5% in the partition at 116 mW of vectorless power, 8.8% at
  the top, fed at its pins and with the partitions' current left out) do not
  answer the 0.4% and 2.0% split.
* ASAP7 has no antenna rules, so antenna repair ran and found nothing.

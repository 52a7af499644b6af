Placement of the partition and the top
======================================

This record covers the floorplan, scan and placement of ``dpd_chain`` and
``dpd_array`` on the synthesized netlists of the current RTL, with ``NUM_TAPS``
of 2. Both levels were run from the repository's make targets, through
detailed placement and the placed timing reports. Nothing was routed.

You repeat the run with ``make chain-check chain-timing array-check
array-timing bumps pictures``. The flow saves a database after each stage, and
``make chain-place`` or ``make array-place`` restarts from global placement
when only the placement or stitching scripts changed.

Partition floorplan
-------------------

The outline comes from the synthesized area. The scan swap is counted ahead,
because every flop grows from DFFHQN to SDFH. The die is a 2:1 rectangle whose
height steps by 0.432 um, so that the width falls on the site, M3 and M5 grids.
The height nearest 52% was taken.

=============================== ===========================
Item                            Value
=============================== ===========================
Synthesized cells, flops        25,278 cells, 4,514 flops
Standard-cell area              3,667.9 um2 (3,997.0 after scan)
Macro area                      1,217.2 um2 (five register files)
Die                             146.016 x 73.008 um
Core (1.08 um margin)           143.856 x 70.740 um
Utilization at floorplan        51.8% (estimate, taps included)
Utilization as placed           53.3%
=============================== ===========================

The register files stand in one row at y = 1.152 um, which puts their M4 pins
on the M4 tracks. R0 has the pins on the west edge and MY on the east edge.
Each pair of tables faces one 14 um gap, where its wrappers and hold buffers
are placed. The receive bus crosses in a 14.04 um channel between the
shadow and live tables, from x 61.344 to 75.384 um.

============ ============================== =========== ======= ==============
Role         Instance                       Orientation x (um)  Pins face
============ ============================== =========== ======= ==============
Loop delay   u_delay_memory.gen_delay       R0          16.416  west edge
Shadow tap 0 gen_tap[0].u_shadow_memory     MY          27.216  gap to tap 1
Shadow tap 1 gen_tap[1].u_shadow_memory     R0          51.840  gap to tap 0
Live tap 0   gen_tap[0].u_live_memory       MY          76.464  gap to tap 1
Live tap 1   gen_tap[1].u_live_memory       R0          101.088 gap to tap 0
============ ============================== =========== ======= ==============

The 257 receive-bus pins alternate between every second M5 track and every
third M3 track over the channel, bit i at the same x on the south and north
edges. Their 257 flops are kept in a region over the channel at mid-height
(y 30.02 to 42.98 um). The 177 west pins sit on every third M4 track, grouped
by the logic they feed, with each chain's scan pins beside its band. The 33
stream-out pins are on the east edge. The grid has M1 and M2 rails, M5 and M6
straps at 5.4 um, and the supply pins on the M6 straps, which run to both
edges. The register files' M4 rails meet the M5 straps, and
``check_power_grid`` finds every shape of VDD and VSS connected.

Top floorplan
-------------

The partitions are placed from their abstract, with every partition flush with
the east edge, ``u_chain0`` on the south edge and ``u_chain7`` on the north
edge. The channel is the narrowest width of 5 um or more that keeps every
partition on the M4 tracks. The spine is sized from its routing demand. At the
hub, four partitions' 131 spine-fed pins cross one cut, and half of the M5 and
M7 tracks carry them, which needs 28.75 um. The cells alone need 5.05 um.

================================ =====================================
Item                             Value
================================ =====================================
Die                              176.256 x 619.344 um
Spine                            30.24 um (28.75 um routing, 1.08 um keep-out)
Partition origins                x 30.240, y = k x 78.048 um
Channels                         5.04 um, with no rows
Hub region                       y 281.58 to 337.76 um, 1,568 flops
Top cells, flops                 9,293 cells, 2,565 flops (50 with asynchronous reset)
Bumps                            36 VDD and 36 VSS, 180 feed points each
================================ =====================================

The stream, scan and receive-bus pins of the top are placed on the same track
as the partition pin they meet. The hub's 160 ports are at mid-height on the
west edge. The grid adds M7 straps at 5 um, and M8 and M9 straps 1.6 um wide
at 10 um, over the whole die. M7 meets the partitions' M6 pins with a cut
pitch of 0.078 um, and M8 meets M9 at 0.114 um. The bump arrays are 50 um
apart, VSS 25 um from VDD in both axes, and each pad of 16 um is fed at five
points on the M9 strap of its own rail below it (``build/dpd_array/bumps.toml``).

Scan
----

Every plain flop was replaced by the SDFH or SDFL scan flop of the same drive
and Vt, under the same name. The 50 TAP flops with an asynchronous set or
reset got an AO22 scan multiplexer in front. The placer's repair gave
``scan_en`` its buffer tree. After the first global placement
the chains were cut into bands of equal count and stitched in a snake through
each band, so that every chain starts and ends at the west edge. The map of
each chain, cell by cell with its ports, is in ``scan_chains.map`` beside each
level's results.

========= ====== ================ ======= ============== =========================
Level     Chains Flops per chain  Spread  Lockup latches scan_en
========= ====== ================ ======= ============== =========================
Partition 8      564 to 565       0.18%   22             225 buffers in six levels
Top       4      641 to 642       0.16%   13             218 buffers in six levels
========= ====== ================ ======= ============== =========================

Placed timing
-------------

The figures are at the slow corner with estimated wires, ideal clocks, 5% OCV
and the mode's uncertainty, before any timing repair. They rest on the
register files' typical view and are estimates.

========= ======= =========== ============= ========= ======================================================
Level     Mode    Setup WNS   Setup TNS     Hold WNS  Worst setup path
========= ======= =========== ============= ========= ======================================================
Partition func    -4.1 ps     -11.6 ps      -11.6 ps  u_bin_update.u_quantizer.square_q_low[13] to power[26]
Partition shift   4656.3 ps   0             -11.6 ps  rst_n to u_register_bank.block_count[15]
Partition capture 4656.3 ps   0             -11.6 ps  rst_n to u_register_bank.block_count[15]
Partition mbist   -4.1 ps     -11.6 ps      -11.6 ps  as in func
Top       func    -427.2 ps   -14,532.7 ps  2.2 ps    scan_in[66] to u_tap.tap_tdo/SI
Top       shift   0.0 ps      0             2.2 ps    u_tap.tap_tdo to scan_lockup_2_0 (a latch)
Top       capture 0.0 ps      0             2.2 ps    as in shift
Top       mbist   -427.2 ps   -14,532.7 ps  2.2 ps    as in func
========= ======= =========== ============= ========= ======================================================

The partition's hold misses are scan paths between abutting flops, such as
``u_delay_memory.u_bist.counter[6]/SI`` (-11.56 ps). They are left to the hold
repair after the clock tree. At the top, the worst functional paths that end
on a data pin are all inside the feedback aligner, with 31 cells in series and
short wires::

  -186.6 u_aligner.ii_high[5]/QN -> u_aligner.rotated_i[16]/D
  -173.4 u_aligner.delayed_i[1]/QN -> u_aligner.ii_low[23]/D
  -165.2 u_aligner.iq_low[0]/QN -> u_aligner.rotated_q[16]/D

Placement cannot recover these, so the aligner's multiply needs another
pipeline stage or a faster mapping. The worse figure of -427.2 ps comes from
scan paths between clocks that the functional modes time (see below).

Cells after placement
---------------------

========= ====== ====== ======== ======= ======= ===== ====== ======
Level     Logic  Inv.   Buffers  Flops   Lockup  Gates Taps   Macros
========= ====== ====== ======== ======= ======= ===== ====== ======
Partition 15,466 6,093  1,269    4,514   22      5     1,866  5
Top       4,443  2,293  1,668    2,565   13      0     5,733  8
========= ====== ====== ======== ======= ======= ===== ====== ======

SLVT cells are 9.3% of the partition and 11.7% of the top.

Runs that decided something
---------------------------

**Scan swap.** ``swapMaster`` refused every flop (``ODB-0045 Failed(termSize)``),
since the scan flop has two more pins. The swap now removes each flop and
creates the scan flop under the same name. That dropped two of the top's six
exceptions, the ``set_false_path -hold`` lines to the synchronizers, whose
pins had been replaced. The swap now reads the constraints again, and the
floorplan's constraints hold all six.

**Port buffers at the top.** The first top placement put each output port's
buffer in the spine, the only place with rows, so ``rx_out`` and
``m_axis_dac`` ran out to the spine and back. The top's ports now get no
buffer, the hub's included, whose flops stand beside their pins anyway.

============================================= ========== ==========
u_chain7/rx_out_data[245] to rx_out_data[245] Before     After
============================================= ========== ==========
Load on the partition pin                     43.4 fF    9.5 fF
Slack, func                                   -475.1 ps  223.1 ps
============================================= ========== ==========

**Lockup latches.** A plain snake crossed the five BIST clock-gate branches of
the partition 119 times. Each minor branch is now visited once, at its median
place in the snake, which gave 26 latches on the first netlist and 22 on the
current one.

**Channels.** ``place_macro`` refused ``u_chain7`` (``MPL-0034 ... outside of
the core``), since the die was not a whole number of rows. A channel chosen to
make it one came out at 6.05 um. The partitions are now placed through the
database, and the channel is 5.04 um.

Checks
------

``scripts/check_floorplan.py`` passed on both placed DEFs. It failed, as it
should, on a copy of the partition's DEF with ``fb_valid`` moved to the east
edge::

  check: FAIL pin fb_valid is on the east side, not the west
  check: dpd_chain floorplan FAILED, 1 violations

and on a copy of the top's DEF with two pins moved::

  check: FAIL m_axis_dac_tdata[40] is not beside u_chain1
  check: FAIL s_axil_wvalid is not at the hub's height

``signoff run --early`` passed lock, placement (taps), exceptions, constrained
and sdc on both placed DEFs.

Open items
----------

* In the functional modes the SI pins are timed between clocks, because the
  SDFH cell has no arc that ``scan_en`` switches off. The top's chains cross
  from ``tck`` and ``axi_clk`` to ``clk``, which gives -427.2 ps on
  ``scan_in[66]`` to ``u_tap.tap_tdo/SI`` and -250 ps on
  ``u_aligner.current_i[4]/SI``. The constraints of the functional modes need
  an exception on the scan inputs.
* The test clock multiplexer of ``axi_clock`` maps to an OA222 with a
  consensus term, so ``clk`` still reaches the AXI flops in the functional
  modes despite ``test_mode`` held at 0.
* The partition views were written from the placed database with ideal
  clocks, so the top's figures are provisional until the routed partition
  gives its views.
* Routing, the clock tree, static IR drop and DRC were not run. The IR split
  (0.4% and 2.0%) is unchecked.

Whole sign-off of both levels
=============================

The sign-off command was run whole on the ECO layouts of both levels, first
the partition and then the top, each with ``--record`` so that
``runs/signoff.csv`` holds its figures. Both runs used the layouts that
``make routed`` built on 2026-12-23 from the commit that added the clock-tree
and routing scripts, with the partition's grid of M5 straps at 5.4 um.

Partition
---------

``signoff run signoff/dpd_chain.toml --record`` passed 27 checks and failed
one::

  PASS  slack        72 of 72 items passed
  PASS  clocks       20 of 20 items passed
  PASS  gatesim      16 of 16 items passed
  PASS  rtl          7 of 7 items passed
  PASS  drc          3 of 3 items passed
  FAIL  ir           0 of 2 items passed, 397 s
          fail drop/VDD: 1.7353 % (at most 0.4), 12.1 mV at gen_tap[1].u_live_memory.gen_table.u_macro (105.268, 15.072)
          fail drop/VSS: 1.757 % (at most 0.4), 12.3 mV at gen_tap[1].u_live_memory.gen_table.u_macro (105.268, 15.072)
  figures: ... power_mw=62.187 period_ns=0.8138 setup_slack_ns=0.017928 hold_slack_ns=0.009363

The average drop was 0.09%. The standard cells reached 0.74% and the four
tables 1.2% to 1.7%, because a register file's current enters the grid only
where one or two M5 straps at 5.4 um cross its M4 rails. The measured power of
62.2 mW is more than three times the 17.6 to 19.8 mW that the specification
estimated, and the 0.4% share was set from that estimate.

A rebuild with the M5 straps at 2.7 um and a grid of M5 straps at 1.08 um over
the register files, joined to their M4 rails and to M6, was checked with
``--only power,ir``:

=====================================  ==========  ==========
Partition grid                         VDD drop    VSS drop
=====================================  ==========  ==========
M5 at 5.4 um (whole run)               1.735%      1.757%
M5 at 2.7 um, 1.08 um over the tables  0.415%      under 0.4%
Same, straps over the tables 0.216 um  0.505%      0.446%
=====================================  ==========  ==========

The wider straps moved the placement, and the peak moved to a clock buffer
just above a table, so they were not kept. The flow now builds the second
grid, and a second whole run of the partition on it (``--record``, the
layout rebuilt by ``make routed`` at commit a51c9c9) ended SIGNOFF OPEN::

  PASS  slack        72 of 72 items passed
  PASS  drc          3 of 3 items passed
  OPEN  ir           1 of 2 items passed
          fail drop/VDD: 0.415 % (at most 0.4), 2.9 mV at gen_tap[1].u_live_memory.gen_table.u_macro (105.268, 15.072)
  figures: ... power_mw=62.211 setup_slack_ns=0.021677 hold_slack_ns=0.009944

Every other check passed, so static drop on VDD is the partition's only open
item.

Top
---

``signoff run build/dpd_array/dpd_array.toml --record`` (the generated file
adds the bump list to ``signoff/dpd_array.toml``) passed 23 checks and failed
seven::

  PASS  slack        78 of 78 items passed
          note: timed by the project's Liberty views as given, not flat: dpd_chain
  FAIL  structure    5 of 7 items passed
          fail unread_input: 4 unread inputs not listed under [[allow]] ...: s_axil_araddr[0], s_axil_araddr[1], s_axil_awaddr[0], s_axil_awaddr[1]
  FAIL  parasitics   0 of 3 items passed
          fail SS: 778 of 17775 loaded nets have no or partial parasitics (unrouted or open?): m_axis_dac_tdata[0], ...
  FAIL  electrical   24 of 25 items passed
          fail port_buffers: 1135 ports meet logic with no buffer or pad between: m_axis_dac_tdata[0], ...
  FAIL  crossings    7 of 11 items passed
          fail unlisted/func: 40 crossings with no [[crossing]] entry: u_tap.start_armed (tck) to u_bist.bist_start[9] (clk)
          fail synchroniser/rst_n: rst_n to u_aligner.s_axis_obs_tready: stage 1 of 2 ... must feed one flip-flop of its own clock
          fail synchroniser/u_bist.status_done: ... stage 1 of 2 (u_tap.u_status_sync.stage[0][36]) ... feeds scan_lockup_3_1
  FAIL  gatesim      12 of 14 items passed
          fail synth/test=train_switch: fails from seed2: ... chain 5 aligner at ALIGN_FRAC 77, gain f7003a00: 2 shadow entries differ
  FAIL  ir           0 of 2 items passed
          fail drop/VDD: 3.2106 % (at most 2), 22.5 mV at u_chain7 (103.248, 580.713)
          fail drop/VSS: 2.5761 % (at most 2), 18 mV at u_chain0 (103.248, 36.693)
  FAIL  levels       0 of 1 items passed
  figures: ... power_mw=503.12 setup_slack_ns=0.037672 hold_slack_ns=0.009759 tx_msps=1228.8

Two of these were faults of the configuration and are mended in it, but not
yet confirmed by another run: the word-address bits below bit 2 are now listed
as unread, and ``u_tap.start_armed`` joins the start mask under its qualified
crossing. The others stand in ``signoff/pending`` with their reasons. The
top's slack rests on the partition's timing views, and flat timing of the
hierarchy is recorded in ``flat_timing.rst`` where it was run.

Port margin, stronger grids and test fixes
------------------------------------------

The failures above were mended at their causes (see the review rows S6 to S8
in ``doc/design_review.rst``):

- The partition's M6 straps are 2.7 um apart (were 5.4 um).
- The column stands 5.184 um in from the east, south and north edges, and
  the flow buffers every top port in the rows of that margin.
- The top's M8 and M9 straps are 2 um wide every 6 um (were 1.6 um every
  10 um), and each bump feeds the M9 straps under its pad at points one strap
  width apart.
- The reset bypass is a two-cell test multiplexer, the scan stitch reads each
  flop's clock edge from Liberty and keeps synchronizer stages together, and
  the array testbench takes the aligner stimulus length from its file
  (``gatesim_train_switch.rst``).

The IR grids were chosen on the routed layouts of the run above. The grid of
each candidate replaced the routed one, and the sign-off's own IR script ran
on it with the sign-off's instance powers and sources:

==========================================  ==========  =================
Grid                                        VDD drop    Limit
==========================================  ==========  =================
Partition, M6 every 5.4 um                  0.41%       0.4%
Partition, M6 every 2.7 um                  0.34%       0.4%
Top, M8 and M9 1.6 um every 10 um           3.20%       2.0%
Top, M8 and M9 2 um every 6 um              1.50%       2.0%
Top, the same and M7 every 2.5 um           1.44%       2.0%
==========================================  ==========  =================

The denser M7 gained little and would take routing tracks from the spine,
so it was not kept.

The layouts were rebuilt by ``make routed`` at commit 7348061 and signed off
whole with ``--record``. The partition gave SIGNOFF PASS with 0.340% on VDD
and 0.322% on VSS. The top passed every check but one::

  PASS  parasitics   3 of 3 items passed
  PASS  crossings    11 of 11 items passed
  PASS  gatesim      14 of 14 items passed
  PASS  ir           2 of 2 items passed
          drop/VDD 1.2563 % (at most 2), 8.79 mV at hold6055 (101.655, 629.37)
          drop/VSS 0.914 % (at most 2), 6.4 mV at u_chain0 (103.248, 41.877)
  PASS  levels       1 of 1 items passed
  FAIL  electrical   24 of 25 items passed
          fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[66]
  figures: ... power_mw=503.87 setup_slack_ns=0.029798 hold_slack_ns=0.012078

The scan input ports had no load when the flow buffered the ports, because
the chains are stitched after global placement. The other three top chains
got hold buffers at their inputs from repair, but chain 2 starts with the
TAP's falling-edge flops and needed none. The stitch was changed to give
every scan input port a buffer of its own (commit 7bca3b0).

The rebuilt partition then read 0.405% on VSS, at a macro clock buffer
beside the live table of tap 1 (``clock_macro_buffer_2``). The drop near the
tables moved with the placement, so the grid got more margin. IR runs of
candidate grids on that layout, with the sign-off's own IR script, powers and
sources, gave on VSS:

=====================================  ==========
Partition grid                         VSS drop
=====================================  ==========
M5 every 2.7 um, M6 every 2.7 um       0.41%
M6 every 1.8 um                        0.38%
M5 every 1.35 um                       0.37%
M5 every 1.35 um, M6 every 1.8 um      0.35%
M6 every 2.7 um, 0.544 um wide         0.41%
=====================================  ==========

Wider M6 straps changed nothing, so the drop lies below M6. The flow now
draws M5 every 1.35 um and M6 every 1.8 um (commit 43b1a4d). The routed
partition showed no router violation, and the whole run gave SIGNOFF PASS
with 0.318% on VDD and 0.304% on VSS.

In the top, repair after the clock tree took the new buffer on
``scan_in[66]`` out again. Marking it dont-touch in the stitch did not keep
it, and the changed placement left ``rx_in_data`` into ``u_chain0`` 76 ps
short of setup after the tree, because hold repair at the tree put four
buffers on each of those inputs. That attempt was dropped. The ECO stage now
buffers every input port that repair leaves driving logic straight
(commit ae097f9), which gave ``scan_in[66]`` and ``test_mode`` a buffer, and
nothing in the partition.

Final runs
~~~~~~~~~~

The layouts were built by ``make routed`` at commit ae097f9, and each level
was signed off whole with ``--record``, the partition first. Both give
SIGNOFF PASS::

  signoff run signoff/dpd_chain.toml --record
  PASS  slack        72 of 72 items passed
  PASS  ir           2 of 2 items passed
          drop/VDD 0.31843 % (at most 0.4), 2.23 mV at gen_tap[1].u_live_memory.gen_table.u_macro
          drop/VSS 0.30429 % (at most 0.4), 2.13 mV at gen_tap[1].u_live_memory.gen_table.u_macro
  figures: ... power_mw=62.306 setup_slack_ns=0.017934 hold_slack_ns=0.009806
  SIGNOFF PASS dpd_chain: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

  signoff run build/dpd_array/dpd_array.toml --record
  PASS  crossings    11 of 11 items passed
  PASS  electrical   25 of 25 items passed
  PASS  slack        78 of 78 items passed
  PASS  ir           2 of 2 items passed
          drop/VDD 1.512 % (at most 2), 10.6 mV at hold5937 (99.603, 0.27)
          drop/VSS 1.0973 % (at most 2), 7.68 mV at hold6012 (99.225, 0)
  PASS  drc          3 of 3 items passed
  PASS  levels       1 of 1 items passed
  figures: ... power_mw=505.27 setup_slack_ns=0.00728 hold_slack_ns=0.010215
  SIGNOFF PASS dpd_array: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Slack in ps by mode, setup at SS and hold at FF (the worse corner for hold
in every mode):

=======  ===========  ==========  ===========  ==========
Mode     Chain setup  Chain hold  Top setup    Top hold
=======  ===========  ==========  ===========  ==========
func     17.9         9.8         7.3          10.2
shift    4,629.5      9.8         787.7        10.2
capture  4,629.5      9.8         837.7        10.2
mbist    17.9         9.8         7.3          10.2
=======  ===========  ==========  ===========  ==========

The top's setup slack fell from 29.8 ps in the run at commit 7348061 to
7.3 ps. Its worst setup paths now run from ``rx_in_data`` into ``u_chain0``,
which carry the new port buffers and the hold buffers that repair put in
front of them, between a 440 ps input budget and a minimum budget of 0. This
input has the least room of any path in the top. The worst top drop now lies at hold buffers in the port
margin at the south edge, where the M9 straps end. The top's DRC deck ran on
240 of the die's 1,197 windows, and the partition's on 36 of 120.

Runs on the receive-bus rework
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The receive bus's hold padding moved into the partition and the top's hold
margin rose to 20 ps (``runs/closure.rst``). The layouts were built by
``make routed`` at commit 0361841, and each level was signed off whole with
``--record`` at commit d0cf1fb, which adds testbench runs and records only.
Both give SIGNOFF PASS::

  signoff run signoff/dpd_chain.toml --record
  PASS  slack        72 of 72 items passed
  PASS  mutants      2 of 2 items passed
  PASS  ir           2 of 2 items passed
  figures: ... power_mw=62.698 setup_slack_ns=0.017816 hold_slack_ns=0.009799
  SIGNOFF PASS dpd_chain: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

  signoff run build/dpd_array/dpd_array.toml --record
  PASS  slack        78 of 78 items passed
  PASS  mutants      2 of 2 items passed
  PASS  ir           2 of 2 items passed
          drop/VDD 1.1711 % (at most 2), 8.2 mV at output1012 (101.493, 627.75)
          drop/VSS 0.82014 % (at most 2), 5.74 mV at input89 (101.115, 2.16)
  figures: ... power_mw=508.17 setup_slack_ns=0.030191 hold_slack_ns=0.013485
  SIGNOFF PASS dpd_array: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The goals on the die area hold at both levels (10,660 um2 against 10,661, and
114,255 um2 against 114,256). Slack in ps by mode, setup at SS and hold at the
worst corner:

=======  ===========  ==========  ===========  ==========
Mode     Chain setup  Chain hold  Top setup    Top hold
=======  ===========  ==========  ===========  ==========
func     17.8         9.8         30.2         13.5
shift    4,623.2      9.8         788.4        13.5
capture  4,623.2      9.8         838.8        13.5
mbist    17.8         9.8         30.2         13.5
=======  ===========  ==========  ===========  ==========

The mutant check caught 29 of 30 and 19 of 20 in the partition and 30 of 30
and 20 of 20 in the top (``runs/mutants.rst``). The top's drop fell from
1.51% to 1.17% on VDD, since the receive bus's hold buffers in the south port margin,
where the old peak lay, are gone. The new peak lies at a port buffer on the
north edge. The DRC deck again ran on 240 of the top's 1,197 windows and
36 of the partition's 120.

What was not run
----------------

The register files have a typical view only, so their power, their share of
the static drop and every margin at a macro pin are estimates. The DRC deck
ran on a share of each die's windows, as the sign-off command draws them.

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

What was not run
----------------

The top has not been rerun on the partition's new grid, so its figures and
its ``levels`` check refer to the old partition layout. The flat timing run
and the final-netlist simulations also used the old partition layout.

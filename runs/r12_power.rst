Release 1.2: partition power by part
=====================================

The partition of release 1.1 draws 62.71 mW at the sign-off's workload, and
33.05 mW of it is the clock pins of its five register files. This record
splits the partition's power into its parts on two workloads, so that each
fix of release 1.2 can be sized from a measured figure. Both runs use the
sign-off's own power check on the final partition layout of release 1.1
(``build/dpd_chain/results/asap7/dpd_chain/eco1``), at its typical corner
(0.7 V, 25 C) and with the ``macro_mw`` of the locked limits. The runs were
made on 2026-12-24 from the work tree of commit 567377d.

Workloads
---------

The peak workload is the configuration's own ``[power] workload =
"test=workload"``, unchanged. It is the whole ``workload`` run of the
partition testbench (6,241 ns): reset, a table load and commit through the
register bus with the stream stopped, then the model vectors streamed every
cycle while the engine adapts in blocks that each end in a commit, and a
read-back of the shadow tables at the end.

The streaming workload is the testbench ``eco/r12/stream_tb.sv`` (top
``dpd_chain_stream_tb``). The ``full_scale`` run of the partition testbench
is not such a workload, because it writes MAG_SHIFT between segments, leaves
idle gaps, and loads, commits and adapts. The streaming testbench resets the
partition, loads ``tests/cases/full_scale_tables.hex`` in LOAD through the
register bus and commits it. It then streams the MAG_SHIFT 11 segment of
``full_scale_in.hex`` from an idle pipeline and compares its 83 outputs with
``full_scale_out.hex``, and goes on without a gap into random full-scale
samples, one in every cycle. The measured window is the 4,096 cycles between
the lines ``FIGURE stream_start_ns`` and ``FIGURE stream_end_ns`` (1083.8 ns
to 4418.0 ns), with no register access inside it. ``fb_valid`` stays low and
``fb_data`` changes in every cycle, as the aligner's output reaches every
chain in operation. The receive bus carries random words.

At every rising edge the testbench checks that each accepted sample gives
exactly one valid output 12 edges later with the data of the bench's model
(the ``dpd_bench_pkg`` arithmetic), and zero data with the valid low
otherwise. It also checks that ``s_axis_tx_tready`` stays high, that the
receive bus is registered once and that the register bus answers within two
to eight edges. After the window it reads STATE (idle, tables valid),
COMMIT_COUNT (1) and BLOCK_COUNT (0). It ends with BENCH PASS only when all
of these held and more outputs were checked than the window has cycles. With
a wrong expected latency in a scratch run it fails, for example with
``+latency=11``::

    MISMATCH cycle 1164: no dac sample for the input accepted at edge 1153

and with ``+latency=13``::

    MISMATCH cycle 1165: dac valid 1 data 00028000 with no input accepted at edge 1152

It passes in Verilator and in the simulator, and in the sign-off's bench
check on the sources of release 1.1 and on the release 1.2 sources as they
stand now (``--only design,bench``).

Running the measurement
-----------------------

``[power] workload`` takes a run name or plusargs of the design's own bench
only. A configuration with the streaming testbench as an ``[[extra_bench]]``
and ``workload = "stream=1"`` failed its power check after 139 s::

    error run: power.workload is plusargs, or one of the bench's runs: test=workload,
    test=rmw_hazard, test=full_scale, test=carrier_change, test=adapt_blocks, ...

The streaming run therefore uses a configuration of its own, which
``eco/r12/power_config.py`` writes from the release's configuration. It
changes exactly these keys and keeps every other key and table (files,
frozen, modes, macros, port budgets and the included limits with their
``macro_mw``):

=====================  =======================================================
Key                    Value in the streaming configuration
=====================  =======================================================
``name``               the configuration's name with ``-stream`` added
``design``             a copy of the design description whose ``bench`` is
                       ``dpd_chain_stream_tb`` with the bench package beside
                       the design's testbench and ``eco/r12/stream_tb.sv``,
                       run once with ``+stream_cycles=4096``
``power.workload``     ``"stream_cycles=4096"``
``power.from_ns``      ``"stream_start_ns"``
``power.to_ns``        ``"stream_end_ns"``
=====================  =======================================================

The generator compares the two parsed configurations, stops on any other
difference and runs ``signoff validate`` on the result. To measure a
release, name it in ``POWER_RELEASE`` (``eco1`` or ``r12``)::

    make -j2 r12-power-breakdown POWER_RELEASE=eco1

which runs the two power checks side by side and then the breakdown::

    signoff run signoff/dpd_chain-eco1.toml --only power -j 4 --out build/power/eco1-peak
    python3 eco/r12/power_config.py signoff/dpd_chain-eco1.toml --out build/power/config
    signoff run build/power/config/dpd_chain-eco1-stream.toml --only power -j 4 --out build/power/eco1-stream
    python3 scripts/power_breakdown.py build/power/eco1-peak --config signoff/dpd_chain-eco1.toml
    python3 scripts/power_breakdown.py build/power/eco1-stream --config build/power/config/dpd_chain-eco1-stream.toml

==========================  ==============  ==============  =========
Run, side by side           Power check     Whole command   Power
==========================  ==============  ==============  =========
``eco1-peak``, first        395 s           400 s           62.712 mW
``eco1-stream``, first      363 s           367 s           65.993 mW
``eco1-peak``, make         484 s           527 s (make)    62.712 mW
``eco1-stream``, make       449 s                           65.993 mW
==========================  ==============  ==============  =========

The make run shared the machine with other builds (load about 25), so its
checks took longer. Both runs gave the same figures twice, and the peak
figure equals release 1.1's record (runs/signoff.csv).

Breakdown method
----------------

``scripts/power_breakdown.py`` reads the run's ``power/instances.tsv``,
``activity/activity.tcl`` and ``report.json``, the final netlist beside the
configuration's DEF, the kit's typical Liberty and the ``macro_mw`` of the
configuration. It charges every instance to one part:

* A register file's ``rclk`` and ``wclk`` get the Liberty energy of the pin
  (1.345 pJ an edge, whatever the enables are) times the pin's transitions a
  second. The rest of the macro's power is its other pins and leakage, and
  ``macro_mw`` is added per instance as the sign-off adds it.
* The clock tree is traced from ``clk`` through buffers, inverters and clock
  gates. Buffers that drive a register-file clock pin are a row of their own.
* Flip-flops and latches are charged by their RTL path. In the memory
  wrappers ``raddr_q``, ``ren_q`` and ``rdata_q`` count with the read port
  and ``waddr_q``, ``wen_q`` and ``wdata_q`` with the write port.
* A combinational cell is charged to the units whose registers, macro pins
  or clock-gate enables it feeds through other combinational cells, evenly
  when there are several (1,632 cells, 0.52 mW at the peak). A cell that
  feeds only scan pins counts with the scan chains, and one that feeds only
  output pins counts with the registers that drive it.

The flip-flop clock-pin column is an estimate: the Liberty clock-pin energy
of each flip-flop, weighted by the states in its ``when`` conditions from the
run's duty cycles, at a slew of 20 ps, since the run leaves no slews behind.
On the flip-flops whose other pins never toggle, whose power is their clock
pin alone, the estimate is within 2.9% (181 flip-flops at the peak, 721 in the
stream window). The script stops with a non-zero exit when an instance
cannot be assigned or when the parts differ from the run's ``power_mw`` by
more than 0.5%. On a copy of the run with ``power_mw`` raised by 1% it
printed ``FAIL: the parts add up to 62.712 mW against the run's 63.339 mW
(0.99%)``, and with an extra instance of no known unit ``FAIL: 1 instances
could not be assigned to a part``. The flip-flop and combinational sums
(9.752 and 10.415 mW at the peak) equal the run's ``sequential_power_mw`` and
``combinational_power_mw``, and the clock tree (3.149 mW) its
``clock_power_mw``.

Results on release 1.1
----------------------

Peak workload, run folder ``build/power/eco1-peak``, 2026-12-24:

===============================================  ==========  =============  =============  ======
Part, mW                                         Flip-flops  FF clock pins  Combinational   Total
===============================================  ==========  =============  =============  ======
loop-delay memory rclk                                                                      3.305
loop-delay memory wclk                                                                      3.305
shadow table 0 rclk                                                                         3.305
shadow table 0 wclk                                                                         3.305
shadow table 1 rclk                                                                         3.305
shadow table 1 wclk                                                                         3.305
live table 0 rclk                                                                           3.305
live table 0 wclk                                                                           3.305
live table 1 rclk                                                                           3.305
live table 1 wclk                                                                           3.305
register files, other pins and leakage                                                      0.747
register files, macro_mw added                                                              5.600
clock buffers driving register-file clock pins                                              0.195
clock tree buffers and inverters                                                            2.952
clock gates                                                                                 0.002
u_input (dpd_chain_input)                             0.098          0.043          0.058   0.156
u_predistorter (dpd_predistorter)                     3.169          1.744          4.225   7.394
u_bin_update (dpd_bin_update)                         3.530          2.413          3.520   7.050
u_loop_delay (dpd_loop_delay)                         0.245          0.146          0.137   0.382
u_commit_sequencer (dpd_commit_sequencer)             0.043          0.041          0.001   0.043
u_table_control (dpd_table_control)                   0.091          0.089          0.003   0.094
u_register_bank (dpd_register_bank)                   0.275          0.269          0.050   0.326
u_rx_stage (dpd_rx_stage)                             0.724          0.360          1.402   2.126
loop-delay memory wrapper, read port registers        0.136          0.098          0.018   0.155
loop-delay memory wrapper, write port registers       0.150          0.098          0.161   0.311
shadow table 0 wrapper, read port registers           0.156          0.097          0.015   0.171
shadow table 0 wrapper, write port registers          0.140          0.097          0.155   0.295
shadow table 1 wrapper, read port registers           0.154          0.097          0.013   0.168
shadow table 1 wrapper, write port registers          0.143          0.097          0.175   0.318
live table 0 wrapper, read port registers             0.207          0.098          0.029   0.236
live table 0 wrapper, write port registers            0.135          0.098          0.101   0.237
live table 1 wrapper, read port registers             0.203          0.098          0.016   0.219
live table 1 wrapper, write port registers            0.138          0.097          0.100   0.238
BIST engines, five wrappers                           0.001          0.001          0.148   0.149
scan chains (lockup latches, scan-only buffers)       0.014          0.008          0.086   0.100
fill, tap and decap cells                                                                   0.000
Sum of the parts                                                                           62.712
Run power_mw                                                                               62.712
===============================================  ==========  =============  =============  ======

Streaming workload, run folder ``build/power/eco1-stream``, 2026-12-24:

===============================================  ==========  =============  =============  ======
Part, mW                                         Flip-flops  FF clock pins  Combinational   Total
===============================================  ==========  =============  =============  ======
loop-delay memory rclk                                                                      3.305
loop-delay memory wclk                                                                      3.305
shadow table 0 rclk                                                                         3.305
shadow table 0 wclk                                                                         3.305
shadow table 1 rclk                                                                         3.305
shadow table 1 wclk                                                                         3.305
live table 0 rclk                                                                           3.305
live table 0 wclk                                                                           3.305
live table 1 rclk                                                                           3.305
live table 1 wclk                                                                           3.305
register files, other pins and leakage                                                      0.727
register files, macro_mw added                                                              5.600
clock buffers driving register-file clock pins                                              0.195
clock tree buffers and inverters                                                            2.952
clock gates                                                                                 0.002
u_input (dpd_chain_input)                             0.098          0.043          0.058   0.156
u_predistorter (dpd_predistorter)                     3.408          1.741          4.942   8.349
u_bin_update (dpd_bin_update)                         4.370          2.384          5.585   9.955
u_loop_delay (dpd_loop_delay)                         0.245          0.146          0.136   0.382
u_commit_sequencer (dpd_commit_sequencer)             0.042          0.042          0.000   0.042
u_table_control (dpd_table_control)                   0.091          0.091          0.000   0.091
u_register_bank (dpd_register_bank)                   0.274          0.274          0.001   0.275
u_rx_stage (dpd_rx_stage)                             0.724          0.360          1.404   2.128
loop-delay memory wrapper, read port registers        0.137          0.098          0.019   0.155
loop-delay memory wrapper, write port registers       0.150          0.098          0.161   0.311
shadow table 0 wrapper, read port registers           0.111          0.105          0.024   0.135
shadow table 0 wrapper, write port registers          0.122          0.103          0.087   0.209
shadow table 1 wrapper, read port registers           0.113          0.105          0.021   0.134
shadow table 1 wrapper, write port registers          0.127          0.103          0.092   0.219
live table 0 wrapper, read port registers             0.228          0.098          0.033   0.261
live table 0 wrapper, write port registers            0.105          0.106          0.000   0.105
live table 1 wrapper, read port registers             0.222          0.098          0.019   0.241
live table 1 wrapper, write port registers            0.105          0.106          0.000   0.106
BIST engines, five wrappers                           0.000          0.000          0.109   0.110
scan chains (lockup latches, scan-only buffers)       0.015          0.009          0.093   0.108
fill, tap and decap cells                                                                   0.000
Sum of the parts                                                                           65.993
Run power_mw                                                                               65.993
===============================================  ==========  =============  =============  ======

=======================================  ========  =========
Part, mW                                 Peak      Streaming
=======================================  ========  =========
Register-file clock pins                 33.047    33.047
Register files, other pins and leakage   0.747     0.727
``macro_mw`` added                       5.600     5.600
Clock tree and clock gates               3.149     3.149
Flip-flops (clock pins 6.09 and 6.11)    9.752     10.689
Combinational cells                      10.415    12.782
Partition                                62.712    65.993
=======================================  ========  =========

The streaming workload draws more than the sign-off's, because the sign-off
averages its whole run, including about 2,500 cycles of table load and
read-back with the stream stopped (``s_axis_tx_tvalid`` is high 84% of the
run), while the stream window has a full-scale sample in every cycle. The
bin-update engine draws 9.96 mW while streaming without ADAPT, more than at
the peak, since its pipeline runs on the full-scale reference and on the
changing ``fb_data`` in every cycle whether it issues updates or not.

What gating saves
-----------------

A clock gate that opens a register-file port only in its access cycles
leaves that clock pin one pulse in each cycle with the port's enable high.
The duty of ``ren_in`` and ``wen_in`` at the macro pins, which carry the
functional, commit and BIST accesses, gives the estimate below. It leaves out
the gates' own power and any change in the clock tree.

==========================  =========  ==============  ===========  ================
Port                        Peak duty  Peak saved, mW  Stream duty  Stream saved, mW
==========================  =========  ==============  ===========  ================
loop-delay memory ``rclk``  0.499      1.657           0.500        1.652
loop-delay memory ``wclk``  0.499      1.657           0.500        1.652
shadow table 0 ``rclk``     0.511      1.615           0.000        3.305
shadow table 0 ``wclk``     0.403      1.973           0.000        3.305
shadow table 1 ``rclk``     0.511      1.615           0.000        3.305
shadow table 1 ``wclk``     0.403      1.973           0.000        3.305
live table 0 ``rclk``       0.839      0.533           1.000        0.000
live table 0 ``wclk``       0.100      2.974           0.000        3.305
live table 1 ``rclk``       0.839      0.533           1.000        0.000
live table 1 ``wclk``       0.100      2.974           0.000        3.305
Sum                                    17.503                       23.133
==========================  =========  ==============  ===========  ================

The port gates alone would take the peak from 62.71 to about 45.2 mW,
against the goal of 57.0 mW, and the stream from 65.99 to about 42.9 mW, 65%
of release 1.1 against the goal of 70%. The live read ports are read in every
streaming cycle and save nothing there. The loop-delay memory is written and
read every second cycle in every state, so its gates save half its clock.

The further units, read from the tables:

* ``u_bin_update`` (1,706 flip-flops) draws 9.96 mW streaming, of which
  2.38 mW is clock pins. Gated outside ADAPT its registers hold, so the
  logic they drive stops too, and nearly all of the 9.96 mW is saved while
  streaming. At the peak the table state register shows ADAPT in about half
  of the run, so roughly half of its 7.05 mW would be saved there. This is
  the largest further saving and pays.
* The memory wrappers' port registers have no enable. Gated with their own
  port, the shadow wrappers' registers (0.70 mW streaming, 0.42 mW of it
  clock pins) and the live write-port registers (0.21 mW) would stop while
  streaming.
* ``u_register_bank`` holds its settings and draws 0.27 mW, all clock pins,
  on both workloads. A gate open only for a bus write saves nearly all of
  it.
* ``u_commit_sequencer`` draws 0.04 mW and ``u_table_control`` 0.09 mW. A
  gate outside COMMIT saves at most 0.04 mW, which does not pay for its
  enable and its gating checks.
* ``u_loop_delay`` (0.38 mW) and the loop-delay memory serve only the
  engine. Stopping its writes outside ADAPT would save about 3.7 mW more
  while streaming, but the reference must then refill for ``LOOP_DELAY``
  cycles before the first update. That changes the function and is not part
  of the port gate.
* ``u_predistorter`` (8.35 mW streaming), ``u_rx_stage`` (2.13 mW) and
  ``u_input`` work in every cycle and gain nothing from gating.
* The clock tree's leaf buffers (2.95 mW) drive all 4,514 flip-flops. A
  gate at the root of a unit's branch also stops that branch's buffers, so
  gating the engine could save a share of this row too. How much depends on
  the tree that the release 1.2 layout builds.

Not done or unchecked
---------------------

The release 1.2 runs wait for its layout
(``build/dpd_chain/results/asap7/dpd_chain/r12``). The gating figures above
are estimates from release 1.1's activity and must be replaced by the
breakdown of those runs (``make -j2 r12-power-breakdown``). The flip-flop
clock-pin column rests on a fixed slew and is within 3% on the flip-flops
that could be checked. The peak share of ADAPT is read from the duty of the
state register's bits and is approximate. The register-file figures rest on
the kit's typical-only model and are estimates, as every register-file
figure of this project is. Glitch power is not counted by the sign-off's
power check.

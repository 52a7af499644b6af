Flat timing of the array
========================

The array is signed off one level at a time. The top is timed through the
partition's timing view, so its sign-off sees neither the paths inside the
partitions nor the partitions' registers in its clock figures. The flat run
times the whole hierarchy at once: the top's final netlist with each of
``u_chain0`` to ``u_chain7`` linked to the partition's own final netlist, the
top's SPEF, and the partition's SPEF read once for every instance
(``read_spef -path u_chainK``). Each mode is read from the top's own
constraints, so the partitions' internal paths are timed from the top's
clocks. You run it with::

    make flat-timing

This starts ``scripts/flat_timing.tcl`` in OpenSTA (``sta``) once for every
mode (func, shift, capture, mbist) and corner (SS, FF), four sessions at a
time, one corner a session. Setup is checked at SS, hold at SS and FF. Each
session writes its log, a summary, the worst paths in full and the clock
arrival of every flip-flop to ``build/checks/flat``, and prints one line such
as::

    flat_timing: func FF setup not checked, hold worst -3.2 TNS -111.8 (94 failing), 81356 endpoints, ...

A session stops with exit 1 when a file is missing, when the linker makes a
black box of any cell or module, when a SPEF cannot be read, or when a driver
with a load is left without parasitics. It exits with 2 when setup or hold is
missed. The target fails when any session fails.

How the run is set up
---------------------

The constraints are read before the parasitics, because a load that is set
after a SPEF is timed wrongly until the SPEF is read again. The clock tree is
marked as built, so the port budgets count from the register nearest the mean
clock arrival. In the flat run that mean covers the partitions' registers as
well as the top's, whereas the top's own sign-off counts its own registers
only. The two means differ by the partitions' offsets in
the clock arrival table below, a few picoseconds in this run.

The linked design holds 252,262 instances with 38,907 registers (2,579 in
the top, 4,519 in each partition). Every driver with a load is annotated, and
149 unused half-adder outputs have no wire. A session took 9 minutes at FF and 19 at SS
on one thread.

Results
-------

Slack in ps, from ``make -f scripts/checks.mk BUILD=build flat-timing`` on
2026-12-23 between 16:48 and 17:35 UTC, on the layouts that ``make routed``
built at commit 0361841 (the receive-bus rework of ``runs/closure.rst``).
The sessions are named MODE_CORNER in ``build/checks/flat``. Every session
passed.

=======  ======  =========  ==========  =========  =======
Mode     Corner  Setup      Hold worst  Endpoints  Failing
=======  ======  =========  ==========  =========  =======
func     SS      14.1       27.1        81,378     0
func     FF      187.7      10.2        81,378     0
shift    SS      770.0      27.1        81,366     0
shift    FF      884.5      9.8         81,366     0
capture  SS      851.7      27.1        81,366     0
capture  FF      895.9      9.8         81,366     0
mbist    SS      14.1       27.1        81,378     0
mbist    FF      187.7      10.2        81,378     0
=======  ======  =========  ==========  =========  =======

Setup is judged at SS and hold at both corners. The functional and BIST
modes are read from constraints that differ only in their comments, and
their figures agree to the picosecond.

Worst paths
-----------

The worst setup path of the array lies inside every partition alike, from
``u_input.x_data[2]`` to ``u_predistorter.u_quantizer.square_i_low[19]``
(14.1 ps at SS), close to the partition's own 17.8 ps at sign-off. The
receive bus input, which the earlier layouts left at 3.3 ps, now has 26.0 ps.
The worst hold path is ``s_axis_tx_tdata[149]`` into
``u_chain5/u_input.x_data[9]`` in the shift and capture modes at FF (9.8 ps),
a port path whose budget counts from the register nearest the mean clock
arrival, and the flat mean includes the partitions' registers.

Worst path of each group, slack in ps (setup and hold at SS from
``func_SS``, hold at FF from ``func_FF``):

======================================  ==========  ==========  ==========
Group                                   Setup SS    Hold SS     Hold FF
======================================  ==========  ==========  ==========
Top register to partition register      166.4       93.3        44.2
Partition register to top register      142.9       143.1       53.8
Top port to partition register          26.0        45.0        16.4
Partition register to top port          95.7        161.7       73.7
Spine, top register to top register     30.6        46.4        12.5
Receive bus, u_chainK to K+1            311.1       229.8       105.3
Inside a partition                      14.1        27.1        10.2
======================================  ==========  ==========  ==========

Clock arrival and trunk balance
-------------------------------

The trunk reaches each partition's clock pin early by the partition's own
insertion delay, so that the partitions' registers are clocked with the
top's. Arrivals of ``clk`` at flip-flops, midway between early and late, in
ps, from ``make -f scripts/checks.mk BUILD=build measure``, which reads the
arrival files of this run:

========  =========  ==============  =======  =========  ==============  =======  =========
Level     Registers  SS range        SS mean  SS offset  FF range        FF mean  FF offset
========  =========  ==============  =======  =========  ==============  =======  =========
Top       2,152      353.0 to 365.9  358.1               212.1 to 222.8  216.5
u_chain0  4,519      359.3 to 382.9  365.3    +7.2       208.9 to 225.9  216.8    +0.3
u_chain1  4,519      355.3 to 378.9  361.3    +3.2       205.2 to 222.2  213.2    -3.3
u_chain2  4,519      355.2 to 378.8  361.3    +3.2       205.2 to 222.2  213.2    -3.3
u_chain3  4,519      355.0 to 378.6  361.1    +3.0       202.8 to 219.8  210.8    -5.7
u_chain4  4,519      365.1 to 388.8  371.2    +13.1      204.9 to 221.9  212.9    -3.6
u_chain5  4,519      364.7 to 388.3  370.7    +12.6      204.6 to 221.6  212.6    -3.9
u_chain6  4,519      365.0 to 388.7  371.1    +13.0      211.5 to 228.5  219.5    +3.0
u_chain7  4,519      365.3 to 388.9  371.3    +13.2      211.7 to 228.7  219.7    +3.2
========  =========  ==============  =======  =========  ==============  =======  =========

The offset is a level's mean less the top's mean. The partitions' registers
lie +3.0 to +13.2 ps from the top's at SS and -5.7 to +3.2 ps at FF, inside
the 40.7 ps (5% of the period) that the sign-off allows for registers on port
paths. The partitions' own insertion delay, from the clock root buffer to the
mean register, is 170.5 to 170.7 ps at SS, in the expected 150 to 250 ps. The
mean insertion delay of the array is 366.2 ps at SS and 214.9 ps at FF. It
is about 37 ps longer at SS than on the earlier layouts (321.4 ps at the
top's registers then, 358.1 ps now). The tree builder made a different tree
on the new placement, and the top's tree now puts one buffer in front of each
partition's clock pin to split the hold slack at the edge ports evenly
(``flow/post_cts.tcl``). The longer insertion was not traced further, since
setup and hold are met with it.

What failed or was not checked
------------------------------

* Nothing failed in this run.
* In shift and capture mode 1,336 registers see no clock edge in OpenSTA,
  because their clock gates have an enable held at 1 by case analysis. Their
  paths are not timed here. They are timed by the partition's own sign-off.
* Both levels use the flow's SPEF of the ECO layouts, not the sign-off
  command's own extraction.
* The register files have a typical view only, so every margin at a macro pin
  is an estimate.

The script was seen to fail on three bad inputs. A copy of the partition's
netlist with one ``BUFx4_ASAP7_75t_R`` renamed to ``NOSUCHBUF_ASAP7_75t_R``
stopped with ``func SS FAIL: cannot link dpd_array`` after the linker's
warning that it made a black box, and exit 1. A partition SPEF path that did
not exist stopped with ``cannot read build/checks/bad/missing.spef`` and
exit 1. The annotation check stopped the first complete sessions on 149
drivers, which turned out to be unused half-adder outputs with no load, and
now passes over drivers without a load. The sessions with a hold miss exited with 2.

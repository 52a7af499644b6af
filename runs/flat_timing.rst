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
2026-12-23 between 13:37 and 14:16 UTC, on the layouts that ``make routed``
built at commit ae097f9 (the layouts of the final whole sign-off runs). The
sessions are named MODE_CORNER in ``build/checks/flat``. Every session
passed.

=======  ======  =========  ==========  =========  =======
Mode     Corner  Setup      Hold worst  Endpoints  Failing
=======  ======  =========  ==========  =========  =======
func     SS      3.3        27.1        81,379     0
func     FF      192.8      4.7         81,379     0
shift    SS      790.0      27.1        81,367     0
shift    FF      884.2      10.1        81,367     0
capture  SS      834.4      27.1        81,367     0
capture  FF      899.2      10.1        81,367     0
mbist    SS      3.3        27.1        81,379     0
mbist    FF      192.8      4.7         81,379     0
=======  ======  =========  ==========  =========  =======

Setup is judged at SS and hold at both corners. The functional and BIST
modes are read from constraints that differ only in their comments, and
their figures agree to the picosecond.

Worst paths
-----------

The worst setup path of the array runs from the ``rx_in_data`` ports into
the receive bus stage of ``u_chain0`` (``rx_in_data[79]``, 3.3 ps at SS). It
carries the top's port buffer and the hold buffers that repair put in front
of it, within the 440 ps input budget. The top's own sign-off gives this path
7.3 ps through the partition's view. The worst hold path is an observation
input into the aligner (``s_axis_obs_tdata[27]`` to
``u_aligner.current_q[11]``, 4.7 ps at FF). Both are port paths, whose
budgets count from the register nearest the mean clock arrival, and the
flat mean includes the partitions' registers.

Worst path of each group, slack in ps (setup and hold at SS from
``func_SS``, hold at FF from ``func_FF``):

======================================  ==========  ==========  ==========
Group                                   Setup SS    Hold SS     Hold FF
======================================  ==========  ==========  ==========
Top register to partition register      101.8       123.8       51.2
Partition register to top register      176.2       115.4       43.2
Top port to partition register          3.3         59.7        8.3
Partition register to top port          103.3       135.4       68.5
Spine, top register to top register     36.4        29.3        10.3
Receive bus, u_chainK to K+1            355.6       171.8       75.4
Inside a partition                      14.2        27.1        10.1
======================================  ==========  ==========  ==========

The worst setup path inside every partition alike runs from
``u_input.x_data[3]`` to ``u_predistorter.u_quantizer.square_i_low[18]``
(14.2 ps), close to the partition's own 17.9 ps at sign-off.

Clock arrival and trunk balance
-------------------------------

The trunk reaches each partition's clock pin early by the partition's own
insertion delay, so that the partitions' registers are clocked with the
top's. The flat run confirms this. Arrivals of ``clk`` at flip-flops, midway
between early and late, in ps (from ``func_SS`` and ``func_FF``):

========  =========  ==============  =======  =========  ==============  =======  =========
Level     Registers  SS range        SS mean  SS offset  FF range        FF mean  FF offset
========  =========  ==============  =======  =========  ==============  =======  =========
Top       2,152      317.8 to 326.5  321.4               190.6 to 205.9  196.2
u_chain0  4,519      314.1 to 338.2  320.4    -1.0       188.9 to 205.5  196.5    +0.3
u_chain1  4,519      315.8 to 339.8  322.0    +0.6       187.2 to 203.9  194.8    -1.4
u_chain2  4,519      314.3 to 338.4  320.6    -0.8       189.1 to 205.7  196.7    +0.5
u_chain3  4,519      311.4 to 335.4  317.7    -3.7       181.8 to 198.4  189.4    -6.8
u_chain4  4,519      311.9 to 335.9  318.1    -3.3       185.2 to 201.9  192.8    -3.4
u_chain5  4,519      311.2 to 335.2  317.4    -4.0       183.4 to 200.0  191.0    -5.2
u_chain6  4,519      309.5 to 333.5  315.8    -5.6       185.8 to 202.4  193.4    -2.8
u_chain7  4,519      311.7 to 335.8  318.0    -3.4       188.1 to 204.8  195.7    -0.5
========  =========  ==============  =======  =========  ==============  =======  =========

The offset is a level's mean less the top's mean. The balance holds. The
partitions' registers lie -5.6 to +0.6 ps from the top's at SS and -6.8 to
+0.5 ps at FF, well inside the 40.7 ps (5% of the period) that the sign-off
allows for registers on port paths. The partitions' own insertion delay, from
the clock root buffer to the mean register, is 168.6 to 172.2 ps at SS, which
lies in the expected 150 to 250 ps. All flip-flops of the array lie between
309.5 and 339.8 ps at SS and between 181.8 and 205.9 ps at FF. The figures come
from ``make measure``, which reads the arrival files of this run.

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

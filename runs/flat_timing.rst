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
only. At FF the flat mean is 204.3 ps against 211.9 ps for the top's
registers alone, so every port budget starts about 7.6 ps earlier than at
sign-off. This makes the flat run's hold at the input ports about 7.6 ps
harder and its hold at the outputs as much easier.

The linked design holds 252,262 instances with 38,907 registers (2,579 in
the top, 4,519 in each partition). Every driver with a load is annotated, and
149 unused half-adder outputs have no wire. A session took 9 minutes at FF and 19 at SS
on one thread.

Results
-------

Slack in ps, from ``make -f scripts/checks.mk flat-timing`` on 2026-12-23
between 08:16 and 09:01 UTC, with single sessions run again by their own
target (such as ``make -f scripts/checks.mk build/checks/flat/func_SS.log``).
The sessions are named MODE_CORNER in ``build/checks/flat``. Endpoints counts
every timing check.

=======  ======  =========  =========  ==========  ========  =========  =======
Mode     Corner  Setup      Setup TNS  Hold worst  Hold TNS  Endpoints  Failing
=======  ======  =========  =========  ==========  ========  =========  =======
func     SS      16.6       0          26.9        0         81,356     0
func     FF      (not       (not       -3.2        -111.8    81,356     94 hold
                 checked)   checked)
shift    SS      872.3      0          26.9        0         81,345     0
shift    FF      (not       (not       3.0         0         81,345     0
                 checked)   checked)
capture  SS      not run    not run    not run     not run   not run    
capture  FF      (not       (not       3.0         0         81,345     0
                 checked)   checked)
mbist    SS      16.6       0          26.9        0         81,356     0
mbist    FF      (not       (not       -3.2        -111.8    81,356     94 hold
                 checked)   checked)
=======  ======  =========  =========  ==========  ========  =========  =======

The functional and BIST modes are read from constraints that differ only in
their comments, and their figures agree to the picosecond.

Worst paths
-----------

The worst hold path of the whole array is at FF, from the ``rx_in_data``
ports into the receive bus stage of ``u_chain0``, in the functional and BIST
modes (from ``func_FF_paths.rpt``)::

  Startpoint: rx_in_data[12] (input port clocked by clk)
  Endpoint: u_chain0/u_rx_stage.rx_out_data[12]$_DFF_P_
                        184.9  184.9   clock network delay (propagated)
                          0.0  184.9 v input external delay
       1    7.2   23.6   19.0  205.2 v u_chain0/input147/Y (BUFx2_ASAP7_75t_R)
       1    0.5    5.4   21.4  226.6 v u_chain0/hold4510/Y (BUFx2_ASAP7_75t_R)
       1    0.6    5.0   11.7  238.3 v u_chain0/hold4511/Y (BUFx2_ASAP7_75t_R)
                        225.0  225.0   clock network delay (propagated)
                               -3.2   slack (VIOLATED)

All 94 failing endpoints are ``rx_in_data`` bits into ``u_chain0``. The top's
sign-off gave this port 6.6 ps through the partition's fast view. The flat run
counts the port's minimum delay of 0 from a register 7.6 ps earlier (see
above), which accounts for most of the difference. The input has only its
hold margin on either side, because the port lies on the partition pin at
the die's south edge and the receive bus register stands right behind it.
In shift and capture mode the same path has 3.0 ps.

Worst path of each group, slack in ps (setup and hold at SS from
``func_SS``, hold at FF from ``func_FF``):

======================================  ==========  ==========  ==========
Group                                   Setup SS    Hold SS     Hold FF
======================================  ==========  ==========  ==========
Top register to partition register      123.3       142.5       61.9
Partition register to top register      168.4       174.6       60.0
Top port to partition register          120.6       31.4        -3.2
Partition register to top port          120.2       114.9       50.3
Spine, top register to top register     32.5        28.5        9.8
Receive bus, u_chainK to K+1            376.6       173.2       67.4
Inside a partition                      16.6        26.9        9.8
======================================  ==========  ==========  ==========

The worst setup path is inside every partition alike, from
``u_bin_update.reference_tap[1][14]`` to
``u_bin_update.g_tap[1].u_term.iq_low[23]``, with the same 16.6 ps that the
partition has on its own at sign-off. The receive bus between neighbours has
at least 376.6 ps of setup (``u_chain3`` to ``u_chain4``) and 67.4 ps of hold
at FF. The worst spine path is in the aligner (``u_aligner.ii_low[1]`` to
``u_aligner.rotated_i[16]``, 32.5 ps), and the worst hold inside the top and
inside a partition is 9.8 ps at FF on a scan input
(``u_predistorter.g_tap[0].u_interpolator.gain[8]/SI``).

Clock arrival and trunk balance
-------------------------------

The trunk reaches each partition's clock pin early by the partition's own
insertion delay, so that the partitions' registers are clocked with the
top's. The flat run confirms this. Arrivals of ``clk`` at flip-flops, midway
between early and late, in ps (from ``func_SS`` and ``func_FF``):

========  =========  ==============  =======  =========  ==============  =======  =========
Level     Registers  SS range        SS mean  SS offset  FF range        FF mean  FF offset
========  =========  ==============  =======  =========  ==============  =======  =========
Top       2,152      329.2 to 337.6  332.6               205.6 to 217.2  211.9
u_chain0  4,519      339.1 to 373.2  343.5    +10.9      201.1 to 221.4  208.1    -3.8
u_chain1  4,519      336.8 to 370.9  341.2    +8.6       198.8 to 219.1  205.8    -6.1
u_chain2  4,519      331.8 to 365.9  336.1    +3.5       190.8 to 211.1  197.8    -14.1
u_chain3  4,519      333.6 to 367.7  338.0    +5.3       192.6 to 212.9  199.6    -12.3
u_chain4  4,519      335.4 to 369.4  339.7    +7.1       197.8 to 218.1  204.8    -7.1
u_chain5  4,519      335.7 to 369.8  340.0    +7.4       198.2 to 218.5  205.2    -6.7
u_chain6  4,519      333.8 to 367.9  338.2    +5.6       196.9 to 217.2  203.9    -8.0
u_chain7  4,519      336.1 to 370.1  340.4    +7.8       199.1 to 219.4  206.0    -5.8
========  =========  ==============  =======  =========  ==============  =======  =========

The offset is a level's mean less the top's mean. The balance holds. The
partitions' registers are 3.5 to 10.9 ps later than the top's at SS and 3.8 to 14.1 ps earlier at FF, well inside the 40.7 ps (5% of
the period) that the sign-off allows for registers on port paths. The
partitions' own insertion delay, from the clock root buffer to the mean
register, is 173.3 to 173.7 ps at SS, which lies in the expected 150 to
250 ps. All flip-flops of the array lie between 329.2 and 373.2 ps at SS and
between 190.8 and 221.4 ps at FF. The top's clock divider register
(258.1 ps at SS, 166.7 ps at FF) is left out, because its output is the source of
``axi_clk``.

What failed or was not checked
------------------------------

* Hold at FF fails in the functional and BIST modes by up to 3.2 ps on
  ``rx_in_data`` into ``u_chain0`` (94 endpoints). The part of it that comes
  from the mean clock arrival of the flat run is explained above. The figure
  stands until the top's sign-off or a hold buffer on those bits settles it.
* Capture at SS was not run to the end. Its session was stopped because
  OpenSTA reads the script as it runs and the script was changed under it.
  Shift at SS first stopped on the registers without a clock edge (below),
  and passed in its second session. Setup and hold of capture at SS rest on
  the levels' own sign-off.
* In shift and capture mode 1,336 registers see no clock edge in OpenSTA, because their
  clock gates have an enable held at 1 by case analysis. Their paths are not timed here. They are
  timed by the partition's own sign-off.
* Both levels use the flow's SPEF of the ECO layouts. The partition's own
  sign-off extraction was still being written when these sessions ran.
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

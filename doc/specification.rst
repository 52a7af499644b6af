=====================================
Transmit predistortion array
=====================================

The array predistorts the eight transmit chains of an 8T8R radio unit. It is
built in ASAP7 for a 1228.8 MHz core clock as eight identical hardened
partitions, ``dpd_chain``, and a top level, ``dpd_array``. The partitions
``u_chain0`` (south) to ``u_chain7`` (north) stand in one column, and the top's
logic lies in a spine along the west side of that column. Each partition takes
one complex sample per cycle on its own AXI4-Stream input and writes one
predistorted sample per cycle to the DAC interface. The top aligns the samples
of the single observation receiver, trains one chain at a time, and holds the
AXI4-Lite slave, the TAP and the memory BIST controller. The receive path's
256-bit bus passes through every partition from south to north with one
register stage in each.

Every port and register is specified in *Ports and registers*.

Partition data flow
===================

The predistorter is a memory lookup model with ``NUM_TAPS`` taps::

    y(n) = sum over m = 0 .. NUM_TAPS-1 of  G_m(n-m) * x(n-m)

where ``G_m(n-m)`` is the interpolated complex gain of tap ``m`` at the bin of
``x(n-m)``. ``NUM_TAPS`` is 2, and with it every partition contains five
macros (see Memory taps and macro count).

=====================  ===================================================================
Unit                   Function
=====================  ===================================================================
Input stage            Registers ``s_axis_tx_*`` at the west pins and drives the ready
Magnitude quantizer    Forms the 28-bit squared magnitude in two stages and gives a 6-bit
                       bin and a 10-bit fraction after the ``MAG_SHIFT`` shift
Tap delay line         Gives tap ``m`` the sample, bin and fraction of ``m`` cycles earlier
Live table read        Reads every tap's live table in one cycle, each at its own bin
Interpolator           Forms gain plus fraction times slope for every tap
Tap multiply and sum   Multiplies each tap's gain by its sample and sums the taps exactly
Output stage           Rounds, saturates and registers ``m_axis_dac_*`` at the east pins,
                       and loads zero data whenever it loads a low valid
Loop-delay memory      Delays every cycle's input and valid bit by ``LOOP_DELAY`` cycles
                       to form the reference
Bin-update engine      Adapts the shadow tables by per-bin LMS, one read-modify-write per
                       tap and cycle
Table controller       Holds the table state, the register bank, the commit sequencer and
                       the tables-valid flag
Memory BIST engines    Run March C- on each macro, one engine behind every wrapper
Receive bus stage      Registers the 257 bits of ``rx_in_*`` once onto ``rx_out_*``
=====================  ===================================================================

Every multiplier has two pipeline stages, and the add that follows a multiply
sits in its second stage. Every macro input comes straight from a register in
the memory wrapper through the BIST multiplexer, and the first register after a
macro output has no logic in front of it. A table read therefore takes two
cycles, the macro's own clock edge and the read-data register.

Stream pipeline
---------------

Edges are counted from the edge E0 at which the input register accepts a
sample.

=======================================================  ========  ======
Stage                                                    Edges     Cycles
=======================================================  ========  ======
Input register                                           E0        1
Squared magnitude                                        E1, E2    2
Shift, clamp and bin into the live read port register    E3        1
Table read, macro clock edge                             E4        1
Table read, read-data register                           E5        1
Interpolation (16x10 multiply and add)                   E6, E7    2
Complex multiply                                         E8, E9    2
Tap sum                                                  E10       1
Round, saturate and output register                      E11       1
Total                                                              12
=======================================================  ========  ======

The stream latency is therefore 12 cycles against the requirement of at most
13. The rule by which a testbench measures it is given in *Ports and
registers* (Stream interfaces).

The DAC interface takes a word from ``m_axis_dac_tdata`` in every cycle and
has no valid input. The output stage therefore loads zero into its 32 data
registers at every edge at which its valid register loads zero, reset
included, so that the data and the valid stay aligned. The DAC then receives
zero during a core reset, while the tables are not valid, in cycles without
an accepted sample, and in TEST and the cycles of a drain that carry no valid
sample. The zeroing term is formed from the two validity registers of the
tap-sum stage, so it adds no pipeline stage. Release 1.0 loaded the rounded
sum in every cycle and left the data undefined while the valid was low, and
the DAC converted whatever the output register held. The rule, with its exact
timing around a reset and in scan, is given in *Ports and registers* (Stream
interfaces).

Other pipelines
---------------

===========================  ==================================================================
Path                         Stages
===========================  ==================================================================
Bin-update engine            Input registers at edge 0, the bin in the shadow read port
                             register at 4, macro read at 5, read-data register at 6 (the
                             update term is ready by then), saturating add with the bypass
                             between 6 and 7, write port register at 7, macro write at 8
Loop-delay memory            Two samples with their valid bits per 64-bit word, one write
                             and one read every two cycles, ``LOOP_DELAY`` cycles from the
                             input register to the engine's reference input
Commit sequencer             Shadow reads of bins 0 to 63 in consecutive cycles, each word
                             presented as the live write of its bin when the read data
                             arrives, 64 cycles and about four of latency
Aligner (top)                Input register, interpolation 2, complex multiply 2, output
                             register with saturation, two spine stages, and the partition's
                             feedback register as the eighth
Register bus (top)           Two spine stages for the request and two for the response
BIST start, status (top)     Two spine stages each way
Core reset (top)             Two-flop synchronizer, one hub register, two spine stages
===========================  ==================================================================

Every spine path has the same number of stages to every partition.

Number formats
==============

The reference model, the RTL and the testbenches use these formats bit for
bit. ``sat16(v)`` clamps ``v`` to [-32768, 32767], and ``>>>`` is an
arithmetic right shift (floor).

::

    x      s_axis_tx_tdata   [13:0] I, [27:14] Q, signed 14 bit
    y      m_axis_dac_tdata  [15:0] I, [31:16] Q, signed 16 bit
           unity gain gives y = 4x
    z      fb_data           [15:0] I, [31:16] Q, signed 16 bit,
           same LSB as x (x sign-extended to 16 bit)
    obs    s_axis_obs_tdata  [15:0] I, [31:16] Q, signed 16 bit, same LSB as y
    word   [15:0] gain I, [31:16] gain Q, [47:32] slope I, [63:48] slope Q,
           signed 16 bit with 14 fraction bits (1.0 = 16384 = 0x4000)

Magnitude quantizer, the same in the predistorter and in the engine::

    p    = I*I + Q*Q                    unsigned 28 bit, 2*(-8192)^2 = 2^27 fits
    v    = p >> MAG_SHIFT
    v    = 65535 if v > 65535
    bin  = v[15:10]                     0 .. 63
    frac = v[9:0]                       0 .. 1023

Interpolator, tap product, tap sum and output, for each component c in {I, Q}::

    G_c = sat16(gain_c + ((frac * slope_c) >>> 10))    frac unsigned 10 bit
    P_I = G_I*x_I - G_Q*x_Q
    P_Q = G_I*x_Q + G_Q*x_I                             exact
    S_c = sum over taps m of P_m,c                      exact
    y_c = sat16((S_c + 2048) >>> 12)

Tap ``m`` of output sample ``n`` uses ``x(n-m)``, ``bin(n-m)`` and
``frac(n-m)``. The taps are indexed in cycles. A cycle without an accepted
input enters the tap delay line as ``x = 0``, bin 0, fraction 0, not valid.

Aligner in the top, with ``F = ALIGN_FRAC`` (0 to 255) and ``g = ALIGN_GAIN``
(each part signed, with 14 fraction bits). A cycle without
``s_axis_obs_tvalid`` enters as 0::

    d_c(n) = ((256 - F) * obs_c(n) + F * obs_c(n-1)) >>> 8
    z_I    = sat16((g_I*d_I - g_Q*d_Q) >>> 16)
    z_Q    = sat16((g_I*d_Q + g_Q*d_I) >>> 16)

A gain of 1.0 (0x4000) gives ``z = obs/4``, which is the scale of ``x``.

Bin-update engine, for every cycle in which an update starts (state ADAPT,
block not finished, reference and feedback both valid at the engine inputs)::

    e_c = sext17(x_ref_c(n)) - sext17(z_c(n))          17 bit
    for each tap m, with r = x_ref(n-m), b = bin(r), f = frac(r):
        q_I = e_I*r_I + e_Q*r_Q
        q_Q = e_Q*r_I - e_I*r_Q                        e * conj(r), exact
        dg_c = sat16(rnd(q_c, MU_SHIFT))
        ds_c = rnd(dg_c * f, 10)                       fits in 16 bit
        shadow_m[b].gain_c  = sat16(shadow_m[b].gain_c  + dg_c)
        shadow_m[b].slope_c = sat16(shadow_m[b].slope_c + ds_c)

Both steps are rounded to the nearest integer with ties away from zero, where
``[v < 0]`` is 1 for a negative ``v`` and 0 otherwise::

    rnd(v, 0) = v
    rnd(v, s) = (v + 2^(s-1) - [v < 0]) >>> s          for s >= 1

The reference delay line is indexed in cycles like the predistorter's, and an
invalid cycle enters it as 0. Updates take effect in the order in which they
start, each seeing every earlier one.

Tables and adaptation
=====================

Every tap has a live table, which the predistorter reads every cycle, and a
shadow table, which is adapted or loaded. A chain is in exactly one table
state, which you read and request in the STATE register.

=====  ======  ==============================  ==================================================
Value  State   Shadow ports                    Behaviour
=====  ======  ==============================  ==================================================
0      IDLE    Not used                        The chain streams through its live tables.
1      ADAPT   Engine, and the commit          The engine adapts the shadow in blocks and
               sequencer in a block's commit   commits each block.
2      LOAD    Register bus                    Software writes and reads the shadow tables.
3      COMMIT  Commit sequencer                The shadow is copied into the live tables.
4      DRAIN   Engine, no new updates          ADAPT is being left until the last shadow write.
5      TEST    BIST engines                    Memory BIST runs on the selected macros.
=====  ======  ==============================  ==================================================

Values 4 and 5 are status only. A write of STATE requests a state as follows.

=============  ===================================================================
Current state  Effect of a STATE write of IDLE, ADAPT, LOAD or COMMIT
=============  ===================================================================
IDLE, LOAD     The requested state is entered at once. ADAPT begins with the
               wait of Adaptation in blocks while the last commit write lies
               fewer than ``LOOP_DELAY + 16`` cycles back.
ADAPT          A request for another state moves the chain to DRAIN, and the
               requested state is entered after the last shadow write has landed.
               A commit already begun inside a block runs to bin 63 first. A
               request that lands before the block's commit has begun cancels
               that commit, and the block's updates stay in the shadow until the
               next commit. A request for ADAPT is ignored.
DRAIN          The request replaces the target. If ADAPT replaces it, the drain
               ends in a new block of ADAPT_LEN updates, with the same wait
               after a recent commit.
COMMIT         The request is recorded and taken when the commit ends. With no
               request the chain goes to IDLE. A recorded ADAPT begins with
               the full wait of ``LOOP_DELAY + 16`` cycles.
TEST           The write is accepted and ignored. The chain returns to IDLE when
               BIST ends.
=============  ===================================================================

A carrier change is a LOAD followed by a COMMIT while the stream runs.

Commit
------

The commit sequencer copies the shadow into the live tables from bin 0 to
bin 63, one bin per cycle, and writes bin ``b`` of every tap's live table in
the same cycle. Each table word holds a bin's gain and slope, so both change
in one write. All taps of one output sample are read in one cycle, and a read
at the edge at which the same address is written returns the old word. For a
given bin, every tap of a sample therefore sees either the old entries or the
new ones, never a mixture. Different bins of one sample can come from either
side of the commit, which is the bin-by-bin takeover that the requirements
ask for.

Tables-valid flag
-----------------

After power-up or a core reset the live tables hold whatever the macros
contain, and after BIST they hold test patterns. The flag ``tables_valid``
(STATE bit 8) guards the output against both.

* It is cleared by ``rst_n``, and when the BIST engines start at the end of
  the drain into TEST.
* It is set when a commit completes, whether you requested the commit or it
  ended an adapt block.
* ``m_axis_dac_tvalid`` is high only for samples whose live-table reads came
  after the last write of a completed commit while the flag has stayed set.

The live tables are untouched until the wrappers switch to BIST, so every
sample accepted with valid tables while ``s_axis_tx_tready`` was high leaves
valid with its predistorted value, also when a BIST start follows it. In TEST
the flag (STATE bit 8) therefore keeps its value until the drain ends.

A commit that overwrites valid tables does not clear the flag, because every
bin is valid before and after its own write. Before the first commit after a
reset or BIST, you must load the shadow tables and commit them. A linear
predistorter has 0x4000 in gain I of tap 0 and zero in every other field.

Adaptation in blocks
--------------------

The engine's error compares the reference with feedback that was produced by
the live tables, never by the shadow that it is adapting. Adaptation is
therefore made in bounded blocks, each of which closes the loop once.

1. Update. The engine performs ``ADAPT_LEN`` updates.
2. Drain. No new update starts, and the phase ends when the last shadow write
   has landed.
3. Commit. The shadow tables are copied to the live tables, bins 0 to 63.
4. Wait. The chain waits ``LOOP_DELAY + 16`` cycles, so that every feedback
   sample of the next block was produced by the new tables.
5. The next block starts at step 1.

A block entered by a STATE write of ADAPT obeys the same rule. When the last
write of any commit lies fewer than ``LOOP_DELAY + 16`` cycles back, the block
begins with the rest of that wait, so its first update comes
``LOOP_DELAY + 16`` cycles after that write. Otherwise the updates start at
once.

The blocks repeat until you request another state. STATE reads ADAPT
throughout, bit 9 is set during drain, commit and wait, and BLOCK_COUNT counts
completed blocks. When every cycle carries a valid reference and feedback, a
block with the reset values lasts about 4 + 8 + 68 + 80 = 160 cycles
(0.13 us). This is an estimate from the pipeline above.

Step size and stability
-----------------------

Within a block the feedback does not change, so every update to a bin adds
the same correction. Let the aligned loop gain be 1 and the bin's gain be
``g`` in table units (1.0 = 2^14). The error is then ``e = x (1 - g/2^14)``,
and each update moves the gain by ``|x|^2 * 2^-MU_SHIFT`` times the relative
gain error ``(1 - g/2^14)``. Over the ``L_b`` updates that fall in bin ``b``
during one block, the relative error is multiplied by ``1 - K_b`` with::

    K_b = L_b * |x|^2 * 2^-(MU_SHIFT + 14)

Two effects raise the factor above ``K_b``. The slope term changes the
interpolated gain by a further ``(frac/1024)^2`` of the step, up to a factor
of 2 at the top of a bin. Taps whose samples fall in the same bin (a constant
envelope) add their corrections, up to a factor of ``NUM_TAPS``. The block
factor ``k`` therefore lies between ``K_b`` and ``2 * NUM_TAPS * K_b``. The
block iteration converges when ``0 < k < 2`` and approaches without
overshoot when ``k <= 1``. Set ``MU_SHIFT`` and ``ADAPT_LEN`` so that, for the
bin with the most updates at its largest magnitude::

    K_b <= 1 / (2 * NUM_TAPS)          (1/4 for two taps, 1/6 for three)

This keeps every block between a quarter step and a full step. A loop phase
error ``phi`` left by the aligner scales the factor by ``exp(j*phi)``, and the
iteration converges only while ``|phi| < 90`` degrees.

The gain step is rounded to the nearest table step (Number formats), so an
update moves a gain only while ``|x|^2 * 2^-MU_SHIFT`` times the relative gain
error is at least 1/2. A setting therefore brings the relative gain error down
to about::

    2^(MU_SHIFT-1) / |x|^2

which is coarser in the bins of small magnitude. The rounding is symmetric
about zero, so an error of zero mean moves no gain on average. The later taps
rely on this, because their correlation with an uncorrelated signal is such an
error.

For a sample with ``|x| = 4096`` (bin 8, fraction 0 at ``MAG_SHIFT`` 11),
``|x|^2 = 2^24``, so ``K_b = L_b * 2^(10 - MU_SHIFT)`` and the accuracy is
``2^(MU_SHIFT - 25)``. At the reset value ``MU_SHIFT`` = 17, an update with the
full gain still to learn (g = 0) adds ``rnd(2^24, 17) = 128`` to the gain,
which is 2^-7 of unity, and the updates stop once the relative error is below
2^-8. At fraction 0 the slope term adds nothing, so ``k`` lies between ``K_b``
and ``NUM_TAPS * K_b``.

.. list-table::
   :header-rows: 1
   :widths: 28 8 14 10 40

   * - Setting, every update in bin 8
     - ``K_b``
     - ``k``
     - Accuracy
     - Outcome
   * - ADAPT_LEN 4, MU_SHIFT 17 (reset values, two taps)
     - 1/32
     - 1/32 to 1/16
     - 0.39%
     - Converges. Each block removes at least 1/32 of the error, so an error
       of 0.2 falls below 0.0084 in 100 blocks. At full scale ``K_b`` is 1/4,
       which is the limit above, and the accuracy 0.05%. Smaller magnitudes
       settle less closely (1.6% at ``|x| = 2048``).
   * - ADAPT_LEN 2, MU_SHIFT 17 (reset values, three taps)
     - 1/64
     - 1/64 to 3/64
     - 0.39%
     - Converges. At full scale ``K_b`` is 1/8, within the limit of 1/6, and
       the accuracy 0.05%.
   * - ADAPT_LEN 256, MU_SHIFT 23
     - 1/32
     - 1/32 to 1/16
     - 25%
     - The block factor of the reset values, but no update moves a gain at
       this magnitude until the error exceeds 25%, so the loop does not train
       here.
   * - ADAPT_LEN 256, MU_SHIFT 20
     - 1/4
     - 1/4 to 1/2
     - 3.1%
     - Converges at this magnitude, but a bin at full scale reaches ``k = 4``.
   * - ADAPT_LEN 1024, MU_SHIFT 20
     - 1
     - 1 to 2
     - 3.1%
     - A constant tone puts both taps in bin 8, so ``k = 2`` and the error
       changes sign every block without decaying.

At full scale (``|x|^2 = 2^27``) the factor is eight times larger and the
accuracy eight times finer, so ``K_b`` is set for the top of the range. The
reset values reach the limit there with a short block, because only a low
``MU_SHIFT`` gives a useful accuracy at smaller magnitudes. Lowering
``MU_SHIFT`` by one and halving ``ADAPT_LEN`` keeps every ``K_b`` and makes
the accuracy twice as fine. The loop can settle only where the output that it
needs fits in 16 bits, which with a PA gain of 0.8 holds up to ``|x|`` of
about 6550.

Read-modify-write loop
----------------------

Each tap performs one read-modify-write per cycle on its shadow table. An
update's read is presented to the read port register at cycle ``c``, the
macro reads at ``c+1`` and the read-data register loads at ``c+2``. The
saturating 16-bit add is made in the following cycle, the write port register
loads at ``c+3`` and the macro writes at ``c+4``. A later update misses this
write when it starts 1, 2 or 3 cycles after it, including the one whose read
falls on the write edge, because that read returns the old word.

The add therefore takes its operand from a bypass multiplexer. It selects the
newest of the updates started 1, 2 and 3 cycles earlier whose bin matches, or
the read data when none matches. The bin compares are registered one cycle
ahead, so only a 4:1 multiplexer stands in front of the add, and the bypass
forwards the saturated result. The update term is computed ahead of the loop
and does not depend on the shadow. The engine is equal to the sequential
formula above for any bin sequence, such as A A A, A B A, A B C A and
A B C D A.

The loop and a register load cannot meet, because the states are exclusive
and leaving ADAPT always passes through DRAIN.

Top
===

The hub in the middle of the spine contains the AXI4-Lite slave and its
bridge to the register bus, the aligner, the training control, the TAP, the
BIST controller, the clock divider and the reset synchronizers. The spine
pipelines run north and south from it.

The aligner applies the fractional delay and the complex gain. The chain's
loop-delay memory provides the whole-sample delay. The aligned feedback goes
to every chain, and ``fb_valid`` is high only for the chain selected by
TRAIN_SEL while TRAIN_EN is set.

Loop delay
----------

A sample accepted at edge ``t`` is paired by the engine with the feedback that
the partition registers at edge ``t + LOOP_DELAY``. A write of ``LOOP_DELAY``,
in any state, restarts the refill of the loop-delay memory as a reset and BIST
do. No update that starts after the write uses a sample accepted before it,
and every later update pairs its sample with the feedback registered the new
``LOOP_DELAY`` edges after it. Let ``D_obs`` be the delay outside the block,
in cycles, from the edge that loads the output register to the edge at which
the top samples the matching observation. Then::

    LOOP_DELAY - ALIGN_FRAC/256 = 19 + D_obs

You set ``LOOP_DELAY`` to 19 plus ``D_obs`` rounded up, and ``ALIGN_FRAC`` to
the remainder times 256. ``D_obs`` is at least 1, so the smallest useful
setting is 20. The register accepts 6 to 256.

Clocks and modes
================

=======  =========  ==============================  ==============================  ==================================
Mode     ``clk``    ``axi_clk``, ``axil_aclk``      ``tck``                         Case analysis
=======  =========  ==============================  ==============================  ==================================
func     0.8138 ns  1.6276 ns, divided by two       20 ns, asynchronous             ``test_mode`` 0, ``scan_en`` 0
mbist    0.8138 ns  1.6276 ns, divided by two       20 ns, asynchronous             As func, macro inputs on BIST
shift    10 ns      ``clk`` through the test mux    ``clk`` through the test mux    ``test_mode`` 1, ``scan_en`` 1
capture  10 ns      As shift                        As shift                        ``test_mode`` 1, ``scan_en`` 0
=======  =========  ==============================  ==============================  ==================================

``axi_clk`` is divided by two from ``clk`` in the hub. It leaves the block as
``axil_aclk``, a generated clock defined on that port and taken from a clock
buffer after the divider register, and the ``s_axil_*`` budgets count from
it. The master outside therefore runs on the block's own phase. ``axi_clk``
and ``clk`` have a fixed phase, so paths between them are timed as ordinary
synchronous paths with no multicycle exception. Every path between ``tck``
and the core clocks passes through a synchronizer or a qualified handshake
and is bounded by a maximum delay of one ``clk`` period (0.8138 ns). Setup is
checked at SS, 0.63 V, 100 C, and hold at SS and FF, with an uncertainty of
25 ps for setup and 10 ps for hold in every mode.

The macro models are typical-only, so every margin on a path to or from a
macro pin is an estimate until a corner model exists.

Register-file port clocks
-------------------------

From release 1.2 each port of every register file has its own clock gate in
the memory wrapper (``u_read_clock_gate`` and ``u_write_clock_gate``). The
gate's enable is the port's own enable after the BIST multiplexer
(``macro_ren`` or ``macro_wen``), so the port's clock rises in exactly the
cycles in which the port is accessed: a functional read or write, a commit
sequencer's write, or a BIST engine's access. SE is on ``scan_en``, so the
ports are clocked in every shift cycle. The macro acts on an edge only when
the port's enable is high, so the gates change no result of the macro, only
its clock power. Release 1.0 and 1.1 clocked both ports from ``clk`` in
every cycle.

In the layout each gate (``ICGx8DC``, SLVT) is placed at its port's clock pin
and is fed from the register file's clock buffer of release 1.1. A port's
clock pin loads the gate with 25 fF, so the strongest and fastest gate of
the kit is used. The clock buffer now drives two small gate inputs in place
of two port pins, so the macro's clock arrives only 9 to 16 ps later at SS
and 6 to 12 ps later at FF than in release 1.1. The worst hold into a macro
input at FF is then 10.2 ps, and the read data loses about 12 ps of its
475 ps of setup slack (design review, Release 1.2, G10).

===================  ===================================  ===========================
Port                 Clocked in                           Idle while streaming
===================  ===================================  ===========================
Live table, read     every cycle with tables read         no
Live table, write    COMMIT writes, BIST                  yes
Shadow table, read   ADAPT, LOAD read-back, COMMIT, BIST  yes
Shadow table, write  ADAPT, LOAD, BIST                    yes
Loop-delay memory    its read and write cycles, BIST      in about half of the cycles
===================  ===================================  ===========================

Power and IR drop
=================

Peak power is every chain at full scale, one chain adapting and one
committing a table, at 0.7 V nominal. The figures below are an estimate from
the stated assumptions. The flip-flop clock energy is taken from the typical
ASAP7 library (SDFHx1 at 0.7 V), the other energies are assumed, and the
macro figures rest on the macros' typical-only model. Leakage at the typical
corner (25 C) is below 0.1 mW per partition with 32% SLVT cells and is left
out.

===================  ==================================================  ========  =========
Part                 Assumption                                          Adapting  Streaming
===================  ==================================================  ========  =========
Flip-flop clocking   4,000 flip-flops at 1.6 fJ per cycle (1.0 fJ in     7.9 mW    7.9 mW
                     the flip-flop and its clock pin, 0.6 fJ in the
                     tree)
Flip-flop data       0.3 toggles per cycle at 1.5 fJ, 2,500 flip-flops   2.2 mW    1.4 mW
                     active when not adapting
Gates                24,000 gates, 0.2 toggles per cycle with glitches   3.5 mW    2.2 mW
                     at 0.6 fJ, 15,000 active when not adapting
Receive bus wires    257 wires of 15 fF, 0.5 toggles per cycle           0.6 mW    0.6 mW
Macros               4 tables at 1.2 mW, 1 delay memory at 0.8 mW        5.6 mW    5.6 mW
Partition total                                                          19.8 mW   17.6 mW
===================  ==================================================  ========  =========

The top's own logic is estimated at 9.1 mW. This is 3,000 flip-flops with
the same clocking energy (5.9 mW), data at 0.15 toggles per flip-flop and
0.1 per gate on 11,000 gates (1.6 mW), the feedback wires to eight
partitions (about 8.4 pF at 0.5 toggles, 1.3 mW) and the clock trunk
(0.3 mW), with wires at 0.2 fF per um. The array's peak is one adapting
partition, one committing partition (the carrier change), six streaming ones
and the top. The committing partition is counted at the streaming figure.
This estimate gives every macro the same power in every state, and the
commit sequencer's own logic is not estimated separately::

    19.8 + 17.6 + 6 * 17.6 + 9.1 = 152 mW    (217 mA at 0.7 V, 1.6 W/mm^2)

The measured figures below come from workloads that commit. The partition's
workload commits at the end of every adapt block, and the array's workload
has chain 2 adapting while chain 5 commits again and again.

The requirement is a static drop of at most 3% per rail at 1.25 times peak
power. Drop scales with current, so the limit at peak power is 3% / 1.25 =
2.4%. Drops of the two levels add, and the limit is split as follows.

=================================================  =======  ========  =======
Share at peak power                                Percent  At 0.7 V  Current
=================================================  =======  ========  =======
Inside a partition, from its M6 pins to its cells  0.4%     2.8 mV    28 mA
From the bumps to the partition pins               2.0%     14.0 mV   217 mA
Total                                              2.4%     16.8 mV
=================================================  =======  ========  =======

The sign-off IR run at both levels, on the peak workload, checks this split.

Measured power
--------------

The grids of both levels are sized against the power of the whole sign-off
runs on the layouts built at commit ae097f9 (2026-12-23). The sign-off's power
run takes the testbench workload on the final netlist at the typical corner
(0.7 V, 25 C), and its IR run places that power on each instance. The
register files have only the kit's typical Liberty, and the run adds the
``macro_mw`` figure of the locked limits (1.2 mW for a table and 0.8 mW for
the delay memory, the assumptions of the estimate above) to the Liberty
power of every register file. At the top each partition counts with the
power of its own run, which is the sign-off's rule for a hardened block (its
timing view carries no power).

==========================================  ========  =========  =======  ======
Part, mW                                    Internal  Switching  Leakage  Total
==========================================  ========  =========  =======  ======
Partition standard cells                    13.43     9.44       0.04     22.91
Four tables, Liberty (6.75 each)            26.44     0.06       0.52     27.02
Delay memory, Liberty                       6.64      0.01       0.13     6.78
``macro_mw`` added, 4 x 1.2 + 0.8                                         5.60
Partition, ``dpd_chain`` run                                              62.31
Top standard cells                          4.79      2.00       0.03     6.82
Eight partitions at 62.31                                                 498.45
Array, ``dpd_array`` run                                                  505.27
==========================================  ========  =========  =======  ======

The partition's IR run therefore takes each table at 7.95 mW and the delay
memory at 7.58 mW. The partition draws 3.1 times the estimate of 19.8 mW.
Of the 42.5 mW difference, 33.8 mW is the register files' Liberty power,
which the run counts on top of the 5.6 mW assumed, and 8.7 mW is in the
standard cells (22.9 mW against 14.2 mW).

The partition's figure comes from its own workload, which streams every
cycle and adapts in blocks. The top's figure charges all eight partitions
with it, so the array's workload (chain 2 adapting, chain 5 committing) sets
the activity of the top's own cells only. The array draws 0.72 A at 0.7 V,
and a partition about 5.8 W/mm^2. On these runs the partition's drop is
0.318% on VDD and 0.304% on VSS against 0.4%, and the top's drop is 1.512%
and 1.097% against 2.0%. The register-file figures are estimates, because
the register files have a typical view only and no layout.

The rebuilt layouts of commit 0361841, whose receive-bus hold padding lies
in the partition, draw 62.70 mW a partition and 508.17 mW for the array, with
the same register-file figures (39.39 mW a partition). Their drop is 0.318%
and 0.304% in the partition and 1.171% and 0.820% at the top. The grids were
not changed for them.

Release 1.2 power
-----------------

The kit's view of a register file charges 1.345 pJ on every edge of a port's
clock whatever its enable, which is 3.3 mW a port at 1228.8 MHz. With the
port clock gates of release 1.2, a port draws that power only in its access
cycles. The table gives the partition's power from the sign-off's power
check (typical corner, with ``macro_mw``) on two workloads: the sign-off's
own workload, which adapts and commits, and a streaming workload with a
full-scale sample in every cycle, tables valid and no ADAPT, LOAD or COMMIT
(``eco/r12/stream_tb.sv``). The register-file figures rest on the
typical-only view and are estimates.

======================================  ===========  ===========  ===========  ===========
Part, mW                                1.1 peak     1.2 peak     1.1 stream   1.2 stream
======================================  ===========  ===========  ===========  ===========
Ten register-file port clock pins       33.05        15.55        33.05        9.91
Register files, other pins              0.75         0.75         0.73         0.73
``macro_mw`` added                      5.60         5.60         5.60         5.60
Clock tree and gates                    3.15         3.15         3.15         3.11
Standard cells of the units             20.17        20.17        23.47        23.47
Partition                               62.71        45.21        65.99        42.83
======================================  ===========  ===========  ===========  ===========

In operation seven chains stream and one adapts. The array then draws
7 x 42.83 + 45.21 mW and the top's own cells, against 7 x 65.99 + 62.71 mW
and the top's cells in release 1.1. The README gives the totals with the
top's figure of the sign-off run. The bin-update engine keeps 9.96 mW of the
streaming figure, because its pipeline runs on the reference and feedback in
every cycle whether or not it adapts. Release 1.2 does not gate it (the
release 1.2 record gives the reason).

Memory taps and macro count
===========================

Cells are counted at the first synthesis with ``NUM_TAPS`` of 2 and of 3, and
the value whose partition is nearest 28,000 cells is kept. The plan is 2,
which gives five macros per partition and 40 in the array. The figures of
that decision will be in the run records. Every width that follows the macro
count is derived from ``NUM_TAPS`` (``NUM_MACROS = 2 * NUM_TAPS + 1``). This
covers the BIST start mask, the TAP status register, the partition's
``bist_*`` pins and the macro row. With three taps the array would hold 56
macros.


Resets
======

Each reset is asserted asynchronously at its pin and synchronized in its own
domain. Every flip-flop has a synchronous reset or none, except the TAP
flip-flops and the AXI4-Lite slave's two response valids, named below. At
power-up all three resets are asserted together. In test mode the
synchronizers are bypassed and each reset pin acts on its domain directly.
There ``rst_n`` or ``axil_rst_n`` held low across two rising edges of ``clk``
resets its domain, and the minimum lengths below apply to the functional
modes.

==============  ====================  ====================================================
Reset           Minimum length        Covers
==============  ====================  ====================================================
``rst_n``       16 ``clk`` cycles     The synchronizer (up to three edges), the hub
                (13.0 ns)             register and two spine stages, and the register-bus
                                      domain's synchronizer and ready drop before the
                                      divider stops (three ``axi_clk`` cycles)
``axil_rst_n``  32 ``clk`` cycles     The synchronizer on ``clk`` and the longest
                (16 ``axi_clk``,      register round trip (two request stages, an answer
                26.0 ns)              within 8 cycles, two response stages, the bridge)
``trst_n``      20 ns (one ``tck``    The asynchronous reset of the TAP
                period)
==============  ====================  ====================================================

Core reset
----------

``rst_n`` is synchronized on ``clk`` and reaches the ``rst_n`` pin of every
partition through the hub register and two spine stages. It resets the
partitions, the spine pipelines, the aligner, the top registers (TRAIN,
ALIGN_FRAC and ALIGN_GAIN), the BIST controller and the divider, so
``axi_clk`` and ``axil_aclk`` stop (low) while the core is in reset. The
AXI4-Lite slave's ready outputs are driven low before the divider stops. An
access that is outstanding when ``rst_n`` asserts is kept and is answered with
SLVERR once ``axil_aclk`` runs again. Only ``axil_rst_n`` clears it. After the
core reset ends, the divider restarts and the register-bus domain stays in
reset for 8 more ``axi_clk`` cycles. No access is accepted before then.
``s_axis_obs_tready`` is low while the logic behind it is in reset.

Inside a partition the register bank and the receive-bus stage take the reset
from the pin. The stream and table logic takes it from a register behind the
pin, one edge later, and ``s_axis_tx_tready`` is cleared from the pin itself.
The ready is therefore low at every edge at which the logic behind it is in
reset, the first one included, and is high again at the first edge at which
that logic is out of reset. The samples still in the pipeline at the
partition's reset edge, the first edge at which its logic is in reset, are
cleared with it and never leave. *Ports and registers* (Stream interfaces)
gives the edges. The tables keep their contents, but ``tables_valid`` is
cleared, so no valid sample leaves a chain until its tables are committed
again. Each partition clears its output valid and data registers at every
edge at which its logic is in reset, and it sends the DAC zero words until
the first valid sample.

Register-bus reset
------------------

``axil_rst_n`` is synchronized on ``clk`` and is remembered, on the
``axi_clk`` phase, while ``axi_clk`` is stopped. It resets the AXI4-Lite
slave. Afterwards the readies stay low until any access still in the spine
has returned and been dropped, so a late answer is never taken for a new
access. The core, the streams and the chains are not affected.

The pin also clears the slave's response valids (``s_axil_rvalid`` and
``s_axil_bvalid``) directly, without a clock edge. They fall with the pin even
while a core reset has stopped ``axi_clk``, and stay low at every
``axil_aclk`` edge until a new access has been taken and answered. The
synchronized reset holds their inputs low from at most five ``clk`` edges
after the pin falls until after it rises, so the release of the clear cannot
load a one and needs no synchronizer. In test mode the clear is held
inactive, and the two flip-flops are scanned like those of the TAP.

TAP reset
---------

``trst_n`` resets the TAP state, the instruction register, the BIST start
request and the TDO enable asynchronously, without ``tck``. These flip-flops
and the slave's two response valids are the only ones in the design with an
asynchronous reset. In test mode ``trst_n`` is forced inactive so that scan
controls them, and they are on the scan chains through scan multiplexers. The
core and the BIST runs are not affected.

Memory BIST
===========

Each macro has its own March C- engine behind its wrapper. It runs at speed on
``clk``, writes through the write port and reads through the read port, with
solid and checkerboard backgrounds, so that both ports of every macro are
tested. The controller in the hub takes a start mask with one bit per macro
from the TAP, sends one start to the selected engines of every chain
together, and returns ``done`` and ``fail`` of every macro to the TAP status
register.

At Update-DR of BIST_START the TAP loads the mask, flips a start toggle and
sets an armed flag, and ``trst_n`` clears the toggle and the flag at any time.
The toggle and the armed flag each cross to ``clk`` on a two-flop
synchronizer. One cycle after the synchronized toggle edge, the controller
loads the whole mask into its start register if the synchronized armed flag
is set, and nothing otherwise. That cycle is the third or fourth ``clk`` edge
after the first one that follows Update-DR. One flip-flop decides for every
bit, so a start runs whole or is dropped whole, also when ``trst_n`` falls
during the handover. The mask has no reset and holds for at least four
``tck`` periods after Update-DR, so it is read without a synchronizer.

A chain accepts a start only in IDLE. It then enters TEST.

1. ``s_axis_tx_tready`` falls.
2. The stream pipeline drains until no valid sample is left in it. This
   includes a sample taken in the last cycle with ``s_axis_tx_tready`` high.
3. The wrappers switch to BIST, ``tables_valid`` is cleared and the selected
   engines run together. Engines of macros of one size take the same number
   of cycles, so their ``bist_done`` bits rise in the same cycle.
4. When all of them have finished, the chain returns to IDLE with
   ``tables_valid`` clear.

Every sample that the chain accepted before the start leaves with its
predistorted value, valid if the tables were valid. From the end of the
drain until its tables are committed again, the chain sends no valid sample
and its ``m_axis_dac_tdata`` is zero.

After BIST, as after a reset, the loop-delay memory's output counts as not
valid until it has been refilled for ``LOOP_DELAY`` cycles. A table that the
start mask does not select keeps its contents, also in a tested chain. A start
that reaches a chain outside IDLE is refused. The chain pulses
``bist_refused``, the TAP status records it, and nothing else changes. The
other chains stream on undisturbed in every case. The final-netlist BIST
simulation starts all 40 engines through the TAP in one run and reads them all
back as done and passing.

Scan
====

Full scan uses SDFH flip-flops with a synchronous reset. Each partition has
eight chains and the top has four. The chains are ordered by placement, and
their lengths at each level are within 2% of one another. A lockup latch
(``DLLx1``) is inserted wherever a chain crosses clock-gate branches, clocks
or partitions. Partition chain ``c`` of partition ``k`` uses
``scan_in[8k+c]`` and ``scan_out[8k+c]``, and the top's chains use
``scan_in[67:64]`` and ``scan_out[67:64]``. Clock gates are ``ICGx*`` cells
behind a wrapper, with SE on ``scan_en``.

With about 4,000 flip-flops per partition and 3,000 in the top, a partition
chain holds about 500 flip-flops (2% is 10) and a top chain about 750 (2% is
15). A pattern then shifts in about 750 cycles, 7.5 us at 100 MHz. These are
estimates until the scan insertion reports the counts.

Release 1.4
===========

Release 1.4 is release 1.2 with six repairs, and the three-tap derivative
carries them too. The ports, pins, clocks, budgets, register map, stream
latency and outlines are those of release 1.2, and the sections above describe
release 1.4. The table lists what differs from releases 1.0 to 1.2, with
``r`` the ``clk`` edge at which the top's synchronizer first samples ``rst_n``
low and ``e0`` the first ``clk`` edge after Update-DR of BIST_START.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Releases 1.0 to 1.2
     - Release 1.4
   * - MU_SHIFT reset
     - 23 (0x00000017)
     - 17 (0x00000011)
   * - ADAPT_LEN reset
     - 256 (0x00000100)
     - 4 (0x00000004) with two taps, 2 (0x00000002) with three
   * - Gain and slope steps
     - Rounded down (``>>>``)
     - Rounded to nearest, ties away from zero (``rnd``)
   * - ``tables_valid`` cleared for BIST
     - At the accepted start, so the last samples accepted before it left
       with valid low
     - When the engines start at the end of the drain, so every accepted
       sample leaves valid
   * - Partition logic in core reset
     - From edge ``r+5``, with its ``rst_n`` pin
     - From edge ``r+6``, one edge after the pin. ``s_axis_tx_tready`` is low
       from ``r+6`` in both.
   * - ``m_axis_dac_tvalid`` low at the east pins
     - From edge ``r+6``
     - From edge ``r+7``
   * - ``s_axil_rvalid`` and ``s_axil_bvalid`` under ``axil_rst_n``
     - Cleared at the first ``axi_clk`` edge that takes the synchronized
       reset, after the restart if a core reset has stopped the clock
     - Cleared by the pin at once
   * - Hub's BIST start register loaded
     - At ``e0+2`` or ``e0+3``
     - At ``e0+3`` or ``e0+4``, whole or not at all against ``trst_n``
   * - ``reg_rdata`` when a core reset cuts a read
     - Could carry data for one cycle without ``reg_ack``
     - Zero
   * - ADAPT entered within ``LOOP_DELAY + 16`` cycles of a commit's last
       write
     - Updates start at once
     - The block begins with the rest of that wait

Three-tap derivative
====================

Release 1.3 is a derivative of release 1.4 with three memory taps, as the
requirements allow. It keeps the function of release 1.4 (the DAC word held
at zero while its valid is low, the register files' port clock gates and the
repairs of release 1.4), every clock, mode, port budget, pin side, test rule
and margin. Its levels are named ``dpd_chain_t3`` and ``dpd_array_t3`` so
that their views can sit in one library with those of the releases, and the
instances, clocks, modes and ports keep their names. The RTL is that of
release 1.4 with ``DPD_NUM_TAPS`` set to 3 in ``dpd_pkg``, the two level
names, and IDCODE version 1. Every width that follows the tap count is
derived from it, and so is the ADAPT_LEN reset.

What the third tap changes
--------------------------

===============================  ====================  ====================
Item                             Release 1.4           Release 1.3
===============================  ====================  ====================
Register files in a partition    5                     7
Register files in the array      40                    56
Partition ``bist_*`` pins        5 bits each           7 bits each
TAP BIST_START length            40                    56
TAP BIST_STATUS length           88                    120
CHAIN_INFO                       0xD9C00502            0xD9C00703
ARRAY_INFO                       0xD9DA2882            0xD9DA3883
IDCODE                           32'h0D9DA001          32'h1D9DA001
Shadow window of a chain         0x800 to 0xBFF        0x800 to 0xDFF
Stream latency                   12 cycles             12 cycles
ADAPT_LEN reset                  4                     2
===============================  ====================  ====================

The third tap has its own live and shadow table and its own read-modify-write
loop in the bin-update engine, with the bypass of the other taps. The commit
sequencer writes bin ``b`` of all three live tables at one edge, and all
three live tables are read in one cycle, so no output sample mixes a bin's
old and new entries in any tap. The stream latency stays 12 cycles, because
the taps are read together and summed in one stage, and the loop delay is
set from that figure as before.

Register map and TAP
--------------------

The shadow window of a chain holds tap ``m`` at byte offset
``0x800 + 0x200 m``, with bin ``b`` at ``+ 8 b`` (SHADOW_LO) and ``+ 8 b + 4``
(SHADOW_HI). Tap 2 therefore lies at 0xC00 to 0xDFF. The offsets 0xE00 to
0xFFF, which a fourth tap would take, are refused with SLVERR in every state,
like any offset outside the registers and the taps present. BIST macro ``i``
is ``i = 7 k + j`` for chain ``k``, with ``j`` 0 for the loop-delay memory,
1 to 3 for the shadow tables of taps 0 to 2 and 4 to 6 for their live
tables. BIST_STATUS holds done in [55:0], fail in [111:56] and refused per
chain in [119:112].

Tap sum and rounding
--------------------

Each tap product is at most 2^29 in magnitude (a gain of -32768 times a
sample of -8192, in both terms of a component), and is carried as 31 bits.
Three products sum to at most 3 x 2^29, which the 33-bit tap sum holds with
one guard bit to spare, so the sum never wraps. Rounding and saturation are
unchanged: ``y_c = sat16((S_c + 2048) >>> 12)``. With all three gains at an
extreme and full-scale samples, the rounded sum reaches about 3 x 2^17 and the
output saturates to -32768 or 32767.

Outline and floorplan
---------------------

The partition outline follows the rule of release 1.0: a 2:1 rectangle whose
core holds the standard cells after scan, the register files and the tap
cells at 52% utilization. The first synthesis of the derivative gives 34,658
cells, 5,499.5 um2 after scan, and the seven register files take 1,685.4 um2.
The die is 170.208 x 85.104 um (14,485 um2) with a core of 168.048 x 82.890 um
at 52.1%. The seven register files stand in one row along the south edge, in
data-flow order as in release 1.0.

============  ===========  ===================  ===================
Slot          Orientation  Release 1.2 x (um)   Release 1.3 x (um)
============  ===========  ===================  ===================
Delay memory  R0           16.416               16.416
Shadow 0      MY           27.216               27.216
Shadow 1      R0           51.840               51.840
Shadow 2      MY                                62.640
Bus channel                61.344 to 75.384     72.144 to 86.184
Live 0        MY           76.464               87.264
Live 1        R0           101.088              111.888
Live 2        MY                                122.688
============  ===========  ===================  ===================

The third shadow table stands just west of the bus channel with its pins to
the east, beside the bin-update engine. The third live table stands back to
back with the second, its pins to the east toward the interpolators and the
output stage, and leaves 37 um to the east edge. The receive bus crosses in
the channel as before, with its register stage at mid-height.

The top's column holds the eight taller partitions with 5.04 um channels:
8 x 85.104 + 7 x 5.04 = 716.112 um. The spine is sized from its routing demand
as before: 137 spine-fed pins a partition, 548 wires across the hub, need
30.06 um of M5 and M7 tracks at half their capacity, and with the halo the
spine is 31.536 um. The die is 206.928 x 726.480 um (150,328 um2), with the
hub between y 360.720 and 365.760 um and the port margin of 5.184 um. The top's
M5 straps keep the phase that they have against the partition column in the
releases, because the receive-bus pins at the south and north edges stand in
line with the partitions' bus pins.

Power and IR drop
-----------------

The register files add 2 x 1.2 mW to the partition's ``macro_mw`` (8.0 mW in
all), and the third tap adds its interpolator, multiplier, update term and
accumulator, about 37% more standard cells. The peak workload and the split
of the IR-drop limit (0.4% inside a partition and 2.0% above it) are those of
the releases. The first sign-off runs gave 59.98 mW and a drop of 0.232%
in the partition, and 486.9 mW and 1.006% for the array. The register-file
figures rest on their typical-only view and are estimates.

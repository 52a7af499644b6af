===================
Ports and registers
===================

The array ``dpd_array`` has one stream input and one stream output for each of
its eight transmit chains, a feedback input from the observation receiver, the
receive bus, an AXI4-Lite slave, a TAP and the scan ports. Each partition
``dpd_chain`` has the same stream pins for its own chain, plus the pins that
the top's spine feeds. Every partition pin is on ``clk`` and is registered
inside the partition. The function behind these ports is described in the
*Transmit predistortion array* specification, which also derives the budgets.

Top ports
=========

Chain ``k`` (0 to 7) uses the slices named in the table. A budget is the
delay outside the block, counted from the mean clock arrival at the block's
registers (from ``axil_aclk`` at its port for ``s_axil_*``). In shift and
capture every port has a budget of 4 ns on ``clk``.

=====================  ===  =====  ========  =========  ======  ==================================================
Port                   Dir  Width  Side      Clock      Budget  Meaning
=====================  ===  =====  ========  =========  ======  ==================================================
``clk``                in   1      west hub                     Core clock, 1228.8 MHz
``rst_n``              in   1      west hub  async              Core reset, active low
``axil_rst_n``         in   1      west hub  async              Register-bus reset, active low
``s_axis_tx_tdata``    in   224    west      clk        325 ps  Chain k in [28k+27:28k], beside partition k
``s_axis_tx_tvalid``   in   8      west      clk        325 ps  Bit k for chain k
``s_axis_tx_tready``   out  8      west      clk        325 ps  Chain k's ready, straight from its partition
``m_axis_dac_tdata``   out  256    east      clk        365 ps  Chain k in [32k+31:32k], beside partition k
``m_axis_dac_tvalid``  out  8      east      clk        365 ps  Bit k for chain k, no ready
``s_axis_obs_tdata``   in   32     west hub  clk        365 ps  Observation receiver samples
``s_axis_obs_tvalid``  in   1      west hub  clk        365 ps
``s_axis_obs_tready``  out  1      west hub  clk        365 ps  Registered, low only while the core is in reset
``rx_in_data``         in   256    south     clk        440 ps  Receive bus into ``u_chain0``
``rx_in_valid``        in   1      south     clk        440 ps
``rx_out_data``        out  256    north     clk        405 ps  Receive bus out of ``u_chain7``, 8 cycles later
``rx_out_valid``       out  1      north     clk        405 ps
``axil_aclk``          out  1      west hub                     ``axi_clk`` forwarded, 614.4 MHz, low while stopped
``s_axil_awaddr``      in   16     west hub  axil_aclk  810 ps  Write byte address
``s_axil_awvalid``     in   1      west hub  axil_aclk  810 ps
``s_axil_awready``     out  1      west hub  axil_aclk  810 ps
``s_axil_wdata``       in   32     west hub  axil_aclk  810 ps
``s_axil_wstrb``       in   4      west hub  axil_aclk  810 ps  Must be 4'hF
``s_axil_wvalid``      in   1      west hub  axil_aclk  810 ps
``s_axil_wready``      out  1      west hub  axil_aclk  810 ps
``s_axil_bresp``       out  2      west hub  axil_aclk  810 ps  2'b00 OKAY, 2'b10 SLVERR
``s_axil_bvalid``      out  1      west hub  axil_aclk  810 ps
``s_axil_bready``      in   1      west hub  axil_aclk  810 ps
``s_axil_araddr``      in   16     west hub  axil_aclk  810 ps  Read byte address
``s_axil_arvalid``     in   1      west hub  axil_aclk  810 ps
``s_axil_arready``     out  1      west hub  axil_aclk  810 ps
``s_axil_rdata``       out  32     west hub  axil_aclk  810 ps  Zero with SLVERR
``s_axil_rresp``       out  2      west hub  axil_aclk  810 ps  2'b00 OKAY, 2'b10 SLVERR
``s_axil_rvalid``      out  1      west hub  axil_aclk  810 ps
``s_axil_rready``      in   1      west hub  axil_aclk  810 ps
``tck``                in   1      west                         TAP clock, 50 MHz, asynchronous
``trst_n``             in   1      west      async              TAP reset, active low, asynchronous
``tap_tms``            in   1      west      tck        8 ns
``tap_tdi``            in   1      west      tck        8 ns
``tap_tdo``            out  1      west      tck fall   8 ns    Changes on the falling edge of ``tck``
``tap_tdo_en``         out  1      west      tck fall   8 ns    High in Shift-IR and Shift-DR
``test_mode``          in   1      west      static     4 ns    1 in scan shift and capture
``scan_en``            in   1      west      clk        4 ns    Scan enable
``scan_in``            in   68     west      clk        4 ns    [8k+7:8k] partition k, [67:64] the top
``scan_out``           out  68     west      clk        4 ns    As ``scan_in``, stitched by the flow
=====================  ===  =====  ========  =========  ======  ==================================================

Partition pins
==============

The spine-fed inputs also have a minimum budget of 20 ps and the spine-fed
outputs one of -20 ps, and ``rx_in_*`` has a minimum budget of -20 ps. In
shift and capture every pin has a budget of 5 ns.

=====================  ===  ==========  =====  ======  =========================================================
Pin                    Dir  Width       Side   Budget  Meaning
=====================  ===  ==========  =====  ======  =========================================================
``clk``                in   1           west           Core clock
``rst_n``              in   1           west   400 ps  Synchronous reset, active low, synchronized by the top
``s_axis_tx_tdata``    in   28          west   425 ps  Input sample
``s_axis_tx_tvalid``   in   1           west   425 ps
``s_axis_tx_tready``   out  1           west   425 ps  Registered, low in reset and in TEST
``m_axis_dac_tdata``   out  32          east   415 ps  Predistorted sample, registered
``m_axis_dac_tvalid``  out  1           east   415 ps  Registered, no ready
``fb_valid``           in   1           west   400 ps  Aligned feedback valid, high only for the trained chain
``fb_data``            in   32          west   400 ps  Aligned feedback, the same for every chain
``reg_sel``            in   1           west   400 ps  Request pulse
``reg_we``             in   1           west   400 ps  1 write, 0 read
``reg_addr``           in   10          west   400 ps  Word address, byte offset [11:2] in the chain window
``reg_wdata``          in   32          west   400 ps
``reg_rdata``          out  32          west   400 ps  Read data in the ``reg_ack`` cycle, zero otherwise
``reg_ack``            out  1           west   400 ps  Answer pulse
``reg_err``            out  1           west   400 ps  With ``reg_ack``, refused or unmapped
``bist_start``         in   NUM_MACROS  west   400 ps  Start pulse, one bit per macro
``bist_done``          out  NUM_MACROS  west   400 ps  Level, set when the macro's run ends
``bist_fail``          out  NUM_MACROS  west   400 ps  Level, valid while ``bist_done`` is high
``bist_refused``       out  1           west   400 ps  Pulse answering a start outside IDLE
``test_mode``          in   1           west   5 ns    1 in scan shift and capture
``scan_en``            in   1           west   5 ns
``scan_in``            in   8           west   5 ns    Chain inputs
``scan_out``           out  8           west   5 ns    Chain outputs, stitched by the flow
``rx_in_data``         in   256         south  480 ps  Receive bus
``rx_in_valid``        in   1           south  480 ps
``rx_out_data``        out  256         north  445 ps  ``rx_in_data`` registered once, no reset
``rx_out_valid``       out  1           north  445 ps  ``rx_in_valid`` registered once, reset to 0
=====================  ===  ==========  =====  ======  =========================================================

``NUM_MACROS`` is ``2 * NUM_TAPS + 1``, which is 5.

Stream interfaces
=================

A sample is accepted at a rising edge of ``clk`` at which ``s_axis_tx_tvalid``
and ``s_axis_tx_tready`` are both high. ``s_axis_tx_tready`` is registered and
is high whenever the partition is out of reset and not in TEST or draining
into it, so a chain takes one sample every cycle. A cycle without an accepted
sample enters the tap delay line as a zero sample.

Every input cycle, with a sample or without, gives one output cycle 12 cycles
later. A sample accepted at edge ``t`` is on ``m_axis_dac`` at edge ``t + 12``
when both ports are sampled at rising edges. ``m_axis_dac_tvalid`` is high for
output ``n`` exactly when input ``n`` was accepted and the tables were valid
for it, as defined under Tables-valid flag in the specification. The output
has no ready, and the DAC takes the word on ``m_axis_dac_tdata`` in every
cycle, valid or not.

A core reset at the array is counted from the edge ``r`` at which the top's
synchronizer first samples ``rst_n`` low and the edge ``s`` at which it first
samples it high, with the ports sampled at rising edges. Every partition
samples its ``rst_n`` pin low at edges ``r+5`` to ``s+4``. Its stream and
table logic is in reset one edge later, at ``r+6`` to ``s+5``, and ``r+6`` is
the partition's reset edge. ``s_axis_tx_tready`` is low at every one of these
edges, so no sample is taken by logic in reset, and it is high again from
``s+6``. The samples accepted at the 11 edges ``r-5`` to ``r+5`` are still in
the pipeline at the reset edge and are cleared with it, so they never leave.
In test mode the synchronizer is bypassed. With ``r`` and ``s`` the edges at
which the hub register samples ``rst_n`` low and high, the pin is sampled low
at ``r+3`` to ``s+2``, the logic is in reset at ``r+4`` to ``s+3``, and the
ready is low there and high again from ``s+4``. At a partition's own pins the
reset edge is the second edge at which ``rst_n`` is sampled low, and the ready
is high again from the edge after the first one at which ``rst_n`` is sampled
high.

With ``test_mode`` low, ``m_axis_dac_tdata`` is zero in every cycle in which
``m_axis_dac_tvalid`` is low. At a partition's pins this holds from its reset
edge, the cycles of that reset included. If that edge is ``p`` and both ports
are sampled at rising edges, ``m_axis_dac_tdata`` is zero at every edge after
``p`` at which ``m_axis_dac_tvalid`` is low, and ``m_axis_dac_tvalid`` is low
from ``p+1`` until the first valid sample after the reset. In scan shift and
capture the pins carry whatever the scan chains put on them. Release 1.0 left
``m_axis_dac_tdata`` undefined while ``m_axis_dac_tvalid`` was low.

At the array's east pins chain ``k`` follows the same rule, counted from
partition ``k``'s reset edge ``r+6``, which lies behind the two-flop
synchronizer, the hub register, two spine stages and the partition's own
reset register. ``m_axis_dac_tvalid`` is therefore low from edge ``r+7``.
Note that the output data registers load zero at every edge at which the
output valid register loads zero, in reset or not. At both levels the pins
therefore keep the rule from the first rising edge of ``clk`` with
``test_mode`` low, before any reset and in the cycles before a partition's
reset edge. Before the first reset the value of ``m_axis_dac_tvalid`` itself
is not defined. The testbench checks the rule in every cycle at both levels.

``s_axis_obs_tready`` is low only while the core is in reset. With
``test_mode`` low and the port sampled at rising edges, it is low from the
third edge after the one at which the synchronizer's first stage samples
``rst_n`` low to the second edge after the one at which it samples ``rst_n``
high. A cycle without an accepted observation sample enters the aligner as 0.
An observation sample taken at edge ``t`` is registered by every partition's
feedback register at edge ``t + 8``, and the ``fb_*`` pins change after edge
``t + 7``. A sample accepted at ``s_axis_tx`` at edge ``t`` is paired with the
feedback registered at edge ``t + LOOP_DELAY``.

The receive bus is registered once in every partition, so ``rx_out_*`` follows
``rx_in_*`` by 8 cycles.

Register bus at the partition pins
==================================

The top sends a request by raising ``reg_sel`` for one cycle, with
``reg_we``, ``reg_addr`` and ``reg_wdata`` valid in that cycle. The partition
answers every request with exactly one ``reg_ack`` pulse. If ``reg_sel`` is
sampled high at edge ``c``, ``reg_ack`` is sampled high at exactly one edge
from ``c + 2`` to ``c + 8``. ``reg_rdata`` carries the read data in the
``reg_ack`` cycle and is zero in every other cycle, and also for a write and
with ``reg_err``. ``reg_err`` is high with ``reg_ack`` when the access was
refused or its address is unmapped. The top returns it as SLVERR.

The top never sends a request while another is outstanding, nor while
``rst_n`` is low. A request that reaches a partition in reset gets no answer.

AXI4-Lite slave
===============

The slave handles one access at a time. It takes a read or a write, answers
it, and only then takes the next.

* A write is taken only when ``s_axil_awvalid`` and ``s_axil_wvalid`` are both
  high, and ``s_axil_awready`` and ``s_axil_wready`` rise together.
* When a read and a write are offered in the same cycle, the read is taken
  first and the write after it.
* A write with ``s_axil_wstrb`` other than 4'hF is not performed, is not sent
  to any chain, and gets SLVERR.
* The low two address bits are ignored.
* Every accepted access is answered within 16 ``axil_aclk`` cycles while no
  reset is asserted. A read answered with SLVERR returns zero data.
* The ready and response outputs are registered.

A master that always keeps a read offered can hold off a write, so a master
should offer one access at a time.

==================  ======================================================================
Byte address        Target
==================  ======================================================================
0x0000 to 0x0FFF    Top registers. Unmapped words answer SLVERR.
0x1000 * (k+1)      Chain ``k`` window (0x1000 to 0x8FFF), ``reg_addr`` = offset[11:2]
0x9000 to 0xFFFF    SLVERR, no chain is asked
==================  ======================================================================

SLVERR is returned for an unmapped address, a write to a read-only register,
a shadow-table access outside LOAD, a write with a partial ``wstrb``, and an
access that was outstanding when the core reset asserted.

Top registers
=============

Reserved bits are ignored on write and read as zero.

=======  ===========  ======  ===========  ==============================================================
Address  Name         Access  Reset        Fields
=======  ===========  ======  ===========  ==============================================================
0x0000   ARRAY_INFO   RO      0xD9DA2882   [3:0] NUM_TAPS, [7:4] chains (8), [15:8] macros (40), [31:16] 0xD9DA
0x0004   TRAIN        RW      0x00000000   [2:0] TRAIN_SEL, [8] TRAIN_EN
0x0008   ALIGN_FRAC   RW      0x00000000   [7:0] fractional delay in 1/256 sample
0x000C   ALIGN_GAIN   RW      0x00004000   [15:0] gain I, [31:16] gain Q, signed, 14 fraction bits each
=======  ===========  ======  ===========  ==============================================================

``fb_valid`` of chain ``k`` is high for a sample when that observation sample
was valid, TRAIN_EN is set and TRAIN_SEL equals ``k``. A write of TRAIN or of
the aligner registers takes effect for samples that enter the aligner after
the write. Samples already in the aligner can go to either setting, so clear
TRAIN_EN while you switch the observation receiver and TRAIN_SEL, and set it
again once ``LOOP_DELAY`` cycles have passed.

Chain registers
===============

Offsets are bytes within the chain window. Reserved bits are ignored on write
and read as zero. A write to a read-only register and an access to any
offset not listed get ``reg_err``.

=====================  ============  ==========  ==========  =====================================================
Offset                 Name          Access      Reset       Fields
=====================  ============  ==========  ==========  =====================================================
0x000                  CHAIN_INFO    RO          0xD9C00502  [3:0] NUM_TAPS, [11:8] NUM_MACROS, [31:16] 0xD9C0
0x004                  STATE         RW          0x00000000  See below
0x008                  MAG_SHIFT     RW          0x0000000B  [3:0] right shift of the squared magnitude
0x00C                  MU_SHIFT      RW          0x00000011  [4:0] right shift of the update term
0x010                  LOOP_DELAY    RW          0x00000040  [8:0] cycles, a write is clamped to 6 .. 256
0x014                  ADAPT_LEN     RW          0x00000004  [15:0] updates per block, a write of 0 stores 1
0x018                  COMMIT_COUNT  RO          0x00000000  [15:0] completed commits since reset, wraps
0x01C                  BLOCK_COUNT   RO          0x00000000  [15:0] completed adapt blocks since reset, wraps.
                                                             A block is counted with COMMIT_COUNT at the last
                                                             write of its commit, even if its wait is cut short.
0x800 + 0x200 m + 8 b  SHADOW_LO     RW in LOAD  none        [15:0] gain I, [31:16] gain Q of tap m, bin b
0x804 + 0x200 m + 8 b  SHADOW_HI     RW in LOAD  none        [15:0] slope I, [31:16] slope Q of tap m, bin b
=====================  ============  ==========  ==========  =====================================================

The STATE register has these fields.

======  ======  ================================================================================
Bits    Access  Meaning
======  ======  ================================================================================
[2:0]   W       Requested state, 0 IDLE, 1 ADAPT, 2 LOAD, 3 COMMIT. Values 4 to 7 are ignored.
[2:0]   R       Current state, 0 IDLE, 1 ADAPT, 2 LOAD, 3 COMMIT, 4 DRAIN, 5 TEST
[6:4]   R       Next state. Equal to [2:0] with nothing pending, the target in DRAIN, IDLE in
                TEST, and in COMMIT the recorded request or else IDLE
[8]     R       ``tables_valid``
[9]     R       Adapt block in drain, commit or wait
======  ======  ================================================================================

Every STATE write is answered OKAY. COMMIT_COUNT counts both requested commits
and the commits that end adapt blocks.

The shadow window covers taps ``m`` below ``NUM_TAPS`` (0x800 to 0xBFF for two
taps) and is accessible only in LOAD. A SHADOW_LO write stores the value in a
holding register only. A SHADOW_HI write writes the 64-bit word made of its
own value and the holding register to tap ``m``, bin ``b``, so that gain and
slope change together. The holding register is not tied to an address and is
not reset, so write SHADOW_LO and then SHADOW_HI for every entry. Reads of
SHADOW_LO and SHADOW_HI return the macro's word, never the holding register.

TAP
===

The TAP follows the IEEE 1149.1 state machine and has no boundary-scan
register. The instruction register is 4 bits and captures 4'b0001.
Test-Logic-Reset, reached by ``trst_n`` or by five cycles with ``tap_tms``
high, loads IDCODE. Every register shifts least significant bit first.
``tap_tdo`` and ``tap_tdo_en`` change on the falling edge of ``tck``.
``tap_tdo_en`` is high while the TAP is in Shift-IR or Shift-DR, and
``tap_tdo`` is low while ``tap_tdo_en`` is low.

=======  ===========  ==========  ====================================================================
Code     Instruction  Length      Data register
=======  ===========  ==========  ====================================================================
4'b0001  IDCODE       32          32'h0D9DA001 (version 0, part 0xD9DA, no manufacturer code)
4'b1000  BIST_START   40          Bit ``i`` selects macro ``i``. Captures zero.
4'b1001  BIST_STATUS  88          [39:0] done, [79:40] fail, [87:80] refused per chain
4'b1111  BYPASS       1           Captures 0
other    BYPASS       1           Captures 0
=======  ===========  ==========  ====================================================================

At Update-DR of BIST_START the mask is handed to the BIST controller, which
sends one start to the selected engines. An all-zero mask starts nothing. An
Update-DR that comes while the previous mask is still being handed over is
dropped, so leave at least 8 ``tck`` cycles between two updates. BIST_STATUS
is captured at Capture-DR from the controller's status. A macro's done and
fail bits are cleared by an accepted start of that macro. ``refused[k]`` is
set when a start that selects a macro of chain ``k`` is refused, and cleared
by the next accepted start of chain ``k``. The lengths follow ``NUM_TAPS``
(``8 * NUM_MACROS`` and ``16 * NUM_MACROS + 8``).

Macro ``i`` is ``i = k * NUM_MACROS + j`` for chain ``k``, with ``j`` as
follows.

==========================  =========  =====================================
``j``                       Two taps   Macro
==========================  =========  =====================================
0                           0          Loop-delay memory (128x64)
1 .. NUM_TAPS               1, 2       Shadow table of tap ``j - 1``
NUM_TAPS+1 .. 2*NUM_TAPS    3, 4       Live table of tap ``j - NUM_TAPS - 1``
==========================  =========  =====================================

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Shadow read-modify-write against a register load
     - Cannot meet. ADAPT and LOAD are exclusive, and ADAPT is left through
       DRAIN after the last shadow write.
   * - Commit write against the live read of the same bin
     - A read at the write edge returns the old word, a later read the new
       one. Every tap's entry of a bin is written at one edge, so no output
       sample mixes a bin's old and new entries.
   * - Register access during ADAPT, DRAIN, COMMIT or TEST
     - Control and status registers are read and written as usual. A
       shadow-window access gets ``reg_err`` (SLVERR), nothing is written and
       the data is zero.
   * - STATE write during DRAIN, COMMIT or TEST
     - DRAIN takes it as the new target. COMMIT records it and takes it when
       the commit ends, the last write counting. TEST accepts and ignores it.
   * - STATE write during an adapt block's commit
     - The chain enters DRAIN, the commit runs to bin 63, and the requested
       state follows.
   * - STATE write and BIST start reaching an idle chain in the same cycle
     - The BIST start is accepted and the chain enters TEST. The STATE write
       is answered OKAY and has no effect.
   * - BIST start outside IDLE
     - Refused. ``bist_refused`` pulses, ``refused[k]`` is set in
       BIST_STATUS, and the state, tables and done and fail bits are
       unchanged.
   * - BIST mask selecting macros of several chains
     - Each chain accepts or refuses its own part. The chains that accept run
       together.
   * - BIST start while streaming in another chain
     - The other chains are never affected.
   * - Two accesses to one chain back to back
     - The second is sent only after the first is answered, so it sees the
       first's effect. A read after a SHADOW_HI write returns the written
       word.
   * - MAG_SHIFT or MU_SHIFT written while the chain streams or adapts
     - Samples and updates already in the pipeline can use either value,
       so the order is free for them. Later ones use the new value.
   * - LOOP_DELAY written during ADAPT
     - No update starts in the ``LOOP_DELAY`` cycles after the write, counted
       with the new value, and later updates use the new delay.
   * - ADAPT_LEN written during ADAPT
     - The running block keeps the length that it started with. The new
       length applies from the next block.
   * - AXI4-Lite read and write offered together
     - The read goes first, then the write.
   * - Observation samples in the aligner when TRAIN changes
     - The order is free for the samples in the aligner's pipeline.

Resets at the ports
===================

The minimum lengths are given in the specification (Resets).

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset alone
     - Access or transfer across the reset
     - First cycle after the reset ends
   * - ``rst_n``
     - The AXI4-Lite readies fall before ``axil_aclk`` stops. An access that
       was taken and not yet answered is kept and answered with SLVERR after
       ``axil_aclk`` restarts, before any new access is taken. A response
       already presented keeps its value unless ``axil_rst_n`` clears it.
       Every ``tready`` is low at every edge at which the logic behind it is
       in reset, so no stream sample is taken there. The samples still in a
       partition's pipeline at its reset edge are cleared and never leave.
       From the edge after that reset edge, its ``m_axis_dac_tvalid`` is low
       and its ``m_axis_dac_tdata`` zero (see Stream interfaces for the
       edges). A running BIST stops and its status clears. A BIST start
       handed over by the TAP during the reset is dropped, so the chain
       stays idle and its done bits stay clear. A start that waited through a
       reset would overwrite tables that software has just reset, so you must
       start the BIST again after the reset. The top registers TRAIN,
       ALIGN_FRAC and ALIGN_GAIN and the chain registers return to their
       reset values, so after SLVERR software must treat them as reset.
     - An AXI4-Lite access offered then waits until the readies rise, at
       least 8 ``axil_aclk`` cycles after the clock restarts, and completes
       normally. ``s_axis_tx_tready`` is high again at the first edge at
       which the partition's logic is out of reset, and the first outputs
       have ``tvalid`` low and zero data until the tables are committed.
   * - ``axil_rst_n``
     - The slave drops its outstanding access and any response, with no
       answer. ``s_axil_rvalid`` and ``s_axil_bvalid`` fall with the pin,
       without a clock edge, also while a core reset has stopped
       ``axil_aclk``. A write that has already been sent down the spine is
       performed by the chain, and one still in the bridge is not. The
       streams, chains and TAP are not affected.
     - ``s_axil_rvalid`` and ``s_axil_bvalid`` are low at every
       ``axil_aclk`` edge until a new access has been answered. The readies
       stay low until every answer still in the spine has returned and been
       dropped. An access offered then waits and completes normally.
   * - ``trst_n``
     - The TAP goes to Test-Logic-Reset at once, without ``tck``, and
       ``tap_tdo_en`` falls. A start that the BIST controller has already
       taken runs on. A start that ``trst_n`` meets while it is handed over,
       in the few ``clk`` cycles after Update-DR, runs whole or is dropped
       whole. The status in the controller is kept.
     - Keep ``tap_tms`` high while ``trst_n`` rises. The TAP then stays in
       Test-Logic-Reset with IDCODE selected, and the next scan reads
       32'h0D9DA001.

Register-file clocks
====================

The partition's register files are clocked through one clock gate per port
from release 1.2. A port's clock rises only in a cycle in which the port is
read or written, by the stream, the commit sequencer, the register bus
through LOAD or a BIST engine, and in every cycle of scan shift. Nothing at
the ports changes: the stream latency stays 12 cycles, a sample is taken in
every cycle, and every register and BIST result is that of release 1.1.
The gates lower the partition's power from 65.99 mW to 42.83 mW while it
streams without adapting, and from 62.71 mW to 45.21 mW on the sign-off's
adapting workload (specification, Power and IR drop). Releases 1.0 and 1.1
clocked both ports of every register file in every cycle.

Three-tap derivative
====================

The derivative of release 1.3, ``dpd_array_t3`` with eight ``dpd_chain_t3``
partitions, has the ports, pins, timing and register behaviour given above,
with three taps in place of two. The values that follow the tap count change
as the table shows. Everything else on this page applies unchanged.

==============================  ================  ==================
Item                            Two taps          Three taps
==============================  ================  ==================
ARRAY_INFO                      0xD9DA2882        0xD9DA3883
CHAIN_INFO                      0xD9C00502        0xD9C00703
Shadow window, taps 0 to 2      0x800 to 0xBFF    0x800 to 0xDFF
Offsets refused with SLVERR     0xC00 to 0xFFF    0xE00 to 0xFFF
Partition ``bist_start``,       5 bits            7 bits
``bist_done``, ``bist_fail``
TAP IDCODE                      32'h0D9DA001      32'h1D9DA001
                                (version 0)       (version 1)
TAP BIST_START length           40                56
TAP BIST_STATUS length          88                120
ADAPT_LEN reset                 0x00000004        0x00000002
BIST_STATUS fields              [39:0] done,      [55:0] done,
                                [79:40] fail,     [111:56] fail,
                                [87:80] refused   [119:112] refused
==============================  ================  ==================

Macro ``i = 7 k + j`` of chain ``k`` is the loop-delay memory for ``j`` = 0,
the shadow table of tap ``j - 1`` for ``j`` = 1 to 3 and the live table of
tap ``j - 4`` for ``j`` = 4 to 6. The shadow table of tap 2 is written and
read at 0xC00 + 8 ``b`` (SHADOW_LO) and 0xC04 + 8 ``b`` (SHADOW_HI) for bin
``b``, in LOAD only, like those of taps 0 and 1.

=============
Design review
=============

The plan of the array was reviewed against the requirements before design
work began, by working concrete cases through it. Faults R1 to R9 came from
the first review and S1 to S4 from a second review of the corrected plan. The
fixes are part of the specification. Tests are named by bench and
``+test`` argument.

====  ==========================================  ========  ==========================================  ==============================
Id    Failing case                                Severity  Fix                                         Covered by
====  ==========================================  ========  ==========================================  ==============================
R1    Updates to bins A, B, C, A in four cycles.  High      A three-deep bypass takes the newest        ``dpd_chain``
      The first write lands on the edge at which            matching update of the previous three,      ``+test=rmw_hazard``
      the fourth update reads, so the read                  with the compares made a cycle early so
      returns the old word, and a two-deep                  that a 4:1 multiplexer precedes the add.
      bypass holds only B and C. The first                  Leaving ADAPT drains the loop first.
      update is lost.
R2    I = Q = -8192 gives 2^27, which wraps a     High      A 28-bit squared magnitude clamped to bin   ``dpd_chain``
      27-bit squared magnitude to bin 0. With               63, fraction 1023, in both quantizers.      ``+test=full_scale``
      the feedback at zero while adapting, the              Saturating gain and slope adds inside the
      16-bit gain add wraps from +2 to -2 after             one-cycle loop, and a saturated gain and
      about a thousand updates.                             output.
R3    A master that divides ``clk`` itself is a   High      ``axi_clk`` is forwarded as ``axil_aclk``   ``dpd_array``
      ``clk`` period out of phase after half of             and the ``s_axil_*`` budgets count from     ``+test=axi_resets``, and the
      all resets, and its inputs then arrive 3.8            it. The divider is reset by the             sign-off timing run of
      ps before capture. A divider reset by the             synchronized core reset, and the            ``s_axil_*`` against
      register-bus reset stops its own clock.               register-bus domain is held for 8           ``axil_aclk``
                                                            ``axi_clk`` cycles after the divider
                                                            restarts.
R4    A read of chain 7 is taken and ``rst_n``    High      ``reg_err`` is returned as SLVERR and is    ``dpd_array``
      clears the answer, so RVALID never rises.             raised only in the shadow window. One       ``+test=axi_resets`` and
      After ``axil_rst_n`` alone, chain 7's late            access is outstanding at a time, an access  ``+test=slverr``,
      answer is taken for the next access. A                outstanding at a core reset gets SLVERR,    ``dpd_chain``
      shadow write during adapt returns OKAY and            and the readies stay low after              ``+test=state_rules`` and
      is dropped.                                           ``axil_rst_n`` until the spine is empty.    ``+test=resets``
R5    With the trunk balanced to the partition    Medium    The trunk balances register to register,    Flat timing run in every mode
      pins, partition registers are late by                 each partition clock pin early by its own   at SS and FF
      their insertion delay (150 to 250 ps at               insertion delay. Partition budgets are the
      SS). Stream out keeps about 50 ps and                 top's plus the top's wire delay, with
      ``rx_out`` 40 ps, and some 640 spine-fed              minimum budgets on the spine-fed pins.
      bits need about 100 ps of hold buffering
      each at FF.
R6    Counting register edges gives 12 cycles,    Medium    The table read counts as two cycles and     ``+test=workload`` of both
      not 11. A bench written to 11 fails, and a            the latency is 12, with the adds kept       benches, which prints the
      loop delay derived from 11 pairs every                inside the multipliers' second stages.      measured latency (at most 13)
      update with the wrong sample.
R7    A BIST start on a live table while the      Medium    A start is taken only in IDLE. In TEST the  ``dpd_chain`` ``+test=bist``,
      chain streams lets samples in flight meet             ready falls and the pipeline drains before  ``dpd_array``
      the BIST multiplexer, and the checkerboard            the wrappers switch, and no valid sample    ``+test=tap_bist``, and the
      left behind drives the PA. BIST on the                leaves until the tables are loaded and      final-netlist BIST simulation
      delay memory feeds test words to an                   committed. A refused start shows in the
      adapting engine as references.                        TAP status.
R8    With VDD and VSS alternating on one 50 um   High      Each rail has its own 50 um array, the two  Sign-off IR run at both levels
      bump array, each rail's nearest bump is 71            offset by 25 um, with bumps modelled as     on the peak workload
      um away. A sheet model puts the drop about            feed points under the pad. The drop is
      2.7 times higher than with a 50 um array              split 0.4% in a partition and 2.0% above
      per rail, against a top share of about 2%.            it against a peak-power estimate.
R9    If the first synthesis favours three taps,  Medium    Every width and count that follows the      First synthesis run with two
      a partition holds seven macros and the                macro count is derived from ``NUM_TAPS``.   and three taps, ``dpd_array``
      array 56. A start mask, status register               The tap count follows the requirements'     ``+test=tap_bist`` with all
      and macro row fixed for 40 cannot hold                sizing rule.                                macros at once
      them.
S1    The error compares the reference with       High      Adaptation runs in bounded blocks. Each     ``dpd_chain``
      feedback from the live tables, which never            block drains, commits and waits             ``+test=adapt_blocks``
      reflect the shadow being adapted. The loop            ``LOOP_DELAY + 16`` cycles before the
      was open, and the gains ran to saturation.            next. The stable range of step size times
                                                            block length is specified.
S2    A core reset alone lost an outstanding      High      The outstanding access is kept through a    ``dpd_array``
      AXI4-Lite access, and AWREADY could stay              core reset and answered with SLVERR. Only   ``+test=axi_resets``
      high while ``axi_clk`` was stopped, so a              ``axil_rst_n`` clears it, and the readies
      master saw a handshake that was never                 fall before the divider stops.
      answered.
S3    ``trst_n`` acted only with ``tck``          High      ``trst_n`` resets the TAP state,            ``dpd_array``
      running. With ``tck`` idle in the field               instruction, start request and TDO enable   ``+test=tap_bist`` (``trst_n``
      the TAP stayed in an unknown state and                asynchronously. It is forced inactive in    without ``tck``), and the
      could start BIST by itself.                           test mode, and these flip-flops stay on     final-netlist scan simulation
                                                            scan through scan multiplexers.
S4    After power-up, a core reset or BIST, a     High      A tables-valid flag is cleared by the core  ``dpd_chain`` ``+test=bist``
      chain transmitted through uninitialized or            reset and by BIST and set by a completed    and ``+test=resets``
      test-pattern tables.                                  commit. The output stays invalid while it
                                                            is clear.
S5    A BIST start that the TAP hands over        Medium    The start is dropped, and the status shows  ``dpd_array``
      while the core is in reset had no stated              that nothing ran. You start the BIST again  ``+test=bist_in_reset``
      outcome. Carried out after the reset, it              once the reset has ended.
      would overwrite tables that software had
      just reset.
S6    With the partitions flush with the east,    Medium    The column stands 5.184 um in from the      Sign-off ``electrical`` and
      south and north die edges, 778 ports lie              east, south and north edges, and rows in    ``parasitics`` of the top
      on partition pins. They get no wire and               that margin hold a buffer for every port.
      no buffer of the top's own, so the top's              The 50 ps and 40 ps shares of the
      port timing and load are those of the                 partition budgets cover it.
      partition's internal buffer alone.
S7    The scan bypass of the reset synchronizer   Medium    The bypass is a test multiplexer of two     Sign-off ``crossings`` of the
      was written as a plain multiplexer.                   named cells, which synthesis keeps          top in every mode
      Synthesis merged it into one OA222 gate               whole, so that ``test_mode`` low cuts the
      with a consensus term, so ``rst_n``                   raw pin off.
      reached the hub reset register with
      ``test_mode`` held low.
S8    The peak-power estimate (19.8 mW a          High      The grids are sized for the measured        Sign-off IR run at both levels
      partition) rests on 1.2 mW a table. The               power. The partition has M5 straps every
      tables' Liberty gives 6.75 mW each at the             1.35 um and M6 straps every 1.8 um, and
      workload, and a partition draws 62 mW, so             the top draws M8 and M9 at their 2 um
      both grids failed the drop split by up to             maximum width every 6 um. The 0.4% and
      60%.                                                  2.0% split stands.
====  ==========================================  ========  ==========================================  ==============================

Release 1.1
===========

Release 1.1 holds ``m_axis_dac_tdata`` at zero in every cycle in which
``m_axis_dac_tvalid`` is low. The patched predistorter was reviewed against the
specification by working the cases below through it cycle by cycle. The
patched partition was also simulated beside release 1.0 with the same inputs,
and with the zero term altered on purpose, to see which runs reach each case.
Every run of both benches checks the word in each cycle in which valid is low,
so a run named below covers its case. No case fails on the patch itself. E4
led to a new array run, and E6 concerns the ECO stage. The release 1.0 slacks come
from the partition's sign-off timing, and the synthesis figures from the two
synthesized netlists timed at SS with ideal clocks.

====  ==========================================  ========  ==========================================  ==============================
Id    Case                                        Severity  Fix or reason for none                      Covered by
====  ==========================================  ========  ==========================================  ==============================
E1    A valid output between two gaps, and a      None      None needed. A term taken one stage early   ``dpd_chain``
      single-cycle gap between valid outputs.               or late zeroes the first valid word after   ``+test=carrier_change`` and
      The zero term and ``m_axis_dac_tvalid``               a gap or passes the first word after a      ``+test=full_scale``,
      are both formed from the stage-10 valid               valid one, and these runs catch it.         ``dpd_array``
      bits at the same edge, so the word is zero                                                        ``+test=every_chain``
      in exactly the cycles in which valid is
      low, and every valid word equals that of
      release 1.0.
E2    Core reset asserted while a valid output    None      The patch has the ``rst_n`` term. Only the  ``dpd_chain``
      is one edge from the pins. At the first               runs named here reset the core with a       ``+test=resets``,
      reset edge the stage-10 bits are still                valid output in flight.                     ``dpd_array``
      set, so a term without ``rst_n`` lets that                                                        ``+test=axi_resets``
      sample through for one cycle with valid
      low. After the reset ends the bits stay
      clear until the tables are committed
      again.
E3    Core reset at the array pins. The           None      Every output register takes a defined       ``dpd_array``
      partitions sample it five edges after the             value after one edge, so from any           ``+test=axi_resets``, and the
      top (two synchronizer stages, the hub                 two-state start the rule holds from the     four-state reset simulation
      register and two spine stages) and stream             first edge. A four-state run counts the
      on until then with word and valid in step.            five cycles as unknown, not as checked.
      From an unknown start the pins stay
      unknown for those five cycles in
      four-state simulation.
E4    Tables taken over in mid-stream. A carrier  Low       No design change. The array run             ``dpd_array``
      change keeps the flag set. The first                  ``dac_gaps`` commits new tables in one      ``+test=dac_gaps`` (new) and
      commit after a reset or BIST with the                 chain while every chain streams with gaps,  ``+test=every_chain``,
      stream running sets it in mid-stream, and             then resets the core in mid-stream. The     ``dpd_chain``
      a BIST start with the pipeline full clears            first commit after a reset with the stream  ``+test=carrier_change``
      it there. A term that takes the tables-               running is reached only at the array, by
      valid bit one stage early passed all nine             ``every_chain``. No ``dpd_chain`` run
      ``dpd_chain`` runs before the zero-word               commits after a reset or BIST with the
      check was added to them.                              stream running, which stays a gap in the
                                                            partition bench.
E5    Samples with the tables not valid, the      None      None needed. A term that uses the sample    ``dpd_chain``
      drain into TEST and a BIST run. Samples               valid bit alone fails these runs.           ``+test=resets``,
      read after a reset or after the accepted                                                          ``+test=bist`` and
      BIST start leave with valid low, so their                                                         ``+test=bist_drain``,
      words are zero, as is every cycle of TEST.                                                        ``dpd_array``
                                                                                                        ``+test=tap_bist``
E6    Scan capture of the 32 output registers.    Medium    The ECO stage matches these 32 registers    Chain map compared with the
      They load the zeroed word, with ``rst_n``             by their RTL name and keeps the released    ECO netlist, and the
      from the pin and the stage-10 bits from               instance names, so that the chain map       final-netlist scan simulation
      the chains. No register is added or                   stays valid. The other 4,482 names match.
      removed (4,514 in both netlists), so chain
      order and lengths stay. Synthesis names
      the registers
      ``m_axis_dac_tdata[N]$_SDFF_PP0_``,
      whereas the routed database and
      ``handoff/scan_chains.txt`` hold
      ``m_axis_dac_tdata[N]$_DFF_P_``.
E7    ``test_mode`` high with ``scan_en`` low.    None      None needed. The bench check stops while    Not required
      The rule does not apply. ``test_mode``                ``test_mode`` is high and starts again at
      does not reach the predistorter, so the               the next core reset.
      word is still zero while valid is low.
E8    Setup of the new term. In release 1.0 at    Low       As synthesized, the new cones put           Sign-off timing of the ECO
      SS the worst path into the output                     ``rst_n`` four single-strength gates deep   partition in every mode, and
      registers has +114.2 ps, the pins +201.7              and missed setup by 161 ps at placement.    flat timing
      ps, and ``rst_n`` reaches the valid                   The ECO stage sizes and buffers them with
      register with +143.3 ps. Timed on the                 every cell of the release held. In the
      synthesized netlists, the patch loses 34.6            flow's extraction the data path then has
      ps on the data path, and the new path from            +41.8 ps, the path from ``rst_n`` +80.3 ps
      ``rst_n`` has +98.9 ps. The buffer that               and ``rx_out_valid`` +36.2 ps, and the
      takes ``rst_n`` to the valid register also            partition's sign-off keeps +17.8 ps on an
      drives ``u_rx_stage.rx_out_valid``, which             unrelated path.
      has +40.0 ps.
E9    Hold on the new paths from the stage-10     None      None needed beyond the hold repair of the   Sign-off timing at SS and FF
      valid bits and ``rst_n``. The matching                ECO stage.
      path into the valid register holds
      +43.0 ps at FF.
====  ==========================================  ========  ==========================================  ==============================

Release 1.2
===========

Release 1.2 stops the clock of every register-file port in the cycles in which
the port is not accessed. The memory wrapper puts one clock gate on ``rclk``
and one on ``wclk`` of its macro. Each gate is enabled by the ``ren_in`` or
``wen_in`` that the macro receives from the BIST multiplexer, and its SE is on
``scan_en``. The patched wrapper and every unit that drives its ports were
reviewed against the specification, the interface and the macro models by
working the cases below through them cycle by cycle.

The macro model acts on a clock edge only when the port's enable is high, so a
gate that opens in exactly the enabled cycles leaves every result of release
1.1 unchanged. A case can therefore fail only through a gate enable that
differs from the port's enable, or through the timing of the gated branches.
To see which runs reach each case, the partition bench and ``e4_tb`` were run
on copies of the 1.2 sources with one fault each from
``eco/r12/review/faults/``. Every fault that shuts a gate in an accessed cycle
fails at least eight of the nine partition runs. No case fails on the change
itself. G5 led to a new partition bench, ``eco/r12/review/e4_tb.sv``, and G7
is left to the port clock check of the 1.2 bench.

====  ========================================  =========  ================================================  ==============================
Id    Case                                      Verdict    What the RTL and layout do                        Covered by
====  ========================================  =========  ================================================  ==============================
G1    First access on each port after an idle   Holds      Each gate is enabled by the port's registered     ``dpd_chain``
      period: a live-table read after a stream             enable after the BIST multiplexer, the same net   ``+test=workload``,
      gap, the first LOAD write and read, the              as the macro's ``ren_in`` or ``wen_in``. It is    ``rmw_hazard``,
      first commit write, the first update in              stable through the low phase before the edge, so  ``full_scale``,
      ADAPT and the first BIST access.                     the first edge after any idle time passes. A      ``carrier_change``,
                                                           gate that drops the first access after 16 idle    ``state_rules``, ``bist``,
                                                           cycles fails every partition run, except          ``resets`` and ``bist_drain``,
                                                           ``adapt_blocks`` for the write gate, and          and ``e4_tb``
                                                           ``e4_tb``.
G2    Read-modify-write with forwarding on a    Holds      The read gate opens for every issued update and   ``dpd_chain``
      gated shadow. An update writes its bin               the write gate for every add, so the loop and     ``+test=rmw_hazard``, and the
      on the edge at which the update three                its bypass see the edges of release 1.1. Both     skew printed by
      cycles later reads it, and the update                rules rest on ``rclk`` and ``wclk`` of one macro  ``r12-review-timing``, which
      four cycles later reads the new word one             rising together, which no Liberty check times.    every new layout must repeat
      edge after the write.                                In the layout both gates of a macro take one
                                                           clock net and each drives its own pin, and the
                                                           two pins differ by at most 1.6 ps (0.7 ps in
                                                           release 1.1).
G3    COMMIT's first and last write to a live   Holds      The sequencer's write enable opens each live      ``dpd_chain``
      table (bins 0 and 63), and a takeover                table's write gate in the 64 write cycles, and    ``+test=carrier_change`` and
      over valid tables in mid-stream.                     the live read gate opens for every valid sample.  every run that commits, and
                                                           A gate that drops the first cycle of each access  ``e4_tb``
                                                           run fails all nine runs, and one that drops the
                                                           last fails all but ``bist_drain``. Both fail
                                                           ``e4_tb``.
G4    LOAD and read-back through the register   Holds      Every LOAD write and every read-back is one       ``dpd_chain``
      bus, with the stream stopped and                     isolated access, which is the hardest case for a  ``+test=workload`` and
      running.                                             gate. A read returns the macro's word two edges   ``state_rules``, and
                                                           after the gated read, as in release 1.1.          ``e4_tb``, which reads back
                                                                                                             every entry with the stream
                                                                                                             running
G5    E4 of release 1.1: a reset or a BIST run  Holds      After the reset or BIST ``tables_valid`` is       ``e4_tb`` on the 1.2 and the
      in mid-stream, then LOAD and COMMIT with             clear, the live write gates open for the          1.1 sources, three seeds each
      the stream running.                                  commit's 64 writes, and the last write sets the
                                                           flag. The ``resets`` run starts such a commit
                                                           but resets the core 20 cycles later, so the
                                                           takeover at its end was reached only at the
                                                           array. ``e4_tb`` reaches it after a reset in
                                                           mid-stream, a reset in mid-commit, BIST of every
                                                           macro and BIST of one live table. It compares
                                                           every valid output with the committed tables,
                                                           and fails on a valid output before the commit,
                                                           on valid falling after the takeover began, and
                                                           on a nonzero word with valid low. A flag set by
                                                           the commit's first write passes eight partition
                                                           runs and fails ``resets`` and ``e4_tb``.
G6    March C- at speed on both ports through   Holds      While BIST runs, the multiplexer hands the        ``dpd_chain`` ``+test=bist``,
      the gates.                                           engine's read and write enables to the gates, so  ``bist_drain`` and
                                                           every March C- access opens its gate at the rate  ``state_rules``, ``dpd_array``
                                                           of ``clk``. A gate that drops accesses ends BIST  ``+test=tap_bist``, ``e4_tb``,
                                                           with ``bist_fail`` set.                           and the final-netlist BIST run
                                                                                                             on the 1.2 layout
G7    A gate held open, with its enable stuck   Gap,       An open gate changes no result, only the power.   The port clock check among the
      at 1.                                     medium     With both enables of every wrapper at 1, all      1.2 bench runs, which must be
                                                           nine partition runs and ``e4_tb`` pass, so only   seen to fail on ``gate_open``.
                                                           a check of the port clocks against the enables    Not run in this review
                                                           can catch it.
G8    Scan shift and capture.                   Holds      In shift, SE opens every gate and each macro      Final-netlist scan run with
                                                           sees every shift edge, as in release 1.1. In      capture on the 1.2 layout, and
                                                           capture the gates follow the enables that the     the chain map compared with
                                                           chains loaded, and the model ignores an edge      it. Not run in this review
                                                           whose enable is low, so the captured read data
                                                           equals that of release 1.1. Each new gate drives
                                                           one macro pin and no flip-flop, so no chain
                                                           crosses a new branch and no lockup latch is
                                                           needed. The layout adds the ten gates and no
                                                           flip-flop.
G9    Clock-gating checks of the new enables    Holds,     The enable is the net of the macro's own enable   Sign-off timing of
      at SS and FF.                             estimate   pin, which in the layout runs through the hold    ``dpd_chain-r12`` in every
                                                           buffers that release 1.1 put in front of the      mode, and
                                                           macro. The worst new gate has 210.5 ps of setup   ``r12-review-timing``
                                                           at SS and 102.0 ps of hold at FF, in func and
                                                           mbist alike.
G10   Latency of the gated branches against     Holds,     The gate adds 9 to 16 ps at SS and 6 to 12 ps at  Sign-off hold at FF on the 1.2
      the macros' data paths.                   estimate,  FF to every macro clock pin. This comes off the   layout, and
                                                low        hold margin into the macro inputs, whose worst    ``r12-review-timing``
                                                           value at FF falls from 20.1 to 10.2 ps (shadow
                                                           table of tap 1), the partition's worst hold.
                                                           Setup from the read data loses about 12 ps of
                                                           475 ps.
====  ========================================  =========  ================================================  ==============================


The timing figures come from the partition's ECO layout of release 1.2 (the
``6_final.def`` whose SHA-256 begins with ``66a2edd83859a1f1``) and from the
final layout of release 1.1, both timed by ``r12-review-timing`` with the
flow's parasitics at each corner's libraries. They are estimates, because
the macro models are typical only and the flow's extraction is not the
sign-off's. The 1.1 layout timed with the sign-off's parasitics gives a worst
hold into the macro inputs of 18.7 ps at FF, against 20.1 ps below. The mbist
mode gives the same figures as func. All figures are worst cases in ps over
the five macros or the ten new gates.

==================================  ==============  ==============  ==============  ==============
Figure                              1.1 at SS       1.2 at SS       1.1 at FF       1.2 at FF
==================================  ==============  ==============  ==============  ==============
Clock arrival at the macro pins     218.0 to 225.8  230.0 to 240.0  115.3 to 121.9  122.0 to 129.9
``rclk`` to ``wclk`` of one macro   0.7             1.6             0.6             1.6
Setup into the macro inputs         106.1           114.1           440.1           446.4
Hold into the macro inputs          98.8            85.5            20.1            10.2
Setup from the read data            475.5           463.3           510.2           501.4
Hold from the read data             160.5           166.2           164.2           171.5
Setup of a new gate's enable                        210.5                           504.5
Hold of a new gate's enable                         234.5                           102.0
Partition, setup and hold           14.1, 27.1      14.1, 27.0      176.7, 10.2     176.7, 10.2
==================================  ==============  ==============  ==============  ==============

You run the review benches with ``make r12-review-tests``. It builds ``e4_tb`` with
Verilator on ``build/r12/src``, runs three seeds that must pass, and runs it
on two faulted copies (``write_after_idle`` and ``flag_early``) that it must
fail with BENCH FAIL. ``r12-review-eco1`` runs the same bench on the release
1.1 sources, and ``r12-review-faults`` prints the outcome of every partition
run and of ``e4_tb`` for each fault. ``r12-review-timing`` times a layout
given as ``REVIEW_ODB`` or ``REVIEW_DEF`` with ``REVIEW_SPEF`` (or
``REVIEW_SPEF_DIR`` holding ``SS.spef`` and ``FF.spef``), or a netlist given as
``REVIEW_NETLIST`` with ideal clocks, and it fails when a session does not
finish. The builds and logs go to ``build/review``.

This review did not run the port clock check, the final-netlist scan and BIST
runs, the four-state reset simulation or the sign-off timing of the 1.2
layout. The rows that name them stay open until those runs pass on the 1.2
layout.

The runs that these rows name were made after the review, on the 1.2 layout
that it timed. The port clock check now runs in every bench run of both
levels, and the sign-off's faults check caught ``enable_held``, a read gate
held open (G7). The whole sign-off runs of both levels passed, with hold at
FF of +8.8 ps in the partition and +9.8 ps in flat timing (G9, G10). The
final-netlist scan run of all 68 chains with capture, the chain map traced
from the 1.2 netlists and the BIST run of all 40 macros passed (G6, G8), as
did the four-state reset simulation (release 1.2 record, runs/r12.rst).

Release 1.3
===========

Release 1.3 is the three-tap derivative. Each partition holds three live and
three shadow tables beside the delay memory, seven register files in all and
56 in the array. Its RTL is that of release 1.2 with ``DPD_NUM_TAPS`` set to
3, the levels renamed ``dpd_chain_t3`` and ``dpd_array_t3``, and the IDCODE
version raised to 1. The RTL was reviewed as it stands at three taps by
working the cases below through it, each with a directed test on the patched
copy and, where it adds confidence, a planted fault that the test must catch.
No case fails in the RTL. T12 was a fault of the partition bench, and T13
concerns the documents. The timing figures are estimates from the flow's
parasitics at SS on the first layouts of the derivative (the partition's
``6_final.def`` whose SHA-256 begins with ``0a115e90aafd8301`` and the top's
whose SHA-256 begins with ``56a61cf28bfb98bc``), because the register files
have a typical view only and the flow's extraction is not the sign-off's.

====  ========================================  =========  ==================================================  ==================================
Id    Case                                      Severity   Fix or reason for none                              Covered by
====  ========================================  =========  ==================================================  ==================================
T1    Shadow window of the third tap at both    None       None needed. Tap 2 answers at 0xC00 to 0xDFC in     ``t3_chain_tb +test=window``, two
      ends (bins 0 and 63) and just past it,               LOAD and is refused outside LOAD. The fourth tap's  seeds, and the faults
      at 0xE00 to 0xFFC, which would be a                  window is refused with ``reg_err`` and zero data    ``fourth_window_open``,
      fourth tap's window. A refused write                 on read and write, writes nothing to any tap, and   ``holding_unguarded`` and
      between SHADOW_LO and SHADOW_HI.                     leaves the holding register alone. CHAIN_INFO       ``last_tap_dropped``
                                                           reads 0xD9C00703.
T2    LOAD and COMMIT with the stream running,  None       None needed. Outputs stay exact on the live tables  ``t3_chain_tb +test=takeover``,
      a bin's old and new entries never mixed              while the shadow is loaded. With every tap of       two seeds, and the faults
      in any of the three taps.                            every sample in one bin (0, 1, 31, 62, 63 and one   ``live_write_stagger`` and
                                                           at random), each output is all old or all new and   ``last_bin_last_tap``
                                                           switches once. With random samples every output
                                                           fits a watermark of new bins that only rises from
                                                           bin 0 to 64.
T3    Read-modify-write with forwarding on      None       None needed. After A A A, A B A, A B C A, A B C D   ``t3_chain_tb +test=rmw`` at
      each tap: A A A, A B A, A B C A, A B C D             A and nine other sequences placed on one tap at a   ``LOOP_DELAY`` 24, 6 and 256, and
      A and others, a saturating bin and                   time, the shadow equals the sequential formula      the faults
      random traffic with gaps.                            (specification, Number formats), checked after      ``last_tap_third_forward`` (caught
                                                           each tap's group. Every tap met updates to its bin  in tap 2's group only) and
                                                           1, 2 and 3 cycles earlier (103 to 136, 48 to 67     ``tap_lines_two``
                                                           and 40 to 49 times), and 74 updates saturated a
                                                           gain.
T4    Tap sum at full scale with all three      None       None needed. The largest tap sum is 3 x 2^29        ``t3_chain_tb +test=full_scale``
      gains at their extremes, rounding at the             (1,610,612,736). The 33-bit sum cannot wrap, while  and the faults ``sum_no_guard``
      half step, and saturation.                           a 31-bit one wraps at 2^30, which two taps already  and ``round_half_down``
                                                           reach. 532 sums at a half step and 512 just below
                                                           it round as specified.
T5    Stream latency and the loop-delay         None       None needed. No stage count depends on              Every output of the review
      alignment at three taps.                             ``NUM_TAPS``, so the latency stays 12 cycles and    benches, checked 12 edges after
                                                           ``LOOP_DELAY`` = 19 + ``D_obs`` still holds.        its input, and ``+test=rmw``,
                                                           Isolated samples leave exactly 12 edges after       which pairs each reference with
                                                           acceptance, and tap ``m`` of an update takes the    the feedback ``LOOP_DELAY`` edges
                                                           reference of ``m`` cycles earlier.                  later
T6    E4: tables committed after a reset or     None       None needed. The release 1.2 bench passes           ``e4_t3_tb``, three seeds, and the
      BIST with the stream running.                        unchanged on the three-tap partition, BIST of all   faults ``write_after_idle`` and
                                                           seven macros and of the last live table included.   ``flag_early``
T7    March C- of all 56 macros in one run and  None       None needed. BIST_START is 56 bits and BIST_STATUS  ``t3_array_tb`` and the fault
      of each macro alone through the TAP, and             120 bits between TDI and TDO. All 56 macros finish  ``mask_width_two_tap``. The
      the widths of the start mask and the                 without fail in one run. Each macro started alone   final-netlist BIST run on the
      status register.                                     is seen running alone and then done. Refused        derivative's layout is not part of
                                                           starts of chains 0 and 7 show in status bits 112    this review
                                                           and 119. The final-netlist BIST bench keeps 40
                                                           macros and the old IDCODE in the sources, and is
                                                           corrected where the own checks copy it.
T8    Power and static IR in mbist mode, with   None,      None needed. A partition in mbist is estimated at   Estimate only. The sign-off IR run
      all 56 macros running.                    estimate   61.5 mW: 14 ports clocked in five of six cycles at  covers the functional workload
                                                           3.3 mW a port (38.6 mW), other macro pins 1.1 mW,   only
                                                           8.0 mW of ``macro_mw`` and 13.9 mW for flip-flop
                                                           clocks and engines. The array draws about 499 mW
                                                           against a functional peak of about 481 mW, 1.04
                                                           times, which lies inside the factor of 1.25 of the
                                                           IR requirement.
T9    Scan balance with 6,052 flip-flops in     None       None needed. The stitch cuts equal flip-flop        Chain maps of the first layouts of
      the partition and 2,821 in the top.                  counts. The partition's chains hold 756 and 757     both levels
                                                           flip-flops with 0 to 10 lockup latches, and the
                                                           top's 705 and 706 with 2 to 4, against 2% of 15
                                                           and 14.
T10   Receive bus and spine pipelines beside    None,      None needed. The worst spine path has 69.3 ps       ``t3-review-timing``. Hold at FF
      partitions 85.104 um tall, in a column    estimate   (111.2 ps in release 1.2), the receive bus between  and the flat timing of the
      716.1 um high.                                       partitions 256.7 ps (309.8 ps), ``rx_in`` into      derivative are not part of this
                                                           ``u_chain0`` 71.8 ps (29.9 ps) and ``u_chain7`` to  review
                                                           ``rx_out`` 32.0 ps (90.9 ps).
T11   Tap sum of three products in one cycle.   Low,       No design change. Timed with ideal clocks and no    ``t3-review-timing``, and the
                                                estimate   wires, the tap sum's slack falls from 90.2 ps at    sign-off timing of every new
                                                           two taps to 33.8 ps, the lowest of the datapath     layout of the derivative
                                                           groups. On the first routed partition it has 20.1
                                                           ps, against 11.9 ps for the complex multiply.
T12   The partition bench ran from the          High       Fixed in the derivative's bench patch, which reads  ``t3-review-bench``, in which the
      repository root, where the vectors are               the vectors of the patched copy and refuses a set   workload run must fail on
      the two-tap set. The third tap's tables              whose recorded tap count differs. Before it, the    ``last_tap_dropped``
      loaded as zero, the missing-vector check             workload, carrier-change and full-scale runs
      could not fire in a two-state simulator,             passed a partition that drops its third tap.
      and only the shadow comparisons failed.
T13   The port and register guide gives the     Low        Needed: the derivative's values in *Ports and       Open
      two-tap values.                                      registers*, which are CHAIN_INFO 0xD9C00703,
                                                           ARRAY_INFO 0xD9DA3883, IDCODE 0x1D9DA001,
                                                           BIST_START 56 bits, BIST_STATUS 120 bits and the
                                                           shadow window 0x800 to 0xDFF.
====  ========================================  =========  ==================================================  ==================================

You run the review benches with ``make t3-review-tests``. It builds the three
benches with Verilator on ``build/t3/src`` and runs them with the seeds and
loop delays named above. It then runs each planted fault of
``eco/t3/review/faults/``, and the two E4 faults of release 1.2, on a copy of
its own with the test that must fail on it, and runs the partition bench on
``last_tap_dropped``. ``make t3-review-timing`` times the spine, receive-bus
and datapath paths of the layouts named by ``T3_REVIEW_ARRAY_LAYOUT`` and
``T3_REVIEW_CHAIN_LAYOUT`` (by default the derivative's ECO results) and of
release 1.2. The builds and logs go to ``build/t3/review``.

This review did not run the sign-off of the derivative, its flat timing, its
final-netlist scan and BIST runs, hold at FF, or any IR run. T8 rests on the
release 1.2 power measurements scaled by macro and cell count, and T10 and
T11 rest on the first layouts, which are still changing.

Release 1.4
===========

Release 1.4 is release 1.2 with six repairs, and the three-tap derivative,
whose RTL had the same six faults, carries them too. Each failing case below
is given at the ports of release 1.2 and is mended at its cause. F6 showed in
the partition's ``resets`` run once the new reset values were in place, and F7
in release 1.4's own first RTL. Every new run named below fails on the RTL
before its repair and passes on release 1.4. A
zero-delay simulation gives all the ``bist_start`` flip-flops the same value,
so no bench can show F5, which rests on the crossing entries and the handover
argument given in its row.

====  ========================================  =========  ==================================================  ==================================
Id    Failing case                              Severity   Fix                                                 Covered by
====  ========================================  =========  ==================================================  ==================================
F1    A chain adapts at the reset values of     High       Gain and slope steps are rounded to nearest with    ``dpd_chain`` and ``dpd_array``
      release 1.2 (ADAPT_LEN 256, MU_SHIFT 23)             ties away from zero, so a zero-mean term moves no   ``+test=adapt_reset_values``, and
      on a tone of ``|x| = 4096`` with linear              gain on average. MU_SHIFT resets to 17 and          the rounding and closed-loop
      tables, a PA gain of 0.8 and LOOP_DELAY              ADAPT_LEN to 4 (2 with three taps), which gives     checks of the model's self-test on
      20. The gain step ``sat16(q >>> 23)``                ``K_b`` = 1/32 at ``|x| = 4096`` and 1/4 at full    the release 1.4 sources
      rounds toward minus infinity, and the                scale (1/64 and 1/8) and an accuracy of 0.39% at
      exact step is below one table step for               ``|x| = 4096``. In the array bench the tone's
      every error below 50%. A positive step               error falls from 0.20 to 0.0038 in 100 blocks, and
      becomes 0 and a negative one -1, so the              with random phase to 0.016.
      loop gain error stays at 0.20 for 100
      blocks. With random phase the zero-mean
      terms of tap 1 drift its gains down by
      half a step per update, and the error
      grows to 0.55 in the bench.
F2    A read is answered and the master holds   Medium     ``axil_rst_n`` clears ``s_axil_rvalid`` and         ``dpd_array``
      ``s_axil_rready`` low. ``rst_n`` is                  ``s_axil_bvalid`` asynchronously, so they fall      ``+test=transfer_edges`` (a read
      asserted, ``axil_aclk`` stops with                   with the pin while the clock stands. The            and a write), and sign-off
      RVALID high, and ``axil_rst_n`` is                   synchronized register-bus reset holds their inputs  ``crossings`` of both tops with
      pulsed inside the core reset. The valids             low from at most five ``clk`` edges after the pin   the entry from ``axil_rst_n`` to
      were cleared only at an ``axi_clk``                  falls until after it rises, so the release needs    the two valids
      edge, so RVALID stays high through                   no synchronizer. The clear is inactive in test
      ``axil_rst_n`` and at the first                      mode. No other output is left presented. The
      ``axil_aclk`` edge after the restart.                readies fall before the clock stops, and the data
      The master, which has been reset,                    and response fields have no meaning while the
      completes a handshake for an access that             valids are low.
      it no longer has. A write does the same
      with BVALID.
F3    A chain streams a valid sample in every   Medium     ``tables_valid`` is cleared when the engines start  ``dpd_chain``
      cycle with valid tables, and accepts a               at the end of the drain. The live tables are        ``+test=bist_accepted`` (each of
      BIST start of one of its macros at edge              untouched until then, so every sample accepted      the five macros), ``dpd_array``
      A. ``tables_valid`` was cleared at the               while the ready was high leaves valid with its      ``+test=transfer_edges`` (one
      accept, before the drain, so the samples             value. STATE bit 8 reads 1 in TEST until the drain  macro in every chain)
      accepted at A-2, A-1 and A read the live             ends. This replaces the clear at the accepted
      tables after the clear and leave with                start that E5 describes.
      valid low and zero data.
F4    Every chain offers a sample in every      Medium     The partition registers ``rst_n`` once for its      ``dpd_chain``
      cycle, and the synchronizer first                    stream and table logic, which is in reset at        ``+test=reset_ready`` (four resets
      samples ``rst_n`` low at edge ``r``. The             ``r+6`` to ``s+5``. The ready is cleared from the   in mid-stream) and the reset
      partition samples its pin at ``r+5``,                pin, so it is low at every one of those edges. The  monitor of every partition run,
      and its input register and ready were                samples accepted up to ``r+5`` are cleared with     ``dpd_array``
      cleared there by the same synchronous                the pipeline. The register bank and the             ``+test=transfer_edges`` (all
      reset. The ready was still high at                   receive-bus stage keep the pin. The east pins take  eight chains)
      ``r+5``, so the sample offered there was             the reset at ``r+7``, so from an unknown start
      taken by logic in reset and never left.              they stay unknown for six cycles, one more than E3
                                                           gives.
F5    ``trst_n`` falls two to three ``clk``     High       ``start_armed`` crosses on its own two-flop         Sign-off ``crossings`` of both
      cycles after Update-DR of BIST_START. It             synchronizer, and the controller reads it one       tops (``u_tap.start_armed`` as a
      clears ``start_armed`` while the 40                  cycle after the synchronized toggle edge. Both      synchroniser, ``u_tap.start_mask``
      ``bist_start`` flip-flops (56 in the                 first stages are bounded to one ``clk`` period      qualified), the bounded ``tck`` to
      derivative) read it without a                        from ``tck``, so the two synchronizers take a       ``clk`` paths in ``slack``, and
      synchronizer at the synchronized toggle              change of one ``tck`` edge at most one cycle        ``dpd_array`` ``+test=tap_bist``
      edge, inside their setup and hold                    apart, and the armed flag then shows that           and ``+test=bist_in_reset``
      window. Part of the mask starts, a bit               Update-DR or any later ``trst_n``. One flip-flop
      can go metastable into the spine, and a              decides for every bit, so the start runs whole or
      chain enters TEST and loses its tables               is dropped whole, a toggle flipped back by
      with only some of its macros tested.                 ``trst_n`` starts nothing, and a normal Update-DR
                                                           always starts. The mask has no reset and holds for
                                                           at least four ``tck`` periods, so it is read
                                                           without a synchronizer.
F6    ``rst_n`` cuts a read at the edge after   Low        ``reg_rdata`` is cleared by ``rst_n``.              ``dpd_chain`` ``+test=resets``
      ``reg_sel``, and ``reg_rdata`` carried                                                                   with the new reset values
      the read data for one cycle without
      ``reg_ack``, where it must be zero.
F7    Tables A with a 20% loop gain error are   High       The table control counts ``LOOP_DELAY + 15``        ``dpd_chain``
      live, tables B with none are loaded, and             cycles from the last write of every commit, and     ``+test=adapt_after_commit``
      STATE is written COMMIT and then ADAPT,              an ADAPT entered from COMMIT, IDLE, LOAD or DRAIN   (ADAPT recorded in the commit,
      at LOOP_DELAY 200. Entering ADAPT set                before the count ends starts in the wait phase, as  written at once after it, and
      the engine straight to its update                    after a block's own commit. The first update then   replacing a drain's target after a
      phase, so the block adapted tables B                 comes ``LOOP_DELAY + 16`` cycles after that write.  block's commit), with two and
      with feedback of tables A (tap 0 bin 8                                                                   three taps
      0x5068 against 0x5000). ADAPT written
      at once after a commit, or replacing a
      drain's target after a block's commit,
      did the same.
====  ========================================  =========  ==================================================  ==================================

On release 1.4 the sign-off's bench check passes all its items at both levels
(15 in the partition and 16 in the array), and at both levels of the
derivative. Line and branch coverage are 99.63% and 99.09% in the partition
and 99.56% and 98.99% in the array. The model's self-test passes its 52
checks on the release 1.4 sources. This review did not run the crossings, the
timing or any other check of the release 1.4 netlists and layouts, so the
rows that name them stay open until the sign-off runs of release 1.4 pass.

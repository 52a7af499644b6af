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

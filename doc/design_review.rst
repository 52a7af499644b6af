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

Timing closure with margin
==========================

The layouts that were first signed off (commit ae097f9) met timing with
7.3 ps of setup slack at the top and 3.3 ps in flat timing, both on the
receive bus from ``rx_in_data`` into ``u_chain0``, and 4.7 ps of hold in flat
timing on ``s_axis_obs_tdata`` into the aligner. This record gives the cause
of each thin path, the fix and the slack that resulted.

Receive bus into ``u_chain0``
-----------------------------

The worst top path at SS, as the top's sign-off reported it::

  440.0  786.3 v input external delay
   31.0  821.2 v hold6115/Y (BUFx2_ASAP7_75t_R)
   39.8  861.0 v hold6116/Y (BUFx4_ASAP7_75t_R)
   ...
  952.9 ^ u_chain0/clk (dpd_chain)      6.6 library setup time
                                        7.3 slack (MET)

Every bit of the bus carried two to three hold buffers in front of the
partition pin, about 100 ps at SS, on top of the port buffer. Yet the routed
top still had 48 ps of hold slack at FF on these paths, and the partition's
own path behind the pin already carried three hold buffers. The buffers were
added by the top's hold repair after global routing, whose estimate put the
pins just below the 10 ps hold margin, because the partition padded its path
only to its own minimum budget of 0. The partition meanwhile kept 73 ps of
setup slack on the same bus.

The fix moves the padding into the partition. ``rx_in_*`` now has a minimum
budget of -20 ps in the partition's constraints and sign-off configuration,
so the partition pads the path behind its pin to hold against data that
changes 20 ps ahead of the mean clock edge. The top's share then holds only
the port's wire and buffer. The split and its derivation are in
doc/specification.rst (Port timing budgets, Receive bus split).

=====================================  ==========  ==========
Receive bus, slack in ps               ae097f9     now
=====================================  ==========  ==========
Top, setup at SS                       7.3         30.2
Top, hold at FF                        48.4        33.1
Partition, setup at SS                 72.7        29.2
Partition, hold at FF                  13.3        14.7 (against -20 ps)
Flat, port to receive register, SS     3.3         26.0
=====================================  ==========  ==========

The top's path is now the port, 6.5 ps of wire and one ``BUFx6f`` of
19.6 ps. The partition's path is its input buffer and four hold buffers
(227 ps at SS) to the receive register.

Hold on the top's input ports
-----------------------------

Flat timing read hold on the top's port paths up to 9 ps worse than the
top's own sign-off, because its mean clock arrival, from which the port
budgets count, covers the partitions' registers as well. The top's hold
repair margin was raised from 10 to 20 ps, and its ECO margin from 10 to
15 ps. ``s_axis_obs_tdata`` into the aligner now has 23.7 ps of hold at FF at
the top (13.7 ps before). The worst hold of a top port in flat timing is now
``s_axis_tx_tdata[149]`` into ``u_chain5`` at 9.8 ps (18.3 ps at the top's own
sign-off).

BIST mode in the flow's repair
------------------------------

The flow repairs every mode in one session. The first rebuild with the new
margins came out of the ECO with 17 hold buffers on ``s_axis_obs_tvalid`` and
a repair report of -28.7 ps in the functional mode. In that session the BIST
mode's constraints, read after the functional ones, counted their port
budgets from ``u_tap.data_shift[11]``, a TAP flip-flop that sees ``clk`` at
its multiplexer with no latency in that mode, so every input asked for about
200 ps of hold. The BIST constraints equal the functional ones but for
comments, so the top now repairs the functional, shift and capture modes
only (``REPAIR_MODES`` in ``flow/dpd_array/backend.mk``). The sign-off times
every mode in a session of its own and is not affected. The ECO's own
report, which reads the modes in the same shared session, still gives -28.7
ps for the functional mode at SS, while the sign-off's timing of the same
layout gives +30.2 ps. That report is not used for any decision.

Results
-------

Both levels were rebuilt with ``make routed`` at commit 0361841. The
sign-off timing groups (``signoff run ... --only timing``) and flat timing
(``make -f scripts/checks.mk BUILD=build flat-timing``) were run on those
layouts on 2026-12-23. Slack in ps:

=====================================  ==========  ==========
Figure                                 ae097f9     0361841
=====================================  ==========  ==========
Partition setup, SS                    17.9        17.8
Partition hold                         9.8         9.8
Top setup, SS                          7.3         30.2
Top hold                               10.2        13.5
Flat setup, SS, every mode             3.3         14.1
Flat hold, FF, every mode              4.7         9.8
=====================================  ==========  ==========

The flat worst setup path now lies inside every partition alike,
``u_input.x_data[2]`` to ``u_predistorter.u_quantizer.square_i_low[19]``,
which the partition's own sign-off gives 17.8 ps. The flat worst hold path is
``s_axis_tx_tdata[149]`` into ``u_chain5/u_input.x_data[9]`` in the shift and
capture modes at FF (9.8 ps), and 10.2 ps in the functional mode inside a
partition. Both levels reach the aim of 10 ps of setup slack in every mode.
Flat hold is met at SS and FF, with 9.8 ps at the worst end.

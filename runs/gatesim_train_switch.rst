Gate-level train_switch from a random start
============================================

The top's gate-level sign-off check ran the array testbench on the
synthesized and the final netlist from three random starts and from all
ones. ``+test=train_switch`` failed from the second random start
(``+verilator+rand+reset+2 +verilator+seed+2``) on both netlists, while every
other run passed::

    tap 0 bin 24: expected faf7ff98ff3c3cf3, seen d8b8314280007fff
    tap 1 bin 24: expected 0394f89e009604ef, seen e1a029a080007fff
    MISMATCH cycle 17381: chain 5 aligner at ALIGN_FRAC 77, gain f7003a00: 2 shadow entries differ

The RTL fails from the same start. With ``+verilator+rand+reset+0`` and the
same seed it passes, so the random initial state is the cause and not the
random stimulus. A monitor on chain 5's bin-update engine showed the same
updates in both runs up to cycle 12607, where the aligner stimulus ends. From
the random start 166 more updates followed, all with the reference
``50fd325`` (bin 24) and the feedback ``0eeafa36``, and they drove gain I and
gain Q of bin 24 to 0x7FFF and 0x8000 in both taps.

The design did what the specification asks with the samples it was given.
The testbench found the end of ``align_stim.hex`` as the last entry that was
not X, and Verilator has no X, so it took all 255 entries. The file holds 172.
Entries 173 to 255 kept the power-up value of the testbench's own array, which
is zero, all ones or random (``678d7ba2950fd325`` for seed 2). The testbench
then drove that word for 83 more cycles as a valid stream sample and a valid
observation. From zero both valid bits are clear, and from all ones the
sample is -1 and the updates round to nothing, so only some random starts
failed.

The generator now writes the stimulus length into the header's low byte
(``f7003a00100b4dac``, 172), and the testbench takes it from there. No other
vector file changes, and the shadow that the testbench expects is the same.
The check that compares the shadow with the model is unchanged.

=====================================  ====================  ====================
Run                                    Before                After
=====================================  ====================  ====================
RTL, train_switch, random starts 1-12  7 of 12 pass (2, 4,   12 of 12 pass
                                       7, 8, 10 fail)
RTL, all 7 tests, zero, ones, 1-12     not run               98 of 98 pass
Synthesized netlist, train_switch      7 of 12 pass (same    12 of 12 pass
random starts 1-12                     starts fail)
Sign-off gatesim, synthesized          27 of 28 pass         28 of 28 pass
Sign-off gatesim, final                27 of 28 pass         28 of 28 pass
=====================================  ====================  ====================

The final-netlist runs used the top's ECO layout and the partition's views
as built from the same RTL, which this change does not touch.

Verilator only warns about a missing vector file. The guard against missing
vectors now fires in Verilator when ``align_stim.hex`` is missing, because
its length then reads 0. Its ``$isunknown`` tests of the table files, and
those of the partition's testbench, still cannot fire there, so a short
table file would show only as mismatches.

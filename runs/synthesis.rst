First synthesis
===============

The first synthesis sets the number of memory taps. The requirements plan two
taps and accept three, and keep whichever count gives a partition nearest the
estimate of 28,000 cells. Both counts were synthesized at full size, the
partition on its own and the top with its eight partitions as black boxes.

Both runs used ``tools/synth.tcl`` at the slow corner (SS, 0.63 V, 100 C) with
the RVT, LVT and SLVT libraries, the layout-flow constraints of each level
(``constraints/dpd_chain_flow.sdc`` and ``constraints/dpd_array_flow.sdc``),
registers kept under their own names and ``DFFHQx4`` barred. For three taps
the value of ``DPD_NUM_TAPS`` was changed in a copy of ``rtl/chain/dpd_pkg.sv``
under ``build/synth/taps3``, and that copy took the package's place in the
file list. The RTL was not changed.

Results
-------

Cell counts include the register files and, at the top, the eight partition
instances. The slack is the synthesis tool's estimate of the layout at the
core period of 813.8 ps.

=========  ====  ======  =========  ==========  ==============  =====
Level      Taps  Cells   Registers  Area (um2)  Estimate        SLVT
=========  ====  ======  =========  ==========  ==============  =====
dpd_chain  2     25,278  4,514      4,860       met, 0 ps       17.5%
dpd_chain  3     34,458  6,052      6,689       met, 1 ps       14.7%
dpd_array  2     9,178   2,565      1,430       missed, 138 ps  7.4%
dpd_array  3     9,794   2,821      1,535       missed, 123 ps  8.0%
=========  ====  ======  =========  ==========  ==============  =====

Two taps give 2,722 cells under the estimate and three taps 6,458 over it, so
the design keeps two taps: five register files in each partition and 40 in
the array. The package value stays at 2.

The SLVT share is well under the limit of 32% at both levels, so no flavour
had to be barred. The partition's remaining cells split 54% RVT and 28% LVT.

Timing
------

The partition meets the core period by the estimate, with no margin. Its
latest paths are the second stages of the tap multipliers in the predistorter
and the bin-update engine (``qi_high``, ``ii_low``), which is where the
pipeline was expected to be tightest.

The top's estimate misses by 138 ps on the TAP (``u_tap.state`` to
``u_tap.data_shift``) and on the register bus from ``s_axil_bready``. Both
paths belong to slower clocks. The estimate does not follow the case analysis
that stops ``clk`` at the test clock multiplexers, so it times these paths at
the core period. The synthesis tool's own timing report, which does follow
it, shows the TAP path with 19.7 ns of slack. The miss is therefore not real,
but while it stands the estimate relaxes the whole core clock of the top.

Not checked
-----------

Power, placement and timing after layout were not part of this run, so the
choice rests on cell counts alone.

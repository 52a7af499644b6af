# barbet-dpd: transmit predistortion array

The array predistorts the eight transmit chains of an 8T8R radio unit in ASAP7
at 1228.8 MHz. Eight identical hardened partitions, `dpd_chain`, stand in one
column, and the top, `dpd_array`, holds the spine to the west of them with the
AXI4-Lite slave, the feedback aligner, the TAP and the memory BIST controller.
Each partition applies a two-tap memory lookup predistorter to one complex
sample per cycle and adapts its tables from the aligned feedback. The receive
path's 256-bit bus passes through every partition from south to north.

![dpd_array](runs/dpd_array_routed.png)

The figures below come from the whole sign-off runs (with `--record`) at
commit d0cf1fb, on the layouts that `make routed` built at commit 0361841,
and from flat timing, the level measurements and the final-netlist
simulations of the same layouts, all on 2026-12-23 and recorded in
[runs/](runs/index.rst). The release build of commit 4cabf04, from a fresh
clone, gave the same figures on 2026-12-24
([runs/release.rst](runs/release.rst)). Figures that pass through the
register files rest on their typical-only view and are estimates.

| Target | Limit | `dpd_chain` | `dpd_array` |
|---|---|---|---|
| Core clock, setup at SS in every mode | 813.8 ps, slack >= 0 | +17.8 ps | +30.2 ps (partitions by their views); flat +14.1 ps |
| Hold at SS and FF in every mode | slack >= 0 | +9.8 ps | +13.5 ps; flat +9.8 ps |
| Throughput, testbench workload | 1 sample per cycle | 1.0 | 1.0 per chain (1228.8 MS/s) |
| Stream latency | at most 13 cycles | 12 | 12 |
| Static IR drop at peak power (0.4% partition, 2.0% top) | 3% at 1.25 x peak in all | 0.318% VDD, 0.304% VSS | 1.17% VDD, 0.82% VSS |
| Die area (frozen outline) | 10,661 / 114,256 um2 | 10,660 um2 (146.016 x 73.008 um) | 114,255 um2 (181.44 x 629.712 um) |
| Utilization | 52% | 53.3% placed, 55.8% routed | 76.8% routed, partitions counted as macros |
| SLVT share | at most 32% | 12.7% | 11.8% |
| Cells (estimate 28,000 / 14,000) | 56,000 / 28,000 ceiling | 25,273 synthesized | 9,176 synthesized |
| Scan chains, lengths within 2% | 8 / 4 | 8 of 564 to 565 flops | 4 of 640 to 642 flops |
| Final-netlist scan and BIST simulation | all 68 chains, all 40 macros | 8 chains shift and capture | 68 chains shift, 2,048 receive and 2,565 top flops capture; 40 of 40 macros done, none failed |
| Memory macros | 40 | 5 | 40 |
| Power, peak workload | (no limit) | 62.7 mW | 508 mW |
| Mutants caught (all, control) | 85%, 70% | 29 of 30, 19 of 20 | 30 of 30, 20 of 20 |
| Line and branch coverage | 90% | 99.6%, 99.1% | 99.6%, 98.7% |

## Status

Both levels are signed off. The whole run of `signoff` gives SIGNOFF PASS
for `dpd_chain` and then for `dpd_array` in every mode
([runs/signoff.rst](runs/signoff.rst)), and
[signoff/pending](signoff/pending) is empty. The project's own checks pass
as well: flat timing of the whole array in every mode at SS and FF, the 25
level measurements, the four-state reset simulation, the floorplan checks,
and the final-netlist scan and BIST simulations.

**Release 1.0** is built from commit 4cabf04 and tagged `v1.0`. A fresh
clone of that commit with an empty `build/` passed `make signoff`, the release
runs of the sign-off (`--release`) of both levels gave SIGNOFF PASS with the
locked limits compared, and `make handoff` passed, its read-back with the
check of commit 45c9678, which corrects only that check's session names
([runs/release.rst](runs/release.rst)). Every figure above was reproduced
there. The commits after 4cabf04 change only that check and the records,
and add to `make signoff` a proof for the hold false paths to scan inputs in
the functional and BIST modes, which the sign-off notes may lie inside one
clock; it passed on the release build's netlists and was not part of that
build's `make signoff` ([runs/release.rst](runs/release.rst), False paths
inside one clock).

RTL freeze is declared at commit 88de2e6, the last change to `rtl/`, which
built the reset synchronizer bypass from a two-cell test multiplexer after
the top's crossing report. Every run above is on this RTL. A later RTL change
needs a reason from a report, a review or a failing test, and is recorded in
[doc/design_review.rst](doc/design_review.rst) or [runs/](runs/index.rst).

Closed:
- The specification, interface description, design review and integration
  notes for the chip team ([doc/](doc/)), with the review cases R1 to R9 and
  S1 to S8, each covered by a testbench run or a named run.
- The reference model, the testbenches of both levels, mutants and coverage
  above their bars, and gate-level runs from random starts on both netlists.
  Three runs were added for mutants that had survived
  ([runs/mutants.rst](runs/mutants.rst)).
- Floorplan, power grid, scan, placement, clock trees, routing, ECO and GDS
  of both levels. The outlines of both levels are frozen in the floorplan
  step, which stops when a netlist no longer fits them
  ([runs/outline.rst](runs/outline.rst)).
- Timing with margin: at least 10 ps of setup slack at each level and in
  flat timing. The receive bus's hold padding now lies behind the partition
  pin, which took the top's setup slack from 7.3 to 30.2 ps
  ([runs/closure.rst](runs/closure.rst)).
- Flat timing of the whole array in every mode at SS and FF
  ([runs/flat_timing.rst](runs/flat_timing.rst)), and the project's own
  measurements of utilization, SLVT share, scan chain lengths and clock
  arrival ([runs/measurements.rst](runs/measurements.rst)).
- Final-netlist scan simulation through all 68 chains with a capture check of
  every receive-bus flip-flop and of every flip-flop on the top's own chains,
  and final-netlist BIST of all 40 register files in one parallel run
  ([runs/final_netlist_sims.rst](runs/final_netlist_sims.rst)).
- The hand-off views of both levels (`make handoff`): GDS, LEF, Liberty,
  netlist, the sign-off's SPEF, constraints of each mode and corner with
  every budget a number, the chain map, the TAP codes, the sign-off reports
  and a manifest, with a read-back that times them against the project's
  constraints ([runs/handoff.rst](runs/handoff.rst)).

Open:
- Two partition mutants survive the testbenches: the BIST reset of the
  bin-update issue register (`dpd_bin_update.sv` line 49), whose effect
  disappears within the specified minimum reset of 16 cycles, and the
  table-control settle count (`dpd_table_control.sv` line 94), which changes
  only a state that the specification allows either way
  ([runs/mutants.rst](runs/mutants.rst)). The mutant check passes its bars.
- The flow repairs every mode in one session, in which the BIST mode's
  constraints, read after the functional ones, count their port budgets from
  a TAP flip-flop with no clock latency. The top therefore repairs the BIST
  mode through the functional one, whose constraints equal it but for
  comments. The ECO's own report still reads the functional mode wrongly in
  that shared session; the sign-off times each mode alone and passes
  ([runs/closure.rst](runs/closure.rst)).
- The hand-off's Liberty models cover the functional mode only, since
  `write_timing_model` leaves out exceptions with `-through` or `-to`; the
  test modes are handed off as netlist, SPEF and SDC
  ([runs/handoff.rst](runs/handoff.rst)).
- The register files have only a typical view and no layout, so their
  power, drop and pin margins are estimates, and the GDS holds empty cells of
  their names. The DRC deck ran on the share of windows that the sign-off
  command draws (240 of 1,197 at the top, 36 of 120 in a partition).

The measured partition power (62.7 mW on the peak workload) is about three
times the specification's first estimate, 39.4 mW of it in the register
files as the sign-off counts them (see doc/specification.rst, Measured
power). The grids are sized for the measured figure. The loop-delay memory's
abstract is used with its M4 supply rails cut back to the obstruction
(`flow/macro_lef.py`), because the kit's abstract puts them 24 nm from the
signal pins.


## Using the repository

The test command, which CI runs on every landing, is

    make test

It runs the testbenches and mutants of both levels, the reference model's
self-test, the floorplan step on both netlists and on bad copies that it
must refuse, the partition's flow through placement with its checks, the
equivalence proof of that netlist, early sign-off of both levels and the
floorplan check. `make signoff` rebuilds every level from a clean checkout to
GDS and runs the whole sign-off of the partition and then of the top, then
the project's own checks: the four-state reset simulation, the floorplan
checks, flat timing, the level measurements, the proof for the hold false
paths to scan inputs, and the final-netlist scan and BIST simulations. The
checks that the sign-off command does not make are the project's own scripts, and each was seen to fail on a bad input.

`make handoff`, run after `make signoff`, builds the hand-off views of both
levels in `build/handoff/`: the GDS, the LEF, Liberty at SS, TT and FF, the
netlist, the sign-off's SPEF, one self-contained SDC for each mode and
corner with every budget resolved to a number, the map of all 68 scan chains,
the TAP code table, the sign-off reports and a manifest with the size, sha256
and commit of every file. It ends with a read-back check that times the
hand-off netlist, SPEF and SDC in every mode and corner against the project's
own constraints (worst slack and each port's slack within 2 ps) and holds the
LEF pins to the DEF. `handoff/README.rst` describes the views for the chip
team, and
[doc/integration.rst](doc/integration.rst) tells how to place and hook up the
array.

The project needs the machine's `signoff` command, which is its sign-off, and
the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), with OpenROAD-flow-scripts and the ASAP7
platform. `build/` may be a link to a folder elsewhere.

| folder | contents |
|---|---|
| rtl/ | RTL: `chain/` the partition, `top/` the top, `common/` clock and synchronizer wrappers, `mem/` the register-file models for simulation |
| tb/, model/, tests/cases/ | testbenches, the Python reference model and the vectors it generates |
| constraints/ | SDC of each level and mode |
| flow/ | floorplan, power grid, scan, clock tree, routing and ECO scripts |
| tools/ | everything that names a specific tool |
| signoff/ | sign-off configuration, locked limits and the open items (`pending`) |
| doc/ | specification, interface, design review, integration notes |
| handoff/ | generated chain map and TAP code table, and the guide to the hand-off views |
| runs/ | run records, layout pictures and sign-off excerpts |

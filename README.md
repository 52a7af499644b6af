# barbet-dpd: transmit predistortion array

The array predistorts the eight transmit chains of an 8T8R radio unit in ASAP7
at 1228.8 MHz. Eight identical hardened partitions, `dpd_chain`, stand in one
column, and the top, `dpd_array`, holds the spine to the west of them with the
AXI4-Lite slave, the feedback aligner, the TAP and the memory BIST controller.
Each partition applies a two-tap memory lookup predistorter to one complex
sample per cycle and adapts its tables from the aligned feedback. The receive
path's 256-bit bus passes through every partition from south to north.

![dpd_array](runs/dpd_array_routed.png)

The figures below come from the whole sign-off runs, flat timing, level
measurements and final-netlist simulations recorded in
[runs/](runs/index.rst), made on 2026-12-23 on the layouts that `make routed`
built at commit ae097f9. Figures that pass through the register files rest
on their typical-only view and are estimates.

| Target | Limit | `dpd_chain` | `dpd_array` |
|---|---|---|---|
| Core clock, setup at SS in every mode | 813.8 ps, slack >= 0 | +17.9 ps | +7.3 ps (partitions by their views); flat +3.3 ps |
| Hold at SS and FF in every mode | slack >= 0 | +9.8 ps | +10.2 ps; flat +4.7 ps |
| Throughput, testbench workload | 1 sample per cycle | 1.0 | 1.0 per chain (1228.8 MS/s) |
| Stream latency | at most 13 cycles | 12 | 12 |
| Static IR drop at peak power (0.4% partition, 2.0% top) | 3% at 1.25 x peak in all | 0.318% VDD, 0.304% VSS (limit 0.4%) | 1.51% VDD, 1.10% VSS (limit 2.0%) |
| SLVT share | at most 32% | 10.0% | 12.8% |
| Utilization | 52% | 53.3% placed, 55.6% routed | 76.8% routed, partitions counted as macros |
| Cells (estimate 28,000 / 14,000) | 56,000 / 28,000 ceiling | 25,273 synthesized | 9,176 synthesized |
| Scan chains, lengths within 2% | 8 / 4 | 8 of 564 to 565 flops | 4 of 641 to 642 flops |
| Final-netlist scan and BIST simulation | all 68 chains, all 40 macros | 8 chains shift and capture | 68 chains shift and capture, 2,565 of 2,565 top flip-flops capture, 40 of 40 macros done, none failed |
| Memory macros | 40 | 5 | 40 |
| Power, peak workload | (no limit) | 62.3 mW | 505 mW |
| Mutants caught (all, control) | 85%, 70% | 29 of 30, 18 of 20 | 29 of 30, 19 of 20 |
| Line and branch coverage | 90% | 99.6%, 99.1% | 99.6%, 98.2% |


## Status

Both levels are signed off. The whole run of `signoff` gives SIGNOFF PASS
for `dpd_chain` and then for `dpd_array` in every mode, and
[signoff/pending](signoff/pending) is empty. The project's own checks pass
as well: flat timing of the whole array in every mode at SS and FF, the
level measurements, the four-state reset simulation, the floorplan checks,
and the final-netlist scan and BIST simulations.

RTL freeze is declared at commit 88de2e6, the last change to `rtl/`, which
built the reset synchronizer bypass from a two-cell test multiplexer after
the top's crossing report. Every run above is on this RTL. A later RTL change
needs a reason from a report, a review or a failing test, and is recorded in
[doc/design_review.rst](doc/design_review.rst) or [runs/](runs/index.rst).

Closed:
- The specification, interface description and design review
  ([doc/](doc/)), with the review cases R1 to R9 and S1 to S8, each covered
  by a testbench run or a named run.
- The reference model, the testbenches of both levels, mutants and coverage
  above their bars, and gate-level runs from random starts on both netlists.
- Floorplan, power grid, scan, placement, clock trees, routing, ECO, GDS and
  hand-off views of both levels. The partition column stands 5.184 um in from
  the east, south and north die edges, so that every top port has a buffer
  and a wire of its own.
- The outlines of both levels, frozen in the floorplan step, which stops when
  a netlist no longer fits them ([runs/outline.rst](runs/outline.rst)).
- Whole sign-off runs of both levels in every mode
  ([runs/signoff.rst](runs/signoff.rst)).
- Flat timing of the whole array in every mode at SS and FF
  ([runs/flat_timing.rst](runs/flat_timing.rst)).
- The project's own measurements of utilization, SLVT share, scan chain
  lengths and clock arrival ([runs/measurements.rst](runs/measurements.rst)).
- Final-netlist scan simulation through all 68 chains with a capture check of
  every receive-bus flip-flop and of every flip-flop on the top's own chains,
  and final-netlist BIST of all 40 register files
  in one parallel run ([runs/final_netlist_sims.rst](runs/final_netlist_sims.rst)).

Open:
- Nothing that the sign-off or the project's own checks judge. The top's
  setup slack (+7.3 ps, +3.3 ps flat) is smallest on the receive bus input
  `rx_in_data` into `u_chain0`, which has the least room of any path.
- Five mutants survive the testbenches and have no better test yet: in the
  partition, the BIST reset of the bin-update issue register
  (`dpd_bin_update.sv` line 49), the BIST check state
  (`dpd_march_bist.sv` line 127) and the table-control settle count
  (`dpd_table_control.sv` line 94); in the top, `test_mode` stuck at 0 at the
  register-bus reset bypass (`test_mux.sv`), which no functional run can
  see, and the stream-empty term of the table control
  (`dpd_table_control.sv` line 81). The mutant check passes its bars.

The measured partition power (62 mW on the peak workload) is about three
times the specification's first estimate, almost all of it in the register
files' Liberty power. The grids are sized for the measured figure (see
doc/specification.rst, Power and IR drop). The register files have only a
typical view and no layout, so their power, drop and pin margins are
estimates, and the GDS holds their abstracts only. The loop-delay memory's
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
checks, flat timing, the level measurements and the final-netlist scan and
BIST simulations. The checks that the sign-off command does not make are
the project's own scripts, and each was seen to fail on a bad input.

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
| doc/ | specification, interface, design review |
| runs/ | run records, layout pictures and sign-off excerpts |

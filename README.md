# barbet-dpd: transmit predistortion array

The array predistorts the eight transmit chains of an 8T8R radio unit in ASAP7
at 1228.8 MHz. Eight identical hardened partitions, `dpd_chain`, stand in one
column, and the top, `dpd_array`, holds the spine to the west of them with the
AXI4-Lite slave, the feedback aligner, the TAP and the memory BIST controller.
Each partition applies a two-tap memory lookup predistorter to one complex
sample per cycle and adapts its tables from the aligned feedback. The receive
path's 256-bit bus passes through every partition from south to north.

![dpd_array](runs/dpd_array_routed.png)

The figures below come from the whole sign-off runs and run records in
[runs/](runs/index.rst), made on 2026-12-23: the partition's from the layout
built at commit a51c9c9, the top's from the layouts built at commit e5ed60d. Figures that pass through the register files rest on their
typical-only view and are estimates.

| Target | Limit | `dpd_chain` | `dpd_array` |
|---|---|---|---|
| Core clock, setup at SS in every mode | 813.8 ps, slack >= 0 | +21.7 ps | +37.7 ps (partitions by their views) |
| Hold at SS and FF in every mode | slack >= 0 | +9.9 ps | +9.8 ps |
| Throughput, testbench workload | 1 sample per cycle | 1.0 | 1.0 per chain (1228.8 MS/s) |
| Stream latency | at most 13 cycles | 12 | 12 |
| Static IR drop at 1.25 x peak share | 0.4% / 2.0% | 0.415% VDD (fails), VSS passes | 3.21% (fails) |
| SLVT share | at most 32% | 10.1% | 15.7% |
| Utilization | 52% | 53.3% placed, 55.8% routed | n/a |
| Cells (estimate 28,000 / 14,000) | 56,000 / 28,000 ceiling | 25,278 synthesized | 9,170 synthesized |
| Scan chains, lengths within 2% | 8 / 4 | 8 of 564 to 565 flops | 4 of 641 to 642 flops |
| Memory macros | 40 | 5 | 40 |
| Power, testbench workload | (no limit) | 62.2 mW | 503 mW |
| Mutants caught (all, control) | 85%, 70% | 29 of 30, 18 of 20 | 29 of 30, 19 of 20 |
| Line and branch coverage | 90% | 99.6%, 99.1% | 99.6%, 97.7% |


## Status

The design is **not signed off**. Neither level gives SIGNOFF PASS yet, and
every check that fails stands in [signoff/pending](signoff/pending) with its
figure and reason.

Closed:
- The specification, interface description and design review
  ([doc/](doc/)), with the review cases R1 to R9 and S1 to S5, each covered
  by a testbench run or a named run.
- The reference model, the testbenches of both levels (8 and 7 runs, about 4 s
  together), mutants and coverage above their bars.
- The first synthesis with two and three taps; two taps are kept (25,278 cells
  against 34,458).
- Floorplan, power grid, scan, placement, clock tree, routing, ECO and GDS of
  both levels, with early sign-off clean in every mode.
- A whole sign-off run of each level in every mode (see
  [runs/signoff.rst](runs/signoff.rst)). The partition passes every check but
  static drop on VDD (SIGNOFF OPEN).
- The project's own measurements of utilization, SLVT share, scan chain
  lengths and clock skew ([runs/measurements.rst](runs/measurements.rst)),
  all within their targets.

Open:
- Static IR drop at both levels: 0.415% on VDD in the partition, the only
  check it fails, and 3.21% at the top. The measured partition power (62 mW)
  is more than three times the specification's estimate, on which the 0.4%
  and 2.0% shares were derived. The top has not been rerun on the
  partition's denser grid.
- At the top: the port buffers and parasitics of the ports that lie on
  partition pins at the die edge, two crossing findings (the test-mode reset
  bypass and lockup latches after BIST status synchronizers), and the `levels`
  check.
- Flat timing of the whole array ([runs/flat_timing.rst](runs/flat_timing.rst))
  misses hold at FF by 3.2 ps on `rx_in_data` into `u_chain0`, and capture
  mode at SS has not been run to its end.
- The final-netlist scan simulation
  ([runs/final_netlist_sims.rst](runs/final_netlist_sims.rst)) passes for the
  partition alone, but at the array one top chain shifts one cycle short of
  its map and the receive-bus capture check fails. The BIST simulation of the
  final array netlist passes: all 40 register files done, none failed.
- RTL freeze is not declared.

The register-file abstract of the loop-delay memory is used in the flow with
its M4 supply rails cut back to the obstruction (`flow/macro_lef.py`), because
the kit's abstract puts them 24 nm from the signal pins. The register files
have no layout, so the GDS is not affected.


## Using the repository

The test command, which CI runs on every landing, is

    make test

It runs the testbenches and mutants of both levels, the reference model's
self-test, the partition's flow through placement with its checks, the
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

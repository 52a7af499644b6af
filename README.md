# barbet-dpd: transmit predistortion array

The array predistorts the eight transmit chains of an 8T8R radio unit in ASAP7
at 1228.8 MHz. Eight identical hardened partitions, `dpd_chain`, stand in one
column, and the top, `dpd_array`, holds the spine to the west of them with the
AXI4-Lite slave, the feedback aligner, the TAP and the memory BIST controller.
Each partition applies a two-tap memory lookup predistorter (three taps in the
derivative) to one complex
sample per cycle and adapts its tables from the aligned feedback. The receive
path's 256-bit bus passes through every partition from south to north.

![dpd_array](runs/dpd_array_routed.png)

## Release 1.4

Release 1.4 is release 1.2 with six repairs. The adaptation converges with
the reset values (the update steps are rounded to nearest, and MU_SHIFT and
ADAPT_LEN reset to 17 and 4), a block entered by a STATE write of ADAPT
waits for feedback of the latest commit's tables, the AXI4-Lite response
valids fall with `axil_rst_n` even while `axil_aclk` is stopped, the samples
accepted before a BIST start leave valid, no stream sample is accepted at
the edge at which a partition enters the core reset, and a `trst_n` in the
BIST start handover starts the whole mask or none of it. Both levels are new
layouts in the outline and pins of releases 1.0 to 1.2. The sources are the
1.2 sources with the patches in `eco/r14/`, which make applies to a copy in
`build/r14/src`, and the flow is the releases' flow copied to `build/r14`
with the changes of `eco/r14/flow.patch` ([runs/r14.rst](runs/r14.rst)).

**Release 1.4 is declared: commit 34297eb.** A fresh clone of that commit
with an empty `build/` ran `make signoff-1.4` on 2026-12-26 in 1 h 30 min,
with the derivative's last working-build runs beside it in its first hour. Both sign-off runs gave SIGNOFF PASS with the release bars,
the locked limits and the record compared, and every own check passed: the
four-state reset, both floorplans, flat timing in every mode at SS and FF,
the level measurement, the scan-input proof, the final-netlist scan run of
all 68 chains, the BIST run of all 40 macros and the streaming power.
`make handoff-1.4`, started once both sign-off runs had passed, built and
read back its views in 12 minutes ([runs/r14.rst](runs/r14.rst), Release
build of the second layout).

| Target | Limit or goal | `dpd_chain` 1.4 | `dpd_array` 1.4 |
|---|---|---|---|
| Core clock, setup at SS in every mode | slack >= 10 ps (goal) | +24.1 ps | +34.1 ps (partitions by their views); flat +20.9 ps |
| Hold at SS and FF in every mode | slack >= 0 | +9.9 ps | +3.3 ps; flat +3.9 ps |
| Power, sign-off workload | partition at most 57.0 mW (goal) | 45.31 mW (1.2: 45.21) | 369.0 mW (1.2: 368.3) |
| Static IR drop at peak power | 0.4% partition, 2.0% top | 0.178% | 1.720% |
| Adaptation at the reset values, tone at \|x\| = 4096, PA gain 0.8 | error below 0.0084 after 100 blocks | 0.2000 to 0.0038 | 0.2000 to 0.0038 |
| Cells, synthesized and placed | 56,000 / 28,000 ceiling | 25,361 and 29,864 | 9,181 and 16,151 |
| SLVT share | at most 32% | 13.3% | 15.3% |
| Clock arrivals, flat (own measurement) | within 40.7 ps | | partitions +6.2 to +18.4 ps from the top at SS and -14.6 to +4.4 ps at FF, skew 39.4 and 32.4 ps from the mean |
| Throughput, stream latency | 1 sample per cycle, at most 13 cycles | 1.0, 12 | 1.0 per chain, 12 |
| Mutants caught (all, control) | 85%, 70% | 96.7%, 90.0% | 100%, 100% |
| Line and branch coverage | 90% | 99.6%, 99.1% | 99.3%, 98.8% |
| Die area (frozen outline) | 10,661 / 114,256 um2 | 10,660 um2 | 114,255 um2 |

The figures come from the working build of the second layout, and the
release build gave the same. The register-file figures rest on the
kit's typical-only view and are estimates.

Closed in release 1.4:
- The six repairs at their cause, in both release 1.4 and the derivative,
  each with a bench run that fails on the RTL before its repair and passes on
  1.4, but for the BIST start handover, which a simulation without delays
  cannot show and which the crossing entries of both tops and the design
  review carry ([doc/design_review.rst](doc/design_review.rst), Release 1.4).
- `reg_rdata` held at zero while the partition's register bank is in reset,
  which the bench's `resets` run showed once the reset values changed.
- New layouts of both levels, once for all six repairs. The top's own
  registers are clocked at the partitions' mean by a stage on the routed top
  (`eco/r14/clock_balance.tcl`), which adds buffer stages only where they
  bring the top nearer the mean (none in this layout). The top's
  receive-bus input buffers stand at their ports (`eco/r14/flow.patch`), so
  flat timing at SS passes with +20.9 ps where the first layout missed by
  0.7 ps. The register files' grid halo reaches the first row above them.
- The specification, interface and integration notes describe the repaired
  design.
- The release build of commit 34297eb from a fresh clone, and the hand-off
  views of release 1.4 (`make handoff-1.4`) with its own chain map.

Open in release 1.4:
- The top's static IR drop rose from 1.232% to 1.720% (limit 2.0%), at the
  receive-bus buffers below partition 0, which draw their supply along the
  rails from the spine.
- CI runs the flow through placement, the equivalence proof and early
  sign-off on the release 1.0 partition and top, not on release 1.4's.
- Three partition mutants survive the benches: the two of the earlier
  releases, and bit 8 of the table control's wait count on a branch where
  the count is always zero, which no test can catch (runs/r14.rst, Tests).
- The run `adapt_after_commit` catches a shortened wait only when it is about
  20 cycles or more short (runs/r14.rst, Tests).
- The bin-update engine is not gated, as in release 1.2.
- The register files have only a typical view and no layout, and the DRC deck
  ran on the windows that the sign-off draws, as for every release.

## Release 1.3, the three-tap derivative (in progress)

Release 1.3 is a derivative with three memory taps in each partition, so
seven register files a partition and 56 in the array. Its levels are
`dpd_chain_t3` and `dpd_array_t3`. Its function, clocks, modes, ports, pin
sides, test rules and margins are those of release 1.4, whose repairs it
carries, and its reset value of ADAPT_LEN is 2. The sources are the 1.4
sources with the patches in `eco/t3/`, which make applies to a copy in
`build/t3/src`, and the flow is the releases' flow copied to `build/t3` with
the derivative's names and outlines ([runs/t3.rst](runs/t3.rst)).

Its outlines are frozen: `dpd_chain_t3` at 170.208 x 85.104 um (14,485.4
um2) and `dpd_array_t3` at 206.928 x 726.480 um (150,329.1 um2). Its RTL
was frozen as `eco/t3/design.patch` of commit 6d9a910 over the 1.2 sources,
and now stands on the 1.4 sources with the same patch. The release itself,
with the outline as a goal of its locked limits and closure, is not declared.

Both levels were laid out again on the 1.4 sources with all six repairs and
the register files' grid halo of release 1.4, and gave SIGNOFF PASS in whole
runs with `--record` in the working build on 2026-12-26 (runs/t3.rst, Third
pass). On these layouts flat timing in every mode at SS and FF, both
floorplans, the level measurement, the scan-input proof, the final-netlist
scan and BIST runs and the streaming power check (58.55 mW a partition)
passed in the working build.

| Target | Limit or goal | `dpd_chain_t3` | `dpd_array_t3` |
|---|---|---|---|
| Core clock, setup at SS in every mode | slack >= 0 | +17.0 ps | +44.6 ps (partitions by their views); flat +15.4 ps |
| Hold at SS and FF in every mode | slack >= 0 | +10.4 ps | +15.6 ps; flat +10.6 ps |
| Static IR drop at peak power | 0.4% partition, 2.0% top | 0.176% | 1.121% |
| Power, sign-off workload | (no limit) | 60.85 mW | 493.8 mW |
| Cells, synthesized and placed | 76,000 / 30,000 ceiling | 36,381 and 42,647 (estimate 38,000) | 9,769 and 16,651 (estimate 15,000) |
| Mutants caught (all, control) | 85%, 70% | 100%, 95.0% | 100%, 100% |
| Line and branch coverage | 90% | 99.6%, 99.6% | 99.3%, 98.8% |

The first full pass on the 1.2 sources, its fresh-clone build of commit
d687790 and its own checks are recorded in [runs/t3.rst](runs/t3.rst),
[runs/t3_checks.rst](runs/t3_checks.rst),
[runs/t3_flat_timing.rst](runs/t3_flat_timing.rst) and
[runs/t3_f2.rst](runs/t3_f2.rst). The review of the derivative is in
[doc/design_review.rst](doc/design_review.rst) (Release 1.3).

Open for the derivative:
- Its closure and release, with the outline as a locked goal, and hand-off
  views.
- The array's testbench takes 48 s of simulation in all, above the
  sign-off's 40 s guideline.

## Release 1.2

Release 1.2 lowers the partition's power by gating the clock of each port of
each register file to the cycles in which the port is accessed. The kit's
view of a register file charges a port's clock edges whatever its enable, and
releases 1.0 and 1.1 clock both ports of all five register files in every
cycle. The function at the ports, the latency, the outline, the pins and the
margins are those of release 1.1. The partition's layout is an ECO on the
routed release 1.1 database that adds ten clock gates and nothing else, and
the top keeps its released netlist, placement and routing and is signed off
with the new partition views ([runs/r12.rst](runs/r12.rst)).

**Release 1.2 is commit d2580a6.** Both 1.2 configurations,
`signoff/dpd_chain-r12.toml` and `signoff/dpd_array-r12.toml`, gave SIGNOFF
PASS in whole runs with `--record` in the working build on 2026-12-24, on
the layouts of commit 2a01182 and the checks of commit 1aa3fbc, and then
with `--release`, the locked limits and the recorded figures compared
([runs/r12.rst](runs/r12.rst), Release runs). The figures below come from
those runs and from the own checks of the 1.2 layouts in the same build.

The release build of commit d2580a6, a fresh clone with an empty `build/`
and nothing done by hand, passed the whole `make signoff` of releases 1.0,
1.1 and 1.2 in 2 h 24 min on 2026-12-25. All six sign-off runs gave
SIGNOFF PASS, those of 1.1 and 1.2 with `--release` and the lock compared.
Their 90 figures equal `runs/signoff.csv` at the recorded digits, and every
own check of the three releases passed. `make handoff` then built and read
back the views of all three releases in 23 minutes
([runs/r12_buildtime.rst](runs/r12_buildtime.rst), Release build of commit
d2580a6).

| Target | Limit or goal | `dpd_chain` 1.2 | `dpd_array` 1.2 |
|---|---|---|---|
| Power, sign-off workload | partition at most 57.0 mW | 45.21 mW (1.1: 62.71) | 368.3 mW (1.1: 508.3) |
| Power, streaming workload | at most 70% of 1.1 | 42.83 mW, 64.9% (1.1: 65.99) | |
| Power in operation, seven chains streaming and one adapting | (no limit) | | 351.6 mW (1.1: 531.2) |
| Core clock, setup at SS in every mode | slack >= 10 ps | +17.8 ps | +30.3 ps (partitions by their views); flat +14.1 ps |
| Hold at SS and FF in every mode, clock-gating checks included | slack >= 0 | +8.8 ps | +13.5 ps; flat +9.8 ps |
| Static IR drop at peak power | 0.4% partition, 2.0% top | 0.178% (1.1: 0.318%) | 0.940% (1.1: 1.171%) |
| SLVT share | at most 32% | 12.9% | 11.8% |
| Throughput, stream latency | 1 sample per cycle, 12 cycles | 1.0, 12 | 1.0 per chain, 12 |
| Scan chains | 68, lengths within 2% | 8, map of release 1.0 | 4, map of release 1.0; 68 in the chain-map trace |
| Mutants caught (all, control) | 85%, 70% | 29 of 30, 19 of 20 | 29 of 30, 20 of 20 |
| Line and branch coverage | 90% | 99.6%, 99.1% | 99.6%, 98.7% |
| Cells added, removed, resized (goal) | at most 10, 0, 0 | 10, 0, 0 | 0, 0, 0 |
| Cells moved, nets routed again (goal) | 0, at most 40 | 0, 32 | DEF equal to release 1.0 byte for byte |

The streaming workload is a full-scale sample in every cycle with tables
valid and no ADAPT, LOAD or COMMIT (`eco/r12/stream_tb.sv`), measured with the
sign-off's power check on a configuration that differs from the partition's
only in the workload (`eco/r12/power_config.py`). The figure in operation is
seven times the partition's streaming figure, once its sign-off figure, and
the top's own cells (6.59 mW). The power breakdown by part before and after is
in [runs/r12_power.rst](runs/r12_power.rst) and the specification (Power and
IR drop, Release 1.2 power). The register-file figures rest on the kit's
typical-only view and are estimates.

Closed in release 1.2:
- The breakdown of the 1.1 partition's power by part on both workloads,
  from the sign-off's power check (`make r12-power-breakdown`).
- The port clock gates as a patch of the 1.1 sources (`eco/r12/design.patch`),
  with their SE on `scan_en`.
- A port clock check in every bench run of both levels, bound to the
  register-file models, which fails a gate held open or held shut, and the
  planted faults `enable_held`, `commit_gate_shut` and `no_zeroing`, all
  caught ([runs/r12_bench.rst](runs/r12_bench.rst)).
- The review of the change case by case, with a new partition test of the
  E4 case ([doc/design_review.rst](doc/design_review.rst), Release 1.2).
- The partition's ECO stage, each mode repaired in a session of its own, and
  the top signed off with the new views and GDS.
- The own checks on the 1.2 layouts (`make r12-checks`), all passed in the
  working build: the four-state reset simulation, the floorplans, flat timing
  in every mode at SS and FF, the level measurements, the scan-input
  false-path proof, the chain map traced from the 1.2 netlists, the
  final-netlist scan run of all 68 chains with capture, the BIST run of all
  40 macros in one parallel run, and the streaming power against its goal.
- Hand-off Liberty models of the shift, capture and mbist modes at each
  corner for release 1.2, read back against the project's own timing
  (`make handoff-r12`). In the working build the 1.2 views passed
  their read-back: 48 SDC sessions and 18 test-mode models within 2 ps
  ([runs/r12_handoff.rst](runs/r12_handoff.rst)).

- A whole `make signoff` of the three releases within four hours: 2 h 24 min
  for commit d2580a6. The final-netlist simulations compile without
  optimization, flat timing runs one thread a session, and the simulation
  builds and own checks run at a lower priority than the sign-off runs. An
  earlier release build, of commit 1408769, was over four hours when its
  machine was shut down. Its `dpd_chain-r12` run failed because no rule built
  the 1.2 netlist that the configuration names, and commit 9b74c59 fixed that
  ([runs/r12_buildtime.rst](runs/r12_buildtime.rst)).

Open in release 1.2:
- The bin-update engine is not gated. It draws 9.96 mW of the 42.83 mW
  streaming figure, because its pipeline runs in every cycle whether or not
  it adapts. Gating it moves its 1,705 flip-flops to a new branch of the
  clock tree, which needs a new layout of the partition, a new chain map and
  its own review.
- The port clock check cannot leave scan shift aside, since the register-file
  model has no `scan_en`. No run of the sign-off raises `scan_en`.
- The release's own flat timing leaves 1,376 clock pins in shift mode and
  1,336 in capture mode without a clock edge, behind clock gates held open.
  The corrected flat timing of release 1.3 times them on the 1.2 layouts and
  finds no violation in any mode or corner
  ([runs/t3_flat_timing.rst](runs/t3_flat_timing.rst)). The release's check
  stays as released, so that it rebuilds its recorded figures.
- Array mutant 26 (a BIST engine gate's SE stuck at 1) survives the release's
  benches. The clock gate check of release 1.3 catches it in copies of the
  1.2 configurations (30 of 30), which leave the release's own configurations
  and recorded figures as they are ([runs/t3_f2.rst](runs/t3_f2.rst)).

## Release 1.1

Release 1.1 holds `m_axis_dac_tdata` at zero in every cycle in which
`m_axis_dac_tvalid` is low, because the DAC interface takes a word in every
cycle and has no valid input. It is an ECO on the routed release 1.0
layouts: the partition's layout takes the changed logic, and the top keeps
its released netlist, placement and routing and is signed off with the new
partition views.

**Release 1.1 is commit c9caeb0.** Its figures come from the whole sign-off
runs of the ECO configurations, `signoff/dpd_chain-eco1.toml` and
`signoff/dpd_array-eco1.toml`, with `--record`, and from the own checks on
the ECO layouts (`make eco1-checks`), in the working build on 2026-12-24
([runs/eco1.rst](runs/eco1.rst)). The release build of commit c9caeb0, a
fresh clone with an empty `build/`, gave the same layouts DEF for DEF and
every recorded sign-off figure again (runs/eco1.rst, Release build). The
benches' figures come from the patched benches' runs of
`--only design,bench,coverage,mutants`. Figures that pass through the
register files rest on their typical-only view and are estimates.

| Target | Limit | `dpd_chain` 1.1 | `dpd_array` 1.1 |
|---|---|---|---|
| Core clock, setup at SS in every mode | 813.8 ps, slack >= 10 ps (ECO goal) | +17.8 ps | +30.2 ps (partitions by their views); flat +14.1 ps |
| Hold at SS and FF in every mode | slack >= 0 | +9.8 ps | +13.5 ps; flat +9.8 ps |
| DAC word while valid is low | zero in every cycle | checked in all 9 bench runs | checked in all 10 bench runs, all eight lanes |
| Throughput, testbench workload | 1 sample per cycle | 1.0 | 1.0 per chain |
| Stream latency | at most 13 cycles | 12 | 12 |
| Static IR drop at peak power | 0.4% partition, 2.0% top | 0.318% | 1.171% |
| Die area (frozen outline) | 10,661 / 114,256 um2 | 10,660 um2 | 114,255 um2 |
| SLVT share | at most 32% | 12.8% | 11.8% |
| Cells | 56,000 / 28,000 ceiling | 25,285 synthesized, 29,769 placed | 9,176 synthesized |
| Scan chains, lengths within 2% | 8 / 4, as released | 8 of 564 to 565 flops, map unchanged | 4 of 640 to 642 flops, map unchanged |
| Final-netlist scan simulation | all 68 chains | shift and capture, with the 32 changed registers | 68 chains shift, receive and top flops capture |
| Power, peak workload | (no limit) | 62.7 mW | 508.3 mW |
| Mutants caught (all, control) | 85%, 70% | 29 of 30, 19 of 20 | 30 of 30, 20 of 20 |
| Line and branch coverage | 90% | 99.6%, 99.1% | 99.6%, 98.7% |
| Cells added, removed, resized (ECO goal) | at most 185, 140, 40 | 147, 132, 0 | 0, 0, 0 |
| Cells moved, nets routed again | placement frozen; at most 420 nets | 0, 328 | DEF equal to release 1.0 byte for byte |

The frozen checks hold the partition's ports, pins, pin order, outline,
clock tree and placement to release 1.0 (the placement but for the 132 cells
of the old cones), and the top's ports, netlist, clock tree and logic. The
sign-off refuses a start layout equal to the final one, which the top's is,
so the top's frozen check starts from the released netlist, and make
compares the top's DEF with the release byte for byte.

## Status

**Release 1.4 is declared: commit 34297eb.** A fresh clone of that commit
with an empty `build/` passed `make signoff-1.4` and `make handoff-1.4` on
2026-12-26 (Release 1.4 above). Commits after 34297eb change only the
records, this README, the hand-off rule's git lookup, the releases that
`make handoff` builds by default (1.4) and the specification's Release 1.4
section, which now gives six repairs and lists the ADAPT entry wait among
the differences from releases 1.0 to 1.2.

**Release 1.3 is not declared.** Its outlines are frozen, it now stands on the
release 1.4 sources, and both levels gave SIGNOFF PASS in the working build
(Release 1.3 above). Its closure and release come next.

**Release 1.2 is declared: commit d2580a6.** A fresh clone of that commit
with an empty `build/` passed `make signoff` of releases 1.0, 1.1 and 1.2 as
a whole on 2026-12-25, in 2 h 24 min, and then `make handoff`. All six
sign-off runs gave SIGNOFF PASS, the ECO and 1.2 configurations with
`--release` and the locked limits compared. Every figure equals
`runs/signoff.csv`, every own check of the three releases passed, and the
views of all three releases were built and read back
([runs/r12_buildtime.rst](runs/r12_buildtime.rst)).

**Release 1.1 is declared: commit c9caeb0.** A fresh clone of that commit
with an empty `build/` passed `make signoff` as a whole on 2026-12-24: the
sign-off runs of both levels of release 1.0 and, with `--release` and the
locked limits compared, of both ECO configurations gave SIGNOFF PASS, and
the own checks of both releases passed. `make handoff` and
`make handoff-eco1` then built the 1.0 and 1.1 views in that clone, each
manifest naming commit c9caeb0 and each read-back passing
([runs/eco1.rst](runs/eco1.rst), Release build). The ECO's three
final-netlist simulation binaries were built in that clone by a second
`make` of the same rules beside the running `make signoff`, which then found
them current and ran them. Commits after c9caeb0 change only the records and
this README.

**Release 1.0** is built from commit 4cabf04. A fresh clone of that commit
with an empty `build/` passed `make signoff`, the release runs (`--release`)
of both levels gave SIGNOFF PASS with the locked limits compared, and
`make handoff` passed ([runs/release.rst](runs/release.rst)). Its RTL,
testbenches, constraints and flow scripts are unchanged since, so
`make signoff` still rebuilds it with the figures below. No git tag marks a
release: each is named by its commit.

Closed:
- Release 1.1's change as a patch (`eco/eco1/design.patch`) of the RTL, the
  reference model and both testbenches, which make applies to a copy in
  `build/eco1/src`. Every bench run of both levels checks the zero word in
  each cycle without a valid output, and a planted fault that takes the
  zeroing out is caught by the partition bench.
- The review of the change case by case
  ([doc/design_review.rst](doc/design_review.rst), Release 1.1).
- The partition's ECO stage on the released routed database: the changed
  registers' new cones, the old cones swept, the new cells sized and placed
  with the release's cells locked, the touched nets routed again, each mode
  repaired in a session of its own ([runs/eco1.rst](runs/eco1.rst)).
- The top's sign-off with the new partition views and GDS, with its netlist,
  placement and routing as released.
- The own checks on the ECO layouts (`make eco1-checks`), with the chain map
  traced from the ECO netlists against `handoff/scan_chains.txt`, and the
  final-netlist scan run (with a capture check of the 32 changed registers)
  and BIST run of all 40 macros.
- The release build of commit c9caeb0 and the declaration of release 1.1.
- Everything closed for release 1.0 ([runs/release.rst](runs/release.rst)).

Open:
- No partition bench run commits tables after a reset or BIST with the
  stream running; only the array's `every_chain` reaches that case
  ([doc/design_review.rst](doc/design_review.rst), E4).
- Two partition mutants survive the testbenches, as in release 1.0: the BIST
  reset of the bin-update issue register (`dpd_bin_update.sv` line 49) and
  the table-control settle count (`dpd_table_control.sv` line 94)
  ([runs/mutants.rst](runs/mutants.rst)). The mutant check passes its bars.
- Release 1.0's flow repairs every mode in one session, in which the BIST
  mode's constraints count their port budgets from a TAP flip-flop with no
  clock latency ([runs/closure.rst](runs/closure.rst)). The ECO repairs each
  mode in a session of its own.
- The hand-off's Liberty models cover the functional mode only
  ([runs/handoff.rst](runs/handoff.rst)).
- The register files have only a typical view and no layout, so their
  power, drop and pin margins are estimates, and the GDS holds empty cells of
  their names. The DRC deck ran on the share of windows that the sign-off
  command draws.

## Release 1.0

The figures of release 1.0 come from the whole sign-off runs (with
`--record`) at commit d0cf1fb, on the layouts that `make routed` built at
commit 0361841, and from flat timing, the level measurements and the
final-netlist simulations of the same layouts, all on 2026-12-23 and
recorded in [runs/](runs/index.rst). The release build of commit 4cabf04,
from a fresh clone, gave the same figures on 2026-12-24
([runs/release.rst](runs/release.rst)).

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


The measured partition power (62.7 mW on the peak workload) is about three
times the specification's first estimate, 39.4 mW of it in the register
files as the sign-off counts them (doc/specification.rst, Measured power).
The grids are sized for the measured figure. The loop-delay memory's
abstract is used with its M4 supply rails cut back to the obstruction
(`flow/macro_lef.py`), because the kit's abstract puts them 24 nm from the
signal pins.

## Using the repository

The test command, which CI runs on every landing, is

    make test

It runs the testbenches and the line and branch coverage of both levels for
release 1.0, on the patched sources of release 1.1, on the release 1.2 and
1.4 sources and on the derivative's, with the mutants of releases 1.0 and 1.1
(those of releases 1.2 and 1.4 and of the derivative run in the sign-off
runs). These sign-off runs go three at a time, on four cores each. It then
runs the reference model's self-test (also on the 1.4 and derivative copies), the floorplan step on both netlists and on bad
copies that it must refuse, the partition's flow through placement with its
checks, the equivalence proof of that netlist, early sign-off of both levels
and the floorplan check.

`make signoff` builds release 1.4 and the derivative from a clean checkout:
the release 1.0 layouts, which hold the frozen pins and outline, then both
levels of release 1.4 and of the derivative to GDS. It then runs the whole
sign-off of each configuration, one at a time: `dpd_chain-r14` and
`dpd_array-r14` with the release bars (`--release`), then `dpd_chain_t3`,
`dpd_array_t3` and the derivative's power check. Beside them, at a lower
priority (`nice -n 10`), it builds the final-netlist simulation binaries, one
at a time with eight compiler jobs each and the C++ unoptimized, and runs the
project's own checks of both, newest first: the four-state reset simulation,
the floorplan checks, flat timing, the level measurements, the proof for the
hold false paths to scan inputs, the final-netlist scan and BIST simulations
and the streaming power. `make signoff-1.4` and `make signoff-1.3` (also
named `signoff-t3`) build, sign off and check one of them. The ECO stages of
releases 1.1 and 1.2 are not needed by the release 1.4 layouts. Their rules
stay in `eco/eco1` and `eco/r12`, outside `make signoff` and CI, and
`make signoff RELEASES="1.0 1.1 1.2"` names them, but their measured build is
the release build of commit d2580a6, which took 2 h 24 min
([runs/r12_buildtime.rst](runs/r12_buildtime.rst)).
The checks that the sign-off command does not make are the project's own
scripts, and each was seen to fail on a bad input.

`make handoff`, run after `make signoff`, builds and reads back the hand-off
views of release 1.4 in `build/handoff-r14/` (`make handoff-1.4`, also named
`handoff-r14`), from its copy in `build/r14` with its own chain map and TAP
code table (`eco/r14/handoff/`). The derivative's views come with its
release. After `make signoff RELEASES="1.0 1.1 1.2"`,
`make handoff HANDOFF_RELEASES="1.0 1.1 1.2"` builds those of the earlier
releases: `make handoff-1.0` in `build/handoff/`, `make handoff-1.1` (also
named `handoff-eco1`) in `build/handoff-eco1/` and `make handoff-1.2` (also
named `handoff-r12`) in `build/handoff-r12/`. A failed release fails
`make handoff` after the others have run. Each holds the GDS, the LEF,
Liberty at SS, TT and FF (for releases 1.2 and 1.4 of every mode, with the
shift, capture and mbist models read back against the project's timing), the
netlist, the sign-off's SPEF, one self-contained SDC for each mode and
corner with every budget resolved to a number, the map of all 68 scan chains,
the TAP code table, the sign-off reports and a manifest with the size, sha256
and commit of every file. Each ends with a read-back check that times the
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
| eco/eco1/ | release 1.1: the patch of RTL, model and testbenches, the ECO stage's scripts, its make rules and its planted fault |
| eco/r12/ | release 1.2: the RTL patch, the ECO stage, the port clock check, the streaming power bench and breakdown, the review tests, its make rules and planted faults |
| eco/t3/ | release 1.3, the three-tap derivative: the patches of the sources, flow and scripts, the corrected flat timing, the clock gate check, the review tests, its make rules and planted faults |
| tools/ | everything that names a specific tool |
| signoff/ | sign-off configuration, locked limits and the open items (`pending`) |
| doc/ | specification, interface, design review, integration notes |
| handoff/ | generated chain map and TAP code table, and the guide to the hand-off views |
| runs/ | run records, layout pictures and sign-off excerpts |

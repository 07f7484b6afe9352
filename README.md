# Ennis-LDPC

Ennis-LDPC is the non-binary LDPC decoder of a microwave-backhaul modem SoC.
It decodes a quasi-cyclic rate-1/2 code over GF(16) with 2,048-bit codewords
by layered extended min-sum, in four decoder cores (`ldpc_core`, hardened
once and placed four times) under a shared top (`ldpc_top`) that queues the
demapper's bit LLRs, feeds the cores and returns the decoded bits in arrival
order. It is built in ASAP7 for a 1.0 GHz decoder clock at SS, 0.63 V, 100 C,
with 37 SRAMs.

![Routed ldpc_top without its supply grid: the four partitions in a 2 x 2 array, the north band with the LLR queue and output SRAMs, the input slice and register port under the north pins, the channels, the output slice and scan registers at the south pins and the sample pipe's stages at the mouths of the horizontal channel (run R16)](doc/images/ldpc_top_routed.png)

## State

Release 1.0 is commit `c67ce02`: revisions A0 and B0 of both levels, each
given **SIGNOFF PASS** by the sign-off command, with `signoff/pending` empty
and every one of the project's own checks passing (run R19).

Revision A0 is **signed off at both levels**: one `make signoff` from a clean
clone of commit `ced4bb0` (run R16) built both levels from synthesis to GDS
and gave SIGNOFF PASS on `ldpc_core` and on `ldpc_top`, die-area goals
included, with no router or DRC violation. R19 judged the same layouts again
at `c67ce02` with the same verdicts.

Revision B0 is **signed off at both levels**. It is built by metal-only ECOs
on the routed A0 layouts from spare cells alone, and adds the specification's
spill priority and the SPILL_STALL register. In R19, `make signoff` of
`c67ce02` gave SIGNOFF PASS on `ldpc_core_b0` and `ldpc_top_b0` and every own
check passed, and `make release` gave SIGNOFF PASS on all four configurations.
Two results decided it:

- The spill priority is a safeguard that this architecture never triggers.
  No input at the ports holds a spill entry over two layer ends (the spill
  model bounds every wait to 5 cycles, and a proof at the spill buffer shows
  that no entry is held over two layer ends while the write shifter and
  sequencer keep their rules). The age logic is therefore verified where its
  inputs are free, by a unit testbench and k-induction proofs of the B0 spill
  buffer, and a monitor measures each core's longest spill wait in the B0
  bench runs (4 cycles). The bench run `age_b0`, which expects the stall at
  the ports, left the sign-off runs and stays a listed miss.
- The frozen check of V0 and M1 passes with the nets that the project names
  in `frozen.except`: on each of them the only V0 and M1 changes are `VIA12`s
  added or removed inside an M1 pin of a cell on the net (44 nets in the
  core, 67 in the top), which `eco/frozen_except.py` checks one by one, and
  `make xor` finds the merged layers through M1 unchanged at both levels.

The RTL is frozen at commit `b4566cd`, with four changes after freeze that the
plan's section on RTL freeze records and the design review examines: the
output slice, the register-file acknowledge, and, for the ports check, an
input slice at the LLR pins, pin registers in the register port and a
register at each end of scan chains 0 to 15 (run R15). B0 is the patch
`eco/b0_rtl.patch` on that tree.

What stays open, none of it in the sign-off command's checks:

- The bench run `age_b0` fails on B0, as it must: no input at the ports
  reaches the age stall (`make b0-bench-sim B0_BENCH_RUNS=+test=age_b0`).
- When two spill entries reach their second layer end in the same cycle, which
  needs the sequencer to break its rule twice, the age stall drains only the
  older one. The specification does not say what the younger one gets.
- The ECO route rewires every touched tie net whole, so 127 landings in the
  core and 182 in the top move or go, each inside its pin. An ECO route that
  kept the tie nets' other landings would leave fewer exceptions.
- OpenROAD's `check_placement` stops on the placement regions of the top's
  north strip, so the flow drops the regions after placement.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Decoder clock, setup at SS | 1.0 GHz, slack >= 0 | core +37.8 ps; top +58.8 ps (sign-off, extracted) | R16 |
| Hold at FF | slack >= 0 | core +10.5 ps; top +19.6 ps | R16 |
| Clock at the port registers | within 50 ps of their mean | core 21.8 ps; top 17.7 ps | R16 |
| Throughput, 8 iterations | >= 800 Mb/s | 927 Mb/s | R16, bench `workload` |
| Longest iteration | <= 640 cycles | 623 cycles | R16, bench `workload` |
| Core size | about 33,000 cells planned (corrected from 27,000, see the plan) | 32,931 synthesized, 43,369 routed with tree, repair and spares | R16 |
| Top size | 8,000 cells planned (corrected from 12,000) | 9,490 synthesized (the slices and pin registers after freeze), 21,336 routed | R16 |
| Die area at RTL freeze | core <= 23,400 um2, top <= 129,600 um2 | 23,337 and 129,531 um2 | R16, sign-off goals |
| Core utilization | 54%, near-square | 53.9%, 151.6 x 151.7 um | R16, own check |
| Channels between cores | <= 12 um | 10.0 um vertical, 12.0 um horizontal | R16, own check |
| SLVT share | <= 32% per level | core 2.3%, top 2.8% | R16, own check |
| Spare cells | 3%, every point within 25 um | core 3.23%, 22.3 um; top 3.47%, 23.0 um | R16, own check |
| Static IR drop | 1.0% core, 2.0% top | core 0.41%; top 1.51% (sign-off), 1.54% at the partition pins with their current shared (own check) | R16 |
| Coverage | 90% of lines and branches | core 99.7% and 99.6% (the second spill register's bypass is reached by the unit bench only); top 100% and 100% | R16 |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30 and 20 of 20 at both levels | R16 |
| Sign-off | SIGNOFF PASS at both levels | **SIGNOFF PASS** at both levels | R16 |
| Flat timing across levels | slack >= 0 | func at SS setup +36.0 ps, hold +22.1 ps; func at FF hold +10.5 ps; shift passes | R16, own check |
| Registers at the ports | every port beside its pin | every port meets its first register within 26.3 um of its pin | R16, own check |
| Revision B0, setup at SS | A0's targets | core +37.8 ps; top +31.8 ps (bit 3 of the register read path) | R19 (as R17) |
| Revision B0, hold at FF | A0's targets | core +10.4 ps; top +4.9 ps | R19 (as R17) |
| Revision B0, coverage and mutants | A0's bars | 100% of lines and branches, 30 of 30 and 20 of 20 mutants, at both levels | R19 |
| Revision B0, sign-off | SIGNOFF PASS at both levels | **SIGNOFF PASS** at both levels (core 28 checks, top 29) | R19 |
| Revision B0, through M1 | unchanged | every layer through M1 with an empty XOR at both levels; every new M1 shape (the `VIA12` enclosures) inside A0's M1 | R19, `make xor` |
| Revision B0, longest spill wait | at most 5 cycles (spill model) | 4 cycles on every core | R19, `make b0-spill-wait` |
| Release bars | SIGNOFF PASS with `--release` on each configuration | **SIGNOFF PASS** on `ldpc_core`, `ldpc_top`, `ldpc_core_b0` and `ldpc_top_b0` | R19, `make release` |

The A0 figures come from run R16, `make signoff` in a clean clone of commit
`ced4bb0`, and were given again by R19. The B0 figures and the release bars
come from run R19, `make signoff` and `make release` of commit `c67ce02` in
the clone of R17 (a clean clone of `22a947b`), whose A0 and B0 layouts have
the inputs of `c67ce02`. A clean clone of `c67ce02` built beside it gave the
same DEFs and netlists at both levels and revisions. Two builds of one commit
at the pinned thread counts, in different folders, give identical layouts at
both levels (R13, R16 against R15's trial build, R17, R19). The run records
in `runs/` give the build of each figure; `runs/signoff.csv` holds the
sign-off command's own figures of the four configurations.

## Checks that are the project's own

The sign-off command does not trace scan chains, time across the two levels,
simulate four-state values or share a partition's current over its pins, so
`make signoff` also runs these:

| Check | Command | Result (R19) |
|---|---|---|
| Flat timing, both levels, both modes, SS and FF | `make flat-timing` | pass |
| Top drop at every partition supply pin, each partition's current shared over its pins | `make ir-partitions` | pass: 1.08% VDD, 1.54% VSS; 1.50% and 1.95% with the partition's own drop |
| Scan shift through all 20 chains from the top's ports | `make scan-shift-final` | pass, on the final netlists |
| Four-state simulation, control outputs after 8-cycle resets in each order | `make four-state-check`, `make four-state-final` | pass on the RTL and on both final netlists |
| Second spill register's bypass; B0 spill age logic (testbench and three proofs); B0 SPILL_STALL register | `make unit-tests` | pass |
| Edited copies of the B0 spill buffer and register file, each caught | `make unit-spill-age-mutants`, `make unit-register-file-b0-mutants` | pass |
| Longest spill wait of each core in the B0 bench runs, at most 5 cycles | `make b0-spill-wait`, `make b0-spill-wait-fails` | pass: 4 cycles; a copy that holds entries fails |
| B0 frozen exceptions match the layouts | `make frozen-except`, `make frozen-except-fails` | pass: 44 and 67 nets; a moved landing is caught |
| Utilization, SLVT share, spares, channels, clock tree, ports | `make own-checks` | pass |
| Hand-off views of both levels | `make handoff` | pass |
| Layout XOR of B0 against A0 through M1 | `make xor`, `make xor-fails` | pass: every layer through M1 has an empty XOR at both levels and every new M1 shape lies inside A0's M1; a copy with one M1 shape moved and one with a shape added each fail |
| The same checks on B0 | `make flat-timing-b0`, `make ir-partitions-b0`, `make scan-shift-b0`, `make four-state-b0` | pass, see the record |

The sign-off command now applies each partition's power from its own run and
passes the top's drop; the own drop check stands in for the drop at the
partition pins, which the command takes at one node of each instance.

## Using it

You need the sign-off command `signoff`, the synthesis, layout, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst), OpenROAD and
KLayout, Verilator, SymbiYosys with Yosys and Yices for the unit proofs,
ImageMagick for the README's pictures, Python 3 and, for the protocol models,
Rumur (installed by the model script). The test command,
which CI runs on every landing, is

    make test

It runs the model's self-test, the unit testbenches and proofs, the sign-off command's lock,
design, bench, mutant and coverage checks on both levels, beside synthesis and
placement of both levels, equivalence of the placed core with its RTL, the
early sign-off of the constraints on both levels, and the floorplan and scan
checks. A clean clone of commit `c67ce02` with an empty home folder passed it
in 1,643 s on 8 threads at low priority beside the sign-off runs of R19
(1,276 s on an idle machine at `d9db481`), with the sources' checks and the
layout steps run side by side.

`make signoff` builds both levels of A0 from a clean checkout to GDS, then B0
by ECO on them, runs the sign-off command on each of the four configurations
(each partition before its top) and every own check, the XOR and the
hand-off of both revisions. From an empty build it took 201 minutes on 8
threads in R17. In R19, with the layouts already built and the release runs
beside it, it took 220 minutes and ended with `make signoff: every step
passed`.
Each step runs even after another failed, and the last line lists the steps
that failed. With `SIGNOFF_FLAGS=--record` it renews `runs/signoff.csv`.
`make release` then runs the sign-off command's release bars on each
configuration in `build/release/` (`RELEASE_CONFIGS` picks some); it passes
only if every one gives SIGNOFF PASS.

Other targets: `make cases` regenerates the test vectors from the model,
`make model` runs the protocol models, `make final-core`, `make views-core`
and `make final-top` build the A0 layouts and views, `make eco-core`, `make
eco-top` and `make views-top-b0` build B0 (see
[eco/README.rst](eco/README.rst)), `make handoff` collects the views of both
revisions, and `make xor` compares B0 with A0 through M1. `build/` may be a
link to a folder elsewhere. Each layout stage and each B0 step reruns when
the content of its inputs changes, never on a date alone; the A0 synthesis
reruns on a newer input.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification
- [doc/interface.rst](doc/interface.rst): ports, registers and what is seen at them
- [doc/units.rst](doc/units.rst): modules, ports and cycle timing
- [doc/floorplan.rst](doc/floorplan.rst): floorplan, sizes and margins
- [doc/integration.rst](doc/integration.rst): the hand-off note: clocks, insertion delay, budgets, resets, scan, bumps and drop, spares, B0
- [doc/design_review.rst](doc/design_review.rst): review cases and their fixes
- [runs/](runs/runs.rst): the table of runs and their records

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog: `common/` wrappers, `core/` the partition, `top/` the top |
| `tb/` | Top-level testbench and its runs |
| `tests/` | Unit benches, proofs in `tests/formal/`, four-state benches, and generated vectors in `tests/cases/` |
| `model/` | Reference model, code profiles, Murphi models |
| `constraints/` | SDC by level and mode |
| `flow/` | Layout stages of both levels, `flow.mk` and `top.mk` |
| `tools/` | Tool include, synthesis script, equivalence jobs |
| `signoff/` | Sign-off configurations, locked limits, pending list |
| `designs/` | Design descriptions for the sign-off command |
| `scripts/` | Vector generator, model self-test, floorplan, scan, flat timing, own checks, hand-off and XOR |
| `eco/` | Revision B0: RTL patch, bench runs, ECO mappings and scripts |

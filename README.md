# Ennis-LDPC

Ennis-LDPC is the non-binary LDPC decoder of a microwave-backhaul modem SoC.
It decodes a quasi-cyclic rate-1/2 code over GF(16) with 2,048-bit codewords
by layered extended min-sum, in four decoder cores (`ldpc_core`, hardened
once and placed four times) under a shared top (`ldpc_top`) that queues the
demapper's bit LLRs, feeds the cores and returns the decoded bits in arrival
order. It is built in ASAP7 for a 1.0 GHz decoder clock at SS, 0.63 V, 100 C,
with 37 SRAMs.

![Routed ldpc_top without its supply grid: the four partitions in a 2 x 2 array, the north band with the LLR queue and output SRAMs, the input slice and register port under the north pins, the channels, the output slice and scan registers at the south pins and the sample pipe's stages at the mouths of the horizontal channel (run R21)](doc/images/ldpc_top_routed.png)

## State

The hand-off is the current commit: revisions A0 and B0 of both levels, laid
out again in run R21 with the top's spare groups sized for the growth that
the top shows. The sign-off command gives
**SIGNOFF PASS** on `ldpc_core`, `ldpc_top`, `ldpc_core_b0` and
`ldpc_top_b0`, with `signoff/pending` empty. Every own check passes, the
top's spare share among them, and `make release` passes on all four
configurations.

This hand-off replaces release 1.0 (commit `c67ce02`), whose core could take
643 cycles in a codeword's last iteration with early stop on; run R20 gives
the cause and the mend. The sequencer no longer waits at a layer boundary, and
`make unit-early-stop` holds the reference model's codewords of that case to
640 cycles. Both levels of A0 were laid out again with the core at release
1.0's outline, so the top keeps its outline, pins and bumps, and B0 was built
again by its ECOs on the new A0 layouts. Run R21 then made the top's spare
groups smaller (3.31% of its other cells, 3.64% in R20) and mapped the B0
top onto them again; the core's layouts are those of R20, file for file. For
the chip, the hand-off differs from release 1.0 in the block's clock
insertion delays and in scan chains 0 to 15, which now hold 2,180 flops each
with a true output (see [doc/integration.rst](doc/integration.rst)). The
layouts and figures are those of run R21 at commit `ad8646f`; later commits
change documents and records, and leave the layout inputs as they were (a
mapping tried in `d07425c` was reverted in `bc4ffd9`).

Revision B0 is built by metal-only ECOs on the routed A0 layouts from spare
cells alone, and adds the specification's spill priority and the SPILL_STALL
register. Two results decided its sign-off:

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
  core, 71 in the top), which `eco/frozen_except.py` checks one by one, and
  `make xor` finds the merged layers through M1 unchanged at both levels.

The RTL is frozen at commit `b4566cd`, with five changes after freeze that the
plan's section on RTL freeze records: the output slice, the register-file
acknowledge, and, for the ports check, an input slice at the LLR pins, pin
registers in the register port and a register at each end of scan chains 0 to
15 (run R15), and the early-stop mend in the core (run R20). B0 is the patch
`eco/b0_rtl.patch` on that tree.

What stays open:

- The B0 top's setup slack at sign-off is +12.7 ps, on bit 3's read data
  from core 0's `cfg_ack`. Its AO22 lies 38 um from the register, in the
  group beside bits 0 and 1, since the router can't land two nets on the
  inputs of the AO22 in the group beside it (`spare_18`, listed under
  `avoid`). It passes with little margin. An INV and OAI22 of `spare_18`
  gave +51.5 ps, but the router put a `VIA12` of the OAI22's output on M1
  off every pin, which a metal-only revision can't take (run R21).
- The bench run `age_b0` fails on B0, as it must: no input at the ports
  reaches the age stall (`make b0-bench-sim B0_BENCH_RUNS=+test=age_b0`).
- When two spill entries reach their second layer end in the same cycle, which
  needs the sequencer to break its rule twice, the age stall drains only the
  older one. The specification does not say what the younger one gets.
- The ECO route rewires every touched tie net whole, so 109 landings in the
  core and 152 in the top are added and 88 and 115 removed, each inside its
  pin. An ECO route that kept the tie nets' other landings would leave fewer
  exceptions.
- OpenROAD's `check_placement` stops on the placement regions of the top's
  north strip, so the flow drops the regions after placement.
- The top's SLVT share rose from 1.4% in R20 to 7.5% in R21 (1,465 of 19,619
  cells), within the 32% allowed. Repair chose them (21 in the netlist, 926
  after placement repair, 1,462 after the repair that follows the clock
  tree); why this layout needs five times R20's count was not traced.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Decoder clock, setup at SS | 1.0 GHz, slack >= 0 | core +60.1 ps; top +52.2 ps (sign-off, extracted) | R21 |
| Hold at FF | slack >= 0 | core +11.6 ps; top +18.6 ps | R21 |
| Clock at the port registers | within 50 ps of their mean | core 18.5 ps; top 15.1 ps | R21 |
| Throughput, 8 iterations | >= 800 Mb/s | 846 Mb/s sustained, three whole rounds of the four cores | R21, bench `workload` |
| Longest iteration | <= 640 cycles | 623 cycles over every bench run, early stop included; 623 in the early-stop unit test | R21, `make iteration-longest`, `make unit-early-stop` |
| Core size | about 33,000 cells planned (corrected from 27,000, see the plan) | 32,241 synthesized, 42,144 routed with tree, repair and spares | R21 |
| Top size | 8,000 cells planned (corrected from 12,000) | 9,490 synthesized (the slices and pin registers after freeze), 19,619 routed | R21 |
| Die area at RTL freeze | core <= 23,400 um2, top <= 129,600 um2 | 23,337 and 129,531 um2, the outlines of release 1.0 | R21, sign-off goals |
| Core utilization | 54%, near-square | 53.5%, 151.6 x 151.7 um | R21, own check |
| Channels between cores | <= 12 um | 10.0 um vertical, 12.0 um horizontal | R21, own check |
| SLVT share | <= 32% per level | core 7.4%, top 7.5% | R21, own check |
| Spare cells | 3%, every point within 25 um | core 3.27%, 22.3 um; top 3.31%, 22.5 um | R21, own check |
| Static IR drop | 1.0% core, 2.0% top | core 0.50%; top 1.59% (sign-off), 1.55% at the partition pins with their current shared (own check) | R21 |
| Coverage | 90% of lines and branches | core 99.7% and 99.6% (the second spill register's bypass is reached by the unit bench only); top 100% and 100% | R21 |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30 and 20 of 20 at both levels | R21 |
| Sign-off | SIGNOFF PASS at both levels | **SIGNOFF PASS** at both levels (core 28 checks, top 29) | R21 |
| Flat timing across levels | slack >= 0 | func at SS setup +27.8 ps, hold +16.9 ps; func at FF hold +11.7 ps; shift passes | R21, own check |
| Registers at the ports | every port beside its pin | every port meets its first register within 26.8 um of its pin; `llr_ready` leaves a gate 30.3 um from its pin | R21, own check |
| Revision B0, setup at SS | A0's targets | core +24.9 ps; top +12.7 ps | R21 |
| Revision B0, hold at FF | A0's targets | core +11.6 ps; top +18.5 ps | R21 |
| Revision B0, coverage and mutants | A0's bars | 100% of lines and branches, 30 of 30 and 20 of 20 mutants, at both levels | R21 |
| Revision B0, sign-off | SIGNOFF PASS at both levels | **SIGNOFF PASS** at both levels (core 29 checks, top 30) | R21 |
| Revision B0, through M1 | unchanged | every layer through M1 with an empty XOR at both levels; every new M1 shape (the `VIA12` enclosures) inside A0's M1 | R21, `make xor` |
| Revision B0, longest spill wait | at most 5 cycles (spill model) | 4 cycles on every core | R21, `make b0-spill-wait` |
| Release bars | SIGNOFF PASS with `--release` on each configuration | **SIGNOFF PASS** on `ldpc_core`, `ldpc_top`, `ldpc_core_b0` and `ldpc_top_b0` (29, 30, 30 and 31 checks) | R21, `make release` |

The figures come from run R21: the layouts were built from an empty build
folder at commit `14a0e2e`, and the B0 top again at `ad8646f` with its second
mapping. The core's final DEFs and netlists of both revisions are those of
R20. The sign-off command with `--record`, the own checks and `make release`
ran on that build, A0 at `14a0e2e` and B0 at `ad8646f` (the A0 layout inputs
of the two are equal), in streams side by side. A clean clone of `ad8646f`
built from an empty folder gave the same final DEFs and netlists at both
levels and revisions. Two builds of one commit at the pinned thread counts,
in different folders, give identical layouts at both levels (R13, R16
against R15's trial build, R17, R19, R20, R21). The run
records in `runs/` give the build of each figure; `runs/signoff.csv` holds
the sign-off command's own figures of the four configurations.

## Checks that are the project's own

The sign-off command does not trace scan chains, time across the two levels,
simulate four-state values or share a partition's current over its pins, so
`make signoff` also runs these:

| Check | Command | Result (R21) |
|---|---|---|
| Flat timing, both levels, both modes, SS and FF | `make flat-timing` | pass |
| Top drop at every partition supply pin, each partition's current shared over its pins | `make ir-partitions` | pass: 1.08% VDD, 1.55% VSS; 1.58% and 2.05% with the partition's own drop |
| Scan shift through all 20 chains from the top's ports | `make scan-shift-final` | pass, on the final netlists |
| Four-state simulation, control outputs after 8-cycle resets in each order | `make four-state-check`, `make four-state-final` | pass on the RTL and on both final netlists |
| Second spill register's bypass; B0 spill age logic (testbench and three proofs); B0 SPILL_STALL register; longest iteration with early stop (A0 and B0) | `make unit-tests` | pass |
| Edited copies of the B0 spill buffer and register file, and the earlier sequencer, each caught | `make unit-spill-age-mutants`, `make unit-register-file-b0-mutants`, `make unit-early-stop-fails` | pass |
| Longest spill wait of each core in the B0 bench runs, at most 5 cycles | `make b0-spill-wait`, `make b0-spill-wait-fails` | pass: 4 cycles; a copy that holds entries fails |
| Longest iteration of each core in the bench runs, at most 640 cycles for the default table at a gap of at most 5 and the stress table at gap 3 | `make iteration-longest`, `make iteration-longest-b0`, `make iteration-longest-fails` | pass: 623 cycles on A0 and B0; a copy that waits a cycle more after each group fails with 684 |
| B0 frozen exceptions match the layouts | `make frozen-except`, `make frozen-except-fails` | pass: 44 and 71 nets; a moved landing is caught |
| Utilization, SLVT share, spares, channels, clock tree, ports | `make own-checks` | pass: the top's spares 3.31% of its other cells (3.0 to 3.5% allowed) |
| Hand-off views of both levels | `make handoff` | pass |
| Layout XOR of B0 against A0 through M1 | `make xor`, `make xor-fails` | pass: every layer through M1 has an empty XOR at both levels and every new M1 shape lies inside A0's M1; a copy with one M1 shape moved and one with a shape added each fail |
| The same checks on B0 | `make flat-timing-b0`, `make ir-partitions-b0`, `make scan-shift-b0`, `make four-state-b0` | pass: flat timing func at SS setup +17.0 ps, hold +25.7 ps, at FF hold +11.7 ps; the partition pins' drop as A0's |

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
checks. Clean clones of commits `ad8646f` and `c45bc7b` with an empty home
folder passed it in 531 s and 774 s on 8 threads beside release runs of R21,
with the sources' checks and the layout steps run side by side.

`make signoff` builds both levels of A0 from a clean checkout to GDS, then B0
by ECO on them, runs the sign-off command on each of the four configurations
(each partition before its top) and every own check, the XOR and the
hand-off of both revisions. From an empty build it took 201 minutes on 8
threads in R17. In R21 the build of both levels took about 6 minutes on 8
threads from an empty folder, and the steps ran as separate targets side by
side on it, the sign-off run of each top taking about 40 minutes on 4
threads; every step passed.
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

# Ennis-LDPC

Ennis-LDPC is the non-binary LDPC decoder of a microwave-backhaul modem SoC.
It decodes a quasi-cyclic rate-1/2 code over GF(16) with 2,048-bit codewords
by layered extended min-sum, in four decoder cores (`ldpc_core`, hardened
once and placed four times) under a shared top (`ldpc_top`) that queues the
demapper's bit LLRs, feeds the cores and returns the decoded bits in arrival
order. It is built in ASAP7 for a 1.0 GHz decoder clock at SS, 0.63 V, 100 C,
with 37 SRAMs.

![Routed ldpc_top without its supply grid: the four partitions in a 2 x 2 array, the north band with the LLR queue and output SRAMs, the channels, the output slice at the south pins and the sample pipe's stages at the mouths of the horizontal channel (run R13)](doc/images/ldpc_top_routed.png)

## State

Revision A0 is **signed off at both levels**: one `make signoff` from a clean
clone of commit `fb7d86b` (run R13) built both levels from synthesis to GDS
and gave **SIGNOFF PASS** on `ldpc_core` and on `ldpc_top`, die-area goals
included, with no router or DRC violation. Flat timing across both levels,
the drop at the partition pins, the scan shift through all 20 chains, the
four-state runs, the unit bench and the hand-off pass.

Two of the project's own checks fail, and both stand in `signoff/pending`:

- The top's spares hold 2.84% of its other cells against 3.0%. The hold
  repair on the routed wires, which the top needed for sign-off, added 1,548
  buffers after the spare groups were sized (R13's record).
- The ports check finds 768 port paths longer than 40 um. The decoded
  output, the sample bus and the `clk_tx` reset now meet their registers
  beside the pins; the LLR input and `reg_req` need an input register in the
  RTL, the register port and two reset synchronizers sit 75 um or more below
  their pins, and the scan ports run straight to the partitions.

The RTL is frozen at commit `b4566cd`, with two changes after freeze that the
plan's section on RTL freeze records (the output slice and the register-file
acknowledge). Revision B0 is built at the partition only, by ECO on the A0
core (R14): equivalence with the B0 netlist passes, and the sign-off command
fails it on a 4.9 ps setup miss, on the frozen check's count of each new
V1 landing as an M1 change, and on the age-stall run that no legal input can
pass. The top's B0 ECO is not written.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Decoder clock, setup at SS | 1.0 GHz, slack >= 0 | core +37.8 ps; top +20.7 ps (sign-off, extracted) | R13 |
| Hold at FF | slack >= 0 | core +10.5 ps; top +15.1 ps | R13 |
| Clock at the port registers | within 50 ps of their mean | core 21.8 ps; top 33.8 ps | R13 |
| Throughput, 8 iterations | >= 800 Mb/s | 914 Mb/s | R13, bench `workload` |
| Longest iteration | <= 640 cycles | 623 cycles | R13, bench `workload` |
| Core size | about 33,000 cells planned (corrected from 27,000, see the plan) | 32,931 synthesized, 43,369 routed with tree, repair and spares | R13 |
| Top size | 8,000 cells planned (corrected from 12,000) | 8,379 synthesized, 21,699 routed | R13 |
| Die area at RTL freeze | core <= 23,400 um2, top <= 129,600 um2 | 23,337 and 129,531 um2 | R13, sign-off goals |
| Core utilization | 54%, near-square | 53.9%, 151.6 x 151.7 um | R13, own check |
| Channels between cores | <= 12 um | 10.0 um vertical, 12.0 um horizontal | R13, own check |
| SLVT share | <= 32% per level | core 2.3%, top 3.1% | R13, own check |
| Spare cells | 3%, every point within 25 um | core 3.23%, 22.3 um; top 2.84% (**miss**), 22.7 um | R13, own check |
| Static IR drop | 1.0% core, 2.0% top | core 0.41%; top 1.52% (sign-off), 1.54% at the partition pins with their current shared (own check) | R13 |
| Coverage | 90% of lines and branches | core 99.7% and 99.6% (the second spill register's bypass is reached by the unit bench only); top 100% and 100% | R13 |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30 and 20 of 20 at both levels | R13 |
| Sign-off | SIGNOFF PASS at both levels | **SIGNOFF PASS** at both levels | R13 |
| Flat timing across levels | slack >= 0 | func at SS setup +2.9 ps, hold +28.4 ps; shift and FF pass | R13, own check |
| Registers at the ports | every port beside its pin | `out_*`, `tx_in`, `tx_out`, `rst_tx_n` within 30 um; LLR input, register port, two resets and scan ports 75 to 422 um (**miss**) | R13, own check |
| Revision B0 | metal-only, signed off at both levels | core built by ECO, SIGNOFF FAIL (setup -4.9 ps, frozen M1 count, age-stall run); top not built | R14 |

The figures come from run R13, `make signoff` in a clean clone of commit
`fb7d86b`. Later commits change documents, records and the B0 work (`eco/`)
only. Two builds of one commit at the pinned thread counts, in different
folders, give identical layouts at both levels (R13). The run records in
`runs/` give the build of each figure; `runs/signoff.csv` holds the sign-off
command's own figures of both levels, recorded by R13.

## Checks that are the project's own

The sign-off command does not trace scan chains, time across the two levels,
simulate four-state values or share a partition's current over its pins, so
`make signoff` also runs these:

| Check | Command | Result (R13) |
|---|---|---|
| Flat timing, both levels, both modes, SS and FF | `make flat-timing` | pass |
| Top drop at every partition supply pin, each partition's current shared over its pins | `make ir-partitions` | pass: 1.14% VDD, 1.54% VSS; 1.56% and 1.96% with the partition's own drop |
| Scan shift through all 20 chains from the top's ports | `make scan-shift-final` | pass, on the final netlists |
| Four-state simulation, control outputs after 8-cycle resets in each order | `make four-state-check`, `make four-state-final` | pass on the RTL and on both final netlists |
| Second spill register's bypass | `make unit-tests` | pass |
| Utilization, SLVT share, spares, channels, clock tree, ports | `make own-checks` | pass except the top's spare share (2.84%) and the ports check |
| Hand-off views of both levels | `make handoff` | pass |
| Layout XOR of B0 against A0 through M1 | `make xor` | B0 core (R14): every layer through M1 has an empty XOR, M1 has 18 more shapes (the new vias' enclosures inside spare pins), so it fails as written; seen to fail on a copy with one M1 shape moved |

The sign-off command now applies each partition's power from its own run and
passes the top's drop; the own drop check stands in for the drop at the
partition pins, which the command takes at one node of each instance.

## Using it

You need the sign-off command `signoff`, the synthesis, layout, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst), OpenROAD and
KLayout, Verilator, ImageMagick for the README's pictures, Python 3 and, for
the protocol models, Rumur (installed by the model script). The test command,
which CI runs on every landing, is

    make test

It runs the model's self-test, the unit bench, the sign-off command's lock,
design, bench, mutant and coverage checks on both levels, beside synthesis and
placement of both levels, equivalence of the placed core with its RTL, the
early sign-off of the constraints on both levels, and the floorplan and scan
checks. A clean clone of commit `fb7d86b` passes it in 904 s on 8 threads,
with the sources' checks and the layout steps run side by side. `make signoff` builds both levels from a clean checkout to GDS, runs
the sign-off command on the partition and then the top, and every own check
and the hand-off; it took 105 minutes on 8 threads in R13.
The B0 targets are in `eco/` and are named with `make -f Makefile -f eco/b0.mk -f eco/bench.mk -f eco/eco.mk` (see [eco/README.rst](eco/README.rst)).
Other targets: `make cases` regenerates the test vectors from the model,
`make model` runs the protocol models, `make final-core`, `make views-core`
and `make final-top` build the layouts and views. `build/` may be a link to a
folder elsewhere. `make handoff` collects the views of both levels, and
`make xor` compares a B0 layout with A0 through M1.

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
| `tests/` | Unit benches, four-state benches, and generated vectors in `tests/cases/` |
| `model/` | Reference model, code profiles, Murphi models |
| `constraints/` | SDC by level and mode |
| `flow/` | Layout stages of both levels, `flow.mk` and `top.mk` |
| `tools/` | Tool include, synthesis script, equivalence jobs |
| `signoff/` | Sign-off configurations, locked limits, pending list |
| `designs/` | Design descriptions for the sign-off command |
| `scripts/` | Vector generator, model self-test, floorplan, scan, flat timing, own checks, hand-off and XOR |
| `eco/` | Revision B0: RTL patch, bench runs and ECO scripts (in progress) |

# Ennis-LDPC

Ennis-LDPC is the non-binary LDPC decoder of a microwave-backhaul modem SoC.
It decodes a quasi-cyclic rate-1/2 code over GF(16) with 2,048-bit codewords
by layered extended min-sum, in four decoder cores (`ldpc_core`, hardened
once and placed four times) under a shared top (`ldpc_top`) that queues the
demapper's bit LLRs, feeds the cores and returns the decoded bits in arrival
order. It is built in ASAP7 for a 1.0 GHz decoder clock at SS, 0.63 V, 100 C,
with 37 SRAMs.

![Placed ldpc_top: four cores in a 2 x 2 array, the north band with the LLR queue and output SRAMs, and the channels (run R02, list length 5)](doc/images/ldpc_top_placed.png)

## State

The design is at full size and placed at both levels, and the core is
clock-tree built, routed with no router violation, filled and streamed to
GDS (R05); it is **not signed off**. The top is placed only. The RTL, the reference model, the testbench and the
constraints are complete for revision A0, and the sign-off command passes
lock, design, bench and mutants on both levels, and its early run (constraints
and taps) on both placed layouts. The top's tree and route, a whole sign-off
of either level and revision B0 are open. Every miss stands in `signoff/pending`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Decoder clock, setup at SS | 1.0 GHz, slack >= 0 | core +29.0 ps routed, extracted; top +75.6 ps placed, ideal clocks | R05, R02 |
| Hold at FF | slack >= 0 | core +8.5 ps routed, extracted; top not measured | R05 |
| Throughput, 8 iterations | >= 800 Mb/s | 914 Mb/s | bench `workload` |
| Longest iteration | <= 640 cycles | 623 cycles | bench `workload` |
| Core size | 27,000 cells planned | 32,939 cells synthesized (list length 5) | R01 |
| Top size | 12,000 cells planned | 7,958 cells synthesized | R01 |
| Core utilization | 54% | 53.8% after tree and repair | R04 |
| Channels between cores | <= 12 um | 10 um vertical, 12 um horizontal | R02 |
| SLVT share | <= 32% per level | core 2.3%, top 0.2%, synthesized | R01 |
| Spare cells | 3%, every point within 25 um | core 3.01%, 22.3 um; top 66 groups, 8.5-11% (open) | R02 |
| Static IR drop | 1.0% core, 2.0% top | not measured | |
| Sign-off | SIGNOFF PASS at both levels | lock, design, bench, mutants and the early run pass on both levels; on the routed core placement, macros, grid, routing, slack, clocks, corners, DRC and LVS pass, electrical and parasitics open; the rest not run | CI, R05 |

The figures were measured on commit `e207546`, whose clean clone also passed
`make test` end to end in 25 minutes; R01 and R03 come from earlier commits of
the same RTL at list length 5 or 6, as their records say. The run records in
`runs/` give the build of each figure.

## Using it

You need the sign-off command `signoff`, the synthesis, layout, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst), OpenROAD,
Verilator, Python 3 and, for the protocol models, Rumur (installed by the
model script). The test command, which CI runs on every landing, is

    make test

It runs the model's self-test, the sign-off command's lock, design, bench and
mutant checks on both levels, synthesis and placement of both levels,
equivalence of the placed core with its RTL, the early sign-off of the
constraints on both levels, and the floorplan and scan check. Other targets:
`make cases` regenerates the test vectors from the model, `make model` runs
the protocol models, `make place-core` and `make place-top` build the layouts.
`build/` may be a link to a folder elsewhere.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification
- [doc/interface.rst](doc/interface.rst): ports, registers and what is seen at them
- [doc/units.rst](doc/units.rst): modules, ports and cycle timing
- [doc/floorplan.rst](doc/floorplan.rst): floorplan, sizes and margins
- [doc/integration.rst](doc/integration.rst): integration notes
- [doc/design_review.rst](doc/design_review.rst): review cases and their fixes
- [runs/](runs/runs.rst): the table of runs and their records

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog: `common/` wrappers, `core/` the partition, `top/` the top |
| `tb/` | Top-level testbench and its runs |
| `tests/` | Unit benches, and generated vectors in `tests/cases/` |
| `model/` | Reference model, code profiles, Murphi models |
| `constraints/` | SDC by level and mode |
| `flow/` | Layout stages, `flow.mk` |
| `tools/` | Tool include, synthesis script, equivalence jobs |
| `signoff/` | Sign-off configurations, locked limits, pending list |
| `designs/` | Design descriptions for the sign-off command |
| `scripts/` | Vector generator, model self-test, floorplan check |

# Ennis-LDPC

Ennis-LDPC is the non-binary LDPC decoder of a microwave-backhaul modem SoC.
It decodes a quasi-cyclic rate-1/2 code over GF(16) with 2,048-bit codewords
by layered extended min-sum, in four decoder cores (`ldpc_core`, hardened
once and placed four times) under a shared top (`ldpc_top`) that queues the
demapper's bit LLRs, feeds the cores and returns the decoded bits in arrival
order. It is built in ASAP7 for a 1.0 GHz decoder clock at SS, 0.63 V, 100 C,
with 37 SRAMs.

![Routed ldpc_top without its supply grid: the four partitions in a 2 x 2 array, the north band with the LLR queue and output SRAMs, the channels and the output slice at the south pins (run R11)](doc/images/ldpc_top_routed.png)

## State

Revision A0 is built at both levels from synthesis to GDS by one `make signoff`
from a clean clone (run R11, commit `6402617`), with no router or DRC
violation. Neither level is signed off:

- `ldpc_core` is **SIGNOFF FAIL** on one item: the clock arrival at its port
  registers spreads 54.8 ps from their mean at SS, against 50 ps (TT and FF
  pass). Every other check of the partition passes, its drop included.
- `ldpc_top` is **SIGNOFF FAIL** on `levels` alone, because the partition's
  own run fails. Every other check of the top passes, its drop (1.71%) and the
  die-area goal included.

The project's own checks pass except two: the partition's utilization is
54.02% against 54%, and the new ports check finds that only the decoded-output
ports meet their registers beside the pins. Flat timing across both levels
passes in both modes at SS and FF. The RTL is frozen at commit `b4566cd`,
with two changes after freeze that the plan's section on RTL freeze records
(the output slice and the register-file acknowledge). Revision B0 is not
built: its RTL patch, register model and bench runs exist in `eco/`, its ECO
failed (R10), and its age stall can't be reached by any legal input. Every
miss stands in `signoff/pending`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Decoder clock, setup at SS | 1.0 GHz, slack >= 0 | core +36.6 ps; top +0.7 ps (sign-off, extracted) | R11 |
| Hold at FF | slack >= 0 | core +13.3 ps; top +13.8 ps | R11 |
| Clock at the port registers | within 50 ps of their mean | core 54.8 ps at SS (**miss**); top 40.5 ps | R11 |
| Throughput, 8 iterations | >= 800 Mb/s | 914 Mb/s | R11, bench `workload` |
| Longest iteration | <= 640 cycles | 623 cycles | R11, bench `workload` |
| Core size | about 33,000 cells planned (corrected from 27,000, see the plan) | 32,931 synthesized, 43,682 routed with tree, repair and spares | R11 |
| Top size | 8,000 cells planned (corrected from 12,000) | 8,379 synthesized, 18,039 routed | R11 |
| Die area at RTL freeze | core <= 23,400 um2, top <= 129,600 um2 | 23,337 and 129,531 um2 | R11, sign-off goals |
| Core utilization | 54%, near-square | 54.02% (**miss**, 4 um2 over), 151.6 x 151.7 um | R11, own check |
| Channels between cores | <= 12 um | 10.0 um vertical, 12.0 um horizontal | R11, own check |
| SLVT share | <= 32% per level | core 2.5%, top 4.8% | R11, own check |
| Spare cells | 3%, every point within 25 um | core 3.21%, 22.3 um; top 3.20%, 22.7 um | R11, own check |
| Static IR drop | 1.0% core, 2.0% top | core 0.40%; top 1.71% (sign-off), 1.55% at the partition pins with their current shared (own check) | R11 |
| Coverage | 90% of lines and branches | core 99.7% and 99.6% (the second spill register's bypass is reached by the unit bench only); top 100% and 100% | R11 |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30 and 20 of 20 at both levels | R11 |
| Sign-off | SIGNOFF PASS at both levels | core FAIL (port skew), top FAIL (levels) | R11 |
| Flat timing across levels | slack >= 0 | func at SS setup +5.1 ps, hold +30.7 ps; shift and FF pass | R11, own check |
| Registers at the ports | every port beside its pin | `out_*` within 24.3 um; LLR input, register port, resets, sample bus and scan ends 80 to 549 um (**miss**) | R10, own check |
| Revision B0 | metal-only, signed off at both levels | not built | R10 |

The figures come from run R11, `make signoff` in a clean clone of commit
`6402617`; the ports check was added after that commit and run on R11's
layouts, and the own drop check's top-cell item, which repeats what the
sign-off command judges, was made a report after it (R11's record gives both
results). Later commits change documents, own checks and the B0 work
(`eco/`, `model/registers.py` and the B0 configurations) only. Two builds of
one commit at the pinned thread counts give identical netlists and layouts
(R10, R11). The run records in `runs/` give
the build of each figure; `runs/signoff.csv` holds the sign-off command's own
figures of both levels, recorded by R11.

## Checks that are the project's own

The sign-off command does not trace scan chains, time across the two levels,
simulate four-state values or share a partition's current over its pins, so
`make signoff` also runs these:

| Check | Command | Result (R11) |
|---|---|---|
| Flat timing, both levels, both modes, SS and FF | `make flat-timing` | pass |
| Top drop at every partition supply pin, each partition's current shared over its pins | `make ir-partitions` | pass: 1.09% VDD, 1.55% VSS; 1.49% and 1.94% with the partition's own drop |
| Scan shift through all 20 chains from the top's ports | `make scan-shift-final` | pass, on the final netlists |
| Four-state simulation, control outputs after 8-cycle resets in each order | `make four-state-check`, `make four-state-final` | pass on the RTL and on both final netlists |
| Second spill register's bypass | `make unit-tests` | pass |
| Utilization, SLVT share, spares, channels, clock tree, ports | `make own-checks` | pass except the core's utilization (54.02%) and the ports check |
| Hand-off views of both levels | `make handoff` | pass |
| Layout XOR of B0 against A0 through M1 | `make xor` | not run on a B0 (none built); seen to fail on a copy with one M1 shape moved |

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
checks. A clean clone of commit `bd17dd3` passes it in 860 s on 8 threads,
with the sources' checks and the layout steps run side by side (1,413 s
before). `make signoff` builds both levels from a clean checkout to GDS, runs
the sign-off command on the partition and then the top, and every own check
and the hand-off; it took 97 minutes on 8 threads in R11.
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

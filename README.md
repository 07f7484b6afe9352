# Ennis-LDPC

Ennis-LDPC is the non-binary LDPC decoder of a microwave-backhaul modem SoC.
It decodes a quasi-cyclic rate-1/2 code over GF(16) with 2,048-bit codewords
by layered extended min-sum, in four decoder cores (`ldpc_core`, hardened
once and placed four times) under a shared top (`ldpc_top`) that queues the
demapper's bit LLRs, feeds the cores and returns the decoded bits in arrival
order. It is built in ASAP7 for a 1.0 GHz decoder clock at SS, 0.63 V, 100 C,
with 37 SRAMs.

![Routed ldpc_top without its supply grid: the four partitions in a 2 x 2 array, the north band with the LLR queue and output SRAMs, and the channels (run R09)](doc/images/ldpc_top_routed.png)

## State

Both levels are routed with no router violation, filled and streamed to GDS,
and the whole sign-off command has run on each (R09). The partition
`ldpc_core` is **signed off** (SIGNOFF PASS). The top `ldpc_top` is **not
signed off** (SIGNOFF OPEN): its run passes every check but the static supply
drop, which reads 4.73% on VDD at a partition instance, where the command
applies the partition's whole power at one node, and 2.03% on VSS at the
north edge, against 2.0%. The project's flat timing across both levels misses
setup by 1.6 ps. The RTL is frozen at commit `b4566cd` (see the plan's
section on RTL freeze). Revision B0 and its metal-only ECO are not started.
Every miss stands in `signoff/pending`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Decoder clock, setup at SS | 1.0 GHz, slack >= 0 | core +48.8 ps; top +4.2 ps (sign-off, extracted) | R09 |
| Hold at FF | slack >= 0 | core +8.9 ps; top +15.2 ps | R09 |
| Throughput, 8 iterations | >= 800 Mb/s | 914 Mb/s | R09, bench `workload` |
| Longest iteration | <= 640 cycles | 623 cycles | R09, bench `workload` |
| Core size | 27,000 cells planned | 32,931 synthesized, 43,192 placed with tree, repair and spares | R09 |
| Top size | 12,000 cells planned | 7,949 synthesized, 16,990 placed | R09 |
| Core utilization | 54%, near-square | 53.9%, 151.6 x 151.7 um | R09, own check |
| Channels between cores | <= 12 um | 10.0 um vertical, 12.0 um horizontal | R09, own check |
| SLVT share | <= 32% per level | core 4.5%, top 6.7% | R09, own check |
| Spare cells | 3%, every point within 25 um | core 2.7%, 22.3 um; top 2.7%, 22.5 um (3.0% and 3.25% at placement) | R09, own check |
| Static IR drop | 1.0% core, 2.0% top | core 0.96%; top 4.73% VDD at a partition's single power node, 2.03% VSS (open) | R09 |
| Coverage | 90% of lines and branches | core 99.7% and 99.6%; top 99.8% and 99.8% | R09 |
| Sign-off | SIGNOFF PASS at both levels | core PASS; top SIGNOFF OPEN (ir) | R09 |
| Flat timing across levels | slack >= 0 | shift mode and FF pass, hold +8.9 ps; setup -1.6 ps in func mode at SS (open) | R09, own check |

The figures come from the layouts built with the flow of commit `ac15e9a`
and the RTL frozen at `b4566cd`; later commits change documents only. A clean
clone of the landing commit passes `make test` (CI) end to end in about 25
minutes. The run records in `runs/` give the build of each figure;
`runs/signoff.csv` holds the sign-off command's own figures of both levels.

## Checks that are the project's own

The sign-off command does not trace scan chains, time across the two levels
or simulate four-state values, so `make signoff` also runs these scripts:

| Check | Command | Result |
|---|---|---|
| Flat timing, both levels, both modes, SS and FF | `make flat-timing` | **miss**: setup -1.6 ps in func mode at SS (`out_ready` to the output buffer); shift mode and FF pass |
| Scan shift through all 20 chains from the top's ports | `make scan-shift-final` | pass, on the final netlists |
| Four-state simulation, control outputs after reset | `make four-state-check`, `make four-state-final` | pass on the RTL and on both final netlists with the bring-up order; **miss** on the top netlist when both resets end 8 cycles after power-up (`reg_ack` stays unknown, see `signoff/pending`) |
| Utilization, SLVT share, spares, channels, clock tree | `make own-checks` | pass on both final layouts |

The constraints set no slew limit on clock paths, so no clock-slew script is
needed; the sign-off command's own clock-pin slew check passes at both levels.

## Using it

You need the sign-off command `signoff`, the synthesis, layout, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst), OpenROAD and
KLayout, Verilator, ImageMagick for the README's pictures, Python 3 and, for
the protocol models, Rumur (installed by the model script). The test command,
which CI runs on every landing, is

    make test

It runs the model's self-test, the sign-off command's lock, design, bench,
mutant and coverage checks on both levels, synthesis and placement of both
levels, equivalence of the placed core with its RTL, the early sign-off of the
constraints on both levels, and the floorplan and scan checks. `make signoff`
builds both levels from a clean checkout to GDS and runs the sign-off command
on each level and every own check; its steps took about two hours on 8
threads in R09, where they were run one at a time.
Other targets: `make cases` regenerates the test vectors from the model,
`make model` runs the protocol models, `make final-core`, `make views-core`
and `make final-top` build the layouts and views. `build/` may be a link to a
folder elsewhere.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification
- [doc/interface.rst](doc/interface.rst): ports, registers and what is seen at them
- [doc/units.rst](doc/units.rst): modules, ports and cycle timing
- [doc/floorplan.rst](doc/floorplan.rst): floorplan, sizes and margins
- [doc/integration.rst](doc/integration.rst): integration notes, clocks, insertion delay, scan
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
| `scripts/` | Vector generator, model self-test, floorplan, scan, flat timing and own checks |

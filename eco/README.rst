Revision B0
===========

B0 is the stepping after A0. It is built as a metal-only change
from the spare cells of both levels, so its RTL is kept as a patch on the
frozen tree in ``rtl/``, which stays A0. The plan's section "Revision B0" says
what changes at each level, and the interface description gives the new
register SPILL_STALL and ``eco_out[0]``.

Files
-----

======================= =====================================================
File                    Contents
======================= =====================================================
``b0_rtl.patch``        Unified diff of the B0 RTL against ``rtl/``
``b0.mk``               Make rules of the B0 RTL
``b0_bench.patch``      Diff of the B0 bench against ``tb/ldpc_tb.sv``
``bench/b0_runs.svh``   The B0 runs, included by the patched bench
``bench.mk``            Make rules of the B0 bench
``test_b0_model.py``    Test of the register model of A0 and B0
``eco.mk``              Make rules of the metal-only ECOs of both levels
``core_b0.eco``         Hand mapping of the core's B0 logic onto spares
``map_patch.py``        Writes the core's patch from the mapping
``eco_route.tcl``       Wires the spares of a routed layout and routes them
``find_patch.py``       Patch from a whole-netlist comparison (top level)
``check_tie_wires.py``  Check that no spare tie wire lies on V0 or M1
======================= =====================================================

The register model is ``model/registers.py``. It takes the revision as an
option (``TopRegisters("B0")``), and A0 is the default, so every A0 user of
the model is unchanged. The decoding model needs no B0 option, because B0
decodes exactly as A0 does.

Building B0
-----------

The top Makefile includes ``b0.mk``, ``bench.mk`` and ``eco.mk``, and
``make signoff`` builds B0 after A0 and runs its checks. You get the B0 RTL
alone with

    make b0-rtl

which copies ``rtl/`` to ``build/b0/rtl`` and applies ``b0_rtl.patch``. The
target fails when a hunk needs an offset or fuzz, because the patch must then
be remade against the tree it is applied to. It reruns only when the content
of ``rtl/`` or of the patch changes. ``designs/ldpc_core_b0.json`` and
``designs/ldpc_top_b0.json`` describe the copy for the sign-off command, and
``signoff/ldpc_core_b0.toml`` runs the core's checks on it. Their bench
entries name the B0 bench at ``build/b0/tb/ldpc_tb.sv``.

Other targets:

================== ==========================================================
Target             Work
================== ==========================================================
``b0-lint``        Verilator lint of both levels of the copy; every warning
                   fails
``b0-model-test``  The register model's test
``b0-rtl-edit``    A copy of the B0 RTL in ``build/b0/edit`` to edit
``b0-rtl-patch``   Writes ``b0_rtl.patch`` from the edited copy
================== ==========================================================

To change B0, run ``make b0-rtl-edit``, edit ``build/b0/edit/rtl``, and run
``make b0-rtl-patch``. Start from a fresh edit copy whenever ``rtl/`` has
changed, since the patch holds every difference between the two trees.

The B0 bench
------------

``make b0-bench`` copies ``tb/`` to ``build/b0/tb``, applies
``b0_bench.patch`` and adds ``bench/b0_runs.svh``. ``make b0-bench-sim``
builds it on ``build/b0/rtl`` and runs ``stress_b0``, ``age_b0`` and
``registers_b0``. You set ``B0_BENCH_RTL=rtl`` to run them on A0, and
``B0_BENCH_DESIGN=designs/ldpc_top_b0.json`` to run the eleven runs that the
sign-off command runs instead. The B0 design files list these runs:

======================================= ======================================
Run                                     Tests
======================================= ======================================
``workload``                            A0 workload
``early_stop`` then ``twin_column``     A0 runs
``registers_b0``                        A0 ``registers``, then the B0 status
                                        register
``backpressure``                        A0 run
``fail`` then ``chain``                 A0 runs
``stress_b0``                           A0 ``stress``, then SPILL_STALL
``reset_dec``, ``reset_reg``            A0 runs, each with its power-up order
``reset_tx`` then ``core_latency``      A0 runs
``reset_all`` then ``reset_both``       A0 runs
``framing`` then ``input_slice`` and    A0 runs
``register_restart``
======================================= ======================================

``age_b0`` stays in the bench, outside these runs (see "The age stall cannot
be reached").

The bench observes the design at the top's ports alone, as the sign-off
command requires, so it sees a spill stall only as a bit of SPILL_STALL read
over the register port. ``stress_b0`` reads the register after the A0 stress
run and expects bits 2 and 3, the two cores in use. ``registers_b0`` has each
core decode a stress codeword alone and expects its bit alone, kept by writes
of 0 and cleared by a write of 1, and a decoder reset must clear the register.

The unit testbench ``tests/unit/register_file_b0_tb.sv`` (``make
unit-register-file-b0``, part of ``make unit-tests``) drives the register
file's four stall inputs and its register port directly. It covers a clear in
the cycle of a set, in the cycle before and after it, a clear of one bit while
another is set, a write of 0, writes with bits [31:4] set, a read in the cycle
of a set and a decoder reset, with the outcomes of the interface description.
A register access that is requested in cycle n is taken in cycle n + 2, after
the two synchronizer stages, and a read returns the register as it is in that
cycle, so a read taken in the cycle of a set returns the value before the set.
``make unit-register-file-b0-mutants`` runs the bench on five edited copies
(a clear that wins over a set, a write of 0 that clears, no reset, a set one
cycle late, upper data bits that clear) and on the A0 register file, and
fails unless the bench fails on each.

At the ports, for a clear in the cycle of a set, ``registers_b0`` times register accesses
against the first beat of codeword 1 of the stress set on core 2 at gap 8,
which decodes the same way each time. A position counts the cycles from the
first beat to the rise of ``reg_req``. Core 2 stalls in every 100 cycles from
about position 840 to the end of the codeword, and a register transfer takes
about 140 cycles, so no stall can be read and cleared alone. Reads, each preceded by
a clear in the quiet cycles, find the first position from which a read sees
the first stall. Clears, each followed by a read after the last stall, find
the last position from which a clear keeps the last stall. The earlier bench
saw the last stall 2,414 cycles after the first on ``eco_out[0]``, so the
clear position must be 2,413 after the read position, and the clear at it
then falls in the cycle of the set. A clear that wins over a set gives 2,412.
Each position is searched with one codeword a trial, and the two edges are
printed as ``B0 SWEEP`` lines.

Note that the check takes the distance between the two stalls from that
earlier run and can't measure it at the ports. A change of the core's timing
that moves the last stall makes the run fail, and you must then measure the
distance again.

``age_b0`` decodes one codeword a core at its own gap: the stress table at
every gap from 3 to 15, then the default and the chain table at gap 3. It
clears SPILL_STALL before each round and prints each core's bit after it. The
default table at gap 3 must set every bit, which shows that the bits are read.
An aged entry can't be told from full spill registers at the ports, so the run
counts a bit set at a gap of 10 or more on the stress table as an aged entry.
On B0 at seed 1 those rounds had 6 to 16 spill entries a codeword and no stall
when the spill registers were last followed inside the core.

The register model takes the stalls as an input. You pass the cores whose
``eco_out[0]`` was 1 to ``TopRegisters.cycle()``, and ``spill_stall_value()``
gives the read value for a set of cores that stalled. The A0 bench runs on the
B0 RTL (seed 1) raise these stalls:

================ ==========================================================
Run              Cores that raise a spill stall
================ ==========================================================
``stress``       cores 2 and 3, about 1,500 stall cycles each
``chain``        core 2, 1,064 stall cycles
all other runs   none
================ ==========================================================

No run reaches the age stall.

State
-----

B0 is built at both levels by ``make signoff``, from the routed A0 layouts
of the same run. Run R20 laid out A0 again after the sequencer change and
built B0 on it, and run R21 laid out the top again with smaller spare groups
and mapped the B0 top onto them anew. On the layouts of R21 the sign-off
command gives ``SIGNOFF PASS ldpc_core_b0: 29 passed`` and ``SIGNOFF PASS
ldpc_top_b0: 30 passed``. The layout and sign-off figures below are those of
run R21, whose core layouts of both revisions are those of R20:

================================ ===============================================
Part                             State
================================ ===============================================
RTL patch, ``make b0-rtl``       Applies to ``rtl/``; ``make b0-lint`` passes
                                 on both levels
Register model                   ``make b0-model-test`` passes
B0 bench (``eco/bench.mk``)      Eleven runs at the top's ports pass on the
                                 B0 RTL, ``registers_b0`` with the clear at
                                 position 3,266 meeting the last set, and
                                 reach 100% of lines and branches and catch
                                 30 of 30 and 20 of 20 mutants at both
                                 levels. ``stress_b0``, ``registers_b0`` and
                                 ``age_b0`` fail on A0. A copy of the B0 RTL
                                 whose clear wins over the set fails
                                 ``registers_b0`` (the clear loses the last
                                 stall at 3,266). ``age_b0`` fails on B0 and
                                 stays outside the runs (see below). The runs
                                 took 34.6 s (partition) and 36.4 s (top) in
                                 the sign-off runs of R20, within the 40 s
                                 that the sign-off command advises, and 45 s
                                 and 43 s in its release runs of ``make
                                 release``, which shared the machine with
                                 other steps
Core ECO (``make eco-core``)     23 spare gates and 3 spare flops on the A0
                                 core, only the touched nets rerouted, 0
                                 router violations. SIGNOFF PASS: setup
                                 +24.9 ps, hold +11.6 ps, 61.5 mW (see "Core
                                 ECO" below)
Tie wiring of A0                 ``eco/check_tie_wires.py``, the check of
                                 ``make eco-tie-check``, passes on the A0
                                 DEFs of run R21: no tie wire uses V0
                                 or M1 at either level (204 tie nets in the
                                 core, 84 in the top). It failed on a copy of
                                 the core's DEF of run R16 with one tie wire
                                 moved from M2 to M1
Top ECO (``make eco-top``)       42 spares of the A0 top, 0 router violations.
                                 SIGNOFF PASS: setup +12.7 ps, hold +18.5 ps
                                 (see "Top ECO" below)
Frozen exceptions                ``make frozen-except`` finds the committed
                                 lists of 44 and 71 nets again, each net's
                                 only V0 and M1 changes ``VIA12`` added or
                                 removed inside an M1 pin of a cell on it
Scan and four-state              ``make scan-shift-b0`` shifts all 20 chains on
                                 the B0 netlists; ``make four-state-b0`` passes
                                 on the B0 RTL and both B0 netlists
Drop at the partition pins       ``make ir-partitions-b0`` passes on the B0 top
                                 (1.08% VDD, 1.55% VSS, as on A0)
Flat timing                      ``make flat-timing-b0``, from the two B0
                                 sign-off runs (see the run record)
XOR (``make xor``)               Every layer through M1 has an empty XOR at
                                 both levels, and every M1 shape that B0 adds
                                 (the new vias' enclosures) lies inside A0's
                                 M1
Views (``make handoff``)         B0's GDS, LEF, Liberty at SS, FF and TT,
                                 netlists, SPEF and SDC at both levels
================================ ===============================================

The age stall cannot be reached
-------------------------------

No input at the ports holds a spill entry over two layer ends. The gap after
a group's four reads is at least 3 cycles (smaller values are raised to 3),
the spill registers drain their oldest entry in every read-free cycle, A0
already stalls the lanes when both spill registers are full, and consecutive
layer ends lie at least a layer (64 reads and 16 gaps, 112 cycles) apart. The
spill model proves the bound for every schedule and gap: its configuration
``age_bound`` (``make model``) runs the bank port at the core's four slots,
20 cycles from the fourth read to the first write and the smallest gap of 3,
with the sequencer free to hold any read, and finds no entry held for 6
cycles after the cycle it entered (77,798 states). With a limit of 5
(``age_bound_short``) it finds an entry that is, so the longest wait is 5
cycles. The wait counts the cycles after the one in which the entry entered,
up to the cycle in which it is written to the banks, that one left out.

The spill priority stays in B0 exactly as the patch has it, since the
requirement asks for it. It is a safeguard that this architecture never
triggers. The age logic is therefore tested where its inputs are free, and
measured at the ports:

=============================== ================================= ==========================================
Test                            Target                            What it shows
=============================== ================================= ==========================================
Unit testbench of the B0 spill  ``make unit-spill-age`` (in       An entry held over two layer ends in the
buffer                          ``make unit-tests``)              first register, in the second and moved
                                                                  from the second to the first raises the
                                                                  stall for exactly one cycle and drains in
                                                                  the next read-free cycle, the loader
                                                                  waiting; one layer end, a reset while
                                                                  aged and a layer end in the drain cycle
                                                                  raise none. Every write that has a
                                                                  register reaches its bank word once and
                                                                  in order. A random phase follows
Proof of the same properties    ``make formal-spill-age`` (in     Three k-induction proofs against a
                                ``make unit-tests``)              reference of the specification's spill
                                                                  registers, with free inputs, with the
                                                                  sequencer honouring ``spill_block``, and
                                                                  with every write also announced a cycle
                                                                  ahead; two cover runs show that the stall
                                                                  and the assumptions are reachable
Edited copies                   ``make unit-spill-age-mutants``   Seven edited copies of the B0 spill
                                                                  buffer and the A0 one each fail the
                                                                  testbench or the proof
Spill wait in the B0 bench runs ``make b0-spill-wait``            A monitor bound into each core's spill
                                                                  buffer (``eco/monitor/``) measures the
                                                                  longest wait in the model's count and
                                                                  fails above 5
=============================== ================================= ==========================================

The third proof (``contract``) goes further than the model. When every write
is announced by ``write_next`` a cycle ahead and no read follows
``spill_block``, which is what the write shifter and the sequencer do, no
write is lost and no entry is held over two layer ends, for any input
sequence. An entry held over a layer end always has the write of that layer
end behind it, so both registers stay full until it drains, and the next
write then raises the spill stall of A0, which drains it. The age stall
needs a read in spite of ``spill_block`` while both registers are full and a
write arrives, and that write has no register, in A0 and B0 alike. The unit
testbench's stall cases therefore break that rule once or twice, list each
write that finds no register, and check that it reaches no pin or memory word.

Two points of the specification are open at the unit. When two entries reach
their second layer end in the same cycle, the stall lasts one cycle and the
older entry drains, and the younger one may let a read go first. A reset
clears the ages, but an empty register's age is written again at its next
load, so only the proof sees the cleared age; the testbench passes an edited
copy that keeps it.

The monitor measures a longest wait of 4 cycles on every core in
``registers_b0``, ``fail`` then ``chain``, ``stress_b0`` and ``age_b0``, and
at most 1 in the other runs (seed 1). An earlier form of ``age_b0``, which
followed every entry inside the core, counted 5 for the same entries, the
cycle of the write included. This is a measurement on the RTL beside the
model's proof, not a proof.

``age_b0`` (see "The B0 bench") left the sign-off bench's runs, since no
input at the ports can pass it, and it stays in the bench as a listed miss.
It fails on B0 (run R17), and you run it with ``make b0-bench-sim
B0_BENCH_RUNS=+test=age_b0``.

Core ECO
--------

The core's B0 logic is mapped by hand onto the spare group nearest the spill
registers (``spare_27``, about 5 um from them). The gates that open the read
issue sit in ``spare_04``, about 8 um from the issue gates, and ``shift_in``
takes a gate in ``spare_05``. ``core_b0.eco`` holds the mapping. It names the
A0 signals that the patch reads by their function of the registers
(``~second_full``, ``first_load | reset``), and ``map_patch.py`` finds each one
in the routed A0 netlist as a net that carries exactly that function, by
simulating both netlists on 4,096 random states. It then simulates A0 with the
patch against the netlist synthesized from the B0 RTL, at every register
input, macro input and output, and writes no patch if any point differs. You
build the revised core with

    make eco-core

The patch, its mapping
table and its log are written to ``build/b0/ldpc_core/`` (``patch.txt``,
``mapping.txt``, ``patch.log``).

The age stall holds back the read issue at the input of the issue gate that
carries the open state and the column waits, so the gate keeps driving its
loads. Repair on the A0 core copies that gate, and the patch rewires the same
input of every copy (``_36439_/B`` and ``remap3896/B`` on the A0 core of run
R20, where ``remap3896`` drives 16 loads). The two issue gates lie about
30 um from ``spare_27``, so the open state is gated in
``spare_04`` beside them (an inverter and a NOR2), and the stall crosses from
``spare_27`` on an ``INVx2``. No x1 gate drives the long wire, and the open
state does not travel to ``spare_27`` and back. The stall reads
``first_full`` through its own inverter on the register rather than through
A0's copy, which drives 14 loads. The second age register drives the aged
term alone, and a buffer beside it feeds the two next states.

The spill stall of B0 is rebuilt beside the age logic, and ``eco_out[0]``
moves from its tie cell to an inverter on the new register. The pin lies at
the core's north edge, about 150 um from the spill registers. An inverter
beside the registers that drove the pin gave it 309 ps of slew with no load,
which left the top no margin under the 320 ps limit, and a relay buffer and
a buffer by the pin cost 64 ps more than the output's 40% of the period
allows (-26.9 ps at SS in the flow). The register therefore takes the spare
flop nearest the pin (``spare_18``, 94 um from the spill registers), where an
inverter drives the pin, and its next state, which has the whole cycle,
crosses on a relay buffer half way (``near=port:eco_out[0]`` in
``core_b0.eco``).
Every input of the age logic on the issue path is a register's own output or
an inverter on it. The reset inputs take the nearest copy, and ``write_next``
the copy that feeds the fewest gates, so that no new load lands on the root of
the reset tree or on the issue gates' own inputs.

=================== ======== ========================= =======================
Signal              Cell     Spare                     Inputs
=================== ======== ========================= =======================
layer end           NOR2x1   ``spare_27_NOR2x1_5``     write_valid, write_last
its complement      INVx2    ``spare_27_INVx2_31``
second age copy     BUFx2    ``spare_27_BUFx2_12``     second age
second age or end   OAI22x1  ``spare_27_OAI22x1_17``   second age copy, layer
                                                       end
first age or end    NAND2x1  ``spare_27_NAND2x1_14``   first age, layer end
second full, aged   NOR2x1   ``spare_27_NOR2x1_15``    second_full, second age
its complement      INVx2    ``spare_27_INVx2_20``
aged entry          OAI22x1  ``spare_27_OAI22x1_7``    read_valid, both ages
shift in            AOI22x1  ``spare_05_AOI22x1_27``   first_from_second, reset
first enable, low   INVx2    ``spare_27_INVx2_10``     first_load | reset
first age D         AO22x1   ``spare_27_AO22x1_19``
second age D        AOI22x1  ``spare_27_AOI22x1_27``   second age copy,
                                                       second_load | reset
first full copy     INVx2    ``spare_27_INVx2_21``     first_full
write and full      AOI22x1  ``spare_27_AOI22x1_16``   write_valid, first full
                                                       copy
layer end, full     NOR2x1   ``spare_27_NOR2x1_26``    write_last
age stall, low      NAND2x1  ``spare_27_NAND2x1_25``
age stall           INVx2    ``spare_27_INVx2_32``
issue open, low     INVx2    ``spare_04_INVx2_32``     open and column waits
issue open of B0    NOR2x1   ``spare_04_NOR2x1_26``    issue open low, age
                                                       stall
spill block of B0   OAI22x1  ``spare_27_OAI22x1_28``   second_next, write_next
spill stall D       AO22x1   ``spare_27_AO22x1_9``     reset
its relay           BUFx2    ``spare_28_BUFx2_33``     spill stall D
``eco_out[0]``      INVx2    ``spare_18_INVx2_10``     spill_stall
first_age           SDFHx1   ``spare_27_SDFHx1_24``
second_age          SDFHx1   ``spare_27_SDFHx1_2``
spill_stall         SDFHx1   ``spare_18_SDFHx1_0``     beside the pin
=================== ======== ========================= =======================

The flops keep their A0 names, their scan input and their scan enable. The
equivalence check pairs them with the B0 registers by function, so it needs
no name map.

``eco_route.tcl`` cuts the spare inputs from their ties, routes the touched
nets again (incremental global route, then detailed route), and writes the
revised core to ``build/b0/ldpc_core/final/``. The router moves untouched
neighbours and clock wires to make room, and neither FIXED wires nor
dont_touch stop it, so every other routed net is made special for the
detailed route, with its shapes copied as special wires, and gets its own
wires back afterwards. The router's last check then reports each held via as
a cut short on its own copy. Those markers are left out of the count, and
the sign-off command's routing check runs afresh on the result. With every
other net held, the pins of ``spare_27_NAND2x1_4`` and of
``spare_27_AOI22x1_6`` beside it could not be reached, so the mapping names
other spares for those gates.

The revised core is built by ``make eco-core`` from the routed A0 core and
read by the sign-off command (``signoff/ldpc_core_b0.toml``). Run R14 built
two earlier mappings on the A0 core of run R13, whose layout R16's equals.
The present one was first built in run R17, and run R20 built it again on
the A0 core of the changed sequencer:

============================== ============== ============== ================ ================
Figure                         R14, first     R14, second    R17              R20
============================== ============== ============== ================ ================
Setup, sign-off (func, SS)     -4.9 ps,       37.8 ps, an A0 37.8 ps, the     24.9 ps, the
                               ``remap3692``  path in        same path        issue path to
                                              ``u_lane2``                     ``remap3896``
Hold, sign-off (func, FF)      10.4 ps        10.4 ps        10.4 ps          11.6 ps, an A0
                                                                              scan path
``eco_out[0]`` slew, no load   309 ps         309 ps         25 ps (SS view)  Not measured
Spare gates and flops          18 and 3       22 and 3       23 and 3         23 and 3
Router violations              0              0              0                0
Nets rerouted                  38             43             46, all touched  46, all touched
                                                             by the patch     by the patch
============================== ============== ============== ================ ================

The worst path of the first mapping ran from ``first_full`` through A0's
copy of it (89 ps, 70 um of wire to 14 loads) and four spare gates to an
``AO22x1``, which took 89 ps to drive 33 um to the issue gates. The path
through the issue gates that now limits starts at ``write_valid`` and ends at
``remap3692/B`` at 745.6 ps (cell delays at SS on the flow's extraction, R14):

========================== ========= ========== ==============================
Stage                      Delay     Wire       Note
========================== ========= ========== ==============================
``_34451_`` (A0 inverter)  35.7 ps   29.8 um    write_valid, two loads
``spare_27_AOI22x1_16``    51.2 ps   7.9 um
``spare_27_NOR2x1_26``     33.4 ps   2.9 um
``spare_27_NAND2x1_25``    61.4 ps   5.1 um     three loads
``spare_27_INVx2_32``      46.1 ps   29.5 um    to ``spare_04``
``spare_04_NOR2x1_26``     41.0 ps   11.0 um    both issue gates
========================== ========= ========== ==============================

In run R20 this path is the partition's worst at sign-off. It runs from
``write_valid`` through the same five spares to ``remap3896`` and on to a
column counter of the sequencer, with 24.9 ps of slack.

In R20 the sign-off command gives SIGNOFF PASS (28 checks): equivalence
(with the B0 synthesized netlist), rtl (against the B0 RTL), the bench,
coverage, mutants and gate-level runs, design, size, structure, placement,
grid, crossings, macros, parasitics, electrical, slack, corners, clocks, sdc,
constrained, exceptions, routing, LVS, DRC, power (61.5 mW) and IR drop. The
frozen check passes with the nets of ``signoff/ldpc_core_b0_frozen.toml``
(``PASS frozen 8 of 8 items passed``, ``frozen.except allows 44 changes``).

The check compares shapes by place, whatever their net, and counts a
``VIA12`` on M1 as well, since its bottom enclosure is drawn there. No net has
an M1 wire and V0 is unchanged, so every change is a ``VIA12``: one that lands
on a rewired spare pin, one that a tie net loses on such a pin, or a landing
that the router moved when it rerouted a touched net whole.
``eco/frozen_except.py`` reads both DEFs and the LEFs, and lists a net only
when each ``VIA12`` that it gains or loses has its M1 enclosure inside an M1
pin of a cell on the net, so the M1 mask is unchanged, which ``make xor``
confirms on the merged layers. ``make frozen-except-update`` writes the list,
and ``make frozen-except`` (in ``make signoff``) fails when the layouts no
longer give it. The check's figures give ``cells_removed`` = 1 while the
instance lists of the two layouts are equal: the tie cell that drove
``eco_out[0]`` in A0 stays in place with no connection, and the written
netlist lists it with none.
``make eco-core`` also writes the revised core's GDS, LEF and Liberty views
at SS, FF and TT, each corner in a session of its own.

Top ECO
-------

The top's B0 logic is mapped onto spares of the A0 top by ``top_b0.eco``,
through the same ``map_patch.py`` as the core's. Nothing in the mapping
names an instance or net of A0's logic that synthesis or placement made,
and only the ``avoid`` line names a spare. The A0 nets that
the patch reads are found by their function of the registers (``start``,
the upper address bits at zero, ``~u_register_port.we``) or by a partition
pin (``u_core0.eco_out[0]``), the four changed register inputs by the
register's RTL name (``feed u_register_file.read_data[0] D ...``), and each
spare as the nearest free one of its type to the low read-data registers, to
a gate placed before it, to a signal's driver or to the middle of two. An
address decode is rare in uniform samples, so ``bias`` lines sample the
address's upper bits, the wait after reset, the state, the acknowledge and
the reset near their idle levels. The patched A0 top is then simulated
against the netlist synthesized from the B0 RTL at every register input,
macro input and output, and no patch is written if any point differs. You
build the revised top with

    make eco-top

which takes the routed A0 top from ``build/ldpc_top/final`` and the B0
core's LEF and Liberty views from ``build/b0/ldpc_core/final``, and writes
``patch.txt``, ``mapping.txt`` and ``patch.log`` to ``build/b0/ldpc_top/``
and the revised top, its SPEF and GDS to ``build/b0/ldpc_top/final/``.

SPILL_STALL is added to ``read_data`` by an OR at each of the four low
registers' inputs, which A0 loads with 0 for a read of 0x0003. Every read
path of A0 is critical, so the OR takes the net ahead of the hold buffers
that repair put before the register, and those buffers are left with no
load. Bits 0 to 2 take an inverter or paired NOR2 and an OAI22 or AOI22. Bit
3's path from core 0's ``cfg_ack`` has the least slack of them: with an
inverter and an OAI22 it missed setup by 4.8 ps at sign-off (the flow's own
extraction gave +37.0 ps), so its old data takes the group's AO22 on its
faster input pair, and its set term arrives ready from an OAI22 with its
pairs joined as a NOR2. The groups have one AO22 each since run R21, so the
start buffer is a ``BUFx2``. The start signal
arrives late, so the address and write enable are decoded apart and start
joins last, through one buffer on A0's own start net. The clear is a NOR2
placed by the start net's driver, with its two buffers beside it, so that
the gate drives no long wire: an AOI22 that drove both buffers from the
address decode in the north left 325 ps of slew at the far buffer and missed
setup by 27 ps. Each partition's ``eco_out[0]`` drives a buffer beside its
pin, and the wires of cores 0 and 1 are buffered again in the horizontal
channel on their way north.

Mapping in run R21 (``build/b0/ldpc_top/mapping.txt``):

========================= ======= ==================================== ===========================================
Signal                    Cell    Spare                                Inputs
========================= ======= ==================================== ===========================================
read data D, bit 3        AO22x1  spare_21_AO22x1_9                    old data (paired), bit 3 set term (paired)
bit 3 set term            OAI22x1 spare_21_OAI22x1_7                   read of 0x0003 low, bit 3 low, pairs joined
read data, old, bit 2     INVx2   spare_21_INVx2_10                    read_data[2] ahead of the hold buffers
read data, old, bits 0, 1 NOR2x1  spare_21_NOR2x1_15, _5               read_data[0], [1], inputs paired
read data D, bit 2        OAI22x1 spare_21_OAI22x1_17                  old data, read of 0x0003, bit
read data D, bits 0, 1    AOI22x1 spare_21_AOI22x1_6, _16              old data, read of 0x0003, bit
start, buffered           BUFx2   spare_21_BUFx2_12                    start
read of 0x0003, low       NAND2x1 spare_21_NAND2x1_4                   start, read of 0x0003
address 0x0003, low       NAND2x1 spare_23_NAND2x1_14                  upper bits zero, low bits three
address 0x0003            INVx2   spare_23_INVx2_10
write to 0x0003, low      NAND2x1 spare_23_NAND2x1_4                   address 0x0003, we
low bits three            OAI22x1 spare_23_OAI22x1_7                   address[1:0], paired
read of 0x0003            OAI22x1 spare_23_OAI22x1_17                  address 0x0003, we, paired
clear                     NOR2x1  spare_18_NOR2x1_15                   ~start, write to 0x0003
clear, east and west      BUFx2   spare_18_BUFx2_13, _12
bit D, core 3             AO22x1  spare_24_AO22x1_9                    ~reset, kept bit, stall
bit D, cores 2, 0, 1      AO22x1  spare_07_AO22x1_9, spare_10_AO22x1_9 reset buffer, kept bit, stall
                                  and spare_12_AO22x1_9
kept bit                  AOI22x1 same groups                          bit, clear, write data
spill_seen                SDFHx1  same groups                          bit D
reset, western bits       BUFx2   spare_10_BUFx2_12                    ~reset
write data bits 1, 2      BUFx2   spare_23_BUFx2_12, _13
state of bits 0, 1, 2     BUFx2   spare_10_BUFx2_13, spare_12_BUFx2_13 bit, to its read-data gate
                                  and spare_07_BUFx2_13
stall at the pins         BUFx2   spare_08, 25, 07, 24                 eco_out[0] of cores 0 to 3
stall of cores 0, 1       BUFx2   spare_11_BUFx2_12, spare_19_BUFx2_13 its pin buffer
========================= ======= ==================================== ===========================================

The mapping takes 42 spares and rewires the D input of ``read_data[0]`` to
``read_data[3]``. The flops keep their A0 names, scan input and scan enable,
and the equivalence check pairs them with ``spill_seen`` by function. On the
A0 top of run R13 the router could not reach the output pins of four spares
in one group with every other wire held, and ``top_b0.eco`` listed them under
``avoid``. On the A0 tops of R16 and R20 no spare needed it. On that of R21
the router left 21 violations on M2 with R20's mapping, all at
``spare_18``, the group nearest the registers after ``spare_21``, between
read_data[2] and [3]. With bit 0's sticky bit there, it left 7 (with the
bit's hold term on either AOI22 of the group), and 3 with that AO22's inputs
in either other order, each time between two nets on
adjacent input pins of ``spare_18_AO22x1_9``; bit 3's read data on that AO22
left 9 in the group. That AO22 is now listed under ``avoid``. The sticky
bits then spread over four groups, and the first sign-off run found 34 pins
over the 320 ps slew limit at SS: core 1's stall wire, which climbs the
vertical channel from ``spare_25`` and crosses the band to ``spare_27``
(462 ps at the AO22), A0's reset net with its eight new input pins, and bit 0's
flop output, which also feeds its scan chain (340 to 346 ps). The south
cores' bits now take the two groups by the vertical channel's north mouth
(``spare_10``, ``spare_12``) and the north cores' bits the groups by their
pins, each south stall wire is relayed in the horizontal channel, the
western bits take the reset through one buffer, and each bit away from the
read-data gates sends its state through a buffer beside its flop. The
mapping routes with no violation and passes the electrical check (worst
316 ps, an A0 pin). The names belong to one A0 top, so you must check the routing and
the mapping's timing again after any rebuild of A0.

In R17 the sign-off command (``signoff/ldpc_top_b0.toml``, with the B0
partition's views and its own run) first passed equivalence, rtl, design,
size, structure, placement, grid, crossings, macros, parasitics, electrical,
slack, corners, clocks, sdc, constrained, exceptions, routing, LVS, DRC,
power and IR drop on the B0 top. The figures of run R21 are these:

============================== ==================== ==========================
Figure                         A0 (R21)             B0 (R21)
============================== ==================== ==========================
Setup, sign-off (func, SS)     52.2 ps,             12.7 ps, ``u_core0``
                               ``out_ready`` to     ``cfg_ack`` to
                               ``out_data[60]``     ``read_data[3]``
Setup, flow's extraction       \-                   18.6 ps
Hold, sign-off (func, FF)      18.6 ps, a scan      18.5 ps, a scan path
                               path in              into ``read_data[21]``
                               ``u_sample_pipe``
Static drop, VDD and VSS       1.59%, 1.38%         1.59%, 1.38%
Router violations              0                    0
============================== ==================== ==========================

Bit 3's read data is the B0 top's worst path: its AO22 lies in
``spare_21``, 38 um from ``read_data[3]``, and drives 11.7 fF at 185 ps of
slew (the flow's extraction), since the AO22 of ``spare_18`` beside the
register is under ``avoid``.

In R21 the B0 top gives SIGNOFF PASS (30 checks). The frozen check passes
with the 71 nets of ``signoff/ldpc_top_b0_frozen.toml``, as at the core, and
levels passes on the partition's own run. The top takes each partition's
power from that run (291.7 mW, as A0). In the development build, where the
partition's run had failed for want of the B0 bench, the top's power came out
at 45.9 mW, its own cells alone. The four-state and scan checks pass on the
B0 top (``make four-state-b0``, ``make scan-shift-b0``), and flat timing runs
across the B0 levels in ``make flat-timing-b0``.

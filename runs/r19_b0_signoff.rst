R19 B0 signed off at both levels, and release 1.0
=================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` of commit ``c67ce02`` ran
in the clone of R17 (a clean clone of ``22a947b``, brought up to
``c67ce02``). The A0 and B0 layouts, whose inputs are those of ``22a947b``,
were not built again. The command ran the sign-off command on the four
configurations and every own check, the new ones included, the XOR and the
hand-off, and ended after 220 minutes with

.. code-block:: text

   make signoff: every step passed

``make release`` ran on the same build, A0 beside the B0 steps and each B0
configuration beside the other. Sign-off command 1.6d.

A clean clone of ``c67ce02`` with an empty build folder was started beside
it with the same command. It built A0 and B0 at both levels from synthesis
and gave SIGNOFF PASS on ``ldpc_core`` before it was stopped to free the
machine for the run above. Its final DEFs and netlists of both levels and
both revisions are identical to those of the run's build:

.. code-block:: text

   ldpc_core/final/ldpc_core.def      046a2e740d6b 046a2e740d6b same
   ldpc_top/final/ldpc_top.def        72093cd76e20 72093cd76e20 same
   b0/ldpc_core/final/ldpc_core.def   c931db513de1 c931db513de1 same
   b0/ldpc_top/final/ldpc_top.def     229179993d2c 229179993d2c same
   ldpc_core/final/ldpc_core.v        d4f89ccb129f d4f89ccb129f same
   b0/ldpc_top/final/ldpc_top.v       d66027966e02 d66027966e02 same

The GDS files differ only in the date that the stream writes into them.

What changed since R17
----------------------

The B0 design files no longer list ``age_b0``, since no input at the ports can
reach the age stall that it expects. In its place ``framing`` runs on into
``input_slice`` and ``register_restart``, as in A0's top bench. In a trial on
the development build the B0 top's mutants without them left one survivor
(``u_input_slice.skid_valid`` stuck at 1, 29 of 30 caught), which the two
runs catch. ``signoff/pending`` is empty.

The age logic is tested where its inputs are free (``make unit-tests``):

=============================== ===================================================================
Test                            Result
=============================== ===================================================================
Spill age unit testbench        11 directed cases and two random phases pass on the B0 spill
                                buffer; every stall case raises the stall for one cycle and drains
                                the aged entry in the next read-free cycle with the loader waiting
Proofs ``free``, ``honour``,    PASS, k-induction at depth 1, 55 s on 2 threads
``contract``
Covers ``reach``,               PASS: the stall is reachable with free inputs, and the contract's
``reach_contract``              assumptions are met by real traces
Edited copies                   Seven edited copies of the B0 spill buffer and the A0 one each
                                fail the testbench or the proof
Register file unit testbench    11 cases pass; five edited copies and the A0 register file each
                                fail it
=============================== ===================================================================

The ``contract`` proof shows more than the spill model does. With every write
announced a cycle ahead and no read after ``spill_block``, no entry is held
over two layer ends, for any input sequence, because an entry held over a
layer end has that layer end's write behind it and the spill stall of A0
drains it at the next write. The age stall needs a read in spite of
``spill_block`` while both registers are full and a write arrives, and that
write is lost in A0 and B0 alike.

The spill wait monitor (``make b0-spill-wait``) measured, in the model's
count:

========================================= ========= ========= ========= =========
Run                                       Core 0    Core 1    Core 2    Core 3
========================================= ========= ========= ========= =========
``registers_b0``                          4         4         4         4
``fail`` then ``chain``                   1         1         4         1
``stress_b0``                             \-        \-        4         4
``age_b0`` (its verdict not judged)       4         4         4         4
Every other run                           0 or 1    0 or 1    0 or 1    0 or 1
========================================= ========= ========= ========= =========

A copy whose spill buffer holds entries longer fails it with waits of 19
cycles (``make b0-spill-wait-fails``).

The frozen exceptions
---------------------

The frozen check compares shapes by place, not by net. On the 44 nets of the
core and 67 of the top that it flags, ``eco/frozen_except.py`` finds only
``VIA12`` added or removed, each with its M1 enclosure inside an M1 pin of a
cell on the net, and lists them in ``signoff/LEVEL_b0_frozen.toml``. ``make
frozen-except`` gave the committed lists again from the run's layouts, and
``make frozen-except-fails`` saw a copy with one landing moved 0.2 um off its
pin reported and its net leave the list.

============================================ ============ ============
Figure                                       Core         Top
============================================ ============ ============
Nets flagged, all listed                     44           67
``VIA12`` added, each inside a pin           150          209
``VIA12`` removed, each inside a pin         127          182
Rewired spare inputs fed by a tie in A0      52           87
Of these, landing at the tie's old place     17           18
============================================ ============ ============

The tie nets lose their landings on the spares that are rewired, and the
router also moves landings of tie nets and logic nets that keep their pins,
since ``eco_route.tcl`` reroutes every touched net whole. The landings on
each cell master and pin are in ``build/frozen/landings_LEVEL.txt``.

Sign-off command
----------------

.. code-block:: text

   SIGNOFF PASS ldpc_core: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ldpc_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS ldpc_core_b0: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ldpc_top_b0: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

================================= ================= =================
Figure                            B0 core           B0 top
================================= ================= =================
Setup at SS                       +37.8 ps          +31.8 ps
Hold at FF                        +10.4 ps          +4.9 ps
Lines and branches covered        100%, 100%        100%, 100%
Mutants caught, all and control   30 of 30, 20 of   30 of 30, 20 of
                                  20                20
Nets rerouted                     46                68
Power                             60.4 mW           287.6 mW
Static drop                       0.41%             1.51%
Throughput, longest iteration     926.9 Mb/s, 623   926.9 Mb/s, 623
================================= ================= =================

No mutant was drawn in the age logic at either level, and the command's
coverage counts lines and the arms of each branch, which the B0 runs reach in
full, so no age line is listed as unreached. The age registers themselves
never rise in these runs.

The A0 runs gave the figures of R16 again: core setup +37.8 ps and hold
+10.5 ps, top +58.8 ps and +19.6 ps. ``runs/signoff.csv`` came out of the
run unchanged.

Release bars
------------

.. code-block:: text

   release: ldpc_core: exit 0: SIGNOFF PASS ldpc_core: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   release: ldpc_top: exit 0: SIGNOFF PASS ldpc_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   release: SIGNOFF PASS on ldpc_core ldpc_top
   release: ldpc_core_b0: exit 0: SIGNOFF PASS ldpc_core_b0: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   release: SIGNOFF PASS on ldpc_core_b0
   release: ldpc_top_b0: exit 0: SIGNOFF PASS ldpc_top_b0: 30 passed; not applicable: lock, antenna, rebuilt, faults
   release: SIGNOFF PASS on ldpc_top_b0

``make release`` ran three times on 4 threads each, with ``RELEASE_CONFIGS``
``"ldpc_core ldpc_top"``, ``ldpc_core_b0`` and ``ldpc_top_b0``, each into its
own folder under ``build/release/``. The clone has no locked limits beside
it, so ``lock`` is not applicable in its runs. In the project's own checkout
at ``ab2f3e0``, ``signoff run CONFIG --only lock`` passes on all four
configurations.

Own checks on B0
----------------

======================================== =================================================== =======
Check                                    Result                                              Verdict
======================================== =================================================== =======
Flat timing, func at SS                  setup +32.9 ps, hold +20.4 ps                       pass
Flat timing, shift at SS                 setup +146.0 ps                                     pass
Flat timing, func and shift at FF        setup +254.2 ps, hold +4.2 ps                       pass
Drop at the partition pins, shared load  VDD 1.083 %, VSS 1.536 %; with the partition's      pass
                                         0.413 %: 1.495 % and 1.949 %
Scan shift, 20 chains, B0 netlists       resets released and asserted                        pass
Four-state, B0 RTL and both B0 netlists  8-cycle resets, each order and a late ``clk_reg``   pass
Frozen lists                             44 and 67 nets, the committed lists                 pass
XOR through M1                           core 297 s, top 716 s                               pass
======================================== =================================================== =======

Layout XOR through M1
---------------------

``make xor`` now judges the mask. Every layer through M1 has an empty XOR at
both levels, as in R17. On M1 the core's B0 has 150 shapes that A0 lacks and
lacks 127 of A0's, the ``VIA12`` enclosures added and removed, and none of the
150 lies outside A0's merged M1; the top's are 809 and 690, the four
partitions' included, none outside. The shape counts are now flat counts (the
core's M1 holds 1,354,064 shapes in A0), where R17's table counted by the
hierarchy. Above M1, B0 changes M2 to M5 and V1 to V4 in the core, and up to
M7 and V6 at the top. ``make xor-fails`` saw the check fail on a copy of the
B0 core with one via enclosure moved by 0.108 um and on one with an M1 box
added 0.036 um clear of any M1.

CI
--

CI's test command passed on a clean clone of ``c67ce02`` with an empty home
folder in 1,643 s on 8 threads, at low priority beside the sign-off runs.

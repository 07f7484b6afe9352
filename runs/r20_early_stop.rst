R20 Early stop without a boundary wait, both revisions laid out again
=====================================================================

Cause
-----

With early stop on, the sequencer of release 1.0 paused at a layer boundary
whenever three clean layers were counted, and issued no read until every write
of the layer had passed. When that layer was not clean the count restarted and
the codeword went on, so the pause cost the drain of the pipeline, about 20
cycles beyond the gap. It can come once in each iteration. In a codeword's
last iteration it added to the drain up to the last write, which the
iteration includes, and the iteration took 643 cycles against the
specification's 640. The four codewords of the new vector set ``pause_es``
(default table, ``MODE`` = 0x541, four iterations at gap 5) meet it, and the
earlier sequencer gives, in ``make unit-early-stop-fails``:

.. code-block:: text

   pause_es 0: ITER_CYCLES 643, fail flag 1 (model 1), 3455 cycles
   FAIL pause_es 0: ITER_CYCLES 643 above 640

The locked top-level testbench now holds every run of the default table at a
gap of at most 5 and of the stress table at gap 3 to 640 cycles, early stop
included, but none of its vectors meets the case.

Fix
---

The sequencer reads on over every layer boundary, as without early stop. The
write that completes the fourth clean layer is the last one kept, and the
write shifter drops every later write of the codeword, which belongs to a
later layer, so the banks hold the state of the sequential schedule at the
stop. Reads end at the next group boundary, since a lane returns a group's
writes only after its fourth read, and the codeword ends when the dropped
writes have left the lanes. The write tags lose their layer field and the
sequencer its pause state. The B0 RTL patch applies unchanged.

A first build stopped on the reads ending in mid-group (the lanes held a
partial group and the codeword never ended); every early-stop bench run hung
on it. Ending the reads at the group boundary fixed it before any layout ran.

======================================== ============ ==================
ITER_CYCLES, ``make unit-early-stop``    Before       After (A0 and B0)
======================================== ============ ==================
``pause_es``, four codewords              643          623
``pause_long_es``, eight iterations       623, 624     604 to 623
``pause_stress_es``, stress table, gap 3  569 to 582   565
======================================== ============ ==================

The decoded words and fail flags equal the reference model's on both. Over
the design files' bench runs, the monitor of ``make iteration-longest`` finds
a longest held iteration of 623 cycles on A0 and B0, and 684 on a copy whose
sequencer waits one cycle more after each group. ``workload`` gives 846.3
Mb/s and 623 cycles on both revisions.

Layout
------

The first build, from an empty build folder in a clean clone of ``2496196``,
sized the core from its netlist, 1% smaller than release 1.0's, which made the
core 151.2 um square and the top's die 128,836 um2 in place of 129,531. The
core passed (setup +44.9 ps, hold +5.2 ps), but the top failed the sign-off
command's electrical check in both modes:

.. code-block:: text

   fail slew/shift/SS: 3 pins over; worst u_output_buffer.gen_core[0].u_gate_entry0.u_cell/SE 0.3476 ns (at most 0.32)

The pins hang on a scan-enable net that runs 160 um north from its buffer.
The top's repair on the routed wires takes the nets over its margin from a
report in ``func`` mode, where the constraints hold ``scan_en`` at 0, and a
constant net has no slew there. Freed, the same report reads 0.365 ns on the
pin. Two changes went into the next build (``5fb84e7``):

- ``flow/core/settings.tcl`` holds the core at release 1.0's outline,
  151.632 x 151.740 um, so the top keeps its die, partition places, pins and
  bumps. The size from the netlist is still reported (151.2 x 151.2 um).
- ``flow/top/14_route_repair.tcl`` frees ``scan_en`` and ``scan_mode`` for
  its limits report and repair, as the placement stages do. It found three
  nets and repaired them.

The second build reran every layout stage of both levels from the core's
floorplan, with the synthesis of the first, and the B0 ECOs of both levels on
it. The core's B0 mapping took its 27 spare cells and nets by the same rules,
with no router violation at either level. The frozen lists were written again
from these layouts (44 core nets, 63 top nets).

Sign-off command
----------------

The sign-off command ran with ``--record`` on the four configurations at
``4ba6cfb``, whose layout inputs are those of ``5fb84e7``, A0 and B0 side by
side on 4 threads each, with the own checks beside them:

.. code-block:: text

   SIGNOFF PASS ldpc_core: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ldpc_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS ldpc_core_b0: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ldpc_top_b0: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

================================= ========= ========= ========= =========
Figure                            Core      Top       B0 core   B0 top
================================= ========= ========= ========= =========
Setup at SS (ps)                  +60.1     +82.9     +24.9     +44.4
Hold at FF (ps)                   +11.6     +19.2     +11.6     +19.2
Power (mW)                        61.5      291.5     61.5      291.5
Static drop                       0.50%     1.97%     0.50%     1.97%
Routed cells                      42,144    19,816    42,144    19,816
Nets rerouted by the ECO          \-        \-        46        65
Coverage, lines and branches      99.7%,    100%,     100%,     100%,
                                  99.6%     100%      100%      100%
Mutants, all and control          30 of 30, 30 of 30, 30 of 30, 30 of 30,
                                  20 of 20  20 of 20  20 of 20  20 of 20
Throughput, longest iteration     846.3     846.3     846.3     846.3
                                  Mb/s, 623 Mb/s, 623 Mb/s, 623 Mb/s, 623
================================= ========= ========= ========= =========

Against release 1.0 (R19), the core's setup slack rose from +37.8 ps and the
top's from +58.8 ps, and the B0 core's fell from +37.8 ps to +24.9 ps on the
spare path from ``write_valid`` through the age stall to the read issue and a
column's pending count. The top's drop rose
from 1.51% to 1.97%, against 2.0%, on VDD by the middle of the south edge.

``make release`` ran on the same build in two streams, A0 and B0, on 2 threads
each at low priority, beside the sign-off runs:

.. code-block:: text

   release: ldpc_core: exit 0: SIGNOFF PASS ldpc_core: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   release: ldpc_top: exit 0: SIGNOFF PASS ldpc_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   release: ldpc_core_b0: exit 0: SIGNOFF PASS ldpc_core_b0: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   release: ldpc_top_b0: exit 0: SIGNOFF PASS ldpc_top_b0: 30 passed; not applicable: lock, antenna, rebuilt, faults

The clone has no locked limits beside it, so ``lock`` is not applicable in
these runs. In the project's checkout, ``signoff run CONFIG --only lock``
passes on all four configurations.

``runs/signoff.csv`` was renewed from these runs.

Own checks
----------

======================================== =================================================== =======
Check                                    Result                                              Verdict
======================================== =================================================== =======
Flat timing, func at SS                  A0 setup +54.2 ps, hold +16.9 ps; B0 +24.8 ps,      pass
                                         +25.7 ps
Flat timing, func at FF                  A0 hold +4.7 ps; B0 +3.8 ps                         pass
Drop at the partition pins, shared load  VDD 1.086 %, VSS 1.546 %; with the partition's      pass
                                         0.50 %: 1.585 % and 2.045 % (A0 and B0)
Scan shift, 20 chains, final netlists    A0 and B0                                           pass
Four-state, RTL and final netlists       A0 and B0                                           pass
Unit tests, early stop among them        A0 and B0 RTL                                       pass
Edited copies and the earlier sequencer  every one caught                                    pass
Longest spill wait                       4 cycles                                            pass
Longest iteration, held configurations   623 cycles on A0 and B0; 684 on the slowed copy     pass
Frozen lists                             44 and 63 nets                                      pass
XOR through M1                           core 109 VIA12 enclosures new, 88 gone; top 648     pass
                                         and 530; none outside A0's M1
Utilization, SLVT, spares, channels,     core 53.5%, SLVT 7.4% and 1.4%, channels 10.0 and   **fail**
clock tree, ports                        12.0 um, ports within 26.4 um; the top's spares
                                         are 3.64% of its other cells, over 3.5%
Hand-off views                           A0 and B0 of both levels                            pass
======================================== =================================================== =======

The top's spare groups are the 30 that the 25 um reach needs, 99.3 um2, as in
release 1.0, but the top's other cells came out at 2,725 um2, against 2,894
um2 in the first build of this run (3.43%) and about 2,860 um2 in release 1.0
(3.47%). The groups are sized at placement for a growth of 1.75 of the
top's cells (``spare_growth``), where this build grew 1.49 times from the
1,826 um2 at placement.

A trial build of the top with ``spare_growth`` at 1.6 made each group 18 cells,
2.96 um2 with its tie, in place of 20 cells and 3.31 um2. On that A0 top every
own check passed (spares 3.31%, farthest row point 22.5 um), but the B0 top's
ECO route left 21 violations, end-of-line keep-outs and spacing on M2 near
x = 168 to 177 um, y = 322 um. The change was not kept, and the check stays
failing.

CI
--

CI's test command passed on a clean clone of ``4ba6cfb`` with an empty home
folder in 596 s on 8 threads, beside the release runs:

.. code-block:: text

   make test: every step passed
   CI exit 0 after 596 s

Not done
--------

``make signoff`` did not run as one command: its steps ran as separate
targets on the one build, in three streams side by side, and ``make release``
in two more.

Rebuild
-------

A clean clone of ``4ba6cfb`` with an empty build folder built both levels and
both revisions (``final-core``, ``views-core``, ``final-top`` and
``views-top-b0`` on 8 threads) in 7 minutes. Its final DEFs and netlists are
those of the run's build:

.. code-block:: text

   ldpc_core/final/ldpc_core.def      313db2dfe785 313db2dfe785 same
   ldpc_top/final/ldpc_top.def        e8d6dbd8cc4b e8d6dbd8cc4b same
   b0/ldpc_core/final/ldpc_core.def   a62ed6cb4bf2 a62ed6cb4bf2 same
   b0/ldpc_top/final/ldpc_top.def     724eca088962 724eca088962 same
   ldpc_core/final/ldpc_core.v        357191c7cbcc 357191c7cbcc same
   ldpc_top/final/ldpc_top.v          b494a684d84a b494a684d84a same
   b0/ldpc_core/final/ldpc_core.v     e9c0224053d6 e9c0224053d6 same
   b0/ldpc_top/final/ldpc_top.v       a5bb8278ebd3 a5bb8278ebd3 same

The sign-off command and the own checks were not run on that second build.

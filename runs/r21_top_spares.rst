R21 Top spare groups sized for the growth that the top shows
=============================================================

Cause
-----

The own spares check failed on the top of run R20: its 30 spare groups were
3.64% of the top's other cell area, over the 3.0 to 3.5% that the check
allows. The number of groups is set by the 25 um reach. Their size is set at
placement for 3% of the top's cells times ``spare_growth``, the growth that
the clock tree, repair and hold buffers bring afterwards. That setting was
1.75, from run R13's 1.73, and the top of R20 grew 1.49 times, from 1,826
um2 at placement to 2,725 um2.

Fix
---

``flow/top/settings.tcl`` sets ``spare_growth`` to 1.6, which makes each top
group 18 cells with its tie cell (4 ``SDFHx1``, two each of ``NAND2x1``,
``NOR2x1``, ``AOI22x1``, ``OAI22x1``, ``INVx2`` and ``BUFx2``, one
``XOR2x1`` and one ``AO22x1``), 2.96 um2 in place of 20 cells and 3.31 um2.
The core's groups are unchanged.

The B0 top's mapping (``eco/top_b0.eco``) had used both AO22 of the group
beside the read-data registers, and was redone for groups with one:

- bit 3's set term is an ``OAI22x1`` with its pairs joined as a NOR2, so
  that it lies beside bit 3's AO22, in the group whose two NOR2 hold the old
  data of bits 0 and 1;
- the start buffer is a ``BUFx2`` in place of an AO22 with one pair tied;
- ``spare_18_AO22x1_9`` is listed under ``avoid``.

The top's ECO route on the new A0 top (the build of the R20 trial, which
this run's build repeats) gave these router violations, each an
end-of-line keep-out or spacing on M2 at ``spare_18`` (x = 168 to 177 um, y
= 322.5 um), the group between ``read_data[2]`` and ``[3]`` and the nearest
to the registers after ``spare_21``:

=============================================================== ==========
Mapping                                                         Violations
=============================================================== ==========
R20's mapping                                                   21
One-AO22 mapping, bit 0's sticky bit on ``spare_18``'s AO22     7
The same, bit 0's hold term on the group's far AOI22            7
The same, the AO22's inputs in either of two other orders       3
Bit 3's read data on ``spare_18``'s AO22, bit 2 in the group    9
``spare_18_AO22x1_9`` under ``avoid``                           0
=============================================================== ==========

A retry of the detailed route on the same layout (three calls) left the 21
as they were, so it is not in the flow. Each violation lay between two nets
on adjacent input pins of that AO22 or of its neighbours: the held A0 wires
leave the group's middle M2 tracks no room for them. With the AO22 avoided,
this first mapping put bit 0's sticky bit in ``spare_10`` and bit 2's in
``spare_12``, and the read-data gates of all four bits in ``spare_21``. Core
0's stall relay lay beside its pin buffer in ``spare_08``, since the
partitions leave no group nearer the middle of that run.

Sign-off of the first mapping, and the second
---------------------------------------------

The sign-off command passed the A0 top and both partitions on this layout,
but failed the B0 top of that mapping on the electrical check:

.. code-block:: text

   fail slew/func/SS: 34 pins over; worst spare_27_AO22x1_9/B2 0.4622 ns (at most 0.32), spare_25_BUFx2_13/Y 0.3921 ns (at most 0.32)

With one AO22 a group, the four sticky bits had spread over ``spare_10``,
``spare_12``, ``spare_24`` and ``spare_27``. Core 1's stall wire ran from
its pin buffer in ``spare_25``, in the horizontal channel, up the vertical
channel and along the band to ``spare_27``, about 420 um on one ``BUFx2``.
A0's reset net took eight new input pins over 150 um and went 20 ps over the limit
at A0's own pins, and bit 0's flop, whose QN also feeds its scan chain,
drove 76 um to its read-data gate (346 ps). The second mapping puts the
south cores' bits in the two groups by the vertical channel's north mouth
(``spare_10`` and ``spare_12``) and the north cores' bits by their pins
(``spare_07`` and ``spare_24``), relays each south stall wire in the
horizontal channel (``spare_11``, ``spare_19``), gives the three western
bits the reset through one buffer, and sends the state of bits 0 to 2 and
the write data of bits 1 and 2 through buffers of their own: 42 spares in
place of 37. It routes with no violation, and a sign-off run of the
electrical and slack checks alone passed (worst slew 316 ps at an A0 pin,
setup +12.7 ps) before the full run below.

Sign-off command
----------------

The build started from an empty build folder at ``14a0e2e`` (``final-core``,
``views-core``, ``final-top`` and ``views-top-b0`` on 8 threads, about 6
minutes). The core's final DEFs and netlists of both revisions are those of
R20 by checksum (``313db2dfe785`` for the A0 core's DEF). The sign-off
command ran with ``--record``, the two revisions side by side on 4 threads
each, A0 and the B0 core at ``14a0e2e`` and the B0 top of the second mapping
at ``ad8646f``:

.. code-block:: text

   SIGNOFF PASS ldpc_core: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ldpc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS ldpc_core_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL ldpc_top_b0 (not signed off): 29 passed; failed: electrical; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS ldpc_top_b0: 30 passed; not applicable: antenna, rebuilt, faults, record

The failed run is that of the first mapping. The runs were made in the
project's checkout, so ``lock`` ran and passed in each.

================================= ========= ========= ========= =========
Figure                            Core      Top       B0 core   B0 top
================================= ========= ========= ========= =========
Setup at SS (ps)                  +60.1     +52.2     +24.9     +12.7
Hold at FF (ps)                   +11.6     +18.6     +11.6     +18.5
Power (mW)                        61.5      291.7     61.5      291.7
Static drop, VDD                  0.50%     1.59%     0.50%     1.59%
Routed cells                      42,144    19,619    42,144    19,619
Nets rerouted by the ECO          \-        \-        46        72
Coverage, lines and branches      99.7%,    100%,     100%,     100%,
                                  99.6%     100%      100%      100%
Mutants, all and control          30 of 30, 30 of 30, 30 of 30, 30 of 30,
                                  20 of 20  20 of 20  20 of 20  20 of 20
Throughput, longest iteration     846.3     846.3     846.3     846.3
                                  Mb/s, 623 Mb/s, 623 Mb/s, 623 Mb/s, 623
================================= ========= ========= ========= =========

Against R20, the top's setup slack fell from +82.9 ps to +52.2 ps, on
``out_ready`` to the output slice, and the B0 top's from +44.4 ps to +12.7
ps, on bit 3's read data, whose AO22 now lies 38 um from its register. The
top's drop fell from 1.97% to 1.59%, still at a clock buffer at the south
end of the vertical channel. The top's clock insertion delays changed (clk_dec
mean 493.2 ps at SS, 524.9 ps in R20), and the hand-off note gives the new
figures.

``make release`` ran on the same build in four streams, one for each
configuration (the tops on 2 and 4 threads, the partitions on 2), beside the
sign-off runs; the B0 top's run of the first mapping was stopped once its
sign-off run had failed, and ran again on the second:

.. code-block:: text

   release: ldpc_core: exit 0: SIGNOFF PASS ldpc_core: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   release: ldpc_top: exit 0: SIGNOFF PASS ldpc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   release: ldpc_core_b0: exit 0: SIGNOFF PASS ldpc_core_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   release: ldpc_top_b0: exit 0: SIGNOFF PASS ldpc_top_b0: 31 passed; not applicable: antenna, rebuilt, faults

``runs/signoff.csv`` was renewed from these runs; the core's rows are
unchanged.

Own checks
----------

======================================== =================================================== =======
Check                                    Result                                              Verdict
======================================== =================================================== =======
Flat timing, func at SS                  A0 setup +27.8 ps, hold +16.9 ps; B0 +17.0 ps,      pass
                                         +25.7 ps
Flat timing, func at FF                  A0 hold +11.7 ps; B0 +11.7 ps                       pass
Drop at the partition pins, shared load  VDD 1.079 %, VSS 1.548 %; with the partition's      pass
                                         0.50 %: 1.579 % and 2.048 % (A0 and B0)
Scan shift, 20 chains, final netlists    A0 and B0                                           pass
Four-state, RTL and final netlists       A0 and B0                                           pass
Unit tests, early stop among them        A0 and B0 RTL                                       pass
Edited copies and the earlier sequencer  every one caught                                    pass
Longest spill wait                       4 cycles                                            pass
Longest iteration, held configurations   623 cycles on A0 and B0; 684 on the slowed copy     pass
Frozen lists                             44 and 71 nets                                      pass
Tie wires of A0 on V0 and M1             none at either level (204 and 84 tie nets)          pass
XOR through M1                           core 109 VIA12 enclosures new, 88 gone; top 588     pass
                                         and 467; none outside A0's M1
Utilization, SLVT, spares, channels,     core 53.5%, SLVT 7.4% and 7.5%, channels 10.0 and   pass
clock tree, ports                        12.0 um, ports within 30.3 um; the top's spares
                                         are 3.31% of its other cells, 22.5 um reach
Hand-off views                           A0 and B0 of both levels                            pass
======================================== =================================================== =======

The own checks of A0 ran on the first build, and those of B0 (scan shift,
four-state, frozen lists, XOR, hand-off, drop and flat timing) again on the
second mapping. B0's view of the top has A0's 377 clock-to-output arcs, none
more than 2.53 ps later at SS (``tx_out[80]``, ``scripts/compare_views.py``).

The top's SLVT share rose from R20's 1.4% to 7.5% (1,465 of 19,619 cells).
Synthesis gives 21 SLVT cells, placement repair brings them to 926 and the
repair after the clock tree to 1,462. Why this layout needs five times R20's
count was not traced.

CI
--

CI's test command passed on clean clones of ``ad8646f`` and ``c45bc7b``
with an empty home folder, in 531 s and 774 s on 8 threads, beside the
release runs:

.. code-block:: text

   make test: every step passed
   CI exit 0 after 531 s

Not done
--------

``make signoff`` did not run as one command: its steps ran as separate
targets on the one build, in streams side by side, and ``make release`` in
four more.

The margin of the B0 top's setup (+12.7 ps) was not raised. Bit 3's read
data on an ``INVx2`` and ``spare_18_OAI22x1_17`` beside its register
(``d07425c``) routed with no violation and gave +51.5 ps (A0's
``out_ready`` path) and hold +18.5 ps in a sign-off run of the electrical
and slack checks, but the router landed a ``VIA12`` of the OAI22's output net
on M1 outside every pin of the net's cells, in either input order:

.. code-block:: text

   frozen except ldpc_top: 1 other changes on V0 and M1
     eco_spare_18_OAI22x1_17_Y: VIA12 at 176.949 322.461 new, outside every M1 pin of the net's cells

A new M1 shape breaks the metal-only rule, so the mapping was reverted
(``bc4ffd9``) before its full sign-off run, which was stopped. On the
group's other OAI22 the router left 3 violations. The B0 top built again at
``c45bc7b`` has the DEF of ``ad8646f`` (``49b75977e5ce``), and the sign-off
command and its release bars gave it the same verdicts and figures again:

.. code-block:: text

   SIGNOFF PASS ldpc_top_b0: 31 passed; not applicable: antenna, rebuilt, faults
   release: ldpc_top_b0: exit 0: SIGNOFF PASS ldpc_top_b0: 31 passed; not applicable: antenna, rebuilt, faults

Rebuild
-------

A clean clone of ``ad8646f`` with an empty build folder built both levels
and both revisions (``final-core``, ``views-core``, ``final-top`` and
``views-top-b0`` on 8 threads) in 318 s. Its final DEFs and netlists are
those of the run's build (MD5, first 12 digits):

.. code-block:: text

   ldpc_core/final/ldpc_core.def      313db2dfe785 313db2dfe785 same
   ldpc_top/final/ldpc_top.def        8ef1981d8a98 8ef1981d8a98 same
   b0/ldpc_core/final/ldpc_core.def   a62ed6cb4bf2 a62ed6cb4bf2 same
   b0/ldpc_top/final/ldpc_top.def     49b75977e5ce 49b75977e5ce same
   ldpc_core/final/ldpc_core.v        357191c7cbcc 357191c7cbcc same
   ldpc_top/final/ldpc_top.v          63152c30a6f1 63152c30a6f1 same
   b0/ldpc_core/final/ldpc_core.v     e9c0224053d6 e9c0224053d6 same
   b0/ldpc_top/final/ldpc_top.v       4f12ea607cb3 4f12ea607cb3 same

The sign-off command and the own checks were not run on that second build.

R14 B0 core by ECO on the A0 core
=================================

The B0 core was built by ``make -f Makefile -f eco/b0.mk -f eco/eco.mk
eco-core THREADS=4`` on the routed A0 core of the working build, whose
placement and routing equal those of the clean run R13 (same commit inputs,
same thread counts). The sign-off command then ran on
``signoff/ldpc_core_b0.toml`` in full.

Patch
-----

The B0 logic is mapped by hand (``eco/core_b0.eco``) onto 18 spare gates and
3 spare flops, 20 of them in ``spare_27`` beside the spill registers and one
in ``spare_05``. On this A0 the read issue is carried by two gates, since
repair had copied the issue gate (``_37150_`` and ``remap3692``), so the
age-gated open state is wired to both:

.. code-block:: text

   map_patch: rewire _37150_/C from issue_open (_11856_) to issue_open_b0
   map_patch: rewire remap3692/B from issue_open (_11856_) to issue_open_b0
   map_patch: 9348 points compared with the revised netlist over 4096 samples, 0 differ
   38 nets to route again
   43303 other nets held as special wires
   detailed route after the revision: 0 violations

Sign-off
--------

.. code-block:: text

   FAIL  frozen       6 of 7 items passed
         fail layer/M1: 36 changes: _08410_ (VIA12 new at 23.517 72.585), ...
   FAIL  slack        35 of 36 items passed
         fail setup/func/SS: -0.004932 ns, u_spill_buffer.first_full$_SDFF_PP0_/QN to
              u_sequencer.g_column[3].waiting$_SDFF_PP0_/D; 8 of 17825 endpoints miss
   FAIL  bench        14 of 15 items passed
         fail run/test=age_b0: no spill stall at a gap of 10 or more, so no aged entry was seen

The run ended:

.. code-block:: text

   SIGNOFF FAIL ldpc_core_b0 (not signed off): 23 passed; failed: bench, coverage, mutants, gatesim,
        frozen, slack, record

Equivalence with the B0 synthesized netlist, the RTL check, placement, grid,
routing, LVS, DRC, crossings, drop, clocks and the design check pass. The
bench, coverage, mutant and gate-level checks fail only on ``age_b0``, which
each of them runs first, and ``record`` because no run with ``--record`` has
written a B0 row yet.

The three misses have three causes.

- ``frozen``: every one of the 36 changes is the new ``VIA12`` of a rewired
  spare pin or tie net. ASAP7's cell pins are on M1, so a spare input wired
  through V1 needs a via whose M1 enclosure the check counts as a change of
  M1. The layout XOR below finds the M1 geometry unchanged.
- ``slack``: the age stall reaches the copied issue gate ``remap3692``, about
  21 um west of ``spare_27``, through one ``AO22x1`` that drives both issue
  gates (98 ps with 7.9 fF). On R11's A0, with one issue gate, the same
  mapping left setup at +36.6 ps. A trial build gave the copy its own
  ``AO22x1`` (the nearest free one, in ``spare_05``): the flow's setup on the
  extracted wires went from -31.2 to -28.7 ps only, since the four spare gates
  of the age stall and the 21 um to the issue gates stay on the path, so it
  was not kept. The age stall's gates belong beside the issue gates, with
  only ``first_full`` and ``write_last`` crossing the distance.
- ``bench``: ``age_b0`` is the listed miss of the B0 bench. No input that the
  specification allows reaches the age stall (``eco/README.rst``).

Layout XOR through M1
---------------------

``make xor XOR_LEVELS=ldpc_core`` compared the B0 GDS with A0's, layer by
layer, flattened:

.. code-block:: text

   Layer   GDS    Group       A0 shapes  B0 shapes  XOR shapes  Verdict
   V0      18/0   through M1    2264769    2264769           0  same
   M1      19/0   through M1    1518680    1518698           0  FAIL, same area but shape count differs
   M2      20/0   above M1       649517     649645        1182  changed
   V1      21/0   above M1                               132  changed

Every layer through M1 has an empty XOR, and V0 and every layer under it
have the same shapes. M1 holds 18 more shapes, the M1 enclosures of the new
vias, which lie inside the spare pins, and the check fails on the count as it
was written to. Above M1, M2 to M5 and V1 to V4 changed.

Second mapping: setup closed
----------------------------

The failing path (flow timing at SS, -31.2 ps at ``remap3692/B``) spent most
of its time in two stages: A0's inverter copy of ``first_full``
(``rebuffer3515``, 89 ps, 70 um of wire to 14 loads, 150 ps of slew into the
next gate) and the ``AO22x1`` that drove 33 um back to both issue gates
(89 ps). Moving the last two gates alone would have handed the long wire to
an x1 NAND2, so each trial took one stage at its cause. Each trial adds to
the one before, on the same A0 core, and was judged by the sign-off command's
timing check alone.

===== ========================================================= ============== ========== ========
Trial Change                                                    Worst ECO path Setup SS   Hold FF
                                                                (flow)         (sign-off) (sign-off)
===== ========================================================= ============== ========== ========
R14   First mapping                                             -31.2 ps       -4.9 ps    +10.4 ps
B     ``first_full`` read through its own ``INVx2`` on the       +2.6 ps       +30.4 ps   +10.4 ps
      register
C     A ``BUFx2`` beside the ``second_age`` flop feeds its      +13.7 ps       +34.0 ps   +10.4 ps
      other loads, two NOR2s swap places
D     The open state gated beside the issue gates in            +33.9 ps       +37.8 ps   +10.4 ps
      ``spare_04`` (INVx2, NOR2), the stall carried there on an
      ``INVx2``
===== ========================================================= ============== ========== ========

Mapping D is kept: 22 spare gates and 3 spare flops, 43 nets rerouted with
no violation, and ``map_patch.py`` compared 9,348 points with none
different. The worst setup path of the B0 core is now an A0 path in
``u_lane2`` (+37.8 ps, as in A0). A copy of the mapping with the stall's
polarity inverted stopped ``map_patch.py`` with 141 points different and no
patch written.

The full sign-off of the B0 core on mapping D (``signoff run
signoff/ldpc_core_b0.toml``, 58 minutes at 4 threads) ends:

.. code-block:: text

   SIGNOFF FAIL ldpc_core_b0 (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim, frozen, record

Timing, equivalence, rtl, LVS, DRC, routing and IR pass. The frozen check
fails on 40 new ``VIA12`` counted as M1 changes, the bench and the checks
that run it fail on ``age_b0`` alone (the age stall is unreachable, see
``eco/README.rst``), and the record check finds no B0 row in
``runs/signoff.csv``. The layout XOR of mapping D was not run.

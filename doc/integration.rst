Integration notes
=================

``ldpc_top`` is one hardened block with four identical ``ldpc_core``
partitions inside. You connect it as described here; its ports and registers
are in the interface description.

Clocks
------

============ =========== ============================================
Clock        Period      Notes
============ =========== ============================================
clk_dec      1.000 ns    Decoder; drives the four partitions
clk_tx       1.3563 ns   Sample pass-through only
clk_reg      10.0 ns     Register port front end
============ =========== ============================================

The clocks are asynchronous to each other. In ``shift`` mode each runs at
100 MHz. Port budgets count from the mean clock arrival at the block's
registers, so the chip's tree is balanced to the block's insertion delay,
measured on the routed top from its extracted wires by the own clock-tree
check (run R21):

============ ========================= ========================= ================
Clock        Late at SS                Early at FF               Registers
============ ========================= ========================= ================
clk_dec      469.0 to 523.9 ps, mean   254.5 to 298.9 ps, mean   3,001 of the top
             493.2 ps                  276.4 ps
clk_tx       189.4 to 200.7 ps, mean   106.4 to 114.0 ps, mean   514
             194.2 ps                  109.5 ps
clk_reg      69.4 to 72.0 ps, mean     34.3 to 36.4 ps, mean     137
             70.9 ps                   35.7 ps
============ ========================= ========================= ================

The partitions' own registers are clocked through their ``clk_dec`` pins,
which the top's tree reaches at 195.5 to 215.3 ps (SS) and 116.8 to 133.9 ps
(FF). From that pin the partition's own clock-tree check measures 300.6 to
341.9 ps (mean 323.2 ps) at SS and 144.2 to 163.6 ps at FF. The queue SRAMs'
clock pins are reached at 415.3 to 418.6 ps and the output buffer's at
413.8 ps (SS).

============ ================= =========== ==========================
Interface    Ports             Clock       Budget each way
============ ================= =========== ==========================
LLR input    ``llr_*``         clk_dec     400 ps
Output       ``out_*``         clk_dec     500 ps
Sample bus   ``tx_in``,        clk_tx      600 ps
             ``tx_out``
Registers    ``reg_*``         clk_reg     4.5 ns
============ ================= =========== ==========================

Every input is timed as driven by ``BUFx2_ASAP7_75t_R`` and every output as
loading 5 fF.

Resets
------

Each clock has its own active-low reset, which the block synchronizes. Hold
each reset low for at least 8 cycles of its own clock. The resets may be
asserted and released in any order and at any time, overlapping or not; what
each does alone is in the specification. At power-up all three must be low from
the moment the supply is valid (a power-on reset), and may then be released
in any order. ``clk_reg`` must run from the moment the supply is valid; where
it starts later, hold ``rst_dec_n`` low until three ``clk_reg`` cycles after
``clk_reg`` starts. Hold the register master's own request low until its
reset ends. The decoder side takes no register request for 47 ``clk_dec``
cycles after ``rst_dec_n`` rises, so a request raised then waits. The
four-state runs of both final netlists show every control output known after
8-cycle resets released in each order (run R21).

Bring-up
--------

1. Release the three resets.
2. For each core you use, write its schedule table (core addresses 0x010 to
   0x01F) and its MODE register, then write 1 to its ENABLE register.
3. Send codewords on the LLR input; decoded words come back in order.

To change a table later: write 0 to ENABLE, wait until STATUS shows idle,
clear the refused flag through CLEAR, write the table and MODE, and write 1 to
ENABLE. The values of the default and stress profiles are in
``tests/cases/table_default.hex`` and ``tests/cases/table_stress.hex``
(``scripts/gen_cases.py`` writes them from ``model/profiles.py``).

Scan
----

There are 20 chains, each of one clock domain. ASAP7 scan flops have only an
inverted output, so a chain's output is inverted when it holds an odd number
of flops.

========= =================== ========== ======== =========== ======================
Chains    Scan ports          Clock      Flops    Output      Where
========= =================== ========== ======== =========== ======================
0 - 15    scan_in/out[15:0]   clk_dec    2,180    true        Core ``k``: 4k to 4k+3
16        scan_in/out[16]     clk_dec    1,484    true        Top
17        scan_in/out[17]     clk_dec    1,485    inverted    Top
18        scan_in/out[18]     clk_tx     514      true        Top
19        scan_in/out[19]     clk_reg    137      inverted    Top
========= =================== ========== ======== =========== ======================

The lengths and polarities are those of the layouts of run R21, as in R20,
and the scan shift simulation of the final netlists (``make scan-shift-final``) checks them
end to end from the top's ports; the flow writes them to ``chains.txt``
beside each placed layout. Each of chains 0 to 15 is one of the core's four
chains of 2,178 flops with one register at the top's input pin and one at its
output pin.

Set ``scan_mode`` and ``scan_en`` to 1 to shift; ``scan_mode`` also holds the
synchronized resets inactive. Chains 0 to 17 have their scan pins on the south
edge, chain 18 has ``scan_in[18]`` on the west edge and ``scan_out[18]`` on the
east edge beside the sample bus, and chain 19 has its pins among the register
port's on the north edge. Every chain begins and ends within 40 um of its scan
pins (run R21). Shift at 100 MHz meets timing with those lengths.

Power
-----

The block's supply pins are the M9 straps of its grid, 2.0 um wide, a strap
of each rail every 6.25 um (VSS at x = 5.31 + 6.25k um, VDD 3.125 um east of
each). The chip's bumps sit at 50 um per rail in both axes, each on one of its
rail's M9 straps and over one of its M8 rows:

==== ======================== ======================== =========================
Rail Columns (x, um)          Rows (y, um)             Edge gaps W, E, S, N (um)
==== ======================== ======================== =========================
VDD  8.44 to 308.44, 7        16.89 to 366.89, 8       8.4, 8.4, 16.9, 41.9
VSS  11.56 to 311.56, 7       41.89 to 391.89, 8       11.6, 5.3, 41.9, 16.9
==== ======================== ======================== =========================

``scripts/bump_sources.py`` gives the same points to the sign-off run and the
own drop check. The static drop limit of 3% per rail is shared as 1.0% in
each partition and 2.0% at the top, with the SRAMs taken at 3 mW (256 x 64)
and 5 mW (256 x 128).

============================================ ================== ==================
Drop (run R21)                               VDD                VSS
============================================ ================== ==================
Partition, its own sign-off run              0.50%              0.41%
Top, sign-off run (worst at a clock buffer   1.59%              1.38%
at the south end of the vertical channel)
Top, at the partition pins, each             1.079%             1.548%
partition's current shared over its pins
Partition pins with the partition's own      1.579%             2.048%
drop (0.499%)
============================================ ================== ==================

Spare cells
-----------

Each level holds spare groups for metal-only changes: 42 groups in each
partition and 30 in the top, each group a tie cell, scan flops (``SDFHx1``)
and sets of ``NAND2x1``, ``NOR2x1``, ``AOI22x1``, ``OAI22x1``, ``XOR2x1``,
``AO22x1``, two ``INVx2`` and two ``BUFx2``. Every spare input is tied to its
group's tie cell on M2 or above, and no tie wire uses M1, so a change can cut
it from V1 up. The spare flops are clocked from the ungated ``clk_dec`` and
stitched into the chains. On the final layouts of run R21 the spares take
3.27% of the partition's cell area and 3.31% of the top's, and no row point
is more than 22.3 um (partition) or 22.5 um (top) from a group. The top's
groups have one ``AO22x1`` each, 18 cells and a tie cell, since run R21.

Revision B0
-----------

B0 is a metal-only stepping of A0: both levels are built by ECO on the
routed A0 layouts from spare cells alone, and ``make signoff`` builds and
judges them after A0. After the sequencer change, run R20 laid out A0
again from synthesis and built B0 on it, and run R21 laid out the top again
with smaller spare groups and mapped B0's top logic onto them. The sign-off
command gives these verdicts on the layouts of R21:

.. code-block:: text

   SIGNOFF PASS ldpc_core: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ldpc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS ldpc_core_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ldpc_top_b0: 30 passed; not applicable: antenna, rebuilt, faults, record

B0's timing at sign-off is setup +24.9 ps and hold +11.6 ps in the partition
and +12.7 ps and +18.5 ps at the top, and its power and drop are those of A0
(run R21).

B0 adds the specification's spill priority, a safeguard that this
architecture never triggers: no input at the ports holds a spill entry over
two layer ends, so in B0 the spill stall, and with it SPILL_STALL, comes from
full spill registers alone (see ``eco/README.rst``). At the ports and
registers B0 changes only these:

=================== ==============================================================
Item                B0
=================== ==============================================================
``eco_out[0]`` of   Spill stall of the previous cycle (0 in A0), from a register
each partition      and an inverter beside the pin; clock-to-output at SS 413 to
                    495 ps at the view's smallest load (run R17)
SPILL_STALL         Top register 0x0003, write 1 to clear, [3:0] one bit a core,
                    set when that core's spill stall was raised; reset 0; reads 0
                    in A0
Block ports         Unchanged
=================== ==============================================================

Views
-----

``make handoff`` collects the views of each level and revision into
``build/handoff/REVISION/LEVEL`` (A0 and B0): GDS, abstract LEF, Liberty at SS, FF and TT (each
written in a session with that corner alone, from constraints without a
driving cell), the final netlist, SPEF at each corner, the SDC of the
``func`` and ``shift`` modes, and the constraint files that they read. It
checks the Liberty views against the netlist and fails on any view missing.
The top's Liberty view times the block as a whole, with the partitions inside
it. Its clock-to-output figures at SS (run R21) are 608 to 696 ps on
``clk_dec``, 194 to 236 ps on ``clk_reg`` and 284 to 369 ps on ``clk_tx``, at
the tables' first slew and load. B0's view has the same 377 arcs, and none of
its clock-to-output figures at SS is more than 2.53 ps later than A0's at that
slew and load (``tx_out[80]``, run R21, from ``scripts/compare_views.py`` on
the two views that ``make handoff`` collects).

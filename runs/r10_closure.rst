R10 Closure of the open items of R09
====================================

R09 left the top open on its static drop, flat timing 1.6 ps short, the
four-state run of the top netlist dependent on a bring-up order, and the spare
share below 3%. This record gives the trial runs that decided each fix. The
figures of the committed design come from the clean ``make signoff`` of R11.
All layouts were built with the pinned thread counts (8 for synthesis,
placement and routing, 4 for the other stages).

Spare share
-----------

The spare check's lower bound was raised from 2.5% to 3.0% and run on the
R09 layouts first, where it fails as it should:

.. code-block:: text

   spares share: FAIL, spares are 2.74 % of the other cells' area, allowed 3.0 to 3.5 %   (core)
   spares share: FAIL, spares are 2.68 % of the other cells' area, allowed 3.0 to 3.5 %   (top)

The groups were sized at placement for 3% of the placed cells, and the clock
tree, repair and hold buffers then grew the other cells by 1.13 times in the
core and 1.53 times at the top. The flow now sizes the groups for 3% times a
growth factor of 1.20 (core) and 1.60 (top), and the floorplan check expects
the placed share from the same settings. The reach and the rules for flops
are unchanged.

========== ============================ ============================
Level      R09 final layout             First trial with the growth
========== ============================ ============================
ldpc_core  2.74%, furthest 22.3 um      3.22%, furthest 22.3 um
ldpc_top   2.68%, furthest 22.5 um      3.12%, furthest 22.7 um
========== ============================ ============================

Repeatability at fixed thread counts
------------------------------------

The core was built twice from the same commit into two build folders, from
synthesis to the routed layout. After removing the header lines that carry a
date or a path, the synthesized netlist, the placed DEF, the final DEF and the
final netlist are identical:

.. code-block:: text

   synth/ldpc_core.v    5612526f0f7e 5612526f0f7e
   place/ldpc_core.def  50108a13a38d 50108a13a38d
   final/ldpc_core.def  8f5e03a131b6 8f5e03a131b6
   final/ldpc_core.v    ecd50fcf6455 ecd50fcf6455

A fixed thread count therefore repeats exactly. The spread of +33 to +51 ps
of earlier placements came from runs on changed inputs, and the verdicts do
not depend on which of two runs of one commit is taken.

Output slice and flat timing
----------------------------

The register slice of the decoded-output interface (``u_output_slice``) sits
in a placement region over the ``out_*`` pins, 103.6 um2 of rows for its 134
cells. The first top run with it stopped at the timing repair:

.. code-block:: text

   Error: 11_repair.tcl, 35 66 ports meet logic without a buffer, such as out_data[0]

Each output flop of the slice also feeds the slice's own hold logic (an
``AO32x1`` on ``out_data[0]``), and the port buffer inserted after the flop
kept that logic on the port's net. The buffer now takes the port alone and the
logic stays before it. The top then routed with setup +34.9 ps at SS and hold
+16.0 ps at FF on its extracted wires, and 0 router violations.

======================== ================================ ================================
Flat timing              R09                              Trial with the slice
======================== ================================ ================================
func at SS               setup -1.6 ps, hold +30.3 ps     setup +16.0 ps, hold +34.2 ps
shift at SS              pass                             setup +290.6 ps
func and shift at FF     pass                             pass
======================== ================================ ================================

The other ports were checked for the same fault with a new own check
(``scripts/checks/ports.tcl``, ``make check-ports-top``). It follows every
switching port of the top through buffers and at most one gate to the
registers, clock gates or partition pins it meets (or back to the register
that drives an output) and limits each of them to 40 um from the pin. Only
the decoded-output interface passes. On the first trial top with the new grid
it reads:

============================== ============== ==================================================
Ports                          Farthest (um)  Register or cell
============================== ============== ==================================================
``out_*``                      24.3           ``u_output_slice`` flops and their enables
``llr_data``                   106.8          ``u_llr_queue.gather0``
``llr_first``, ``llr_valid``   163.1          queue logic, 43 and 3 pins through a second gate
``llr_ready``                  160.9          ``u_llr_queue.llr_ready``
``reg_*``                      93.4 to 121.2  ``u_register_port``
``rst_*_n``                    80.3 to 111.6  first stage of each reset synchronizer
``tx_in``, ``tx_out``          169.8, 177.8   ``u_sample_pipe``
``scan_in``, ``scan_out``      549.3, 422.2   chain ends in the LLR queue and the output buffer
============================== ============== ==================================================

The LLR input has the fault that the output interface had: its ports meet the
queue's gather registers and control up to 163 um away, and ``llr_first``
meets logic before any register. Timing is met on these paths, but the plan's
rule is not. The fix is an input register slice for the LLR interface and
placement regions for the first stage of every other interface and for the
chain ends, which is an RTL change and was not made here. The check stays in
``make signoff`` as a listed miss.

Resets
------

The register-file acknowledge no longer needs a bring-up order (RTL change
after freeze, see the plan). The review of the change found two cases. A
``clk_reg`` that starts 30 ns after the supply leaves the register side's
request undefined past the hold-off (S-1); the interface now requires
``clk_reg`` from power-up, or the decoder reset held until three ``clk_reg``
cycles after it starts. A missed edge of the register reset's synchronizer
could let a request be taken 4 cycles before it is cleared (S-2); the hold-off
is now 47 cycles instead of 31. The bench run ``reset_both`` fails with the
hold-off cut to 24 cycles (8 of 100 reset pairs) and passes at 31 and 47.

The four-state runs at 8-cycle resets pass on the RTL and on the synthesized
top in each order (``dec_first``, ``together``, ``reg_first``) and with
``clk_reg`` starting 30 ns late. With ``clk_reg`` starting at 60 ns and an
8-cycle decoder reset, which breaks the rule, the netlist run fails with
``reg_ack`` unknown.

Partition drop
--------------

The partition's first whole run after the spare change failed on its drop:

.. code-block:: text

   FAIL  ir           1 of 2 items passed
           fail drop/VSS: 1.0359 % (at most 1), 7.25 mV at clkbuf_6_5__f_clk_dec (18.603, 42.12)

The worst nodes lie at the west end of the row segment from x = 18.36 to
30.19 um, in the channel between the south banks 4 and 5: 7.25 mV at 18.6 um,
5.38 mV at 20.3 um. The nearest VSS strap of the regular M5 pattern is at
22.44 um, 4.1 um from the row end, where open rows are never more than 2.7 um
from one, and four clock buffers of the banks sit at that end. The flow now
adds an M5 pair 0.4 um inside every row end that lies more than 2.7 um from
the pattern: four pairs, at x = 18.76, 102.91, 133.64 and 151.46 um. The
rebuilt core routes with setup +26.7 ps at SS and hold +13.9 ps at FF on the
flow's extracted wires and 0 router violations, and the command's drop check
alone on it reads 0.40% (2.78 mV) on the worse rail, against 1.04% before.

.. code-block:: text

   PASS  ir           2 of 2 items passed
           note: static, with ideal supplies: VDD over its 84 pin shapes on M6; VSS over its 87 pin shapes on M6

Top drop
--------

The command applies each partition's power at one node of its instance. In
``ir/VDD.voltage.csv`` of R09 each partition has exactly one row (for example
``u_core0,VDD,M1,76.9320,74.9130,0.666864``), and its 60.8 mW enters the grid
there, while the partition draws it over its 84 M6 supply pins. The figure at
that node is not the drop at the partition's pins. The item stays in
``signoff/pending`` as a tool row, and the own check ``make ir-partitions``
stands in: it shares each partition's current over its M6 pins (loads on each
pin shape, sized from the partition's own run), takes the top's cells from a
power report on the extracted wires and the SRAMs at their estimates, feeds
the same bump points as the sign-off configuration, and limits the drop to
2.0% per rail at every partition pin and top cell and to 3.0% with the
partition's own figure. It fails when the partition's current is doubled, when
the bumps are missing, and when a feed point lies on no shape of its rail.

On the R09 grid the own check read 6.57% on VDD at the partitions' south-east
pins and 2.55% on VSS. Centring each rail's bumps on the die alone gave 5.40%
and 3.22%. Probes along the path to the worst pin of each rail showed the
cause: the VDD grid had no M8 row below 23 um and no M9 or M7 strap near the
east edge (22.3 mV of the 37.8 mV in 32 um of M8), and the lowest VSS bump row
fed the south band over 31 um of M9 (14.5 of 22.6 mV). The trials rebuilt the
grid on a copy of the R09 top and ran the own check on it:

======================================== ===================== =====================
Grid (M8 and M9 straps, M7 offset)       VDD pins / cells /    VSS pins / cells /
                                         stack (%)             stack (%)
======================================== ===================== =====================
R09 grid, centred bumps                  5.40 / 2.56 / 6.37    3.22 / 2.56 / 4.19
1.6 um at 12.5 um a rail                 1.79 / 1.59 / 2.75    2.51 / 1.92 / 3.48
2.0 um at 12.5 um a rail                 1.60 / 1.47 / 2.56    2.15 / 1.62 / 3.11
M7 offset alone                          4.80 / 2.86 / 5.77    2.92 / 2.66 / 3.89
2.0 um, M7 offset                        1.24 / 1.62 / 2.20    1.91 / 1.68 / 2.88
2.0 um, M8 every 12.5 um, M9 every       1.10 / 1.54 / 2.07    1.47 / 1.52 / 2.43
6.25 um, M7 offset (kept)
======================================== ===================== =====================

The kept grid takes 32% of M8 and 63% of M9, which carry no signals, and the
same 10% of M7. The top's whole runs of this record could not show the
command's own figure under the partitions' power: the top's run takes a
partition's power only from a passing run of the partition on the same GDS,
and none existed for the trial layouts, so those runs read 44 mW for the top
where R09 read 287 mW, and their drop left the partitions out (VDD 2.80% at
the output buffer's SRAM on the R09 grid, 1.28% on the kept grid). R11 is
the first run with both.

B0 metal-only ECO
-----------------

A first ECO of the B0 core on the routed A0 core failed. The B0 logic joins
the age stall to the spill stall ahead of the read issue, a net that A0's
netlist does not have, so the patch taken from the B0 netlist needed between
97 and 466 gates. Routed, it missed setup by 799 ps and rerouted 946 nets. The
sign-off command's run on it read:

.. code-block:: text

   FAIL  frozen       fail layer/M1: 343 changes: _00503_ (VIA12 new at 31.401 99.549), ...
   FAIL  equiv        fail registers: 118 of 8577 registers' next states differ from the synthesised netlist

The frozen check counts each new ``VIA12``, whose bottom enclosure lies on a
spare's M1 pin, as a change of M1, so a spare input wired through V1 as B0
requires fails it whether or not the M1 geometry changes; the XOR through M1
judges the geometry. No spare's tie wire uses V0 or M1 at either level
(``make eco-tie-check``), so A0 needs no change for B0.

Layout XOR and hand-off views
-----------------------------

``make xor`` was run on A0 against itself and on two bad copies of the core:

==================================== ======== =========================================== =========
Input                                Verdict  Layers                                      Time
==================================== ======== =========================================== =========
Core, one M1 shape moved             fail     M1 19/0: 3 XOR shapes; nothing above M1     153 s
Core, one M2 shape moved             pass     through M1 unchanged; M2 20/0: 2            168 s
Top, A0 against itself               pass     nothing changed                             297 s
==================================== ======== =========================================== =========

``make handoff`` on the first trial top wrote every view of both levels and
passed its view check; the FF view of a copy that carried SS delays failed it.

Not run or not checked
----------------------

The grid trials ran the own check and the command's drop on the R09 top with
its supply wiring rebuilt, not on a routed layout of that grid; R11 routes it.
The B0 bench patch no longer applies to the current bench, and no B0 layout
was built, so the XOR has no B0 to compare. S-2's missed synchronizer edge
cannot be simulated; the 47 cycles are derived, and the bench shows the
hold-off's margin from 24 cycles up.

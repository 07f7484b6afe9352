Ennis-LDPC floorplan
====================

Ennis-LDPC is laid out in two levels. The decoder core ``ldpc_core`` is
hardened once and placed four times in the shared top ``ldpc_top``. This page
derives the sizes and margins of both floorplans and tells you how the layout
flow builds them through placement and how the placed design is checked. The
flow scripts are in ``flow/``, and ``make place-core`` and ``make place-top``
run them. The derivation below was first made on the netlist of 41,284 cells
and 9,615 registers (``NM`` = 6). The design is built at ``NM`` = 5 (32,939
cells, 8,538 registers), and the tables give the figures of that build (run
R10) beside the derivation. Every figure that depends on the netlist is
recomputed when you run the flow, and ``outline.txt`` in the level's build
folder lists the ones of your run.

Core
----

Outline
~~~~~~~

The core is near-square and sized so that standard cells, taps and banks fill
54% of it after the clock tree, repair and spare cells. The synthesized area
counts every flop at the size of its scan twin, since the flops are swapped
after the floorplan, and 15% is added for the tree, repair and spares.

=============================================== ===================== =====================
Quantity                                        ``NM`` = 6            As built, ``NM`` = 5
                                                                      (R10)
=============================================== ===================== =====================
Cell area, flops at scan size                   6,985 um2             5,742 um2
Planned cell area (plus 15%)                    8,033 um2             6,603 um2
Taps and end caps (estimate)                    145 um2               132 um2
Banks (8 x 16.72 x 42 um)                       5,618 um2             5,618 um2
Core area at 54%                                25,548 um2            22,875 um2
Core                                            159.840 x 159.840 um  151.632 x 151.740 um
Die (0.54 um margin)                            160.920 x 160.920 um  152.712 x 152.820 um
=============================================== ===================== =====================

The width is rounded up to 8 sites and the height to 2 rows. The first
estimate of 141 x 141 um was too small once the flops were counted at scan
size.

The outline is now held at that of release 1.0 (``core_outline`` in
``flow/core/settings.tcl``), so that a change of the netlist leaves the top's
floorplan, pins and bumps where the chip has them. The floorplan still reports
the size that the netlist gives. In run R20 the mended netlist, with 5,686 um2
of cells at scan size, gives 151.200 x 151.200 um, and the held outline is
filled to 53.5%.

Banks and channels
~~~~~~~~~~~~~~~~~~

The eight ``fakeram_256x64`` banks stand in two rows against the north and
south edges of the core, banks 0 to 3 (half 0) north and 4 to 7 (half 1)
south. Each row holds two facing pairs, 0 and 1 and 2 and 3 in the north row,
4 and 5 and 6 and 7 in the south. The west bank of a pair is in ``MY`` and the
east bank in ``R0``, so both face their pins (all on the M4 west edge of the
macro) across a channel of 14.0 um between them. The pairs are flush with the
west and east edges of the core, which leaves a gap of 64.9 um between the two
pairs of a row.

================ ================ =============================
Bank             Orientation      Lower left (um)
================ ================ =============================
0, 4             MY               (0.540, 118.368), (0.540, 0.576)
1, 5             R0               (31.266, 118.368), (31.266, 0.576)
2, 6             MY               (112.914, 118.368), (112.914, 0.576)
3, 7             R0               (143.640, 118.368), (143.640, 0.576)
================ ================ =============================

The banks sit on the M4 track grid, so that their pins meet the routing
tracks, and on the site grid. Rows are cut 1.08 um around every bank, which is
the halo that keeps cells off the macro edges, and every remaining piece of row
gets taps at both ends and every 25 um.

The north banks end 0.55 um below the die edge, in the margin where no row
lies. M2 to M4 are blocked in that strip over each north pair, from the west
bank's west edge to the east bank's east edge, because wires from the top of
the bank pin columns that escaped through it broke the spacing rules in
detailed routing (run R04). Over the channel rows the blockage starts 0.096 um
above the core edge and reaches 0.096 um past the row ends, clear of the top
rail and its vias to M5, because the router counts an overlap or a spacing
fault between a supply shape and a blockage as a violation (run R05).

The middle band between the bank rows runs from y = 43.7 to 117.3 um. The
sequencer, schedule table, loader, unloader and configuration registers are
fenced in its west 26 um, together with the logic that feeds only their
registers. The fence runs from the south edge of the band to 10 um below its
north edge (y = 107.3 um), which keeps it out of the mouth of the channel
between banks 0 and 1, and its cells fill 45% of it. A fence up to the band's
north edge lay under the bank pins at that mouth, and detailed routing left
153 violations there (run R04). The link registers, those whose data
pin meets a port directly or whose output reaches one through at most two
inverters or buffers, are fenced in a strip 8 um deep along the north edge
of the gap between the north pairs, under their pins (190 registers). The
lanes, shifters and spill registers are placed by timing and congestion
alone. The lanes then lie across the middle band and spill into the gaps
between the pairs, and the spill and write registers lie between the lanes
and the bank rows rather than in the channels. Fences for the lanes and for the
spill and write registers in the bank channels were tried, and both raised global-route congestion far
above that of free placement (the channel fences put 35% of the die over
capacity), so they are not used. Note that a fence in this flow also keeps
every other cell out of its box.

Pins
~~~~

All 226 ports are on the north edge, on M5, in the gap between the two north
pairs, grouped by interface from west to east: ``cfg_*`` (77), ``ch_*`` (66),
``clk_dec`` and ``rst_n``, ``hd_*`` (68), and ``scan_*`` with ``eco_*`` (13).
Bits of a bus are in ascending order from west to east. The flow takes the
widest pitch of 4, 3 or 2 tracks that fits and leaves 1 um between groups, and
no pin lies on a track under an M5 strap. In run R20 the pins take 4 tracks
(0.192 um) and span x = 50.6 to 102.1 um. Signals route on M2 to M5 and clocks
on M4 and M5.

Power grid
~~~~~~~~~~

========= ============================ =========================================
Layer     Shapes                       Purpose
========= ============================ =========================================
M1, M2    0.018 um rails on every row  Cell supplies
M5        0.12 um, VDD and VSS every   Straps over the rows, through stacked
          5.4 um (spacing 0.072)       vias to the rails
M5        0.12 um every 2.16 um over   Bank grid across each bank's M4 supply
          each bank                    stripes (0.768 um pitch)
M6        0.288 um, VDD and VSS every  Straps to the die edge, which are the
          5.4 um (spacing 0.096)       partition's supply pins
========= ============================ =========================================

A row that ends at a bank's halo, or at the core's east edge, is fed from one
side only. Where its last cells lie more than half a strap pitch (2.7 um) from
the regular M5 pattern, the flow adds an M5 pair 0.4 um inside the row end.
Without them the row ends of the channels between the south banks lay 4.1 um
from a VSS strap, the banks' clock buffers gathered there, and the partition's
VSS drop read 1.04% against 1.0% (run R10). The flow adds four pairs, at
x = 18.76, 102.91, 133.64 and 151.46 um.

The top lands its M7 straps on the M6 pins. The core's abstract blocks M1 to
M5 over the whole partition but leaves M6 open, where only the straps lie, so
that the top can route over the partition between them.

Scan
~~~~

After the floorplan every ``DFFHQNx1``, ``x2`` and ``x3`` is swapped for
``SDFHx1``, ``x2`` or ``x3`` of the same threshold voltage, keeping its name,
nets and place, with ``SE`` on ``scan_en``. ASAP7 scan flops have only ``QN``,
so every flop of a chain inverts. A flop without a scan twin stops the flow.

After global placement the scan flops, spares included, are cut into four
vertical strips of equal count, one chain each, ``scan_in[i]`` to
``scan_out[i]``. A chain runs down the west half of its strip and back up the
east half in bands of 2.7 um, so both its ends lie near the pins. The loop is
then opened between the two neighbours that bring its farther end nearest its
pin, where that gains more than the link that closes the loop. In run R12 this
moved the ends of chain 0 from 82 to 78 um and of chain 1 from 51 to 35 um from
their pins, and kept chains 2 and 3 (32 and 23 um).
``scan_out[i]`` is driven by a buffer beside the last flop, in place of the tie
cell of the netlist. In run R20 each of the four chains holds 2,178 flops, and
``chains.txt`` lists each one's length, whether it inverts an odd number of
times, and its first and last flop. Placement repair gives ``scan_en`` a buffer
tree, of 501 buffers in 11 levels with a widest fanout of 44 in run R20.

Spare cells
~~~~~~~~~~~

Spare groups hold 3% of the cell area, and no row of the core is more than
25 um from the middle of a group. One group sits at the centre of each bank
pair's channel, beside the bank pins that the spill registers drive, and a grid of 5 x 3 groups at
32.0 x 24.5 um covers the middle band. Further groups are added where a row
is still out of reach, measured with 4 um kept in hand. The build of run R20
has 42 groups of 35 cells, 4.93 um2 each, and every row point lies within
21.0 um of a group at placement.

=========================== ===============================================
Cell                        In each group
=========================== ===============================================
``SDFHx1``                  At least 4, and one more with every further set
``NAND2x1``, ``NOR2x1``     1 a set
``AOI22x1``, ``OAI22x1``    1 a set
``XOR2x1``                  1 a set
``AO22x1``                  1 a set, standing with an inverter for the MUX2
                            that ASAP7 lacks
``INVx2``, ``BUFx2``        2 a set
``TIELOx1``                 1, driving every spare input
=========================== ===============================================

Sets are added until the group reaches its share of the area, which is 3%
of the placed cells times 1.20, the growth that the tree, repair and hold
buffers bring, so that the routed core holds at least 3%. The groups come in
whole sets, so the routed core holds 3.27%, with every row point within
22.3 um of a group (run R20). Every spare
input is tied to the group's own tie cell, so a metal-only change can cut it
free. Spare flops are clocked from the ungated ``clk_dec``, take ``scan_en``,
and are stitched into the chains like the others. The spares are placed and
fixed before global placement and held with ``dont_touch``, which the
stitching lifts from the flops again so that the clock tree can reach them.

Placement results
~~~~~~~~~~~~~~~~~

Global placement is timing- and routability-driven at a target density of
0.62. Detailed placement follows, then design repair and setup repair at the
slow corner (SS libraries, the functional constraints with their derates and
uncertainty, ideal clocks).

================================== ===================== =====================
Figure                             Placed core, ``NM``   As built, ``NM`` = 5
                                   = 6 (R02)             (R10)
================================== ===================== =====================
Utilization (cells, taps, banks)   51.7%                 51.7%
Standard cells                     46,770                37,049
Worst setup slack at SS            +43.8 ps              +64.8 ps
Total negative slack               0                     0
Global-route usage, M2 to M5       26.3%, no overflow    23.1%, no overflow
Die above routing capacity         2.6%, at most 125%    1.7%, at most 117%
================================== ===================== =====================

The worst paths run inside the lanes, from the edge record or check-node
result registers through the posterior update. The hottest routing spot is at
the mouth of a north pair's channel, where the bank pins meet the middle band.
Earlier runs gave between +33 and +51 ps. Two builds of one commit at the
pinned thread counts (8 for placement and routing, 4 for the other stages) gave
identical netlists and DEFs from synthesis to the routed layout (R10), so the
spread came from changed inputs, not from the threads.

Top
---

Arrangement
~~~~~~~~~~~

The four partitions are placed in ``R0`` as a 2 x 2 array, ``u_core0`` and
``u_core1`` south, ``u_core2`` and ``u_core3`` north, the even one west. They
are separated by a vertical channel of 10 um and a horizontal channel of 12 um.
A band of 90 um across the north edge holds the register port, the LLR queue
with its four ``fakeram_256x128`` SRAMs, the symbol converter, the dispatcher
and the output buffer with its ``fakeram_256x64``. The band's height is set by
the 84 um queue SRAMs and their halos, not by area, since the top's own cells,
grown by 15%, fill only 5.6% of the rows that the macros leave.

=============================================== ===================== =====================
Quantity                                        ``NM`` = 6            As built (R20)
=============================================== ===================== =====================
Partition (from the core's abstract)            160.920 x 160.920 um  152.712 x 152.820 um
Core width, two partitions + 10                 332.208 um            315.792 um
Core height, two partitions + 12 + 90           423.900 um            407.700 um
Die (0.54 um margin)                            333.288 x 424.980 um  316.872 x 408.780 um
=============================================== ===================== =====================

The first estimate was 296 x 386 um, for partitions of 141 um.

The band above each north partition's pins stays free for the links to it.
The queue SRAMs therefore form one facing pair (``MY`` then ``R0``, 14 um
channel) at the west end and one between the two pin stretches, all against
the north edge. The output buffer SRAM stands at the east end in ``R0``, its
pins facing west. In ``MY`` its pins had faced the die's east edge, 0.5 um
away.

Rows are kept only where the top's logic goes: a 16 um strip along the
band's foot, the two queue channels, the horizontal channel and the vertical
channel south of it, and a strip of 10.8 um along the north edge in the two
pin stretches, under the LLR and register pins. The rest of the band and the
vertical channel north of the horizontal one hold no rows. The kept rows cover
11,963 um2, which the top's planned cells fill to about 16%, and this is what
lets 3% of spare cells reach every row (run R08, north strip from run R15).

Pins
~~~~

=============================================== ========= =====================
Ports                                           Edge      Layers
=============================================== ========= =====================
``llr_*``, ``clk_dec``, ``rst_dec_n``           North     M5
``reg_*``, ``clk_reg``, ``rst_reg_n``           North     M5
``out_*``, ``scan_*``                           South     M5 and M7
``tx_in``, ``clk_tx``, ``rst_tx_n``             West      M4 and M6
``tx_out``                                      East      M4 and M6
=============================================== ========= =====================

The LLR and register groups take one band stretch each. The south pins lie in
the mouth of the vertical channel and alternate between M5 and M7. The sample
bus lies in the mouths of the horizontal channel at one-track pitch, the bits
alternating between M4 and M6. No pin is on a track under a strap. The top
routes signals on M2 to M7.

Placement regions keep the first registers of every interface beside their
pins. Each region spans the pins plus 5 um (10 um for the output slice) and
grows 2 um at a time from the edge until its rows hold its cells at a density
of 0.5; the flow stops if that needs more than 100 um.

=================== ===================================== ======================= ==============
Region              Cells                                 Pins                    Farthest (R21)
=================== ===================================== ======================= ==============
``output_slice``    ``u_output_slice``                    ``out_*`` (south)       23.8 um
``scan_ports``      ``scan_in_stage``, ``scan_out_stage`` ``scan_*[15:0]``        23.9 um
                                                          (south)
``sample_input``    ``u_sample_pipe.stage_one``,          ``tx_in``, ``rst_tx_n`` 26.8 um
                    ``u_rst_tx``                          (west)
``sample_output``   ``u_sample_pipe.stage_two``           ``tx_out`` (east)       25.5 um
``llr_input``       ``u_input_slice``, ``u_rst_dec``      ``llr_*``,              30.3 um
                                                          ``rst_dec_n`` (north)
``register_port``   ``u_register_port``, ``u_rst_reg``    ``reg_*``,              19.0 um
                                                          ``rst_reg_n`` (north)
=================== ===================================== ======================= ==============

The figures are the ports check's farthest cell of each group on the routed
top of run R21 (the scan figure covers every scan pin). The LLR figure is the
gate that drives ``llr_ready``; the farthest LLR register lies 22.6 um from
its pin. Each region also holds
the cells between its pins and their registers, since synthesis names a
flattened module's gates by number and the patterns find only its registers,
and the fill stage drops the regions once placement is final (run R15). The scan pins of the ``clk_tx`` chain lie beside the sample
bus (``scan_in[18]`` west, ``scan_out[18]`` east) and those of the ``clk_reg``
chain among the register pins, so that the chain ends lie within the regions.
Before the north strip, the register port and the reset synchronizers stood
75 um below their pins, and a region for the register port that reached down
to the band's foot moved the register file with it and cost 23.5 ps of setup
(run R12).

Power grid
~~~~~~~~~~

The top's own rows get the core's M1 and M2 rails and M5 and M6 straps, which
stop at the partitions. Above them the grid has three layers of straps, and
the M9 straps are the top's supply pins. Each SRAM gets the core's bank grid.

===== ======== ============================ ===================================
Layer Width    VSS and VDD centres (um)     Purpose
===== ======== ============================ ===================================
M7    0.544 um x = 1.292 and 2.092, every   Straps over the whole die, landed
               10.8 um                      on each partition's M6 pins
M8    2.0 um   y = 3.79 and 6.99, every     Rows that join the M7 straps
               12.5 um
M9    2.0 um   x = 5.31 and 8.435, every    Straps under the bumps, and the
               6.25 um                      top's supply pins
===== ======== ============================ ===================================

The via arrays from M6 to M7 and from M7 to M8 use a cut pitch of 0.078 um,
and those from M8 to M9 0.114 um, because the default arrays break the via
spacing rules above M6. ``flow/top/settings.tcl`` holds the strap sizes and
``flow/top/4_power.tcl`` builds the grid.

The sizes follow from the static drop at the partitions' supply pins, which
must stay within 2.0% per rail (and within 3.0% with the partition's own
0.96%). The own check ``make ir-partitions`` spreads each partition's
60.8 mW over its M6 pins as the partition's own run draws it. On the earlier
grid (1.6 um M8 and M9 straps, each rail every 25 um) it read 5.40% on VDD and
3.22% on VSS. Probes along the path to the worst pin of each rail showed where
the drop builds up:

==== ========================= ============================================ ========
Rail Worst pin (um)            Drop along the path                          Total
==== ========================= ============================================ ========
VDD  (314.58, 7.41), u_core1   M8 row at y = 23.04 from the last bump       37.8 mV
                               column (x = 273.04) east to x = 305.74:
                               22.3 mV. M7 from that row down to the pin:
                               11.8 mV. M6 pin east of the last VDD M7
                               strap (8.8 um): 2.9 mV
VSS  (151.67, 1.63), u_core0   M9 from the lowest VSS bump row              22.6 mV
                               (y = 41.89) down to the M8 row at y = 10.54:
                               14.5 mV. M8 2.9 mV, M7 2.9 mV, M6 pin east
                               of the last VSS M7 strap (8.7 um): 2.2 mV
==== ========================= ============================================ ========

The VDD pattern had no M8 row below y = 23.04, no M9 strap east of
x = 298.04 and no M7 strap east of x = 306.01, and the M7 pattern left 9.5 to
10.3 um of M6 pin beyond the last strap at the east edge of every partition.
The grid was therefore changed at each of these points:

* M7 keeps its width and pitch, so signal routing keeps the same share of M7.
  Its offset moves by 1.248 um, so that a strap of each rail lies over every
  partition edge. The two partition columns are 162.72 um apart, which is not
  a multiple of 10.8 um, so the straps at the east edge of ``u_core0`` and
  ``u_core2`` and at the west edge of ``u_core1`` and ``u_core3`` lie half
  over the edge (0.268 um of the 0.544 um strap over the pins).
* M8 and M9 carry no signals, so their straps are widened to 2.0 um, the
  maximum width of M8. M8 has a row of each rail every 12.5 um, each VDD row
  1.2 um above a VSS row (the spacing rule for wide M8 is 1.0 um), so that
  both rails have a row within 7 um of the south and north edges.
* M9 has a strap of each rail every 6.25 um. The lowest VSS bump row lies
  41.9 um from the south edge and the highest VDD row 41.9 um from the north
  edge, and the M9 straps carry the current of those bands. With one strap of
  a rail every 12.5 um the VSS drop stayed at 1.92%.

After the change the worst pins read as follows, again with probes:

==== ========================= ============================================ ========
Rail Worst pin (um)            Drop along the path                          Total
==== ========================= ============================================ ========
VDD  (171.05, 137.01), u_core1 M9 and M8 from the bump 4.8 mV, M8 to M7     7.7 mV
                               1.5 mV, M6 between two M7 straps 1.5 mV
VSS  (307.62, 7.03), u_core1   M9 from the bump row at y = 41.89 down to    10.3 mV
                               y = 3.79: 7.5 mV. M8 and M7 0.9 mV, M6
                               between two M7 straps 1.7 mV
==== ========================= ============================================ ========

Supply bumps
~~~~~~~~~~~~

Each rail has a 16 um bump every 50 um in both axes, and each bump sits on one
of its rail's M9 straps and over one of its M8 rows. ``scripts/bump_sources.py``
places the bumps and writes the ``[power]`` sources of
``signoff/ldpc_top.toml``, five feed points a bump on the strap under its pad.
Its defaults are the strap positions of the table above. Run it with
``--update signoff/ldpc_top.toml`` after a change of die size, bump pitch or
grid, and give it the new strap positions as options (``--strap-pitch``,
``--vdd-strap``, ``--vss-strap``, ``--row-pitch``, ``--vdd-row``,
``--vss-row``, ``--strap-width``). It stops if a pad misses its strap or row,
or overlaps a pad of the other rail, and the own check stops if a feed point
lies on no shape of its rail.

Of the eight strap phases of the 50 um pitch, the script takes for each rail
the one whose farther die edge is nearest. Rows of the two rails alternate
every 25 um and are centred on the die, as before, because nine rows of a
rail would need 416 um of the 408.78 um height.

==== ======================== ======================== =========================
Rail Columns (x, um)          Rows (y, um)             Edge gaps W, E, S, N (um)
==== ======================== ======================== =========================
VDD  8.44 to 308.44, 7        16.89 to 366.89, 8       8.4, 8.4, 16.9, 41.9
VSS  11.56 to 311.56, 7       41.89 to 391.89, 8       11.6, 5.3, 41.9, 16.9
==== ======================== ======================== =========================

The VSS pad of the east column moves 2.7 um inward to stay on the die and
still covers its strap. A VDD column lies 3.125 um west of a VSS column, so
pads of the two rails overlap in x, and their rows, 25 um apart, leave 9 um
between pads. A VDD pad lies 2.6 um and a VSS pad 0.6 um from the centre of
one of its rail's M8 rows.

Supply drop
~~~~~~~~~~~

The figures below come from the grid trial of run R10: the routed top of
run R09 with its supply wiring removed and the grid rebuilt by
``4_power.tcl``, so the signal wires are those of the earlier grid. The partition's own drop is the 0.964% of its sign-off
run.

================================= ===================== =====================
Figure                            Earlier grid          New grid
================================= ===================== =====================
VDD at a partition pin            5.40%                 1.10%
VDD at a top cell pin             2.56%                 1.54%
VDD stack with the partition      6.37%                 2.07%
VSS at a partition pin            3.22%                 1.47%
VSS at a top cell pin             2.56%                 1.52%
VSS stack with the partition      4.19%                 2.43%
Sign-off drop, VDD                2.80%                 1.28%
Sign-off drop, VSS                1.57%                 0.83%
Power straps' share of M7         10.0%                 10.2%
Power straps' share of M8         12.2%                 32.0%
Power straps' share of M9         12.6%                 63.1%
================================= ===================== =====================

Note that the sign-off run applies each partition's power at one node of the
instance. Its worst points are now an LLR input at the north edge on both
rails.

Scan and spares
~~~~~~~~~~~~~~~

Chains 16 and 17 hold the ``clk_dec`` flops of the top, cut into two strips by
location, chain 18 the ``clk_tx`` flops and chain 19 the ``clk_reg`` flops.
Each flop's domain is found by following its clock back to a port. The first
stage of every synchronizer (``sync_cell`` and ``reset_sync``) is stitched
directly ahead of its second stage, so no chain ends on one. The chains hold
1,484, 1,485, 514 and 137 flops (runs R20 and R21).

Each chain's loop is opened as in the partition. Chains 16 and 17 then begin
and end within 6 um of their pins (up to 550 um in run R11), for 134 and 173 um
more of chain wiring. No ``clk_tx`` or ``clk_reg`` flop lies near the south scan
pins, so the farther ends of chains 18 and 19 stayed 320 and 472 um from them
(run R12). Since run R15 their pins lie beside the sample bus and among the
register pins, and the ports check finds every chain's ends within 23.9 um
of its scan pins (run R21).

The spare groups follow the core's rules, but at the top the reach sets the
count. Over the whole band and both channels, 66 groups were needed to keep
every row within 25 um, 11.1% of the top's own cell area. With the rows cut
to the logic, 30 groups are placed by a sweep from west to east, and the
furthest row point is 21.0 um from a group (run R21). The groups are sized
for 3% of the cell area times the growth that the tree, repair and hold
buffers bring (1.6 at the top since run R21, 1.20 in the core), which gives
groups of 18 cells at the top. The routed top of run R21 holds 3.31% with
every row point within 22.5 um, inside the 3.0 to 3.5% that the own spares
check allows. With a growth of 1.75 the top of run R20 held 3.64%, since
its cells grew 1.49 times after placement.

Placement results
~~~~~~~~~~~~~~~~~

================================== ==========================
Figure                             Placed top
================================== ==========================
Top's cells over the free rows     7.5%
Standard cells                     13,453
Worst setup slack at SS            +29.9 ps
Total negative slack               0
Global-route usage, M2 to M7       6.6%, no overflow
Die above routing capacity         1.0%, at most 116%
================================== ==========================

The partitions are timed by the core's timing view, written from the placed
core with ideal clocks.

Running the flow
----------------

``make place-core`` runs the core's stages, and ``make place-top`` the top's,
after writing the core's views with ``make abstract-core``. ``make gpl-core``
stops after global placement and scan stitching, and ``make picture-core`` and
``make picture-top`` draw the placed layout. Each stage reads the database of
the stage before it and saves its own database and DEF in
``build/ldpc_core/place`` or ``build/ldpc_top/place``, so you can restart the
flow from any stage.

===================== ===========================================================
Stage                 Work
===================== ===========================================================
``1_floorplan``       Outline from the netlist, rows and tracks
``2_macros``          Banks, partitions and SRAMs, halos, taps
``3_pins``            Pins by interface
``4_power``           Power grid, routing blockage above the north pairs
``5_scan_swap``       Flops swapped for scan flops
``6_spares``          Spare groups, placed and fixed
``7_global_place``    Control and link fences (core), global placement
``8_scan_stitch``     Chains stitched by location
``9_place_repair``    Detailed placement, repair at SS, reports, a trial route
``10_abstract``       The core's abstract LEF and SS timing view
===================== ===========================================================

``make final-core`` and ``make views-core`` continue the core in
``build/ldpc_core/route`` and ``build/ldpc_core/final``, and ``make final-top``
the top, on the routed core's views:

===================================== =====================================================
Stage (core, top)                     Work
===================================== =====================================================
``11_clock_tree``, ``10_clock_tree``  Tree, SRAM clock pins hung on the register tree,
                                      insertion delay by group
``12_repair``, ``11_repair``          Design repair, setup and hold repair behind the tree,
                                      input buffers
``13_global_route``,                  Global route with no overflow (the top repairs on the
``12_global_route``                   global routes too)
``14_detail_route``,                  Detailed route, extraction, timing
``13_detail_route``
``15_route_repair``,                  Repair of the nets near their limits on the extracted
``14_route_repair``                   wires, routed again
``16_fill``, ``15_fill``              Fill, the final database, DEF and netlist
``17_stream``, ``16_stream``          GDS, with the SRAMs' and partitions' layouts
``18_views`` (core)                   LEF, and Liberty at SS, FF and TT, a session each
===================================== =====================================================

A stage reruns only when the content of one of its inputs changes: its
script, the level's ``settings.tcl``, the shared procedures in
``flow/common``, the constraints or the previous stage's database. Each stage
keeps the md5 sums of its inputs in a stamp file beside its database. The
placed stage also writes ``ldpc_core.v`` (or ``ldpc_top.v``), the netlist with
the chains stitched, ``ldpc_core.def``, and ``9_place_repair.rpt`` with the
worst paths and any slew, load or fanout violations.

Checking the floorplan
----------------------

``make check-floorplan`` runs ``scripts/check_floorplan.tcl`` on the placed
core's DEF. It prints one line for each item and exits with 1 if any fails. Set
``CHECK_LEVEL=top`` to check the top and ``CHECK_DEF`` to check another DEF.
The script runs in the place-and-route tool or in OpenROAD.

================= ===============================================================
Item              Passes when
================= ===============================================================
utilization       The core is 47% to 54% full, banks included, and the top's own
                  cells fill at most 54% of the rows its macros leave
halos             Macros lie in the core, apart, with no cell in their halos
pin_sides         Every signal pin is on the edge of its interface
macros            Banks 0 to 3 north and 4 to 7 south as facing pairs ``MY`` then
                  ``R0``, 13 to 15 um apart, or at the top, partitions in ``R0``
                  with 10 and 12 um channels and the queue SRAMs as facing pairs
chains            Each chain runs from its ``scan_in`` to its ``scan_out`` without
                  a branch, the core's four hold 1,500 to 2,500 flops within 2%
                  of each other, every flop is a scan flop in one chain, and no
                  chain ends on a synchronizer's first stage
spares            Groups hold 2.5% to 3.5% of the cell area, each with the cells
                  above, inputs on tie cells and flops on the ungated clock, and
                  every row lies within 25 um of a group
supply_pins       VDD and VSS pins are on M6 (core) or M9 (top)
routing_layers    The flow's signal and clock layers end at the level's top layer
                  in its limits, and no pin lies above it
================= ===============================================================

The placed core and the placed top pass every item (run R08). A DEF of the core with ``ch_valid`` moved
to the south edge fails ``pin_sides``:

.. code-block:: text

   check pin_sides: FAIL, ch_valid on south, wanted north
   floorplan: 7 passed, 1 failed

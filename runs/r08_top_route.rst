R08 Top from placement to GDS
=============================

The top was taken from placement through its clock trees, repair, routing,
fill and streaming for the first time, on the routed core's views of R07
(``make final-top``, 8 threads). Three faults decided the run: the spare
share, a tree walk that stopped early, and the supply drop in the north band.

Spare cells and rows
--------------------

With rows over the whole band and both channels, 66 spare groups were needed
to keep every row within 25 um, 8.5 to 11% of the top's cell area (R02). Rows
are now kept only where the top's logic goes: a 16 um strip along the band's
foot, the queue channels, the horizontal channel and the vertical channel
south of it. The kept rows cover 9,805 um2, which the top's planned cells fill
to 18%. The output buffer SRAM was turned from ``MY`` to ``R0``, since in
``MY`` its pins faced the die edge 0.5 um away.

================================ ===================== =====================
Figure                           R02                   R08
================================ ===================== =====================
Spare groups                     66                    25
Spare share                      8.5 to 11%            2.7% of the routed
                                                       cells (own check)
Furthest row point from a group  23.4 um               22.5 um
================================ ===================== =====================

Clock trees
-----------

The decoder clock's tree takes the four partition clock pins as sinks whose
latency inside is given by the partition's view (320 ps at SS, 121 ps at FF).
The SRAM clock pins are hung on the register tree after it is built, as in the
core. In the first build with the final core views the SRAMs were clocked
390 ps early:

.. code-block:: text

   clk_dec tree: 47 buffers and inverters, 21 ungated leaves
   u_llr_queue.u_ram0.u_ram: copy of clkbuf_9_7_0_clk_dec (BUFx2_ASAP7_75t_R), leaf 276.1 um from the pin
   after repair: setup at SS -517.9 ps, TNS -56793.8 ps; hold at FF -45.6 ps, TNS -12911.7 ps

The tree builder had put a ``CKINVDCx16`` clock inverter at level 4, and the
walk that finds the leaves knew only ``BUF``, ``INV``, ``HB`` and ``ICG``
cells, so it saw 21 of the leaves. With the clock inverters walked:

.. code-block:: text

   clk_dec tree: 277 buffers and inverters, 53 ungated leaves
   u_output_buffer.u_ram.u_ram: copy of clkbuf_leaf_9_clk_dec (BUFx16f_ASAP7_75t_R), leaf 90.0 um from the pin
   after repair: setup at SS -27.5 ps, TNS -82.4 ps; hold at FF 20.0 ps, TNS 0.0 ps
   on the global routes: setup at SS 8.6 ps, TNS 0.0 ps; hold at FF 20.0 ps, TNS 0.0 ps
   detailed route: 0 violations
   on the extracted wires: setup at SS 5.1 ps, TNS 0.0 ps; hold at FF 15.1 ps, TNS 0.0 ps

================================ ===================== =====================
Clock arrival, clock tree stage  Late at SS            Early at FF
================================ ===================== =====================
Top registers, ``clk_dec``       645 to 718 ps         301 to 334 ps
Partition pins                   348 to 374 ps         170 to 188 ps
Partition registers, pin + view  667 to 693 ps         291 to 309 ps
SRAM clock pins                  592 to 689 ps         289 to 324 ps
``clk_tx`` registers             212 to 224 ps         106 to 118 ps
``clk_reg`` registers            238 to 239 ps         107 to 109 ps
================================ ===================== =====================

The partitions' registers come within 18 ps of the top registers' mean at SS.
Repair runs behind the tree and again on the global routes, where the long
links to the south partitions and the SRAM pins were estimated short at
placement. 139 port buffers were added, and every switching port has one.

Supply drop
-----------

The drop was judged with the chip's bumps as sources, a bump every 50 um on
each rail, fed over the M9 strap under its 16 um pad. On the first grid (M8
and M9 straps every 50 um a rail) the north band dropped most:

.. code-block:: text

   OPEN  ir  fail drop/VDD: 2.605 % (at most 2), 18.2 mV at u_output_buffer.u_ram.u_ram (307.952, 387.408)
             fail drop/VSS: 3.1659 % (at most 2), 22.2 mV at u_output_buffer.u_ram.u_ram (307.952, 387.024)

The worst points are the SRAMs and the cells along the north edge, where the
last bump row of a rail lies 23 to 48 um away. Two trial grids were judged in
a build folder of their own (``-D build=build/lead/topir``):

================================ ============= ============= ================
Grid                             SRAM, worst   Cell, worst   Rail
================================ ============= ============= ================
M8 and M9 every 50 um            3.17%         2.63%         VSS
M8 every 25 um                   2.93%         under 2%      VDD, VSS passed
M8 and M9 every 25 um            3.11%         2.17%         VDD, VSS passed
================================ ============= ============= ================

The denser M8 and M9 grid is kept. The remaining miss lies where the north
band's SRAMs draw their current, near the corners of the band that the bump
rows of one rail do not reach; it stays open in the pending list.

Not run or not checked
----------------------

The first whole sign-off of this layout is R09. The drop figures rest on the
SRAMs' estimated power (3 mW and 5 mW) and on their typical-only views. The
tree's balance between the top's registers and the partitions' rests on the
partition views, which are written from the routed core one corner at a time.

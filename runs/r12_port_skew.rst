R12 The core's port registers on an evened-out tree
===================================================

R11 left the partition failing one item, the clock arrival at its port
registers at SS:

.. code-block:: text

   fail port_skew/func/SS/clk_dec: 0.054803 ns (at most 0.05), spare_40_SDFHx1_0/CLK at 0.3634,
        mean 0.3086; 9 of 200 port registers over

Diagnosis
---------

The 200 port registers were listed from the R11 core by the fan-out of every
input and the fan-in of every output, and their clock arrival was read on
sign-off's SS parasitics. Almost all of them stand in one cluster by the
north pins (x = 49 to 93 um, y = 144 to 152 um), and the tree had split that
cluster between two branches below ``clkbuf_2_1__f_clk_dec``:

==================================== ============ ================ ==========
Branch below ``clkbuf_2_1__f``       Leaves       Port registers   Arrival
==================================== ============ ================ ==========
``clkbuf_5_6__f`` (BUFx4), 7_5       132 to 140   104              320 to 327
``clkbuf_5_5__f`` (BUFx3), 7_4       124 to 131   87               370 to 390
==================================== ============ ================ ==========

Both branches have the same depth. Every stage of the late one is slower: a
BUFx3 at level 5 (67 ps against 49 ps), and a leaf buffer that legalization
put 12 um below its sinks in the crowded strip by the pins (68 ps against
46 ps). The tree builder had judged the tree on its own delay model and
reported it balanced:

.. code-block:: text

   [WARNING CTS-0912] The tree of clk_dec has a skew of 45.5 ps, and routing may add 28.6 ps.
   [WARNING CTS-0928] By the timer the registers of clk_dec lie 94.9 ps apart, over all ways and edges,
                      derates included.

The two repairs of R11 had moved single leaves, which fixed nothing at the
cause and met other leaves that the estimate read wrongly. The cause is the
tree as a whole, built on a model that disagrees with the timer by a factor
of two.

Fix
---

After the banks are hung on the tree, the clock-tree stage reads the
constraints again with the tree built and evens the tree out on the timer
(the router's own repair, as a hook in ``tools/``), to a skew limit of 40 ps
(``clock_even_skew``), below the 50 ps that sign-off allows the port
registers. Its rounds are kept only where the timer gains. Placement is that
of R11.

Figures
-------

The partition was rebuilt from the same netlist and placement, and the sign-off
command was run on its clocks and timing checks alone
(``--only clocks,timing``).

================================ ================ ================
Figure                           R11              R12
================================ ================ ================
Registers' spread at SS, flow    89.4 ps          53.9 ps
Port registers from mean, SS     54.8 ps          17.3 ps
Port registers from mean, FF     27.1 ps          15.6 ps
Setup at SS, sign-off            +36.6 ps         +36.6 ps
Hold at FF, sign-off             +13.3 ps         +13.0 ps
Clock slew at TT                 43.4 ps          40.2 ps
Cells (own utilization check)    6,710 um2        6,631 um2
Utilization                      54.02 %          53.7 %
Spares' share                    3.21 %           3.25 %
================================ ================ ================

Fewer hold buffers were needed once the port registers stood near their
mean, which also brings the core's own utilization check under its 54%. The
sign-off command then reported the pending row as empty:

.. code-block:: text

   fail pending/port_skew/func/SS/clk_dec: nothing fails under the pending row
        ldpc_core:clocks:port_skew/func/SS/clk_dec: remove the row

The row and the utilization row were removed. With the chain openings of the
next section the partition was built and timed once more: port registers
21.8 ps from their mean, setup +37.8 ps, hold +10.5 ps, utilization 53.9% and
spares 3.23%.

The top on the new partition views
----------------------------------

The top was rebuilt on the partition's new views and timed by the sign-off
command alone (``--only clocks,timing``). Setup rose to +18.8 ps, but one hold
check missed:

.. code-block:: text

   fail hold/func/FF: -0.000829 ns (at least 0), u_output_buffer.failed[11]$_DFFE_PP_/QN to
        u_output_buffer.gen_core[1].entry0[64]$_DFF_P_/SI; 1 of 7325 endpoints miss

The flow read +19.1 ps on the same check. Timed in one session on each file,
the flow's extraction and sign-off's gave the same launch path within 12 ps,
but sign-off's put the capture clock 32 ps later, behind a clock gate and two
BUFx2 stages. Sign-off's file holds the same total resistance and capacitance
on these nets, cut into fewer and larger pieces. Extracting again with the
kit's via resistances on the cut layers changed no figure, so the difference
was not from the vias and that change was not kept. Hold is now repaired on
the routed wires to the same 20 ps margin as at placement, ahead of the
route repair's rerouting.

The same rebuild takes the placement regions and chain openings of the
floorplan description (sections "Pins" and "Scan and spares" of the top).

================================ ================ ================
Figure, top                      R11              R12
================================ ================ ================
Setup at SS, sign-off            +0.7 ps          +20.7 ps
Hold at FF, sign-off             +13.8 ps         +15.1 ps
Setup at SS, flow, extracted     +15.9 ps         +26.7 ps
Hold at FF, flow, extracted      +11.2 ps         +19.9 ps
Hold buffers added on the routes 0                1,548
Port paths over 40 um            1,279            768
================================ ================ ================

The figures of R12 come from trial builds in the working folder at eight
threads, on the commits that the record names. The clean run after them is
the one that signs off.

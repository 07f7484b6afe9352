R05 Floorplan fix for the core's detailed routing
=================================================

Detailed routing of the core (``NM`` = 5) had stopped in R04 with 237
violations, 234 of them in the channel between banks 0 and 1, at its south
mouth and in the strip between the bank tops and the die edge. Two floorplan
changes were made together, and the core was taken again from synthesis
through detailed routing, fill and streaming in a build tree of its own
(``make route-core BUILD=build/routefix``). The netlist was identical to that
of R04.

Changes
-------

The control fence keeps its west 26 um of the middle band but now ends 10 um
below the band's north edge, at y = 99.2 um instead of 109.2 um. The mouth of
the bank 0 and 1 channel, where the violations of R04 lay between y = 106 and
111 um, is then left to free placement, as the mouth of the bank 2 and 3
channel always was. The fence holds the same 3,711 cells (754.5 um2), which
now fill 52% of it instead of 44%.

M2 to M4 are blocked over each north pair between the bank tops and the die
edge, after the power grid is built. The top rail of the channel rows and its
vias to M5 reach into that strip, so over the channel rows the blockage
starts 0.096 um above the core edge and reaches 0.096 um past the row ends.
Moving the north banks down was not chosen. A strip one or two rows wider
would still lie inside the 1.08 um halo and hold no row, and the faults of R04
in the strip sat at the top of the bank 0 and 1 pin columns (x = 15.6 to 17.3
and 31 to 32 um), while the north-east pair, with the same strip, had one. The
strip only took the wires that the channel below could not.

The geometry of the blockage took three runs. The first blockage covered the
whole pair from the bank tops and overlapped the rail and its vias. The second
started 0.036 um above the core edge over the channel and left M4 spacing
faults to the via pads and a 1 nm overlap at one rail end. Both routed with no
counted violation, but the router set aside the faults between supply and
blockage:

.. code-block:: text

   [WARNING DRT-9916] 10 violation(s) among cells, or of supplies at pads, fill and blockages, are not counted (first: Short on M2); check_drc lists them.

``drt::check_drc`` on the powered floorplan (stage ``4_power``) finds the
same faults before any routing: 10 with the first blockage, 6 with the
second, and none with the blockage as it now stands.

Results
-------

================================ =========================== ===========================
Figure                           R04                         R05
================================ =========================== ===========================
Control fence                    (0.5, 43.7) (26.5, 109.2)   (0.5, 43.7) (26.5, 99.2)
Fence filled                     44%                         52%
Setup at SS, placed              +41.8 ps                    +63.4 ps
Trial route, tightest            128% at (18.2, 108.3)       116% at (29.6, 106.0)
Trial route, die above 100%      2.1%                        1.7%
Clock tree skew (tree builder)   85.6 ps                     48.2 ps
Hold buffers after the tree      5,364                       5,709
Standard cells, repaired         43,251                      43,181
Global route, M2 to M5           25.1%, no overflow          24.7%, no overflow
Global route, tightest           135% at (18.2, 108.3)       117% at (29.6, 107.2)
Global route, die above 100%     3.0%                        2.5%
Guides in the mouth, M2 to M5    14,012                      10,770
Guides in the strip, M2 to M5    276                         0
Setup at SS, global routes       +12.9 ps                    +10.4 ps
Hold at FF, global routes        +13.6 ps                    +6.7 ps
Detailed routing                 237 after round 12          0 after round 10
Routing time, 8 threads          28 min                      under 1 min
Setup at SS, extracted           \-                          +29.0 ps
Hold at FF, extracted            \-                          +8.5 ps
================================ =========================== ===========================

The guides are the global router's, counted where the centre of a guide lies
in the mouth (x = 15 to 33.5 um, y = 100 to 110.3 um) or in the strip above
the north-west pair. The tightest spot of the global route moved from the
west side of the mouth, over the old fence corner, to the pin edge of bank 1
at its east side, and fell from 135% to 117%.

.. code-block:: text

   [INFO GRT-9011] Tightest area (29.6, 107.2) (31.9, 109.4) um: 117% of what detailed routing can fill; 2.5% of the die is above 100%.
   global route: no overflow
   on the global routes: setup at SS 10.4 ps, TNS 0.0 ps; hold at FF 6.7 ps, TNS 0.0 ps
   detailed route: 0 violations
   on the extracted wires: setup at SS 29.0 ps, TNS 0.0 ps; hold at FF 8.5 ps, TNS 0.0 ps
   [INFO DRT-9903] check_drc: 0 violations.

The two earlier runs also routed with no counted violation (after rounds 6
and 7, extracted setup +38.9 and +36.5 ps, hold +14.7 and +14.2 ps), so the
route converges on three different placements. The floorplan check passed all
8 items on each placed core. Fill placed 345,951 cells and the GDS was
written.

Not run or not checked
----------------------

IR drop, power, gate simulation and the equivalence of the routed netlist
were not run; the partial sign-off below covers the rest. The hold slack at FF fell from +14.2 to +8.5 ps between the
second and third runs, whose floorplans differ only in the blockage over the
channel rows, so the margin that the repair leaves after routing varies by
several ps from one placement to the next. The routed netlist was not proved
equal to the RTL. The control fence was not tried at other heights, so 10 um
is known to be enough but not to be needed. The figures of the floorplan
description at ``NM`` = 6 were not rerun.

Partial sign-off of the routed core
-----------------------------------

The sign-off command was run on this layout (``make final-core``, copied to
the paths that ``signoff/ldpc_core.toml`` names) for placement, macros, grid,
routing, antenna, slack, clocks, electrical, corners, parasitics, DRC and LVS.
Placement, macros, grid, routing, antenna, slack, clocks, corners, DRC and LVS pass
(the kit has no antenna rules, and its LVS traces metal to the cells' pins
without extracting devices). Two checks stay open:

.. code-block:: text

   fail slew/func/SS: 18 pins over; worst u_lane2.node_result[43]$_DFF_P_/SE 0.3352 ns (at most 0.32)
   fail port_buffers: 1 ports meet logic with no buffer or pad between: cfg_req
   fail SS: 8 of 43429 loaded nets have no or partial parasitics (unrouted or open?): bank_clock_0, bank_clock_1, ...

The slew misses are on the scan-enable pins of one lane's registers, which
the flow's repair after the tree does not yet cover, and ``cfg_req`` needs
its input buffer back after the tree. The eight bank clock nets, hung on the
register tree after clock tree synthesis, lack parasitics although the router
reports them routed; their cause is not found yet. Both stay in the pending
list.

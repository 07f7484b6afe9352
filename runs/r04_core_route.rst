R04 Clock tree and routing of the core
======================================

The placed core (``NM`` = 5) was taken through the new stages 11 to 15 and
streamed to GDS: clock tree, repair at SS and FF behind the tree, global
routing on M2 to M5, detailed routing on eight threads, fill and the final
DEF, netlist and GDS. The run used a build tree of its own
(``make final-core BUILD=build/route``), in which synthesis and placement
were repeated and gave the placed core of R02 again. A second complete run
from the same scripts gave a byte-identical DEF.

Clock tree
----------

The banks' clock pins are taken off ``clk_dec`` before the tree is built and
hung on the register tree after it, each on its own copy of a tree buffer two
levels above the nearest ungated leaf. The first try hung them on copies of
the leaf drivers and bounded the tree at 30 ps. Its repair needed 6,599 hold
buffers, 328 of them in the mouth of the channel between banks 0 and 1, and
global routing ended with 16 gcell edges of M4 over capacity there (139% of
what detailed routing can fill). Clocking the banks earlier and bounding the
tree at 60 ps, as the tree builder proposed, cut the hold buffers to 5,364 and
the route had no overflow. The paths into the banks had 121 ps of setup to
spare and those out of them 444 ps, so the earlier bank clock costs nothing.

The stage measures the latency at every clock pin itself, late at SS and early
at FF, derates included:

=============================== ============ ============ ==========
Clock pins                      Count        SS (ps)      FF (ps)
=============================== ============ ============ ==========
Registers, all                  8,748        318 to 410   146 to 184
Registers behind a clock gate   6,008        mean 339.1   mean 155.0
Registers on the free tree      2,740        mean 334.7   mean 154.8
Banks                           8            257 to 353   131 to 158
=============================== ============ ============ ==========

The gated branches are balanced against the free tree to 4.4 ps in the mean
at SS, but they spread over 88 ps against 47. The tree builder's own lines:

.. code-block:: text

   [INFO CTS-0901]  Latency 303.1 - 388.6 ps, skew 85.6 ps, largest slew at a register 58.2 ps, wire 20988 um
   [WARNING CTS-0927] clk_dec reaches a clock gate or divider 228.1 ps before its last register.

The skew of 85.6 ps is over the 60 ps asked for. The tree has 752 buffers.

Repair, routing and fill
------------------------

========================== ============ ============ ============ ============
Figure                     Placed       Tree         Repaired     Routed
========================== ============ ============ ============ ============
Standard cells             36,872       37,584       43,251       43,251
Utilization                51.5%        52.0%        53.8%        53.8%
Setup at SS (ps)           +41.8 ideal  +3.5         +34.1        +12.9 (GR)
Hold at FF (ps)            \-           -48.0        +20.0        +13.6 (GR)
Hold TNS at FF (ps)        \-           -4,864       0            0
========================== ============ ============ ============ ============

Utilization counts cells, taps and banks over the core of 23,009 um2. Setup
and hold in the last column are on global-route estimates, since extraction
refuses a layout with shorts. Global routing used 25.1% of the M2 to M5
tracks, with no overflow, and 3.0% of the die above what detailed routing can
fill (135% at most, at 18.2, 108.3 um). Fill placed 347,020 fill cells, of
every threshold voltage, since a row of LVT cells takes LVT fill only.

Detailed routing did not converge. It stopped by itself after 12 rounds and
31 minutes with 237 violations (125 shorts, 86 end-of-line, 12 cut spacing,
7 metal spacing, 5 corner spacing, one open and one dead end):

.. code-block:: text

   [WARNING DRT-9910] 237 violations are left after 12 rounds; this call does not close the route.
   [INFO DRT-9984] Why: the count falls too slowly to reach 0.

Cause
-----

234 of the 237 violations lie in the channel of the north-west bank pair
(banks 0 and 1), in two places:

======================================== ==========
Place                                    Violations
======================================== ==========
South mouth (x 15 to 35, y 105 to 115)   153
Strip above the banks (y 152.3 to 152.8) 81
Rest of the die                          3
======================================== ==========

The south mouth is where the trial route of R02 was already tightest, and
where the control fence (the west 26 um of the middle band) meets the bank
pins of banks 0 and 1. The north-east pair has the same channel without a
fence below it and routed clean. At the north end, wires from the top of the
bank pin columns escape through the 0.56 um between the bank tops and the die
edge, where no row lies, and break the spacing rules there.

The fix belongs to the floorplan, not to routing settings: keep the control
fence clear of the north-west channel mouth, and either block M2 to M4 in the
strip above the north banks so that global routing counts it as closed, or
move the north banks down from the die edge. Neither was tried here.

Partial sign-off
----------------

``signoff run signoff/ldpc_core.toml --only slack,electrical,clocks,routing,placement``
on the routed DEF:

============ ========== ====================================================
Check        Verdict    Lines
============ ========== ====================================================
slack        passed     setup +38.7 ps at SS, hold +14.8 ps at FF, +36.8 at SS
clocks       passed     latency 292 ps at SS, skew 84.5 ps, clock slew
                        41.9 ps, port skew 13.7 ps
placement    passed     43,251 cells, 53.8%
electrical   open       16 pins over the slew limit at SS, worst
                        ``rebuffer69/A`` 0.447 ns against 0.32; ``cfg_req``
                        meets logic without a buffer
routing      open       267 router violations and one open (``net2244``)
============ ========== ====================================================

Slack, clocks and placement pass all their own items, and fail only because
their rows in the pending list no longer cover a failure. Sign-off's slack is
on its own extraction and is 26 ps better in setup than the global-route
estimate.

Not run or not checked: DRC and LVS of the GDS, antenna, grid, IR drop and
power. The repair after the tree ran no design repair, which is the likely
cause of the slew misses. The time limit of detailed routing was not reached,
so the path that ends a route by time is untested. The routed netlist was not
proved equal to the RTL.

R07 First whole sign-off of the core
====================================

The core was rebuilt from synthesis to GDS with design repair after the tree,
input buffers where a port meets logic and the bank clock buffers named apart
from their nets (``make final-core views-core``, 8 threads), and the sign-off
command was run on it whole, twice. The first run judged every check for the
first time and found four real faults. The second run, after their fixes,
left one.

First run
---------

.. code-block:: text

   OPEN  structure    fail unread_input: 18 unread inputs not listed under [[allow]] what = "unread_input": cfg_wdata[14], ...
   OPEN  electrical   fail slew/func/SS: 63 pins over; worst u_loader.g_slot[1].slot[30]$_DFF_P_/SE 0.3253 ns (at most 0.32)
   OPEN  ir           fail drop/VDD: 9.273 % (at most 1), 64.9 mV at u_bank0.u_ram (8.9, 131.424)
                      fail drop/VSS: 29.896 % (at most 1), 209 mV at u_bank4.u_ram (8.9, 21.36)
   OPEN  record       error run: runs/signoff.csv has no row for ldpc_core

Parasitics, which had failed on the routed core of R05, passed: the eight bank
clock buffers had carried the names of their nets, and the timer then read a
node of each net as a pin of the buffer (``pin bank_clock_4:12 not found``)
and dropped the net's wires. ``cfg_req`` now has its buffer, and coverage,
gate simulation, equivalence, crossings and power passed for the first time.

The unread inputs are the upper 18 bits of ``cfg_wdata``. The register port
carries the top's 32-bit word, and the widest core field holds 14 bits, so
they are listed under ``[[allow]]`` with that reason.

The drop was measured with nine feed points a rail on the M6 straps, one at
the strap nearest each bump of a 50 um array. A partition is fed by the top's
M7 straps, which land on every one of its M6 straps every 10.8 um, so nine
points stood for a chip that has no grid above the partition. The partition is
now fed over its M6 pins, as the sign-off command does by default, and the
drop from the bumps to those pins is the top's own (R08).

Second run
----------

.. code-block:: text

   PASS  ir           VDD 0.96 %, VSS within the limit; fed over 84 and 87 pin shapes on M6
   OPEN  electrical   fail slew/func/SS: 48 pins over; worst u_lane2.node_result[43]$_DFF_P_/SE 0.3356 ns (at most 0.32)
   SIGNOFF FAIL ldpc_core (not signed off): 25 passed; failed: ir; open: electrical

``ir`` failed only because its pending row was still listed. The slew misses
did not move with a 10% slew margin in the design repair after the tree. The
48 pins hang on one branch of the scan-enable tree (``rebuffer247``). At
placement the branch was estimated at 49 ps at the inverter's output and
passed every repair, and on the routed wires the sign-off timer read 335 ps.
Design repair on the extracted wires of the routed core found that branch and
three more nets, added two buffers and rerouted seven nets with no violation,
and the SE pin came to 80.5 ps. This repair is now the flow's stage
``15_route_repair``. Setting the cut resistances before extraction was tried
and left the parasitics identical, so it was dropped.

================================ ================= ================= ==================
Figure                           R05               R07, first run    R07, second run
================================ ================= ================= ==================
Setup at SS, sign-off            \-                +55.3 ps          +48.8 ps
Hold at FF, sign-off             \-                +10.4 ps          +8.9 ps
Power, bench workload            \-                60.8 mW           60.8 mW
Cell area                        \-                6,685.8 um2       6,693.7 um2
Slew misses at SS                18                63                48
Static drop, VDD and VSS         \-                9.3%, 29.9%       0.96%, under 1%
Checks passed                    10 of 12 run      17                25
================================ ================= ================= ==================

Not run or not checked
----------------------

The DRC deck ran on 52 of the die's 256 windows, as the command chooses, and
its 18,064 markers in rules that stock blocks also break were not judged. The
banks have a typical view only, so every path through them, their power and
the drop at their pins are estimates.

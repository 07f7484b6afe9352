R02 Placement of both levels
============================

Both levels were taken through floorplan, power grid, scan swap, spare cells,
global placement, scan stitching and placement with timing repair at the slow
corner, first with the list length at 6 and then at 5. The flow reads the
synthesized netlist, derives the core outline from its area at 54% with scan
flops at their scan size plus 15%, and places the top on the core's abstract.

==================== ============ ============ ============ ============
Figure               Core, NM 6   Core, NM 5   Top, NM 6    Top, NM 5
==================== ============ ============ ============ ============
Netlist cells        41,284       32,939       8,048        7,958
Placed cells         46,770       36,872       13,453       12,976
Die (um)             160.9 x      152.7 x      333.3 x      316.9 x
                     160.9        152.8        425.0        408.8
Utilization          51.7%        51.5%        7.5% *       6.1% *
Worst setup (ps)     +43.8        +41.8        +29.9        +75.6
TNS (ps)             0            0            0            0
Scan chains          4 x 2,461    4 x 2,187    4            4
Spare groups         33, 3.1%     42, 3.01%    66, 8.5-11%  66
==================== ============ ============ ============ ============

(*) Of the rows left by the partitions and SRAMs.

Slacks are at SS with scan flops, clock gates, 5% OCV, the SRAMs at 10% and
30 ps of setup uncertainty, with ideal clocks, after repair. The worst core
paths run inside the lanes, from the check-node result into the posterior
update. A trial global route of the NM 6 core used 26.3% of the tracks with
2.6% of the die over capacity (peak 125%), and the top 6.6% with 1.0% over.

The placer and repair are multi-threaded and do not repeat exactly: repeated
core runs at NM 6 gave between +33 and +51 ps.

What the runs decided:

* Fencing the spill and write registers into the bank-pair channels put 35%
  of the die over routing capacity, and fencing the lanes also raised
  congestion, so both are left to the placer. The control logic is fenced at
  the west end of the middle band, and the 190 link registers along the north
  edge by the pins.
* ASAP7 has no MUX2 cell; each spare set holds an AO22 that makes a mux with
  one of the group's inverters.
* At the top the two spare rules conflict: keeping every row of the north band
  and the thin channels within 25 um of a group needs 66 groups, 8.5 to 11% of
  the top's small cell area, against the 3% of the specification. The check
  stays failing at the top (pending row) until the top's placeable area is
  cut to what its logic needs.

Not run: clock trees, hold, detailed routing, IR drop and the power grid's via
rules. The top is timed against an ideal-clock timing model of the placed core.

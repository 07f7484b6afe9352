R15 Every port registered beside its pin, and the top's spare share
====================================================================

R13 left two of the project's own checks failing at the top:

.. code-block:: text

   ports reach: FAIL, 768 port paths longer than 40 um from the pin, the farthest 421.5 um
   spares share: FAIL, spares are 2.84 % of the other cells' area, allowed 3.0 to 3.5 %

Diagnosis
---------

The ports check groups the misses by port. The LLR input met the queue's
gather registers up to 133 um from its pins, and ``llr_first``,
``llr_valid`` and ``reg_req`` met logic before any register, so no placement
could fix them. The register port and the ``clk_dec`` and ``clk_reg`` reset
synchronizers stood 75 um or more below their pins, because the band kept no
rows within 75 um of the north edge. Scan chains 0 to 15 ran from the south
scan pins straight to the partitions' scan pins (up to 422 um), and the ends
of chains 18 and 19 lay 320 and 472 um from their pins, since every flop of
those two clocks stands far from the south edge.

The spare share fell short because the hold repair on the routed wires added
1,548 buffers after the groups were sized for a growth of 1.60.

Fix
---

- RTL after freeze (the plan's section "RTL freeze"): a two-entry input slice
  between the ``llr_*`` ports and the queue, pin registers for the register
  port's inputs, and one register at each end of chains 0 to 15.
- Floorplan: a strip of rows 10.8 um deep along the north edge in the two pin
  stretches, placement regions for the input slice with the ``clk_dec``
  reset, for the register port with the ``clk_reg`` reset, and for the scan
  port registers at the south pins. Each region now also holds the cells
  between its pins and their registers, which synthesis names by number and
  the register patterns missed.
- Scan: chain 18's pins beside the sample bus, chain 19's among the register
  pins, and the flops beside the shared pins of chains 16 and 17 dealt out
  between those two chains before the rest is split by x.
- Spares sized for a growth of 1.75.

Trials
------

Every trial is a run of the top alone on the R13 core's views, from the same
core, on the working build (``make final-top``), with the own checks on the
final layout.

===== ============================================== ========== ======= ========== ==========
Trial Change                                         Ports      Spares  Flow setup Flow hold
                                                     farthest   share   (SS)       (FF)
===== ============================================== ========== ======= ========== ==========
R13   (signed-off top)                               421.5 um   2.84 %  +26.7 ps   +19.9 ps
a     RTL, north strip, regions, scan pins           30.9 um    3.37 %  +69.4 ps   +20.2 ps
b     ``llr_ready`` gated by the reset (review T-5)  199.1 um   3.45 %  +69.4 ps   +11.8 ps
c     Regions hold the cells between pins and        29.8 um    3.47 %  +58.8 ps   +20.3 ps
      registers, chains 16 and 17 share the flops
      by their pins
d     As c, spare growth 1.70                        29.8 um    3.62 %  +92.4 ps   +11.9 ps
e     As c, regions clipped to the core and the scan 29.8 um    3.45 %  -3.8 ps    +20.0 ps
      registers in the output slice's region
===== ============================================== ========== ======= ========== ==========

In b the reset gate of ``llr_ready``, which synthesis names by number, was
placed 44 um from its pin, the gates behind ``out_ready`` 47 um from theirs,
and chain 16 took no flop near its pins when the domain was split by x; c
cures all three. The spare share does not follow the growth: d has fewer
groups' cells but fewer hold buffers too (the other cells' area ranges from
2,631 to 2,943 um2 over these trials), so it lands over 3.5%. In e the output
slice's flops came out on a branch of the tree 125 ps ahead of the reference
register, and ``out_ready`` missed setup, so c is kept.

Trial a was run through the sign-off command on its own folder (all checks
but the sources', ``levels`` and ``record``): setup +77.0 ps, hold +14.1 ps,
equivalence, rtl, crossings, clocks, IR, LVS and DRC pass. Its placement
check stopped inside OpenROAD's ``check_placement``:

.. code-block:: text

   RESULT 1 vector::_M_range_check: __n (which is 1509) >= this->size() (which is 946)

The same database with the two north regions removed gives no error, and each
north region alone gives it, so the regions in the north strip set it off.
The regions serve placement and legalization only, so the top's fill stage
now drops them before the final database is written, and the final layout is
checked for legality without them.

Flat timing across both levels on trial a (``make flat-timing`` on its
sign-off parasitics) passes in every mode and corner: func at SS setup
+36.0 ps (R13 +2.9 ps), hold +28.4 ps; func at FF hold +10.5 ps.

The scan shift simulation of all 20 chains passes on the placed netlists, and
a copy of the chain table that claims two registers at the input of chain 0
makes it fail (``u_core0.scan_in[0] carries no scan_in, not scan_in[0] 2
cycles late``). The floorplan check traces chains 0 to 15 through both
registers; before it did, it failed the same layout with ``3620 of 3652 scan
flops are in chains``.

The figures of the kept configuration come from the clean run R16.

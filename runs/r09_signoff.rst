R09 Whole sign-off of both levels
=================================

Both levels were built from synthesis to GDS with the flow as committed
after R08 (``make final-core views-core``, then ``make final-top`` on the
routed core's views, 8 threads), the sign-off command was run whole on each
level with ``--record``, the partition first, and then the project's own
checks ran on the final layouts and netlists. The partition is signed off;
the top is open on its supply drop, and flat timing misses by 1.6 ps.

Partition
---------

The core was judged once more after the routed-wire repair stage of R07 and
the name fix of the walk through the clock tree, which left its layout
unchanged (the final DEF, netlist and views are byte-identical).

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  ir           VDD 0.964 %, 6.75 mV; fed over 84 and 87 pin shapes on M6
   PASS  mutants      30 of 30 drawn, 20 of 20 in control logic caught
   PASS  coverage     lines 99.7 %, branches 99.6 %
   figures: ... power_mw=60.85 period_ns=1 setup_slack_ns=0.048806 hold_slack_ns=0.008937 timed_endpoints=35854
   SIGNOFF PASS ldpc_core: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Top
---

The first whole run of the routed top (before the top's routed-wire repair
stage) failed electrical on one net: ``u_core1/cfg_wdata[28]`` at 0.468 ns
against 0.32 ns at SS, a register-port bit that the partition does not read
but that still runs to it. Design repair on every routed net also rebuffered
194 nets into the partitions for sharper edges and cost 40 ps of setup in a
trial build, so the stage ``14_route_repair`` repairs only the nets that the
timer finds over their limits; it added four buffers and left setup and hold
unchanged. A second whole run then read ``u_core1/cfg_addr[2]`` at 0.3255 ns
against 0.3197 ns, where the flow's timer gave 0.312 ns, so the stage now
repairs every net within 10% of the limit (three nets, eight buffers). The
run below is on that layout.

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed; the deck ran on 263 of the die's 1312 windows
   PASS  levels       1 of 1 items passed
   OPEN  ir           fail drop/VDD: 4.7337 % (at most 2), 33.1 mV at u_core0 (76.932, 74.913)
                      fail drop/VSS: 2.0287 % (at most 2), 14.2 mV at llr_data_44__port6587 (29.943, 407.7)
   figures: ... power_mw=287.07 period_ns=1 setup_slack_ns=0.004219 hold_slack_ns=0.015222 timed_endpoints=14853
   SIGNOFF OPEN ldpc_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

The top's drop has two parts. The sign-off command applies each partition's
power from its own run (60.8 mW) at one node of the instance, at its centre
(``u_core0 (76.932, 74.913)`` is the only node of the instance in
``ir/VDD.voltage.csv``), so the grid carries the whole partition's current to
that point through the abstract's M6 pins. That figure is not the drop at the
partition's pins, where the top's grid lands on 84 M6 straps. The VSS figure,
14.2 mV against 14.0 mV, is at an LLR input pin on the north edge, which lies
48 um from the last VSS bump row (R08).

Own checks
----------

================================== ================================================= ========
Check                              Result                                            Verdict
================================== ================================================= ========
Flat timing, func at SS            setup -1.6 ps (TNS -1.8 ps), hold +30.3 ps        miss
Flat timing, shift at SS           setup +311.5 ps, hold +30.3 ps                    pass
Flat timing, func at FF            setup +190.8 ps, hold +8.9 ps                     pass
Flat timing, shift at FF           setup +665.7 ps, hold +8.9 ps                     pass
Scan shift, 20 chains, final       lengths and polarities as tabled, resets          pass
netlists                           released and asserted
Four-state, RTL and final          control outputs known after reset, bring-up       pass
netlists                           order
Four-state, top netlist, 8-cycle   ``reg_ack`` unknown                               miss
power-up decoder reset
Utilization (DR-9)                 53.9%, 151.6 x 151.7 um                           pass
SLVT share                         core 4.5%, top 6.7%                               pass
Spare cells                        core 2.74%, 22.3 um; top 2.68%, 22.5 um; every    pass
                                   spare flop on an ungated leaf and in a chain
Channels                           10.008 and 11.964 um; track use within the free   pass
                                   tracks
Clock tree report                  every register and macro clock pin reached        pass
================================== ================================================= ========

The flat miss is the path from ``out_ready`` to
``u_output_buffer.send_slot[1]``. Flat, the constraints' port budget counts
from the mean clock arrival over every register of the block, the
partitions' 34,000 included, which lies later than the mean over the top's
own registers that the top's run uses; the same path has +5.1 ps there. A
trial that raised the top's setup repair margin from 5 to 15 ps read -8.5 ps
flat, since repair moved other paths, and was not kept. Hold inside the
partition is +8.9 ps at FF both alone and flat.

Not run or not checked
----------------------

``make signoff`` was not run as one command from a clean checkout: its steps
were run one at a time in the build folder (the layouts, then the sign-off
command on each level, flat timing, the own checks, the scan shift and the
four-state runs), with the commands that the target calls. The DRC deck ran
on a sample of each die's windows, as the command chooses.
The SRAMs have typical views only, so their paths, power and drop are
estimates. The top's own LEF and Liberty views are not written. Scan capture
and hold on the scan links were not simulated.

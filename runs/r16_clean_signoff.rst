R16 Every check passing from one clean make signoff
===================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran as one command (5,916 s)
in a fresh clone of commit ``ced4bb0`` with an empty build folder. It built
both levels from synthesis to GDS, ran the sign-off command on the partition
and then on the top, and then every own check, the scan shift, the four-state
runs, the unit bench and the hand-off views, and ended

.. code-block:: text

   make signoff: every step passed

The final DEF of the partition equals R13's, and the top's equals that of
trial c of R15, built in another folder at the same thread counts. A first
clean run of commit ``e6e8aae`` was stopped in its partition sign-off, after
CI's run of the same commit had failed the sign-off design check on 13 bench
runs (at most 12); ``ced4bb0`` moves the two new tests behind ``framing`` and
changes nothing else.

Sign-off command
----------------

.. code-block:: text

   SIGNOFF PASS ldpc_core: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ldpc_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

``lock`` is not applicable in a clone outside the project's tree, where the
locked limits can't be found; CI's runs compare them. ``record`` wrote the
run's figures to ``runs/signoff.csv``.

================================= ================= =================
Figure                            ldpc_core         ldpc_top
================================= ================= =================
Setup at SS                       +37.8 ps          +58.8 ps
Hold at FF                        +10.5 ps          +19.6 ps
Port registers from their mean    21.8 ps           17.7 ps
Clock slew at TT                  41.5 ps           42.4 ps
Static drop, VDD and VSS          0.34%, 0.41%      1.51%, 1.31%
Cells, synthesized and placed     32,931, 43,369    9,490, 21,336
Cell area                         6,675 um2         2,957 um2
Power                             60.4 mW           287.6 mW
Die area (goal)                   23,337 um2        129,531 um2
Throughput, longest iteration     \-                926.9 Mb/s, 623
Lines and branches covered        99.7%, 99.6%      100%, 100%
Mutants caught                    30 of 30, 20/20   30 of 30, 20/20
================================= ================= =================

Own checks
----------

======================================== =================================================== =======
Check                                    Result                                              Verdict
======================================== =================================================== =======
Flat timing, func at SS                  setup +36.0 ps, hold +22.1 ps                       pass
Flat timing, shift at SS                 setup +297.1 ps                                     pass
Flat timing, func and shift at FF        setup +254.8 ps, hold +10.5 ps                      pass
Drop at the partition pins, shared load  VDD 1.083 %, VSS 1.536 %; with the partition's      pass
                                         0.413 %: 1.495 % and 1.949 %
Scan shift, 20 chains, final netlists    resets released and asserted                        pass
Four-state, RTL and both final netlists  8-cycle resets, each order and a late ``clk_reg``   pass
Unit bench, second spill register        bypass reached                                      pass
Utilization                              core 53.9 %; top 10.5 % of what the macros leave    pass
SLVT share                               core 2.3 %, top 2.8 %                               pass
Spares, core                             3.23 %, 22.3 um                                     pass
Spares, top                              3.47 %, 23.0 um                                     pass
Channels, clock tree                                                                         pass
Ports                                    every port's first register within 26.3 um          pass
======================================== =================================================== =======

Against R13, the top's setup rose from +20.7 ps to +58.8 ps and flat timing
in func mode at SS from +2.9 ps to +36.0 ps, because the LLR and register
ports now meet registers at their pins (R15). The top's synthesis gave 1,111 more
cells (9,490 against 8,379), yet it placed and routed 21,336 cells against
21,699, since fewer hold buffers were needed. The hand-off views of both levels pass their own
check; the top's clock-to-output at SS is 680 to 967 ps on ``clk_dec``.

CI's test command passed on a clean clone of ``ced4bb0`` in 1,136 s on 8
threads, with an empty home folder.

Not run in R16: anything of B0 (``make signoff`` does not build it) and the
layout XOR.

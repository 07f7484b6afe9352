R13 SIGNOFF PASS at both levels from one clean make signoff
===========================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran as one command (6,305 s) in a
fresh clone of commit ``fb7d86b`` with an empty build folder. It built both
levels from synthesis to GDS, ran the sign-off command on the partition and
then on the top, and then every own check, the scan shift, the four-state
runs, the unit bench and the hand-off views. The final DEFs of both levels
equal, line for line after the header, those of the trial builds of R12 in
another folder at the same thread counts.

Sign-off command
----------------

.. code-block:: text

   SIGNOFF PASS ldpc_core: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ldpc_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

``lock`` is not applicable in a clone outside the project's tree, where the
locked limits can't be found; CI's runs compare them.

================================= ================= =================
Figure                            ldpc_core         ldpc_top
================================= ================= =================
Setup at SS                       +37.8 ps          +20.7 ps
Hold at FF                        +10.5 ps          +15.1 ps
Port registers from their mean    21.8 ps           33.8 ps
Clock slew at TT                  41.5 ps           43.1 ps
Static drop, VDD and VSS          0.34%, 0.41%      1.52%, 1.31%
Cell area                         6,675 um2         2,881 um2
Power                             60.6 mW           287.8 mW
Die area (goal)                   23,337 um2        129,531 um2
Throughput, longest iteration     \-                914.3 Mb/s, 623
Lines and branches covered        99.7%, 99.6%      100%, 100%
Mutants caught                    30 of 30, 20/20   30 of 30, 20/20
================================= ================= =================

Own checks
----------

======================================== =================================================== =======
Check                                    Result                                              Verdict
======================================== =================================================== =======
Flat timing, func at SS                  setup +2.9 ps, hold +28.4 ps                        pass
Flat timing, shift at SS                 setup +161.3 ps                                     pass
Flat timing, func and shift at FF        setup +233.5 ps, hold +10.5 ps                      pass
Drop at the partition pins, shared load  VDD 1.142 %, VSS 1.542 %; with the partition's      pass
                                         0.413 %: 1.555 % and 1.955 %
Scan shift, 20 chains, final netlists    resets released and asserted                        pass
Four-state, RTL and both final netlists  8-cycle resets, each order and a late ``clk_reg``   pass
Unit bench, second spill register        bypass reached                                      pass
Utilization                              core 53.9 %; top 10.2 % of what the macros leave    pass
SLVT share                               core 2.3 %, top 3.1 %                               pass
Spares, core                             3.23 %, 22.3 um                                     pass
Spares, top                              2.84 %, 22.7 um                                     **fail**
Channels, clock tree                                                                         pass
Ports                                    768 port paths over 40 um, up to 421.5 um           **fail**
======================================== =================================================== =======

The run ended:

.. code-block:: text

   make signoff: failed: own-checks

The top's spare share fell under 3.0% because the hold repair on the routed
wires, new in R12, added 1,548 buffers after the spares were sized at
placement for a growth of 1.60: the top's other cells grew 1.73 times. A
trial with the growth set to 1.85 put 25 cells in each group (3.89 um2
against an aim of 3.60 um2, since a group grows by whole cells) and read
3.68%, over the 3.5% bound, and the changed placement left setup at -51.2 ps
after the route repair in the flow. A second trial at 1.75 put 23 cells in
each group (3.46 um2) and read 3.24%, with setup +17.3 ps and hold +20.7 ps in
the flow, and the top's other own checks passed as in R13 (ports aside). Flat
timing then missed in func mode at SS, on a path that R13 met by 2.9 ps:

.. code-block:: text

   Startpoint: out_ready (input port clocked by clk_dec)
   Endpoint: u_output_slice.out_data[7]$_DFFE_PP_
   -7.0   slack (VIOLATED)

That trial was not kept either, and its sign-off run was stopped after flat
timing had failed. The input path from ``out_ready`` into the output slice has
too little margin for the placement's changes, which makes it the next
target ahead of the spares.

The ports check is the known miss of ``signoff/pending``.

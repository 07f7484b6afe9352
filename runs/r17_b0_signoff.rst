R17 Revision B0 at both levels from one clean make signoff
==========================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran as one command
(12,054 s) in a fresh clone of commit ``22a947b`` with an empty build
folder. It built A0 at both levels from synthesis to GDS, with final DEFs
identical to those of R16, then B0 by ECO on them (``eco-core``, ``eco-top``
and the B0 top's views), ran the sign-off command on the four configurations,
every own check on A0 and B0, the XOR and the hand-off of both revisions, and
ended with the one step that fails as written (see "Layout XOR through M1")

.. code-block:: text

   make signoff: failed: xor

A first clean run of commit ``d9db481`` was stopped in the A0 top's sign-off:
its B0 build had stopped on the B0 top's TT view, which reads the B0
partition's TT view, and ``views-top-b0`` did not yet depend on ``eco-core``
(fixed in ``22a947b``). ``ir-partitions-b0`` came after the run
(``94deabd``) and ran on its build with the committed target.

The B0 mappings were developed on R16's A0 in the development build, where
the same DEFs of both B0 levels came out of a fresh B0 build (3.8 minutes).

Sign-off command
----------------

.. code-block:: text

   SIGNOFF PASS ldpc_core: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ldpc_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN ldpc_core_b0 (not signed off): 23 passed; open: bench, coverage, mutants, gatesim, frozen; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN ldpc_top_b0 (not signed off): 23 passed; open: bench, coverage, mutants, gatesim, frozen, levels; not applicable: lock, antenna, rebuilt, faults, record

Every open item is a row of ``signoff/pending``:

.. code-block:: text

   ldpc_core_b0 frozen layer/M1: 44 changes: _08394_ (VIA12 new at 27.729 75.915), _08410_ (VIA12 new at 23.517 72.585), _08411_ (VIA12 new at  ...
   ldpc_top_b0 frozen layer/M1: 67 changes: _00237_ (VIA12 new at 240.867 402.381), _00238_ (VIA12 new at 226.719 401.715), _03745_ (VIA12 new ...
   ldpc_core_b0 bench run/test=age_b0: BENCH FAIL age_b0: t=78267.000 ns, clk_dec cycle 78267: core 0: no spill stall at a gap of 10 or mor ...
   ldpc_top_b0 levels ldpc_core: build/signoff/ldpc_core_b0/report.json says OPEN

================================= ================= =================
Figure                            B0 core           B0 top
================================= ================= =================
Setup at SS                       +37.8 ps          +31.8 ps
Hold at FF                        +10.4 ps          +4.9 ps
Spares used                       23 gates, 3 flops 33 gates, 4 flops
Nets rerouted                     46                68
Router and DRC violations         0, 0              0, 0
Power                             60.4 mW           287.6 mW
Static drop, VDD and VSS          0.34%, 0.41%      1.51%, 1.31%
Throughput, longest iteration     \-                926.9 Mb/s, 623
================================= ================= =================

The B0 top's power and drop take each partition's power from the B0
partition's own run, which says OPEN; power and drop equal A0's (R16). In
the development build, where the partition's run had failed for want of the
B0 bench, the same top came out at 45.9 mW with its own cells alone. The
top's worst setup path is A0's register read path from ``u_core0``
``cfg_ack`` to ``read_data[3]``, through B0's AO22 (A0: +58.8 ps on its
worst path); its worst hold path runs from ``spill_seen[2]`` to
``read_data[2]``.

Own checks on B0
----------------

======================================== =================================================== =======
Check                                    Result                                              Verdict
======================================== =================================================== =======
Flat timing, func at SS                  setup +32.9 ps, hold +20.4 ps                       pass
Flat timing, shift at SS                 setup +146.0 ps                                     pass
Flat timing, func and shift at FF        setup +254.2 ps, hold +4.2 ps                       pass
Drop at the partition pins, shared load  VDD 1.083 %, VSS 1.536 %; with the partition's      pass
                                         0.413 %: 1.495 % and 1.949 % (after the run, on
                                         its build, with the target of ``94deabd``)
Scan shift, 20 chains, B0 netlists       resets released and asserted                        pass
Four-state, B0 RTL and both B0 netlists  8-cycle resets, each order and a late ``clk_reg``   pass
Tie wires of A0 on V0 and M1             none at either level (``make eco-tie-check``, R16)  pass
Hand-off views of B0                     GDS, LEF, Liberty SS/FF/TT, netlist, SPEF, SDC      pass
======================================== =================================================== =======

The flat timing of B0 against A0 (R16): func at SS setup +32.9 ps against
+36.0 ps, hold at FF +4.2 ps against +10.5 ps; both B0 figures are the
register read path of the top, where B0 adds its gates.

Layout XOR through M1
---------------------

``make xor`` compares the flattened GDS of B0 with A0's, layer by layer.

Layers that hold a shape in either level (the report lists the rest of the
kit's map as empty in both). "through M1" is judged, "above M1" reported,
"flow" is the DEF's region layer, which is no mask. The XOR columns count the
shapes of the XOR of the merged layers.

================= ====== ========== ========= ========= ======== ========== ========== =======
Layer             GDS    Group      Core A0   Core B0   Core XOR Top A0     Top B0     Top XOR
================= ====== ========== ========= ========= ======== ========== ========== =======
well              1/0    through M1 393,468   393,468   0        1,907,228  1,907,228  0
well              1/251  through M1 390,010   390,010   0        1,889,914  1,889,914  0
fin               2/0    through M1 3,936,110 3,936,110 0        19,078,610 19,078,610 0
P_SUB             3/251  through M1 390,010   390,010   0        1,889,914  1,889,914  0
Gate              7/0    through M1 1,149,928 1,149,928 0        5,421,426  5,421,426  0
GCut              10/0   through M1 1,243,659 1,243,659 0        6,003,447  6,003,447  0
Active            11/0   through M1 179,514   179,514   0        801,467    801,467    0
Nselect           12/0   through M1 393,611   393,611   0        1,907,861  1,907,861  0
Pselect           13/0   through M1 393,611   393,611   0        1,907,861  1,907,861  0
LIG               16/0   through M1 1,088,043 1,088,043 0        5,148,850  5,148,850  0
LISD              17/0   through M1 683,261   683,261   0        3,051,619  3,051,619  0
V0                18/0   through M1 2,264,769 2,264,769 0        10,359,889 10,359,889 0
M1                19/0   through M1 1,518,680 1,518,703 0        7,038,883  7,039,002  0
M1                19/251 through M1 788,744   788,744   0        3,695,096  3,695,096  0
M2                20/0   above M1   649,517   649,729   1,425    2,868,175  2,869,251  7,059
M2                20/251 above M1   30,386    30,386    0        133,601    133,601    0
V1                21/0   above M1   2,013,402 2,013,425 277      9,420,755  9,420,874  1,499
V2                25/0   above M1   252,451   252,583   496      1,129,011  1,129,678  2,307
M3                30/0   above M1   511,916   512,293   1,195    2,287,081  2,289,016  5,762
placement_regions 31/0   flow       2         2         0        8          8          0
V3                35/0   above M1   110,916   111,028   298      502,486    503,070    1,460
M4                40/0   above M1   230,306   230,680   863      1,058,832  1,060,742  4,070
V4                45/0   above M1   81,940    82,069    283      388,662    389,303    1,269
M5                50/0   above M1   85,448    85,644    412      449,465    450,629    2,076
M5                50/2   above M1   226       226       0        1,209      1,209      0
M5                50/251 above M1   226       226       0        1,209      1,209      0
V5                55/0   above M1   4,926     4,926     0        43,168     43,243     87
M6                60/0   above M1   2,452     2,452     0        76,359     76,561     218
M6                60/2   above M1   2         2         0        265        265        0
M6                60/251 above M1   171       171       0        941        941        0
SDT               88/0   through M1 723,046   723,046   0        3,224,120  3,224,120  0
SLVT              97/0   through M1 5,625     5,625     0        29,646     29,646     0
LVT               98/0   through M1 23,208    23,208    0        103,629    103,629    0
BOUNDARY          100/0  through M1 393,468   393,468   0        1,907,228  1,907,228  0
DIEAREA           235/0  through M1 1         1         0        5          5          0
M4                40/2   above M1   0         0         0        259        259        0
M4                40/251 above M1   0         0         0        259        259        0
V6                65/0   above M1   0         0         0        216,961    217,019    58
M7                70/0   above M1   0         0         0        38,622     38,709     87
M7                70/2   above M1   0         0         0        53         53         0
M7                70/251 above M1   0         0         0        53         53         0
V7                75/0   above M1   0         0         0        360,360    360,360    0
M8                80/0   above M1   0         0         0        5,346      5,346      0
V8                85/0   above M1   0         0         0        1,009,800  1,009,800  0
M9                90/0   above M1   0         0         0        3,400      3,400      0
M9                90/2   above M1   0         0         0        2          2          0
M9                90/251 above M1   0         0         0        300        300        0
================= ====== ========== ========= ========= ======== ========== ========== =======

Every layer through M1 has an empty XOR at both levels. The check fails both
levels as written, since M1 has 23 more shapes in the core's B0 and 119 more
in the top's (the top's count holds the four partitions' 92): they are the
bottom enclosures of the new ``VIA12``, which lie inside the spare cells' M1
pins and add no area. Above M1, B0 changes M2 to M7 and V1 to V6 at the top
and M2 to M5 and V1 to V4 in the core; M8, M9 and their vias are unchanged.

The A0 steps of the run gave the figures of R16 again (both levels SIGNOFF
PASS, identical DEFs), and the hand-off holds 15 files for each level of A0
and B0, each revision's Liberty views checked against its netlist. The XOR
table above is from ``make xor`` on the run's build, once inside the run and
once beside it (``XOR_DIR=build/xor_early``), with the same counts.

CI's test command passed on a clean clone of ``d9db481`` in 1,276 s on 8
threads with an empty home folder, beside the run. ``runs/signoff.csv`` holds
the run's B0 rows.

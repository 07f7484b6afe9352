R01 First synthesis and the list length
=======================================

The first synthesis of both levels ran at the slow corner (SS, 0.63 V, 100 C)
with RVT, LVT and SLVT cells, registers kept and ``NM`` = 6, the planned list
length.

============== ======== ========= ============= ================= =========
Level          Cells    Registers Area (um2)    Setup, ideal (ps) SLVT
============== ======== ========= ============= ================= =========
ldpc_core      37,807   9,338     11,329        -98.6             3.6%
ldpc_top       7,707    2,925     7,491         -95.4             0.1%
============== ======== ========= ============= ================= =========

Areas include the SRAMs (5,618 um2 of banks in the core). Slacks are with ideal
clocks and fan-out wires before any repair; synthesis's own layout estimate met
the clock at both levels.

The core came out 40% over its planned 27,000 cells. The four lanes took about
26,800 of them, so the list length decides the size, as planned. Synthesis of a
lane alone gave:

====== ============ ===============
NM     Lane cells   Core cells
====== ============ ===============
6      6,697        37,807 (41,195 with the merged posterior update)
5      4,692        32,261 (merged update)
4      3,390        26,575 (merged update)
====== ============ ===============

A list of four brings the core nearest 27,000 cells, but it decodes worse. The
reference model, with the merged posterior update, early stop and eight
iterations, lost these codewords out of 60:

====== ========= =========
NM     4.0 dB    4.5 dB
====== ========= =========
6      1         0
5      4         0
4      44        14
====== ========= =========

``NM`` is set to 5, the shortest list that keeps the decoding of six at
4.5 dB, for about 8,000 fewer cells a core than six. The plan's rule of the
nearest size is kept as the tie-breaker among lists that decode alike, and the
choice is recorded in the specification.

The same model runs showed that a posterior whose symbols are fixed to the
channel's list (the first form of step 5) fails a codeword whenever one
transmitted symbol lies outside that list: 4 of 30 lost at 6 dB and 13 of 30 at
5 dB, against none with the merged update. The merged update went into the
specification and the lane before the outline was derived.

Runs
====

One line per run that decided something. Slacks are in ps at SS; areas
include the SRAMs. Overflow is from a trial global route. The records hold the
reports' lines, the diagnosis and the fix.

====== ========== =============== ======== ======= ====== ========== ===== ============ ================================
Run    Level      Stage reached   WNS      TNS     Hold   Overflow   DRC   Area (um2)   Record
====== ========== =============== ======== ======= ====== ========== ===== ============ ================================
R01    ldpc_core  synthesis, NM 6 -98.6    -27,610 \-     \-         \-    11,329       ``r01_first_synthesis.rst``
R01    ldpc_top   synthesis       -95.4    -650    \-     \-         \-    7,491        ``r01_first_synthesis.rst``
R02    ldpc_core  placed, NM 6    +43.8    0       \-     2.6%       \-    13,210       ``r02_placement.rst``
R02    ldpc_top   placed, NM 6    +29.9    0       \-     1.0%       \-    \-           ``r02_placement.rst``
R02    ldpc_core  placed, NM 5    +41.8    0       \-     \-         \-    11,846       ``r02_placement.rst``
R02    ldpc_top   placed, NM 5    +75.6    0       \-     \-         \-    101,961      ``r02_placement.rst``
R03    bench      RTL simulation  \-       \-      \-     \-         \-    \-           ``r03_bench_speed.rst``
====== ========== =============== ======== ======= ====== ========== ===== ============ ================================

Synthesis slacks are with ideal clocks and fan-out wires before repair; placed
slacks with ideal clocks after repair. The top's area is its core area with the
four partitions. Hold, routing and DRC are not reached yet.

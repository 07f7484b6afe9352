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
R04    ldpc_core  detailed route  +12.9    0       +13.6  0          237   \-           ``r04_core_route.rst``
R05    ldpc_core  routed, filled  +29.0    0       +8.5   0          0     \-           ``r05_core_route_fix.rst``
R06    ldpc_core  scan shift      \-       \-      \-     \-         \-    \-           ``r06_scan_shift.rst``
R07    ldpc_core  whole sign-off  +55.3    0       +10.4  0          0     23,337       ``r07_core_signoff.rst``
R08    ldpc_top   routed, GDS     +5.1     0       +15.1  0          0     129,531      ``r08_top_route.rst``
R09    ldpc_core  signed off      +48.8    0       +8.9   0          0     23,337       ``r09_signoff.rst``
R09    ldpc_top   whole sign-off  +4.2     0       +15.2  0          0     129,531      ``r09_signoff.rst``
R10    ldpc_core  routed, trials  +26.7    0       +13.9  0          0     23,337       ``r10_closure.rst``
R10    ldpc_top   routed, trials  +15.9    0       +11.2  0          0     129,531      ``r10_closure.rst``
R11    ldpc_core  clean sign-off  +36.6    0       +13.3  0          0     23,337       ``r11_clean_signoff.rst``
R11    ldpc_top   clean sign-off  +0.7     0       +13.8  0          0     129,531      ``r11_clean_signoff.rst``
R12    ldpc_core  timing, clocks  +37.8    0       +10.5  0          0     23,337       ``r12_port_skew.rst``
R12    ldpc_top   timing, clocks  +20.7    0       +15.1  0          0     129,531      ``r12_port_skew.rst``
R13    ldpc_core  signed off      +37.8    0       +10.5  0          0     23,337       ``r13_clean_signoff.rst``
R13    ldpc_top   signed off      +20.7    0       +15.1  0          0     129,531      ``r13_clean_signoff.rst``
R14    B0 core    ECO, sign-off   -4.9     -22.1   +10.4  0          0     23,337       ``r14_b0_core.rst``
R14    B0 core    second mapping  +37.8    0       +10.4  0          0     23,337       ``r14_b0_core.rst``
R15    ldpc_top   routed, trials  +77.0    0       +14.1  0          0     129,531      ``r15_ports.rst``
R16    ldpc_core  signed off      +37.8    0       +10.5  0          0     23,337       ``r16_clean_signoff.rst``
R16    ldpc_top   signed off      +58.8    0       +19.6  0          0     129,531      ``r16_clean_signoff.rst``
R17    B0 core    ECO, open       +37.8    0       +10.4  0          0     23,337       ``r17_b0_signoff.rst``
R17    B0 top     ECO, open       +31.8    0       +4.9   0          0     129,531      ``r17_b0_signoff.rst``
R18    ldpc_core  release bars    +37.8    0       +10.5  0          0     23,337       ``r18_release.rst``
R18    ldpc_top   release bars    +58.8    0       +19.6  0          0     129,531      ``r18_release.rst``
R19    ldpc_core  release 1.0     +37.8    0       +10.5  0          0     23,337       ``r19_b0_signoff.rst``
R19    ldpc_top   release 1.0     +58.8    0       +19.6  0          0     129,531      ``r19_b0_signoff.rst``
R19    B0 core    release 1.0     +37.8    0       +10.4  0          0     23,337       ``r19_b0_signoff.rst``
R19    B0 top     release 1.0     +31.8    0       +4.9   0          0     129,531      ``r19_b0_signoff.rst``
R20    ldpc_core  first build     +44.9    0       +5.2   0          0     23,189       ``r20_early_stop.rst``
R20    ldpc_core  signed off      +60.1    0       +11.6  0          0     23,337       ``r20_early_stop.rst``
R20    ldpc_top   signed off      +82.9    0       +19.2  0          0     129,531      ``r20_early_stop.rst``
R20    B0 core    signed off      +24.9    0       +11.6  0          0     23,337       ``r20_early_stop.rst``
R20    B0 top     signed off      +44.4    0       +19.2  0          0     129,531      ``r20_early_stop.rst``
R21    ldpc_core  signed off      +60.1    0       +11.6  0          0     23,337       ``r21_top_spares.rst``
R21    ldpc_top   signed off      +52.2    0       +18.6  0          0     129,531      ``r21_top_spares.rst``
R21    B0 core    signed off      +24.9    0       +11.6  0          0     23,337       ``r21_top_spares.rst``
R21    B0 top     first mapping   +14.3    0       +17.9  0          0     129,531      ``r21_top_spares.rst``
R21    B0 top     signed off      +12.7    0       +18.5  0          0     129,531      ``r21_top_spares.rst``
====== ========== =============== ======== ======= ====== ========== ===== ============ ================================

Synthesis slacks are with ideal clocks and fan-out wires before repair; placed
slacks with ideal clocks after repair. The top's area is its core area with the
four partitions. R04's slacks are on global-route estimates after the
clock tree, since extraction refuses a layout with shorts; R05's and R08's are
extracted by the flow, R07's and R09's and those from R11 on are the sign-off command's, R10's
the flow's on the extracted wires of the kept layout. DRC counts
are the router's. From R07 on the area is the die's.

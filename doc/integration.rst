Integration notes
=================

``ldpc_top`` is one hardened block with four identical ``ldpc_core``
partitions inside. You connect it as described here; its ports and registers
are in the interface description.

Clocks
------

============ =========== ============================================
Clock        Period      Notes
============ =========== ============================================
clk_dec      1.000 ns    Decoder; drives the four partitions
clk_tx       1.3563 ns   Sample pass-through only
clk_reg      10.0 ns     Register port front end
============ =========== ============================================

The clocks are asynchronous to each other. In ``shift`` mode each runs at
100 MHz. Port budgets count from the mean clock arrival at the block's
registers, so the chip's tree is balanced to the block's insertion delay,
measured on the routed top from its extracted wires (``make own-checks``,
run R09):

============ ===================== ===================== ================
Clock        Late at SS            Early at FF           Registers
============ ===================== ===================== ================
clk_dec      584 to 637 ps, mean   265 to 291 ps, mean   2,483 of the top
             607 ps                279 ps
clk_tx       203 to 220 ps, mean   101 to 114 ps, mean   514
             209 ps                106 ps
clk_reg      192 to 194 ps, mean   86 to 88 ps, mean     87
             193 ps                87 ps
============ ===================== ===================== ================

The partitions' own registers are clocked through their ``clk_dec`` pins,
which the top's tree reaches at 301 to 330 ps (SS) and 144 to 157 ps (FF),
with 320 ps and 121 ps inside each partition.

============ ================= =========== ==========================
Interface    Ports             Clock       Budget each way
============ ================= =========== ==========================
LLR input    ``llr_*``         clk_dec     400 ps
Output       ``out_*``         clk_dec     500 ps
Sample bus   ``tx_in``,        clk_tx      600 ps
             ``tx_out``
Registers    ``reg_*``         clk_reg     4.5 ns
============ ================= =========== ==========================

Every input is timed as driven by ``BUFx2_ASAP7_75t_R`` and every output as
loading 5 fF.

Resets
------

Each clock has its own active-low reset, which the block synchronizes. Hold
each reset low for at least 8 cycles of its own clock. The resets may be
asserted and released in any order and at any time, overlapping or not; what
each does alone is in the specification. At power-up all three must be low from
the moment the supply is valid (a power-on reset), and may then be released
in any order. Hold the register master's own request low until
its reset ends.

Bring-up
--------

1. Release the three resets.
2. For each core you use, write its schedule table (core addresses 0x010 to
   0x01F) and its MODE register, then write 1 to its ENABLE register.
3. Send codewords on the LLR input; decoded words come back in order.

To change a table later: write 0 to ENABLE, wait until STATUS shows idle,
clear the refused flag through CLEAR, write the table and MODE, and write 1 to
ENABLE. The values of the default and stress profiles are in
``tests/cases/table_default.hex`` and ``tests/cases/table_stress.hex``
(``scripts/gen_cases.py`` writes them from ``model/profiles.py``).

Scan
----

There are 20 chains, each of one clock domain. ASAP7 scan flops have only an
inverted output.

========= =================== ========== ======== =========== ======================
Chains    Scan ports          Clock      Flops    Output      Where
========= =================== ========== ======== =========== ======================
0 - 15    scan_in/out[15:0]   clk_dec    2,187    inverted    Core ``k``: 4k to 4k+3
16        scan_in/out[16]     clk_dec    1,241    inverted    Top
17        scan_in/out[17]     clk_dec    1,242    true        Top
18        scan_in/out[18]     clk_tx     514      true        Top
19        scan_in/out[19]     clk_reg    87       inverted    Top
========= =================== ========== ======== =========== ======================

The lengths and polarities are those of the layouts of run R08, and the scan
shift simulation of the final netlists (``make scan-shift-final``) checks them
end to end from the top's ports; the flow writes them to ``chains.txt``
beside each placed layout.

Set ``scan_mode`` and ``scan_en`` to 1 to shift; ``scan_mode`` also holds the
synchronized resets inactive.

Power
-----

The block's supply pins are its straps on the top metal of the grid. The
static drop limit of 3% per rail is shared as 1.0% in each partition and 2.0%
at the top, with the SRAMs taken at 3 mW (256 x 64) and 5 mW (256 x 128). The
chip supplies power through bumps at 50 um per rail over the block.

Views
-----

``make signoff`` builds the views of each level. The partition's are in
``build/ldpc_core/final``: GDS, DEF, netlist, abstract LEF and Liberty for the
slow, typical and fast corners, each written in a session with that corner
alone and from constraints without a driving cell. The top's GDS, DEF and
netlist are in ``build/ldpc_top/final``, and the sign-off command leaves each
level's extracted SPEF for every corner in ``build/signoff/LEVEL/parasitics``.
The SDC of each mode is in ``constraints/``. The top's own Liberty view is not
written yet.

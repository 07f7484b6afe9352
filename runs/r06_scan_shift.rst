R06 Scan shift of the placed core
=================================

The placed core carries four scan chains on ``clk_dec``, from ``scan_in[3:0]``
to ``scan_out[3:0]``. They are stitched by location after the first global
placement, and the stitch writes the chain table ``chains.txt`` beside the
placed netlist: for every chain its flops, the parity of its inversions and
its first and last flop. Every flop of a chain is an ``SDFHx*`` cell with only
``QN``, so a chain of 2,187 flops inverts an odd number of times.

You run the shift with ``make scan-shift-core`` once ``make place-core`` has
written ``build/ldpc_core/place/ldpc_core.v``. The script builds a testbench
around the netlist in ``build/scanshift/ldpc_core/`` and simulates it in
Verilator (``--binary --timing``, four build jobs). The cells are modelled
from the functions in the platform's TT Liberty files (RVT, LVT and SLVT),
read by Yosys, with the project's own clock-gate and SRAM models. Tap cells
have no function and get empty modules.

You can point the target at another netlist through its make variables:

======================= ==================================================
Variable                Default
======================= ==================================================
``SCAN_CORE_NETLIST``   ``build/ldpc_core/place/ldpc_core.v``
``SCAN_CORE_CHAINS``    ``chains.txt`` beside the netlist
``SCAN_CORE_WORK``      ``build/scanshift/ldpc_core``
``SCAN_THREADS``        4 (build jobs, at most 4)
======================= ==================================================

The testbench holds ``scan_en`` at 1 and ``rst_n`` at 1, ties the other
inputs low and clocks ``clk_dec`` at 100 MHz. Each chain receives a random
pattern of its length plus 16 bits, followed by zeros, for twice its length
plus 16 cycles. The flops start from random values. A chain passes when
every bit of its pattern appears at its ``scan_out`` exactly its length in
cycles later, inverted when the table gives an odd count. On a mismatch the
script searches every delay and both polarities for the pattern and reports
where it was found. It exits with 1 on a wrong chain, a missing file, a
failed build or a time-out (30 minutes to build and 10 to run by
default, set with ``--build-timeout`` and ``--run-timeout``). A time-out stops
the whole build, compilers included.

Result
------

All four chains of the placed core pass:

.. code-block:: text

   scan shift: building the bench with 4 jobs
   scan shift: built in 109 s
   scan shift: shifting 4390 cycles at 10 ns
   scan shift: ran in 0.1 s
   chain 0: PASS, 2203 bits out after 2187 cycles, inverted
   chain 1: PASS, 2203 bits out after 2187 cycles, inverted
   chain 2: PASS, 2203 bits out after 2187 cycles, inverted
   chain 3: PASS, 2203 bits out after 2187 cycles, inverted
   scan shift: PASS, 4 chains

The whole target takes about two minutes, nearly all of it the C++ build of
the 37,000-cell netlist. The shift itself takes a tenth of a second.

Broken chains
-------------

The check was run on two copies of the placed netlist, each with one scan
connection changed, in ``build/scanshift/broken/``. In the first, the ``SI``
nets of the 101st and 111th flops of chain 1 were swapped. The chain then
runs past the ten flops between them, which form a ring of their own. In the
second, the ``SI`` of the 1,001st flop of chain 2 was tied to 0, which cuts
the chain there. Each copy was run with the placed core's chain table, for
example:

.. code-block:: text

   make scan-shift-core SCAN_CORE_NETLIST=build/scanshift/broken/swap/ldpc_core.v \
     SCAN_CORE_CHAINS=build/ldpc_core/place/chains.txt SCAN_CORE_WORK=build/scanshift/broken/swap/run

Both runs fail on the changed chain alone, and make stops with an error:

.. code-block:: text

   chain 1: FAIL, 1124 of 2203 bits wrong, first at bit 2, expected after 2187 cycles inverted, pattern found after 2177 cycles, inverted
   chain 2: FAIL, 1095 of 2203 bits wrong, first at bit 0, expected after 2187 cycles inverted, pattern not found at any delay
   scan shift: FAIL, 1 of 4 chains wrong

=============== ============ ============ ============ ============ ======
Netlist         Chain 0      Chain 1      Chain 2      Chain 3      Script
=============== ============ ============ ============ ============ ======
Placed core     pass         pass         pass         pass         0
Swap in chain 1 pass         2177, odd    pass         pass         1
Cut in chain 2  pass         pass         not found    pass         1
=============== ============ ============ ============ ============ ======

The swapped chain is ten flops shorter, so its pattern emerges ten cycles
early, and with 2,177 flops it still inverts. The 1,187 flops behind the cut
load zeros instead of the pattern, so no delay matches. The script exits with
1 in both runs, and make with 2.

Not checked
-----------

Only the shift path of the core is checked. Capture (``scan_en`` at 0), the
top's chains 16 to 19 and the assembled top with its sixteen core chains are
not simulated. The netlist is the placed one, before the clock tree, and the
cells have zero delay, so the shift says nothing about hold on the chain
links. The time-out was seen to fire once, on a build limited to 20 s.

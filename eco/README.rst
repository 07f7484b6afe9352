Revision B0
===========

B0 is the stepping after the A0 tapeout. It is built as a metal-only change
from the spare cells of both levels, so its RTL is kept as a patch on the
frozen tree in ``rtl/``, which stays A0. The plan's section "Revision B0" says
what changes at each level, and the interface description gives the new
register SPILL_STALL and ``eco_out[0]``.

Files
-----

======================= =====================================================
File                    Contents
======================= =====================================================
``b0_rtl.patch``        Unified diff of the B0 RTL against ``rtl/``
``b0.mk``               Make rules, included by the top Makefile
``test_b0_model.py``    Test of the register model of A0 and B0
======================= =====================================================

The register model is ``model/registers.py``. It takes the revision as an
option (``TopRegisters("B0")``), and A0 is the default, so every A0 user of
the model is unchanged. The decoding model needs no B0 option, because B0
decodes exactly as A0 does.

Building B0
-----------

You get the B0 RTL with

    make b0-rtl

which copies ``rtl/`` to ``build/b0/rtl`` and applies ``b0_rtl.patch``. The
target fails when a hunk needs an offset or fuzz, because the patch must then
be remade against the tree it is applied to. It reruns only when the content
of ``rtl/`` or of the patch changes. ``designs/ldpc_core_b0.json`` and
``designs/ldpc_top_b0.json`` describe the copy for the sign-off command, and
``signoff/ldpc_core_b0.toml`` runs the core's checks on it. Their bench
entries name the B0 bench at ``build/b0/tb/ldpc_tb.sv``.

Other targets:

================== ==========================================================
Target             Work
================== ==========================================================
``b0-lint``        Verilator lint of both levels of the copy; every warning
                   fails
``b0-model-test``  The register model's test
``b0-rtl-edit``    A copy of the B0 RTL in ``build/b0/edit`` to edit
``b0-rtl-patch``   Writes ``b0_rtl.patch`` from the edited copy
================== ==========================================================

To change B0, run ``make b0-rtl-edit``, edit ``build/b0/edit/rtl``, and run
``make b0-rtl-patch``. Start from a fresh edit copy whenever ``rtl/`` has
changed, since the patch holds every difference between the two trees.

Spill stalls in the model and the bench
---------------------------------------

A spill stall depends on the cycle timing of the core, which the model leaves
out. The register model therefore takes the stalls as an input: you pass the
cores whose ``eco_out[0]`` was 1 to ``TopRegisters.cycle()``, and
``spill_stall_value()`` gives the read value for a set of cores that stalled.
A bench that can't observe ``eco_out`` can rely on these facts of the A0
bench runs on the B0 RTL (seed 1):

================ ==========================================================
Run              Cores that raise a spill stall
================ ==========================================================
``stress``       cores 2 and 3, about 1,500 stall cycles each
``chain``        core 2, 1,064 stall cycles
all other runs   none
================ ==========================================================

No run reaches the age stall.

State
-----

B0 is not built yet. What stands and what was seen:

================================ ===============================================
Part                             State
================================ ===============================================
RTL patch, ``make b0-rtl``       Applies to ``rtl/``; ``make b0-lint`` passes
                                 on both levels
Register model                   ``make b0-model-test`` passes
B0 bench (``eco/bench.mk``)      ``make b0-bench`` applies the patch to a copy
                                 of ``tb/``. On the B0 RTL ``stress_b0`` and
                                 ``registers_b0`` pass (every core's bit set,
                                 read and cleared, a clear in the cycle of a
                                 set on core 2 keeps the bit) and fail on A0;
                                 ``age_b0`` fails on both (see below). The
                                 sign-off command's design check refuses the
                                 B0 bench as built: 15 runs (at most 12) and
                                 28 references inside the design
Core ECO (``eco/eco.mk``)        Fails. The age stall joins the spill stall
                                 ahead of the read issue, a net that A0's
                                 netlist does not have, so the patch taken from
                                 the B0 netlist needs between 97 and 466 gates,
                                 more than the spares near the spill registers
                                 hold; routed, it missed setup by 799 ps, failed
                                 equivalence and rerouted 946 nets (run R10)
Tie wiring of A0                 ``make eco-tie-check`` passes on the layouts of
                                 run R10: no tie wire uses V0 or M1 at either
                                 level. It fails on a copy of the core's DEF
                                 with one tie wire moved from M2 to M1
Top ECO                          Not started
================================ ===============================================

The age stall cannot be reached
-------------------------------

No input that the specification allows holds a spill entry over two layer
ends. The gap after a group's four reads is at least 3 cycles (smaller values
are raised to 3), the spill registers drain their oldest entry in every
read-free cycle, so an entry leaves by the second read-free cycle after it
enters, and consecutive layer ends lie at least a layer (64 reads and 16 gaps,
112 cycles) apart. The bench run ``age_b0`` follows every entry: over the
stress table at gaps 3 to 15 and the default and chain tables at gap 3, the
longest wait was 5 cycles and layer ends came at least 133 cycles apart. The
age logic of B0 therefore never fires, its coverage stays open and its
mutants would survive, and ``age_b0`` stays in as a listed miss. The
specification's spill priority (review cases DR-3 and R-3) needs a case that
reaches it, or a decision that it is not needed.

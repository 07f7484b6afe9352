R03 Bench speed
===============

The first complete bench took 96 s of simulation for its eleven runs against
the sign-off command's 40 s, which would make gate simulation and mutants slow.
A profile of the stress run (``perf``) put 84% of the time in the lanes'
sequential blocks: every pipeline register of all sixteen lanes loaded on every
clock edge, busy or not.

Two changes followed. Each data stage of the lane now sits behind a clock gate
enabled by its stage's valid, so an idle lane clocks only its valid bits. And
the check-node element's output mask, which was recomputed by a function call
in a loop on every evaluation, is a constant of elaboration; synthesis gives
the same netlist either way.

==================== ========== ==========
Run                  Before     After
==================== ========== ==========
stress               5.4 s      0.65 s
workload             10.9 s     1.9 s
all eleven runs      107 s      11.8 s
core cells           32,494     32,858
clock gates          80         104
==================== ========== ==========

The lane clocks fewer flops per check, which also saves power. Every lane,
core and top bench run still passes bit for bit, and the equivalence check proves the new
core netlist equal to its RTL.

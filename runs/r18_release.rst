R18 Release bars on R17's build, the frozen check again, the spill wait bound
=============================================================================

No layout was built. The sign-off command's release bars (``signoff run
--release``) ran on the build of R17 (a clean clone of ``22a947b``), in that
clone brought up to ``dbadd99``, whose design inputs of A0 and B0 are those
of ``22a947b``. ``make release`` of ``dbadd99`` ran with ``RELEASE_CONFIGS``
``"ldpc_core ldpc_top"`` on 8 threads, ``ldpc_core_b0`` on 4 and
``ldpc_top_b0`` on 4, side by side. Sign-off command 1.6d.

That clone has no locked limits beside it, so its runs say ``lock`` is not
applicable; the lock was compared in the project's own checkout at
``5a3e322`` (``signoff run signoff/ldpc_core.toml --only lock`` and the same
for the top): ``PASS lock 2 of 2 items passed`` at both levels.

Release bars
------------

.. code-block:: text

   release: ldpc_core: exit 0: SIGNOFF PASS ldpc_core: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   release: ldpc_top: exit 0: SIGNOFF PASS ldpc_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   release: SIGNOFF PASS on ldpc_core ldpc_top
   release: ldpc_core_b0: exit 1: SIGNOFF FAIL ldpc_core_b0 (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim, frozen; not applicable: lock, antenna, rebuilt, levels, faults
   release: not passed: ldpc_core_b0
   release: ldpc_top_b0: exit 1: SIGNOFF FAIL ldpc_top_b0 (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim, frozen, levels; not applicable: lock, antenna, rebuilt, faults
   release: not passed: ldpc_top_b0

================ ======= ========================== ========================================
Configuration    Threads Time                       Verdict with --release
================ ======= ========================== ========================================
``ldpc_core``    8       1,742 s                    SIGNOFF PASS, 28 checks passed
``ldpc_top``     8       about 36 minutes           SIGNOFF PASS, 29 checks passed
``ldpc_core_b0`` 4       2,516 s                    SIGNOFF FAIL on its five pending rows
``ldpc_top_b0``  4       3,841 s                    SIGNOFF FAIL on its six pending rows
================ ======= ========================== ========================================

A0 passes the release bars at both levels, with the figures of R16 and R17
(core setup +37.8 ps, hold +10.5 ps; top +58.8 ps and +19.6 ps). Under
``--release`` each B0 row of ``signoff/pending`` fails instead of standing
open, so ``make release`` fails on B0, and release 1.0, which delivers A0 and
B0, is not declared. The same A0 bars also passed in a first pair of runs
of the sign-off command alone on 4 threads each (core 2,929 s, top about
75 minutes), before the make target existed.

The frozen check again
----------------------

The frozen check alone (``--only frozen``) on both B0 configurations, with
sign-off command 1.6d, as the machine's notes ask for every ``tool:`` row:

.. code-block:: text

   OPEN  frozen       6 of 7 items passed, 195 s
           fail layer/M1: 44 changes: _08394_ (VIA12 new at 27.729 75.915), _08410_ (VIA12 new at 23.517 72.585), ...
   OPEN  frozen       6 of 7 items passed, 144 s
           fail layer/M1: 67 changes: _00237_ (VIA12 new at 240.867 402.381), _00238_ (VIA12 new at 226.719 401.715), ...

Unchanged from R17: each new V1 landing on a spare's M1 pin counts as M1.
The rows stay.

The spill wait bound
--------------------

``make model`` (``model/murphi/run.sh``, 4 threads, commit ``ad9278c``) runs
the spill model at the core's four slots, 20 cycles from the fourth read to
the first write and the smallest gap of 3, with the sequencer free to hold
any read:

.. code-block:: text

   run.sh: spill_pipeline age_bound (expect: pass)
   run.sh:   ok: pass, 77798 states, 5 s
   run.sh: spill_pipeline age_bound_short (expect: no entry waits for the age limit)
   run.sh:   ok: no entry waits for the age limit, 8326 states, 0 s
   murphi: 8 passed, 0 failed

No spill entry is held for 6 cycles after the cycle in which it entered, and
one is held for 5, for every schedule and gap. Trial runs of the same model
at gaps 4 and 5 passed with a limit of 5, and at the model's own size (gap 1,
two slots, 4 cycles of latency) the longest hold is 4 cycles, where the
model's comment had said 3. The B0 age stall needs an entry held over two
layer ends, at least 112 cycles apart, so it is unreachable in the core, as
the B0 bench run ``age_b0`` found; that run stays a listed miss.

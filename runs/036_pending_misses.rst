.. ==========================================================================
.. 036_pending_misses.rst : clean sign-off with the misses in signoff/pending
.. ==========================================================================

Run 036: clean sign-off with the mutant-proof misses in signoff/pending
=======================================================================

Commit ``5d82113`` mends ``make mutant-proofs`` so that a proof that did
not run in an invocation fails, whatever an earlier run left in its
folder, and moves the list of undecided proofs into rows of
``signoff/pending``, each with its figure (testbench test plan, section 8).
Nothing in the RTL, constraints, flow settings or ECO scripts changed, so
the layouts are those of run 034.

1 The mend on bad inputs
========================

In a clone of ``5d82113`` each of the 17 proofs was given a folder with
status 0 and a verdict line, as a completed run leaves them, and ``make
mutant-proofs`` ran with the open prover off the path. Every proof stopped
with ``mutant-proofs: sby not found``, the verdict script printed
``FAILED base_19: no status (exit 2)`` and the like for all 17, ended with
``mutant-proofs: a proof did not pass``, and make exited 2.

``make mutant-verdicts-bad`` has a case of this kind: a whole
``mutant-proofs-run`` of base mutant 19 with no RTL folder, beside the
status 0 and verdict line of an earlier run. With the removal of each
proof's folder and the verdict script's check of the make's exit status
taken out, that run printed the old verdict line and ``mutant-proofs: all
proved`` and exited 0, and ``make mutant-verdicts-bad`` failed; with them
it prints ``FAILED base_19: no status (exit 2)`` and the target passes.

2 Clean sign-off
================

``make signoff`` ran in a fresh clone of ``5d82113`` from an empty build
folder on a machine with 15 cores, from 00:13 UTC, with four threads a
layout. A CI run of the same commit ran beside it until 01:59. The six
layouts ended by 00:39, and the sign-off runs gave the following.

.. code-block:: text

   SIGNOFF PASS xde: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS xde_150: 30 passed; not applicable: lock, rebuilt, levels, faults

   SIGNOFF PASS xde_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS xde_150_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS xde_3w: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS xde_3w_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

The slacks and power of all six levels equal those of run 034. The run
ended at 05:48 with the following table and lines, and make exited 2.

.. code-block:: text

   layout-xde ... layout-3w-eco           pass (six steps)
   signoff-xde ... signoff-3w-eco         pass (six steps)
   checks-rtl       FAIL (exit 1)
   checks-xde ... checks-3w-eco           pass (six steps)
   checks-levels    pass
   MISS base_19: the equivalence checker against the design RTL: undecided at 701 s of a 900 s budget (a row of signoff/pending)
   MISS base_107: the equivalence checker against the design RTL: undecided at 818 s of a 900 s budget (a row of signoff/pending)
   MISS eco_20: the open prover: no verdict within 1800 s (a row of signoff/pending)
   signoff: a step failed, see build/steps

The table is shortened here: each of its 20 steps has a line of its own
in the run's output. The own checks of every level and the checks across
levels (release digests, clock wires, slew and reset data by level)
passed.

The lock check is not applicable in a clone, which has no lock beside it.
In the working checkout ``signoff run signoff/xde.toml --only lock`` passed
with the note ``open as faults of signoff itself, and not yet confirmed on
the locked list`` for the rows of ``signoff/pending`` (open items, section
6).

3 Checks on the RTL
===================

The step of checks on the RTL failed (exit 1). Of its mutant proofs:

.. code-block:: text

   MISS base_19: the equivalence checker against the design RTL: undecided at 701 s of a 900 s budget (a row of signoff/pending)
   FAILED base_20: undecided, and without a row in signoff/pending: the open prover: no verdict within 1800 s
   MISS base_107: the equivalence checker against the design RTL: undecided at 818 s of a 900 s budget (a row of signoff/pending)
   MISS eco_20: the open prover: no verdict within 1800 s (a row of signoff/pending)
   mutant-proofs: a proof did not pass

The other 13 proofs passed, and every other check of the step passed
(port traces, X check, alarm trace and its bad copy, the new
``mutant-verdicts-bad``, eviction and way-count runs, reset data and
crossing checks, ring reset skew runs). The base's shadow proof of mutant
20 had passed in 114 s of process time in run 035. Its AIGER model in the
two runs is the same file, and the prover's clause counts part in frame 7
of its first pass, so its search is not repeatable from run to run (open
items, section 10.5). Commit ``5dcfec9`` gives ``base_20`` a row of its
own with this figure, and the rows of base 19 and 107 take the times of
this run.

4 Left open
===========

* This ``make signoff`` failed a step, so it gives no sign-off. No clean
  ``make signoff`` has exited 0 with the rows as they stand; the RTL
  checks of ``5dcfec9`` alone are run 037.
* The four rows of ``signoff/pending`` stand, so the design is not signed
  off.

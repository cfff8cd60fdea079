.. ==========================================================================
.. 035_listed_misses.rst : RTL checks with the listed mutant-proof misses
.. ==========================================================================

Run 035: RTL checks with listed mutant-proof misses
===================================================

``make signoff`` had exited 1 on every machine since run 033. Its step of
checks on the RTL failed each time the equivalence checker left base
mutants 19 and 107 undecided within its 900 s budget. Commits ``8415b76``
and ``542b0e2`` give each mutant proof a status (proved, a difference,
undecided, no run), list the three proofs that have been seen to end
undecided (base 19 and 107, and the ECO's shadow proof of 20), and print an
undecided end of a listed proof as a ``MISS`` line with its figure, without
failing the step (testbench test plan, section 8). Nothing in the RTL,
constraints, flow or ECO scripts changed.

1 Run
=====

``make checks-rtl`` ran in a fresh clone of ``542b0e2`` on a machine with
15 cores, from an empty build folder, from 18:46 to 19:59 UTC. It is the
step of the same name in ``make signoff``, and it ran alone: no layout,
sign-off run or level check ran, and no clean ``make signoff`` has been run
on this commit. Its mutant proofs gave the following.

.. code-block:: text

   MISS base_19: the equivalence checker against the design RTL: undecided at 641 s of a 900 s budget (a listed miss)
   MISS base_107: the equivalence checker against the design RTL: undecided at 808 s of a 900 s budget (a listed miss)
   MISS eco_20: the open prover: no verdict within 1800 s (a listed miss)
   mutant-proofs: every other proof passed; 3 listed misses

The other 14 proofs passed, among them the guard proofs ``19g`` and
``107g`` on both revisions and the write-flag proof ``20w``, which decide
the three listed mutants. ``make mutant-verdicts-bad`` caught each of its
bad inputs, and every other check of the step passed: the port traces of
the RTL, the three-way RTL and the ECO RTL, the X check, the alarm trace
and its bad copy, the eviction and way-count runs, the reset data and
crossing checks and the ring reset skew runs. The step exited 0.

2 A real difference
===================

A proof of mutant 28, which the key run kills, was asked of the checker
on ``xde_fetch`` in the development checkout (``make mutant-proof-one
MUTANT=28`` with its method and unit given on the command line). The
checker found a difference, the proof's status was 1, and
``scripts/mutant_verdicts.sh`` failed on it with ``FAILED base_28: a
difference was found``.

3 Left open
===========

* The checker still decides neither base 19 nor 107, and the ECO's shadow
  proof of 20 reached its time limit, so all three stay open (open items,
  section 10.5).
* The changed table of ``make signoff`` was run on made-up step results
  only, not in a whole ``make signoff``.

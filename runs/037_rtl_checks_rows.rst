.. ==========================================================================
.. 037_rtl_checks_rows.rst : RTL checks with four rows in signoff/pending
.. ==========================================================================

Run 037: RTL checks with four rows in signoff/pending
=====================================================

Commit ``5dcfec9`` adds the row ``base_20`` to ``signoff/pending`` after
the base's shadow proof of mutant 20 ended undecided in run 036. ``make
checks-rtl``, the step of that name in ``make signoff``, ran in a fresh
clone of it from an empty build folder from 01:59 to 02:52 UTC, beside the
sign-off runs of run 036. No layout was built, and no clean ``make
signoff`` was run on this commit. The step exited 0. Its mutant proofs
gave the following.

.. code-block:: text

   MISS base_19: the equivalence checker against the design RTL: undecided at 688 s of a 900 s budget (a row of signoff/pending)
   proved base mutant 20 on xde_fetch (shadow)
     (base_20 has a row in signoff/pending and was decided in this run: the row is to be removed)
   MISS base_107: the equivalence checker against the design RTL: undecided at 810 s of a 900 s budget (a row of signoff/pending)
   proved eco mutant 20 on xde_fetch (shadow)
     (eco_20 has a row in signoff/pending and was decided in this run: the row is to be removed)
   mutant-proofs: every other proof passed; 2 misses, each a row of signoff/pending

The base's shadow proof of mutant 20 passed in 181 s and the ECO's in 145 s
of process time. Every other proof and check of the step passed.

The rows ``base_20`` and ``eco_20`` were kept, although this run decided
both proofs: the clean ``make signoff`` of run 036 left both undecided at
1,800 s, and the ECO's proof has ended undecided in runs 033, 035 and 036
and passed in runs 034 and 037. While a proof passes in one run and not
the next, its row stays, and the design is not signed off.

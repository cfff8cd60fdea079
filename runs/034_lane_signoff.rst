.. ==========================================================================
.. 034_lane_signoff.rst : clean sign-off of release 1.7 in three lanes
.. ==========================================================================

Run 034: clean sign-off of the release 1.7 layouts in three lanes
==================================================================

The clean ``make signoff`` of run 033 was stopped during the sign-off run
of ``xde_3w_eco``, so that level had no verdict. This run changes how ``make
signoff`` runs its steps, not what it runs, and repeats the clean run from
a fresh clone of commit ``b3d2f80`` with four threads a layout. Nothing in
the RTL, constraints, flow settings or ECO scripts changed, and its layouts
are those of run 033: every rebuilt file equals the 54 digests of release
1.7.

1 Steps in lanes
================

``make signoff`` now runs its work as steps under ``make -j6`` in three
lanes. The layouts of ``xde`` and ``xde_150`` start together; each ECO
starts once its base is routed, and ``xde_3w`` once the base's final DEF,
whose pin order it keeps, is written. Each sign-off run starts once its
layout is built and the previous sign-off run has ended, so one whole
sign-off runs at a time. The own checks of a level start once its
sign-off report is written, beside the next level's sign-off run, and the
checks on the RTL run from the start. The checks across levels (release
digests, clock wires, slew by level, reset data by level) run last. Each
step writes ``build/steps/STEP.log`` and its exit status; a step whose
input step failed is not run and fails, and the run ends with a table of
the steps and the verdict lines.

The machine of this run has 15 cores. The six layouts ended 16 minutes
after the start. Each sign-off run took 24 to 28 minutes, and 31 on
``xde_3w_eco``, whose configuration runs the kit's extra DRC rules.

2 Results
=========

The run's verdict lines were the following.

.. code-block:: text

   SIGNOFF PASS xde: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS xde_150: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   SIGNOFF PASS xde_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   SIGNOFF PASS xde_150_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   SIGNOFF PASS xde_3w: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   SIGNOFF PASS xde_3w_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The figures of each level are given in the following table. On the five
levels that the clean run of run 033 signed off they equal that run's.
``runs/signoff.csv`` holds the records of this run; only the rows of
``xde_3w_eco`` changed, since they were those of an earlier layout.

.. table:: Clean run of ``b3d2f80``

   ===============  ========  ========  =========  ========  =================
   Level            Setup     Hold      Power      IR drop   Sign-off minutes
   ===============  ========  ========  =========  ========  =================
   ``xde``          +0.441    +0.062    23.37 mW   0.051%    27
   ``xde_eco``      +0.404    +0.062    23.38 mW   0.051%    25
   ``xde_150``      +0.146    +0.067    26.99 mW   0.084%    27
   ``xde_150_eco``  +0.144    +0.067    27.01 mW   0.084%    24
   ``xde_3w``       +0.301    +0.088    25.73 mW   0.068%    28
   ``xde_3w_eco``   +0.120    +0.088    25.74 mW   0.068%    31
   ===============  ========  ========  =========  ========  =================

The run started at 15:57 and ended at 19:13 (3 h 16 min). Every step
passed but the checks on the RTL, whose only failure was ``make
mutant-proofs`` (section 3), so ``make signoff`` exited with status 1.
The rebuilt files equalled all 54 digests (``make release-compare``), and
``release-compare-bad`` caught a changed DEF.

The layout pictures in ``runs/`` (``make picture``, ``make eco-picture``
and ``runs/xde_3w_spares.png``) and ``runs/xde_3w_spare_inventory.txt``
were made again from the layouts of this run; the committed ones showed
earlier layouts.

3 Own checks
============

Every own check of every level passed, ``check-view-timing`` and
``check-scan-bad`` among them: the scan checks with their five cut
copies, the clock-tree check (insertion and skew in the following table),
the leaf fanout, the TopMetal2 and floorplan checks, the X check, the view
timing (every slack within 0.7 ps of the sign-off's) and the constant-net
slew with its failing case. Every final netlist repeated the port trace
over 16,676 cycles. The three ECO netlists were proven equivalent to
their RTL, the alarm runs of the three ECO netlists equalled their RTL,
with the changed cycle of each ``-bad`` run caught, and the IR edge runs
of the ECOs passed. On ``xde_3w`` the pin-map check caught its swapped
pins; on ``xde_3w_eco`` the spare inventory counted 31 spares in use of
1,584 and caught the gated spare flop, and the ECO's slew check passed.
Across the levels the clock wires of ``xde_3w_eco`` equal its base's (955
nets) and the two-way ECOs change only the allowed leaf, with
``clock-wires-bad`` caught; the worst data net at the slow corner is
1.17 ns, on ``xde_3w_eco`` (``spare_051_3_or2_2/A``), under the 1.25 ns
limit; and the reset-data check passed on every level.

.. table:: Core clock, own check

   ===============  ==============  ========  ==============
   Level            Insertion,      Skew,     Insertion,
                    slow            slow      typical
   ===============  ==============  ========  ==============
   ``xde``          2.259 ns        0.519 ns  1.441 ns
   ``xde_eco``      2.259 ns        0.519 ns  1.441 ns
   ``xde_150``      2.102 ns        0.574 ns  1.402 ns
   ``xde_150_eco``  2.117 ns        0.576 ns  1.412 ns
   ``xde_3w``       2.423 ns        0.476 ns  1.581 ns
   ``xde_3w_eco``   2.427 ns        0.476 ns  1.583 ns
   ===============  ==============  ========  ==============

On the RTL the port traces, the X check, the alarm comparison with its
failing case, the reset-data and reset-crossing cases and ``make reset-skew`` (163,458 trials, and its failing copy caught)
passed. ``make mutant-proofs`` failed: the equivalence checker left base
mutants 19 (721 s) and 107 (812 s) undecided within its budget. Its other
13 proofs passed, the ECO's shadow proof of mutant 20 among them, which
had reached its 1,800 s limit in the clean run of run 033. The guard
proof ``107g``, added after this run at commit ``4e73589``, decides mutant
107 on both revisions in seconds (testbench test plan, section 8). It was
run on its own on each revision in the development checkout, and the same
guard asked of the valid bits alone failed with a counterexample. A trial
of the checker's proof of 107 with a budget of 2,700 s was again
undecided, at 2,515 s.

4 Release runs
==============

On commit ``a59934c``, which holds the record of this run, ``signoff run
--release`` ran in the working checkout on the files of this clean run,
one level at a time, with the lock compared. The verdict lines of the
levels whose run had ended when this record was written were the
following.

.. code-block:: text

   SIGNOFF PASS xde: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS xde_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS xde_150: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS xde_150_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS xde_3w: 31 passed; not applicable: rebuilt, levels, faults

The release run of ``xde_3w_eco`` had not ended when this record was
written, so release 1.7 is not marked.

5 Not run
=========

* The eviction runs (``eviction-mutant-bad``, ``eviction-ways`` and
  ``eviction-ways-bad``) were not run by the clean run: its step named
  them in one make call after ``mutant-proofs``, whose failure stopped
  that call. They were run afterwards in the same clone with the same
  commands and passed, and commit ``9c0df32`` runs each target of a step
  in a make call of its own.
* ``make mutant-proofs`` as a whole was not run again to its end after
  ``107g`` was added. A run in the development checkout proved ``107g`` on
  the base and left 19 and 107 undecided again, and was stopped while the
  ECO's shadow proof of mutant 20 had run for over 17 minutes; ``107g``
  ran on its own on the ECO revision and passed.
* The release run of ``xde_3w_eco`` had not ended (section 4).
* The lock check is not applicable in a clone, which has no lock beside
  it; the working checkout's lock passed (``signoff lock``).

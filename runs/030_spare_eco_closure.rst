.. ==========================================================================
.. 030_spare_eco_closure.rst : the derivative's metal-only ECO closed
.. ==========================================================================

Run 030: the derivative's metal-only ECO closed, release 1.6 signed off
=========================================================================

Run 029 laid all six levels out to the 1.25 ns data transition limit, and
five signed off. ``xde_3w_eco``, the metal-only alarm revision of the
three-way derivative, missed setup by 0.257 ns. This run reads the cause,
changes the ECO's mapping and routing scripts (commit ``50914a7``), and
builds ``xde_3w_eco`` again on the same routed ``xde_3w``, whose base
layers, clock tree and files are those of run 029. No other level, no RTL,
constraint or flow file changes. The trial figures of sections 1 to 4 come
from ECO layouts built in a scratch clone on the ``xde_3w`` of the clean
``make signoff`` of commit ``6c0b61c``; section 6 gives the clean
``make signoff`` that rebuilt every level.

1 The miss
==========

The worst path of run 029 ran from ``u_regs.commit_q`` through the base's
abort gate ``_31009_`` (``or3_2``), the abort OR of the change and the kill
term of the fetch sequencer (``_31092_``) to the ``A_MEN`` pins of the tag
macros: -0.257 ns at slow on 4 endpoints. The abort OR was the spare
``spare_061_3_or2_2`` at (1635.8, 1181.2) um, 124 um from the abort gate at
(1759.2, 1192.6) um and 105 um from the kill gate, and it drove the whole
abort net, 163 fF, in 0.598 ns. The ECO's cost report
(``make LEVEL=xde_3w eco-cost``) put the tag-cache group at +0.467 ns in the
base and -0.257 ns in the ECO, a loss of 1.031 ns at one endpoint.

2 Causes
========

Three causes were read from the path, the spare list and the base
database.

* **Aim.** The mapping took the nearest free spare to the mean of the cells
  on the new cell's nets. The abort's loads spread from x = 1232 um (three
  loads) to x = 1903 um, and the alarm flop and its loads lie east of the
  fetch groups, so the mean of the ten cells stood near (1653, 1165) um,
  over 100 um west of the abort gate and of the kill gate, both on the
  worst path. The nearest ``or2_2`` to that point was ``spare_061_3``.
* **Shut-in outputs.** The output pin ``X`` of ``sg13g2_or2_2`` is a Metal1
  strip 0.165 to 0.265 um wide, which only the Metal2 track right above it
  can reach. A probe of the routed base listed every Metal1, Via1 and
  Metal2 shape within 0.5 um across and 0.2 um along the ``X`` pins of the
  fetch-group OR2s:
  over each of them one signal net runs along that track (``_30803_`` over
  ``spare_000_3_or2_2``, ``net10531`` over ``spare_002_3``, ``net12468``
  over ``spare_003_3``, ``_09863_`` over ``spare_004_3``, ``net12398`` over
  ``spare_052_3``), and no Metal1 or Via1 shape of another net lies there.
  Since the held route keeps every other wire, those outputs had no access
  point, and run 029 passed over seven spares.
* **Load.** Even beside the abort gate, one OR drives the whole abort net,
  whose loads lie up to 530 um away: 184 fF on the worst path in the first
  trial below.

3 Changes
=========

The changes are in the ECO scripts of the derivative only
(``eco/spare_map.tcl``, ``eco/spare_layout.tcl``, ``eco/eco.mk``,
``eco/README.rst``, section 7).

* Each new cell aims at the median of the cells on its nets, in x and in y,
  which gives the least sum of Manhattan distances to them.
* Each base signal net with a Metal1, Via1 or Metal2 shape over an open pin
  of a taken spare (the pin's box, 0.4 um longer at each end along Metal2)
  is released: its wire goes, and the held route wires it again with the
  changed nets, with its pins as in the base. Clock nets, nets with a
  non-default rule and special nets are never released. The released nets
  and the pins that they covered are listed in
  ``build/xde_3w_eco/layout/released_nets.txt``. The splice holds every
  other net shape for shape, as before.
* The abort OR is split in two. A copy, ``eco_abort_far``, reads the same
  two nets and takes the abort's loads that lie over 100 um from the base's
  abort gate, so the OR on the worst path drives only the kill gate and one
  other near load. The netlist is still proven equivalent to the alarm RTL.

4 Trials
========

The trials were timed by the ECO's cost report: setup at slow and hold at
fast, functional constraints, on the routed ECO extracted as for the views.
The base reads +0.286 ns setup and +0.114 ns hold in the same report. The
figures are given in the following table.

.. table:: Trials of the derivative's ECO (cost report)

   ====================  ==========  ========  =====  ==============  ============  ==========
   Layout                Aim         Released  Split  Setup, slow     Loss at one   Hold, fast
                                     nets             (failing)       tag endpoint
   ====================  ==========  ========  =====  ==============  ============  ==========
   run 029               mean        none      no     -0.257 ns (4)   1.031 ns      +0.114 ns
   trial 1               median      14        no     -0.104 ns (2)   0.676 ns      not kept
   trial 2 (kept)        median      15        yes    +0.263 ns (0)   0.270 ns      +0.103 ns
   ====================  ==========  ========  =====  ==============  ============  ==========

In trial 1 the abort OR went to ``spare_004_3_or2_2``, 57 um from the
abort gate, once ``_09863_`` was released from over its output, but it
still drove the whole abort net (184 fF, 0.579 ns, and 0.509 ns of slew into
the kill gate). In trial 2 the near OR is ``spare_002_3_or2_2``, 71 um from
the abort gate, and drives 2 loads, 47.6 fF, in 0.167 ns of slew; the copy is ``spare_004_3_or2_2`` and
drives the 4 far loads, 173.1 fF, at 0.565 ns. No trial swept a setting:
each added the fix of the cause read on the one before.

5 Layout of the kept trial
==========================

* 24 edit cells (the 23 of the edits and the copy) were rebuilt from 34
  spare cells, and no spare was passed over.
* 84 changed nets and 15 released base nets were routed in one attempt,
  with 49,328 nets held as special wiring. The held route left 0
  violations on routed nets, the router's rule check 0 and the antenna
  check 0; the splice found every held net equal shape for shape.
* Cells added, removed, resized and moved: 0 (sign-off's frozen check).
* ``make clock-wires`` on this ECO: every clock net equal to the base's.
  The sticky flop's spare stays on ``clknet_leaf_413_core_clk``, whose
  sinks read 2.0500 ns in the base and 2.0653 ns in the ECO at slow
  (``clock-leaf``), with a leaf skew of 0.0004 ns in both.
* ``make LEVEL=xde_3w eco-slew`` read 99 nets at each corner. None is over
  the limit. The worst at slow is 1.096 ns on the sticky flop's output
  (``spare_061_11_sdfrbpq_1_scan``: the chain's next flop and two gates of
  the ``STATUS`` read, 174.1 fF over 644 um), over the flow's 1.0 ns target
  and inside the 1.25 ns limit. The next is 0.841 ns. ``u_fetch.kill``
  went from 30.9 fF and 0.125 ns in the base to 83.2 fF and 0.272 ns, and
  ``discard_event`` from 49.6 fF and 0.176 ns to 80.5 fF and 0.266 ns.
  The same report on the ECO of run 029's clean ``make signoff`` read
  49.6 to 70.8 fF for ``discard_event`` and 126.3 fF at 0.412 ns for
  ``u_fetch.kill``, where run 029, section 4, gives 10.9 to 62.5 fF and
  119 fF at 0.753 ns; where those figures of run 029 came from was not
  traced.

``runs/xde_3w_eco_layout.png`` (``make LEVEL=xde_3w eco-picture``, from
the kept trial) shows the taken spares and the 99 routed nets.

Its sign-off, run in the scratch clone with the ``runs/signoff.csv`` of
run 029, passed every check but the comparison with that record (setup
+0.263 ns against the -0.257 ns on record): 29 checks passed, among them
parasitics, slack, electrical, DRC, LVS, antenna, equivalence and frozen.
Hold is +0.123 ns at fast, and power 39.36 mW at typical.

The parasitics item of run 029 did not recur. There the sign-off's
extraction read ``spare_003_tie1_lo`` in two parts, the tie cell with the
``o21ai`` pins and the ``xor2`` with the ``a21oi`` pins, with no resistor
on the Metal3 segment between x = 1776.96 and 1778.88 um, while LVS, the
router's rule check and the antenna check passed. In this layout the net
is routed along other tracks and its parasitics are read whole at every
corner. The cause was not found.

6 Sign-off
==========

The clean ``make signoff SIGNOFF_ARGS=--record`` of commit ``d8976bc``,
whose release digests hold the files of the kept trial for
``xde_3w_eco`` and those of run 029 for the other five levels, ran in a
fresh clone (218 minutes). Its rebuilt files equalled all 54 digests
(``make release-compare``), so every level's layout, netlists and views
are those of runs 029 and 030, and ``release-compare-bad`` caught a
changed DEF. The lock check is not applicable in a clone, which has no
lock beside it; the working checkout's lock passed. The verdict lines
were the following.

.. code-block:: text

   SIGNOFF PASS xde: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS xde_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   SIGNOFF FAIL xde_150 (not signed off): 28 passed; failed: mutants; not applicable: lock, rebuilt, levels, faults, record
   SIGNOFF PASS xde_150_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   SIGNOFF PASS xde_3w: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   SIGNOFF PASS xde_3w_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The run exited with status 1 for ``xde_150`` alone. Its mutant check
could not start its bench, and the sign-off reported the item as an
error:

.. code-block:: text

   ERROR mutants      0 of 1 items passed, 53 s
           error run: the bench did not start: prlimit: failed to execute
           .../build/signoff/xde_150/mutants/bench0/test=alarm.sh: Text file busy

The sign-off's own harness wrote that script and could not execute it, so
no mutant of the grade was judged in this run. Every other check of the
grade passed, and its layout, netlists and views equal those of run 029,
whose clean run passed that same check. The grade's mutant check ran again
in its release run (below). The failure of the clean run stands as its
record.

``xde_3w_eco`` passed every check, with +0.263 ns setup at slow, +0.123 ns
hold at fast and 39.36 mW, and its record in ``runs/signoff.csv`` is
renewed; the rows of the other five levels came out as before. The three
ECO netlists were proven equivalent to the alarm RTL, and every final
netlist repeated the workload trace. The project's own checks passed on
all six layouts: the scan control tree check at three corners with its
failing cases, the strict clock-wire check on all three ECOs (on
``xde_3w_eco`` every clock net equals the base's) with
``clock-wires-bad``, the spare inventory, the leaf fanout and the view
timing, and the mutant proofs, the eviction mutants and the way-count
step with their failing cases. ``make slew-levels`` read the worst data
net of ``xde_3w_eco`` at 1.096 ns at slow (section 5), under the limit
with no net over it.

On commit ``8aadbd4``, which holds the renewed record, ``signoff run
--release`` ran in the working checkout on the files of this clean run,
one level at a time, with the lock compared. The verdict lines were the
following.

.. code-block:: text

   SIGNOFF PASS xde: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS xde_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS xde_150: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS xde_150_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS xde_3w: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS xde_3w_eco: 31 passed; not applicable: rebuilt, levels, faults

The grade's mutant check passed in its release run (2 of 2 items).
Release 1.6 is marked on ``8aadbd4`` (``doc/releases.rst``), and
``xde_3w`` is final, since its alarm revision signs off on its base layers
with no cell added, removed, resized or moved.

7 Not checked
=============

* The released window (0.4 um along Metal2) was read from the pins of
  this change and not checked against every spare master's pin shapes.
* Released base nets are routed again around held wiring and may grow;
  their timing is judged by the sign-off alone, with no figure of their own.
* The split reach of 100 um suits the abort net of this change; no other
  net is split, and a later change gets no split unless it is scripted.
* The sticky flop's output stays at 1.096 ns at slow. A spare ``buf_4`` in
  front of the ``STATUS`` read would bring it under 1.0 ns; it was not
  tried.
* The cause of the partial parasitics of run 029 is not known, and only
  the sign-off's parasitics check would show it again.

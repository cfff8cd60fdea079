.. ==========================================================================
.. releases.rst : Bann-XDE releases
.. ==========================================================================

=================
Bann-XDE releases
=================

1 Releases
==========

A release is a commit of this repository whose ``runs/signoff.csv`` holds
the figures of a clean ``make signoff`` and on which ``signoff run
--release`` passed for every level. The releases are given in the
following table, with the commit whose clean ``make signoff`` built the
layouts.

.. table:: Releases

   =======  ========  ==========================  ================================================
   Release  Commit    Layouts from                Levels
   =======  ========  ==========================  ================================================
   1.6      8aadbd4   d8976bc (runs 029, 030)     ``xde``, ``xde_eco``, ``xde_150``, ``xde_150_eco``,
                                                  ``xde_3w``, ``xde_3w_eco``
   1.5      829e50b   5ceb62e (run 028)           ``xde``, ``xde_eco``, ``xde_150``, ``xde_150_eco``,
                                                  ``xde_3w``, ``xde_3w_eco``
   1.4      6a3c422   a202635 (run 027)           ``xde``, ``xde_eco``, ``xde_150``, ``xde_150_eco``,
                                                  ``xde_3w``
   1.3      3c4b46b   2cae7b5 (run 026)           ``xde``, ``xde_eco``, ``xde_150``, ``xde_150_eco``
   1.2      b3d8acf   08ce151 (run 025)           ``xde``, ``xde_eco``, ``xde_150``
   1.1      44079cb   3c2b728 (run 024)           ``xde``, ``xde_eco``
   1.0      937376f   68588ca                     ``xde``, ``xde_eco``
   =======  ========  ==========================  ================================================

RTL freeze was declared at commit ``cc8f833``. The RTL of the four
two-way levels is unchanged since. Release 1.4 reads the tag-cache way
count from a define that only ``xde_3w`` sets, and adds two assertions to
the tag cache, so the two-way netlists are those of release 1.3.

2 Release 1.7 (candidate)
=========================

Release 1.7 cuts power on the sustained workload by at least 15% on every
level at the same clocks, function, outline and pins, and lays all six
levels out again (run 031). Each level's locked limits gain a goal on
``power_mw`` at 85% of its 1.6 figure, rounded down, and a goal of
``setup_slack_ns`` at least +0.10 ns. The RTL gates the clocks of the CTR
keystream entries, of the CTR and MAC state and key registers and of the
tag and directory capture registers, and stays cycle-exact. The clock
tree takes leaves of eight sinks, with room kept on the leaves that ECO
flops may join, cells are sized down for power on the global routes, and
the routed repair aims at 0.25 ns (0.30 ns on the grade). The derivative
keeps its released outline. Every level of 1.7 is a new revision, and no
metal set of 1.7 fits a base of 1.6.

The first candidate, commit ``4dca0e0``, recorded the digests of the
development build of ``e6a6f7c``; its clean ``make signoff`` is given in
run 031, section 9. The second, commit ``c35437a``, split the derivative's
clock nets under the fanout limit; a clean ``make signoff`` of ``0a321ae``
equalled its 54 digests and gave SIGNOFF PASS for ``xde`` before it was
stopped for the ring repair of run 032, which changes the RTL of every
level.

The present candidate holds the levels of run 033, which add the repair of
the register-access handshake across a ring reset to those of run 032. Its
digests (``runs/release_1_7_digests.txt``, 54 files) are those of the
development build of commit ``6db2e8c``. The clean ``make signoff`` of commit
``b3d2f80`` in a fresh clone equalled them and gave SIGNOFF PASS for all
six levels (run 034). Release 1.7 is marked only when the release runs of
all six levels pass on the commit that holds that run's record; those of
``xde``, ``xde_eco``, ``xde_150``, ``xde_150_eco`` and ``xde_3w`` passed (run 034, section 4). That of ``xde_3w_eco``
ended with SIGNOFF PASS after run 034 was recorded, but its log was not
kept, so it is not recorded and the release is not marked. The
undecided mutant proofs now stand as rows of ``signoff/pending``, and the
clean ``make signoff`` of ``5d82113`` (run 036) failed its step of checks
on the RTL on one of them before it had a row, so the design is not
signed off (open items, section 10.1).

Release 1.6 still builds from its own commit, ``8aadbd4``, but it is not
signed off against the limits of release 1.7, which add the power and
setup goals; its power of 32.84 to 39.36 mW is over every 1.7 goal.

3 Release 1.6
=============

Release 1.6 sets a data transition limit of 1.25 ns on the design in the
constraints of both modes and of the flow, and lays all six levels out
again to it (run 029). No level of release 1.5 has gone to mask, so every
level of 1.6 is a new revision and replaces its 1.5 counterpart, the
derivative's base-layer masks included. The RTL, outline, pins, pin order,
floorplan, power grid and clock settings are those of release 1.5. A metal
set of 1.6 fits no base of 1.5: the alarm revision ``xde_3w_eco`` of 1.6
must go onto the ``xde_3w`` base layers of 1.6.

The clean ``make signoff SIGNOFF_ARGS=--record`` of commit ``6c0b61c``
in a fresh clone rebuilt every level and gave SIGNOFF PASS for five of
them; ``xde_3w_eco`` failed setup by 0.257 ns at the slow corner, and its
parasitics check read one spare tie net in two parts (run 029). Commit
``50914a7`` changed the mapping and route of the derivative's metal-only
ECO: spares aim at the median of their pins, base nets over a taken
spare's output are routed again, and the abort OR is split (run 030).
The layouts, netlists and views of the other five levels are unchanged
by it.

The clean ``make signoff SIGNOFF_ARGS=--record`` of commit ``d8976bc``
in a fresh clone rebuilt every level, and its files equalled the 54
recorded digests (``make release-compare``). It gave SIGNOFF PASS for
``xde`` (+0.253 ns setup, +0.091 ns hold), ``xde_eco`` (+0.253, +0.091 ns),
``xde_150_eco`` (+0.114, +0.059 ns), ``xde_3w`` (+0.298, +0.117 ns) and
``xde_3w_eco`` (+0.263, +0.123 ns), each at its period with the 1.25 ns
limit in every mode's constraints. For ``xde_150`` (+0.120, +0.098 ns) it
gave SIGNOFF FAIL, because the sign-off's mutant check could not start
its own bench script ("Text file busy") and judged no mutant; every other
check of the grade passed (run 030, section 6). That clean run therefore
exited with status 1, and it stands as the record.

On commit ``8aadbd4``, which holds the renewed record of ``xde_3w_eco``,
``signoff run --release`` gave SIGNOFF PASS on every level: ``xde``, ``xde_eco``, ``xde_150``,
``xde_150_eco``, ``xde_3w`` and ``xde_3w_eco`` (30, 31, 31, 31, 31 and 31
checks), with the lock compared.
The release run of ``xde_150`` is a whole sign-off of the same files as
the clean run, and its mutant check passed there. Release 1.6 is marked
on that commit.

Every row of ``runs/signoff.csv`` is renewed, because the new limit
changes every layout and its figures (from the clean run of ``6c0b61c``,
and for ``xde_3w_eco`` from that of ``d8976bc``). The two-way ECOs keep their counts
(22 and 26 cells added, none moved), their proofs and their clock wires
but the sticky flop's leaf. ``xde_3w_eco`` adds, removes, resizes and
moves no cell and keeps every clock wire of ``xde_3w``, so ``xde_3w`` is
final.

Release 1.5 still builds from its own commit, ``829e50b``, but it is not
signed off against the limits of release 1.6, whose locked limits add
``timing.max_slew_ns = 1.25`` to every level and fail any constraints
that omit or loosen it. The release comparison now reads the digests of
release 1.6 (``runs/release_1_6_digests.txt``, 54 files of all six
levels), and the comparison with release 1.3 ends.

4 Release 1.5
=============

Release 1.5 is commit ``829e50b``, on the layouts of the clean ``make
signoff`` of commit ``5ceb62e`` (run 028). It lays ``xde_3w`` out again with 97
groups of spare cells in its base layers, a new revision of that level
with the RTL, outline, pins, pin order and clock settings of release 1.4,
and adds ``xde_3w_eco``, the alarm revision of the derivative made from
those spares in metal and vias alone. Both revisions of the derivative
come from one set of base-layer masks. ``xde_3w`` signed off at 7.5 ns
with +0.166 ns setup and +0.099 ns hold, and ``xde_3w_eco`` with +0.131 ns
and +0.099 ns, no cell added, removed, resized or moved, and every clock
wire of its base held.

The row of ``xde_3w`` in ``runs/signoff.csv`` is renewed, because the
spare cells change its layout and figures (37.27 mW against 36.58 mW,
700,820 um2 of cells against 693,632 um2, insertion delay 2.128 ns against
2.296 ns at slow), and ``xde_3w_eco`` has a row of its own. The four
two-way levels rebuilt from the release 1.5 files gave the files of
release 1.3 (``make release-compare``, 36 files), and their rows are
unchanged. On commit ``829e50b``, which holds those records, ``signoff run
--release`` gave SIGNOFF PASS for ``xde``, ``xde_eco``, ``xde_150``,
``xde_150_eco``, ``xde_3w`` and ``xde_3w_eco`` (30, 31, 31, 31, 31 and 31
checks), the lock and record checks included. The release runs left out
the kit's extra DRC rules, as the sign-off command does for a release of
over 10,000 cells; the clean ``make signoff`` ran them on all six levels.

5 Release 1.4
=============

Release 1.4 is commit ``6a3c422``, on the layouts of the clean ``make
signoff`` of commit ``a202635`` (run 027). It adds ``xde_3w``, the
three-way derivative: the base RTL with ``XDE_TAG_WAYS=3`` set in its
design description, 15 SRAM macros, an outline of its own at 48% (die
2,461.92 x 1,640.52 um, 4.039e6 um2 against the limit of 4.15e6 um2), the
directory at mid-height of a seven-row tag block with a 140 um column gap,
and the base's pin plan mapped onto its edges in the base's order. It
signed off at 7.5 ns with +0.220 ns setup and +0.098 ns hold on its first
routed layout with that gap, with no RTL change for timing.

The testbench and its cases were unlocked for this release. The misses run
gained an eviction test with four groups in one set and the image lines
of group 6 that it needs, whose tag-group command counts are the same at
two and three ways, and the tag cache gained assertions on distinct ranks
and the LRU victim. ``make eviction-mutant-bad`` shows six mutants of the
victim choice and rank order failing an eviction step at three ways. The
extended bench changed the figures of the earlier levels' function
checks as the following table shows (sign-off runs of run 027). The
mutant figures and the survivors of the four earlier levels are those of
release 1.3. The workload run is unchanged, so
``bench_cycles`` and the other recorded figures are unchanged.

.. table:: Function figures before and after the eviction test

   ===============  ==========  ==========  ==================  ==================
   Level            Lines, 1.3  Lines, 1.4  Mutants, 1.3        Mutants, 1.4
   ===============  ==========  ==========  ==================  ==================
   ``xde``          99.69%      99.28%      27 of 30, 17 of 20  27 of 30, 17 of 20
   ``xde_eco``      99.69%      99.28%      28 of 30, 18 of 20  28 of 30, 18 of 20
   ``xde_150``      99.37%      98.97%      27 of 30, 17 of 20  27 of 30, 17 of 20
   ``xde_150_eco``  99.69%      99.28%      28 of 30, 18 of 20  28 of 30, 18 of 20
   ``xde_3w``       ..          99.28%      ..                  28 of 30, 17 of 20
   ===============  ==========  ==========  ==================  ==================

Line coverage fell because the new assertions are computed by loops whose
failing branch never runs on a correct design, so its lines stay
uncovered at every level.

The four earlier levels rebuilt from the release 1.4 files gave the files
of release 1.3 (``make release-compare``: the final DEFs of all four and
the synthesis netlists, netlist views, LEF, Liberty, SPEF and SDC views of
both ECO levels, 36 files, with the date lines left out), and their rows
in ``runs/signoff.csv`` are unchanged. On commit ``6a3c422``, which holds those records, ``signoff run
--release`` gave SIGNOFF PASS for ``xde``, ``xde_eco``, ``xde_150``,
``xde_150_eco`` and ``xde_3w`` (30, 31, 31, 31 and 31 checks), the record
check included. The release runs left out the kit's extra DRC rules, as
for the earlier releases; ``make signoff`` ran them.

6 Release 1.3
=============

Release 1.3 is commit ``3c4b46b``, on the layouts of the clean ``make
signoff`` of commit ``2cae7b5`` (run 026). It adds
``xde_150_eco``, the alarm ECO revision of the 150 MHz grade: the same
revised RTL and ECO edits as ``xde_eco``, applied to a copy of the routed
``xde_150``, whose pins, clock tree and base placement stay (held by the
sign-off's frozen check against the grade's final DEF). The ECO adds 19
cells and moves no base cell, and its netlist view is proved equivalent to
the revised RTL. A repair step of the grade's ECO alone resized one of the
ECO's own inverters, on the new port path from ``flash_cmd_ready``, which
had +0.152 ns on the first ECO layout and +0.869 ns after it. That run
gave SIGNOFF PASS for ``xde``, ``xde_eco``, ``xde_150`` and
``xde_150_eco``, and every project check passed on each layout. The RTL
did not change, and the three released levels rebuilt from the release
1.3 files gave the files of release 1.2 (``make release-compare``: the
final DEFs of ``xde``, ``xde_150`` and ``xde_eco``, and the synthesis
netlist, netlist views, LEF, Liberty, SPEF and SDC views of ``xde_eco``,
with the date lines left out) and the same sign-off figures in
``runs/signoff.csv``. On commit ``3c4b46b``, which holds those records,
``signoff run --release`` gave SIGNOFF PASS for ``xde``, ``xde_eco``,
``xde_150`` and ``xde_150_eco`` (30, 31, 31 and 31 checks), the record
check included. The release runs left out the kit's extra DRC rules, as
for the earlier releases; ``make signoff`` ran them.

7 Release 1.2
=============

Release 1.2 is commit ``b3d8acf``, on the layouts of the clean ``make
signoff`` of commit ``08ce151`` (run 025). It adds the 150 MHz
speed grade ``xde_150`` of the base revision: ``core_clk`` at 6.667 ns,
the same RTL, ports, cycle counts, outline and pins (held to the base's
final layout by the sign-off's frozen check), and the base alarm
behaviour only. That run gave SIGNOFF PASS for ``xde``, ``xde_eco`` and
``xde_150``, and every project check passed on each layout. No RTL
changed, and the 133.3 MHz revisions rebuilt from the release 1.2 files
are those of release 1.1: the same final DEFs (and for the base the same
synthesis netlist and views), compared with the date lines left out, and
the same sign-off figures in ``runs/signoff.csv``. The grade closed without an RTL change, by three
steps of its own flow (port buffers at their pins, SRAM capture flops in a
band at the macro pins, SRAM clocks ahead of their capture flops) and a
larger margin in the routed repair (design specification, section 6.3;
run 025). On commit ``b3d8acf``,
which holds those records, ``signoff run --release`` gave SIGNOFF PASS for
``xde``, ``xde_eco`` and ``xde_150`` (30, 31 and 31 checks), the record
check included. The release runs left out the kit's extra DRC rules, as
for release 1.1; ``make signoff`` ran them.

8 Release 1.1
=============

Release 1.1 is commit ``44079cb``, on the layouts of the clean ``make
signoff`` of commit ``3c2b728`` (run 024). That run gave SIGNOFF PASS for
``xde`` and for ``xde_eco``, and every project check passed on both
layouts. Release 1.1
was to change only the hand-off views and the checks, but the new netlist
scan check found that four scan outputs showed K1 and keystream bits in
functional mode on the release 1.0 layout. The chain stitching now gates
every ``scan_out`` with the shift enable, so the base was closed again and
the ECO applied to the new routed base. Both layouts therefore differ from
release 1.0, and their figures were recorded again in
``runs/signoff.csv``. On commit ``44079cb``, which records them,
``signoff run signoff/xde.toml --release`` and ``signoff run
signoff/xde_eco.toml --release`` both gave SIGNOFF PASS (30 and 31
checks), the record check included. The release runs left out the kit's
extra DRC rules, as the sign-off command does for a release of over 10,000
cells, and no run checked density. The whole runs of ``make signoff`` ran
those rules.

9 Release 1.0
=============

Release 1.0 is commit ``937376f``, on the layouts of the clean ``make
signoff`` of commit ``68588ca``. Its hand-off SPEF views carried typical
wires at every corner, its ECO netlist view listed physical cells, and its
scan outputs showed key material in functional mode (run 024).

.. ==========================================================================
.. 027_three_way.rst : first layout of the three-way derivative
.. ==========================================================================

Run 027: the three-way derivative xde_3w
========================================

``xde_3w`` is the base RTL with ``XDE_TAG_WAYS=3`` set in its design
description. It has 15 SRAM macros and an outline of its own at 48%, and
is built by every flow target with ``LEVEL=xde_3w`` in ``build/xde_3w``.
This record covers its first synthesis, the floorplan derivation, placed
timing by group and by macro row, the one floorplan fix that global route
called for, and the sign-off of the layout that followed.

1 First synthesis
=================

Synthesis of the three-way RTL gave the figures of the following table,
against the estimate of the architecture plan (section 13), which took
them from the three-way scratch synthesis of run 000.

.. table:: First synthesis of xde_3w

   ====================================  ==============  ==============  ==============
   Figure                                Estimate        xde_3w          Base (2 ways)
   ====================================  ==============  ==============  ==============
   Cells, macros included                about 34,000    34,569          33,256
   Registers                             ..              4,645           ..
   Cell area, without scan               ..              505,035 um2     482,922 um2
   Cell area with scan (floorplan)       about 569,000   572,661 um2     546,760 um2
   Macro area                            1,312,300 um2   1,312,325 um2   939,603 um2
   ====================================  ==============  ==============  ==============

The count is within 2% of the estimate, and the sign-off's size check
reads 33,457 of the 68,000 cells of the limit.

2 Floorplan
===========

The floorplan script derives the core from the area with scan and the
macros at 48% utilization, in whole rows and sites, 3:2 long side
east-west: (572,661 + 1,312,325) / 0.48 = 3,927,054 um2, a core of
2,427.36 x 1,617.84 um (428 rows) and a die of 2,461.92 x 1,640.52 um,
4.039e6 um2 against the limit of 4.15e6 um2. The floorplan check reads a
utilization of 0.4800 (within 0.5% of 48%).

The tag block is two macros wide and seven rows high, 1,236.06 um with the
80 um channels, as in the base. Each way takes the rows of one channel. The
directory takes the east slot of the middle row (row 3, pins south onto the
channel of rows 2 and 3), and way 1's macro 3, which it displaces, goes to
the east slot of a top row of its own. The farthest capture channel, that
of the top row, is about 645 um from the middle channel. The banks sit at
the north edge, and about 234 um are left between the tag block and the
bank channel for the ring node and the registers.

The pins are the base's pin plan (``flow/xde_pins.txt``, the pins of the
base's final DEF) with each pin moved along its edge in proportion to the
edge's length: by 1.1243 on the north and south edges and 1.1214 on the
east edge. On the west edge the scan pins in the 60 um south strip stay in
place and the part above it scales. Every pin stays on its track grid, 2 um
or more from its neighbours, and the script compares the order along each
edge with the base's final DEF (458 pins, equal). ``make LEVEL=xde_3w
pin-map-bad`` swaps the places of ``refill_req_addr[0]`` and
``refill_req_addr[10]`` in a copy of the plan and sees the mapping stop::

   floorplan: pin order on the top edge differs from build/xde/final/xde_final.def at position 0:
   refill_req_addr[10] where refill_req_addr[0] stands

3 Global route and the column gap
=================================

The first layout used the base's 60 um gap between the two macro columns.
Placement passed its gate, but global route after repair read -1.919 ns
at the slow corner, with 1,652 tracks of overflow left after the repair's
incremental route (the base had 241). The worst path ran from
``u_regs.commit_q`` to ``A_MEN`` of way 0, macro 1, through a
``sg13g2_nand3b_1`` that drove 262 fF at 3.5 ns slew on a detour, and the
tightest area lay in the column gap at row 4 (147% of what detailed
routing can fill).

Metal5 runs east-west, and the macros block Metal1 to Metal4, so wires
that cross a macro row north-south can only use the column gap and the
40 um west channel. At three ways the captured tags of ways 0 and 2 and of
way 1's top macro (three times 64 bits) go to the middle channel across
rows, while the fill data (64 bits) and the lookup controls reach every
row, which is about 290 wires through each row boundary against about 250
tracks on Metal2 and Metal4 in 100 um of gaps. The gap was widened to
140 um (``--column-gap 140``), which the 757 um east of the tag block
allow. The slack at each step is given in the following table.

.. table:: Slow corner, 60 um against 140 um column gap

   ==============================  ===========  ============  ============
   Stage                           Figure       60 um gap     140 um gap
   ==============================  ===========  ============  ============
   placement (functional groups)   setup WNS    +0.191        +0.323
   clock tree                      setup WNS    ..            +0.079
   global route                    setup WNS    -1.919        +0.545
   global route                    overflow     1,652 after   0 to 19 in
                                                repair        each repair
   final (flow report, SPEF)       setup WNS    ..            +0.221
   final                           hold WNS     ..            +0.098 (fast)
   ==============================  ===========  ============  ============

The setup figures of placement, tree and global route are those of the
project's group report with the functional constraints (``make
LEVEL=xde_3w groups``). The flow's own constraints leave ``scan_mode``
free and read -0.174 ns at placement on ``scan_mode`` paths that both
sign-off modes hold by case analysis.

4 Tag block by macro row
========================

The placed report gives the worst setup path from each tag macro's
capture flops into the tag cache, with ideal clocks and placement wires
at the slow corner, as in the following excerpt (``make LEVEL=xde_3w
place``)::

   row macro                 slack arrival    cell          wire       lvl  path
     0 g_way[0].g_macro[0]   4.083   1.864   1.802   97%   0.061    3%   2  ...cap_q[20] -> result_tag_q[20]
     1 g_way[0].g_macro[2]   4.851   1.661   1.627   98%   0.034    2%   3  ...cap_q[22] -> result_tag_q[22]
     3 u_dir                 1.678   4.681   4.548   97%   0.132    3%  16  dir_cap_q[43] -> result_tag_q[32]
     5 g_way[2].g_macro[2]   4.551   1.616   1.497   93%   0.120    7%   3  ...cap_q[8] -> result_tag_q[8]
     6 g_way[1].g_macro[3]   4.986   1.222   1.186   97%   0.036    3%   2  ...cap_q[63] -> result_tag_q[63]

Every way row has +4.08 ns or more, and the directory, whose capture runs
through the compare, the hit way and the 12-way select into
``result_tag_q``, has +1.678 ns, well within the gate of 5% of the period.
On the final layout the tag block holds the level's worst path, +0.221 ns
from ``look_line_q[16]`` through the compare to ``result_tag_q[21]``
(6.334 ns in cells, 0.193 ns in wires, capture clock 0.166 ns early). An
``sg13g2_a221oi_1`` on it drives 94 fF at 1.86 ns slew, as in the base
(run 022). The sign-off reads +0.220 ns there, so the flow's final
figure held. No RTL change was made.

5 Clock tree
============

The tree takes the base's settings. Its figures at the first tree
(placement wires) and on the final layout (sign-off's wires of the SPEF
views) are given in the following table, SRAM clock pins counted.

.. table:: core_clk tree of xde_3w

   ======  ===================  =========  ========  ===================
   Corner  Layout               Insertion  Skew      Worst clock-pin slew
   ======  ===================  =========  ========  ===================
   slow    first tree           2.217 ns   0.375 ns  85 ps
   typ     first tree           1.510 ns   0.273 ns  57 ps
   fast    first tree           1.117 ns   0.226 ns  39 ps
   slow    final                2.296 ns   0.425 ns  86 ps
   typ     final                1.461 ns   0.281 ns  55 ps
   fast    final                1.005 ns   0.214 ns  37 ps
   ======  ===================  =========  ========  ===================

The macros' clock pins arrive at 1.871 to 2.262 ns at slow, and the
flops at 2.101 to 2.295 ns (own clock-tree check). No path report called
for early macro clocks.

6 Sign-off
==========

``signoff run signoff/xde_3w.toml --record`` on the layout built from
commit ``e1ad3ab`` gave SIGNOFF PASS, 30 checks passed, with the figures of the
following table.

.. table:: Sign-off of xde_3w (run 027)

   ====================================  ===================  ===================
   Figure                                Limit                xde_3w
   ====================================  ===================  ===================
   Setup slack, slow corner              >= 0 at 7.5 ns       +0.220 ns
   Hold slack, every corner and mode     >= 0                 +0.098 ns
   Line interval, sustained hits         <= 48 cycles         48
   Verdict latency                       <= 15 cycles         13
   Die area                              <= 4.15e6 um2        4.039e6 um2
   Static IR drop, worst rail            <= 3%                0.059% (VSS)
   Power on the workload, typical        ..                   36.58 mW
   Clock-pin slew, typical               <= 150 ps            55.3 ps
   Placed cells, utilization             ..                   47,443, 51.1%
   Coverage, lines and branches          >= 90%               99.3%, 98.5%
   Mutants, all and control              >= 85%, >= 70%       28 of 30, 17 of 20
   ====================================  ===================  ===================

The design and bench checks ran on the three-way RTL before any layout,
with the bench of release 1.3. Coverage and mutants ran first with the
eviction test in the bench (``--only design,bench,coverage,mutants``),
on the same RTL but after the first layout had been built, and gave the
same figures as this run. The mutant check leaves 20, 27, 98, 103 and 109.
Mutant 98 is the base's 96 in the three-way tag cache and is proved by
``make mutant-proofs``; the other four lie in units that do not read the
way count, where the base's proofs hold (testbench test plan, section 8).

The project's own checks passed on this layout: scan shift through all
eight chains (580 or 581 flops each), the secret clear and capture cases
with all five cuts caught, the clock tree at every corner and mode, 78
clock leaves of at most six sinks, TopMetal2 absent, the floorplan and
chains, and the four-state reset. The workload port trace of the
three-way RTL and of the final netlist equals the reference in all 16,676
cycles (G5). Fed only at the ends of its own straps, the layout drops 0.204% on
VDD and 0.220% on VSS (``make LEVEL=xde_3w ir-edges``), and the hand-off
views give every slack within 5 ps of the sign-off's (``check-view-timing``).

The clean ``make signoff SIGNOFF_ARGS=--record`` of commit ``a202635``
(150 minutes) rebuilt all five levels and gave SIGNOFF PASS for ``xde``,
``xde_eco``, ``xde_150``, ``xde_150_eco`` and ``xde_3w``, with every
project check passing on each layout, the mutant proofs (98 at three ways
included) and ``eviction-mutant-bad``. ``make release-compare`` found all
36 files of release 1.3 equal, ``release-compare-bad`` and
``pin-map-bad`` failed as they must, and ``runs/signoff.csv`` was left
unchanged, the rows of ``xde_3w`` included. The Murphi tag-cache model is parameterized and already runs at
three ways (``make model-tag_cache_3way``): no error in 2,956,744 states,
in 120 s on 4 threads.

7 Not done or open
==================

* The output cut of the scan check was caught by the secret case as
  ``scan_out`` away from 0 before the shift enable, not as a secret leak,
  because no chain of this layout ends on a secret flop that holds a one
  in that window. The target now accepts that failure for the output cut
  at every level.
* The tag-block path of the final layout keeps an ``sg13g2_a221oi_1`` at
  1.86 ns slew. It is within the electrical limits and was left as the
  routed repair gave it.

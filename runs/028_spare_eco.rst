.. ==========================================================================
.. 028_spare_eco.rst : derivative with spares, metal-only ECO
.. ==========================================================================

Run 028: spare cells in xde_3w and the metal-only ECO xde_3w_eco
================================================================

``xde_3w`` is laid out again with spare cells in its base layers, so that
its alarm revision ``xde_3w_eco`` changes metal and vias only. The RTL,
outline, pins, pin order and clock settings are those of release 1.4.
This record covers the spare mix and its placement, the trial of the alarm
edits on the routed layout with spares, and the sign-off of both layouts.
The figures come from the layouts in ``build/xde_3w`` and
``build/xde_3w_eco``, built from layout sources that are those of commit
``5ceb62e``, and from the sign-off runs named below. The clean ``make
signoff`` of ``5ceb62e`` in a fresh clone rebuilt both DEFs and netlist
views with the same content (section 5).

1 Spare cells
=============

The spares are created after the first global placement and before the
clock tree (``flow/spare_cells.tcl``, settings in ``flow/xde_3w.mk``).
Every group holds one of each cell of the mix in the following table, and
three ``sg13g2_tielo`` cells that tie the 23 inputs, at most eight each.

.. table:: Mix of one spare group

   ========================  ==========================================================
   Cell                      Use
   ========================  ==========================================================
   ``sg13g2_nand2_1``        two-input NAND
   ``sg13g2_nor2_1``         two-input NOR
   ``sg13g2_and2_2``         two-input AND, size 2
   ``sg13g2_or2_2``          two-input OR into held event nets, size 2
   ``sg13g2_xor2_1``         two-input XOR
   ``sg13g2_inv_2``          inverter, size 2
   ``sg13g2_a21oi_1``        AOI
   ``sg13g2_o21ai_1``        OAI
   ``sg13g2_mux2_1``         2:1 multiplexer
   ``sg13g2_buf_4``          buffer for a long net
   ``sg13g2_dlygate4sd3_1``  delay cell for shift-mode hold
   ``sg13g2_sdfrbpq_1``      scan flop with reset
   ``sg13g2_antennanp``      antenna diode
   ========================  ==========================================================

Spare gates, ties and their tie nets are dont_touch. The spare flops are
not, since a dont_touch flop stops the tree builder. Each spare flop's
clock pin joins the ``core_clk`` root net before the tree, so the tree
builder puts it on an ungated leaf, and its reset and shift enable join the
net of the core reset and shift-enable trees nearest to it that has a load
free under the fanout limit of 8. Its data input is tied low and its
output is left to the scan stitch, which takes the spare flops into the
eight chains by place, like every other flop.

The groups stand on a triangular lattice of 240 um pitch, each lattice
point moved onto the nearest open place of the standard-cell area (rows
outside the macros, their 5 um halo and the hard blockages). Further
groups then go to the sampled place farthest from every group until each
sampled place (every 10 um along every fourth row) is within 150 um of a
group. The groups by kind are given in the following table.

.. table:: Spare groups of xde_3w

   ==============  ======  =====================================================
   Kind            Groups  Place
   ==============  ======  =====================================================
   Lattice         74      triangular, 240 um pitch
   Reach           14      farthest sampled places, mostly the tag block's
                           channels and the core's edges
   Fetch cones     3       (1,786, 1,056 to 1,072) um, centre of the drivers of
                           ``abort_event``, ``discard_event``, ``u_fetch.kill``,
                           ``u_fetch.abandon``, ``u_fetch.tag_word`` and of the
                           fetch flops that the change rewires
   MAC select      1       (2,092, 859) um, centre of the gates that read the
                           abort tree into ``u_mac``
   STATUS read     5       (1,232, 1,253 to 1,285) um, centre of
                           ``u_regs.ack_rdata_q[8]``, ``commit_q``,
                           ``req_seen_q`` and the ring node's index and write
                           flops
   Total           97      farthest sampled place 141.8 um from a group
   ==============  ======  =====================================================

The 97 groups come to 1,552 cells (1,261 spares and 291 ties) and
20,944 um2. That is 3.3% of the layout's 47,438 logic cells and 4.5% of the
34,569 synthesized cells, above the aim of about 1 to 2%: the channels of
the tag block are 80 um high and 325 um apart, so the 150 um reach needs
groups of their own there. The cone groups were placed by query on the
first global placement and kept their sizes after the trial (section 2).
``runs/xde_3w_spares.png`` shows the spares of the final layout, and
``runs/xde_3w_spare_inventory.txt`` lists every group with its place
(``make spare-inventory``).

The synthesized netlist is unchanged, so the die stays as released
(2,461.92 x 1,640.52 um, 4.039e6 um2) and the floorplan check reads a
starting utilization of 0.4800. The spare cells take part of the free
area after placement.

2 Trial of the alarm edits
==========================

The edits of ``eco/alarm_edits.tcl`` ran on the routed layout with spares
(``make LEVEL=xde_3w eco-layout``). They create 24 cells, two more copied
gates in the ``tag_word`` and ``cq_discard`` cones than at two ways, and
rewire 12 base gates in place. ``eco/spare_map.tcl`` rebuilt the 24 cells
from 34 spares. Seven of them were rebuilt from two or three two-input
functions (two ``and4_1`` and one each of ``nor4_1``, ``nor3_1``,
``nand3_1``, ``a21o_1`` and ``and3_1``). On the first held route three
spare outputs had no access point, and on the second and third one more
each, because base wiring lies over them (the ``or2_2`` outputs of groups
0, 2, 6 and 60 and the ``inv_2`` output of group 50). Those five were
passed over, and the fourth mapping routed. The spares that carry each function and
their reach to the farthest pin of their nets are given in the following
table (``build/xde_3w_eco/layout/spares.txt``).

.. table:: Spares of the alarm change

   ===========================  ==========  =========================  ==========
   Function (edit cell)         Spare       Group, place (um)          Reach (um)
   ===========================  ==========  =========================  ==========
   abort OR (``eco_abort``)     OR2         50, (1,784, 962)           362.5
   abandon OR                   OR2         1, (1,773, 1,068)          256.2
   waiting command (and4)       NAND2 x2,   50 and 0, fetch            112.7 to
                                NOR2                                   748.1
   ``flash_cmd_ready`` inverse  INV         37, (1,998, 531)           748.1
   ``cmd_discard_q`` OR         OR2         51, (1,986, 947)           317.9
   copied ``tag_word`` gates    INV x2      49 and 0                   391.1
   copied ``cq_discard`` gates  INV x2,     48, 1 and 50               53.9 to
                                NOR2, BUF                              630.6
   abandon copy                 NOR2        1                          253.9
   STATUS decode (xor2, nor4,   XOR2,       4 to 7, STATUS groups      33.3 to
   nor3, and4)                  NOR2 x4,                               244.7
                                AND2, OR2,
                                NAND2 x2
   sticky keep (nand3)          AND2,       6, STATUS group            252.6 to
                                NAND2                                  290.2
   sticky next (a21o)           AOI21,      59, (1,644, 1,185)         217.2 to
                                INV                                    513.5
   sticky flop                  FLOP        58, (1,429, 1,185)         298.5
   STATUS read (and3, inv, or)  AND2 x2,    58, 5 and 6                227.1 to
                                INV, OR2                               513.5
   hold delays                  DLY x2      58 and 4                   220.9 to
                                                                       290.2
   ===========================  ==========  =========================  ==========

The sticky flop took ``spare_058_11_sdfrbpq_1``, which stays in its place
in scan chain 2, on its clock leaf, reset and shift enable, so the chains
are those of the base. 81 nets changed: the nets of the 34 spares, the
tie nets that gave up a load, and the nets of the 12 gates rewired in
place. They were routed with every other net held (section 3), 7,019 um of
wire on Metal1 to Metal5 with 806 vias, with 0 violations, 0 antenna
violations and no open net.

Each endpoint that the ECO reaches was timed on the routed base and on
the ECO layout (``make LEVEL=xde_3w eco-cost``,
``build/xde_3w_eco/cost/cost.rpt``), setup at the slow corner and hold at
the fast one, in both modes. The worst endpoint of each group is given in
the following table, in ns.

.. table:: Trial ECO endpoints, worst slack of each group

   ==================  =====  ============  ============  ==========  ==========
   Group               Ends   Setup base    Setup ECO     Hold base   Hold ECO
   ==================  =====  ============  ============  ==========  ==========
   tag cache           155    +0.488        +0.130        +0.215      +0.214
   fetch, other        293    +0.228        +0.213        +0.198      +0.197
   plaintext buffer    110    +0.786        +0.552        +0.214      +0.214
   MAC state           263    +0.578        +0.578        +0.268      +0.268
   ``pf_want_q``       1      +0.882        +0.583        +0.302      +0.302
   ``job_abandon_q``   1      +1.600        +1.042        +0.344      +0.340
   ``cmd_discard_q``   1      +1.949        +1.156        +0.250      +0.429
   ``cq_discard_q``    4      +1.581        +1.524        +0.251      +0.249
   ``ack_rdata_q[8]``  1      +2.447        +1.997        +0.294      +0.389
   sticky flop         1      ..            +3.080        ..          +0.437
   key                 132    +0.728        +0.728        +0.204      +0.204
   counter             58     +0.846        +0.852        +0.249      +0.247
   ==================  =====  ============  ============  ==========  ==========

Hold in shift mode was the same as in the functional mode to 0.006 ns, and
shift-mode setup kept 17.565 ns. The largest setup loss, 0.513 ns at one
tag-macro enable, comes from the change itself: the tag-word and
tag-command cones now read ``discard_event`` in place of ``u_fetch.kill``,
so its driver (``sg13g2_or3_2``) drives 194 fF against 113 fF in the base,
on the path from ``u_scan_ctrl.u_mode_seen`` through ``discard_event`` and
``u_fetch.kill`` to ``A_MEN`` of way 2, macro 2 (+0.130 ns). No
endpoint failed, and no path report called for a group to move or grow,
so the trial layout became the final ``xde_3w``.

3 Held route
============

``eco/held_route.tcl`` reads the patched DEF in a scratch session, makes
every one of the 48,004 other nets special with its 812,169 shapes, routes
the 81 changed nets, and ``eco/splice_routes.py`` copies their routes into
the patched DEF. The splice checked every held net shape for shape, and
the clock-wire check (``make clock-wires``) found all 1,103 clock nets of
``xde_3w_eco`` equal to the base's. The whole ECO layout step took 39 s.

4 Sign-off
==========

``signoff run signoff/xde_3w.toml`` and ``signoff run
signoff/xde_3w_eco.toml`` gave the figures of the following table, with
those of release 1.4 for comparison.
Both runs passed every check but one: the record check of ``xde_3w_eco``
failed, because ``runs/signoff.csv`` had no row for it yet, and the row was
written by the clean ``make signoff SIGNOFF_ARGS=--record`` of section 5.

.. table:: Sign-off of xde_3w and xde_3w_eco

   ==============================  ==============  ==============  ==============
   Figure                          xde_3w, r1.4    xde_3w          xde_3w_eco
   ==============================  ==============  ==============  ==============
   Setup, slow corner              +0.220 ns       +0.166 ns       +0.131 ns
   Hold, fast corner, both modes   +0.098 ns       +0.099 ns       +0.099 ns
   Shift setup, slow corner        +17.2 ns        +17.575 ns      +17.566 ns
   Power, typical, workload        36.58 mW        37.27 mW        37.28 mW
   Static drop, worst rail         0.059%          0.110%          0.110%
   Cell area                       693,632 um2     700,820 um2     700,820 um2
   Insertion delay, slow           2.296 ns        2.128 ns        2.130 ns
   Skew, slow, SRAM pins counted   0.425 ns        0.362 ns        0.362 ns
   Scan chains                     580 or 581      592 or 593      592 or 593
   ==============================  ==============  ==============  ==============

The worst setup path of ``xde_3w`` is an SRAM read into its capture flop
(way 1, macro 1, ``A_DOUT[38]``), and that of ``xde_3w_eco`` is the
``A_MEN`` path of section 2, read at +0.131 ns against +0.130 ns by the
trial's timing. The frozen check of ``xde_3w_eco`` found 0 changes in base
layers, clock tree, ports, pins, pin order and outline, and its goals of 0
cells added, removed, resized and moved passed. Both DRC runs ran the
kit's 862 rules, its extra rules included, with no marker, and the
antenna check found no net over the rule. The drop rose from 0.059% to
0.110% at a clock buffer of the fetch area, ``clkbuf_4_1__f_core_clk``.
Fed only at the ends of its straps, ``xde_3w`` drops 0.229% on VDD and
0.280% on VSS (``make LEVEL=xde_3w ir-edges``, 0.204% and 0.220% in
release 1.4).

The equivalence checker proved the ECO netlist view equal to the alarm
RTL at three ways (``make LEVEL=xde_3w eco-equivalence``). The ECO
testbench passed all 12 runs on the three-way alarm RTL, and the alarm run
of the ECO RTL and the ECO netlist matched in all 349,151 cycles of the ECO
testbench and all 10,324 of the base testbench (``make
trace-alarm-netlist-bad`` at three ways, which also caught a changed
cycle). The workload trace of the ECO netlist equals the reference in all
16,676 cycles. The scan checks passed on both layouts with the spare flops
in the chains, each capturing 0, and the sticky flop's spare carrying
``u_regs.alarm_sticky_q``.

5 Clean make signoff
====================

``make signoff SIGNOFF_ARGS=--record`` ran on commit ``5ceb62e`` in a fresh
clone with an empty build folder, in 196 minutes at four threads a step,
and exited 0. It gave the results of the following table.

.. table:: Clean make signoff of 5ceb62e

   ===========================================  ================================================
   Step                                         Result
   ===========================================  ================================================
   ``signoff run`` of the six levels            SIGNOFF PASS for ``xde``, ``xde_eco``,
                                                ``xde_150``, ``xde_150_eco``, ``xde_3w`` and
                                                ``xde_3w_eco``
   ``make release-compare``                     36 files of the four two-way levels equal to
                                                release 1.3, and the moved cell of
                                                ``release-compare-bad`` caught
   Equivalence of the three ECO netlist views   proved
   Own checks of every layout                   passed (scan, clock tree, leaves, TopMetal2,
                                                floorplan, four-state reset, view timing)
   ``make clock-wires``                         1,103 of 1,103 clock nets of ``xde_3w_eco``
                                                equal; 1 of 1,179 changed on ``xde_eco`` and 3
                                                of 1,359 on ``xde_150_eco``, as listed
   ``make spare-inventory``, ``-bad``           passed on both derivative layouts; the gated
                                                spare flop caught
   Workload traces of every final netlist       equal to the reference in 16,676 cycles
   Alarm runs of the three ECO netlists         equal to their RTL in every cycle
   Edge-fed drop of every layout                under 3%
   ``make mutant-proofs``                       all proved
   ===========================================  ================================================

The clone has no lock to compare, so the lock check of those runs read
N/A, and the record check wrote ``runs/signoff.csv``: the ``xde_3w`` row
is renewed and ``xde_3w_eco`` has a row of its own, while the rows of the
four two-way levels came out unchanged. The layouts, netlists and views of
the clone equal those of the working build (both derivative DEFs and
netlist views compared with date lines left out), so the release runs ran
on the working build with the lock in place.

6 Release
=========

The records of section 5 were committed as ``829e50b``. On that commit,
in the working checkout with the lock in place, ``signoff run
--release`` gave SIGNOFF PASS for all six levels, as the following table
shows. The release runs left out the kit's extra DRC rules, as the
sign-off command does for a release of over 10,000 cells.

.. table:: Release runs of 829e50b

   ===============  ======  ============
   Level            Checks  Time (s)
   ===============  ======  ============
   ``xde``          30      497
   ``xde_eco``      31      555
   ``xde_150``      31      577
   ``xde_150_eco``  31      459
   ``xde_3w``       31      527
   ``xde_3w_eco``   31      659
   ===============  ======  ============

.. ==========================================================================
.. 020_alarm_eco.rst : alarm ECO on the routed base
.. ==========================================================================

=====================================
Run 020: alarm ECO on the routed base
=====================================

1 Run
=====

The alarm ECO was applied to a copy of the routed base database
(``6_final.odb``, 43,170 cells) by ``make -f Makefile -f eco/eco.mk
eco-layout``, after ``eco-synth`` had synthesized the patched RTL (33,377
cells, 4,385 registers). ``eco/alarm_cones.py`` compares the base routed
netlist with the ECO netlist on random patterns at every register, macro
input and output, and writes the edit list. ``eco/alarm_layout.tcl`` then
applies it in the router with the base cells locked, routes the touched
nets incrementally, fills and writes the DEF, netlists and GDS. The
equivalence proof ran as ``eco-equivalence``. The whole sign-off of
``signoff/xde_eco.toml`` was not run, because the patch was neither small
enough nor proved.

2 Patch
=======

In the base the abort and the discard are one net, driven by two copies
of the OR of commit, key fall and secret clear. The search moved 32 of its
78 loads (behind the buffers and inverters) onto a new abort net, the OR of
the discard net and ``u_fetch.alarm_q``, and cloned one shared NOR2 whose
output fed both kinds of load. The registers in the following table still
differed after that split, because synthesis had folded the abort into
terms of the discard.

.. table:: Points rebuilt from the ECO netlist

   ==========================================  ======  ==============================
   Points                                      Count   Reason
   ==========================================  ======  ==============================
   ``u_tag_cache.look_line_q``                 55      lookup load enable takes abort
   ``u_fetch`` job, line and prefetch flops    6       abort folded into discard
   ``u_regs.ack_rdata_q[8]``                   1       ``STATUS`` bit 8 reads sticky
   ``u_regs.alarm_sticky_q``                   1       new flop
   ==========================================  ======  ==============================

Their next-state cones were copied from the ECO netlist and cut at every
net whose value matched a base net on all patterns. The dead cells of the
replaced cones were removed. The sticky flop is placed on
``clknet_leaf_304_core_clk`` (3 sinks before, 4 after), takes the reset of
``u_regs.commit_q`` and sits in chain 2 ahead of
``u_regs.ack_rdata_q[9]``. The updated list is ``build/eco/scan_chains.txt``.

3 Results
=========

The figures of the last run are compared with the base in the following
table.

.. table:: Base and ECO layout

   =============================  ==========  ==========
   Figure                         Base        ECO
   =============================  ==========  ==========
   Cells (without fill)           43,170      43,224
   Cells added                    ..          236
   Cells removed (dead)           ..          182
   Base cells moved               ..          0
   Nets rerouted                  ..          581
   Router markers                 0           0
   Antenna violations             0           0
   Scan flops                     4,382       4,383
   =============================  ==========  ==========

The router reported::

   ECO cells: 236 added to 43170
   ECO nets: 581 rerouted
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

The equivalence checker found the ECO netlist not equivalent to the
patched RTL, with a difference at the output ``flash_rd_ready`` traced to
the data of ``u_fetch.c0_full_q`` (the lines are quoted in Tool log
excerpts, section 5).

The ECO synthesized netlist alone was proved equal to the patched RTL in
the same set-up (EQUIVALENT, exit 0), so the fault lies in the patch.

4 Diagnosis
===========

Random patterns do not prove a cut point. A cut taken at a base net that
matched on 65,536 patterns still differed in rare states, such as equal
line addresses of the job and the request. Patterns that make bus bits of
one index start equal, and eight seeds, now show five registers that still
differ (``u_fetch.alive_q[1]``, ``u_fetch.c0_full_q``,
``u_fetch.job_demand_q``, ``u_fetch.job_req_q`` and
``u_tag_cache.state_q[0]``), where one seed had shown none. An earlier run
also took the reset of the sticky flop from its chain neighbour, which
belongs to the other reset domain of the register block. The checker
found that, and the reset is now taken from a flop that shares it in the
ECO netlist.

The 55 bits of ``look_line_q`` cost most of the cells, because each bit's
hold gate is copied for the sake of one changed enable. Rewiring the
enable of the base gates in place would keep the patch near 80 cells.

5 Open
======

The following points are open:

- Every cut point must be proved, or rejected, before it is used, for
  example by the equivalence checker on the cone of each rebuilt point.
- The patch must fall to 200 cells or fewer (``eco-layout`` fails at 236).
- ``eco-equivalence`` fails, so the sign-off of ``signoff/xde_eco.toml`` has not
  been run, and timing, DRC, LVS and the frozen base are unchecked.
- Fill is removed and placed again over the whole core. Whether the frozen
  comparison counts the new fill cells is not known.
- The discard net is named by its two routed net names in ``eco/eco.mk``
  and must be updated after any new base route.
- The bench patch no longer applies to ``tb/README.rst`` (hunk 3), so
  ``eco-rtl`` fails. The sources for this run were patched by hand with the
  same patches, and the bench files themselves apply cleanly.

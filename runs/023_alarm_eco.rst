.. ==========================================================================
.. 023_alarm_eco.rst : alarm ECO signed off on the routed base
.. ==========================================================================

================================================
Run 023: alarm ECO signed off on the routed base
================================================

1 Runs
======

The alarm ECO was applied by ``eco-layout`` to a copy of the routed base
database of run 022, with the edits of ``eco/alarm_edits.tcl``, in the same
``make signoff`` runs. Each edit follows a line of the RTL change on the
held event nets and register outputs (ECO notes, section 5). A first whole
sign-off of the ECO missed hold in shift mode (section 3). The kept run is
the ``make signoff`` of run 022 on commit ``68588ca``.

2 Frozen base
=============

``signoff run signoff/xde_eco.toml --only frozen`` was run on the first ECO
layout, before any other sign-off of it, to learn how the check counts.
It counted 17 added cells, no removed, resized or moved cell and 59
rerouted nets. The fill cells taken out for the new cells were not counted
as removed, and the fill added in the leftover gaps not as added. A copy of
the configuration without the ``except`` entry failed on exactly one
change::

   FAIL  frozen       4 of 5 items passed, 58 s
         fail clock_tree: 1 changes: u_regs.alarm_sticky_q$_DFF_PN0_ (added)

The entry was narrowed from ``u_regs.alarm_sticky_q*`` to that name.

3 Hold of the new crossing terms
================================

The first whole sign-off of the ECO failed one check::

   FAIL  slack        35 of 36 items passed, 88 s
         fail hold/shift/fast_1p32V_m40C: -0.01132 ns (at least 0),
         u_ring_node.req_write_q$_DFFE_PN0P_/Q to u_regs.alarm_sticky_q$_DFF_PN0_/D;
         2 of 13739 endpoints miss, by 0.01968 ns in all

The sticky flop's clear and the ``STATUS`` read start at the ring node's
request registers, and in shift mode both clocks come from one waveform,
so the path from ``ring_clk`` to ``core_clk`` is timed for hold. The new
terms passed a NAND3 and an A21O (or an AND3 and an OR2) only. A delay
cell (``sg13g2_dlygate4sd3_1``) on each new ring-side term mends both
endpoints, and the core-side alarm term stays direct. The ECO then adds 19
cells. The rest of that first run passed, DRC and LVS included.

4 Results
=========

The routed ECO netlist was proved equivalent to the patched RTL (exit 0,
the checker's verdict is in the tool log excerpts, section 6), and the
sign-off gave its pass::

   PASS  frozen       6 of 6 items passed, 176 s
   PASS  slack        36 of 36 items passed, 80 s
   PASS  drc          3 of 3 items passed, 1118 s
   SIGNOFF PASS xde_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The figures of the base and the ECO layouts are given in the following
table.

.. table:: Base and ECO

   ======================================  ===============  ===============
   Figure                                  Base (022)       ECO (023)
   ======================================  ===============  ===============
   Cells added, removed, resized, moved    ..               19, 0, 0, 0
   Nets rerouted                           ..               65
   Router markers                          0                0
   Setup slack, worst (slow, func)         +0.136 ns        +0.136 ns
   Hold slack, worst                       +0.091 ns        +0.091 ns
   Shift hold, fast corner                 +0.091 ns        +0.091 ns
   Clock latency (sign-off, slow)          1.565 ns         1.566 ns
   Clock skew (sign-off)                   0.161 ns         0.161 ns
   Equivalence with its RTL                proved           proved
   Scan chains                             547, 548         547, 548, 549
   ======================================  ===============  ===============

The project's checks passed on the ECO layout. The scan shift and its
secret case passed on all eight chains, chain 2 now 549 flops long with the
sticky flop ahead of ``u_regs.commit_q``. The clock-tree check read the
``core_clk`` sinks from 1.222 to 1.606 ns at the slow corner (skew
0.385 ns), the leaf of the sticky flop drives four sinks (limit 8), the
floorplan check, the TopMetal2 check and the four-state check of the final
netlist passed, and the workload port trace of the ECO netlist and of the
ECO RTL was equal to the reference over 16,676 cycles. The ``alarm`` runs
of the two revisions differ in 239 transactions, each a specified alarm
effect. The mutants of the ECO testbench were caught at 90% over all
modules and 90% in the control logic. Line interval (48.00 cycles) and
verdict latency (13 cycles) are those of the base.

5 Unchecked
===========

The cut points of the edits are the held event nets and register outputs,
which are RTL signals of both netlists. No proof was run cone by cone; the
whole routed ECO netlist was proved equivalent to the patched RTL, which
covers every edit. The discard of the prefetch by the alarm, which extends
the interface reference, has had no review of the kind in the design
review.

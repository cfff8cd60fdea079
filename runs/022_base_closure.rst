.. ==========================================================================
.. 022_base_closure.rst : base revision signed off on the fixed outline
.. ==========================================================================

=============================================
Run 022: base revision on the fixed outline
=============================================

1 Runs
======

Two whole builds of the base followed run 021. The first, from commit
``c155b4a``, held the event nets apart in synthesis only. A trial of the
ECO edits on its global-route database was not equivalent to the patched
RTL (section 3), so it was stopped. The second, from commit ``3bfed01``
onward, also held the drivers of the event nets in layout and reached
sign-off with one setup miss (section 2). With the routed repair of
section 2, ``make signoff SIGNOFF_ARGS=--record`` on commit ``037d1c8``
gave SIGNOFF PASS for the base, and the kept run on commit ``68588ca``
repeated every base figure exactly. That run emptied the build folders,
rebuilt the base from synthesis to GDS and views, built the ECO on a copy
of the routed base, and ran both sign-offs and the project's checks (the
ECO in run 023).

2 Setup miss at the slow corner
===============================

The sign-off of the second build failed one check::

   FAIL  slack        35 of 36 items passed, 74 s
         fail setup/func/slow_1p08V_125C: -0.15987 ns (at least 0),
         u_tag_cache.look_line_q[15]$_DFFE_PN0P_/Q to u_tag_cache.result_tag_q[3]$_DFFE_PN0P_/D;
         3 of 9614 endpoints miss, by 0.2726 ns in all

The flow's own routed report had +0.222 ns on the same layout. The path
ends in a weak ``sg13g2_a221oi_1`` that drives 102.6 fF of wire across the
tag block, with a slew of 2.03 ns and 1.74 ns of delay. Sign-off reads the
slow corner with the kit's typical capacitance raised by 12%, as its corner
note says, and the flow repaired on the typical capacitance. The routed
repair now takes a fill share of 0.012, with which it adds that share of
wire capacitance on the paths near its target and keeps 0.09 ns in hand.
The flow's routed setup slack at the slow corner went from +0.222 to
+0.424 ns, and a sign-off run of the slack, electrical and clock checks on
that layout passed before the whole run.

3 Event nets through layout
===========================

With the nets held in synthesis only, the ECO edits gave a netlist that
differed from the patched RTL at a tag SRAM write enable in frame 6 of the
equivalence proof. The timing repair of the base had rebuilt the gate of
``u_fetch.kill`` as ``nand2(net6280, nor2(u_key.key_fall_q, _00806_))``,
from the sources of both events, so the kill term no longer read the
abort net. A floorplan hook now holds the drivers of the five event nets
(``flow/event_keep.tcl``), and the edits of the same script then proved
equivalent.

4 Results
=========

The sign-off gave its pass::

   PASS  slack        36 of 36 items passed, 70 s
   PASS  lvs          11 of 11 items passed, 471 s
   PASS  drc          3 of 3 items passed, 1160 s
   SIGNOFF PASS xde: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The figures of run 017 and of this run are given in the following table.

.. table:: Run 017 against run 022

   ======================================  ===============  ===============
   Figure                                  Run 017          Run 022
   ======================================  ===============  ===============
   Die (um)                                2,189.76 x       2,189.76 x
                                           1,462.86         1,462.86
   Starting utilization                    47.9%            47.9%
   Global route overflow before routing    45               0
   Router markers                          0                0
   Setup slack, worst (slow, func)         +0.237 ns        +0.136 ns
   Hold slack, worst (fast)                +0.102 ns        +0.091 ns
   Clock latency (sign-off, slow)          1.781 ns         1.565 ns
   Clock skew (sign-off)                   0.278 ns         0.161 ns
   ``core_clk`` skew, SRAM pins counted    0.514 ns         0.385 ns
   Port skew                               0.099 ns         0.081 ns
   IR drop, worst rail                     0.045%           0.062%
   Power, workload                         32.2 mW          33.6 mW
   Placed cells                            43,159           43,239
   Wire length                             3.17 m           3.04 m
   Mutants, all and control                86.7%, 90.0%     86.7%, 85.0%
   ======================================  ===============  ===============

The project's checks passed on the same layout. The scan shift passed on
all eight chains (547 and 548 flops), and its secret case shifted 1,408
secret flops out as 0. The clock-tree check read the ``core_clk`` sinks,
SRAM clock pins included, from 1.222 to 1.606 ns at the slow corner (skew
0.385 ns), 0.247 ns of skew at the typical corner and 0.171 ns at the
fast one. The leaf fanout check found 84 leaves of at most six sinks, the
floorplan check passed at 47.9% starting utilization in the fixed die,
TopMetal2 was empty, the four-state check of the final netlist passed, and
the workload port trace of the final netlist was equal to the reference
over 16,676 cycles. The edge-fed IR case of the integration notes gave
0.181% on ``VDD`` on this layout.

5 Notes
=======

The control-logic mutants were caught at 85% against 90% in run 017, with
survivors 96, 103 and 109 (limit 70%). Every survivor is listed with its
reason in the testbench test plan. Setup slack fell by 0.10 ns against run
017 because sign-off reads the tag-compare wires across the wider channels
at 12% more capacitance, which the routed repair now covers with 0.136 ns
to spare.

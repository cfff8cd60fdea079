.. ==========================================================================
.. 026_grade_alarm_eco.rst : alarm ECO of the 150 MHz grade
.. ==========================================================================

==========================================
Run 026: alarm ECO of the 150 MHz grade
==========================================

1 Runs
======

The alarm ECO was applied to a copy of the routed ``xde_150`` of release
1.2 (``make LEVEL=xde_150 eco-layout``), with the patches and edits of
``xde_eco``. The edited layout was timed by endpoint and by group before
any repair (``eco-cost``), then taken through the grade's own repair step
(``eco/grade_repair.tcl``) and timed again (``eco-cost-final``). The first
attempt signed off, so no second attempt and no pending row were needed.
The kept run is the clean ``make signoff SIGNOFF_ARGS=--record`` of commit
``2cae7b5``, which rebuilt all four levels from synthesis in
110 minutes. The later commits of release 1.3 add the picture and CI
targets and documents, and change no step that the run made. Its cost reports, sign-off figures and check results
equal those of the development runs before it, which ran on the same
files. Slacks in sections 2 and 3 come from ``flow/eco_cost.tcl``, in a
timing session per corner on the OpenROAD extraction that the views carry
(the sign-off's own extraction read the grade 10 ps worse).

2 First ECO layout
==================

The grade's review put the ECO's worst path about 0.74 ns short of
6.667 ns (F3), from the +0.097 ns of the 133.3 MHz ECO. The 850 endpoints
in the fan-out of the ECO's cells were timed on the release 1.2 layout and
on the edited one. For each group the following table gives the worst
slack before and after the edits, the largest loss at one endpoint, and
the worst path through the ECO's own cells, at the slow corner in
functional mode.

.. table:: Setup of the ECO's endpoints, slow corner, functional mode

   =====================  =========  ==========  ==========  ==========  ==========
   Group                  Endpoints  Base, ns    ECO, ns     Loss, ns    Via ECO, ns
   =====================  =========  ==========  ==========  ==========  ==========
   ``cmd_discard_q``      1          +1.330      +0.152      1.178       +0.152
   other ``u_fetch``      229        +0.139      +0.139      0.388       +0.310
   ``u_mac`` (state)      263        +0.357      +0.357      0.288       +0.791
   other ``u_pt_buffer``  110        +0.584      +0.581      0.127       +0.581
   other ``u_ctr``        58         +0.722      +0.621      0.116       +1.203
   other ``u_tag_cache``  49         +1.175      +0.751      0.456       +0.751
   ``cq_discard_q``       4          +0.865      +0.799      0.102       +4.421
   ``pf_want_q``          1          +0.956      +0.840      0.116       +1.057
   ``job_abandon_q``      1          +1.788      +1.416      0.372       +1.416
   ``ack_rdata_q[8]``     1          +2.445      +2.142      0.303       +2.142
   ``alarm_sticky_q``     1          ..          +3.043      ..          +3.043
   other ``u_key``        132        +0.350      +0.350      0.001       +1.267
   =====================  =========  ==========  ==========  ==========  ==========

The design's worst setup slack stayed at +0.139 ns (the grade's own
``flash_rd_valid`` path into ``u_fetch.fin_tag_q``), and no endpoint
failed. The MAC state select, through ``commit_q`` and the abort, lost
0.288 ns at its worst endpoint and kept +0.791 ns; its group's worst path
is the MAC round (+0.357 ns), which the ECO does not touch. The estimate
of F3 was therefore 0.89 ns too pessimistic. The ECO's worst path is the
new port path from ``flash_cmd_ready`` into ``cmd_discard_q``, which has
3.334 ns of input budget at 150 MHz. It lost 1.178 ns, nearly all in one
ECO inverter that drives a long wire to its AND gate::

   3.334    5.218 v input external delay
   0.203    5.459 v port_buffer_flash_cmd_ready10786/X (sg13g2_buf_8)   174 fF
   1.217    6.718 ^ eco_cmd_ready_n/Y (sg13g2_inv_1)                   259 fF, slew 1.624 ns
   0.618    7.502 ^ eco_cmd_waiting/X (sg13g2_and4_1)
   0.158    7.660 ^ eco_cmd_discard/X (sg13g2_or2_1)

The path's split was 2.174 ns of cells, 0.214 ns of wire and no launch
clock (an input), against a capture latency of 1.696 ns. In shift mode the
same endpoints kept over 26 ns of setup. Hold at the fast corner in both
modes is given in the following table for the groups nearest the ECO,
with the worst hold path through the ECO's cells in either mode.

.. table:: Hold of the ECO's endpoints, fast corner

   =====================  ==============  =============  ==============  =============
   Group                  Func, base, ns  Func, ECO, ns  Shift, ECO, ns  Via ECO, ns
   =====================  ==============  =============  ==============  =============
   ``ack_rdata_q[8]``     +0.290          +0.358         +0.163          +0.163
   ``alarm_sticky_q``     ..              +0.321         +0.171          +0.171
   ``job_abandon_q``      +0.370          +0.302         +0.302          +0.302
   ``cmd_discard_q``      +0.245          +0.331         +0.331          +0.331
   other ``u_tag_cache``  +0.246          +0.246         +0.246          +0.299
   ``cq_discard_q``       +0.253          +0.253         +0.253          +0.309
   =====================  ==============  =============  ==============  =============

Every path through the ECO's cells keeps at least +0.163 ns of hold, twice
the grade's +0.084 ns, in both modes. The design's worst hold stayed at
+0.084 ns. The edited layout was also given to the sign-off's slack and
electrical checks alone (``--only slack,electrical``, a copy of the
configuration naming the edited DEF): setup +0.12874 ns, hold +0.083816 ns,
every limit met.

3 Repair
========

The sign-off did not need a repair, but the ECO inverter drove 259 fF
within 20% of its capacitance limit, the margin that the grade's routed
repair keeps, at a slew of 1.6 ns. The repair step holds every base cell
and net, repairs slew and capacitance with that margin and setup towards
the grade's routed margin of 0.2 ns at both corners, places each changed
cell in a run of fill and routes the changed nets alone. It gave the
results in the following table.

.. table:: Repair step

   =======================================  ==================  ==================
   Figure                                   Edited layout       After repair
   =======================================  ==================  ==================
   ``eco_cmd_ready_n``                      ``sg13g2_inv_1``    ``sg13g2_inv_2``,
                                                                moved 1.44 um
   Its load and slew, slow                  259 fF, 1.624 ns    262 fF, 0.827 ns
   ``cmd_discard_q``, setup slow            +0.152 ns           +0.869 ns
   ECO's worst setup path                   +0.152 ns           +0.300 ns
   Design setup, slow (func)                +0.139 ns           +0.139 ns
   ECO's worst hold path, fast              +0.163 ns           +0.163 ns
   Cells added by the step                  ..                  0
   Fill cells taken out, nets rerouted      ..                  1, 2
   =======================================  ==================  ==================

The setup target of 0.2 ns was met on every ECO path. Eight base
endpoints stay under it (the grade's own paths at +0.129 ns), which the
step may not touch, and two base endpoints under the 0.1 ns hold target,
for the same reason. The router also routed the clock trunk net
``clknet_5_7_0_core_clk`` again in the edit step and in the repair step
(108, 116 and 124 route segments in the DEF), besides
``clknet_leaf_46_core_clk``, which takes the sticky flop, and
``clknet_leaf_162_core_clk``; the tree's cells, places and sinks are
unchanged (section 7).

4 Scan chain of the sticky flop
===============================

In the first edited layout the sticky flop went in front of
``u_regs.commit_q`` as in ``xde_eco``, which lengthened chain 3 to 549
flops against 547 on chains 0 and 4. The edits now read the grade's chain
list and put the flop in front of the nearest core-clock flop of a
shortest chain. The first such flop found was ``u_reset_sync_core.sync_q``,
a reset synchronizer stage, so synchronizer stages and handshake toggles
are left out. The flop now goes in front of
``u_tag_cache.g_way[1].g_macro[2].cap_q[51]`` on chain 0, 370 um from
``commit_q``, and the chains are 548 flops long but chain 4 (547).

5 Sign-off and checks
=====================

The routed ECO netlist view was proved equivalent to the revised RTL
(``make LEVEL=xde_150 eco-equivalence``, exit 0), and
``signoff run signoff/xde_150_eco.toml --record`` gave::

   PASS  frozen       6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS xde_150_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The figures of the grade and its ECO are given in the following table.

.. table:: The grade and its ECO

   ======================================  ===============  ===============
   Figure                                  ``xde_150``      ``xde_150_eco``
   ======================================  ===============  ===============
   Cells added, removed, resized, moved    ..               19, 0, 0, 0
   Nets rerouted                           ..               87
   Setup slack, worst (slow, func)         +0.129 ns        +0.129 ns
   Hold slack, worst (fast)                +0.084 ns        +0.084 ns
   Clock latency, mean (sign-off, slow)    1.811 ns         1.812 ns
   Clock skew (sign-off)                   0.338 ns         0.347 ns
   Insertion delay (own check, slow)       2.145 ns         2.157 ns
   Clock-pin slew, typical                 58.2 ps          58.2 ps
   Power on the workload                   38.10 mW         38.12 mW
   Static IR drop, worst rail              0.064%           0.064%
   IR drop fed at the strap ends           0.192%, 0.183%   0.192%, 0.184%
   Placed cells                            44,591           44,610
   Scan chains (flops)                     547 to 548       547 to 548
   ======================================  ===============  ===============

The project's checks on the ECO layout all passed: scan
shift, secret, fall and capture cases, each of the five cut copies caught,
clock tree at every corner in both modes on the slow view (insertion at
most 2.157 ns, skew 0.529 ns, every SRAM clocked ahead of every flop),
80 clock leaves of at most 8 sinks, TopMetal2 empty, floorplan and chains,
four-state reset, and view timing within 0.6 ps of the sign-off. The
workload trace of the ECO netlist view equals the reference in all 16,676
cycles. The alarm comparisons ran at the grade's period (6.667 ns, the
testbench rounding it to 6.668 ns): ECO RTL and netlist view equal in
every cycle of the ECO testbench (353,980) and the base testbench
(10,372) at a ring clock of 20.004 ns, and base against ECO RTL 236
differences, each tied to its abort cycle and rule. Both bad traces
failed as they must. The ECO testbench passed all 12 runs at 6.667 ns,
and the sign-off's mutants left the four survivors of ``xde_eco`` (20,
27, 103 and 109), which ``make mutant-proofs`` proves on the same RTL.

6 Released levels
=================

The same ``make signoff`` rebuilt ``xde``, ``xde_eco`` and ``xde_150``
from the release 1.3 files, and ``make release-compare`` compared their
files with the digests of release 1.2, with the date lines left out (six of
the 19 file lines are shown)::

   xde_eco  eco/final/xde_eco_final.def: same (1015126 lines, 0 date lines left out)
   xde_eco  eco/synth/xde.v: same (218687 lines, 0 date lines left out)
   xde_eco  eco/views/xde_slow.lib: same (31221 lines, 0 date lines left out)
   xde_eco  eco/views/xde_slow.spef: same (2007366 lines, 1 date lines left out)
   xde      xde/final/xde_final.def: same (1014544 lines, 0 date lines left out)
   xde_150  xde_150/final/xde_final.def: same (1084213 lines, 0 date lines left out)
   release_digests: PASS, 19 files equal to the release

``signoff run`` passed on each with ``--record``, and the rows of the
three levels in ``runs/signoff.csv`` did not change; the run added the
rows of ``xde_150_eco``. On commit ``3c4b46b``, which holds those rows,
``signoff run --release`` gave SIGNOFF PASS for the four levels (30, 31,
31 and 31 checks, 9.0, 9.8, 7.1 and 8.6 minutes), the record check
included and the kit's extra DRC rules left out.

7 Not checked
=============

* The ECO moves the grade's clock insertion by 11 ps, on the latest sink
  ``u_tag_cache.g_way[0].g_macro[3].cap_q[23]`` (2.146 to 2.157 ns in a
  timing session on the slow views). Its leaf net
  ``clknet_8_32__f_core_clk`` keeps its wires but reads 12 fF more (0.292
  to 0.304 pF), from new ECO wires beside it, and the trunk
  ``clknet_5_7_0_core_clk`` was routed again. No step holds the clock
  wires against the router, and the frozen check compares the tree's
  cells, places and sinks, not its wires.
* No separate proof was run for each edited cone; the whole netlist view
  is proved equivalent to the revised RTL.
* The sign-off's DRC ran the kit's extra rules in ``make signoff``; the
  release runs leave them out.

.. ==========================================================================
.. 014_repair_margins.rst : repair margins against the routed wires
.. ==========================================================================

=========================================
Run 014: repair margins for routed wires
=========================================

1 Run
=====

The flow of run 013 again from the floorplan, with ``CAP_MARGIN`` and
``SLEW_MARGIN`` at 20% and ``SETUP_SLACK_MARGIN`` at 0.05 ns, through
``make views``. Then ``signoff run signoff/xde.toml --only
slack,electrical,clocks`` on the new DEF, and the kit's DRC deck on the GDS
of run 013 (``run_drc.py --mp 4 --disable_extra_rules --no_density``,
15 minutes).

2 Results
=========

The routed figures of run 013 and of this run are given in the following
table (ns, flow constraints, corner SPEF files).

.. table:: Before and after the margins

   ==================================  =============  =============
   Figure                              Run 013        Run 014
   ==================================  =============  =============
   Global route overflow (tracks)      165            45
   Slow setup WNS                      +0.052         +0.259
   Fast hold WNS                       +0.039         +0.062
   Slow skew / insertion               0.563 / 2.102  0.472 / 2.024
   Fast skew / insertion               0.221 / 0.860  0.187 / 0.825
   Sign-off setup slack                +0.011         +0.216
   Sign-off hold slack                 +0.041         +0.062
   Sign-off capacitance faults (slow)  2              4
   Detailed route markers              0              0
   Area, cells and macros (um2)        1,570,276      1,564,165
   ==================================  =============  =============

Sign-off still read capacitance over the limit on four pins::

   fail capacitance/func/slow_1p08V_125C: 4 pins over; worst
   u_tag_cache.g_way[0].g_macro[3].cap_q[17]$_DFFE_PN0P_/Q 330.7 fF (at most 300),
   rebuffer4185/Y 312.1 fF (at most 300)

The DRC deck found one rule broken, ``metal1_pin_Offgrid``, with 10,240
markers (the report's limit), every one inside a tag SRAM. The kit's own
layout of ``RM_IHPSG13_1P_BLDRV`` has Metal1 pin shapes on a 1 nm grid
(667 in each 256x64 macro and 571 in each 64x64 one when counted in the
kit's GDS). No other rule of the main deck had a marker. The extra rules
and the density rules were not run.

3 Diagnosis and fix
===================

The four nets are driven from the tag channels and cross to the other
channel round the macros, so their routed wire exceeds what global
routing gave the last repair by more than 20%. The margin does not reach
them, and a repair on the extracted routes follows detailed routing now
(run 015).

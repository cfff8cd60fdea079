.. ==========================================================================
.. 013_first_route.rst : first routed GDS and its timing
.. ==========================================================================

====================================
Run 013: first routed GDS and views
====================================

1 Run
=====

``make route gds views`` on the database of run 012, then
``signoff run signoff/xde.toml --only slack,electrical,clocks``. The
detailed router reached 0 markers and ``check_antennas`` found no
violation after its antenna round.

2 Results
=========

Routed timing with the flow constraints, on the corner SPEF files of
``build/xde/views``, is given in the following table (ns).

.. table:: Routed timing, flow constraints

   ======  =========  ========  =====  =========  ==========  ==========
   Corner  Setup WNS  Hold WNS  Skew   Insertion  ``A_DIN``   ``A_ADDR``
                                                  hold        hold
   ======  =========  ========  =====  =========  ==========  ==========
   slow    +0.052     +0.250    0.563  2.102      +0.250      +0.347
   typ     +1.876     +0.114    0.347  1.310      +0.114      +0.185
   fast    +2.336     +0.039    0.221  0.860      +0.039      +0.101
   ======  =========  ========  =====  =========  ==========  ==========

The worst slow path runs from ``u_tag_cache.look_line_q[17]`` to
``u_tag_cache.result_tag_q[45]``, the way select again, and the next one
has +0.416 ns.

The sign-off run read these lines::

   FAIL  electrical   15 of 19 items passed, 52 s
   PASS  slack        36 of 36 items passed, 52 s
   PASS  clocks       16 of 16 items passed, 125 s
   figures: period_ns=7.5 setup_slack_ns=0.01081 hold_slack_ns=0.040691
   fail capacitance/func/slow_1p08V_125C: 2 pins over; worst rebuffer10783/Y 328.6 fF
   (at most 300), u_tag_cache.g_way[1].g_macro[1].u_sram.u_macro/A_DOUT[53] 78.02 fF (at most 64)

Static drop with the feed points of ``signoff/xde_power.toml`` (420 for
VDD, 406 for VSS), at the typical corner and the default activity
(67.8 mW), was 4.34 mV on VDD and 4.02 mV on VSS, 0.36% of the supply.

3 Diagnosis and fix
===================

Both capacitance faults lie on nets whose routed wire came out longer than
the estimate of the last repair, one of them an SRAM output with a limit
of 64 fF. The flow had repaired to the limits themselves. ``CAP_MARGIN``
and ``SLEW_MARGIN`` are now 20%, and setup repair keeps 50 ps
(``SETUP_SLACK_MARGIN``) because sign-off read 41 ps below the flow's own
routed figure at the slow corner (run 014).

4 Open points
=============

Global route still ended 165 tracks over on 151 gcell edges (run 012), so
detailed routing started against the rule that it starts without
overflow. It finished clean.

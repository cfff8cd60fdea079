.. ==========================================================================
.. 015_routed_repair.rst : repair on extracted routes, final layout
.. ==========================================================================

===========================================
Run 015: repair on the routed, final layout
===========================================

1 Run
=====

The flow of run 014 with a repair on extracted parasitics after detailed
routing (``tools/post_route.tcl``), from synthesis through ``make gds
views power``. Then ``signoff run signoff/xde.toml --only
slack,electrical,clocks`` on ``build/xde/final/xde_final.def``.

2 Results
=========

The routed repair found the four capacitance faults of run 014 on the
nominal extraction, resized six cells, added two buffers and 22 hold
buffers, and kept its first round with one pin still at its limit on the
nominal extraction. Detailed routing ended with 0 markers and
``check_antennas`` with no violation, before and after the repair.

The final routed figures are given in the following table (ns, flow
constraints, corner SPEF files).

.. table:: Final routed timing

   ======  =========  ========  =====  =========  ==========  ==========
   Corner  Setup WNS  Hold WNS  Skew   Insertion  ``A_DIN``   ``A_ADDR``
                                                  hold        hold
   ======  =========  ========  =====  =========  ==========  ==========
   slow    +0.259     +0.284    0.472  2.024      +0.289      +0.389
   typ     +1.791     +0.177    0.287  1.256      +0.177      +0.197
   fast    +2.269     +0.076    0.187  0.825      +0.076      +0.100
   ======  =========  ========  =====  =========  ==========  ==========

The sign-off run read these lines::

   PASS  electrical   19 of 19 items passed, 45 s
   PASS  slack        36 of 36 items passed, 45 s
   PASS  clocks       16 of 16 items passed, 120 s
   figures: period_ns=7.5 setup_slack_ns=0.21613 hold_slack_ns=0.069885

Run 014 against this run is given in the following table.

.. table:: Before and after the routed repair

   ===================================  ==========  ==========
   Figure                               Run 014     Run 015
   ===================================  ==========  ==========
   Sign-off capacitance faults (slow)   4           0
   Sign-off setup slack                 +0.216      +0.216
   Sign-off hold slack                  +0.062      +0.070
   Fast hold WNS, flow constraints      +0.062      +0.076
   Area, cells and macros (um2)         1,564,165   1,564,357
   ===================================  ==========  ==========

Static drop with the 420 VDD and 406 VSS feed points of
``signoff/xde_power.toml``, at the typical corner and default activity
(79.9 mW), was 7.94 mV on VDD and 7.18 mV on VSS, 0.66% of the supply.

3 Open points
=============

* Global route ends 45 tracks over on 43 gcell edges after the second
  repair (36 on 34 after its first pass), all in the way 1 channel and at
  the pin edges of its SRAMs, so ``make grt`` fails its own judgement and
  detailed routing is started on this state. The detailed router closed
  it in every run.
* The kit's DRC deck ran on the GDS of run 013 only (run 014), not on this
  one. This run changed cells and wires of repair alone, and the router
  read 0 markers.
* IR drop, DRC, LVS and the other sign-off groups were left to the full
  sign-off run.

.. ==========================================================================
.. 012_tree_and_scan_mode.rst : clock tree, repair and the scan_mode bound
.. ==========================================================================

===============================================
Run 012: clock tree, repair and scan_mode paths
===============================================

1 Run
=====

``make cts`` and ``make grt`` on the floorplan of run 011, with leaves of
at most six sinks, the tree held to 0.3 ns of skew, and repair of both
corners after the constraints were read again on the built tree
(``flow/post_cts.tcl``). Each figure below comes from
``flow/report_stage.tcl``, which loads one corner per session.

2 Results after the tree
========================

The tree and the slack after its repair are given in the following table
(ns, late arrival at the register and SRAM clock pins, derates in).

.. table:: After the clock tree

   ======  =========  =====  ========  =====  =========  ==========
   Corner  Setup WNS  TNS    Hold WNS  Skew   Insertion  SRAM pins
   ======  =========  =====  ========  =====  =========  ==========
   slow    +0.368     0.0    +0.127    0.331  1.949      1.618-1.917
   fast    +2.186     0.0    +0.100    0.190  0.968      0.777-0.923
   ======  =========  =====  ========  =====  =========  ==========

``ring_clk`` has its own tree of 115 sinks, 0.63 ns deep with 6 ps of skew.
The core tree has 1,028 buffers, and repair added 503 buffers for setup
and 552 for hold. Hold at the SRAM inputs after repair is given in the
following table (worst slack in ns, none failing).

.. table:: Hold at the SRAM inputs after the tree

   ======  ==========  ==========
   Corner  ``A_DIN``   ``A_ADDR``
   ======  ==========  ==========
   slow    +0.127      +0.357
   fast    +0.100      +0.102
   ======  ==========  ==========

3 scan_mode at global route
===========================

In runs 008 to 011 of the tag block the slow corner read up to -1.02 ns at
global route, always on paths from ``scan_mode`` to the way select of
``u_tag_cache.result_tag_q``. The select is made above the tag block and
reaches both channels, and the incremental route after repair sent one of
its nets round the macro rows (``fanout16598``, 0.37 pF, 0.80 ns). With
``scan_mode`` and ``scan_en`` held at 0, as in functional sign-off, the
same database read +0.184 ns with no failing end.

Both sign-off modes hold ``scan_mode`` by case analysis, so these paths
exist in the flow constraints alone. ``xde_flow.sdc`` now gives paths from
``scan_mode`` two cycles for setup, with hold on the launching edge, and
the reason is written above the exception. The lockup bound of
``xde_crossings.tcl`` was given a comment right above each exception as
well.

A second repair on the global routes (``flow/post_global_route.tcl``, setup
margin 0.3 ns) follows the stock one, because a fresh reading of the
guides lay up to 0.5 ns below what the stock repair reported.

The slack at global route before and after these changes is given in the
following table.

.. table:: Slow corner at global route

   =============================  =========  =======  =====
   Run                            Setup WNS  TNS      Skew
   =============================  =========  =======  =====
   before (tag block run 10)      -0.856     -14.423  0.549
   after                          +0.777     0.0      0.645
   =============================  =========  =======  =====

4 Open points
=============

Skew reads 0.645 ns at the slow corner on the global routes, over the
0.6 ns target, against 0.331 ns on the placement estimate. The routed
figure is given in run 013. The route still overflowed by 165 tracks on
151 gcell edges after the last incremental route, 81 of them at the pin
edges of the way 1 SRAMs where the gcell has no track left, and detailed
routing was started on it all the same (run 013).

.. ==========================================================================
.. 001_first_placement.rst : placed timing and the round loop
.. ==========================================================================

==========================================
Run 001: placed timing and the MAC loop
==========================================

1 Run
=====

``make place`` on the full-size netlist with scan flops, clock gates, 5%
derates and the 0.25 ns setup uncertainty, ideal clocks, at the slow
corner (1.08 V, 125 C). The placement gate before routing is a WNS no
worse than -0.375 ns (5% of the period). The figures below come from
``flow/report_place.tcl`` on the placement of commit ``d3670c2`` with two
tag ways, and on the same RTL with three tag ways in a scratch build
(``make BUILD=build/ways3 RTL_LIST=... place``).

2 Results
=========

The placed slack is given in the following table.

.. table:: Placed timing, ideal clocks

   ==========  ========  ========  ========  =====================================
   Tag ways    Slow WNS  Fast WNS  TNS       Worst path
   ==========  ========  ========  ========  =====================================
   2           +0.065    +0.600    0         ``scan_lockup_0`` to a ring flop
   3           +0.160    +0.652    0         ``scan_lockup_0`` to a ring flop
   ==========  ========  ========  ========  =====================================

The first placement of the afternoon, on the RTL before the counter events
were registered, read -0.371 ns on ``flash_cmd_ready`` into the 32-bit
``TAG_READS`` adder. The events are now registered, and those paths left
the list.

The three-way placement also passed the floorplan check (15 macros, a
core of 2,426 x 1,618 um at 47.9%, eight chains of 580 or 581 flops).

3 Round loop
============

The worst MAC state-to-state path at the slow corner, two ways, is
``u_mac.state[62]`` to ``u_mac.state[52]``, 18 levels::

   slack arrival    cell          wire       lvl  path
   0.908   5.559   5.534  100%   0.025    0%  18  u_mac.state[62]$_DFF_PN0_/Q -> u_mac.state[52]$_DFF_PN0_/D

Its share against the round-loop budget is given in the following table.
The wire share is the placement estimate, so it is low.

.. table:: MAC state-to-state path against the budget

   ===================================  ==========  ==========
   Item                                 Budget (ns) Placed (ns)
   ===================================  ==========  ==========
   Clock-to-Q of the scan flop          0.47        0.43
   S-box (to the nand4 of the table)    2.6         3.32
   MixColumns, key add, state select    1.6         2.24
   Setup of the scan flop               0.35        0.35
   Wires                                1.9         0.03
   Slack                                            +0.91
   ===================================  ==========  ==========

The table S-box takes 0.7 ns more than its share, and the budget's
allowance for wires covers it. After routing, sign-off read +0.234 ns of
setup slack on the whole design (run 016).

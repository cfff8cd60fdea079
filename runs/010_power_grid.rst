.. ==========================================================================
.. 010_power_grid.rst : core Metal5 straps and the rail stacks
.. ==========================================================================

=====================================
Run 010: Metal5 straps over the core
=====================================

1 Run
=====

The grid of the placed design had Metal1 rails, TopMetal1 straps and Metal5
only over the SRAMs. Core Metal5 straps were added to ``flow/pdn.tcl`` and
``pdngen`` was run on ``2_3_floorplan_tapcell.odb`` in a scratch session,
once for each strap layout below.

2 Cause
=======

With 2.2 um straps at a 15 um pitch, the grid build stopped::

   [WARNING PDN-0178] Remaining channel (17.2800, 11.1200) - (2174.8800, 121.1800) on Metal1 for nets: VDD
   [WARNING PDN-0178] Remaining channel (17.2800, 185.0000) - (2174.8800, 593.6800) on Metal1 for nets: VSS
   [ERROR PDN-0179] Unable to repair all channels.

Metal5 runs east-west like the rails, so each strap lies over one or more
rails. Where it covers a rail of the other net, or comes within spacing of
the 1.26 um TopVia1 pad that the rail's stack needs under a TopMetal1
strap, the stack from Metal1 to TopMetal1 cannot be placed, and the rail is
left without a connection.

Joining Metal1 to Metal5 directly, with the straps laid over rails of their
own net, does not serve either. Parallel shapes overlap along the whole
row, and ``pdngen`` then draws one via stack the length of the core
(``via1_2_2157600_220_1_5262``, 2157 um of Metal2 to Metal4), which would
close every Metal2 and Metal4 track across that rail. Limiting the via with
``-max_columns`` leaves one stack in the middle of a 2 mm rail, and split
cuts at 10 um leave single cuts with pads under the Metal2 to Metal4
minimum area.

3 Fix
=====

Each Metal5 strap is placed in the middle of a row, 1.89 um from both
rails, and rails keep their own stacks to TopMetal1. Metal5 joins the
TopMetal1 straps through TopVia1. The strap widths that were tried are
given in the following table (pitch 60.48 um, one strap of each net).

.. table:: Metal5 strap width in mid-row

   ======  =============  ==================  ============================
   Width   PDN-0178       Failed vias         ``check_power_grid``
   ======  =============  ==================  ============================
   1.6 um  53 channels    build stopped       not reached
   1.2 um  none           none                all shapes connected, both
   1.0 um  none           none                all shapes connected, both
   0.8 um  none           none                not run
   ======  =============  ==================  ============================

The 1.2 um strap was kept. Each net has 3,555 rail stacks and 461 TopVia1
connections from Metal5 to TopMetal1.

4 Open points
=============

Static drop with the chip's feed points is judged by sign-off, from
``signoff/xde_power.toml``. It was not run here.

.. ==========================================================================
.. 011_tag_channels.rst : global route overflow in the tag block
.. ==========================================================================

=========================================
Run 011: overflow around the tag channels
=========================================

1 Run
=====

The first global route of the placed and clock-tree design (``make grt``)
stopped with congestion. The tag block was then placed and routed again
with one change at a time, judged at global route on the congestion report
and on the slow corner.

2 First route
=============

With the layer adjustments of 0.65, 0.5, 0.15 and 0.15 on Metal2 to Metal5,
the router left 14,758 tracks of overflow::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   Metal2          192057         59839           31.16%             0 / 11 / 5426
   Metal3          348883        138854           39.80%            10 /  0 / 3819
   Metal4          545068        118399           21.72%             0 /  4 / 4053
   Metal5          700236        188142           26.87%             4 /  0 / 1460
   Total          1786244        505234           28.28%            14 / 15 / 14758

The router also counted 644 nets that had to leave the way 1 channel
against 314 tracks across its edge (excerpt in ``tools/``).

A map of the congestion report in 40 um bins showed three groups. The
horizontal overflow lay in the tag channels and their east mouths, where
the adjustments took away half of Metal3. The vertical overflow lay over
the outer tag rows (y 71 to 190 and 521 to 640 um) and along the west die
edge. No vertical layer crosses an SRAM (Metal2 to Metal4 are obstructed),
so this demand could only be met through the 16 um column gap.

The placement explained the vertical part. The macro placer had laid soft
blockages over the west halves of both tag channels and over the strip
below the first row (16 soft blockages in the log of the macro step). Capture registers of
``u_tag_cache.g_way[*].g_macro[*]`` were placed up to 500 um from their
SRAM, across the macro from its pins, for example ``g_way[0].g_macro[1]``
at y 11 to 45 um for pins at y 190 um, and ``g_way[1].g_macro[0]`` above
the row that faces it.

3 Changes tried
===============

The runs are given in the following table. Overflow is the total of the
first congestion report, and slack and skew are those of the slow corner
after the tree. Run 9 tried regional adjustments, given in section 4.

.. table:: Tag block runs

   ===  =============================================================  ========  ==========  =========
   Run  Change                                                         Overflow  Slack (ns)  Skew (ns)
   ===  =============================================================  ========  ==========  =========
   1    plan floorplan, adjustments 0.65 / 0.5 / 0.15                  14,758    +0.124      0.33
   2    soft blockages removed, wrapper cells fenced to their channel  74,423    -0.766      0.70
   3    2 and a 40 um column gap                                       67,347    -0.878      0.77
   4    3 and the stranded areas closed to placement                   68,690    -1.768      0.96
   5    4 without the fences, adjustments 0.1 / 0.05                   3,262     +0.280      0.31
   6    5 with fences for the capture registers only, 60 um channels   68,309    -1.640      1.33
   7    5 and 60 um channels                                           343       +0.560      0.35
   8    7 and a 40 um channel west of the tag block, adjustments 0.05  69        +0.485      0.30
   10   8 with no layer adjustment                                     2         +0.587      0.36
   ===  =============================================================  ========  ==========  =========

Fences (inclusive regions) made every case worse. Repair then placed its
new cells outside the region, so a capture register could sit beside its SRAM while the
gate between them went 1 mm away (``remap22691``, 0.18 pF and 1.9 ns at
the slow corner in run 4), and the SRAM clock pins came up to 1.5 ns late
against their registers. The loads of the capture registers, the way
selection of ``result_tag_q``, also went across the macros instead.

The changes that were kept are these:

* the soft blockages of the macro placer over the channels are removed
  before global placement (``flow/placement_blockages.tcl``),
* the strip below the first tag row and the area west of the directory
  are closed to placement, except a 60 um corner for the port buffers,
  because they are reached from the channels only across a macro,
* the column gap and a strip west of the tag block are 40 um wide and
  carry no rows, so the channels reach each other through them,
* the channels between facing rows are 60 um instead of 40 um.

4 Open points
=============

Run 8 still left 69 tracks over, one or two in each gcell of the way 1
channel near the column gap, and a net that the last incremental route
sent round the macros (``rebuffer6310``, 0.41 pF) cost 1.0 ns at the slow
corner on a ``scan_mode`` path to ``u_tag_cache.result_tag_q[24]``.
Regional adjustments of 0.0 in the channels made it worse (1,307 tracks),
because the edges that straddle a macro then counted as free.

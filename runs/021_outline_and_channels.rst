.. ==========================================================================
.. 021_outline_and_channels.rst : fixed outline and tag channels
.. ==========================================================================

=========================================
Run 021: fixed outline and tag channels
=========================================

1 Runs
======

The floorplan script takes the die of 2,189.76 x 1,462.86 um (3.203e6 um2)
as a figure of the plan instead of sizing the core from each synthesis,
and fails above 50% starting utilization. With the event nets held apart
in synthesis (33,256 cells, one more than before, 230 um2), the netlist
fills 47.9% of the fixed core. Four layouts were run to global route, two
side by side each time, with 4 threads each.

2 Cause
=======

Runs 014 to 017 started detailed routing with 45 tracks of overflow after
the last incremental global route (8 after the full route), all in the way 1
tag channel at x 1,000 to 1,120 um and along the edges of the macro halos,
on vertical layers. The placement picture of run 017 showed rows of cells
inside both tag channels. They hold the capture registers and their
buffers, which belong there, and compete for the vertical tracks that
reach the SRAM pins on both edges of each channel. The 40 um column gap is
the only vertical passage between the channels.

3 Fixes tried
=============

A partial placement blockage at 50% density over each tag channel was the
first fix. The placer treated it as a full blockage: the channels came out
empty, the capture registers went into the column gap and across the
macros, and global routing ended with 8,949 tracks of overflow (the
congestion report's total, ``Metal2`` 4,610 and ``Metal4`` 5,036 in the
worse of the two runs). That blockage was removed.

The channels were then widened from 60 to 80 um, and the column gap from
40 to 60 um, within the fixed die, which leaves about 418 um between the
tag block and the bank channel. A second run added an inclusive region of
320 um at the west edge for the ring node, the register block and the ring
reset synchronizer, beside the ring pins. The figures of both at global
route are given in the following table (slow corner, flow constraints,
global-route parasitics).

.. table:: Wider channels, with and without the west region

   ==================================  ===============  ===============
   Figure                              Placer's choice  West region
   ==================================  ===============  ===============
   Overflow, full route (tracks)       0                0
   Overflow, incremental routes        0                0
   Routing demand (tracks)             418,844          444,631
   Setup WNS                           +0.768 ns        +0.656 ns
   Hold WNS, fast corner               +0.101 ns        +0.098 ns
   Ring input to register, slack       6.429 ns         5.980 ns
   Ring register to output, slack      9.757 ns         9.664 ns
   Paths into ``u_regs``, slack        1.267 ns         0.982 ns
   ``core_clk`` skew after the tree    0.540 ns         ..
   ==================================  ===============  ===============

The ring paths have more than 5.9 ns of slack either way, since the ring
runs at 20 ns. The region costs 6% more routing demand and 0.11 ns of
worst slack, and the paths into the register block lose 0.29 ns, because
the registers feed the CTR and fetch units in the northeast. Congestion is
zero in both. The placer's choice is kept, and the region was removed
from the flow. The ring node and the register block therefore do not sit
at the west edge that the first floorplan suggested.

4 Congestion
============

The final congestion table of the kept run::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   Metal2          582125         54395            9.34%             0 /  0 /  0
   Metal3          726604        117902           16.23%             0 /  0 /  0
   Metal4          667739         97720           14.63%             0 /  0 /  0
   Metal5          858681        148827           17.33%             0 /  0 /  0
   Total          2835149        418844           14.77%             0 /  0 /  0

The first route of the same run left 5,433 gcell edges over capacity
before the router's repair passes, most of them across the west macro of
the fourth tag row and along both tag channels. They are drawn in
``021_first_route_markers.png`` (``scripts/congestion_map.py``), and none is
left after the passes. The incremental routes after the repairs wrote no
congestion report, which the router does only where overflow remains.
Earlier runs had judged a report left over from an older build in the same
folder, so the route step now removes old reports first, and the gate
reads the full route's table from the step's log as well.

5 Unchecked
===========

The congestion figures are global-route estimates. Whether detailed
routing agrees is shown by the routed runs of record 022.

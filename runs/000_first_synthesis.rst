.. ==========================================================================
.. 000_first_synthesis.rst : cell count and tag-way choice
.. ==========================================================================

=====================================
Run 000: first synthesis and TAG_WAYS
=====================================

1 Run
=====

The full RTL was synthesized at the slow corner (1.08 V, 125 C) with the
flow SDC, once with ``TAG_WAYS`` = 2 (``make synth``, RTL of commit
``a149da5``) and once with ``TAG_WAYS`` = 3 (the same RTL with the package
value changed in a scratch copy). The plan counts cells without buffers
and tie cells, and sets ``TAG_WAYS`` to the value nearest 31,000 cells.

2 Result
========

The counts of the two runs are given in the following table. Macros are
counted as cells.

.. table:: Cell count at the first synthesis

   ========  ======  ===============  ==========  ======  ======  ================
   Ways      Cells   Buffers, ties    Count       Macros  Flops   Cell area (um2)
   ========  ======  ===============  ==========  ======  ======  ================
   2         33,928  1,223            32,705      11      4,383   485,252
   3         34,814  1,181            33,633      15      4,644   503,741
   ========  ======  ===============  ==========  ======  ======  ================

``TAG_WAYS`` stays at 2, which is nearest the estimate. The count is 5.5%
over the 31,000-cell estimate, and neither padding nor cuts were made. The
extra cells sit mostly in the tag cache (4,270 against an estimate of 1,900)
and the fetch sequencer (3,786 against 1,400), which hold the 704 SRAM
capture flops and the 256-flop response line buffer, and in the flop count
(4,383 against the plan's 2,900). The S-boxes are tables (440 cells each),
chosen because the composite-field form did not fit the round-loop budget.

3 Open
======

The three-way netlist was synthesized only. It was not placed, so the
three-way floorplan has been checked by the floorplan script alone.

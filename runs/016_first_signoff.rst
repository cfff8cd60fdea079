.. ==========================================================================
.. 016_first_signoff.rst : first whole sign-off of the base revision
.. ==========================================================================

=========================================
Run 016: first whole sign-off of ``xde``
=========================================

1 Run
=====

``make signoff`` on commit ``cc8f833``: the build folder was emptied, the
level was rebuilt from synthesis to GDS, views and feed points, and
``signoff run signoff/xde.toml`` ran whole, followed by the project's own
checks. The sign-off took 21 minutes, 1,266 s of it in DRC.

2 Results
=========

The verdict was SIGNOFF FAIL, with 27 checks passed and three failed::

   FAIL  electrical   18 of 19 items passed, 70 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: key_valid
   FAIL  mutants      1 of 2 items passed, 324 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   FAIL  record       no runs/signoff.csv yet
   PASS  drc          3 of 3 items passed, 1266 s
   PASS  lvs          11 of 11 items passed, 476 s
   SIGNOFF FAIL xde (not signed off): 27 passed; failed: mutants, electrical, record

The main figures of the run are given in the following table.

.. table:: Figures of run 016

   ==============================  ==============  ==========================
   Figure                          Value           Limit
   ==============================  ==============  ==========================
   Setup slack, worst              +0.234 ns       >= 0 (func, slow)
   Hold slack, worst               +0.086 ns       >= 0 (shift, fast)
   Clock latency (sign-off)        1.913 ns        3.0 ns
   Clock skew (sign-off)           0.280 ns        0.6 ns
   Port skew                       0.184 ns        sign-off's own bound
   Clock slew at typical           68 ps           150 ps
   IR drop, worst rail             0.052% (0.63 mV)  3%
   Power, workload                 32.3 mW         none
   Router and DRC markers          0 and 0         0
   Utilization                     50.6%           none after placement
   Synthesized cells               33,244          93,000 (size bar)
   Coverage, lines and branches    99.7%, 98.9%    90%
   Mutants, all and control        83.3%, 85.0%    85%, 70%
   ==============================  ==============  ==========================

The project's own checks all passed on the same layout. The clock-tree
check read, for ``core_clk`` at the slow corner, sinks from 1.611 ns (SRAM
clock pins) to 2.078 ns (flops), a skew of 0.467 ns with the macros
counted, and 0.292 and 0.187 ns at the typical and fast corners. Every
chain shifted its length (547 or 548 flops), the 77 clock leaves of the
registers and the MAC control had at most six sinks, TopMetal2 was empty,
the port trace was equal and the four-state check passed.

3 Diagnosis and fix
===================

``key_valid`` reached an and3 and a nor2b with no buffer. Port buffering
takes an input that reaches clock logic for a clock and leaves it out, and
``key_valid`` reaches the enable of the key clock gate. The two flash
handshake inputs were also left out, and were only covered later by
repair's inverters. ``flow/port_buffers.tcl`` now buffers every input
that drives anything but a buffer, after global placement.

The mutant draw moved with the change of ``xde_scan_ctrl``, and two new
survivors stand: the secret clear of the key interface stuck at 0, and the
lookup result of a prefetch. Both are answered by new testbench cases.

The record check fails until ``runs/signoff.csv`` is written by a whole
run with ``--record``, which the next run does.

4 Unchecked
===========

The sign-off IR drop uses the feed points of ``signoff/xde_power.toml``,
which assume an east-west TopMetal2 grid of the chip every 100 um. The
four-state and scan checks simulate without delays. The slow and fast
SPEF files of the hand-off views are the nominal extraction scaled by 1.12
and 0.88, and the own clock-tree check reads them, while sign-off
extracts its own.

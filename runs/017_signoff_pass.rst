.. ==========================================================================
.. 017_signoff_pass.rst : whole sign-off of the base revision passes
.. ==========================================================================

=======================================
Run 017: base revision signs off
=======================================

1 Run
=====

``make signoff SIGNOFF_ARGS=--record`` on commit ``d3670c2`` with the
port-buffer hook of run 016 and the strengthened scan run of the testbench:
the build folder was emptied, the level rebuilt from synthesis to GDS,
views and feed points, ``signoff run signoff/xde.toml --record`` ran whole
and wrote ``runs/signoff.csv``, and the project's own checks followed.

2 Results
=========

The sign-off command gave its pass::

   PASS  electrical   19 of 19 items passed, 66 s
   PASS  mutants      2 of 2 items passed, 279 s
   PASS  lvs          11 of 11 items passed, 388 s
   PASS  drc          3 of 3 items passed, 1080 s
   SIGNOFF PASS xde: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The figures before and after the fixes of run 016 are given in the
following table.

.. table:: Run 016 against run 017

   ==============================  ===============  ===============
   Figure                          Run 016          Run 017
   ==============================  ===============  ===============
   Verdict                         FAIL             PASS
   Electrical items                18 of 19         19 of 19
   Mutants, all and control        83.3%, 85.0%     86.7%, 90.0%
   Setup slack, worst              +0.234 ns        +0.237 ns
   Hold slack, worst               +0.086 ns        +0.102 ns
   Clock latency (sign-off)        1.913 ns         1.781 ns
   Clock skew (sign-off)           0.280 ns         0.278 ns
   Port skew                       0.184 ns         0.099 ns
   Clock slew at typical           68 ps            57 ps
   IR drop, worst rail             0.052%           0.045%
   Power, workload                 32.3 mW          32.2 mW
   Placed cells                    42,784           43,159
   ==============================  ===============  ===============

The project's own checks passed on the same layout. The clock-tree check
read the ``core_clk`` sinks, SRAM clock pins included, from 1.464 to
1.978 ns at the slow corner (skew 0.514 ns, limit 0.6 ns), 0.332 ns of skew
at the typical corner and 0.220 ns at the fast one. The leaf fanout check
found 79 leaves of at most six sinks, the scan shift passed on all eight
chains, TopMetal2 was empty, the port trace was equal to the reference and
the four-state check passed.

3 Notes
=======

The sign-off skew counts registers only, while the project's check also
counts the SRAM clock pins, which the tree reaches earliest. Their 0.514 ns
at the slow corner leaves 86 ps to the limit. The IR figure rests on the
feed points of ``signoff/xde_power.toml``, which assume the chip's
TopMetal2 grid of the integration notes.

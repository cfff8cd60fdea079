.. ==========================================================================
.. 025_speed_grade_150.rst : the 150 MHz speed grade of the base revision
.. ==========================================================================

=====================================================
Run 025: the 150 MHz speed grade ``xde_150``
=====================================================

1 Runs
======

The level ``xde_150`` is the base revision's RTL, bench, constraints and
floorplan scripts with ``core_clk`` at 6.667 ns, in its own build folder.
The core period became the one input of the constraints that differs
(``CORE_PERIOD_NS``), with each core-clock port budget computed as its
share of the period rounded up to the picosecond. The base rebuilt from
the new constraint files gave the same synthesis netlist, final DEF,
netlist view, Liberty, SPEF and mode SDC views as release 1.1 (compared
with the date lines left out), so no RTL or base layout changed.

Setup at the slow corner was read by endpoint group with ``make groups``
(``flow/report_groups.tcl`` and ``flow/path_groups.py``): functional
constraints, the slow Liberty, one corner per session, and on a routed
layout the slow SPEF view, which carries the sign-off's slow-corner wires.
On the first layout of the grade this read +0.068 ns where the sign-off
read +0.0678 ns. Each endpoint goes to the group of its worst path: ports
and crossings first, then SRAM read (from a macro) and write (into one),
reset recovery, the key and commit into the MAC state, key step, the CTR
and MAC rounds by the capturing unit, the tag block, and the other units.
Skew in the tables is the capture clock's early latency less the launch
clock's late latency as timed, with the reconvergence credit given apart.
Cell delay includes the clock-to-output time of the launching register or
SRAM.

Trial layouts (A to F) were built in build folders of their own, each
from a cause found on the one before. The kept run is the clean ``make
signoff SIGNOFF_ARGS=--record`` of section 6, which rebuilt all three
levels from synthesis.

2 The release 1.1 layout at 6.667 ns
====================================

The release 1.1 base layout, as built, timed at 6.667 ns (``make
LEVEL=xde_150 groups-release-at-150``) has a worst setup slack of
-0.633 ns, a total of -132.6 ns and 790 failing endpoints. The groups are
given in the following table.

.. table:: Release 1.1 layout at 6.667 ns, failing endpoints by group

   =====================  ========  =========  =========  ======  =====  =====  =====
   Group                  WNS (ns)  TNS (ns)   Endpoints  Skew    CRPR   Cell   Wire
   =====================  ========  =========  =========  ======  =====  =====  =====
   MAC round              -0.633    -12.622    69         -0.196  0.065  6.494  0.075
   CTR round              -0.630    -57.740    308        -0.179  0.126  6.618  0.038
   key step               -0.576    -14.091    72         -0.193  0.126  6.527  0.048
   SRAM read              -0.574    -31.180    172        +0.130  0.090  6.826  0.059
   tag block              -0.547    -2.022     11         -0.098  0.065  6.276  0.151
   fetch                  -0.372    -1.789     9          -0.184  0.065  6.196  0.135
   crossings              -0.283    -1.037     8          ..      ..     6.613  0.016
   ports                  -0.255    -10.422    125        ..      ..     2.685  0.093
   plaintext buffer       -0.178    -1.448     12         -0.203  0.086  6.098  0.038
   registers              -0.126    -0.231     4          -0.184  0.086  6.070  0.022
   =====================  ========  =========  =========  ======  =====  =====  =====

No SRAM write, reset recovery, or key and commit into the MAC state path
failed. The stages of the worst paths over 0.5 ns of slew or 60 fF of
load were these: in the MAC round (``u_fetch.fin_last_done_q`` into
``u_mac.state[58]``) the launching flop at 121 fF and 0.77 ns, an
``a22oi_1`` at 64 fF and 0.85 ns and a ``nand2_1`` at 98 fF and 0.99 ns; in
the CTR round an ``xnor2_1`` at 80 fF and 1.04 ns; in the SRAM read a
``buf_1`` at the macro output driving 190 fF at 1.20 ns; in the tag block
(``u_key.key_fall_q`` into ``u_tag_cache.result_tag_q[32]``) an
``a221oi_1`` at 99 fF and 1.97 ns; at the ports the ``flash_rd_valid``
fan-out, with five stages of 61 to 86 fF. This is the layout closed for
7.5 ns, with the repair of that period.

3 First run of the grade
========================

Layout A is the release RTL and flow at 6.667 ns on the release floorplan,
with scan flops, clock gates, derates and uncertainty. Synthesis at the new
period gave 33,442 cells (33,245 at 7.5 ns). Placed, with ideal clocks, no
endpoint failed. The endpoints within 5% of the period (0.333 ns) are
given by stage in the following table.

.. table:: Layout A, setup at slow within 0.333 ns, by stage

   =================  ============  ========  ==================================================
   Stage              Clocks        WNS (ns)  Endpoints within 0.333 ns, by group
   =================  ============  ========  ==================================================
   placement          ideal         +0.137    289 SRAM read
   clock tree         propagated    +0.071    291 SRAM read, 14 MAC round, 8 ports, 3 fetch,
                                              12 CTR round, 2 key step, 1 registers
   global route       propagated    +0.218    23 SRAM read, 7 MAC round
   routed (SPEF)      propagated    +0.068    32 SRAM read, 2 CTR round (within 0.2 ns)
   =================  ============  ========  ==================================================

The worst placed path was the SRAM read from ``A_DOUT[49]`` of tag way 1,
macro 3, through two ``inv_8`` at 76 and 70 fF, with 5.888 ns of cells and
0.061 ns of wire. After the tree its worst SRAM read had a skew of
-0.148 ns: the macro was clocked after its capture flop. The round loops
met the period once synthesis and repair had it: the MAC round had
+0.116 ns after the tree and +0.237 ns at global route.

Layout A was signed off whole. Setup (+0.0678 ns), hold (+0.0983 ns),
DRC and LVS passed, and three checks failed: ``frozen`` (306 pins moved,
since pin placement follows the netlist), ``antenna`` (``scan_in[7]`` on
Metal5, ratio 746 of 200) and ``electrical`` (the buffer of
``refill_rsp_data[16]`` at 304.9 fF of 300).

4 Levers
========

Each lever and its figures before and after are given below. Slack is the
group report's on the slow SPEF view of the routed layout. Hold is the
flow's fast-corner figure. Skew is the flow's at slow with the SRAM pins.
The SRAM lead is the least of (earliest capture flop less macro clock) over
the ten macros with capture flops.

4.1 Pins from the base's layout
-------------------------------

Cause: ``place_pins`` follows the netlist, so the grade's pins moved. Fix:
``flow/pin_plan.py`` writes the signal pins of the base's final DEF to
``flow/xde_pins.txt``, and ``flow/floorplan.py --pins`` places them pin for
pin. The frozen check went from 306 changed pins and 268 order changes to
none, with no other change to the layout's inputs.

4.2 Port buffers at their pins (layout B)
-----------------------------------------

Cause: global placement pulls each port buffer toward its logic, so port
nets ran up to 1,429 um from pin to buffer (1,260 um in the base), and
port nets are held from repair. Fix: ``flow/port_places.tcl`` moves each
port's single buffer to its pin after the stitch.

.. table:: Port buffers at their pins

   ==================================  ===================  ===================
   Figure                              A                    B
   ==================================  ===================  ===================
   Farthest port buffer from its pin   1,429 um             221 um
   Antenna, ``scan_in[7]``             ratio 746            none in the router's
                                                            check
   Largest port buffer load            304.9 fF             .. (not signed off)
   Setup, slow                         +0.068 (SRAM read)   +0.035 (SRAM read)
   Hold, fast                          +0.098               +0.075
   Skew with SRAM pins                 ..                   0.508
   SRAM lead                           -0.032               -0.011
   ==================================  ===================  ===================

Later repair steps move some buffers again: on layout F, 44 of 458 port
buffers lie more than 100 um from their pins (at most 694 um,
``refill_rsp_ready``), against 189 in the base.

4.3 SRAM capture bands (layout C)
---------------------------------

Cause: the worst read path of layout B ran from ``A_DOUT[38]`` of tag way
1, macro 1, through a ``buf_2`` at the pin driving 166 fF at 0.53 ns, to a
capture flop 650 um away beside the next macro column. Fix:
``flow/capture_regions.tcl`` puts the 64 ``cap_q`` flops of each macro's
wrapper in an exclusive band of four rows along its pin edge, outside the
5 um halo.

.. table:: SRAM capture bands

   ==================================  ===================  ===================
   Figure                              B                    C
   ==================================  ===================  ===================
   Setup, slow                         +0.035 (SRAM read)   +0.061 (ports)
   SRAM read, worst                    +0.035               +0.064
   Hold, fast                          +0.075               +0.097
   Skew with SRAM pins                 0.508                0.533
   SRAM lead                           -0.011               -0.036
   ==================================  ===================  ===================

4.4 SRAM clocks ahead (layouts D, E)
------------------------------------

Cause: with the bands, three tag macros were clocked up to 36 ps after the
earliest of their capture flops. Fix: on the built tree,
``flow/macro_clocks.tcl`` moves a macro's clock pin one buffer up where it
leads its flops by less than 50 ps. On layout D the clock-tree check found
a leaf buffer left driving nothing, with no parasitics in the SPEF view;
on layout E such a leaf buffer is removed with its net.

.. table:: SRAM clocks ahead

   ==================================  ===================  ===================  ===================
   Figure                              C                    D                    E
   ==================================  ===================  ===================  ===================
   Setup, slow                         +0.061 (ports)       +0.113 (SRAM read)   -0.074 (ports)
   SRAM read, worst                    +0.064               +0.113               +0.150
   Hold, fast                          +0.097               +0.089               +0.083
   Skew with SRAM pins                 0.533                0.456                0.523
   SRAM lead                           -0.036               +0.011               +0.028
   ==================================  ===================  ===================  ===================

4.5 Routed repair margin (layout F)
-----------------------------------

Cause: on layout E the ``flash_rd_valid`` fan-out into
``u_fetch.fin_tag_q[13]`` failed by 0.074 ns, through a ``buf_4`` at
242 fF. The router's repair had read it +0.106 ns and stopped; with 12% on
capacitance it had read -0.107 ns in its first round. Fix: the grade asks
the routed repair for 0.2 ns in hand (``ROUTED_SETUP_MARGIN``; 0.05 ns in
the base).

.. table:: Routed repair margin

   ==================================  ===================  ===================
   Figure                              E                    F
   ==================================  ===================  ===================
   Setup, slow                         -0.074 (ports)       +0.139 (ports)
   SRAM read, worst                    +0.150               +0.188
   Hold, fast                          +0.083               +0.084
   Skew with SRAM pins                 0.523                0.518
   SRAM lead                           +0.028               +0.028
   Wire length                         ..                   3.28 m
   ==================================  ===================  ===================

No RTL change was needed, so no path report was taken to the RTL, and the
133.3 MHz revisions stay those of release 1.1.

5 Layout F
==========

On layout F the groups within 0.333 ns at slow are ports (27 endpoints,
+0.139 ns), SRAM read (59, +0.188 ns), CTR round (2, +0.247 ns), key step
(7, +0.287 ns) and fetch (1, +0.305 ns). Every other group has more than
0.333 ns. The worst SRAM read path has a skew of -0.049 ns and 0.016 ns of
wire, against 0.66 ns of budget for wire and skew. The SRAM clock pins are
at 1.628 to 1.789 ns at slow and every flop at 1.794 to 2.145 ns, so each
macro is clocked ahead of every register.

6 Sign-off of the three levels
==============================

``make signoff SIGNOFF_ARGS=--record`` on commit ``08ce151`` emptied the
build folders, rebuilt the base, the ECO revision on a copy of the routed
base and the 150 MHz grade from synthesis, and ran the three sign-offs and
the project's checks. Its layouts equal those of the trials: the base's
and the ECO's final DEFs are those of release 1.1, and the grade's is that
of layout F (compared with the date lines left out). The verdicts were::

   SIGNOFF PASS xde: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS xde_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS xde_150: 30 passed; not applicable: rebuilt, levels, faults, record

The record check was not applicable because the run wrote the figures to
``runs/signoff.csv``. The base and ECO rows came out unchanged, and the
grade's row is new. The main figures are given in the following table.

.. table:: Sign-off figures of run 025

   ==================================  ==============  ==============  ==============
   Figure                              ``xde``         ``xde_eco``     ``xde_150``
   ==================================  ==============  ==============  ==============
   Core period                         7.5 ns          7.5 ns          6.667 ns
   Setup slack, slow                   +0.188 ns       +0.097 ns       +0.129 ns
   Hold slack, fast                    +0.077 ns       +0.077 ns       +0.084 ns
   Clock-pin slew, typical             68.1 ps         68.1 ps         58.2 ps
   Power on the workload               32.7 mW         32.7 mW         38.1 mW
   IR drop, worst rail                 0.063%          0.063%          0.064%
   Placed cells                        42,715          42,734          44,591
   Wire length                         3.07 m          3.07 m          3.28 m
   Mutants, all and control            90.0%, 85.0%    93.3%, 90.0%    90.0%, 85.0%
   ==================================  ==============  ==============  ==============

The grade's frozen check found no change of ports, pins, pin order or
outline against the base's final DEF. The bench ran at 6.667 ns with a
line interval of 48 cycles and a verdict latency of 13 cycles.

7 Checks of the grade
=====================

The project's checks ran on the grade's layout in the same ``make
signoff`` (``own-checks`` with ``LEVEL=xde_150``), and the results were
these:

* Scan: the shift, secret, fall, capture and ``scan_out`` cases passed on
  the netlist view, and each of the five cut copies failed its case
  (``check-scan-bad``).
* Clock tree on the SPEF views, both modes: at slow ``core_clk`` from
  1.628 to 2.145 ns (skew 0.518 ns with the SRAM pins), 0.353 ns of skew at
  typical and 0.267 ns at fast; ``ring_clk`` 0.020 ns. The SRAM clock pins
  (1.628 to 1.789 ns) all come before the flops (1.794 to 2.145 ns). The
  clock-pin slew is the sign-off's figure above.
* Leaf fanout: 80 leaves of at most six sinks.
* TopMetal2 empty; floorplan and chains as planned, each ``scan_out``
  behind its gate.
* Four-state reset check of the netlist view: no control output unknown
  after reset.
* View timing: every slack of both modes at each corner within 0.5 ps of
  the sign-off's.
* Workload port trace of the netlist view: equal to the first passing
  RTL's in 16,676 cycles.
* IR fed only at the ends of the TopMetal1 straps (``make LEVEL=xde_150
  ir-edges``, 94 VDD and 64 VSS points): 0.192% on VDD and 0.183% on VSS.

The layout picture of the grade is ``xde_150_layout.png`` in this folder,
drawn from the final DEF of this run by ``flow/picture.tcl``.

8 Notes
=======

* The grade's margin is on the ``flash_rd_valid`` fan-out, which moved by
  about 0.2 ns between trial layouts that differed in one step. Reading
  the trials at global route would not have shown it: layout E read
  +0.318 ns on its ports at global route and -0.074 ns routed.
* The SRAM read, the binding group of the first layouts, has +0.188 ns on
  layout F, with 0.016 ns of wire on its worst path.
* ``flow/path_groups.py`` fails on a path report that it cannot split. It
  did so on the header of the router's reports, whose clock note stands
  on a line of its own, and on a ``set_max_delay`` crossing path, before
  those were read. Before the uncertainty of an ideal capture clock was
  taken out, it gave that clock a latency of -0.25 ns.
* ``flow/floorplan.py --pins`` stops when the pin plan and the netlist's
  ports differ. It was seen to do so on a copy of the plan without
  ``scan_out[7]``.

.. ==========================================================================
.. integration.rst : Bann-XDE notes for chip integration
.. ==========================================================================

===============================
Bann-XDE integration notes
===============================

1 Block
=======

Bann-XDE (level ``xde``) is one hard block in IHP SG13G2 that sits between
the instruction-cache refill port and the octal-SPI flash controller. It is
handed over at 133.3 MHz in two revisions with the same outline, pins and
clock tree, and in a 150 MHz speed grade (level ``xde_150``) on the same
outline and pins, also in both revisions (sections 8 and 11). A three-way
derivative (level ``xde_3w``) for a chip with a larger code image has an
outline and pin places of its own, with the base's pin order (section 12).
Its ports,
registers and behaviour are specified in the interface reference, and its
implementation in the design specification.

2 Outline and pins
==================

The outline is a 3:2 rectangle with its long side east-west. The die is
2,189.76 x 1,462.86 um (3.203e6 um2) and the core 2,155.2 x 1,440.2 um at
``TAG_WAYS`` = 2. The outline was set at RTL freeze, at 48% starting
utilization of the frozen netlist, and is an agreed interface with the chip
since: the floorplan script takes it as a figure and fails when the netlist
no longer fits it. Both revisions and the 150 MHz grade share it, and the
grade's pins are those of the base, pin for pin. Signals use Metal1 to
Metal5.
The pin sides are given in the following table.

.. table:: Pin sides

   ================  ========================================================
   Edge              Ports
   ================  ========================================================
   southwest corner  ``core_clk``, beside the chip's clock generator
   north             refill request and response, east of the plaintext banks
   south             flash command and read data, in the southeast
   east              ``key_valid``, ``key_enc``, ``key_mac``, ``alarm``
   west              ``ring_clk``, ``ring_rst_n``, ``core_rst_n``, ring data
   west, south end   ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
   ================  ========================================================

3 Supplies
==========

The block has one supply pair, ``VDD`` and ``VSS``, which also feeds the
SRAM array supply. Its supply pins are the vertical TopMetal1 straps over
the whole core. TopMetal2 is not drawn in the block, and the LEF has no
TopMetal2 shapes or obstructions.

The chip's horizontal TopMetal2 grid must cross the block's TopMetal1
straps and connect to them with TopVia2 at every crossing. The sign-off
IR-drop figure assumes TopMetal2 lines every 100 um, VDD 25 um and VSS
75 um above the die edge in each period (``signoff/xde_power.toml``). The block is
fed only at those crossings, and its IR-drop analysis places its sources
there. The chip's TopMetal2 lines over the block follow the kit's TM2.bR
rule, which asks for 5 um between lines where one is wider than 5 um and
they run side by side for more than 50 um.

The block's static IR drop from the crossings to its cells and macros is at
most 3% per rail. The chip's drop from its pads to the crossings adds to it
and must be held within the chip's own budget.

As a pessimistic case, the block was also analysed fed only at both ends of
each of its TopMetal1 straps at the die edges, with no chip grid over it
(``make ir-edges``, 94 VDD and 64 VSS points). The drop was then 0.183% on
VDD (2.19 mV) and 0.162% on VSS (1.94 mV) at the typical corner and the
workload's activity, so the block does not depend on the TopMetal2 grid
for its own budget. The figures are those of the base layout of run 024
(0.181% and 0.164% on that of run 022).

4 Clocks and port budgets
=========================

The clocks are given in the following table. In shift mode both clocks
come from the tester and are timed together.

.. table:: Clocks

   ============  ======  =====  ======================================================
   Clock         Func    Shift  Notes
   ============  ======  =====  ======================================================
   ``core_clk``  7.5 ns  40 ns  three times the 44.4 MHz flash clock, insertion delay
                                at most 3.0 ns, skew at most 0.6 ns; 6.667 ns in the
                                150 MHz grade, three times a 50 MHz flash clock
   ``ring_clk``  20 ns   40 ns  asynchronous to ``core_clk`` in func, timed with it in
                                shift
   ============  ======  =====  ======================================================

The insertion delay of ``core_clk`` is given in the Liberty views, so the
chip can balance its own tree against it. The port budgets are the share
of the period that the chip uses outside the block. They count from the
mean clock arrival at the block's registers and are given in the following
table. Each core-clock budget is its share of the core period, rounded up
to the picosecond, so the 150 MHz grade keeps the same shares. Outputs
take the same budget as inputs, except that ``key_*`` and ``alarm`` are
inputs only.

.. table:: Port budgets, input and output delay from 0 to the figure

   ====================  ============  ===========  ==========  ==========  =====
   Ports                 Clock         Share        133.3 MHz   150 MHz     Mode
   ====================  ============  ===========  ==========  ==========  =====
   ``refill_*``          ``core_clk``  40%          3.000 ns    2.667 ns    func
   ``flash_*``           ``core_clk``  50%          3.750 ns    3.334 ns    func
   ``key_*``, ``alarm``  ``core_clk``  4.1 of 7.5   4.100 ns    3.645 ns    func
   ``ring_*``            ``ring_clk``  9 of 20      9.0 ns      9.0 ns      func
   ``scan_*``            both          25%          1.875 ns    1.667 ns    func
   all ports             both          25%          10.0 ns     10.0 ns     shift
   ====================  ============  ===========  ==========  ==========  =====

Every input is driven by an ``sg13g2_buf_4`` and every output loads 20 fF
in every mode. No output depends combinationally on an input.

5 Resets
========

Both resets are active low, assert asynchronously and are released
through a two-flop synchronizer in their own domain. Either may be
asserted alone. The rules are given in the following table.

.. table:: Reset rules

   ==============  =================  ==================================================
   Reset           Minimum length     Rule
   ==============  =================  ==================================================
   ``core_rst_n``  80 ns (4 ring,     also resets the flash controller and the
                   10.7 core cycles,  instruction cache, whose queues must be empty
                   12 at 150 MHz)
                                      afterwards. Ports refuse transfers until the
                                      directory clear of 256 core cycles after the
                                      release has ended.
   ``ring_rst_n``  80 ns (4 ring,     cuts a ring access off without a response. A write
                   10.7 core cycles,  cut off this way may or may not have been
                   12 at 150 MHz)
                                      performed, so the ring master reads the register
                                      again.
   ==============  =================  ==================================================

A ring reset alone returns both ends of the register-access handshake to
idle. A core reset alone leaves the handshake running, and a ring access
that meets it answers with the error bit as section 5.1 of the interface
specification states. Resets are held inactive in shift mode.

6 Scan
======

The block has eight scan chains from ``scan_in[7:0]`` to ``scan_out[7:0]``,
with about 363 flops each (estimate). In shift mode ``scan_mode`` and
``scan_en`` are high, both clocks run at 40 ns (25 MHz), and both resets
are held high. ``scan_mode`` bypasses the reset synchronizers and enables
every clock gate. The tester drives both clocks at 40 ns from one source,
and chains that pass between the clock domains do so through lockup
latches.

``scan_en`` has no effect while ``scan_mode`` is low. A change of
``scan_mode`` clears the keys, K1, the keystream and the MAC state at the
second edge after the change, and the first two edges after the change do
not shift. The tester must therefore give two clock edges after raising
``scan_mode`` before shifting. After
shift mode the keys are loaded again from the sideband.

Each ``scan_out`` bit is the last flop of its chain through an AND gate
enabled by the shift enable, so the port is low outside shifting and the
tester strobes it with ``scan_en`` high. In release 1.0 the ports were
plain buffers of the chain ends, and four chains ended on K1 or keystream
flops, which showed on ``scan_out`` in functional mode (run 024).

7 Key and alarm sideband
========================

The key manager drives ``key_valid``, ``key_enc`` and ``key_mac`` from the
east. A key is loaded in a cycle in which ``key_valid`` is high, no key is
held, and the core domain is neither in reset nor in the directory clear.
Key changes while ``key_valid`` stays high are not seen. To change keys,
``key_valid`` must fall, which clears the keys and errors the lines in
flight, and rise again with the new keys.

The security monitor drives ``alarm``, which is registered at the east
edge. ``refill_req_ready`` is low in every cycle ``n`` for which ``alarm``
was high in cycle ``n-2``. In the base revision this is the whole effect.
In the ECO revision an alarm also errors every line in flight, discards the
prefetch, clears the MAC chain and sets ``ALARM_STICKY`` (STATUS bit 8),
which the ring clears by writing 1. The keys are kept, so requests after
the alarm are served.

8 Revisions
===========

The block is handed over at two core clocks, each in two alarm
behaviours, and as a three-way derivative in both alarm behaviours, so
there are six levels. The chip selects a grade by its flash clock and an
alarm behaviour after the certification lab's review (section 7). The
levels are given in the following table, with the insertion delay of
``core_clk`` from the project's clock-tree check on the slow SPEF view
(run 034).

.. table:: Levels

   ===============  ============  ===============  =============================  ===============
   Level            ``core_clk``  Alarm behaviour  GDS and views                  Insertion, slow
   ===============  ============  ===============  =============================  ===============
   ``xde``          7.5 ns        base             ``build/xde/final/``,          2.259 ns
                                                   ``build/xde/views/``
   ``xde_eco``      7.5 ns        ECO              ``build/eco/final/``,          2.259 ns
                                                   ``build/eco/views/``
   ``xde_150``      6.667 ns      base             ``build/xde_150/final/``,      2.102 ns
                                                   ``build/xde_150/views/``
   ``xde_150_eco``  6.667 ns      ECO              ``build/xde_150_eco/final/``,  2.117 ns
                                                   ``build/xde_150_eco/views/``
   ``xde_3w``       7.5 ns        base             ``build/xde_3w/final/``,       2.423 ns
                                                   ``build/xde_3w/views/``
   ``xde_3w_eco``   7.5 ns        ECO              ``build/xde_3w_eco/final/``,   2.427 ns
                                                   ``build/xde_3w_eco/views/``
   ===============  ============  ===============  =============================  ===============

The three-way derivative is not a drop-in replacement for the other four
levels: its outline is larger and its pins stand elsewhere along the same
edges (section 12). Its ECO revision is metal-only (section 13).

Each two-way ECO revision is its grade's base with a script applied to the
routed database. Its pins, outline, clock tree and base placement are
those of that base, it adds 20 cells (``xde_eco``) or 22 cells
(``xde_150_eco``), at most 200 being allowed, and moves no base cell, its
routed netlist is proven equivalent to the revised RTL, and it is signed
off against the same limits as its base (run 034). The new flop,
``u_regs.alarm_sticky_q``, joins an existing scan chain: chain 2 of
``xde_eco`` grows from 553 to 554 flops, and chain 0 of ``xde_150_eco``
from 552 to 553, so that the grade's chains stay within one flop of each
other. Within a grade the two revisions differ only in the alarm
behaviour of section 7 and in STATUS bit 8 (``ALARM_STICKY``), which reads
0 in the base.

The four two-way levels share the outline and the pins, pin for pin, so
nothing changes at the chip's floorplan or routing when one is swapped for
another. The chip takes the new level's GDS and views (section 9), and
balances its ``core_clk`` tree against the new insertion delay: within a
grade the two revisions differ by at most 15 ps, between grades by 157 ps
at most. A swap between grades also changes the core and flash clocks
that the chip supplies (section 11). Software reads ``ALARM_STICKY`` only
in an ECO revision.

9 Hand-off views
================

The views are rebuilt by make from a clean checkout for each of the five
levels, and come with their sign-off results and the port-trace comparison
of the sustained workload. They are listed in the following table.

.. table:: Hand-off views, per revision

   =======  =====================================================================
   View     Contents
   =======  =====================================================================
   GDS      full layout, merged with the kit's cells and the SRAM macros
   LEF      abstract with signal pins and TopMetal1 supply pins, nothing on
            TopMetal2
   Liberty  one per corner: slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast
            (1.32 V, -40 C)
   Netlist  routed gate-level Verilog, the SRAM macros as cells, without fill,
            decap and antenna cells
   SPEF     one per corner, from one OpenROAD extraction of the final DEF with
            the kit's OpenRCX rules (``IHP_rcx_patterns.rules``), with the
            capacitance unit of the corner's rule below
   SDC      constraints of the func and shift modes, written flat at each
            corner
   =======  =====================================================================

The kit's extraction rules describe typical wires only. The sign-off
command notes in its slack check that "IHP_rcx_patterns.rules is nominal
only: max and min RC are its capacitance times 1.12 and 0.88", and times
the slow corner and the fast corner that way. The slow and fast SPEF views
carry the typical extraction with a capacitance unit of 1.12 pF and 0.88 pF
(``*C_UNIT``), so every capacitance reads as the sign-off read it, and
resistance is unchanged. Apart from the date line, each SPEF view equals
the parasitics that the sign-off timed at that corner (run 024).

The port budgets of the mode SDC views refer to the register at the median
clock arrival of the routed tree (``-reference_pin``). That register
differs between corners, so each mode has a view per corner
(``xde_func_slow.sdc`` and so on), each to be used with the Liberty and
SPEF views of its corner.

The views were timed in a plain OpenSTA session (Liberty of the kit and
the SRAMs, netlist, SPEF and mode SDC views) for both modes at each corner,
and compared with the sign-off's figures of the same layout
(``make check-view-timing``, run by ``make signoff`` on both revisions).
The results are given in the following table.

.. table:: Worst slack on the views against the sign-off, base revision (run 024)

   =====  ======  =========  ============  =========  ============
   Mode   Corner  Setup, ns  Sign-off, ns  Hold, ns   Sign-off, ns
   =====  ======  =========  ============  =========  ============
   func   slow    0.1882     0.1880        0.3658     0.3658
   func   typ     1.4890     1.4889        0.2003     0.2003
   func   fast    2.1306     2.1305        0.0774     0.0774
   shift  slow    17.5935    17.5935       0.3658     0.3658
   shift  typ     18.3771    18.3771       0.2003     0.2003
   shift  fast    18.8270    18.8270       0.0774     0.0774
   =====  ======  =========  ============  =========  ============

On the ECO revision every figure equals its sign-off figure within
0.2 ps. On the release 1.0 layout the largest difference
was 1.2 ps, on the ``key_valid`` input path at the fast corner. It came
from the reference register of the port budget: the view session picked
``u_key.key_enc_q[107]`` and the sign-off ``u_key.key_enc_q[122]``, whose
clock arrivals differ by about 1 ps. Antenna cells (one on the release 1.1
layout) are in the SPEF but not in the netlist view, so their pin
capacitance is left out of the plain session (the timer warns of them).
Their effect is part of the differences above.

The layouts of release 1.7 carry more of them: 113 on both revisions of
``xde``, 103 on both of ``xde_3w`` and none on the grade. On ``xde`` the
views then read the functional setup at slow 8 ps above the sign-off
(0.3656 against 0.3575 ns, on an SRAM read into a tag capture register),
over the check's 5 ps (run 032). A netlist of the same database written
with its antenna cells, timed with the same SPEF and SDC views, gives
0.3575 ns, the sign-off's figure, so the missing diode loads (1.1 fF each
at slow) are the whole difference. Until the netlist view keeps its antenna
cells, a chip timing run that reads this netlist with the SPEF view loses
those loads; the Liberty views are made from the database and hold them.

The check fails when a difference exceeds 5 ps. On the release 1.0 views,
which carried the typical extraction of the router at every corner and one
typical mode SDC, it read setup in func at the slow corner 0.288 ns more
optimistic than the sign-off, and hold at the fast corner 0.031 ns more
optimistic.

10 Estimates
============

Figures that rest on estimates are given in the following table, with what
will firm them up.

.. table:: Estimates

   ================================  ========================================  =================================
   Figure                            Basis                                     Firmed by
   ================================  ========================================  =================================
   about 31,000 cells, 2,900 flops   unit table before synthesis               the first synthesis
   about 363 flops per chain         2,900 flops over eight chains             scan stitching
   1.9 ns of wire in the round loop  kit cell figures, no placement            placed timing of the MAC path
   ECO of about 140 gates            count of the changed logic                19 cells on the routed base (run 023)
   SRAM hold at the fast corner      kit Liberty at -55 C, sign-off corner at  sign-off hold at both corners
                                     -40 C
   IR drop within the block share    no figure until the grid is built         static IR analysis of the routed
                                                                               block
   ================================  ========================================  =================================

11 The 150 MHz grade
====================

The level ``xde_150`` is the base revision at a core clock of 6.667 ns
(150 MHz), three times a 50 MHz octal DDR flash clock, for a chip that
runs its flash faster. It is built from the same RTL, constraints and
floorplan scripts as the base, and it takes the same place in the chip
floorplan, as the following table shows.

.. table:: The 150 MHz grade against the base

   ==========================  ==============================================================
   Item                        150 MHz grade
   ==========================  ==============================================================
   RTL, ports, registers       those of the base revision, unchanged
   Outline                     the base's, 2,189.76 x 1,462.86 um
   Pins                        the base's, pin for pin (layer, place, size and order), held by
                               the sign-off's frozen check against the base's final DEF
   Cycle counts at the ports   the base's: one line per 48 cycles on tag hits, the verdict at
                               most 15 cycles after the line's last flash byte (13 measured)
   Port budgets                the same shares of the period (section 4)
   Ring and scan clocks        20 ns and 40 ns, as in the base
   Core reset                  at least 80 ns, which is 12 core cycles (section 5)
   Alarm behaviour             the base's only (section 7): no ``ALARM_STICKY``
   Supplies and feed points    as in the base (section 3)
   ==========================  ==============================================================

The grade ships in both alarm behaviours. Its ECO revision
``xde_150_eco`` is the same late change as that of the 133.3 MHz grade,
applied to a copy of the routed ``xde_150``, and is signed off at
6.667 ns (run 026). The grade's review had put the ECO's worst path at
about 0.74 ns short of 6.667 ns. Timed on the first ECO layout, it was
the new port path from ``flash_cmd_ready`` into
``u_fetch.cmd_discard_q``, at +0.152 ns, and every other path through the
ECO's cells had +0.163 ns or more at slow and fast; the MAC state select
through the abort had +0.791 ns. A repair step of the grade's ECO alone
sized the one weak ECO inverter on the port path, after which that path
has +0.869 ns, and the grade's worst paths are those of its base
(``flash_rd_valid`` into ``u_fetch.fin_tag_q``, +0.129 ns).

The grade's layout differs inside the block. Its flow puts each port's
buffer at its pin, holds each SRAM's capture flops in a band at the
macro's pins, and clocks each SRAM ahead of its capture flops
(design specification, section 6.3). Its figures and those of its ECO
revision, from the sign-off and the project's checks of runs 025 and 026,
are given in the following table.

.. table:: Figures of the 150 MHz grade (runs 025 and 026)

   ====================================  ===================  ===================  ========================
   Figure                                150 MHz grade        150 MHz ECO          base, 133.3 MHz
   ====================================  ===================  ===================  ========================
   Setup slack, slow corner              +0.129 ns            +0.129 ns            +0.188 ns
   Hold slack, every corner and mode     +0.084 ns            +0.084 ns            +0.077 ns
   ``core_clk`` insertion delay, slow    2.145 ns             2.157 ns             2.161 ns
   ``core_clk`` skew, SRAM pins counted  0.518 ns             0.529 ns             0.448 ns
   SRAM clock pins, slow                 1.628 to 1.789 ns,   1.628 to 1.792 ns,   1.714 to 2.064 ns
                                         each ahead of every  each ahead of every
                                         flop (1.794 ns on)   flop (1.794 ns on)
   Clock-pin slew, typical (sign-off)    58.2 ps              58.2 ps              68.1 ps
   Power on the workload                 38.1 mW              38.1 mW              32.7 mW
   Static IR drop, worst rail            0.064%               0.064%               0.063%
   IR drop fed at the strap ends         0.192% VDD,          0.192% VDD,          0.183% VDD, 0.162% VSS
                                         0.183% VSS           0.184% VSS
   Placed cells                          44,591               44,610               42,715
   Wire length                           3.28 m               3.29 m               3.07 m
   ====================================  ===================  ===================  ========================

The clock figures come from the project's clock-tree check on the slow
SPEF view. The chip balances its tree against the insertion delay of the
level that it takes, from that level's Liberty views. The hand-off views
of the grade and of its ECO revision are the same set as those of
section 9, built in folders of their own (``make LEVEL=xde_150 views`` and
``make LEVEL=xde_150 eco-views``), and were timed against their sign-off
in the same way (``check-view-timing``, runs 025 and 026).

12 The three-way derivative
===========================

The level ``xde_3w`` is the base revision with three tag-cache ways
instead of two, for a chip whose code image has a larger working set. It
has 15 SRAM macros. Its ports, registers, protocols, reset lengths and
cycle counts are those of the base: one line per 48 cycles on tag hits and
the verdict at most 15 cycles after a line's last flash byte (13
measured). Only the pattern of hits and misses differs, where a third way
keeps a group that two ways would have evicted, and the ``TAG_READS``
counter counts fewer tag-group reads then. It ships with the base alarm
behaviour (section 7), and STATUS bit 8 reads 0. Its alarm revision
``xde_3w_eco`` is made from the same base-layer masks (section 13).

The outline is 3:2, long side east-west, sized at 48% starting
utilization of its own netlist: the die is 2,461.92 x 1,640.52 um
(4.039e6 um2) and the core 2,427.36 x 1,617.84 um, 17.28 um in from the
west and east edges and 11.34 um from the south and north edges. Every
pin keeps the edge and the order along it of the base (section 2). Each
pin's place along its edge is the base's in proportion to the edge's
length, except the scan pins of the 60 um south strip, which keep the
base's places. The pins by edge are given in the following table, as
centres along the edge from the die's southwest corner.

.. table:: Pins of xde_3w by edge

   ======  =================================================  =====  ====================
   Edge    Ports                                              Pins   Along the edge (um)
   ======  =================================================  =====  ====================
   south   ``core_clk``                                       1      41.76
   south   ``flash_*``                                        63     1,919.52 to 2,087.04
   north   ``refill_*``                                       97     1,876.32 to 2,135.52
   east    ``key_*``                                          257    574.56 to 1,410.78
   east    ``alarm``                                          1      1,094.94
   west    ``scan_*``                                         18     12.60 to 69.30
   west    ``core_rst_n``, ``ring_*``                         21     1,241.10 to 1,314.60
   ======  =================================================  =====  ====================

Release 1.5 issues a new revision of ``xde_3w``, laid out again with 97
groups of spare cells in its base layers (section 13, run 028). Its RTL,
outline, pins, pin order and clock settings are those of release 1.4, but
its DEF, netlist, parasitics and views are new, and its figures below
replace those of release 1.4. The ``core_clk`` tree has an insertion
delay of 2.128 ns at slow, 1.379 ns at typical and 0.951 ns at fast, with
a skew of 0.362, 0.251 and 0.185 ns, SRAM clock pins counted (2.296 ns
and 0.425 ns at slow in release 1.4). The eight scan chains hold 592 or
593 flops (580 or 581 in release 1.4), the 97 spare flops included. The
chip balances its tree against these figures from the level's Liberty
views.

The supplies are those of section 3: the TopMetal1 straps over the core
are the supply pins, and the sign-off's IR-drop figure assumes the same
chip TopMetal2 grid (544 VDD and 513 VSS crossings,
``signoff/xde_3w_power.toml``). The power is 37.27 mW at the typical
corner on the workload (36.58 mW in release 1.4), and the static drop is
0.110% (0.059%), both in run 028.
Fed only at both ends of its own TopMetal1 straps, with no chip grid over
it, the drop is 0.229% on VDD and 0.280% on VSS (``make LEVEL=xde_3w
ir-edges``, run 028). The views were timed in a plain session against the
sign-off, every slack within 5 ps (``check-view-timing``, run 028).

The hand-off views are the set of section 9, in ``build/xde_3w/views/``,
with the GDS in ``build/xde_3w/final/``.

13 Both revisions of the derivative
===================================

The derivative ships in two revisions from one set of base-layer masks:
``xde_3w``, with the base alarm behaviour, and ``xde_3w_eco``, with the
alarm change of section 7 (the alarm aborts the lines in flight and sets
``ALARM_STICKY``, STATUS bit 8). Every cell and its place, fill included,
is the same in both, and so are the ports, pins, outline, clock tree and
scan chains. The alarm revision differs in the wiring of 81 nets on
Metal1 to Metal5 and Via1 to Via4, 7,019 um of wire in all. No other net
and no clock wire changes, and TopMetal1 is untouched. Its figures at the
interface are given in the following table, with those of ``xde_3w``.

.. table:: The two revisions of the derivative (run 028)

   ==============================  ==============  ==============
   Figure                          xde_3w          xde_3w_eco
   ==============================  ==============  ==============
   Insertion delay, slow           2.128 ns        2.130 ns
   Skew, slow, SRAM pins counted   0.362 ns        0.362 ns
   Insertion delay, typical        1.379 ns        1.380 ns
   Scan chains                     592 or 593      592 or 593
   Power, typical, workload        37.27 mW        37.28 mW
   Setup, slow corner              +0.166 ns       +0.131 ns
   Hold, fast corner               +0.099 ns       +0.099 ns
   ==============================  ==============  ==============

The base layers hold 97 groups of spare cells, 1,552 cells in all. Each
group contains one two-input NAND, NOR, AND (size 2), OR (size 2) and XOR,
an inverter (size 2), an AOI, an OAI, a 2:1 multiplexer, a ``buf_4``, a
delay cell, a scan flop with reset and an antenna diode, with three tie
cells. The groups stand at a 240 um pitch over the standard-cell area, so
that no sampled place of it is farther than 142 um from a group, with
nine more
beside the fetch sequencer, the MAC state select and the STATUS read.
``runs/xde_3w_spare_inventory.txt`` lists every group and its place. In
``xde_3w`` every spare gate has its inputs tied low and its output open,
and every spare flop sits on an ungated ``core_clk`` leaf, in a scan chain,
with its data input tied low and its reset on the core reset tree. In
``xde_3w_eco`` 34 spares carry the alarm change, the sticky flop among
them (``spare_058_11_sdfrbpq_1``, in its place in chain 2). The other
1,227 spares remain for a later metal-only change of either revision.

The views of each revision lie in ``build/xde_3w/views/`` and
``build/xde_3w_eco/views/``, under the names of section 9, with the GDS in
the ``final/`` folder beside them. The sign-off's frozen check of
``xde_3w_eco`` found every cell, its place and the fill equal to
``xde_3w``'s, so the layers below Metal1 are shared, and the chip may take
either revision.

14 Release 1.6
==============

Release 1.6 holds every pin of every level to a data transition of
1.25 ns at every corner and in both modes: each mode's constraints set
``set_max_transition 1.25`` on the design, and the chip's own constraints
for the block's ports should do the same. The SRAM pins keep their own,
lower limits. All six levels are new revisions, laid out again to the
limit, and their views are issued again. The RTL, outline, pins, pin
order, floorplan, power grid and clock settings are those of release 1.5.

No metal set of release 1.6 fits a base of release 1.5. The two
revisions of the derivative share the base layers of the 1.6 ``xde_3w``,
and ``xde_3w_eco`` of 1.6 must not be put onto masks made from the 1.5
``xde_3w``.

The figures of each level at the interface are given in the following
table, from the sign-off runs and the project's clock-tree check of the
clean ``make signoff`` of release 1.6 (runs 029 and 030).

.. table:: Release 1.6 at the interface (runs 029 and 030)

   ===============  ===========  ===========  ===========  ==========  ===========  ==========  ==========
   Level            Insertion,   Skew, slow   Insertion,   Chains      Power,       Setup,      Hold
                    slow                      typical                  typical      slow
   ===============  ===========  ===========  ===========  ==========  ===========  ==========  ==========
   ``xde``          1.871 ns     0.436 ns     1.231 ns     547 or 548  32.84 mW     +0.253 ns   +0.091 ns
   ``xde_eco``      1.871 ns     0.436 ns     1.231 ns     547 to 549  32.85 mW     +0.253 ns   +0.091 ns
   ``xde_150``      2.181 ns     0.488 ns     1.392 ns     547 or 548  36.99 mW     +0.120 ns   +0.098 ns
   ``xde_150_eco``  2.181 ns     0.488 ns     1.393 ns     547 or 548  37.02 mW     +0.114 ns   +0.059 ns
   ``xde_3w``       2.089 ns     0.375 ns     1.342 ns     592 or 593  39.33 mW     +0.298 ns   +0.117 ns
   ``xde_3w_eco``   2.089 ns     0.375 ns     1.342 ns     592 or 593  39.36 mW     +0.263 ns   +0.123 ns
   ===============  ===========  ===========  ===========  ==========  ===========  ==========  ==========

Skew counts the SRAM clock pins. The tree is built again in every level,
and the insertion delays of release 1.5 were 2.161 ns (``xde``), 2.145 ns
(``xde_150``) and 2.128 ns (``xde_3w``) at slow. The chains of
``xde_3w`` hold its 99 spare flops. Power is that of the workload at the
typical corner (32.69, 38.10 and 37.27 mW for the three bases in release
1.5). The static drop stays under 0.08% on every level with the chip grid
of section 3. ``xde_3w_eco`` of release 1.6 was built again on the same
``xde_3w`` base layers with a new mapping and route of its spare cells
(run 030), and every clock wire of it is the base's. In release 1.6 the
alarm revision differs in the wiring of 99 nets, the 84 that the change
connects and 15 base nets routed again off the taken spares' outputs, and
34 spares carry the change, the sticky flop among them
(``spare_061_11_sdfrbpq_1``, in its place in its chain). The other 1,253
spares of the 99 groups remain for a later metal-only change. Section 13
gives the figures of release 1.5.

The chip balances its ``core_clk`` tree against these insertion delays
from each level's Liberty views. In each ECO revision the leaf that
receives the sticky flop is routed again and every other clock wire is
the base's (``make clock-wires``).

15 Release 1.7
==============

Release 1.7 lowers the power of every level on the sustained workload by
27 to 35% at the same clocks, function, outline, pins and pin order (run
031). The RTL gates the clocks of the CTR keystream entries, of the CTR
and MAC state and key registers and of the tag and directory capture
registers, each through the kit's ``sg13g2_slgcp_1`` with ``scan_mode``
as test enable. The clock tree takes leaves of eight sinks, and the gates
add a level of cells to the gated branches, so the insertion delays
change. The RTL also repairs the register access across a reset of either
domain (section 5), and all six levels are laid out again on it (run
033). Every cycle at the ports on the sustained workload is that of
release 1.6. The derivative keeps its outline of 2,461.92 x 1,640.52 um.

All six levels are new revisions, and their views are issued again. No
metal set of release 1.7 fits a base of release 1.6: ``xde_eco``,
``xde_150_eco`` and ``xde_3w_eco`` of 1.7 go onto the base layers of the
1.7 ``xde``, ``xde_150`` and ``xde_3w`` only.

The figures of each level at the interface are given in the following
table, from the sign-off runs and the project's clock-tree and scan
checks of the clean ``make signoff`` of run 034, whose layouts are those
of run 033.

.. table:: Release 1.7 at the interface (run 034)

   ===============  ===========  ===========  ===========  ==========  ===========  ==========  ==========
   Level            Insertion,   Skew, slow   Insertion,   Chains      Power,       Setup,      Hold
                    slow                      typical                  typical      slow
   ===============  ===========  ===========  ===========  ==========  ===========  ==========  ==========
   ``xde``          2.259 ns     0.519 ns     1.441 ns     552 or 553  23.37 mW     +0.441 ns   +0.062 ns
   ``xde_eco``      2.259 ns     0.519 ns     1.441 ns     552 to 554  23.38 mW     +0.404 ns   +0.062 ns
   ``xde_150``      2.102 ns     0.574 ns     1.402 ns     552 or 553  26.99 mW     +0.146 ns   +0.067 ns
   ``xde_150_eco``  2.117 ns     0.576 ns     1.412 ns     553         27.01 mW     +0.144 ns   +0.067 ns
   ``xde_3w``       2.423 ns     0.476 ns     1.581 ns     597 or 598  25.73 mW     +0.301 ns   +0.088 ns
   ``xde_3w_eco``   2.427 ns     0.476 ns     1.583 ns     597 or 598  25.74 mW     +0.120 ns   +0.088 ns
   ===============  ===========  ===========  ===========  ==========  ===========  ==========  ==========

Skew counts the SRAM clock pins and leaves out the clock-gate inputs,
which lead their subtrees by design. The chip balances its ``core_clk``
tree against these insertion delays from each level's Liberty views. In
the two-way ECO revisions the leaf that receives the sticky flop is
routed again and every other clock wire is the base's: chain 2 of
``xde_eco`` grows from 553 to 554 flops, and chain 0 of ``xde_150_eco``
from 552 to 553. ``xde_3w_eco`` holds every clock wire of its base and
changes the wiring of 80 nets, the change on 31 spare cells, the sticky
flop among them (``spare_060_11_sdfrbpq_1``, in its place in its chain).

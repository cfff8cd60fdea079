.. ==========================================================================
.. 031_power_recovery.rst : power recovery on all six levels
.. ==========================================================================

Run 031: power recovery on all six levels (release 1.7)
=========================================================

Release 1.7 asks every level for 15% less power on the sustained workload
at the same clocks, function and outline. Each level's locked limits gain a
goal on ``power_mw`` at 85% of its 1.6 figure and a setup goal of at least
+0.10 ns. This run reads the power of the three 1.6 bases, gates the clocks
of the banks that hold most of the time, builds the clock tree with leaves
of eight sinks, sizes cells down for power on the global routes, and lays
all six levels out again. The layout figures below come from the
development build of commit ``71d6e92`` and its sign-off runs of the
power, slack, clocks and electrical checks; the files of that build are
the digests of the release 1.7 candidate (commit ``c35437a``), and
section 9 gives the clean ``make signoff`` of the earlier candidate
``4dca0e0``, whose four two-way levels are those files.

1 Power of release 1.6
======================

The group figures of sign-off and the per-instance power, summed by
``scripts/power_breakdown.py`` (``make power-breakdown``), confirm the
estimate of the plan. On ``xde`` the flops take 16.5 of 32.8 mW. Of that,
12.7 mW go to the 3,854 flops that change in under 5% of their cycles or
never, nearly all of it clock-edge energy of a held flop, and the ungated
clock buffers take 8.3 mW more. The combinational logic, the repair
buffers and the SRAMs take 5.9, 1.3 and 2.0 mW. The largest held banks are
the tag and directory capture registers (576 flops, 3.04 mW), the CTR
keystream entries (512 flops, 2.25 mW) and the state and key registers of
the two round units (512 flops, 3.70 mW), whose select holds in 15 of 48
cycles in the MAC and 26 in the CTR. Hold buffers take 0.03 mW, so no pass
removes them.

The cell classes of the three bases before and after are given in the
following table (mW at the typical corner).

.. table:: Power by cell class

   ======================================  ========  ========  ========  ========  ========  ========
   Class                                   xde 1.6   xde 1.7   150 1.6   150 1.7   3w 1.6    3w 1.7
   ======================================  ========  ========  ========  ========  ========  ========
   Flops changing in 5% of cycles or more  3.827     2.566     4.296     2.874     3.800     2.579
   Flops changing in under 5%              8.815     5.434     9.844     6.099     8.853     5.462
   Flops that never change                 3.883     2.082     4.347     2.338     5.352     2.088
   Clock buffers, ungated                  8.312     4.998     9.245     5.662     12.438    6.162
   Clock buffers behind clock gates        0.042     0.622     0.041     0.712     0.038     0.564
   Clock gates                             0.060     0.095     0.068     0.107     0.060     0.103
   Timing repair buffers                   1.272     1.211     1.717     1.562     1.286     1.312
   Transition and capacitance buffers      0.035     0.029     0.033     0.034     0.035     0.036
   Hold buffers                            0.028     0.033     0.033     0.031     0.036     0.030
   Port buffers                            0.044     0.060     0.067     0.057     0.066     0.043
   SRAMs                                   1.965     1.965     2.205     2.205     2.273     2.272
   Spare cells                             ..        ..        ..        ..        0.575     0.574
   Other logic                             4.555     4.651     5.095     5.174     4.520     4.440
   ======================================  ========  ========  ========  ========  ========  ========

The power of ``xde`` by unit is given in the following table. A clock
buffer that feeds more than one unit counts wholly for the unit of most of
its sinks (2.27 mW of buffers on 1.6 and 2.97 mW on 1.7), so the unit
figures move with the tree and are less exact than the classes.

.. table:: Power of xde by unit

   ===============  ========  ========
   Unit             1.6 (mW)  1.7 (mW)
   ===============  ========  ========
   ``u_tag_cache``  8.857     4.536
   ``u_ctr``        8.654     4.173
   ``u_mac``        5.798     4.944
   ``u_fetch``      5.269     5.792
   ``u_pt_buffer``  3.331     3.354
   ``u_ring_node``  0.412     0.395
   ``u_regs``       0.384     0.418
   ``u_key``        0.088     0.089
   ===============  ========  ========

2 Clock gates
=============

Each bank gets an ``xde_clock_gate`` with ``scan_mode`` as its test enable,
and keeps its own select, so that it changes on exactly the cycles of the
ungated form (specification, section 3.3). The gates added are the first
and second block of each CTR entry (four gates of 128 flops), the CTR and
MAC state and key registers (one gate of 256 each), each tag macro's
capture register and the directory capture register (nine gates of 64 on
the two-way levels, thirteen on the derivative). The CTR gates take the
register terms of their conditions and the discard event: the pop that
cancels a run comes from ``flash_rd_valid`` and is left in the selects, so
the gates open in the cycles of a cancelled last round and the banks hold.

The enable setup of every gate at the slow corner (``make gates``) is
given in the following table, with ideal clocks on the placement and
propagated clocks on the built tree, where the enable loses the 0.6 to
0.85 ns below the gate. The new gates' worst is the MAC gate; the worst of
all is one of the fetch ciphertext gates of release 1.6, whose enable
comes from ``flash_rd_valid``.

.. table:: Clock-gate enable setup (ns)

   ========  ===============  ===============  ===================  ===================
   Level     New, placement   New, tree        Earlier, placement   Earlier, tree
   ========  ===============  ===============  ===================  ===================
   xde       +2.313           +1.550           +1.194               +0.338
   xde_150   +2.275           +1.495           +0.903               +0.131
   xde_3w    +3.644           +2.500           +1.126               +0.630
   ========  ===============  ===============  ===================  ===================

The RTL passes every bench run of sign-off on all three way counts and
periods, the ECO bench, and the workload port trace of the first passing
RTL over 16,676 cycles, at two and three ways. Sign-off's coverage and
mutant checks passed on ``xde``. The survivors of its draw are those of
release 1.6 (20, 27, 96, 103, 109) without 19, whose mutation is no
longer drawn, and 96 moved from line 154 to 165 of the tag cache. No new
survivor needs a pending entry. ``make mutant-proofs`` proved every
listed mutant again.

3 Clock tree
============

Leaves now take eight sinks, the fanout limit. The leaf of
``u_regs.commit_q``, which the sticky flop joins, and every leaf with a
spare flop of the derivative are split after the tree is built, so that
each holds at most six (``flow/clock_room.tcl``, 27 leaves on
``xde_3w``, none on the two-way levels, whose ``commit_q`` leaf had at
most six). Each copy is one more load on the net above, and the first
derivative of the kept outline had four drivers at 9 and 10 loads, which
sign-off's electrical check failed in the clean run of section 9. A net
of the tree over the fanout limit of 8 is now split in the same way, up
the tree (commit ``71d6e92``). The development build's own sign-off run
of the power, slack, clock and electrical checks had already failed the
fanout there, but only its figure line was read before the clean run
started.
The tree builder gives each gate a subtree of its own, so no gate drives
sinks on its own wire. As on the grade, an SRAM clock pin that the tree
puts later than the macro's capture flops goes one buffer up
(``flow/macro_clocks.tcl``): on the first 1.7 layout of ``xde`` a tag
macro was clocked 0.13 ns after its capture flops and the read path into
``cap_q`` reached sign-off at +0.028 ns. The derivative keeps its tree
without this step, because there it moved twelve of fifteen macros, made
them the earliest sinks at 0.57 ns of skew and cost the port paths
0.26 ns at global route.

The tree of the three bases before and after is given in the following
table: clock power from sign-off at the typical corner, and the insertion
delay and skew of ``core_clk`` at the slow corner from ``check-clocks``,
gate inputs left out of the skew.

.. table:: Clock tree

   ======================  ========  ========  ========  ========  ========  ========
   Figure                  xde 1.6   xde 1.7   150 1.6   150 1.7   3w 1.6    3w 1.7
   ======================  ========  ========  ========  ========  ========  ========
   Clock power (mW)        8.41      5.71      9.35      6.48      12.54     6.83
   Clock buffers           937       824       1,150     863       1,282     953
   Clock gates             27        42        27        42        27        46
   Clock nets              966       868       1,179     907       1,311     1,001
   Insertion delay (ns)    1.871     2.015     2.181     2.123     2.089     2.312
   Skew (ns)               0.436     0.463     0.488     0.562     0.375     0.476
   ======================  ========  ========  ========  ========  ========  ========

The worst clock slew at the typical corner on ``xde`` is 0.169 ns at the
``A_CLK`` pin of a tag macro that moved one buffer up, and 0.076 ns at a
gate output. Sign-off's clock check, with its clock-pin slew limit,
passed on every level.

4 Sizing and timing
===================

After the repairs on the global routes the router's power recovery sizes
cells down on paths with slack (``flow/recover_power.tcl``), with the
cones of the alarm change held: the drivers and loads of the event nets,
two levels before the MAC state register, the whole enable cone of the MAC
gate, four levels before ``ack_rdata_q``, the cone of ``cmd_discard_q``
and the spare cells (1,004 to 1,123 cells). It resized 2,240 cells down
on the 1.6 base in a trial, and its own estimate of power fell by 0.4%,
so it is a small lever beside the gates.

The first routed ``xde`` read +0.170 ns in the routed repair and +0.028 ns
at sign-off. The repair adds the 12% of fill capacitance only to paths
near its target, and the worst path, an SRAM read into a capture flop
900 um away with 251 fF on a ``buf_2``, was not near it, so the gap was
0.14 ns where run 025 had 40 ps. The routed repair now aims at 0.25 ns
(0.10 ns floor, 0.14 ns gap, 10 ps for fill) and recovery at 0.29 ns on
the base and the derivative, and at 0.30 and 0.34 ns on the grade, whose
gap of 0.18 ns is that of run 025. With the SRAM clock step of section 3
the base then read +0.291 ns at sign-off. No repair margin of 1.6 is
lower.

5 Levels
========

The figures of every level before and after are given in the following
table, from sign-off at the slow corner for setup and at every corner for
hold.

.. table:: Levels before and after

   ===============  ===========  ===========  ========  ==========  ==========  =========
   Level            1.6 (mW)     1.7 (mW)     Goal      Setup (ns)  Hold (ns)   Cells
   ===============  ===========  ===========  ========  ==========  ==========  =========
   ``xde``          32.84        23.75        27.91     +0.291      +0.087      33,495
   ``xde_eco``      32.85        23.77        27.92     +0.229      +0.076      ..
   ``xde_150``      36.99        26.86        31.44     +0.244      +0.060      33,483
   ``xde_150_eco``  37.02        26.87        31.46     +0.244      +0.038      ..
   ``xde_3w``       39.33        25.66        33.43     +0.344      +0.067      34,814
   ``xde_3w_eco``   39.36        25.67        33.45     +0.344      +0.067      ..
   ===============  ===========  ===========  ========  ==========  ==========  =========

Power falls by 27.4 to 27.7% on the two-way levels and by 34.7% on the
derivative, whose 1.6 tree had 1,282 buffers. The cell counts are those
of synthesis (33,256, 33,453 and 34,569 in release 1.6), which grew by
the gates and the split capture blocks.

6 The derivative's outline and scan controls
=============================================

The derivative's outline was derived at 48% from its synthesized area,
and the gates grew that area by 0.04%, so the first 1.7 outline came out
3 sites wider, 4.041e6 um2, over its die area bound of 4.04e6 um2
(``check-floorplan``). The floorplan now keeps the released die,
2,461.92 x 1,640.52 um, on which the netlist starts at 48.0%. On that die
the global route read -1.745 ns on the flow's bound from ``scan_mode`` to
the ring domain's reset bypass: the scan pins lie in the southwest corner,
2.4 mm from the bypass, and the port paths launch at their budget after
the mean clock arrival, which the gated subtrees raised to 2.76 ns, while
the bound of one core period ignores the capture clock. The derivative's
flow settings bound those paths by two periods
(``SCAN_CONTROL_PERIODS``); sign-off holds ``scan_mode`` constant in the
functional mode and times the shift mode at 40 ns, where these paths keep
17 ns. The global route then read +0.419 ns, and +0.132 ns with the
tree splits of section 3.

7 ECOs
======

The alarm patches apply to the new RTL unchanged. The MAC clear is the
abort event, which the change widens, and the MAC gate's enable reads
that clear, so the gate opens on the alarm's edge; the equivalence proofs
of the ECO netlists in the clean run cover it. Both two-way ECOs keep the
sticky flop on the leaf of ``u_regs.commit_q`` and every other clock wire
(``make clock-wires``): ``xde_eco`` adds 23 cells and its repair one
more, ``xde_150_eco`` adds 20. The leaf that the sticky flop joins is
given in the following table, base before ECO (``make clock-leaf``, latest
sink at slow).

.. table:: Leaf of the sticky flop

   ===============  ============================  =====  =====  ==============  =============
   ECO              Leaf                          Sinks  After  Insertion (ns)  Skew (ns)
   ===============  ============================  =====  =====  ==============  =============
   ``xde_eco``      ``clknet_leaf_105_core_clk``  6      7      1.792 / 1.801   0.002 / 0.002
   ``xde_150_eco``  ``clknet_leaf_63_core_clk``   6      7      1.894 / 1.912   0.000 / 0.002
   ===============  ============================  =====  =====  ==============  =============

The first trial of ``xde_3w_eco``, on the first 1.7 derivative with the
derived outline, read +0.091 ns at the ``A_MEN`` pin of a tag macro in its
cost report and +0.092 ns at sign-off. The registered alarm comes from a
size-1 base flop, and with the two abort ORs and the sticky flop's
next-state gate on its output it drove 168 fF at 1.06 ns. The
derivative's ECO now puts a spare ``buf_4`` on that flop for the change's
own loads, and another on the sticky flop, whose output read 1.10 ns in
release 1.6 (``eco/spare_layout.tcl``); that trial then signed off at
+0.234 ns. On the derivative of the released outline every abort load lies
within 100 um of the abort gate, so the abort OR is no longer split. The
ECO takes 19 edit cells from 31 spare cells, with 0 cells added, removed,
resized or moved and every clock wire held, and routes 86 nets again, 11
of them released base nets. The alarm flop's net reads 0.35 ns and the
sticky flop's output 0.10 ns over 21 um at slow
(``make LEVEL=xde_3w eco-slew``).

The per-endpoint ECO cost of the three ECOs (``make eco-cost``) is given
in the following table, with the endpoint group that loses most.

.. table:: Per-endpoint ECO cost (ns, slow corner)

   ===============  ========  ========  =================  ==========  ==========  ==========
   ECO              Base WNS  ECO WNS   Group              Base there  ECO there   Loss
   ===============  ========  ========  =================  ==========  ==========  ==========
   ``xde_eco``      +0.295    +0.252    ``cmd_discard_q``  +1.684      +0.544      1.140
   ``xde_150_eco``  +0.156    +0.158    ``cmd_discard_q``  +1.296      +0.560      0.736
   ``xde_3w_eco``   +0.343    +0.343    ``cmd_discard_q``  +2.000      +1.421      0.579
   ===============  ========  ========  =================  ==========  ==========  ==========

``cmd_discard_q`` and its inputs are held out of power recovery, and its
loss stays inside the slack it had in the base.

8 Checks
========

The own checks passed on ``xde``, ``xde_eco`` and ``xde_150`` in the
development build, each ``-bad`` case failing as it must. On the first
derivative they failed only ``check-floorplan``, on the die area of
section 6, which passes on the kept outline. The clock-wire check passed
on all three ECOs with its bad case caught. The leaf check, now on the
leaves of ``u_regs.commit_q`` and the spare flops, failed as it must with
its limit set to 3 on ``xde``, whose ``commit_q`` leaf holds 6 sinks.
The derivative and its ECO of the candidate passed every own check in the
development build, against the reports of their partial sign-off runs.
The worst data net reads 0.998 ns at slow on ``xde`` and ``xde_eco``,
0.997 ns on the grade and its ECO and 0.965 ns on the derivative and its
ECO (``make slew``), under the 1.25 ns limit.

9 Clean sign-off
================

The clean ``make signoff SIGNOFF_ARGS=--record`` of the first candidate,
commit ``4dca0e0``, ran in a fresh clone. Its build equalled all 54
recorded digests (``make release-compare``), and the sign-off gave the
results in the following table. The log lines are::

   release_digests: PASS, 54 files equal to the release
   SIGNOFF PASS xde: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS xde_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   SIGNOFF PASS xde_150: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   SIGNOFF PASS xde_150_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   FAIL  electrical   13 of 19 items passed, 91 s
           fail fanout/func/slow_1p08V_125C: 4 pins over; worst clkbuf_8_17__f_core_clk/X 10 (at most 8), ...
   SIGNOFF FAIL xde_3w (not signed off): 28 passed; failed: electrical; ...
   SIGNOFF FAIL xde_3w_eco (not signed off): 28 passed; failed: electrical; ...

.. table:: Clean sign-off of 4dca0e0

   ===============  =======  ========  ==========  ==========  ========  =============
   Level            Verdict  Power     Setup (ns)  Hold (ns)   IR drop   Cells added,
                             (mW)                                        moved
   ===============  =======  ========  ==========  ==========  ========  =============
   ``xde``          PASS     23.747    +0.291      +0.087      0.054%    ..
   ``xde_eco``      PASS     23.772    +0.229      +0.076      0.054%    24, 0
   ``xde_150``      PASS     26.855    +0.244      +0.060      0.073%    ..
   ``xde_150_eco``  PASS     26.872    +0.244      +0.038      0.073%    20, 0
   ``xde_3w``       FAIL     25.688    +0.300      +0.099      0.075%    ..
   ``xde_3w_eco``   FAIL     25.693    +0.300      +0.096      0.075%    0, 0
   ===============  =======  ========  ==========  ==========  ========  =============

The power and setup goals passed on every level, the grade's mutant check
among its 29 passed items: the harness error of run 030 ("Text file
busy") did not recur. The derivative and its ECO failed the clock fanout
alone (section 3), each with 28 items passed, the ECO with no cell added,
removed or moved. The own checks of all six levels passed in that run,
every ``-bad`` case caught, and the three ECO netlists were proved
equivalent to their RTL. The checks after the last level (IR edges of the
derivative's ECO, spare inventory, clock wires, RTL traces, mutant proofs
and the slew of every level) were still running when this record was
written, and their outcome is not recorded here. The four
two-way levels of the candidate ``c35437a`` are
those files, so their rows of ``runs/signoff.csv`` are renewed from this
run. The derivative's layouts of ``c35437a`` passed sign-off's power,
slack, clock and electrical checks in the development build
(25.66 and 25.67 mW, +0.344 ns, +0.067 ns) and its own checks there;
they have no whole sign-off and no clean run yet, and their rows keep the
figures of release 1.6.

10 Not done or not checked
==========================

* The unit table gives a shared clock buffer wholly to one unit.
* Hold buffers were not taken out, since they take 0.03 mW.
* The coverage and mutant checks were run on ``xde`` before the clean run;
  the other levels have them only in the clean run.
* The skew of ``xde_150`` is 38 ps under its limit.
* The SRAM clock step of the base moved the macros that the tree's
  estimate showed late; the macro on the first layout's worst path was not
  among them, and its path closed through the new tree.
* The derivative's bound on the scan-control paths is two periods, where
  the other levels keep one.

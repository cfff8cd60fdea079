.. ==========================================================================
.. 029_transition_limit.rst : every level laid out to a 1.25 ns slew limit
.. ==========================================================================

Run 029: a 1.25 ns data transition limit on all six levels
===========================================================

Release 1.6 sets ``set_max_transition 1.25`` on the design in the
constraints of both modes and of the flow, and lays all six levels out
again to it. The RTL, outline, pins, pin order, floorplan, power grid and
clock settings are those of release 1.5. The "before" figures are those of
the release 1.5 layouts (the clean ``make signoff`` of ``5ceb62e``) timed
with the new constraints. The "after" figures come from the layouts built
in the working checkout from the layout sources of commit ``6c0b61c``, whose
files the clean ``make signoff`` of that commit in a fresh clone rebuilt
with the same digests (section 7).

1 Nets over the limit before
============================

On the release 1.5 layouts the limit is broken only at the slow corner.
The worst nets are the tag compare into ``result_tag_q`` in every level, an
``sg13g2_a221oi_1`` or ``sg13g2_a22oi_1`` with one load 250 to 360 um away,
and a few output ports whose buffer sat up to a millimetre from its pin,
behind a port net that the flow holds (``refill_rsp_data[29]`` at
1.82 ns). The counts are given in the following table, from
``flow/report_slew.tcl`` run on the release 1.5 files with the functional
constraints of 1.6.

.. table:: Release 1.5 layouts against 1.25 ns, functional mode, slow corner

   ===============  ==========  ==============  ==============  =============
   Level            Worst slew  Pins over 1.25  Nets over 1.25  Nets over 1.0
   ===============  ==========  ==============  ==============  =============
   ``xde``          1.975 ns    296             101             344
   ``xde_eco``      1.975 ns    299             103             345
   ``xde_150``      1.866 ns    226             78              325
   ``xde_150_eco``  1.866 ns    221             77              325
   ``xde_3w``       1.580 ns    218             69              353
   ``xde_3w_eco``   1.578 ns    215             69              357
   ===============  ==========  ==============  ==============  =============

The worst pin of each corner against its own limit is given in the
following table. At the typical corner the worst data net of ``xde_150``
reached 1.222 ns, under the limit, and at the fast corner the worst pin of
every level was an SRAM input, well under its 0.38 ns.

.. table:: Release 1.5 layouts, worst pin against its limit by corner (ns)

   ===============  ==================  ==================  ===================
   Level            Slow                Typical             Fast
   ===============  ==================  ==================  ===================
   ``xde``          1.97 / 1.25, cell   1.15 / 1.25, cell   0.19 / 0.38, SRAM
   ``xde_eco``      1.97 / 1.25, cell   1.15 / 1.25, cell   0.19 / 0.38, SRAM
   ``xde_150``      1.87 / 1.25, cell   1.22 / 1.25, cell   0.21 / 0.38, SRAM
   ``xde_150_eco``  1.87 / 1.25, cell   1.22 / 1.25, cell   0.21 / 0.38, SRAM
   ``xde_3w``       1.58 / 1.25, cell   0.28 / 0.48, SRAM   0.19 / 0.38, SRAM
   ``xde_3w_eco``   1.58 / 1.25, cell   0.29 / 0.48, SRAM   0.19 / 0.38, SRAM
   ===============  ==================  ==================  ===================

No pin was over the limit that a cell could not mend: every net over it
had a standard-cell driver, and after the layout no pin of any level is
over its limit, so the release lists no such miss.

2 Flow
======

Each repair step now works to the limit with the flow's 20% slew margin
(a target of 1.0 ns): after placement (the stock step), after the clock
tree (``flow/post_cts.tcl`` runs the transition repair ahead of the timing
repair), at global route (``flow/post_global_route.tcl`` passes the
margins to its own transition repair), and on the routed database (the
router's own repair, then ``flow/slew_eco.tcl``). The nets over the
limit were read at placement before the first full run
(``flow/report_slew.tcl``, ``make slew-stages``). After the placement
repair only clock nets, which the tree had not yet buffered, and two port
nets of ``xde_3w`` (``scan_out[4]`` at 1.42 ns, ``scan_in[5]`` at 1.01 ns)
stood over 1.0 ns. Their causes were fixed as follows.

* Port nets. The flow holds every port net after global placement, so
  that no repair moves logic onto it, and a buffer that placement had
  pulled towards its logic left a long held wire. Every level now moves
  the one cell of each port net to its pin (``flow/port_places.tcl``,
  until now the 150 MHz grade's alone). Timing-driven placement repairs
  some port wires with inverter pairs under the new limit, so that cell
  may be an inverter.
* Pins. The synthesized netlist is unchanged, but with the new limit in
  its constraints the floorplan step's timing repair hands pin placement
  another netlist, and the base's own pin placement then swapped
  ``flash_rd_data[11]`` and ``[12]``, which the derivative's pin-order
  check caught. The base now places its pins from
  the committed pin plan, as the grade does, and its pins are those of
  release 1.5, pin for pin.
* Global route. On the 150 MHz grade one pass of the second repair left
  -0.26 ns on a tag compare path sent round the macros (an ``inv_4``
  driving 360 fF). A third pass on the guides that the second left took
  it to +0.245 ns, so every level runs both passes.
* Routed nets. The router's extraction read net ``_01964_`` of the grade
  (an ``inv_8`` driving 624 fF over 1.2 mm of the tag block's column gap)
  with 1.4 kohm, where the extraction of the views gave 3.5 kohm. The
  repair took it for 0.63 ns, and the views for 1.354 ns.
  ``flow/slew_eco.tcl`` extracts the routed wires as the views are
  extracted, with sign-off's corner scaling, and puts a buffer halfway
  between the driver and the loads of each net still over 1.0 ns. It
  buffered three nets of the grade (1.354, 1.145 and 1.001 ns) and none
  of the other levels.

3 Slew after
============

The worst pin of every level is an SRAM input, against its own Liberty
limit, which falls with the corner. No net of any level is over 1.0 ns at
any corner. The figures are given in the following table, from ``make
slew-levels`` (functional mode; shift mode gives the same worst pins).

.. table:: Worst slew against its limit, and worst data net, release 1.6

   ===============  ==========================  ==========================  ==========================  ==============
   Level            Slow, pin / limit           Typical, pin / limit        Fast, pin / limit           Worst data net
                                                                                                        slow / typ /
                                                                                                        fast (ns)
   ===============  ==========================  ==========================  ==========================  ==============
   ``xde``          0.40 / 0.60 (``A_ADDR``)    0.26 / 0.48 (``A_ADDR``)    0.17 / 0.38 (``A_ADDR``)    0.993 / 0.668
                                                                                                        / 0.518
   ``xde_eco``      0.40 / 0.60 (``A_ADDR``)    0.26 / 0.48 (``A_ADDR``)    0.17 / 0.38 (``A_ADDR``)    0.993 / 0.668
                                                                                                        / 0.518
   ``xde_150``      0.43 / 0.60 (``A_ADDR``)    0.26 / 0.48 (``A_ADDR``)    0.16 / 0.38 (``A_DIN``)     0.962 / 0.667
                                                                                                        / 0.528
   ``xde_150_eco``  0.43 / 0.60 (``A_ADDR``)    0.26 / 0.48 (``A_ADDR``)    0.16 / 0.38 (``A_ADDR``)    0.962 / 0.667
                                                                                                        / 0.528
   ``xde_3w``       0.42 / 0.60 (``A_ADDR``)    0.26 / 0.48 (``A_ADDR``)    0.17 / 0.38 (``A_ADDR``)    0.981 / 0.572
                                                                                                        / 0.430
   ``xde_3w_eco``   0.42 / 0.60 (``A_ADDR``)    0.26 / 0.48 (``A_ADDR``)    0.17 / 0.38 (``A_ADDR``)    0.981 / 0.572
                                                                                                        / 0.430
   ===============  ==========================  ==========================  ==========================  ==============

Sign-off's slew check leaves out every pin that case analysis holds
constant, so it judges neither the shift-enable tree nor the scan-mode net
in either mode. ``check-constant-nets`` reads them on each final layout
with both ports free. On ``xde`` the ``scan_en`` tree has 1,149 nets and
6,687 pins and the ``scan_mode`` net and what it reaches 3,002 nets and
15,134 pins; their worst pin is 0.606 ns at slow, 0.364 ns at typical and
0.218 ns at fast. With the shift-enable tree collapsed onto one driver
the check fails (``check-constant-nets-bad``, 4,385 pins over 1.25 ns).

The repairs added the cells of the following table, counted by the name
that each repair gives its cells in the final DEF, without fill, decap
and antenna cells.

.. table:: Cells by repair, release 1.5 and 1.6

   ===========  ======  ======  =========  =========  ========  ========
   Level        Total   Total   Slew       Slew       Timing    Timing
                1.5     1.6     cells 1.5  cells 1.6  buffers   buffers
                                                      1.5       1.6
   ===========  ======  ======  =========  =========  ========  ========
   ``xde``      42,725  43,998  820        1,559      4,959     5,786
   ``xde_150``  44,593  45,040  1,390      1,768      5,713     5,876
   ``xde_3w``   47,830  49,194  1,940      1,709      5,364     6,417
   ===========  ======  ======  =========  =========  ========  ========

The slew cells are those named ``fanout*``, ``load_slew*`` and, on the
grade, the three ``slew_eco*`` buffers; the timing buffers are the
``rebuffer*`` cells. Hold buffers fell from 1,379 to 1,280 on ``xde`` and
rose from 1,287 to 1,798 on ``xde_3w``. The derivative's 1.6 total holds
its 1,584 spare cells and ties (1,552 in 1.5).

4 ECOs
======

``xde_eco`` and ``xde_150_eco`` are built again by their scripts on the new
routed bases. The repair of the ECO's own cells (``eco/grade_repair.tcl``,
base held) now runs on ``xde_eco`` too. Both routes hold every clock wire
but the leaf that receives the sticky flop (``eco/held_clocks.tcl``): each
clock net with a wire becomes special for the route, with its shapes as
special wires, and its wire is attached again afterwards. The held
wires shut in one pin on each level (``eco_sticky_next/A1`` on ``xde_eco``,
``eco_sticky_keep_hold`` on ``xde_150_eco``), and that cell was placed
again on the next run of fill, 3.8 and 6.2 um off, and routed. The cell
counts and the clock wires are given in the following table.

.. table:: Two-way ECOs on the release 1.6 bases

   =============================  ===============  =================
   Figure                         ``xde_eco``      ``xde_150_eco``
   =============================  ===============  =================
   Edit cells added               21               20
   Repair cells added, resized    1, 0             6, 1
   ``flash_cmd_ready`` inverter   ``inv_1``, 1     ``inv_4``, 1 load,
                                  load, 40 fF,     383 fF over 1.2
                                  0.279 ns         mm, 0.841 ns
   Clock nets equal to the base   965 of 966       1,178 of 1,179
   Leaf routed again              the sticky       the sticky
                                  flop's leaf      flop's leaf
   =============================  ===============  =================

The strict clock-wire check passes on all three ECOs with only that leaf
allowed by name (``make clock-wires``), and ``clock-wires-bad`` still
catches a moved segment on a net that is not allowed. The leaf's figures
before and after are given in the following table (``clock-leaf``, late
arrival from ``core_clk`` at the slow corner, functional constraints).

.. table:: Leaf of the sticky flop, slow corner

   ===============  ==============================  =====  =================  ================
   ECO              Leaf                            Sinks  Leaf insertion     Leaf skew (ns)
                                                           (ns)
   ===============  ==============================  =====  =================  ================
   ``xde_eco``      ``clknet_leaf_148_core_clk``    6, 7   1.6361 to 1.6415   0.0006 to 0.0009
   ``xde_150_eco``  ``clknet_leaf_37_core_clk``     2, 3   2.0011 to 2.0614   0.0001 to 0.0012
   ``xde_3w_eco``   ``clknet_leaf_413_core_clk``    5, 5   2.0500 to 2.0762   0.0004 to 0.0005
   ===============  ==============================  =====  =================  ================

On the grade the sticky flop stands in front of
``u_tag_cache.g_way[1].g_macro[2].cap_q[33]`` on a shortest chain, far
from the leaf's other two sinks, so that leaf is 60 ps later; the tree's
insertion delay and skew at slow stay 2.181 and 0.488 ns. In
``xde_3w_eco`` the spare flop is on its leaf in both layouts and no clock
wire changes. The leaf's sinks read 26 ps later in the ECO's extraction,
which was not traced further; the tree's figures at slow stay 2.089 and
0.375 ns.

``xde_3w`` is laid out with its 99 spare groups: the lattice, the reach
fill and now five groups beside the fetch cone, and the drivers of
``u_fetch.kill``, ``u_fetch.abandon`` and ``discard_event`` are size 2 and
held in the base (``SPARE_LOADED_NETS``). The trial ECO on the routed
derivative read every net that the change drives or loads
(``make LEVEL=xde_3w eco-slew``, 83 nets, 32 of them new). The worst is
0.833 ns at slow, ``eco_sticky_keep_net`` driven by a spare ``nand2_1``
over 497 um, and none is over 1.0 ns, so no changed net needed a
``buf_4``. ``discard_event`` went from 10.9 to 62.5 fF and from 0.081 to
0.211 ns, and ``u_fetch.kill`` stands at 119 fF and 0.753 ns on its
``or2_2``.

The derivative's ECO misses setup. The alarm change puts a spare OR2
ahead of ``u_fetch.kill``, and base wiring shut in the ``or2_2`` outputs of
the fetch groups (five of six passed over in the held route), so the abort
OR went to a group 110 um off. The paths from ``u_scan_ctrl.u_mode_seen``
through ``u_fetch.kill`` to the tag macros' ``A_MEN`` lose up to 1.03 ns
there, and the worst stands at -0.257 ns at slow (4 endpoints). The
following were tried on this run and are not in the release: nine fetch
groups (the held route then left 28 violations among the crowded groups),
seven groups 16 um apart (the base then missed -0.165 ns at global route on
a ``scan_mode`` path), a free site beside every spare gate (the ``or2_2``
outputs stayed shut in, and the base lost 0.19 ns of setup and 0.09 ns of
hold), and the OR2 built as NOR2 and inverter (the pair went to the same
far group, -0.348 ns). Run 030 reads the causes again and closes the miss
on the same base.

5 Timing and power
==================

The figures of every level before and after are given in the following
table, from the sign-off runs of the clean ``make signoff`` of release
1.5 and of commit ``6c0b61c`` (section 7).

.. table:: Slack and power before and after (sign-off, slow setup, worst hold)

   ===============  ==============  ==============  ==============  ==============  ============  ============
   Level            Setup 1.5       Setup 1.6       Hold 1.5        Hold 1.6        Power 1.5     Power 1.6
   ===============  ==============  ==============  ==============  ==============  ============  ============
   ``xde``          +0.188 ns       +0.253 ns       +0.077 ns       +0.091 ns       32.69 mW      32.84 mW
   ``xde_eco``      +0.097 ns       +0.253 ns       +0.077 ns       +0.091 ns       32.70 mW      32.85 mW
   ``xde_150``      +0.129 ns       +0.120 ns       +0.084 ns       +0.098 ns       38.10 mW      36.99 mW
   ``xde_150_eco``  +0.129 ns       +0.114 ns       +0.084 ns       +0.059 ns       38.12 mW      37.02 mW
   ``xde_3w``       +0.166 ns       +0.298 ns       +0.099 ns       +0.117 ns       37.27 mW      39.33 mW
   ``xde_3w_eco``   +0.131 ns       -0.257 ns       +0.099 ns       +0.118 ns       37.28 mW      39.35 mW
   ===============  ==============  ==============  ==============  ==============  ============  ============

The clock tree is built again in every level, under the limit, and its
insertion delay at slow went from 2.161 to 1.871 ns on ``xde``, from 2.145
to 2.181 ns on ``xde_150`` and from 2.128 to 2.089 ns on ``xde_3w``. The
derivative's power rose by 2.1 mW with 20,000 um2 more cell area
(720,792 um2 against 700,817 um2), and it holds 1,053 more timing buffers
and 511 more hold buffers than in release 1.5 (section 3).

6 Not checked
=============

* The routed slew stage buffers only where the extraction of the views
  reads a net over 1.0 ns. Its buffer goes halfway between the driver and
  the far loads, and the stage reports the result without a second pass.
* ``check-constant-nets`` follows each port through every combinational
  cell, so the ``scan_mode`` tree also holds the reset trees behind the
  bypass and the secret clear. A pin that a bypass mux selects away in
  function is judged all the same.
* The held clock wires keep the default spacing to new wires, not the
  doubled spacing of the trunks' non-default rule: blockages with the
  rule's spacing made the router count each held shape inside one as a
  violation.

7 Sign-off
==========

The clean ``make signoff SIGNOFF_ARGS=--record`` of commit ``6c0b61c``
ran in a fresh clone (191 minutes). It exited with status 1, because ``xde_3w_eco`` failed, and every other item passed. Its rebuilt files equalled the 54
digests recorded from the working checkout (``make release-compare``), and
``release-compare-bad`` caught a moved cell. The sign-off verdicts are
given in the following table; the lock check is not applicable in a clone,
which has no lock beside it, and the working checkout's lock passed.

.. table:: Sign-off of the clean make signoff

   ===============  ===========  ================================================
   Level            Verdict      Checks
   ===============  ===========  ================================================
   ``xde``          PASS         28 passed
   ``xde_eco``      PASS         29 passed
   ``xde_150``      PASS         29 passed
   ``xde_150_eco``  PASS         29 passed
   ``xde_3w``       PASS         29 passed
   ``xde_3w_eco``   FAIL         27 passed; slack and parasitics failed
   ===============  ===========  ================================================

The slack check of ``xde_3w_eco`` printed the following line.

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.25722 ns (at least 0), u_regs.commit_q$_DFF_PN0_/Q to
        u_tag_cache.g_way[1].g_macro[1].u_sram.u_macro/A_MEN; 4 of 10536 endpoints miss, by 0.5205 ns in all

Its parasitics check found one tie net of a spare group,
``spare_003_tie1_lo``, with no or partial parasitics at every corner. The
change took the group's inverter off that net, and the held route wired
the net again; the router's rule check, the antenna check and the
sign-off's LVS all passed on it. The cause was not found in this run, and
the item stays open with the setup miss.

The three ECO netlists were proven equivalent to the alarm RTL at their
widths, and every final netlist repeated the workload trace.
The project's own checks passed on all six layouts, among them the
scan control tree check at three corners (18 runs, and its failing case
on each layout), the strict clock-wire check with the sticky flop's leaf
allowed (and ``clock-wires-bad``), the spare inventory, the leaf fanout
and the view timing. The mutant proofs, the eviction mutants, the
way-count step with its failing cases and the 36 slew reports of
``slew-levels`` passed as well.

On commit ``2b3ddd2``, which holds the renewed ``runs/signoff.csv``,
``signoff run --release`` gave SIGNOFF PASS for ``xde``, ``xde_eco``,
``xde_150``, ``xde_150_eco`` and ``xde_3w`` (30, 31, 31, 31 and 31 checks)
in the working checkout, whose build holds the files of the recorded
digests. The release run of ``xde_3w_eco`` was not made, since its sign-off
fails. The release runs leave out the kit's extra DRC rules, which ``make
signoff`` ran on all six levels. CI passed in 15.4 minutes on ``0f92bb6``,
run beside the clean ``make signoff``.


.. ==========================================================================
.. 024_release_1_1.rst : views as signed off, scan outputs gated
.. ==========================================================================

=====================================================
Run 024: views as signed off, scan outputs gated
=====================================================

1 Runs
======

Release 1.1 was meant to change only the hand-off views and the checks of
both revisions. The new netlist scan check then showed key material on
``scan_out`` in functional mode, so the chain stitching was changed and
the base was closed again, with the ECO applied to the new routed base.
Trial layouts were built and signed off in build folders of their own. The
kept run is the clean ``make signoff SIGNOFF_ARGS=--record`` on commit
``3c2b728``, which rebuilt both revisions from synthesis and recorded their
figures in ``runs/signoff.csv``.

2 Hand-off views
================

The sign-off's slack check notes that the kit's extraction rules are
nominal, and that it takes their capacitance times 1.12 at the slow corner
and 0.88 at the fast one. The release 1.0 views carried the router's own
typical extraction under every corner name. That extraction also gave
2.5% more capacitance than the sign-off's (512.1 pF against 499.7 pF in
total, up to 11.8 fF on one net). OpenROAD's ``extract_parasitics`` on the
final DEF, with the same rules and the technology LEF's cut resistances,
gives exactly the sign-off's typical parasitics, so the views now come
from it, and the slow and fast views carry a capacitance unit of 1.12 pF
and 0.88 pF. Apart from the date line, all three SPEF views of the release
1.0 layout were equal to the sign-off's files.

The mode SDC views give the port budgets against the register at the
median clock arrival. That register is picked at each corner, so the mode
SDC views are now written per corner. One SDC written at the typical
corner had read 9.8 ps off the sign-off at the fast corner on the ECO.

``make check-view-timing`` times the views in a plain OpenSTA session and
compares each mode and corner with the sign-off. The results on the
release 1.0 layout are given in the following table.

.. table:: View timing against the sign-off, release 1.0 layout (ns)

   =============================  =========  ==========  ===========
   Figure                         1.0 views  1.1 views   Sign-off
   =============================  =========  ==========  ===========
   func setup, slow               0.4245     0.1361      0.1361
   func hold, fast                0.1216     0.0906      0.0906
   func setup, fast               2.1993     2.2180      2.2169
   shift setup, slow              18.0529    17.9697     17.9697
   =============================  =========  ==========  ===========

The release 1.0 views read setup at the slow corner 0.288 ns more
optimistic than the sign-off. On the 1.1 views every slack of both
revisions lies within 1.2 ps of the sign-off's. The rest is the reference
register of the ``key_valid`` budget (``u_key.key_enc_q[107]`` in the
view session, ``[122]`` in the sign-off's) and the antenna cells (43 on
the release 1.0 layout, one on the 1.1 layout), which are in the SPEF and
not in the netlist view.

The netlist views of both revisions are now written by one script and
leave out fill, decap and antenna cells. The ECO's had listed 146,571
cells against 43,207 for the base. The ECO equivalence proof reads a copy
of the view without the scan outputs.

3 Scan outputs
==============

The netlist scan check gained a case with keys and K1 held in functional
mode. On the release 1.0 netlist it failed::

   scan_shift: secret case: chain 5: scan_out[5] is not 0 in 200 of 200 functional
   cycles with scan_en low, first sample 0 reads 1 while u_key.k1_q[115]$_DFF_PN0_ holds 1
   scan_shift: FAIL 27 findings on build/release10/xde/xde.v

Four chains ended on K1 or keystream flops (``u_ctr.entry_first[108]``,
``u_ctr.entry_second[39]``, ``u_key.k1_q[115]``, ``u_key.k1_q[22]``), and
each ``scan_out`` was a plain buffer of its chain end. The interface
reference, section 8.2, says that keys and keystream never reach
``scan_out``, so this is a fault of the netlist, found at its cause in the
stitching. ``flow/scan_stitch.tcl`` now drives each ``scan_out`` through
an ``sg13g2_and2_1`` (``scan_out_gate_N``) enabled by the shift enable of
``u_scan_ctrl.u_shift_and``, which rises only after the secret clear. The
placement check fails a chain without its gate, and failed on all eight
chains of the release 1.0 layout.

The first re-closed base passed every sign-off check except one::

   FAIL  electrical   18 of 19 items passed, 83 s
         fail port_buffers: 1 ports meet logic with no buffer or pad between: flash_rd_valid

The routed repair had moved loads onto the port net. The port nets are now
held (``setDoNotTouch``) once the port buffers are in, after global
placement, and the next layout passed.

4 ECO on the new base
=====================

The ECO script applied to the new base with the same 19 cells. Its first
sign-off failed the fanout limit::

   FAIL  electrical   16 of 19 items passed, 68 s
         fail fanout/func/slow_1p08V_125C: 1 pins over; worst rebuffer6738/X 9 (at most 8)

The sticky flop took the reset net of ``u_regs.commit_q``, which on the new
base already had eight loads. It now takes the nearest net of the same
reset and shift-enable trees with a free load. The scan cuts of
``check-scan-bad`` also had to follow inverter pairs between the watch
flops and ``u_shift_and``, which the new repair built.

5 Results
=========

The figures of the sign-off runs are given in the following table.

.. table:: Release 1.0 against release 1.1

   =================================  ==========  ==========  ==========  ==========
   Figure                             1.0 base    1.1 base    1.0 ECO     1.1 ECO
   =================================  ==========  ==========  ==========  ==========
   Setup slack, worst (slow)          +0.136 ns   +0.188 ns   +0.136 ns   +0.097 ns
   Hold slack, worst (fast)           +0.091 ns   +0.077 ns   +0.091 ns   +0.077 ns
   Shift setup, slow                  +17.97 ns   +17.59 ns   +17.97 ns   +17.59 ns
   Placed cells                       43,239      42,715      ..          42,734
   Power                              33.6 mW     32.7 mW     33.6 mW     32.7 mW
   Static IR drop                     0.062%      0.063%      0.062%      0.063%
   Clock insertion, own check, slow   1.606 ns    2.161 ns    1.606 ns    2.161 ns
   Clock skew, own check, slow        0.385 ns    0.448 ns    0.385 ns    0.447 ns
   ECO cells added, moved             ..          ..          19, 0       19, 0
   =================================  ==========  ==========  ==========  ==========

The clock-tree figures of release 1.0 were read on typical wires, and
those of release 1.1 on the slow SPEF view, which accounts for most of the
rise in insertion delay.

Both sign-off runs passed::

   SIGNOFF PASS xde: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  frozen       6 of 6 items passed, 164 s
         note: clock_tree: frozen.except allows 1 changes
   SIGNOFF PASS xde_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The record check was not applicable because the run recorded its figures.
The ECO's worst setup path now runs from ``u_regs.commit_q`` into the MAC
state select through the new alarm term (+0.097 ns, against +0.188 ns on
the base). The ECO adds 19 cells, moves none and reroutes 63 nets. The
project's checks passed on both layouts: scan shift, secret clear,
fall and capture with their five cut copies, clock tree at every corner,
leaf fanout (6 on the base, 8 on the ECO), TopMetal2, floorplan and chains,
four-state reset, view timing, and the workload port trace of both
netlists (16,676 cycles). The ECO alarm run of the netlist equals that of
the RTL in all 349,151 cycles, the base-against-ECO alarm comparison
explains each of its 236 differences by a rule of the specification, and
both bad traces were rejected. ``make mutant-proofs`` proved every listed
mutant. The mutant check of the sign-off caught 90% and 85% on the base and
93% and 90% on the ECO.

6 Release runs
==============

On commit ``44079cb``, which records the figures, both release runs
passed::

   PASS  drc          3 of 3 items passed, 399 s
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
         note: density was not checked
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS xde: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS xde_eco: 31 passed; not applicable: rebuilt, levels, faults

7 Unchecked
===========

The edge-fed IR case (``make ir-edges``) was run on the new base after
the release runs and gave 0.183% on VDD and 0.162% on VSS (0.181% and
0.164% on run 022). It was not run on the ECO layout. The release runs
leave out the kit's extra DRC rules and no run
checks density. What the new checks leave out is listed in the README,
section 3.

.. ==========================================================================
.. 032_reset_handshake.rst : ring access across a core reset, all levels
.. ==========================================================================

Run 032: ring access across a core reset and flash ready after a command
==========================================================================

Three defects were found at the ports of the ECO revisions, and all three
lie in the base RTL, so every level carries them. A ring frame that crossed
the release of ``core_rst_n`` was answered with the ``ID`` value and no
error bit, and a write in it was lost. A core reset near a ring edge could
leave an access with no response, two responses, or a response with mixed
data. A flash word offered in the cycle after its data command was taken
with stale keystream and released as verified. This run repairs the RTL,
adds a bench test for each defect and a netlist check for reset nets read
as data, and lays all six levels out again. The layout figures come from
the development build of the RTL of ``cd7d260`` with the flow and ECO
scripts of ``85a38af``, and from one whole sign-off run and runs of part
of the checks. No clean ``make signoff`` of these layouts has been run.

1 Causes
========

The ring node read ``core_up``, which was the ring-side reset synchronizer
output of ``core_rst_n & ring_rst_n``, as data in ``launch_q``,
``pending_q``, ``resp_ready_q``, ``resp_error_q`` and ``resp_rdata_q``, and
cleared its request payload with it. The frame parser ran on the ring's own
reset and went on taking bytes while the payload was held clear, so a frame
whose last byte came after ``core_up`` rose was launched as a read of index
0. Because ``core_up`` asserts at any time relative to ``ring_clk``, the
flops that read it could also disagree at one edge. The acknowledge
payload of the register file was cleared by the core reset at any time
while the ring could be sampling it.

In the fetch sequencer the next state of ``flash_rd_ready`` read the data
flag of the new command-queue head from ``cq_data_q[cq_head_d]``. When a
command was taken into that slot in the same cycle, the flag was that of
an older command. After a tag-group command it let the next word in
without the keystream check.

2 Repair
========

* The ring node runs wholly on the ring's own reset and reads
  ``core_rst_n`` through its own synchronizer (``u_sync_core_down``, which
  carries the inverse so that a ring reset leaves the core up). A
  frame with a byte taken while that copy is low is answered with the error
  bit and never launched (``frame_in_reset_q``).
* The core end of the handshake (request synchronizer, seen flag,
  acknowledge toggle and payload) is reset by ``ring_rst_n`` alone, so a
  core reset moves no toggle and clears no payload, and every launched
  access is acknowledged. The register file reads ``core_rst_n`` through
  ``u_regs.u_sync_core_up`` and, while that copy is low, answers with the
  error bit and writes nothing.
* ``flash_rd_ready`` takes the kind of the new head from the command
  register when the head is the slot being written.

The register file's synchronizer first sampled the output of the core
reset synchronizer. That put its first stage at the end of the reset tree,
and on the grade the global-route repair then made it the worst endpoint
and resized 2,328 cells. It samples the ``core_rst_n`` port instead
(commit ``5fd8709``), and still rises at the edge at which the registers
leave reset. The workload gives the recorded port trace over 16,676
cycles with no difference, and all twelve bench runs pass. The reset and
payload reasons of every level's crossing list, the constraints notes, the
specification (section 8) and the interface specification (sections 5.1
and 8.1) follow the new handshake.

A review of the new reset plan (design review, section 12) found that
after a ring reset alone the ring node's synchronizer, cleared by that
reset, read the core as down for two edges after the node was enabled, so
a frame at the first allowed edge was refused with the error bit. The
synchronizer now carries the inverse (commit ``cd7d260``). The review also
showed that the ``flash_rd_ready`` repair changes that port wherever a
command is taken into the slot that becomes the queue head; the workload
never meets that case, which is why its trace is unchanged.

3 Tests
=======

The bench gains three parts, each seen to fail on the RTL before the
repair (commit ``0a321ae``) and to pass after it, as the following table
gives.

.. table:: New bench parts

   ==================================  =========  ======================================================
   Part                                Run        Failure before the repair
   ==================================  =========  ======================================================
   read of ``NONCE_HI`` and write of   resets     95 errors, for example "answer without the error bit
   ``CTRL`` across the release of                 after 4 of its bytes arrived in the reset (data
   80 and 400 ns core resets, last                58444501)"
   byte in each ring cycle from 5
   before to 9 after, in each core
   phase
   core reset in each core cycle of a  resets     at offsets 0 to 4 only, the same defect
   read and of a write
   word 0 in the cycle after its       stalls     9 errors, for example "line 0001001 (request 319)
   command, after tag-group commands              beat 0 data e33dfd4d680e7c89, expected
   in the same queue slot                         e33dfd4d29cab214"
   ==================================  =========  ======================================================

The race of the third defect cannot be shown by a zero-delay simulation.
``scripts/reset_data.py`` (``make reset-data``) lists instead every
register of the synthesized netlist whose data cone meets a reset net. On
the synthesis before the repair it failed with 36 registers, the four ring
registers above (35 flops) and ``req_toggle_q``, all reading ``core_up``.
On the repaired RTL it passes on every level, with the two
core-reset synchronizer stages exempt. ``make
reset-data-bad`` shows it failing on a netlist written for the purpose.
CI runs it on the base and ``make signoff`` on all six levels.

The mutant draw of the repaired RTL leaves 20, 27, 96, 103 and 108 on the
base and the ECO, and 20, 27, 98, 103 and 108 on the derivative, where 108
is the former 109. The proofs of 20, 27, 96, 103 and 108 of the base
passed again (``make mutant-proofs``), and so did 27, 96, 103 and 108 of
the ECO and 98 of the derivative. The shadow proof of the ECO's mutant 20
did not end: three tries were cut off by a termination signal after 465
to 594 s, each when another sign-off run started, and a fourth ran out
its limit of 1,800 s on a loaded machine. The proof of mutant 19, the
``J_WAIT`` mutant that the draw has not held since release 1.7, was
undecided within its budget of 900 s against the design's netlist::

   xde_fetch, mutant netlist against the design RTL: exit 2, Verdict: INCONCLUSIVE (exit 2): budget-exhausted

4 Global route
==============

On the new placements the incremental routes after the repairs left
single tracks over capacity, on edges with no capacity inside the tag
macros: one on ``xde`` after power recovery, and 3 to 12 edges after each
repair on the grade, in the rows that border the channel between the
macro rows of way 1. The judge stopped both flows before detailed routing.
When an incremental route leaves a report, ``flow/recover_power.tcl`` now
routes the whole design again (5 s) and the judge reads that route's
table, with the incremental reports kept as ``congestion_replaced_*``::

   [INFO FLW-9533] 1 incremental routes left overflow, so the design is routed again in full
   judge_route: full route overflow 0 tracks
   judge_route: overflow 0 tracks, slow setup wns 0.436 ns

The full route cleared the overflow on ``xde`` and the grade. The
derivative needed none. Section 6 gives what it cost the grade.

5 Levels
========

The levels were laid out three times. The first layouts (RTL of
``5fd8709``) had the refused frame of finding H1, and the grade missed
there (section 6). The layouts of the RTL of ``cd7d260`` found three
faults of the flow and ECO scripts, each mended before the final build:

* The slew ECO left a net over the limit, because its buffer, aimed inside
  a tag macro, was legalized far from its aim (``slew_eco18144/A`` read
  1.329 ns at sign-off's slow corner, against 1.25 ns). The nets are now
  read again after each round of buffers (commit ``42d45b7``), and ``xde``
  took a second buffer in round 2.
* On ``xde`` every net of the reset tree at ``u_regs.commit_q``, and on
  the grade every net of its shift-enable tree, held eight loads, so the
  alarm ECO's edit script found no net for the sticky flop. A buffer of
  its own now takes ``commit_q``'s pin off the net and drives both (commit
  ``9617171``).
* The grade's ECO cost report stopped because the functional and shift
  runs listed different endpoints behind that buffer (commit ``85a38af``).

The results of the final development build are given in the following
table. Setup, hold and power are those of the sign-off runs named in the
last column, and skew is that of the flow's routed report at the slow
corner, with the SRAM clock pins counted.

.. table:: Levels after the repair (development build of 42d45b7 and 85a38af)

   ===============  ==========  ==========  ========  ==========  ===================================
   Level            Setup (ns)  Hold (ns)   Power     Skew (ns)   Sign-off run, cells added
                                            (mW)
   ===============  ==========  ==========  ========  ==========  ===================================
   ``xde``          +0.357      +0.088      23.317    0.424       whole: 29 passed, record failed
   ``xde_eco``      +0.357      +0.086      23.331    ..          19 groups passed; 23 cells added
   ``xde_150``      +0.247      +0.074      26.364    0.576       whole: 30 passed, record failed
   ``xde_150_eco``  +0.247      +0.074      26.374    ..          19 groups passed; 24 cells added
   ``xde_3w``       +0.347      +0.127      25.820    0.528       whole: 30 passed, record failed
   ``xde_3w_eco``   +0.339      +0.023      25.829    ..          19 groups passed; 28 edit cells from
                                                                  38 spares
   ===============  ==========  ==========  ========  ==========  ===================================

Every power figure lies under its goal (27.91 mW on the base, 31.44 mW on
the grade), and every setup figure keeps more than the +0.10 ns of the
setup goal. The grade's skew keeps 24 ps under its limit. The whole
sign-off runs of ``xde``, ``xde_150`` and ``xde_3w`` passed every check
but the record, whose figures are those of release 1.6 and renew only in
a clean run. The lines of ``xde`` were::

   fail excepted_endpoints: 414, recorded as 412 (within 0.02)
   fail wire_length_um: 3.0855e+06, recorded as 3.1859e+06 (within 6.37e+04)
   SIGNOFF FAIL xde (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The 19 groups of the partial runs are every check but the function
checks (design, bench, coverage, mutants, gate simulation, RTL and size),
DRC, LVS, the lock, the goals and the record. On the derivative's ECO the first build missed one
hold path in shift mode at the fast corner by 1.5 ps, through the spares of
the STATUS read term into ``u_regs.ack_rdata_q[8]``; a second spare delay
follows the first there (commit ``997d116``), and the ECO then takes 38
spares for 28 edit cells and passes its 19 groups with +0.023 ns of
hold.

The two added excepted endpoints are the first stages of the two
core-reset synchronizers, under the reset bound. The own checks of
``xde``, ``xde_150`` and ``xde_3w`` passed except ``check-view-timing``:
on ``xde`` the hand-off views read the functional setup at slow 8 ps above
the sign-off (0.3656 against 0.3575 ns, on an SRAM capture path), over
the check's 5 ps, and on the other two no whole sign-off report was there
to compare with. The workload trace of the ``xde`` netlist equals the
recorded one.

6 The grade on the first layouts
================================

On the layouts of ``5fd8709`` the grade missed: its routed setup read
-0.162 ns, on ``flash_rd_valid`` to ``u_fetch.fin_tag_q[55]``, and its skew
0.718 ns, between the directory macro's ``A_CLK`` (1.758 ns) and the flops
``u_tag_cache.result_tag_q`` (up to 2.476 ns), whose tree ran through ten
buffers. The global route read +0.277 ns after the full route of section
4, and the detailed routes fell to -0.338 ns before the routed repair. A
trial build with the incremental routes alone, the judge made to let its
36 tracks of overflow through, gave +0.207 ns and 0.655 ns. The layouts of
``cd7d260`` and later needed no full route on the grade (no incremental
route overflowed) and meet, as section 5 gives. The first layouts' skew
was not traced to one cause, and the grade's skew margin stays small.

7 The derivative
================

The sign-off's parasitics check failed on the derivative of ``5fd8709`` at
all three corners, on one net::

   fail slow_1p08V_125C: 1 of 49900 loaded nets have no or partial parasitics (unrouted or open?): spare_015_tie1_lo

The extraction held no wire between the pin ``spare_015_7_o21ai_1/B1``
and the rest of the net, although the DEF has that wire (Metal2 from
(960.48, 179.34) to (960.48, 183.54) um, from a point where five routes
and a via meet). The router's own extraction of the same DEF joins the pin
through it, and the router's connectivity check finds no fault in the
layout. The item stood as a ``tool:`` row in ``signoff/pending``, with the
router's connectivity check on every level in its place. The final layout of
the derivative passes the parasitics check, the sign-off then asked for
the row to be removed, and the row and its stand-in were taken out.

The edit script of the alarm ECO stopped on the first derivative because
every net of the reset tree at ``u_regs.commit_q`` held eight loads. There
the sticky flop is a spare, which keeps the reset and shift enable that it
was laid with, so the script looks for a net with a free load only for a
new cell.

8 Not done or not checked
=========================

* The clean ``make signoff`` of section 9 has no verdict on ``xde_3w_eco``
  and did not reach its last steps; no release run was made.
* The whole sign-off was run on the three bases, not on the ECOs
  (section 5).
* The ECO's shadow proof of mutant 20 did not end (section 3); the
  write-flag proof ``20w`` decides the mutant (section 9).
* ``check-view-timing`` misses by 3 ps over its 5 ps on ``xde``. The
  netlist view leaves out the 113 antenna cells whose pins the SPEF view
  names; a netlist of the same database written with them gives 0.3575 ns
  with the same SPEF and SDC views, the sign-off's figure. The view is not
  changed in this release (open items, section 10.6).
* The proof of mutant 19 is undecided (section 3), also with a budget of
  2,700 s (2,081 s spent).
* ``check-scan-bad`` did not catch its clear cut on ``xde_150`` and
  ``xde_150_eco`` in the clean run (section 9); the cause was not traced.
* A core reset that falls on the ``core_clk`` edge at which the register
  file takes a read can return bits of the register's old and reset
  values without the error bit, and a ring reset on that edge can make it
  take a request that was not sent (design review, finding H2). Both are
  stated in the interface specification (section 5.1), and no
  synchronizer can remove them without more latency.

9 Clean sign-off
================

Commit ``463a027`` records as release 1.7 digests the 54 files of the
development build above. ``make signoff SIGNOFF_ARGS=--record`` ran on a
fresh clone of it with 4 threads. Every file equalled its digest
(``release_digests: PASS, 54 files equal to the release``), and the
changed copy of the grade's DEF was caught. The sign-off runs gave the
following, and wrote their figures to ``runs/signoff.csv``.

.. table:: Clean sign-off of 463a027

   ===============  ============  ==========  ==========  ========  ========
   Level            Verdict       Setup (ns)  Hold (ns)   Power     IR drop
                                                          (mW)
   ===============  ============  ==========  ==========  ========  ========
   ``xde``          PASS, 28      +0.357      +0.088      23.32     0.069%
   ``xde_eco``      PASS, 29      +0.357      +0.086      23.33     0.070%
   ``xde_150``      PASS, 29      +0.247      +0.074      26.36     0.069%
   ``xde_150_eco``  PASS, 29      +0.247      +0.074      26.37     0.069%
   ``xde_3w``       PASS, 29      +0.347      +0.127      25.82     0.075%
   ``xde_3w_eco``   no verdict    ..          ..          ..        ..
   ===============  ============  ==========  ==========  ========  ========

The ECO's frozen check counts 23 cells added and none moved on
``xde_eco``. The run ended with its session during the sign-off of
``xde_3w_eco``, so that level has no clean verdict, and the steps that
``make signoff`` runs after it (clock wires, RTL traces, mutant proofs,
eviction mutants, slew of every level, reset-data check) did not run in
the clone. Of the own checks of the five signed levels, ``check-view-timing``
missed on ``xde`` (0.3656 against 0.3575 ns, section 8) and passed on the
other four, and ``check-scan-bad`` did not catch its clear cut on
``xde_150`` and ``xde_150_eco`` (``the clear cut was not caught (exit
0)``), while its other four cuts were caught; the port traces of every
netlist equalled the recorded trace.

In the development build, whose files equal the same digests, the steps
after the last sign-off ran on their own: ``clock-wires`` passed (on the
grade's ECO 940 of 941 clock nets equal, the one allowed leaf), the RTL
traces and the x-check passed, the eviction mutants failed as they must,
``reset-data-levels`` listed no register on any level, and ``slew-levels``
gave a worst data net at slow of 0.995 ns on both revisions of ``xde``,
0.997 ns on the grade's and 0.982 ns on the derivative's. Those targets
may have reused stamped results of earlier runs of the same inputs.

``make mutant-proofs`` ran in the development build beside the clean
sign-off, twice. In the first the ECO's shadow proof of mutant 20, in the
second the base's and the ECO's, were stopped by a termination signal
while a sign-off run was going (the base's after 541 s), so they were not
decided there. The
guard proof ``19g`` passed in 2 s and failed, as it must, when asked in
``J_DATA_WAIT``; the write-flag proof ``20w`` passed on both revisions in
seconds and failed when asked at the middle block. The checker's proof of
mutant 19 was undecided again (732 s), and its proof of the base's mutant
108 was undecided once (809 s) on the loaded machine, while the ECO's 27, 96, 103
and 108, the base's 27, 96 and 103 and the derivative's 98 passed.

.. ==========================================================================
.. README.rst : Bann-XDE alarm ECO revision
.. ==========================================================================

===========================
Bann-XDE alarm ECO revision
===========================

1 Change
========

In the ECO revision the registered alarm (``u_fetch.alarm_q``) joins the
abort event. An alarm sampled in cycle n therefore raises the abort in cycle
n+1, clears the MAC chain at the edge that ends that cycle, errors every line
in flight, drops the prefetch and restarts a K1 derivation that it cuts. It
also sets ``ALARM_STICKY`` (``STATUS`` bit 8), which a ring write of 1 clears
and a read leaves set. The keys and the keystream are kept, so the alarm is
an abort but not a discard, and requests after it are served. The behaviour
is specified in the interface reference, sections 6.3 and 7, and in the
design specification, section 10.

The RTL change is ``eco/alarm_rtl.patch``. It is given by unit in the
following table.

.. table:: RTL change

   =================  ===========================================================
   Unit               Change
   =================  ===========================================================
   ``xde``            ``abort_event`` is ``discard_event`` or ``alarm_event``
                      (the registered alarm), which also drives ``mac_clear``
   ``xde_fetch``      ``alarm_event`` output; an abort abandons the job in
                      progress and marks a data command still waiting for
                      ``flash_cmd_ready`` as discarded; tag-group words and
                      tag commands are dropped only by a discard
   ``xde_regs``       ``alarm_sticky_q``, set by ``alarm_event`` and cleared by
                      a ``STATUS`` write with bit 8 set, read as ``STATUS``
                      bit 8
   =================  ===========================================================

The base already restarts a K1 derivation that ``mac_clear`` cuts, and the
plaintext buffer already errors every line on ``abort_event``, so
``xde_key``, ``xde_mac`` and ``xde_pt_buffer`` keep their source.

The fetch sequencer needs the three extra rules because the base never sees
an abort without a discard. Without them a job started before the alarm
could assign its line to a request slot that a later request has taken, and
a tag fill that keeps running would lose its words, which leaves the group
filling for good or holding a wrong tag.

2 Registers and nets
====================

The ECO adds one flip-flop and changes the next-state logic of the
registers in the following table. Names are those of the synthesized
netlist ``build/eco/synth/xde.v``.

.. table:: Added and changed registers

   ===================================  ==========================================
   Register                             Change
   ===================================  ==========================================
   ``u_regs.alarm_sticky_q``            new, core clock, core reset
   ``u_regs.ack_rdata_q[8]``            reads the sticky bit for ``STATUS``
   ``u_fetch.job_abandon_q``            set by an abort
   ``u_fetch.cmd_discard_q``            set by an abort for a waiting data
                                        command
   every load of ``abort_event``        the abort now includes ``alarm_event``
   ===================================  ==========================================

``abort_event`` and ``discard_event`` are one net in the base netlist. The
ECO splits it. The discard part (``u_regs.commit_q``, ``u_key.key_fall_q``
and the scan-mode clear) keeps the CTR flush, the tag-cache fill cancel, the
commit drain, the keystream pop, the job and slot reset, the tag-word gate
and the tag-command discard. Every other load takes the new abort net, the
OR of the discard net and ``u_fetch.alarm_q``. These loads reach the MAC
state, round key and control, the K1 derivation, the request, line and
prefetch records of the fetch sequencer, the response and line records of
the plaintext buffer, and, through the job, the CTR job queue and the tag
cache lookup.

3 Build
=======

``eco/eco.mk`` applies the patches to a copy and builds from it. The
frozen base is built by the top Makefile alone. The targets are listed in
the following table.

.. table:: Targets

   ================  ==============================================================
   Target            Action
   ================  ==============================================================
   ``eco-rtl``       copies ``rtl/`` and ``tb/`` to ``build/eco/src/`` and applies
                     both patches, failing on any fuzz, offset or reject
   ``eco-bench``     runs every run of ``designs/xde_eco.json`` on the patched RTL
                     and bench in the simulator
   ``eco-synth``     synthesizes the patched RTL with the base script and settings
                     into ``build/eco/synth/``
   ``eco-layout``    applies the change to a copy of the routed base database and
                     writes the ECO DEF, netlists and GDS; it fails while the patch
                     adds more than 200 cells (236 in run 020)
   ``eco-equivalence`` proves the ECO layout netlist equal to the patched RTL; it
                     fails today (run 020)
   ================  ==============================================================

``eco-rtl`` and ``eco-bench`` run with ``make -f eco/eco.mk``. The other
targets take the definitions of the top Makefile, so they run as
``make -f Makefile -f eco/eco.mk TARGET``. The simulator command is in ``tools/eco.mk``, and
``tools/`` names the tools of each step.

The sign-off configuration is ``signoff/xde_eco.toml`` with the design
description ``designs/xde_eco.json``, whose sources lie under
``build/eco/src/``. ``eco-rtl`` must therefore run before sign-off. The
configuration holds the pins, pin order, outline and clock tree of the base
layout and bounds the ECO to 200 added and 400 moved cells.

4 Checks
========

The results in the following table were obtained on the patched RTL and
bench.

.. table:: Results

   ======================================  ========================================
   Check                                   Result
   ======================================  ========================================
   ``eco-bench``,   12 runs                  all pass
   sign-off lock, design and bench         pass, 16 of 16 bench items
   sign-off mutants, all modules           27 of 30 caught (at least 26)
   sign-off mutants, control logic         18 of 20 caught (at least 14)
   base bench on the base RTL              all 12 runs pass
   ======================================  ========================================

The ``alarm`` run sweeps a one-cycle alarm over every cycle from the key
load to K1 ready, from T-24 to T+16 of a line, over each held beat of a
response stall and over a tag-miss wait. The ``resets`` run cuts a
``STATUS`` read and a clearing write with a ring reset in each core cycle.
Faulty copies of the RTL were run against this bench, and each fails the
``alarm`` run: the base RTL, the change without the fetch rules, without the
job abandon, with tag words or tag commands dropped by the alarm, without
the K1 restart, an alarm that keeps the prefetch and a sticky bit that a
read clears. The discard of a data command that waits at the alarm is not
caught by the final bench, although an earlier form of the tag-miss sweep
caught it.

The mutant check ran once, before the tag-miss sweep took its final form.
Its survivors are those of the base (20, 27, 28, 103 and 109), and
the testbench plan gives the reason for each. Mutant 27 survives here too,
because every abort also fails the requests in the request table.

The synthesized cell counts are given in the following table, for two runs
with the same constraints and script. Synthesis restructures about 1,100
cells of the whole netlist for this change, so the difference between the
two runs does not measure the ECO. The counts also move with the
constraints. After a later change of the constraints the ECO synthesis gave
33,380 cells against 33,807 in the base netlist of that time.

.. table:: Synthesized cells

   ============  ======  ======  =======
   Count         Base    ECO     Change
   ============  ======  ======  =======
   cells         33,928  33,643  -285
   flip-flops    4,383   4,384   +1
   ============  ======  ======  =======

The layout ECO, its equivalence proof against the patched RTL and the
remaining sign-off checks have not been run.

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

``abort_event`` and ``discard_event`` are equal in the base RTL. Synthesis
keeps both as nets, each with a gate of its own, together with the fetch
terms ``kill``, ``abandon`` and ``tag_word``, and the layout holds the
drivers of these nets against timing repair (``flow/event_nets.tcl``). In
the base netlist every load of the abort therefore reads the abort net, and
the ECO changes the abort by rewiring its driver, not by copying cones.
Holding the nets cost one cell and 230 um2 in the base synthesis (33,256
cells). The ECO synthesis of the same script gives 33,295 cells. The
register file's ``u_regs.perform`` is held in the same way, and the new
``STATUS`` write and read terms take it as it is.

3 Build
=======

``eco/eco.mk`` applies the patches to a copy and builds from it. The
frozen base is built by the top Makefile alone. The targets are listed in
the following table.

.. table:: Targets

   ===================  ==============================================================
   Target               Action
   ===================  ==============================================================
   ``eco-rtl``          copies ``rtl/`` and ``tb/`` to ``build/eco/src/``, or to
                        ``src/`` of another ``ECO_BUILD``, and applies both patches,
                        failing on any fuzz, offset or reject
   ``eco-bench``        runs every run of ``designs/xde_eco.json`` on the patched RTL
                        and bench in the simulator
   ``eco-synth``        synthesizes the patched RTL with the base script and settings
                        into ``build/eco/synth/``
   ``eco-layout``       applies the edits of ``eco/alarm_edits.tcl`` to a copy of the
                        routed base database, places and routes them, and writes the
                        ECO DEF, netlists, scan chain list and GDS; it fails above
                        200 added cells
   ``eco-equivalence``  proves the routed ECO netlist equal to the patched RTL
   ``eco-views``        writes the hand-off views of the ECO revision and its timing
                        reports at each corner in both modes
   ===================  ==============================================================

The top Makefile includes ``eco/eco.mk``, and ``make signoff`` builds the
base and then runs ``eco-rtl``, ``eco-synth``, ``eco-layout``, ``eco-views``
and ``eco-equivalence`` before both sign-off runs. ``eco-rtl`` and
``eco-bench`` also run with ``make -f eco/eco.mk``. The simulator command is in ``tools/eco.mk``, and
``tools/`` names the tools of each step.

The sign-off configuration is ``signoff/xde_eco.toml`` with the design
description ``designs/xde_eco.json``, whose sources lie under
``build/eco/src/``. ``eco-rtl`` must therefore run before sign-off. The
configuration holds the pins, pin order, outline and clock tree of the base
layout and bounds the ECO to 200 added and 400 moved cells.

4 Checks
========

4.1 Results
-----------

The results in the following table were obtained on the patched RTL and
bench. The line interval and the verdict latency are the ``FIGURE`` lines of
the workload run.

.. table:: Results

   ======================================  ========================================
   Check                                   Result
   ======================================  ========================================
   ``eco-bench``, 12 runs                  all pass
   sign-off lock, design and bench         pass, 16 of 16 bench items
   sign-off coverage                       99.7% of lines, 99.1% of branches
   sign-off mutants, all modules           28 of 30 caught (at least 26)
   sign-off mutants, control logic         18 of 20 caught (at least 14)
   line interval                           48.00 cycles (at most 48)
   verdict latency, last word to beat      13 cycles (at most 15)
   base bench on the base RTL              all 12 runs pass
   ======================================  ========================================

``make ci`` runs ``eco-rtl`` and ``eco-bench`` in ``build/eco_tb/ci/``
(target ``ci-eco-bench``), which takes about 11 seconds.

4.2 Alarm sweeps
----------------

The ``alarm`` run sweeps a one-cycle alarm as given in the following table.
T is the cycle in which the line's last flash word is taken, as in section
6.1 of the interface reference, and L is the cycle in which ``key_valid``
rises and the key is loaded. An alarm high in cycle n raises the abort in
cycle n+1. A probe of the RTL, outside the bench, placed the aborts of the
key sweep in every cycle from L to L+16, with K1 ready from L+13. After each
alarm the bench requests further lines and expects them verified.

.. table:: Alarm sweeps

   ===============  ===============================  ======================================
   Sweep            Alarm high in                    Checked
   ===============  ===============================  ======================================
   key load         each cycle from L-1 to L+15      waiting request errors, next line
                                                     verifies with the right K1
   line             each cycle from T-24 to T+16     T as on a calibration line, no
                    of a tag hit                     prefetch command presented after the
                                                     abort, the prefetched line verifies
   response stall   0 to 3 cycles into the hold      held beat kept, line ends with an
                    of each beat                     error beat
   tag-miss wait    0 to 12 cycles after the         group read once, its four lines
                    request, then every 5 to 152,    verify
                    alone or behind a line
   waiting command  0 to 7 cycles after the          section 4.3
                    command is first presented
   key load, held   3 to 17 cycles from L to L+14,   next line verifies with the right K1
                    or twice, 4 cycles apart
   line, request    each cycle from T-24 to T+64     the prefetched line, requested in
   at once          of a tag hit                     cycle n+3, is read once more and
                                                     verifies
   held prefetch    150 cycles after the line, the   the prefetched line is read again and
                    prefetch judged                  verifies
   next group       every second cycle from 0 to     no prefetch command after the abort,
                    340 after the request of the     first group read at most once, second
                    last line of a group, both       group once, lines verify
                    groups cold
   ===============  ===============================  ======================================

The ``resets`` run cuts a ``STATUS`` read and a clearing write with a ring
reset in each core cycle from 0 to 72 after the access starts. A read must
leave ``ALARM_STICKY`` set, and each sweep must see both outcomes. Of the
reads 23 were answered and 50 cut, and of the writes 50 were performed and
23 lost.

The ``resets`` run also sweeps a one-cycle alarm over a ``STATUS`` read and
a clearing write in each core cycle from 0 to 60 after the access starts,
at one ring phase. The last read that saw the bit came at offset 20 and the
first write that kept it at offset 21, one later, as the interface
reference, section 7, requires. An alarm before or during a core reset alone
leaves the bit clear afterwards, and one held past the release or raised in
the directory clear sets it. An alarm around a ring reset alone sets it. The
rows from ``key load, held`` on and these ``resets`` sweeps were added by the
review of the alarm rules (design review, section 5), after the sign-off
figures of section 4.1 were taken.

4.3 Command waiting at the alarm
--------------------------------

A raised command stays until the flash controller takes it, and the abort
turns the route entries of the lines in flight to drop (design
specification, sections 2.3 and 2.4). For a data command that waits at the
alarm this is the ``cmd_discard_q`` rule of the fetch sequencer. In the
alarm run the flash model holds ``flash_cmd_ready`` low from before the
command is raised until 30 cycles after the alarm. Three commands are held
in turn:

* The data command of a request. Two more requests are accepted while it
  waits, and the second takes the request slot of the failed line. The
  command must be taken once, and both requests must return their own
  lines.
* The data command of the prefetch. The prefetched line must be read again
  when it is requested.
* A tag-group command. The group must be read once, and its four lines then
  verify.

A copy of the patched RTL without the ``cmd_discard_q`` rule passes every
run of the bench without this case. With the case it fails the ``alarm`` run
at each of the eight alarm points of both data commands. The command taken
after the alarm allocates the failed line, so the request in its slot
returns the plaintext of line ``0x0C00``, and the prefetched line is taken
over instead of read again::

   ERROR cycle 87898: line 0000c28 (request 914) beat 0 data 6b0158944951f49e, expected 2989b3dc7d6e99cc
   ERROR cycle 90078: prefetch of line 0000c03 read 1 times after an alarm 0 cycles into its wait, twice expected
   BENCH FAIL 40 errors in test alarm

The bench passes on the patched RTL. Other faulty copies of the RTL also
fail the final bench, each in the ``alarm`` run: the base RTL, the change
without the three fetch rules, without the job abandon, with tag words or
tag commands dropped by the alarm, without the K1 restart, an alarm that
keeps the prefetch and a sticky bit that a read clears. The checks added
with this case were each seen to fail once. The flash model without the
hold fails the check that the command waits in the abort cycle, a copy
whose alarm cancels the tag fill reads the held group twice, and the
``STATUS`` sweeps cut to 21 cycles see only one outcome.

4.4 Mutants
-----------

The mutant check of the sign-off was run on the revision's bench, with the
patched sources in a build folder of their own and a copy of the sign-off
configuration that points at them. It catches 28 of the 30 mutants drawn
over all modules, with mutants 18 and 19 proved equivalent by the check
itself, and 18 of the 20 drawn in control logic, with mutant 96 proved.
Without the K1 wait of the key run it caught 27 of the 30. The outcome for
each mutant that the check leaves as a survivor is given in the following
table.

.. table:: Survivors of the mutant check, ECO revision

   ======  ===================  ====================================================
   Number  Outcome              Unit and method
   ======  ===================  ====================================================
   20      proved               ``xde_fetch`` of the revision, shadow register
   27      proved               fetch and plaintext buffer with the abort of the
                                revision (discard or registered alarm), shadow
                                register
   28      caught, key run      K1 wait after a reload, 29 cycles against 19
   103     proved               ring node with its two reset synchronizers, miter
   109     proved               fetch and plaintext buffer with the abort of the
                                revision, equivalence checker
   ======  ===================  ====================================================

The methods, what each proves and what the proofs leave open are those of
the testbench test plan, section 8. The revision's sources for the proofs
are made by ``make mutant-proofs`` in its own folder, so the layout
sources under ``build/eco`` stay as they are. Mutant 27 stays hidden
although the alarm aborts without a discard. No line is allocated in the
cycle after an abort, since a data command waiting at it is marked
discarded and none is raised in it, so the mutant has cleared the error
flag of the next slot before every allocation. Mutant 28 is caught through
a key fall, which discards as in the base. No alarm case was tried for it.

4.5 Synthesis
-------------

The ECO synthesis uses the base script, with the same event nets held. It
gives 33,295 cells and 4,385 registers against 33,256 and 4,384 of the base
(+39 cells, +190 um2). It serves the sign-off equivalence check as the
resynthesized RTL, not the layout, which takes the edits of section 5.

5 Layout script
===============

``eco/alarm_edits.tcl`` applies each line of the RTL change to the routed
base database, on the held event nets and on register outputs. No cut
point is matched on random patterns. The edits are given in the following
table.

.. table:: Edits on the routed base

   ===========================  ================================================  =========
   RTL change                   Netlist edit                                      Cells
   ===========================  ================================================  =========
   abort takes the alarm        the driver of the held abort net moves to a new   1
                                net, and an OR with ``u_fetch.alarm_q`` drives
                                the abort net
   tag words by discard only    inside the cone of ``u_fetch.tag_word``, pins     copies
                                that read ``kill`` read ``discard_event``
   tag commands by discard      the same inside the cones of the data pins of     copies
   only                         ``u_fetch.cq_discard_q``
   abort abandons the job       an OR of ``abandon`` and ``kill`` replaces        1 + copies
                                ``abandon`` inside the cones of
                                ``job_abandon_q`` and ``pf_want_q``
   waiting data command         the data pin of ``cmd_discard_q`` takes the OR    3
   discarded                    with ``kill``, ``cmd_valid_q``, ``cmd_data_q``
                                and inverted ``flash_cmd_ready``
   sticky alarm                 new scan flop beside ``u_regs.commit_q`` (same    7
                                clock leaf and chain position, reset and shift
                                enable from the same trees), its set and clear,
                                and the decode of a ``STATUS`` access
   ``STATUS`` bit 8             the data pin of ``ack_rdata_q[8]`` takes the OR   3
                                with a ``STATUS`` read of the sticky bit
   shift-mode hold              a delay cell on each new ring-side term of the    2
                                sticky flop and of the ``STATUS`` read
   ===========================  ================================================  =========

The ECO adds 19 cells in all, with one copy in the ``cq_discard_q`` cones
and one in the abandon cones. The ring-side terms of the sticky flop and of
the ``STATUS`` read start at the ring node's request registers. In shift
mode both clocks come from one waveform, so that crossing is timed for
hold, and the first whole sign-off of the ECO missed it by 11 ps at the
fast corner before the delay cells were added.

A gate inside such a cone whose output also serves logic outside it is
copied, and the copy takes the new signal. The other gates of the cone are
rewired in place. The new cells each take the place of a run of abutting
fill cells near the centre of their pins, so that no base cell moves. The
touched nets are routed again incrementally, antennas are checked, and the
fill is completed. The sticky flop joins the core clock leaf of
``u_regs.commit_q``, which the same RTL block writes, since none of the
clock gates of ``xde_regs`` is enabled by an alarm or a ``STATUS`` write.
Its reset and shift enable come from the nearest net of the reset and
shift-enable trees of ``u_regs.commit_q`` that has fewer than eight loads.
On the base of run 024 the reset net of ``u_regs.commit_q`` itself already
had eight, and taking it failed the sign-off's fanout limit.

The timing repair of the base once rebuilt the gate of ``kill`` from the
sources of both events, and the routed netlist with the edits then differed
from the patched RTL in the tag write enables. Holding the drivers of the
event nets in layout removed that. The figures of the ECO layout are in the
run records (``runs/``).

6 The 150 MHz grade
===================

The same patches and edits make ``xde_150_eco`` from a copy of the routed
``xde_150``. Every target of section 3 takes ``LEVEL=xde_150`` and then
builds in ``build/xde_150_eco/`` with the design description
``designs/xde_150_eco.json`` and the configuration
``signoff/xde_150_eco.toml``; the testbench runs at the grade's period of
that description (6.667 ns). Without ``LEVEL`` the targets build
``xde_eco`` exactly as before.

The edits differ in one choice. The sticky flop keeps the clock leaf,
reset and shift enable of ``u_regs.commit_q``, but on the grade
``commit_q`` lies on a chain of 548 flops while chains 0 and 4 have 547,
so a flop in front of it would leave the chains two flops apart. The
grade's edits therefore read its chain list (``ECO_SCAN_CHAINS``) and put
the flop in front of the nearest core-clock flop of a shortest chain,
leaving out synchronizer stages and handshake toggles, which the
crossing checks name. On the grade this is
``u_tag_cache.g_way[1].g_macro[2].cap_q[51]`` on chain 0, 370 um
from ``commit_q``. The 133.3 MHz ECO is built without the chain list and
keeps its released scan position in front of ``commit_q``.

The edited layout goes through a repair step of its own,
``eco/grade_repair.tcl``, which runs for both two-way ECOs (for the grade
alone until release 1.5, when the 133.3 MHz ECO's size-1 cells were left
as written). Every base cell
and every net without an ECO pin is held, so only the ECO's own cells can
be sized and only nets that reach them can take buffers. The step repairs
slew and capacitance with 20% in hand and setup towards 0.2 ns at both
corners (the margins of the grade's routed repair), moves each changed
cell into the nearest run of fill wide enough, and routes only the nets
of changed cells. The targets of the grade's ECO beyond section 3 are
given in the following table.

.. table:: Targets of the grade's ECO

   ==================  ==============================================================
   Target              Action
   ==================  ==============================================================
   ``eco-cost``        times the ECO's endpoints on the base and on the edited layout
                       before repair, setup at slow and hold at fast in both modes,
                       with the functional setup groups of the edited layout
                       (``build/xde_150_eco/cost/cost.rpt``)
   ``eco-cost-final``  the same endpoints on the final layout after the repair step
                       (``cost_final.rpt``)
   ``eco-ir-edges``    static drop of the ECO layout fed at the ends of its straps
   ==================  ==============================================================

With ``LEVEL=xde_150`` all 12 runs of ``eco-bench`` pass at 6.667 ns, which
the testbench runs as 6.668 ns because it rounds the half period to 1 ps.

``eco-cost`` and ``eco-ir-edges`` also run for the 133.3 MHz ECO. The
results of the grade's ECO are in run 026, and those of both two-way ECOs
of release 1.6 in run 029.

The detailed routes of the edit step and of the repair step hold every
clock wire (``eco/held_clocks.tcl``): each clock net that still has its
wire becomes special for the route, with its shapes as special wires, and
its wire is attached again afterwards. The leaf that receives the sticky
flop has lost its wire, since its pins changed, and is routed again whole.
Where the held wires shut in a pin of a new cell (DRT-0073), that cell
moves to the next run of fill that fits it and the route is tried again,
up to four times. ``make clock-wires`` then finds every clock net equal to
the base's but that leaf.

7 The three-way derivative, metal only
======================================

The same patches and edits make ``xde_3w_eco`` from a copy of the routed
``xde_3w``, whose base layers hold spare cells (``flow/spare_cells.tcl``,
run 028). The targets of section 3 take ``LEVEL=xde_3w`` and build in
``build/xde_3w_eco/``. The patched sources carry the derivative's
``+define+XDE_TAG_WAYS=3``, and the design description is
``designs/xde_3w_eco.json``. Here the layout step adds, removes, moves and
resizes no cell, and the sign-off configuration holds the base layers,
clock tree, ports, pins, pin order and outline of the routed ``xde_3w``.

``eco/spare_layout.tcl`` runs the edits of ``eco/alarm_edits.tcl``
unchanged, so the logic is that of ``xde_eco``, with a copy and two
buffers added. Where the abort has loads over 100 um from the base's abort
gate, the abort OR is split in two: the copy (``eco_abort_far``) reads the
same two nets and takes those loads, so that the OR on the worst path,
into the kill term of the fetch sequencer, drives only its near loads. On
the base of release 1.7 no abort load lies that far, and the OR is not
split. The registered alarm ``u_fetch.alarm_q`` and the sticky flop are
size-1 flops, so a buffer (``eco_alarm_buf``, ``eco_sticky_buf``) takes the
new gates that read each of them, and the flops keep their base loads and
scan successor. Each cell that the edits
create is then rebuilt from spare cells by ``eco/spare_map.tcl`` and
deleted. A cell whose function the mix holds takes the nearest free spare
of that function, by Manhattan distance to the median of its pins' cells
in x and in y (the centre, that is the mean, until the first build of
release 1.6, when far loads pulled the abort OR over 100 um off its path). Other cells are
rebuilt from two-input functions (``and4_1`` as two NAND2 and a NOR2, for
example). The sticky flop takes the nearest spare flop as it stands in its
chain, so its clock leaf, reset and shift enable are those of the base and
only its data input and output are rewired. The step then checks every
cell's master, place, orientation and status against the base, and lists
each net whose pins changed.

The changed nets are routed in a scratch session (``eco/held_route.tcl``)
that reads the patched DEF and makes every other net a special net with
its wires as special shapes. Nets with a non-default rule also get
blockages at the rule's spacing for the time of the route. Only violations
that name a changed net are counted, and the router's rule and antenna
checks run at the end. ``eco/splice_routes.py`` copies the changed nets'
routes into the patched DEF and fails unless every held net's wiring is
the same shape for shape. ``eco/spare_final.tcl`` reads the result back,
runs the antenna check once more and writes the final database. The
step repairs no antenna by itself. A violation in either check stops it,
and the repair would then be a layer change of the changed net or a spare
diode joined to it by hand. Run 028 needed neither.

A spare output is open in the base, so the base's router may run other
nets over it. A Metal1 output pin of a spare is reached only from the
Metal2 track above it, and in release 1.6 a base net ran along that track
over each fetch-group OR2 output. Each base signal net with a Metal1,
Via1 or Metal2 shape over a taken spare's open pin (the pin's box, 0.4 um
longer at each end along Metal2) is therefore released: its wire goes, and
it is routed again with the changed nets, with the pins of the base. The
released nets and the pins that they covered are listed in
``build/xde_3w_eco/layout/released_nets.txt``; clock nets, nets with a
non-default rule and special nets are never released. Where the held
route still finds no access point on a spare's pin, the spare goes on
``build/xde_3w_eco/layout/spares_shut_in.txt`` and the edits are mapped
and routed again, at most four times. The spares taken,
their functions and the reach to their farthest pin are listed in
``build/xde_3w_eco/layout/spares.txt``. Their endpoints, before and after,
are timed by ``eco-cost`` with that list. The results are in run 028, those of release 1.6 in run 030 and those of release 1.7 in run 031.

Synthesis at the 1.25 ns transition limit takes stronger sizes in the
alarm cones (``inv_4``), and such a cell is rebuilt from spares of its
function as for size 1. ``make LEVEL=xde_3w eco-slew`` lists the slew and
load of every changed or released net at each corner, in the base and in the ECO,
with the nets that the ECO creates marked new on the base side
(``build/xde_3w_eco/slew/``). The results of release 1.6 are in runs 029 and 030.

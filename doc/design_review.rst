.. ==========================================================================
.. design_review.rst : Bann-XDE review findings and their coverage
.. ==========================================================================

========================
Bann-XDE design review
========================

1 Review
========

The architecture plan was reviewed before any design work, against the
requirements and the plan alone. Concrete cases were worked through it
(area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards), its budgets were recomputed, and only faults that a failing case
shows were kept. The plan was fixed before the RTL was started, and no
requirement was eased. A second review of the fixed plan found four more cases.

Each finding names the test or run that would have failed on the old plan.
Testbench runs are named by their ``+test`` argument. A run marked passes
passed on the RTL of the first full pass. A run marked ECO belongs to the
testbench of the alarm ECO revision, which passes on the revised RTL and,
in the sign-off's gate-level runs, on the routed ECO netlist (run 023). The protocol models are described in "Bann-XDE protocol
models", and their variants are the broken rules that each model must
reject.

2 First review
==============

The findings of the first review are given in the following table.

.. table:: First review

   ===  ========  ==============================================  ======================================  ========================================
   ID   Severity  Failing case                                    Fix                                     Covered by
   ===  ========  ==============================================  ======================================  ========================================
   R1   critical  With the order line, tag group, prefetch, a     The tag group is read first, then the   ``workload`` (passes): the first line
                  miss had its tag at least O+48 cycles after     line, then the prefetch                 after reset and the cold line 0x1203
                  the line's last word (O is the flash command    (specification, section 2.3).           (``L[1:0]`` = 3) are measured, at most
                  overhead). The first line after every reset                                             15 cycles. Fetch model, tag before the
                  misses, so the 15-cycle bound failed on it.                                             last word.
   R2   major     A cold jump to line 0x1000 prefetched 0x1001    Every lookup is compared with the fill  ``misses`` (passes): cold lines 0x1000
                  while its group 0x400 was still filling. The    in flight. A lookup in the fill's set   to 0x1003 give one tag-group command.
                  lookup missed, read the group again (O+48       waits for it and then hits              Assertion that no set holds a group
                  cycles) and placed it in both ways.             (specification, section 5.3).           twice. Tag-cache model.
   R3   major     Lines L and L+2 share a bank. With two          Each bank port serves the write first   ``stalls`` (passes): two outstanding
                  requests accepted and ``refill_rsp_ready`` low  and delays the read by one cycle        requests, stalls of 40 to 100 cycles at
                  from T+13 to about T+60, the delayed beat       (specification, section 4).             12 release offsets. Bank wrapper
                  reads of L met the plaintext writes of L+2 at                                           assertion, never a read and a write in
                  T+61, T+73 and later, on a single-port macro.                                           one cycle.
   R4   critical  Beat 0 entered the response register at T+12,   Beat 0 is loaded through a select that  ``errors`` (passes): corrupted tags and
                  before the compare was registered, so a         gives zero on a mismatch, and           ciphertext. Assertion that
                  failing line's plaintext was on                 ``refill_rsp_data`` is zero whenever    ``refill_rsp_data`` is zero while
                  ``refill_rsp_data`` at T+12 and on the error    no verified beat is presented           ``refill_rsp_valid`` is low or
                  beat at T+13.                                   (specification, section 2.1).           ``refill_rsp_error`` is high.
   R5   critical  ``refill_req_ready`` followed ``alarm``         ``alarm`` is registered at the east     Early sign-off and placed timing in func
                  through logic. That path has 7.5 - 4.1 - 3.0 -  edge and ``refill_req_ready`` comes     at the slow corner show no port-to-port
                  0.25 = 0.15 ns, and one gate into 20 fF takes   from a register. In the base, a         path. ``alarm`` (passes): a request in
                  about 0.2 ns at the slow corner.                request accepted in the alarm's first   each cycle around an alarm rise.
                                                                  cycle is served.
   R6   critical  The ECO as first planned fed the alarm only     The alarm raises the abort of a key     ``alarm`` (passes, ECO): a one-cycle
                  into the MAC state select. A line verified at   fall, discards the prefetch, restarts   alarm swept from the key load to K1
                  T+12 still left after an alarm at T+12, the     a cut K1 derivation, and the sticky     ready and from T-24 to T+16, during a
                  prefetched line verified after an alarm at      bit is cleared by writing 1. The base   response stall and a tag-miss wait.
                  T+5, a cut K1 derivation left a wrong K1, and   holds the abort net and low density     ``resets`` (passes, ECO): ring reset in
                  a ring reset during a read-and-clear lost the   around it (specification, section 10).  each cycle of a sticky-bit access. ECO
                  sticky bit.                                                                             equivalence check. Fetch model.
   R7   critical  A core reset alone with ``key_valid`` held      A key is loaded whenever ``key_valid``  ``key`` (passes): a core reset alone at
                  high cleared the key, no new rise came, and     is high and none is held.               80 ns in each cycle of a line with
                  every later line errored. The flash controller  ``core_rst_n`` also resets the flash    ``key_valid`` high, then a request after
                  also still held 13 words after a reset at       controller and the instruction cache,   the clear expects verified beats.
                  cycle 20 of a line, which shifted every later   and the testbench models them so.       ``key_valid`` rising in each cycle of
                  burst by 5 words.                                                                       the reset and of the clear.
   R8   major     A ring write of new bases and nonce while L+1   Shadow registers take effect on one     ``commit`` (passes): a commit in each
                  was prefetched and a group was filling          commit write, which stops commands,     cycle of a line, a prefetch and a tag
                  returned the old image's L+1 as verified and    discards the work in flight, errors     fill, then requests expect new-image
                  left old tags valid. The nonce takes several    the lines in flight and clears the      data or an error. Both protocol models.
                  writes, and lines decrypted between them still  directory. A fill from before the
                  verified.                                       commit never sets valid. The nonce is
                                                                  part of the address block.
   R9   critical  A west column of nine macros with a 180 um      A southwest tag block two macros wide   CI floorplan check and early sign-off at
                  strip needed 1,409.02 um of a 1,409.10 um core  (784 um high, 1,066 um with three       ``TAG_WAYS`` = 2. One placement run at
                  and overflowed by 14 um at the unit table's     ways), banks at the north edge, and a   3.
                  own cell count. With three ways it needed       floorplan script that derives the
                  1,964 um of about 1,586.                        outline and fails when the macros do
                                                                  not fit (specification, section 6).
   R10  major     Clock nets on IHP are held to a fanout of 8,    The leaves of the ``xde_regs`` and MAC  Clock-tree leaf fanout script on the
                  so full leaves left no slot for the ECO's new   control clock gates have at most six    base routed database. ECO sign-off
                  flops on the frozen tree, and a new clock       sinks.                                  fanout and frozen clock-tree checks.
                  buffer is not allowed.
   R11  major     Macro input hold binds at the slow corner       Hold delay is added once on each        Hold report at the macro pins after the
                  (1.05 ns on ``A_DIN``, 0.85 ns on ``A_ADDR``).  shared driver before its fan-out, or    clock tree, func at the slow and fast
                  A flop that launched a write had -0.76 ns of    the input is launched on the falling    corners. Full sign-off hold at both
                  hold slack, and up to 1,650 delay cells were    edge. The cells are in the unit table   corners.
                  missing from the cell and channel budgets.      and the channels. Hold is repaired at
                                                                  both corners in one run.
   R12  major     The round-loop budget used 0.20 ns of setup     The budget uses the kit's figures, and  Placed timing report of the MAC
                  (the kit's scan flop needs 0.35), a 0.35 ns     the MAC region and the pre-route gate   state-to-state path at the slow corner,
                  state select (about 0.6 ns with round, load,    are sized for 1.9 ns of wire            with its cell and wire shares, in the
                  clear and last-round bypass) and no net         (specification, section 3.2).           run record of the first placement.
                  derate. It promised 2.4 ns of wire where about
                  1.9 ns remain.
   ===  ========  ==============================================  ======================================  ========================================

The layout findings were covered by these runs. R5: the early sign-off
and the placed and routed timing show no port-to-port path, and the
``alarm`` run passes. R9: the floorplan check passes at two tag ways in CI
and at three ways in a scratch placement (run 001). R10: the leaf fanout
script found 84 leaves of at most six sinks on the routed base (run 022),
and on the ECO layout the sticky flop joined a leaf of four sinks, with
the frozen clock-tree check passing with only that flop excepted (run
023). R11: hold at the SRAM
inputs was positive after the tree at both corners (run 012), and the
whole sign-off met hold at every corner (run 016). R12: the placed MAC
state-to-state path and its shares are in run 001.

3 Second review
===============

The findings of the second review are given in the following table.

.. table:: Second review

   ==  ========  ==============================================  ======================================  ========================================
   ID  Severity  Failing case                                    Fix                                     Covered by
   ==  ========  ==============================================  ======================================  ========================================
   S1  critical  A key change left old keystream buffered, so    A key fall discards the prefetch, all   ``key`` (passes): key change with the
                 plaintext made with the old key could leave as  keystream and the CTR and MAC runs, as  next line's keystream buffered, then
                 verified.                                       a commit does (interface reference,     that line expects a new data command.
                                                                 section 6.2).                           Fetch model, variant 3 fails.
   S2  critical  A request after a commit could wait forever     The commit removes the fill from the    ``commit`` (passes): a commit in each
                 for a tag fill that the commit had discarded.   in-flight match, and requests are       cycle of a tag fill, then a request in
                                                                 refused until the clear has ended and   the same group completes with the new
                                                                 the old bursts have drained (interface  image's data. Both protocol models,
                                                                 reference, section 6.3).                variant 2 fails.
   S3  critical  A scan shift could read the loaded keys out of  Keys, K1, keystream and MAC state are   ``scan`` (passes, RTL): keys held, then
                 the chains.                                     cleared at every change of              ``scan_mode`` raised and dropped; the
                                                                 ``scan_mode``, seen by a flop outside   held keys are cleared and reloaded
                                                                 the chains, and ``scan_en`` has no      from the port. ``scan_en`` alone changes
                                                                 effect while ``scan_mode`` is low       nothing. ``check-scan`` (passes, final
                                                                 (interface reference, section 8.2).     netlist of run 017): keys, K1 and
                                                                                                         keystream held, ``scan_mode`` raised,
                                                                                                         every secret flop shifts out as 0.
                                                                                                         Fails with the clear cut.
   S4  major     After an ECO alarm every later request errored  The abort event, which errors the       ``alarm`` (passes, ECO): requests after
                 until the key was reloaded.                     lines in flight, is separate from the   an alarm expect verified beats. Fetch
                                                                 no-key state, which errors later        model.
                                                                 requests. The ECO alarm raises only
                                                                 the event and keeps the keys
                                                                 (interface reference, sections 6.3 and
                                                                 7).
   S5  critical  Release 1.0 netlists: four chains ended on K1   Every ``scan_out`` passes an AND gate   ``check-scan`` (passes, final netlists
                 or keystream flops, and their ``scan_out``      enabled by the shift enable, added by   of run 024): ``scan_out`` is 0 in 200
                 buffers showed those bits in functional mode    the chain stitching. The placement      functional cycles with keys held, in
                 (``scan_out[5]`` read K1 bit 115 with the key   check fails a chain without its gate.   the rise window, after the fall and
                 held). Found by the netlist scan check.                                                 before each capture edge. Fails on the
                                                                                                         release 1.0 netlist and with the gate
                                                                                                         enable cut.
   ==  ========  ==============================================  ======================================  ========================================

S5 was not found by a review. The netlist scan check found it after
release 1.0, and it is kept here beside S3 because it breaks the same rule.

4 Later changes
===============

The protocol models added the rules listed in the design specification,
section 12. They narrow the fetch and tag-cache behaviour within the
interface reference, except the discard of the prefetch by the ECO alarm,
which extends section 7 of the interface reference. These rules have not
yet had a review of this kind.

5 Review of the alarm rules
===========================

The alarm rules of the ECO revision were reviewed by reading the RTL with
the ECO patch applied against the design specification, section 10, and the
interface reference, sections 5.2, 6.3 and 7. An alarm was followed cycle by
cycle from its register in the fetch sequencer through the abort event, the
MAC clear, the K1 restart, the request table, the command register, the
route table, the line error flags and the sticky bit, in each of the cases
of the two tables below. The discard of the prefetch by the alarm, which
section 4 lists as not yet reviewed, is part of this review. No fault of the
ECO RTL was found. The findings are gaps in the specification, where an
implementation could have taken the other reading, and they are given in the
following table.

.. table:: Review of the alarm rules

   ==  ========  ==============================================  ======================================  ========================================
   ID  Severity  Failing case                                    Fix                                     Covered by
   ==  ========  ==============================================  ======================================  ========================================
   A1  minor     An alarm high in cycle n and a write of 1 to    The alarm wins, as in the ECO RTL, and  ``resets`` (passes, ECO): an alarm in
                 ``ALARM_STICKY`` that takes effect in cycle     the interface reference, section 7,     each of 61 cycles of a ``STATUS`` read
                 n+1, the cycle whose end sets the bit. The      now says so.                            and of a clearing write at one ring
                 interface reference did not say which wins. A                                           phase. The first write that keeps the
                 copy of the RTL in which the write wins ends                                            bit must come one offset after the last
                 with the bit clear, although the alarm aborted                                          read that sees it (21 after 20). The
                 the lines in flight.                                                                    copy in which the write wins fails (22
                                                                                                         after 20).
   A2  minor     An alarm, then ``core_rst_n`` alone. The        The interface reference, section 7,     ``resets`` (passes, ECO): alarms from 6
                 interface reference gave no reset value for     now states this behaviour. The bit is   cycles before to 9 cycles into a core
                 ``ALARM_STICKY`` and did not say whether an     cleared by ``core_rst_n``, an alarm     reset alone read 0 afterwards, alarms
                 alarm during a core reset is recorded. The ECO  while it is low is not recorded, and    held 4 and 8 cycles past the release and
                 RTL clears the bit with ``core_rst_n`` and      one still high 4 cycles after the       one in the directory clear read 1, and
                 holds the registered alarm in reset, so an      release is.                             the next lines verify. A copy whose bit
                 alarm that ends within a core reset leaves no                                           survives the core reset fails.
                 trace.
   A3  minor     A line L requested, its prefetch of L+1 read    The discard holds whether or not the    ``alarm`` (passes, ECO): four held
                 and judged, then an alarm with no line in       CMAC run has ended (interface           prefetches, each read again after the
                 flight. The interface reference gave the cut    reference, section 7).                  alarm and verified. The copy that keeps
                 CMAC run as the reason for the discard, which                                           them fails.
                 does not hold here, so the held line could be
                 kept. The ECO RTL drops it. A copy that keeps
                 it returns an error beat when L+1 is
                 requested, because the abort has set the error
                 flag of its slot.
   A4  minor     An alarm high in cycle n and a request          Section 7 now says that in the ECO      ``alarm`` (passes, ECO): a request
                 accepted in cycle n-1. Section 7 of the         revision such a request ends as         offered in each cycle from 6 before to 4
                 interface reference says that such a request    section 6.3 states.                     after the rise of a one-cycle and of a
                 is served, which is the rule of the base                                                40-cycle alarm.
                 revision. In the ECO revision the request is
                 in flight at the abort in cycle n+1 and
                 returns an error beat (section 6.3).
   A5  minor     The design specification, section 10, clears    Section 10 now names the edge. The      No port shows the difference, because
                 the MAC chain "at the next edge", which for an  collision table of the interface        either edge leaves a cut K1 derivation
                 alarm high in cycle n can be read as the edge   reference, section 6.4, uses the same   restarted and the same beats. ``alarm``
                 that ends cycle n. The RTL clears it at the     words after the abort event, where      (passes, ECO) holds the RTL to the abort
                 edge that ends cycle n+1, as section 7 of the   they read correctly, and is left as it  in cycle n+1.
                 interface reference states.                     is.
   A6  minor     The design specification, section 6, places     None. The floorplan section is left as  No test. The patched RTL was read for
                 the MAC state registers near the east edge so   it is, because the placement it         the loads of ``alarm``.
                 that the path from ``alarm`` into the state     explains is frozen with the base
                 select of the ECO fits its 4.1 ns input         layout.
                 budget. The ECO clears the MAC from the
                 registered alarm, and ``alarm`` has no other
                 load, so that path does not exist.
   ==  ========  ==============================================  ======================================  ========================================

Each case that had no covering test was given one in the testbench of the
ECO revision. Each added check was seen to fail once on a copy of the
patched RTL with one rule changed: the write winning over the alarm, a
sticky bit that survives a core reset, a sticky bit cleared by a ring reset,
a sticky bit set only on the rise of a held alarm, a held prefetch kept
through the alarm, tag words dropped by the alarm, no job abandon by the
alarm, and no restart of a cut K1 derivation. The ``alarm`` and ``resets``
runs with the added tests pass on the patched RTL in the simulator and in
Verilator, and on the routed ECO netlist of the release build in the
simulator. The sign-off coverage and mutant figures of the ECO revision were
taken before these tests were added.

The cases worked without a fault are given in the following table, with the
run that covers each.

.. table:: Alarm cases without a fault

   ============================================================================  ========================================
   Case                                                                          Covered by
   ============================================================================  ========================================
   Key load and K1 derivation: an alarm in each cycle from L-1 to L+15, held     ``alarm``: K1 sweep, and held and double
   alarms and two alarms in one derivation. A cut derivation restarts after the  alarms (added).
   alarm, the waiting request errors and the next line verifies with the right
   K1.
   Request accepted from 6 cycles before to 4 after the alarm. Up to cycle n+1   ``alarm``: one-cycle and 40-cycle
   it is in flight and fails, from n+3 it is served.                             alarms.
   Line in flight from acceptance to its last beat. Beats presented by cycle     ``alarm``: life of two lines in flight,
   n+1 stay, the line then ends with one error beat, and later lines verify.     T-24 to T+16 and T-24 to T+64 (added).
   Prefetch in its burst, with its command waiting, already judged, and into a   ``alarm``: T sweeps, waiting commands,
   cold next group, and the dropped line requested in cycle n+3. No prefetch     held prefetch and next-group sweep (the
   command follows the abort, and the line is read again and verifies.           last two added).
   Tag fill in flight for a request or a prefetch, and a tag-group command       ``alarm``: tag-miss wait, waiting
   waiting. The fill runs on, and the group is read once.                        commands and next-group sweep.
   Response stall with beat 0 to 3 on the port. The held beat is kept, and an    ``alarm``: response stall sweep.
   error beat follows.
   Ring access: ``ALARM_STICKY`` set, kept by reads, by writes of 0 and by a     ``alarm`` (held alarm added),
   write of 1 while the alarm is high, cleared by writing 1, and ``STATUS``      ``resets``.
   accesses cut by a ring reset.
   Ring reset alone around an alarm. The core domain aborts the lines in flight  ``resets``: an alarm in each cycle from
   as usual and the bit is set.                                                  4 before the fall of a ring reset alone
                                                                                 to 5 after its release (added).
   ============================================================================  ========================================

Two sweeps were also run once in finer steps outside the testbench, and
found no fault: the prefetch into a cold next group in every cycle from 0 to
340 after the request, and the alarm from T-30 to T+80 with the prefetched
line requested in cycle n+3. The testbench keeps the first at every second
cycle and the second from T-24 to T+64.

The table of ECO changes in section 10 of the design specification lists
changes to the MAC chain, the plaintext buffer and the key interface. The
ECO did not need them, because these units already act on the abort event
and restart a cut derivation. The table is marked as estimates and is left
as it is. This review did not work an alarm with ``scan_mode`` high, an
alarm in the same cycle as a key fall or a commit, or an alarm with
``PREFETCH_EN`` clear.

6 Review of the 150 MHz grade
=============================

One reading of the speed-grade plan (section 11 of the architecture plan)
and of the locked limits of ``xde_150``, hunting failures at limits,
errors, mode changes and budgets, found five cases. Each is given in the
following table with the run that covers it. Runs are those of the run
log; run 025 is the speed grade's record.

.. table:: Review of the 150 MHz grade

   ===  ========  ==============================================  ======================================  ========================================
   ID   Severity  Failing case                                    Fix                                     Covered by
   ===  ========  ==============================================  ======================================  ========================================
   F1   critical  The budget covered only the round loops. The    SRAM read budgeted (specification,      Run 025: the release 1.1 layout timed
                  SRAM read (5.15 ns slow, 5.41 ns with derate)   section 4). Capture flops in a band at  at 6.667 ns, endpoints by group with
                  leaves 0.66 ns at 6.667 ns for wire and skew,   the macro pins and each macro clocked   the worst SRAM path split; the first
                  against 1.49 ns at 7.5 ns. Every release 1.1    ahead of them in the grade's flow       placed run of the grade; the SRAM clock
                  endpoint under +0.833 ns fails too.             (specification, section 6.3).           table of the final layout; sign-off
                                                                                                          setup at slow.
   F2   major     A timing change in the shared RTL would         Implementation first: no RTL change.    ``make signoff`` of run 025 rebuilt
                  rebuild the released 133.3 MHz base and its     The grade's steps are in its own flow   ``xde`` and ``xde_eco`` with the final
                  ECO on a new layout, and move the chip's clock  settings, and the base flow rebuilt     DEFs and figures of release 1.1, and
                  balancing against 2.161 ns without notice.      from the new files gives the same       the ``record`` check passed on both in
                                                                  netlist, DEF and views.                 the release 1.2 runs.
   F3   major     The ECO's worst path (+0.097 ns at 7.5 ns)      The grade carries the base alarm        Integration notes, section 11.
                  would be about -0.74 ns at 6.667 ns, so the     behaviour only. Release 1.3 adds the    Measured in run 026 against that
                  150 MHz grade would have no alarm ECO.          grade's ECO revision (section 7).       estimate: the first ECO layout of the
                                                                                                          grade had +0.152 ns on its worst ECO
                                                                                                          path, the MAC state +0.791 ns.
   F4   major     Fixed 3.0, 3.75 and 4.1 ns budgets gave the     Each budget is its share of the         ``signoff run signoff/xde_150.toml``
                  block less time than the plan at 6.667 ns, and  period rounded up to the picosecond     (timing checks) in run 025, and the
                  4.1/7.5 of 6.667 ns exactly (3.6446 ns)         (2.667, 3.334, 3.645 ns); the lock      133.3 MHz ``record`` check.
                  failed a lock of 54.67% by 0.2 ps.              gives 2.666, 3.333 and 3.644 ns.
   F5   minor     The locked pending row ``*`` lets any level     The project's testbench pending list    ``signoff lock`` (LOCK PASS) and
                  list any bench item.                            is empty, and outline and pins of       SIGNOFF PASS of ``xde``, ``xde_eco``
                                                                  ``xde_150`` are held to the base by     and ``xde_150`` in ``make signoff``
                                                                  the ``[frozen]`` check.                 of run 025.
   ===  ========  ==============================================  ======================================  ========================================

7 Review of the 150 MHz alarm ECO
=================================

One reading of the plan for the grade's ECO revision (section 12 of the
architecture plan) against the requirements, the locked limits of
``xde_150_eco`` and the release 1.2 repository found three cases. Each is
given in the following table with the run that covers it; run 026 is the
record of the grade's ECO.

.. table:: Review of the 150 MHz alarm ECO

   ===  ========  ==============================================  ======================================  ========================================
   ID   Severity  Failing case                                    Fix                                     Covered by
   ===  ========  ==============================================  ======================================  ========================================
   E1   major     The ECO's cost was taken from two worst slacks  The cost is taken per endpoint, from    Run 026: the first ECO layout timed by
                  that do not end at the same register, and only  the same endpoints before and after     group before any repair (setup at slow,
                  two groups were to be timed. The ECO also ends  the edits, and every group that the     hold at fast, both modes), the 850
                  in four fetch registers and adds a port path    ECO reaches is timed at slow, with      endpoints of the ECO's cone on the base
                  from ``flash_cmd_ready`` into                   hold at fast in both modes.             and on the ECO layout, and each group's
                  ``cmd_discard_q`` with 3.334 ns of budget.                                              worst path through the ECO's cells;
                                                                                                          the final sign-off, both modes.
   E2   major     The fallback laid the released ``xde_150`` out  No new base: after three attempts       ``make signoff`` of run 026: the grade's
                  again to make room for the ECO, which would     within the counts and the frozen tree   final DEF equals that of release 1.2
                  move a released placement and clock tree, and   the level would stay open in the        (digests with date lines left out), and
                  a renewed ``runs/signoff.csv`` row would let    pending list. The first attempt         its ``runs/signoff.csv`` row is
                  ``record`` pass on any new layout.              passed, so no fallback was taken.       unchanged.
   E3   major     Putting the grade's repair into the shared ECO  The repair is a step of its own         ``make signoff`` of run 026: the
                  layout step would also repair ``xde_eco`` and   (``eco/grade_repair.tcl``) that runs    133.3 MHz ECO rebuilt from the release
                  change its files, which ``record`` would not    only for ``xde_150_eco``.               1.3 files gives the final DEF,
                  show at a tolerance of 0.15 ns.                                                         synthesis netlist, netlist views, LEF,
                                                                                                          Liberty, SPEF and SDC views of release
                                                                                                          1.2.
   ===  ========  ==============================================  ======================================  ========================================


8 Review of the three-way derivative
====================================

One reading of the plan for the three-way derivative (section 13 of the
architecture plan) against the requirements, the locked limits of
``xde_3w`` and the release 1.3 repository found five cases. Each is given
in the following table with the run that covers it; run 027 is the record
of the derivative.

.. table:: Review of the three-way derivative

   ===  ========  ==============================================  ======================================  ========================================
   ID   Severity  Failing case                                    Fix                                     Covered by
   ===  ========  ==============================================  ======================================  ========================================
   G1   major     Over the four values of ``L[1:0]`` every one    Directory, compare and                  Run 027: placed timing by macro row at
                  of the 12 way macros feeds ``result_tag_q``.    ``result_tag_q`` at mid-height, no      slow (ways +4.08 ns or more, directory
                  Stacked as in the base, seven rows are about    capture channel more than about 650 um  +1.678 ns), the final tag-block path
                  1,236 um high and the directory would sit       from them; a placed-timing gate on the  (+0.221 ns in the flow, +0.220 ns at
                  about 975 um from way 0's channel, on paths     tag block by macro row; an RTL fix      sign-off). No RTL change was needed.
                  that had +0.29 ns in the base.                  only where no layout lever is left.
   G2   critical  The testbench image covers groups 3 to 5        The misses run gains a four-group       ``signoff run signoff/xde_3w.toml
                  only, so at three ways nothing is evicted and   eviction test with image lines of       --only design,bench,coverage,mutants``
                  a mutant in the victim choice, the rank         group 6, with counts equal at two and   on the first passing three-way RTL
                  ageing or the invalid-victim arm survives.      three ways; the tag cache asserts       (28 of 30, 17 of 20); ``make
                                                                  distinct ranks and the LRU victim.      eviction-mutant-bad``: six mutants, each
                                                                                                          failing an eviction step.
   G3   major     The plan quoted the base's skew but asked for   The base's clock settings; capture      Run 027: insertion, skew with SRAM pins
                  the grade's early macro clocks, which measured  flops at the macro pins; early macro    and clock-pin slew at the first tree
                  0.518 ns and would come to about 0.56 to        clocks only where a path calls for      and on the final layout at every corner
                  0.58 ns on the larger die.                      them.                                   (0.425 ns at slow, final); own
                                                                                                          clock-tree check in ``make signoff``.
   G4   major     The router's pin placement reorders pins, and   The base's pin plan mapped onto the     ``[frozen]`` ``pin_order`` in
                  the base's coordinates would leave east and     new edges in proportion, order kept,    ``signoff/xde_3w.toml`` on the final
                  north pins inside the larger die.               placed by script.                       layout, and in CI on the placed DEF;
                                                                                                          ``make LEVEL=xde_3w pin-map-bad``.
   G5   minor     A workload trace that differs from the          The three-way RTL and netlist traces    ``make signoff``: the three-way RTL and
                  two-way reference was allowed, but the          equal the reference exactly.            final netlist give the reference trace
                  workload keeps one group per set.                                                       in all 16,676 cycles.
   ===  ========  ==============================================  ======================================  ========================================

The global route of the first three-way layout found one case that the
review had not worked: the vertical wires that cross the macro rows to the
middle channel overflowed the base's 60 um column gap. The gap is 140 um
at three ways (run 027, section 3).

9 Review of the derivative's metal-only ECO
===========================================

One reading of the plan for the derivative's alarm ECO (section 14 of the
architecture plan) against the requirements, the locked limits of
``xde_3w`` and ``xde_3w_eco`` and the release 1.4 repository found five
cases. Each is given in the following table with the run that covers it;
run 028 is the record of both derivative layouts.

.. table:: Review of the derivative's metal-only ECO

   ===  ========  ==============================================  ======================================  ========================================
   ID   Severity  Failing case                                    Fix                                     Covered by
   ===  ========  ==============================================  ======================================  ========================================
   M1   major     The spare-cell layout changes ``xde_3w``'s      A new revision of ``xde_3w``: its       Run 028: ``xde_3w`` signed off again
                  DEF, netlist, parasitics, views and released    ``runs/signoff.csv`` row renewed with   and its row renewed; integration notes,
                  figures, and the record check allows 0.15 ns    the reason, views issued again, the     section 12; ``make release-compare`` of
                  at 7.5 ns, so nothing would show the change.    integration notes restated; the four    the four two-way levels in ``make
                                                                  two-way levels compared with release    signoff``.
                                                                  1.3.
   M2   major     Holding clock wires in the released ECO         The held route is a step of             ``make clock-wires`` in ``make
                  routes would change their released files.       ``xde_3w_eco`` alone; on the released   signoff``: strict on ``xde_3w_eco``
                                                                  ECO levels the clock-wire check lists   (1,103 clock nets equal), report on
                                                                  each changed clock net.                 ``xde_eco`` (1 net) and ``xde_150_eco``
                                                                                                          (3 nets); ``clock-wires-bad``.
   M3   major     A size-1 spare far from the alarm cones adds    Groups beside the cones from a trial    Run 028: trial ECO on the routed
                  wire that cannot be mended once the base        of the edits on the derivative's own    derivative, slack per endpoint before
                  layers are fixed.                               routed layout, timed per endpoint;      and after at slow and hold at fast in
                                                                  size-2 gates and ``buf_4`` in the mix.  both modes; sign-off of ``xde_3w_eco``.
   M4   major     A spare flop on a clock-gate leaf misses the    Spare flops on the ungated core clock   ``make spare-inventory`` and
                  alarm, and a reset pin tied inactive cannot     root before the tree, reset and shift   ``spare-inventory-bad``; equivalence of
                  reach the reset tree in metal only.             enable on their trees within the        the ECO netlist with the alarm RTL; the
                                                                  fanout limit; the ECO rewires data and  ECO alarm bench on RTL and netlist; the
                                                                  output only.                            sign-off's fanout check.
   M5   major     Antenna repair inserts diodes, which fail the   A spare diode in every group; repair    The held route's and the final
                  base-layer check, and rerouted nets can break   by layer changes and spare diodes       session's antenna checks (0 net and 0
                  the antenna rules again.                        only; the router's check and the kit's  pin violations); the sign-off's antenna
                                                                  deck both run.                          and DRC checks with the kit's extra
                                                                                                          rules on ``xde_3w_eco``.
   ===  ========  ==============================================  ======================================  ========================================

The held route met one case that the review had not worked. A spare's
output is open in the base, so the base's router runs other nets over it,
and with every other wire held some spare outputs have no access point.
The ECO passes over each such spare and maps its edits again (five spares
in run 028). Keeping Metal2 clear over the spare outputs in the base was
tried first and left the base route with 1,302 violations.

10 Review of the data transition limit
======================================

One reading of the plan for release 1.6 (section 15 of the architecture
plan) against the requirements and the locked limits of all six levels
found six cases. Each is given in the following table with the run or
test that covers it; runs 029 and 030 are the records of release 1.6.

.. table:: Review of the data transition limit

   ===  ========  ==============================================  ======================================  ========================================
   ID   Severity  Failing case                                    Fix                                     Covered by
   ===  ========  ==============================================  ======================================  ========================================
   T1   major     ``xde_eco`` was built by a step that locks      The ECO-only repair of the grade        Sign-off's electrical check of
                  every base cell and repairs nothing, and its    (``eco/grade_repair.tcl``: ECO cells    ``xde_eco`` at every corner; the ECO's
                  ECO cells are size 1 (the ``flash_cmd_ready``   sized and buffered, base held) runs     cell counts in ``eco-layout`` and the
                  inverter drove 259 fF at 1.62 ns on the         for ``xde_eco`` too, within 200 added   sign-off goals (run 029).
                  grade in run 026).                              and 400 moved.
   T2   medium    The sticky flop joins an existing clock leaf,   Both routes of the two-way ECOs hold    ``make clock-wires``: strict on
                  which the route takes again whole, and held     every clock wire but that leaf          ``xde_eco``, ``xde_150_eco`` and
                  base wiring can shut in a new cell's pin.       (``eco/held_clocks.tcl``), which is     ``xde_3w_eco`` with the leaf allowed by
                                                                  allowed by name in a strict check; a    name, ``clock-wires-bad`` on a moved
                                                                  shut-in new cell is placed again.       segment, and ``clock-leaf`` before and
                                                                                                          after (run 029).
   T3   medium    Case analysis holds ``scan_en`` and             The flow repairs with both ports free   ``check-constant-nets`` in
                  ``scan_mode`` constant in both modes, so the    (``xde_flow.sdc``); a check of the      ``own-checks`` on all six layouts at
                  sign-off's slew check reads no pin of the       project reads every pin of both trees   three corners, and
                  shift-enable tree or the scan-mode net.         on each final layout, ports free.       ``check-constant-nets-bad`` on a
                                                                                                          collapsed tree.
   T4   major     A new ``xde_3w`` base changes its base layers,  Release 1.6 replaces every level, the   Integration notes, section 14; release
                  so no metal set of 1.6 fits masks made from     derivative's base-layer masks           notes of 1.6; ``make signoff`` of the
                  the 1.5 base.                                   included; 1.5 is not signed off         release commit.
                                                                  against the limits of 1.6.
   T5   minor     The SRAM input limits fall with the corner      The run record gives the worst slew     Run 029, sections 1 and 3 (``make
                  (0.595 ns slow, 0.38 ns fast), so the slow      against its own limit at each corner    slew-levels``).
                  corner is not the worst at an SRAM pin.         and mode.
   T6   minor     The metal-only ECO cannot resize a base         The trial reads the slew and load of    Run 029, section 4, and run 030,
                  driver whose load the change raises             every net that the change drives or     section 5 (``make LEVEL=xde_3w
                  (``discard_event``, 113 to 194 fF in run        loads. The drivers of                   eco-slew``); sign-off of
                  028).                                           ``u_fetch.kill``, ``u_fetch.abandon``   ``xde_3w_eco`` (run 030).
                                                                  and ``discard_event`` are size 2 and
                                                                  held in the base; the abort OR is
                                                                  split so that the copy on the kill
                                                                  path drives its near loads only.
   ===  ========  ==============================================  ======================================  ========================================

11 Review of the power recovery
===============================

One reading of the plan for release 1.7 (section 16 of the architecture
plan) against the requirements, the release 1.6 repository, the sign-off
command's description of its power, function and timing checks and the
kit's Liberty files found four cases. Each is given in the following table
with the run or test that covers it; run 031 is the record of release 1.7.

.. table:: Review of the power recovery

   ===  ========  ==============================================  ======================================  ========================================
   ID   Severity  Failing case                                    Fix                                     Covered by
   ===  ========  ==============================================  ======================================  ========================================
   P1   major     Power recovery sizes cells down to the margin   Recovery on the global routes keeps     Sign-off's setup goal of at least
                  that it is given, and sign-off reads below the  0.29 ns (0.34 ns on the grade), and     +0.10 ns on all six levels; the
                  router: 40 ps on the base and 0.18 ns on the    the routed repair aims at 0.25 ns       per-endpoint ECO cost tables of the
                  grade in run 025, 0.14 ns on a tag capture      (0.30 ns), the floor plus each          three ECOs (run 031, sections 4 and 7).
                  path of the first 1.7 layout. The alarm         level's gap. The cones of the alarm
                  change slows base paths with room, and the      change and the spare cells are held
                  metal-only ECO can resize nothing.              during recovery
                                                                  (``flow/recover_power.tcl``).
   P2   medium    The power target and the setup floor stood in   Each level's locked limits carry        Sign-off's power figure and goals on
                  no limits file, and two bounds were rounded     ``power_mw`` at 85% of its 1.6 figure,  every level (run 031, sections 5 and 9).
                  up.                                             rounded down, and ``setup_slack_ns``
                                                                  at least 0.10.
   P3   medium    The kit's one gating cell crosses 150 ps at     Every gate drives one buffer or a       Sign-off's clock-pin slew check at
                  about 35 fF at the typical corner, so eight     subtree of the tree builder; the        typical and ``check-clocks`` at slow,
                  sinks on its own wire break the clock-pin       clock-tree check reads gate outputs as  on all six layouts (run 031, section 3).
                  slew limit.                                     part of the tree, with the gate delay
                                                                  in the skew.
   P4   minor     The CTR entries' clear and load run through     The CTR gates take the register terms   ``make gates`` on the placement and the
                  the keystream pop from ``flash_rd_valid``, not  of the condition and the discard        built tree of each base, the workload
                  from flops.                                     event. The pop stays in the bank        port trace and the equivalence proofs
                                                                  selects, so the cycle count is          (run 031, section 2).
                                                                  unchanged.
   ===  ========  ==============================================  ======================================  ========================================

12 Review of the register-access resets
=======================================

The repair of the ring access across a core reset changes the reset plan
of the register-access handshake (specification, section 8), so the new
plan was reviewed against the requirements, the specification and the RTL
by a reading that had no part in it. Its findings are given in the
following table, with the run or test that covers each; runs 032 and 033
are the records.

.. table:: Review of the register-access resets

   ===  ========  ==============================================  ======================================  ========================================
   ID   Severity  Failing case                                    Fix                                     Covered by
   ===  ========  ==============================================  ======================================  ========================================
   H1   medium    After a ring reset alone, with ``core_rst_n``   The ring node's synchronizer carries    ``resets``: a frame in each of the
                  high, the ring node's synchronizer read the     the inverse (``u_sync_core_down``), so  first ring edges after a ring reset
                  core as down for two edges after the node was   a ring reset leaves the core up and a   alone, at each phase against
                  enabled, so a frame whose first byte came at    frame in a core reset is caught by its  ``core_clk`` (run 032).
                  the first allowed edge was refused with the     later bytes.
                  error bit.
   H2   low       A ring reset asserted on a ``core_clk`` edge    The core end has no reset pin and       ``make reset-data``: its reset-crossing
                  at which the register file takes requests       reads the ring reset through            part fails with 152 registers on the RTL
                  clears the request synchronizer, the seen flag  ``u_regs.u_sync_link``. The ring        before the repair and passes after it,
                  and the ring's payload with some skew, so the   node's launch registers and payload     and ``make reset-crossing-bad``; the 2.5
                  register file can take the last access again    have none either and are cleared        ns bound of the timing sign-off; ``make
                  or write a mix of two requests to another       through                                 reset-skew``: 163,458 trials of skewed
                  register.                                       ``u_ring_node.u_sync_ring_up``, so a    ring reset branches at rest and during
                                                                  move that the reset causes comes after  writes, none failed, against 174 failed
                                                                  the register file has stopped           on the RTL before the repair and ``make
                                                                  (specification, section 8.3).           reset-skew-bad`` (run 033).
   H3   none      Every request frame gets one response under     No change.                              Sweeps of the reset phase against a
                  a core reset alone, the error rule of section                                           frame at 7.5 and 6.667 ns (17,160 runs
                  5.1 holds, and no toggle or payload is lost or                                          with a core reset, 4,800 with a ring
                  repeated after either reset alone, as                                                   reset or both), outside the repository;
                  checked.                                                                                the ``resets`` run.
   ===  ========  ==============================================  ======================================  ========================================

.. ==========================================================================
.. specification.rst : Bann-XDE design specification
.. ==========================================================================

==============================
Bann-XDE design specification
==============================

1 Design
========

Bann-XDE (level ``xde``) decrypts and authenticates execute-in-place code
between the octal-SPI flash controller and the instruction-cache refill
port. It is one flat block in IHP SG13G2 with about 31,000 cells (estimate)
and 11 single-port SRAM macros, and it runs at 133.3 MHz at the slow corner
(1.08 V, 125 C). The ports, registers, data formats and the behaviour seen
at the ports are specified in the interface reference. This document
describes the implementation behind them.

1.1 Data flow
-------------

A refill request names a 32-byte line ``L``. The fetch sequencer looks up
the tag of ``L`` in the tag cache. On a miss it reads the line's tag group
from the flash tag region, then it reads the line's eight words and
prefetches ``L+1``. The CTR engine makes the keystream blocks ``S0`` and
``S1`` from the image nonce and ``L``, and the plaintext ``C xor S`` is
written into a plaintext bank as the words arrive. The MAC chain computes
AES-CMAC over the address block ``A`` and the ciphertext blocks ``C0`` and
``C1``, and compares the first 64 bits with the stored tag. A match releases
the line from the bank as four 64-bit beats. A mismatch returns one error
beat with zero data. The ring node frames register accesses in the ring
clock domain and passes them to the register file in the core domain.

The units are listed in the following table. The RTL is SystemVerilog with
one module per file, and the cell counts are estimates made before the
first synthesis.

.. table:: Units

   ==================  ==============================  ========================================  ===============
   Unit                Modules                         Function                                  Cells
   ==================  ==============================  ========================================  ===============
   MAC chain           ``xde_mac``                     CMAC over A, C0 and C1 with subkey K1,    11,000
                                                       one round per cycle, tag compare
   CTR engine          ``xde_ctr``                     S0 and S1 of each line, one round per     11,500
                                                       cycle, keystream buffer of two lines
   Round datapath      ``xde_aes_round``,              SubBytes, ShiftRows, MixColumns, key      in the above
                       ``xde_sbox``, ``xde_key_step``  add and the on-the-fly key step
   Tag cache           ``xde_tag_cache``               directory and ways, lookup, fill,         1,900
                                                       fill-in-flight match, LRU, clear sweep
   Plaintext buffer    ``xde_pt_buffer``               two banks, write-first arbitration,       1,000
                                                       beat read, line error flags, error beat
   Fetch sequencer     ``xde_fetch``                   request intake, commands, word routing,   1,400
                                                       prefetch and discard
   Key interface       ``xde_key``                     key load, zeroization, K1 derivation      500
   Ring node           ``xde_ring_node``               ring framing, register-access handshake   700
   Registers           ``xde_regs``                    control, shadow bases and nonce, commit,  1,300
                                                       status, counters
   Wrappers            ``xde_sram_256x64``,            SRAM macros, ``sg13g2_slgcp_1`` clock     200
                       ``xde_sram_64x64``,             gates, two-flop synchronizers
                       ``xde_clock_gate``,
                       ``xde_sync``,
                       ``xde_reset_sync``
   Macro input hold    inserted by the flow            delay cells on shared macro drivers       300 to 1,600
   ==================  ==============================  ========================================  ===============

The total is 29,800 to 31,100 cells with about 2,900 flip-flops, all of
them scan flops. The sizing parameter ``TAG_WAYS`` in ``xde_pkg`` is 2.
Three ways are accepted. The first synthesis counts the cells, and
``TAG_WAYS`` is then set to the value nearest 31,000 cells.

2 Line pipeline
===============

2.1 Verdict latency
-------------------

Flash words arrive every 6 cycles. Let ``T`` be the cycle in which word 7
of line ``L`` is taken. Word 3, which completes ``C0``, is then taken in
``T-24``. By ``T`` the tag is in the line slot (section 5), the keystream
is ready, and ``A`` and ``C0`` have passed through the MAC chain. The steps
from ``T`` on are given in the following table.

.. table:: Steps of a tag hit after the last word

   ====================  =======================================================
   Cycle                 Step
   ====================  =======================================================
   ``T``                 word 7 taken, ``C1`` complete
   ``T+1``               ``C1`` registered, MAC input loaded with state xor
                         ``C1`` xor ``K1``
   ``T+2`` to ``T+11``   ten rounds, one per cycle
   ``T+12``              64-bit compare registered, beat 0 loaded into the
                         response register through a select that gives zero on a
                         mismatch
   ``T+13``              ``refill_rsp_valid`` with beat 0 or the error beat
   ``T+14`` to ``T+16``  beats 1 to 3 while ``refill_rsp_ready`` is high
   ====================  =======================================================

The bound is 15 cycles after ``T``, so two cycles are spare. Because the
compare result drives the select of beat 0, the plaintext of a failing line
never enters the response register. With two cycles per round, ``C1``
alone would end in ``T+21`` and the first beat would come in ``T+23``. The
MAC chain therefore makes one full round per cycle, and its loop cannot be
pipelined because each CMAC block starts from the previous result.

2.2 Throughput
--------------

The octal DDR flash moves two bytes per flash clock of 22.5 ns, which is
three core cycles. A 32-bit word takes 6 cycles and a line of eight words
48 cycles. A sequential stream of tag hits continues each burst without a
gap and returns one line every 48 cycles. An AES block takes 11 cycles
(one load and ten rounds). The load of the round units per line is given in
the following table.

.. table:: Round unit load per line

   ==========  =====================  =================
   Unit        Blocks per line        Busy cycles of 48
   ==========  =====================  =================
   MAC chain   ``A``, ``C0``, ``C1``  33
   CTR engine  ``S0``, ``S1``         22
   ==========  =====================  =================

On a sustained stream the words fix the MAC schedule. Relative to ``T`` of
line ``L``, it is given in the following table.

.. table:: MAC schedule of a sustained stream

   =====================  ==========================================
   Cycles                 MAC chain
   =====================  ==========================================
   ``T+1`` to ``T+11``    ``C1`` of ``L``
   ``T+12`` to ``T+22``   ``A`` of ``L+1``
   ``T+23``, ``T+24``     idle
   ``T+25`` to ``T+35``   ``C0`` of ``L+1`` (its word 3 in ``T+24``)
   ``T+36`` to ``T+48``   idle
   =====================  ==========================================

The address block of ``L+1`` fits between ``C1`` of ``L`` and ``C0`` of
``L+1`` with two cycles to spare. ``A`` holds the image nonce and the line
address, so a tag binds a line to its image and its place. After a key load
the MAC chain derives ``K1`` in 11 cycles before the first verdict.

2.3 Commands, misses and prefetch
---------------------------------

Commands leave through one command register. Once raised, a command stays
until the flash controller takes it, as the valid/ready rule requires, even
when the line behind it has been aborted or discarded. A route table
follows the bursts that the flash controller holds (one running and one
pending). Each entry records where the burst's words go: to the tag fill,
to a line slot, or nowhere. Words always belong to the oldest entry. There are three line
slots, for two outstanding requests and one prefetched line.

On a tag miss the tag-group command goes first, then the data command, then
the prefetch of ``L+1``. A fill allocated by a miss always gets its
tag-group command (section 5.3), and the data command of any line in that
group follows it. The tag group therefore arrives before the line's first
word, and the latency of section 2.1 holds for misses, including the first
line after a reset.

The prefetch is looked up and fetched by the same rule once the data
command of the youngest request has been raised. A request that names the
prefetched line takes it over, and the line after it is then prefetched. A
request for another line discards the prefetch, and its route entries are
set to drop its words.

2.4 Abort, key fall and commit
------------------------------

The abort event sets the error flag of every line in flight and turns that
line's route entries to drop, so its slot can be reused at once. A line
with an error flag returns one error beat in its turn. A beat already on
the port stays until it is taken, as the interface reference, section 6.3,
states.

A key fall or a commit also discards the prefetch, all keystream and the
CTR and MAC runs, turns all route entries and a raised command to drop, and
removes the fill in flight, so no later lookup waits for it. A commit in
addition copies the shadow bases and nonce, starts the directory clear and
refuses requests until the clear has ended and the route table and command
register are empty. A key fall does not clear the directory, because the
victim way of a fill is not valid from the miss on (section 5.3).

3 Clocks and timing
===================

3.1 Clocks
----------

The clocks are listed in the following table. SDC clock names equal the
port names.

.. table:: Clocks

   ============  =====================  ==========================================
   Clock         Period                 Relation
   ============  =====================  ==========================================
   ``core_clk``  7.5 ns (133.3 MHz)     three times the 44.4 MHz octal DDR flash
                                        clock, pin at the southwest corner
                                        (``xde`` and its ECO revision)
   ``core_clk``  6.667 ns (150 MHz)     three times a 50 MHz flash clock, the
                                        speed grade ``xde_150`` and its ECO
                                        revision (section 6.3)
   ``ring_clk``  20 ns (50 MHz)         asynchronous to ``core_clk``
   both, shift   40 ns (25 MHz)         from the tester, timed together
   ============  =====================  ==========================================

Every cycle count at the ports is the same in both speed grades. The core
period is the one input of the constraints that differs: it is read from
``CORE_PERIOD_NS`` (7.5 ns when unset), and each core-clock port budget is
its share of the period rounded up to the picosecond (refill 40%, flash
50%, key and alarm 4.1 of 7.5), as the following table shows. The
integration notes, section 4, give the same table with the ring and scan
budgets.

.. table:: Core-clock port budgets of both grades

   ====================  ===========  =========  =========  ====================
   Ports                 Share        7.5 ns     6.667 ns   Lock at 6.667 ns
   ====================  ===========  =========  =========  ====================
   ``refill_*``          40%          3.000 ns   2.667 ns   at least 2.666 ns
   ``flash_*``           50%          3.750 ns   3.334 ns   at least 3.333 ns
   ``key_*``, ``alarm``  4.1 of 7.5   4.100 ns   3.645 ns   at least 3.644 ns
   ====================  ===========  =========  =========  ====================

The locked limits of the 150 MHz grade give each budget to the picosecond
below its share, so that a budget rounded up passes them.

Uncertainty is 0.25 ns for setup and 0.05 ns for hold. The core clock tree
has at most 3.0 ns of insertion delay and 0.6 ns of skew, including the
macro clock pins and the round units in the far northeast. Setup is timed
at the slow corner and hold at the slow and fast corners, in both modes.

Every output is driven from a register. ``alarm`` is registered at the east
edge and ``refill_req_ready`` comes from a register, because a path between
them would have 7.5 - 4.1 - 3.0 - 0.25 = 0.15 ns (6.667 - 3.645 - 2.667 -
0.25 = 0.105 ns at 150 MHz), less than one gate into 20 fF at the slow
corner. The port budgets are given in the integration
notes, section 4.

3.2 Round-loop budget
---------------------

The MAC round loop (state, 16 S-boxes, MixColumns, key add and state
select) is the critical path. Its budget at the slow corner, with the
kit's figures, is given in the following table.

.. table:: Round-loop budget

   ==========================================  =========  ==========
   Item                                        133.3 MHz  150 MHz
   ==========================================  =========  ==========
   Period                                      7.50       6.667
   Setup uncertainty                           0.25       0.25
   Clock-to-Q of ``sg13g2_sdfrbpq_1``          0.47       0.47
   S-box                                       2.60       2.60
   MixColumns and key add                      1.00       1.00
   State select (round, load, clear, bypass)   0.60       0.60
   Setup of ``sg13g2_sdfrbpq_1``               0.35       0.35
   5% derate on cells and nets                 0.35       0.33
   Left for wires and repair                   1.88       1.07
   ==========================================  =========  ==========

The 1.88 ns for wires is an estimate that placement must confirm. Placed
timing at the slow corner, with scan flops, clock gates, derates and
uncertainty, must be within 5% of the period (WNS no worse than -0.375 ns)
before routing starts. A longer path is fixed in the RTL, and the RTL must
stay cycle-exact (section 11).

3.3 Clock gates
---------------

Every clock gate is an ``xde_clock_gate``, which holds the kit's latch-based
gate ``sg13g2_slgcp_1``, and ``scan_mode`` is its test enable, so every
gated flop is clocked in shift. A gated bank keeps its own load or hold
select, so it changes exactly when it would on the core clock, and a gate
that opens in a cycle in which the select holds changes nothing. The gates
are listed in the following table.

.. table:: Clock gates

   ========================================  ====================================  ================================================
   Gate                                      Bank (flops)                          Enable
   ========================================  ====================================  ================================================
   ``u_key.u_cg_key``                        ``key_enc_q``, ``key_mac_q`` (256)    key load or key clear
   ``u_key.u_cg_k1``                         ``k1_q`` (128)                        K1 derivation done or key clear
   ``u_fetch.g_cipher[k].u_cg_c0``, ``_c1``  ciphertext words of a line (8 x 32)   data word ``k`` or ``k + 4`` of the line
   ``u_pt_buffer.u_cg_pt_low``               ``pt_low_q`` (32)                     plaintext word with an even index
   ``u_pt_buffer.u_cg_wr_data``              ``wr_data_q`` (64)                    plaintext word with an odd index
   ``u_pt_buffer.g_beat[k].u_cg_beat``       beat ``k`` of the line buffer (4 x    ``pipe2_valid_q`` and beat ``k``
                                             64)
   ``u_regs.u_cg_*_shadow``                  shadow registers of ``DATA_BASE``,    register write
                                             ``TAG_BASE``, ``NONCE_LO``,
                                             ``NONCE_HI``
   ``u_regs.u_cg_*_active``                  active copies of the same four        ``commit_q``
   ``u_regs.u_cg_lines_ok``,                 line and tag-read counters            ``line_ok_q``, ``line_err_q``, ``tag_read_q``
   ``_lines_err``, ``_tag_reads``
   ``u_ctr.g_entry[s].u_cg_first``           first keystream block of entry ``s``  flush, or round 10 of block 0 on entry ``s``
                                             (128)
   ``u_ctr.g_entry[s].u_cg_second``          second keystream block of entry       flush, or round 10 of block 1 on entry ``s``
                                             ``s`` (128)
   ``u_ctr.u_cg_round``                      CTR ``state`` and ``round_key``       running, flush, or entry in work neither
                                             (256)                                 complete nor empty
   ``u_mac.u_cg_round``                      MAC ``state`` and ``round_key``       not idle, ``clear`` or ``blk_valid``
                                             (256)
   ``g_way[w].g_macro[m].u_cg_cap``          capture register of each tag macro    ``read_q`` of that macro
   in ``u_tag_cache``                        (ways x 4 x 64)
   ``u_tag_cache.u_cg_dir_cap``              ``dir_cap_q`` (64)                    ``dir_read_q``
   ========================================  ====================================  ================================================

The enables of the CTR gates are formed from flops and ``discard_event``
alone. The pop of a keystream entry comes from ``flash_rd_valid`` and
cancels a run, so it is left out of these enables and kept in the bank
selects; the gates then open in the few cycles of a cancelled last round,
and the banks hold. The MAC gate opens on exactly the cycles in which its
select does not hold. The alarm revision adds its clear to ``clear``, so
the gate opens on the same edge.

A gate drives one buffer or a subtree of the clock tree, never its sinks on
its own wire, because the gate crosses the 150 ps clock-pin slew at about
35 fF at the typical corner. Its delay counts in the insertion delay and
skew of section 3.1. The enable of each gate is timed against the gate's
clock pin, and the setup of every gate is reported on the placement and on
the built tree (``make gates``).

4 Memories
==========

All 11 macros are single-port, with all signal pins on the bottom edge in
Metal2. Inside the wrappers the BIST pins are tied inactive, the bit masks
are tied to 1 and ``A_DLY`` is tied to 1. The macros are listed in the
following table.

.. table:: Macros

   ===============  ===================================  =====  ===============  ===================================
   Group            Macro                                Count  Size (um)        Organization
   ===============  ===================================  =====  ===============  ===================================
   Tag ways         ``RM_IHPSG13_1P_256x64_c2_bm_bist``  8      784.48 x 118.78  way ``w`` macro ``m`` holds the tag
                                                                                 of line ``4g+m`` for each of 256
                                                                                 sets
   Directory        ``RM_IHPSG13_1P_256x64_c2_bm_bist``  1      784.48 x 118.78  one entry per set (section 5.1)
   Plaintext banks  ``RM_IHPSG13_1P_64x64_c2_bm_bist``   2      784.48 x 64.36   16 line slots of four beats each,
                                                                                 consecutive lines alternate banks
   ===============  ===================================  =====  ===============  ===================================

Lines ``L`` and ``L+2`` share a bank, so a beat read delayed by response
backpressure can meet a plaintext write. Each bank port serves the write
and delays the read by one cycle. This arbitration is in the first RTL,
because the port trace of that RTL is the reference.

At the slow corner the clock-to-output time is 5.15 ns (3.07 ns typical,
1.88 ns fast). Each data output is captured by a register in the channel
beside its macro, with at most one gate between them, which leaves
7.5 - 5.15 - 0.25 - 0.35 = 1.75 ns for the wire. With the 5% derate on the
clock-to-output time (5.41 ns), 1.49 ns are left at 7.5 ns and 0.66 ns at
6.667 ns, for wire and for any lateness of the macro's clock against its
capture registers. The 150 MHz grade therefore holds the capture registers
at the macro pins and clocks each macro ahead of them (section 6.3).

Input hold binds at the slow corner, with 1.05 ns on ``A_DIN`` and 0.85 ns
on ``A_ADDR`` at the smallest slews of the kit's tables, against 0.41 and
0.34 ns at the fast corner. The figures grow with the data slew (0.92 ns on
``A_ADDR`` at 0.19 ns), so the drivers must keep the slew at the pins low.
Hold delay is added once on each shared driver, before it fans out to the
macros. Where that fails timing, the input is launched on the falling
clock edge. Hold is repaired at both corners in one run.

5 Tag cache
===========

5.1 Directory
-------------

The set index is ``L[9:2]`` and the group tag ``L[26:10]``. Each directory
word holds one entry per way, as the following table shows. Bits above the
last way read 0.

.. table:: Directory entry of way w

   =======================  ==============  ===============================
   Bits                     Field           Meaning
   =======================  ==============  ===============================
   ``[20w+19]``             ``valid``       the way holds a group
   ``[20w+18:20w+17]``      ``rank``        0 for the most recently used
   ``[20w+16:20w]``         ``group_tag``   ``L[26:10]`` of the group
   =======================  ==============  ===============================

A hit or a fill of way ``w`` sets its rank to 0 and adds 1 to every rank
that was below the old rank of ``w``. A victim that was not valid counts as
the highest rank, so valid ways keep distinct ranks. The victim is the
first way that is not valid, else the way of the highest rank. The clear
writes each directory word to zero.

5.2 Lookup
----------

A lookup reads the directory and macro ``L[1:0]`` of every way in one
cycle, captures the outputs in the channel registers in the next and
compares in the third. A hit writes the ranks in the fourth cycle. The tag
cache takes a new lookup only when the
previous one has ended, no directory write is pending and no tag macro is
written in that cycle. No directory write can then fall between a lookup's
read and its compare. The outcome of the compare is given in the following
table. The first case that applies is taken.

.. table:: Compare outcome

   ====  ====================================  ===============================================
   Case  Condition                             Outcome
   ====  ====================================  ===============================================
   1     a fill in flight in the lookup's set  read again after the fill's directory write
   2     a valid way holds the group           hit, the tag goes to the line slot
   3     a fill in flight in another set       read again after the fill's directory write
   4     none of the above                     miss, the victim entry is written not valid and
                                               the fill is allocated
   ====  ====================================  ===============================================

5.3 Fill
--------

One fill is in flight at a time. A fill allocated by a miss always gets its
tag-group command, even when the line that missed is aborted or discarded,
unless a key fall, a commit or a change of ``scan_mode`` removes the fill.
The command reads block ``TAG_BASE + L[26:2]``, and word pair ``k`` (words
``2k`` and ``2k+1``) is written into macro ``k`` of the victim way as it
arrives. The line that missed takes its tag from the passing words. After
the fourth write the directory entry is written valid with rank 0. That
write is built from the entry that the allocating lookup read, with the
victim's fields set. Only ranks can change during a fill, so a rank update
made meanwhile is lost, which affects only the replacement order.

The victim's entry is written not valid at the miss, before its first macro
write. A removed fill therefore leaves no valid entry over partly written
macros, and the directory needs no clear after a key fall. Because a lookup
in the fill's set waits for the fill, a group is read from flash once and
held in one way.

5.4 Clear
---------

After the release of ``core_rst_n`` and after a commit the directory is
cleared in 256 cycles, one set per cycle, because SRAM contents are
undefined at power-up. A commit removes the fill in flight and the lookup
in progress before the sweep starts, so no entry is written valid after the
sweep has passed its set.

6 Floorplan
===========

6.1 Outline
-----------

The outline is a 3:2 rectangle, long side east-west, sized for 48%
utilization of standard cells and macros over the core. The floorplan
script derives it from the synthesized area and fails when a macro row or
stack does not fit. The main sizes of the implemented floorplan (run 017
of the run log) are derived in the following table.

.. table:: Size derivation, TAG_WAYS = 2

   ================================  ==============================================  ===================
   Item                              Derivation                                      Size
   ================================  ==============================================  ===================
   Macro area                        9 x 784.48 x 118.78 + 2 x 784.48 x 64.36        939,603 um2
   Cell area                         after synthesis, flops counted as scan flops    546,531 um2
   Core area                         (546,531 + 939,603) / 0.48                      3,104,000 um2
   Core outline                      3:2, on the row and site grid                   2,155.2 x 1,440.2 um
   Tag block height                  5 x 118.78 + 2 x 60 + 2 x 5.96 + 71.82 strip    854 um
                                     and margins
   Tag block width                   2 x 784.48 + 40 column gap + 40 west strip      1,649 um
   Bank row                          64.36 + channel, 2 x 784.48 wide                at the north edge
   ================================  ==============================================  ===================

The tag block has five rows of two macros (eight ways and the directory).
The rows face in pairs across 60 um channels, which hold the capture
registers, the hold delay and the write drivers. A channel serving four
macros holds 256 capture flops (about 16,300 um2) in about 95,000 um2.
Back-to-back rows keep a 6 um gap, and a south strip carries the clock
from the southwest corner and holds the scan ports. A 40 um gap between
the two macro columns and a 40 um strip west of the block carry no rows,
so wires pass between the channels through them. The channels were first
planned at 40 um and widened when global routing overflowed at their
mouths (run 011 of the run log).

With ``TAG_WAYS`` = 3 there are 15 macros. The tag block grows to seven
rows, 1,649 x 1,160 um, and the core to 2,426 x 1,618 um (run 001 of the
run log, a scratch placement).

6.2 Placement
-------------

The first floorplan follows the data flow, as the following table shows.

.. table:: Placement

   ===========================  ===================================================
   Region                       Contents
   ===========================  ===================================================
   southwest                    tag block, clock pin at the corner
   north edge, west part        plaintext banks side by side, pins down to a 40 um
                                channel
   west edge                    ring node and register file, between the tag block
                                and the banks, ring and scan pins
   northeast                    round units, key registers along the east edge,
                                MAC chain nearest to it, CTR engine beside the
                                banks' channel
   north edge, east part        refill ports
   southeast                    fetch sequencer and flash ports, at the east
                                mouths of the tag channels where the tag compare
                                and fill logic sit
   ===========================  ===================================================

The MAC state registers sit near the east edge so that the path from
``alarm`` into the state select of the ECO fits its 4.1 ns input budget.
Placement density around the MAC state select, the line error flags and
the status register is held below the average, to leave room for the ECO.
Macros are placed by script, found by query, in the orientation that turns
their pins toward their channel.

6.3 The 150 MHz grade
---------------------

The speed grade ``xde_150`` is the base revision's RTL, bench, constraints,
outline and macro places with ``core_clk`` at 6.667 ns, built in a folder
of its own (``make LEVEL=xde_150``). Pin placement follows the netlist
that it is given, so the grade places its pins from a pin plan of the base
revision's final layout (``flow/xde_pins.txt``, written by ``make
pin-plan``), and its sign-off holds ports, pins, pin order and outline to
that layout. Its flow adds three steps to the base's, each from a cause
found on an earlier layout of the grade, as the following table shows.

.. table:: Steps of the 150 MHz flow beyond the base's

   ============================  ===============================================  =============================
   Step                          Cause                                            Where
   ============================  ===============================================  =============================
   Port buffers at their pins    Global placement pulls each port buffer toward   ``flow/port_places.tcl``,
                                 its logic, so port nets ran up to 1.26 mm from   after the scan stitch
                                 pin to buffer. On the first layout of the grade
                                 this broke the antenna rule on ``scan_in[7]``
                                 and the capacitance limit of the buffer of
                                 ``refill_rsp_data[16]``, since port nets are
                                 held from repair
   SRAM capture bands            The worst read path of that layout ended in a    ``flow/capture_regions.tcl``,
                                 capture flop 650 um from its macro pin           before global placement
   SRAM clocks ahead             With the bands, three tag macros were clocked    ``flow/macro_clocks.tcl``,
                                 up to 36 ps after the earliest of their          on the built tree
                                 capture flops
   ============================  ===============================================  =============================

Each capture band is an exclusive region of four rows along the macro's
pin edge, across its width and outside its 5 um halo, holding the 64
``cap_q`` flops of the macro's wrapper. A macro clocked later than 50 ps
before its earliest capture flop has its clock pin moved from its leaf to
the net above, one buffer earlier, where that net has a free load under
the fanout limit and the macro does not become earlier than every
register. The round loops needed no step of their own: synthesis and
repair at the grade's period met them. The figures of each step are in
run 025 of the run log. No RTL changed, so the 133.3 MHz revisions are
built from the same files as in release 1.1.

6.4 The three-way derivative
----------------------------

The derivative ``xde_3w`` is the base RTL with ``XDE_TAG_WAYS=3``, which
the package reads as the way count (two when it is not defined). It has
12 way macros, the directory (three 20-bit entries, 60 of its 64 bits)
and the two banks, and it keeps the base's ports, cycle counts,
constraints, clock settings and alarm behaviour. It is built with
``LEVEL=xde_3w`` in a folder of its own. Its floorplan differs from the
base's as the following table shows.

.. table:: Floorplan of the three-way derivative

   ========================  ================================================================
   Item                      xde_3w
   ========================  ================================================================
   Outline                   derived at 48% from the area with scan and the macros of its
                             first netlist, 3:2 in whole rows and sites: core 2,427.36 x
                             1,617.84 um, die 2,461.92 x 1,640.52 um (4.039e6 um2), kept
                             since as an interface with the chip
   Tag block                 two macros wide, seven rows high (1,236.06 um), each way on the
                             two rows of one channel
   Directory                 east slot of the middle row, pins onto the channel of rows 2 and
                             3; way 1's macro 3 moves to a top row of its own, so no capture
                             channel is more than about 650 um from the compare
   Column gap                140 um between the two macro columns, for the wires that cross
                             the rows to the middle channel (60 um in the base)
   Pins                      the base's pin plan, each pin moved along its edge in proportion
                             to the edge's length (the scan pins of the south strip stay),
                             order along every edge held to the base's final DEF
   ========================  ================================================================

Metal5 runs east-west and the macros block Metal1 to Metal4, so a wire
that crosses a macro row north-south can use only the column gap and the
west channel. At three ways about 290 wires cross each row boundary (the
captured tags of three macro groups, the fill data and the lookup
controls), against about 250 tracks on Metal2 and Metal4 in the base's
100 um of gaps. Global route with the 60 um gap overflowed and read
-1.92 ns, and with 140 um it read +0.545 ns with no overflow (run 027).

6.5 Spare cells and the metal-only alarm revision
-------------------------------------------------

From release 1.5 the derivative's base layers hold 97 groups of spare
cells, so that its alarm revision ``xde_3w_eco`` (the change of section
10 at three ways) is made in metal and vias alone. The groups are created
after the first global placement, before the clock tree, on a 240 um
triangular lattice with further groups until every sampled place of the
standard-cell area is within 150 um of one, and beside the fetch events,
the MAC state select and the STATUS read (run 028). A spare gate's inputs
are tied low and its output is open. A spare flop's clock joins the
``core_clk`` root before the tree, so it sits on an ungated leaf, its reset
and shift enable join their trees under the fanout limit, and the scan
stitch takes it into a chain.

The alarm revision runs the edits of ``xde_eco`` and rebuilds each new
gate from the nearest free spares of its function, from two-input
functions where the mix lacks it. No cell is added, removed, moved or
resized. Only the nets whose pins changed are routed again, with every
other wire held, clock wires included.

7 Power grid
============

The grid layers are given in the following table.

.. table:: Grid layers

   ===========  ============  =====================================================
   Layer        Direction     Use
   ===========  ============  =====================================================
   Metal1       horizontal    follow-pin rails on each row
   Metal5       horizontal    core straps, and the macro grid that crosses the
                              SRAM supply pins (``VDD!``, ``VDDARRAY!`` and
                              ``VSS!``) on Metal4
   TopMetal1    vertical      straps over the whole core, which are the block's
                              supply pins
   TopMetal2    horizontal    not drawn, it belongs to the chip
   ===========  ============  =====================================================

The block is fed where the chip's TopMetal2 grid crosses its TopMetal1
straps. The block is analysed with ideal sources at those crossings, and its
static IR drop from them to every cell and macro supply pin is at most 3% per
rail. The drop of the chip's own grid up to the crossings adds to it and
belongs to the chip's budget.

8 Resets
========

8.1 Effect
----------

Both resets assert asynchronously and are released through a two-flop
synchronizer in their own domain. Neither reset clears a register that the
other domain samples. The registers of the register-access handshake that
the other domain reads have no reset pin, and each end reads both reset
ports through two-flop synchronizers of its own (section 8.3).
``core_rst_n`` leaves both ends of the handshake running, so every access
that the ring node passes on is answered. ``core_rst_n`` also resets the
chip's flash controller and instruction cache, whose queues are then
empty. What a reset of one domain
alone does is given in the following table.

.. table:: A reset of one domain alone

   ==============  ======================================================================
   Reset           Effect
   ==============  ======================================================================
   ``core_rst_n``  Core domain idle, keys and K1 cleared, ports refuse transfers. After
                   the release the directory is cleared (section 5.4) and a key is loaded
                   when ``key_valid`` is high. A ring access answers with the error bit
                   when a byte of its frame arrives while the ring node's copy of
                   ``core_rst_n`` is low, or when the register file takes it while its
                   copy is low. The ring keeps forwarding frames.
   ``ring_rst_n``  Ring node idle, ``ring_out_valid`` low, a ring access in progress is
                   cut off without a response. The core domain keeps running, and its
                   endpoint of the handshake returns to idle.
   ==============  ======================================================================

The ports behind a reset accept no transfer while it is low and for 3
cycles of each clock after its release. The refill and flash ports also
refuse during the directory clear. A reset during the clear restarts it.

8.2 Minimum length
------------------

Both resets must be low for at least 80 ns, which is 4 ring cycles or 10.7
core cycles (12 core cycles in the 150 MHz grade). The derivation is given
in the following table. Each synchronizer needs up to two cycles of its
clock to sample the reset. The ring node clears its request toggle at the
edge after its synchronizer shows the reset.

.. table:: Minimum reset length

   ==============  ==================================  =====================  ==================
   Reset           Clears                              Needs                  Given (80 ns)
   ==============  ==================================  =====================  ==================
   ``core_rst_n``  core domain                         asynchronous           10.7 core cycles
                                                                              (12 at 150 MHz)
   ``core_rst_n``  nothing on ``ring_clk``, read by    2 ring cycles, 40 ns   4 ring cycles
                   the ring node's two-flop
                   synchronizer
   ``ring_rst_n``  ring domain                         asynchronous           4 ring cycles
   ``ring_rst_n``  request toggle and launch           2 + 1 ring cycles,     4 ring cycles
                   registers, through a two-flop       60 ns
                   synchronizer on ``ring_clk``
   ``ring_rst_n``  core end of the handshake, through  2 + 1 core cycles,     10.7 core cycles
                   a two-flop synchronizer on          22.5 ns (20 ns at      (12 at 150 MHz)
                   ``core_clk``                        150 MHz)
   ==============  ==================================  =====================  ==================

The ring clock sets the length. The directory clear of 256 cycles follows
the release and does not lengthen the reset.

8.3 Register-access handshake across a ring reset
-------------------------------------------------

The core end of the handshake in ``u_regs`` (the request synchronizer, the
seen flag, the acknowledge toggle and its payload) has no reset pin. It
samples ``ring_rst_n`` through ``u_regs.u_sync_link`` and is cleared
synchronously while the sampled copy is low. Its ``link_up`` falls with
that copy and rises four core cycles after it, and the register file
takes a request only while ``link_up`` is high. In the ring node the
registers that launch a request (``launch_q``, the frame content,
``frame_in_reset_q``, ``req_toggle_q`` and the request payload) have no
reset pin either. They are cleared through ``u_ring_node.u_sync_ring_up``,
a sampled copy of ``ring_rst_n`` on ``ring_clk``, and the payload is loaded
from the frame registers only with the toggle, so never while an access
is open. The other registers of the ring node are cleared by the reset
pin as usual.

A ring reset reaches those other registers at any time against
``ring_clk``, and a launch register that reads them can take a partly
cleared value at the first ring edge after the assertion. The launch
itself reads only registers without a reset pin, so at that edge the
toggle moves and the payload loads only as a launch due at that edge
would. A value taken from the cleared registers moves the toggle or loads
the payload one ring edge later at the earliest, and the synchronous clear
comes at the third or fourth ring edge. Every such change therefore leaves
the ring node 20 ns or more after the reset asserts.

The timing that keeps these changes from the core end is given in the
following table, for a reset that asserts at time 0 at the port.

.. table:: Ring reset against the register file

   =====================================================  ===============  ===============
   Event                                                  7.5 ns           6.667 ns
   =====================================================  ===============  ===============
   port to ``u_sync_link`` (``set_max_delay``)            2.5 ns or less   2.5 ns or less
   ``link_up`` low, after the third core edge at most     25 ns or less    22.5 ns or less
   earliest toggle move or payload load caused by the     20 ns            20 ns
   reset
   ``req_sync`` shows that move, second core edge after   27.5 ns or more  26.7 ns or more
   it
   margin                                                 2.5 ns           4.2 ns
   =====================================================  ===============  ===============

The register file therefore takes no move that the reset causes, and a
write launched before the reset is performed whole or not at all. The
margin needs a ring period of more than two core periods, which 20 ns
against 7.5 and 6.667 ns gives. At the release the toggle has been
cleared by the fourth ring edge after the assertion plus the port delay
(87.5 ns at most) and ``req_sync`` shows it 22.5 ns later, while
``link_up`` rises no sooner than five core cycles after the release (117.5
ns after an 80 ns reset), so the seen flag and the toggle agree when the
core end restarts. The ring node launches its first request no sooner
than 3 ring cycles and one frame after the release.

The acknowledge payload of the register file has no reset pin and reads
the core registers, which ``core_rst_n`` clears at any time. A read taken
at the edge where that reset arrives can therefore answer with a mix of
old and reset values, as section 5.1 of the interface specification
states. The reset-crossing part of ``make reset-data`` lists these
registers and the ring node's launch registers, and judges only the
registers with a reset pin.

9 Modes and scan
================

The two modes are given in the following table. They are set by case
analysis on ``scan_mode`` and ``scan_en``.

.. table:: Modes

   ========  =============  ===========  ==========================  ==========================
   Mode      ``scan_mode``  ``scan_en``  Clocks                      Resets
   ========  =============  ===========  ==========================  ==========================
   func      0              0            7.5 ns and 20 ns            functional
   shift     1              1            both 40 ns, one group       held high, synchronizers
                                                                     bypassed
   ========  =============  ===========  ==========================  ==========================

In shift mode eight chains run from ``scan_in`` to ``scan_out``. With
about 2,900 flops each chain holds about 363 (estimate). A chain that
passes from one clock to the other does so through a lockup latch
(``sg13g2_dllrq_1``), and no chain ends on the first stage of a
synchronizer. ``scan_mode`` bypasses the reset synchronizers and forces the
test enable of all clock gates.

``scan_en`` has no effect while ``scan_mode`` is low. Two flops outside the
chains hold the last two values of ``scan_mode``, and the port feeds only
the first of them. When the two flops differ, the keys, K1, the keystream
and the MAC state are cleared at the next edge, which is the second edge
after the change. The first two edges after a change do not shift, so the
clear acts before any shift. Each ``scan_out`` bit passes an AND gate
enabled by the shift enable, because a chain can end on a key, K1 or
keystream flop. Loaded keys therefore cannot reach ``scan_out``, and
values shifted into the key registers do not survive into functional mode.

10 Late change
==============

In the base revision the registered alarm only holds ``refill_req_ready``
low. In the ECO revision an alarm also clears the MAC chain state at the
next edge, raises the abort event, discards the prefetch, restarts a K1
derivation that it cuts and sets ``ALARM_STICKY``, which is cleared by
writing 1. The keys are kept. The next edge is the one that ends the cycle
in which the registered alarm is high, which is the cycle of the abort event
(interface reference, section 7). The changes are given in the following
table.

.. table:: ECO changes (estimates)

   =================  ================================================  ===================
   Unit               Change                                            Cells
   =================  ================================================  ===================
   ``xde_mac``        ``alarm`` into the synchronous clear of the       most of 140 gates
                      state select
   ``xde_fetch``      ``alarm`` into the abort event and the prefetch   a few gates
                      discard
   ``xde_pt_buffer``  ``alarm`` into the line error flags               a few gates
   ``xde_key``        restart of a cut K1 derivation                    a few gates, 1 flop
   ``xde_regs``       ``ALARM_STICKY``, STATUS bit 8, write 1 to clear  a few gates, 1 flop
   =================  ================================================  ===================

The base is built for this change. The state select already has a
synchronous clear, because each CMAC starts from zero, and the abort event
and the discard exist for the key fall and the commit. Clock leaves
take eight sinks, but the leaf of ``u_regs.commit_q`` and every leaf with a
spare flop of the derivative hold at most six, so the sticky flop joins the
leaf of ``commit_q`` within the clock fanout limit of 8, and it is placed in
an existing scan chain. The sticky bit uses a reserved position of
the status register and the existing ring read path.

A verified beat already on the port stays until it is taken, and the line
then ends with one error beat in place of its remaining beats. No verified
beat of a line in flight is presented after the abort event. Pins, the
clock tree and the base placement are frozen. At most 200 cells are added
and 400 moved. The change is applied by a script on the routed database of
the base, with the RTL change as a patch that make applies to a copy. The
ECO netlist is proven equivalent to the patched RTL and signed off again
against the same limits, with a frozen table of its own.

The 150 MHz grade takes the same change on its own routed database
(``xde_150_eco``), with the same patches and edits. Two steps differ, and
both run for that level alone. The sticky flop joins the shortest scan
chain, so that the grade's chains stay within one flop of each other, and
a repair step sizes or buffers the ECO's own cells, with every base cell
held, before the changed nets are routed again (``eco/README.rst``,
section 6).

11 Verification
===============

A Python reference model is written before the RTL and checked against the
known-answer vectors of the AES and CMAC standards. The self-checking
testbench is written from this specification and the interface reference
by an engineer other than the RTL author, and is described in "Bann-XDE
testbench test plan". Its runs are given in the following table. The table
was written before the RTL; every run now passes on the RTL and, in the
sign-off's gate-level runs, on the final netlist of each level (run 025 of
the run log). The 150 MHz grade runs the same locked bench at 6.667 ns,
which the sign-off gives it as ``+period_ns``.

.. table:: Testbench runs

   ============  ======================================================================
   Run           Covers
   ============  ======================================================================
   ``workload``  sustained sequential tag hits, line interval and verdict latency, the
                 first line after reset and the cold line 0x1203, activity for power,
                 the port trace
   ``misses``    one tag-group command per group, three groups of one set, cases M1, M4
                 and M5 of section 12
   ``errors``    corrupted tags and ciphertext, error beats with zero data
   ``stalls``    response stalls of 40 to 100 cycles with two requests, bank collisions
   ``prefetch``  takeover, discard, prefetch into the next group
   ``ring``      register accesses, unmapped indexes, forwarding, cut frames
   ``commit``    commit in each cycle of a line, a prefetch and a tag fill, case M2
   ``key``       load, fall, reload and K1 wait, key fall during a tag fill, cases M2
                 and M4
   ``alarm``     alarm around requests (base), abort sweeps and cases M2 and M3 (ECO)
   ``resets``    each reset alone and both together at 80 ns, mid-traffic, in each
                 cycle of a transfer between clocks, an access in the first allowed
                 cycle
   ``scan``      ``scan_mode`` changes with keys held, ``scan_mode`` change during a
                 tag fill (case M4)
   ``random``    seeded mix of lines, repeats, stalls and flash gaps
   ============  ======================================================================

The workload run prints ``FIGURE line_interval_cycles`` (at most 48) and
``FIGURE verdict_latency_cycles`` (at most 15, worst uncontended line, hits
and misses). Its port trace, recorded on the first RTL that passes the
testbench, is the reference for all later RTL, which must give the same
trace cycle for cycle.

The fetch and tag-cache protocols are model-checked with ``make model``
(section 12). The sign-off command checks the testbench on RTL and
netlists, coverage and mutants, equivalence, clock-domain crossings,
timing in both modes at the slow and fast corners, port budgets, electrical
rules, the power grid, DRC and LVS. The project's own scripts cover scan
shift through every chain, a four-state reset simulation, the floorplan and
scan rules, clock skew and insertion delay, the absence of TopMetal2 and
the port-trace comparison, on every level. Clock-pin slew is judged by the
sign-off's clocks check.

12 Protocol models
==================

The fetch and tag-cache protocols were model-checked before their RTL was
final. The fetch model covers the messages between the sequencer, the flash
controller and the refill port. The tag-cache model covers the lookup
pipeline cycle by cycle with the directory, the ways, the fill in flight and
the clear. Their sizes, run times and limits are given in "Bann-XDE
protocol models". Both pass with the rules of sections 2 and 5.

Five counterexamples were found on the rules that the architecture plan
and the interface reference state. They are given in the following table.
Each was fixed in this specification and is a testbench case.

.. table:: Counterexamples

   ==  ============================================================  ==================================
   ID  Failing case                                                  Fix
   ==  ============================================================  ==================================
   M1  A second request for a cold line waits on the first one's     data commands of the fill's group
       fill and raises its data command before the tag-group         follow its tag-group command (2.3)
       command, so its last word comes before its tag
   M2  An abort between a miss and its tag-group command leaves the  an allocated fill always gets its
       fill with no command, and every later miss waits for it       tag-group command, and a raised
                                                                     command is never withdrawn (2.3,
                                                                     5.3)
   M3  In the ECO the MAC clear cuts the CMAC run of the prefetched  the alarm discards the prefetch
       line, which is not aborted, so a later request for it errors  (10)
   M4  The victim's old entry stays valid while its macros are       the victim entry is written not
       overwritten. Lookups read another group's tags, and after a   valid at the miss (5.3)
       key fall removes the fill they do so for good
   M5  A pipelined compare uses a directory copy from two cycles     no directory write between a
       earlier, and a rank write from it makes an evicted entry      lookup's read and its compare
       valid again                                                   (5.2)
   ==  ============================================================  ==================================

The models also needed these decisions:

* One fill is in flight at a time, so the fill-in-flight match is one
  register.
* Lines that wait on a fill look up again after the fill. Only the line
  that missed takes its tag from the passing words.
* The fill's directory write is built from the allocating lookup's copy
  (section 5.3).
* A stale line's MAC compare is taken to pass in the worst case, since a
  commit can keep the nonce. Freshness rests on discarding, never on the
  MAC.

The tag-cache model was checked in two forms, with the serial lookup of
section 5.2 and with a pipelined lookup that reads again after a directory
write. Both pass with the rules above.

.. ==========================================================================
.. interface.rst : Bann-XDE ports, registers and protocols
.. ==========================================================================

============================
Bann-XDE interface reference
============================

1 Overview
==========

Bann-XDE (level ``xde``) decrypts and authenticates execute-in-place code
between the instruction-cache refill port and the octal-SPI flash
controller. Every port except the ring is synchronous to the rising edge of
``core_clk``. The ring is synchronous to the rising edge of ``ring_clk``,
which is asynchronous to ``core_clk``. Cycle numbers in this document are
``core_clk`` cycles unless a ring cycle is named. A signal "in cycle n" is
the value sampled at the rising edge that ends cycle n.

2 Ports
=======

The ports are listed in the following table. Widths are fixed.

.. table:: Ports

   ======================  =====  =====  ======  ==========================================
   Port                    Dir    Width  Edge    Function
   ======================  =====  =====  ======  ==========================================
   ``core_clk``            in     1      SW      core clock, 7.5 ns
   ``core_rst_n``          in     1      W       core reset, active low
   ``ring_clk``            in     1      W       ring clock, 20 ns
   ``ring_rst_n``          in     1      W       ring reset, active low
   ``refill_req_valid``    in     1      N       line request valid
   ``refill_req_ready``    out    1      N       line request accepted
   ``refill_req_addr``     in     27     N       line address ``L`` (32-byte units)
   ``refill_rsp_valid``    out    1      N       response beat valid
   ``refill_rsp_ready``    in     1      N       response beat taken
   ``refill_rsp_data``     out    64     N       response beat data
   ``refill_rsp_last``     out    1      N       last beat of a response
   ``refill_rsp_error``    out    1      N       error beat
   ``flash_cmd_valid``     out    1      S       flash read command valid
   ``flash_cmd_ready``     in     1      S       flash read command accepted
   ``flash_cmd_addr``      out    27     S       block address (32-byte units)
   ``flash_rd_valid``      in     1      S       flash read word valid
   ``flash_rd_ready``      out    1      S       flash read word taken
   ``flash_rd_data``       in     32     S       flash read word
   ``key_valid``           in     1      E       key sideband valid
   ``key_enc``             in     128    E       CTR key
   ``key_mac``             in     128    E       CMAC key
   ``alarm``               in     1      E       security monitor alarm
   ``ring_in_valid``       in     1      W       ring byte in valid
   ``ring_in_data``        in     8      W       ring byte in
   ``ring_out_valid``      out    1      W       ring byte out valid
   ``ring_out_data``       out    8      W       ring byte out
   ``scan_en``             in     1      W       scan shift enable
   ``scan_mode``           in     1      W       scan test mode
   ``scan_in``             in     8      W       scan chain inputs
   ``scan_out``            out    8      W       scan chain outputs
   ======================  =====  =====  ======  ==========================================

No output depends combinationally on an input. Every output is driven from
a register, except ``scan_out``, which is the last flop of its chain gated
by the shift enable. ``scan_out`` is low whenever the shift enable is low.

3 Handshakes
============

3.1 Valid and ready
-------------------

The refill request, refill response, flash command and flash read data are
valid/ready interfaces. A transfer takes place in every cycle in which both
valid and ready are high. Once valid is raised it stays high, with its
payload unchanged, until the transfer. Ready may change in any cycle. The
block obeys this on its outputs and expects it on its inputs.

3.2 Refill request
------------------

A request carries the line address ``L`` on ``refill_req_addr``. The block
accepts at most two requests that have not yet completed their response.
``refill_req_ready`` is low:

* while ``core_rst_n`` is low, during the directory clear that follows the
  release of the core reset, and during the directory clear and drain that
  follow a commit (section 6.3), and until the bursts in flight at a key
  fall or a change of ``scan_mode`` have drained (sections 6.2 and 8.2),
* while two requests are outstanding,
* in every cycle ``n`` for which ``alarm`` was high in cycle ``n-2``
  (section 7).

3.3 Refill response
-------------------

Responses are returned in request order. A verified line is returned as
four beats. Beat ``k`` (0 to 3) carries line bytes ``8k`` to ``8k+7``, with
line byte ``8k+i`` on ``refill_rsp_data[8i+7:8i]``. ``refill_rsp_last`` is
high on beat 3 and ``refill_rsp_error`` is low on all four.

A line that fails is returned as one error beat with ``refill_rsp_error``
and ``refill_rsp_last`` high and ``refill_rsp_data`` zero. A line fails
when its tag does not match, when no key is held at its acceptance
(section 6.2), or when an abort or commit catches it in flight
(section 6).

``refill_rsp_data`` is zero in every cycle in which ``refill_rsp_valid`` is
low or ``refill_rsp_error`` is high, and ``refill_rsp_last`` and
``refill_rsp_error`` are low in every cycle in which ``refill_rsp_valid`` is
low. Unverified plaintext never appears at
a port.

3.4 Flash command and read data
-------------------------------

A flash command reads one 32-byte block at ``flash_cmd_addr``. The flash
controller returns the block as eight 32-bit words, in command order. Word
``k`` carries block bytes ``4k`` to ``4k+3``, with byte ``4k+i`` on
``flash_rd_data[8i+7:8i]``.

Data line ``L`` is read at block ``DATA_BASE + L`` and its tag group at
block ``TAG_BASE + L[26:2]``, both modulo 2^27. A tag group holds the tags
of lines ``4g`` to ``4g+3``. The tag of line ``4g+m`` is block bytes
``8m`` to ``8m+7`` (words ``2m`` and ``2m+1``).

The block holds ``flash_rd_ready`` high except during reset and directory
clear. With the flash controller of section 3.5 no word waits. A word that
comes sooner, or whose data command was taken less than 24 cycles before
it, waits until its line's keystream is ready and its ciphertext register
is free.

3.5 Flash controller as modelled
--------------------------------

The testbench models the flash controller as follows. It takes the figures
from the flash interface: the octal DDR flash moves two bytes every three
core cycles.

.. table:: Flash controller model

   ====================================  ==========================================
   Item                                  Cycles
   ====================================  ==========================================
   Word interval within a burst          6 after the previous word was taken
   Commands held                         one burst running and one pending
   Sequential command                    first word 6 after the previous burst's
                                         last word
   Other command (overhead ``O``)        first word 30 after acceptance, or 30
                                         after the previous burst's last word,
                                         whichever is later
   ====================================  ==========================================

A command is sequential when its block address is one more than that of the
previous command and it is accepted before the previous burst's last word.
The overhead ``O`` covers the command, address and dummy cycles.

``flash_cmd_ready`` is high while the model holds fewer than one pending
command. ``core_rst_n`` resets the flash controller, whose queues are then
empty.

4 Data formats
==============

A 128-bit block ``V`` holds AES bytes ``b0`` to ``b15`` with ``b0`` in
``V[127:120]`` and ``b15`` in ``V[7:0]``, as in the AES standard's byte
order. A line holds ciphertext blocks ``C0`` (line bytes 0 to 15) and ``C1``
(line bytes 16 to 31).

.. table:: Cryptographic blocks of line L

   ==============================  ===========================================
   Block                           Value (most significant byte first)
   ==============================  ===========================================
   Counter block ``j`` (0, 1)      ``NONCE[63:0]``, ``{5'b0, L}``, ``32'(j)``
   Address block ``A``             ``NONCE[63:0]``, ``{5'b0, L}``,
                                   ``32'hFFFF_FFFF``
   Keystream ``Sj``                ``AES-128(KEY_ENC, counter block j)``
   Plaintext ``Pj``                ``Cj xor Sj``
   Tag                             first 8 bytes of
                                   ``AES-CMAC(KEY_MAC, A || C0 || C1)``
   ==============================  ===========================================

The CMAC message is three complete blocks, so the last block is combined
with subkey ``K1 = dbl(AES-128(KEY_MAC, 0^128))``, as the CMAC
recommendation states. The tag is stored in flash in CMAC output byte
order: tag byte ``t0`` is block byte ``8m``.

``key_enc[127:120]`` and ``key_mac[127:120]`` are key byte 0.

5 Registers
===========

5.1 Ring frames
---------------

The ring carries 8-bit frames of six bytes. A frame is six consecutive
``ring_clk`` cycles with ``ring_in_valid`` high. Frames are separated by at
least one cycle with ``ring_in_valid`` low. A cycle with valid low ends a
frame, and a frame cut short by it is dropped.

.. table:: Request frame (to the node)

   =====  ==================================================================
   Byte   Content
   =====  ==================================================================
   0      header: bit 7 = 1 (request), bit 6 = write, bits 5:0 = node ID
   1      register index
   2..5   write data, least significant byte first (ignored for a read)
   =====  ==================================================================

.. table:: Response frame (from the node)

   =====  ==================================================================
   Byte   Content
   =====  ==================================================================
   0      header: bit 7 = 0 (response), bit 6 = error, bits 5:0 = node ID
   1      register index, as requested
   2..5   read data, least significant byte first (zero for a write or
          an error)
   =====  ==================================================================

The node ID of Bann-XDE is ``6'h21``. A request frame with another ID, and
every response frame, is forwarded to ``ring_out`` unchanged, one
``ring_clk`` cycle later. A request frame with ID ``6'h21`` is taken and
answered by one response frame. The ring master keeps at most one frame
on the ring. A frame that arrives while the node is sending its own
response is dropped.

A write takes effect in the core domain after the last byte of its request
frame and before the first byte of its response frame. The error bit is set
for an unmapped register index. A write with the error bit set has not
changed any register.

A ring access answers with the error bit, and changes no register, when a
byte of its request frame arrives while ``core_rst_n`` is low, or when
``core_rst_n`` falls more than 3 core cycles before the core domain
performs the access. An access that the core domain performed before the
reset answers normally. For a frame that begins in the first 3 ring cycles
after the release of ``core_rst_n``, and for an access that the core domain
performs in the first 3 core cycles after ``core_rst_n`` falls, either
outcome may occur. A normal answer in that second case carries in each bit
the register's value or its reset value, and a write is undone by the
reset.

A ring reset cuts an access off without a response. Such a write may or may
not have been performed, and the master reads the register again.

5.2 Register map
----------------

All registers are 32 bits wide, in the core domain, and reset by
``core_rst_n``. The registers are listed in the following table.

.. table:: Registers

   =====  ==============  ======  ===========  ====================================
   Index  Name            Access  Reset        Function
   =====  ==============  ======  ===========  ====================================
   0x00   ``ID``          RO      0x5844_4501  block identifier
   0x01   ``CTRL``        RW      0x0000_0001  bit 0 ``PREFETCH_EN``
   0x02   ``STATUS``      RO/W1C  see below    state flags
   0x03   ``COMMIT``      WO      none         write with bit 0 set: commit,
                                               reads 0
   0x04   ``DATA_BASE``   RW      0            bits 26:0, shadow of data base
   0x05   ``TAG_BASE``    RW      0            bits 26:0, shadow of tag base
   0x06   ``NONCE_LO``    RW      0            shadow of ``NONCE[31:0]``
   0x07   ``NONCE_HI``    RW      0            shadow of ``NONCE[63:32]``
   0x08   ``LINES_OK``    RO      0            verified lines returned
   0x09   ``LINES_ERR``   RO      0            error beats returned
   0x0A   ``TAG_READS``   RO      0            tag-group commands issued
   =====  ==============  ======  ===========  ====================================

Unlisted indexes answer with the error bit set. Bits that the tables do not
name read 0 and ignore writes, and read-only bits ignore writes. Reading a
shadow register returns the shadow value, which takes effect on a commit.
``core_rst_n`` also sets the active bases and nonce to 0. Counters wrap at
2^32.

.. table:: STATUS bits

   =====  ====================  ===============================================
   Bit    Name                  Meaning
   =====  ====================  ===============================================
   0      ``KEY_HELD``          keys are held
   1      ``K1_READY``          subkey K1 is derived
   2      ``CLEARING``          directory clear, or the drain after a commit,
                                a key fall or a change of ``scan_mode``, in
                                progress
   3      ``BUSY``              a request is outstanding
   8      ``ALARM_STICKY``      base revision: reserved, reads 0.
                                ECO revision: set by ``alarm``, cleared by
                                writing 1 (a read never clears it)
   =====  ====================  ===============================================

6 Operation
===========

6.1 Normal line flow
--------------------

A request for line ``L`` is looked up in the tag cache. On a hit the block
issues the data command. On a miss it issues the tag-group command first,
then the data command. Once the data command of a requested line has been
issued, the block prefetches the next line ``L+1`` by the same rule, when
``PREFETCH_EN`` is set. At most one prefetched line is held. A request that
names the prefetched line takes it over, and the line after it is then
prefetched. A request for another line discards the prefetch. No data
command is issued for a discarded prefetch after that, and the words of a
command already issued are dropped when they arrive. A data command of the
prefetch that is presented up to 2 cycles after the acceptance of the other
request is still issued, and its words are dropped.

Let ``T`` be the cycle in which the line's last word is taken. Without
contention the first beat of a verified line, or its error beat, is valid
in cycle ``T+13``, and at most in cycle ``T+15``. Without contention means
that every earlier line's last beat has been taken by cycle ``T``. The remaining beats follow
in consecutive cycles while ``refill_rsp_ready`` is high. A sustained
sequential stream of tag hits returns one line every 48 cycles.

6.2 Key, reset and clear
------------------------

A key is loaded in any cycle in which ``key_valid`` is high, no key is
held, ``scan_mode`` is low, and the core domain is neither in reset nor in
the directory clear.
Subkey K1 is then derived on the MAC unit, taking 11 cycles. A request
accepted in a cycle in which no key is held and none is loaded returns an
error beat at once, without a flash command. A request accepted while K1 is
being derived waits for it.

A fall of ``key_valid`` while a key is held clears both keys and K1 and
raises the abort (section 6.3). ``key_valid`` low in cycle ``n``, while a
key is held, raises the abort in cycle ``n+1``. It also discards the prefetch, all
keystream, and the CTR and MAC runs in progress, and drops the bursts in
flight, as a commit does. The key is loaded again when ``key_valid`` next
is high.

After ``core_rst_n`` is released, the directory is cleared in 256 cycles,
because SRAM contents are undefined at power-up. No key is loaded and no
port accepts a transfer until the clear has ended.

6.3 Abort and commit
--------------------

The abort event marks every line in flight as failed. A line is in flight
from the acceptance of its request to the transfer of its last beat.

* A line whose first beat has not been presented returns one error beat.
* A line whose beat is on the port keeps that beat, which stays until it
  is taken. If that beat is not the last, the line then ends with one
  error beat (``refill_rsp_error`` and ``refill_rsp_last`` high), in place
  of the remaining beats.

The abort event errors only the lines then in flight. Later requests are
served normally once a key is held.

A write of ``COMMIT`` with bit 0 set copies the shadow registers to the
active bases and nonce, raises the abort event, stops new commands,
discards the prefetch, the keystream and the CTR and MAC runs, drops the
words of the bursts in flight, and clears the directory. Refill requests
are refused until the clear has ended and every burst issued before the
commit has drained. A tag fill issued before the commit never sets its
directory entry valid, and no lookup waits for it.

6.4 Collisions on one resource
------------------------------

The outcome where requests meet on one address or resource is given in the
following table.

.. table:: Collisions

   ========================================  =====================================
   Case                                      Outcome
   ========================================  =====================================
   Lookup of a group whose fill is in        waits for the fill and is a hit; the
   flight                                    group is read from flash once and
                                             held in one way
   Beat read and plaintext write on one      the write goes first, the read waits
   bank in one cycle                         one cycle
   Commit against lines, prefetch and        lines in flight error, prefetch and
   fills in flight                           bursts are dropped, fills never set
                                             valid, requests wait for the drain
   Key fall against lines in flight          lines in flight error, work in
                                             flight is discarded as by a commit
   Alarm against lines in flight (base)      lines in flight are served; new
                                             requests are refused (section 7)
   Alarm against lines in flight (ECO)       the abort event, and the MAC chain
                                             cleared at the next edge
   Ring access against a core reset          error response, no register
                                             changed (section 5.1)
   Ring access against a ring reset          no response; a write may or may not
                                             have been performed
   Directory clear against requests          requests are refused until it ends
   Miss while another group is filling       waits for that fill to end, then looks
                                             up again
   Request for the line being prefetched     takes over the prefetch
   Two requests for one line                 served in order, each returns the
                                             line
   ========================================  =====================================

7 Alarm
=======

``alarm`` is registered at the east edge. ``refill_req_ready`` is low in
every cycle ``n`` for which ``alarm`` was high in cycle ``n-2``. A request
accepted in cycle ``n-1`` or earlier is served.

In the ECO revision, ``alarm`` high in cycle ``n`` also raises the abort
event in cycle ``n+1``, clears the MAC chain state at the edge that ends
cycle ``n+1``, restarts a K1 derivation that it cuts, and sets
``ALARM_STICKY``. The abort also discards the prefetch, because its CMAC run
is cut by the cleared chain. A request accepted in cycle ``n+1`` is in
flight and fails. The keys are kept, so lines requested after the alarm are
served.

In the ECO revision a request accepted in cycle ``n-1`` or earlier that is
still in flight in cycle ``n+1`` ends as section 6.3 states, instead of being
served. A prefetched line is discarded even when its CMAC run has already
ended.

``ALARM_STICKY`` is set at the edge that ends cycle ``n+1``. A write of 1 to
it that takes effect in the same cycle leaves it set, so no alarm is lost.
While ``alarm`` stays high, every cycle raises the abort again and sets the
bit again. Like every register, the bit is cleared by ``core_rst_n``. An
alarm while ``core_rst_n`` is low is not recorded, and an alarm still high 4
cycles after the release of ``core_rst_n`` is recorded. Whether an alarm
that ends within the first 3 cycles after the release is recorded is not
defined. A ring reset leaves
the bit unchanged.

8 Resets and modes
==================

8.1 Resets
----------

Both resets assert asynchronously and are released through a two-flop
synchronizer in their own domain. Each end of the register-access
handshake also reads both reset ports through two-flop synchronizers of its
own, so a reset of one domain alone clears no register that the other
domain samples. ``core_rst_n`` leaves both ends of the handshake running,
so every access that the ring node passes on is answered.

.. table:: Reset behaviour

   ================  ============================  ==============================================
   Reset             Minimum length                Effect of this reset alone
   ================  ============================  ==============================================
   ``core_rst_n``    80 ns (4 ring cycles,         core domain idle, keys cleared, directory
                     10.7 core cycles)             cleared after release; a ring access
                                                   answers as section 5.1 states; the ring
                                                   keeps running
   ``ring_rst_n``    80 ns (4 ring cycles,         ring node idle, ``ring_out_valid`` low; a ring
                     10.7 core cycles)             access in progress is cut off without a
                                                   response; the core domain keeps running and
                                                   its end of the handshake returns to idle
   ================  ============================  ==============================================

While a reset is low and for 3 cycles of each clock after its release, the
ports behind it accept no transfer. A key held when ``core_rst_n`` falls is
cleared, and is loaded again after the directory clear if ``key_valid`` is
high.

8.2 Modes
---------

In the functional mode ``scan_mode`` and ``scan_en`` are low. In the shift
mode both are high, both clocks run at 40 ns, both resets are held high and
the eight chains shift from ``scan_in`` to ``scan_out``. ``scan_mode``
bypasses the reset synchronizers and enables every clock gate.

``scan_en`` has no effect while ``scan_mode`` is low. Every change of
``scan_mode`` is seen by two flops outside the chains. At the second edge
after the change the keys, K1, the keystream and the MAC state are
cleared, the lines in flight are aborted and the work in flight is
discarded as by a key fall. The first two edges after the change do not
shift. No key is loaded while ``scan_mode`` is
high. Each ``scan_out`` bit is its chain's last flop ANDed with the shift
enable (``scan_en``, ``scan_mode`` and both watch flops high), so it is low
in the functional mode, in capture and in the two edges after
``scan_mode`` rises. Keys and keystream therefore never reach
``scan_out``.

With ``scan_mode`` high and ``scan_en`` low (capture), the block works as in
the functional mode, except that the resets come straight from the ports
and no key is held, so lines return error beats.

==================
Transmit Group
==================

1. Design
=========

The transmit group (``tx_path``, instance ``u_tx``) takes hub messages from
``msg_in_``, packs them as ACF messages into TSCF frames for 32 transmit
streams and sends each closed frame on ``tx0_`` or ``tx1_``. All logic runs
on the core clock except the read side of the two transmit FIFOs, which runs
on ``clk_tx``. The behaviour seen at the ports and registers is given in the
ACF Stream Bridge Interface Specification. This section gives the structure
behind it.

The group contains the units in the following table, one module per file.

=================== =================== ============================================
Unit                Instance            Function
=================== =================== ============================================
tx_ingress          u_tx_ingress        port registers of ``msg_in_``, 32-word
                                        buffer, credits and link level
tx_stream_table     u_tx_stream_table   stream table, channel map, configuration
                                        bus for 0x2000 to 0x3FFF
tx_packer           u_tx_packer         stream state pipeline on u_tx_state_mem,
                                        assembly data path into u_tx_asm_mem,
                                        memory port arbitration
tx_framer           u_tx_framer         per-port choice of closed frames, copy
                                        into the FIFOs, stall rule
tx_fifo             u_tx_fifo0,         whole-frame FIFO, core clock to clk_tx
                    u_tx_fifo1
=================== =================== ============================================

A message passes through the group as follows. The ingress buffer commits a
message when its last word has arrived. The issue stage of the packer takes
the descriptor, and the op pipeline reads the stream state, decides whether
the message joins the open frame, and writes the state back. The decision
is queued to the assembly data path, which reads the descriptor and payload
words from the ingress buffer and writes 16-byte rows. When a frame closes,
a header snapshot is written to row 7 of the stream. The framer copies row 7,
a length word and the data rows into the FIFO of the stream's port, and the
FIFO sends the frame once it holds all of it.

2. Ingress Buffer
=================

2.1 Operation
-------------

Every ``msg_in_`` input is registered at the pin. ``msg_in_keep`` is not
used, because the packer derives the valid bytes from the message length.
The buffer holds 32 words of 64 data bits. Each entry has its own clock
gate, and the descriptor entry also holds the channel and the number of
payload words, written when the last word arrives. A message becomes
visible to the packer (``commit_ptr``) only when its last word is written,
so the packer never waits inside a message and the capture time is always
later than the arrival of the whole message.

The buffer size is the 32 credits of the interface. The largest hub message
is 12 words, so two largest messages and a part of a third fit while the
packer works.

2.2 Credits and link level
--------------------------

A credit is granted in every cycle in which the words held, including a
message still arriving, plus the credits outstanding are below 32. A word
freed by the data path therefore returns as one credit. While
``msg_in_hub_up`` is low, valid words are ignored, the outstanding count is
cleared and a partial message is removed by moving the write pointer back
to its descriptor. ``msg_in_bridge_up`` rises in the first cycle after the
core reset. ``msg_in_hub_up_sync`` is the pin register of ``msg_in_hub_up``.

2.3 Malformed word sequences
----------------------------

The following table gives how the buffer treats word sequences that the
interface does not allow. Each case counts once in ``TX_DROPPED``.

============================================ ===================================
Sequence                                     Action
============================================ ===================================
``msg_in_hub_up`` falls inside a message     partial message removed
descriptor inside a message                  partial message removed, new one
                                             started
13th word of a message                       message removed, words discarded
                                             up to its last word
words without a descriptor                   discarded up to a last word,
                                             counted once per run
============================================ ===================================

3. Stream Table
===============

The table holds, per stream, the 64-bit ID, ``TRANSIT``, ``TIMEOUT``, port
and enable, and one ``CHANNEL_MAP`` entry per channel. Every 32-bit stream
register has its own clock gate. IDs have no reset. A read or a write that
needs no packer action is answered in the cycle after ``cfg_req``.

The write rules of an enabled stream are applied as follows. A write of
``TX_ID_LO``, ``TX_ID_HI`` or ``TX_TRANSIT`` gets an ERROR response. A write
of ``TX_CTRL`` gets an ERROR response unless bits 24 to 0 equal the current
timeout and port, and with bit 31 clear it disables the stream. A ``TX_CTRL``
write with bit 31 set to a disabled stream writes timeout and port and
enables the stream. Enable and disable are passed to the packer as a
request (``cmd_valid``) and take effect, with ``cfg_done``, in the cycle
after the packer has taken it in its decision stage, at most 8 cycles later.
An address in 0x2200 to 0x2FFF, a ``CHANNEL_MAP`` address at or above
``NUM_CHANNELS`` and an unaligned address get an ERROR response.

4. Packer
=========

4.1 Op pipeline
---------------

Every change to a stream state goes through one in-order pipeline of four
stages on u_tx_state_mem. An op is a message descriptor, a timeout check or
an enable or disable request. The following table gives the stages.

====== ============================================================================
Stage  Work
====== ============================================================================
S0     choose the op, look up ``CHANNEL_MAP`` for a descriptor, register into R
R      state memory read address from a flop, look up ``TRANSIT`` and
       ``TIMEOUT``, check the descriptor fields
D      state memory data with bypass, look up enable and port, deadline offset
E      decide, write the next state and the close record, queue the data work
W      state memory write from flops
====== ============================================================================

The stream state word has the fields of the following table.

========== ====== ==========================================================
Bits       Field  Meaning
========== ====== ==========================================================
45:38      seq    sequence number of the open or next frame
37:33      fill   ACF data of the open frame in quadlets, 0 to 26
32         open   a frame is open
31:0       ptime  presentation time of the open frame
========== ====== ==========================================================

4.2 Bypass
----------

The register file writes at the end of W and returns the old word when the
same address is read on the same edge. An op that follows a writing op of
the same stream by one, two or three cycles therefore reads a stale word.
The following table gives the source that replaces it.

============= =============================== =================================
Distance      Position of the older op        Source
============= =============================== =================================
1 cycle       W while the newer op is in E    W register into E
2 cycles      W while the newer op is in D    W register into D
3 cycles      write landed on the read edge   copy of the last write into D
============= =============================== =================================

The drain flag and the enable bit are looked up in D, so a close, enable or
disable decided in E on the same edge is folded into the looked-up value.
The pipeline never stalls, so these three sources cover every case.

4.3 Decisions
-------------

The following table gives the decision in E. A close increments ``seq``,
clears ``open`` and ``fill``, marks the stream draining and writes the close
record.

================ ========================================= ============================
Op               Condition                                 Action
================ ========================================= ============================
message          malformed, map entry not valid, stream    skip entry queued,
                 not enabled                               ``TX_DROPPED``
message          stream draining                           cancelled
message          frame open and fill + length above 26     close, message cancelled
message          otherwise                                 message queued at fill,
                                                           ``TX_ACCEPTED``, close when
                                                           fill reaches 26
timeout check    frame open, and deadline passed or stream close, ``TX_TIMEOUTS``
                 marked at a time step
disable          frame open                                close
enable           always                                    state cleared
================ ========================================= ============================

A message is malformed when its type is not FlexRay, CAN or LIN, its length
is above 26 quadlets or below the header, its pad is larger than its payload
area, or its word count is not ceil(P/8). The capture time is ``gptp_now``
in the cycle of the decision, and a new frame takes its low 32 bits plus
``TRANSIT`` as presentation time. The deadline test is the sign of the
32-bit difference now + (``TRANSIT`` - ``TIMEOUT``) - ptime, which equals
now - capture - ``TIMEOUT``. Between time steps gPTP time moves by at most
1,024 ns per cycle and an open frame is checked at least once in 64 cycles,
so the difference lies between -2^24 and 2^17 ns and its sign is exact. A
frame open at a time step is closed by the step (section 4.6), so the test
never compares times of two time bases.

4.4 Cancellation
----------------

A cancelled message returns the issue pointer to its descriptor one cycle
later and kills every younger message op in R, D and E. Timeout checks and
table requests are not killed, because they do not depend on message order.
The issue stage holds a descriptor whose stream is draining, so the message
waits outside the pipeline and later messages wait behind it in the buffer,
while timeout checks and table requests keep their slots. A message is
cancelled at most twice, once for a size close and once for a close that an
op ahead of it made, because after either its stream has no open frame.

4.5 Issue order
---------------

A timeout check may be issued in every other cycle and in any cycle with no
other op, and it visits the open streams in turn (a flop copy of every
``open`` bit is kept from the W stage). Each open stream is therefore checked
at least once in 2 x 32 = 64 cycles at full message load. Enable and disable
requests come before messages. A descriptor is issued only if the assembly
queue has room for every message op in flight, so E never waits for the
data path.

4.6 Time steps
--------------

The release engine reports a step of gPTP time on its ``TIME_STEPS`` event,
which the top level passes to the group as ``gptp_step``, three cycles after
the first edge that samples the stepped time. On the next edge every
stream whose frame is open, and is not being closed in W, is marked. A mark
clears when the frame of its stream closes for any reason. While any mark is
set, a timeout check is issued in every cycle that no table request takes,
and messages wait in the ingress buffer. A timeout check of a marked stream
closes its frame whatever the deadline test gives, and the close is counted
in ``TX_TIMEOUTS``.

The scan visits at most 32 streams before it returns to its start, so the
last marked frame closes in E at most 38 cycles after the first edge that
samples the stepped time, plus one cycle for each table request issued in
that time. A message issued before the marks are set can still join a
marked frame. A frame opened after the marks are set is held to its
deadline as usual.

4.7 Assembly data path
----------------------

The assembly queue holds four entries, so the data path can take one entry
while three message ops are in R, D and E. Each entry holds the stream, the
starting fill and the 64-bit capture time, or a skip count for a dropped
message. The data path places quadlets into a four-quadlet row register.
The descriptor gives three (LIN) or four quadlets: bytes 0 to 3 with ``mtv``
set, the capture time in network order and, for CAN and FlexRay, bytes 12 to
15. Each payload word gives two quadlets, the last one one or two, with
bytes past P cleared. A row is written when it is full and when the message
ends, so the memory always holds the frame as far as it has been placed.

A message that starts inside a row is merged with that row's earlier bytes.
If the previous message placed was of the same stream and ended in that row,
the row register already holds the bytes. Otherwise the row is read from
u_tx_asm_mem first, which adds three cycles. A message takes one cycle for
the descriptor, one per payload word and one more when it ends with both a
full and a partial row.

4.8 Assembly memory
-------------------

Stream m owns rows 8m to 8m+7 of u_tx_asm_mem. The following table gives the
use of the rows.

========= ==========================================================================
Rows      Contents
========= ==========================================================================
8m to     ACF data of the open or draining frame, AVTPDU byte 24 + 16r in row
8m+6      8m+r, byte j of a row in bits 8j+7 to 8j
8m+7      header snapshot: AVTPDU bytes 0 to 15 of the closed frame
========= ==========================================================================

The 104 bytes of ACF data end in the low half of row 6, so row 7 is free.
The snapshot is written in the cycle after the close from the close record
and the table, so a table write after a disable cannot change a frame that
has already closed. The memory port serves, in order of priority, the
snapshot write, the data path and the framer. The framer is refused in every
descriptor step of the data path, so its grant depends on flops only.

5. Framer
=========

The framer keeps one waiting frame per port. A stream can be chosen when
its frame is closed, its snapshot is written and no assembly work for it is
queued or under way. The streams of a port are chosen in turn.

One copy engine serves both ports, and the ports take turns when both can
start. A frame starts only when the FIFO of its port has room for all its
words (3 + ceil(fill/2), at most 16), so the copy never waits inside a frame.
The engine reads row 7 and writes AVTPDU words 0 and 1 from it, then a
length word, then the data rows. With one read outstanding and the next row
requested in the cycle the previous one arrives, one word is written per
cycle after the header, and a 128-byte frame takes about 20 core cycles
(22 ns) against 102 ns on the port. The drain flag of the stream is cleared
when the last word has been written.

A port is stalled after its waiting frame has found no room for
``TX_STALL_LIMIT`` consecutive cycles. While stalled, its waiting frame and
every frame closed for it are discarded, one per cycle, and counted in
``TX_STALL_DISCARD``. The port leaves the stalled state when its FIFO has
room for 16 words. Frames of the other port are chosen and copied as usual.

6. Transmit FIFO
================

6.1 Operation
-------------

Each FIFO holds 32 words of 64 data bits, ``tlast``, a half-word flag and
``tuser``. The keep field is stored as one bit, because every AVTPDU length
is a multiple of 4 bytes. The core side writes one word per cycle and counts
committed frames. The frame count crosses to ``clk_tx`` as a 4-bit Gray
counter, so it changes by one per frame and the read side only ever sees
whole frames. The word read pointer crosses back as a 6-bit Gray pointer for
the free space, and a count of frames accepted by the MAC crosses back for
``TX_FLUSHED``. The read side loads its output registers whenever they are
empty or accepted, so the first word of a committed frame follows the last
word of the previous one in the next cycle.

The depth is two largest frames. While one 16-word frame is sent (102 ns),
the next is already committed, and the one after it needs the first frame's
words freed, three core cycles for the pointer, 22 ns for the copy and
three ``clk_tx`` cycles for the frame count, about 45 ns in all. The Gray
frame counters need 4 bits, because the FIFO holds at most 6 frames of the
smallest size (5 words) plus one in the output registers.

6.2 Resets
----------

The core side is CLOSED after a core reset and raises ``close_request``.
The read side finishes the frame it has started, waits until its last word
is accepted, raises its flushed level and clears its pointers one cycle
later. The core side then lowers ``close_request`` and enters OPENING, in
which it clears its write pointer and frame count. The read side leaves the
flushed state when it sees ``close_request`` low and a frame count equal to
its own cleared count, and the core side opens when the flushed level falls.

On a transmit reset the read side loads no word and clears its output
registers at the first ``clk_tx`` edge in reset. Its flushed level rises at
that edge, or one cycle later when a word was held on the port, so a last
word accepted at the reset edge has reached ``sent_gray`` a full ``clk_tx``
cycle before the level. The core side sees the reset through a synchronizer
and stops writing (SETTLE). When it sees the flushed level it reports the
frames committed and not accepted as ``flushed_frames``, raises
``close_request`` and continues as after a core reset. The framer abandons a
frame whose FIFO closes while it is being copied, and discards waiting and
newly closed frames of a port whose transmit domain is in reset, and counts
each in ``TX_FLUSHED``.

Every multi-bit jump of a crossing pointer is a clear, made while the other
side does not use that pointer. The other side uses it again only after a
change that follows the clear through the handshake, so no order between
separately synchronized bits is needed. The following table gives the
argument for each pointer.

======================= ================================= ======================================
Pointer                 Cleared                           Next use on the other side
======================= ================================= ======================================
``frames_written_gray`` in OPENING, while the read side   the read side leaves the flushed state
                        is flushed                        only on seeing the cleared count
``read_gray``           one ``clk_tx`` cycle after the    the core side writes only after it sees
                        flushed level rises               the flushed level fall, at least two
                                                          ``clk_tx`` cycles after the clear. In a
                                                          transmit reset it stops writing within
                                                          4 core cycles of the synchronized
                                                          reset, which falls two ``clk_tx``
                                                          cycles before the clear.
``sent_gray``           one ``clk_tx`` cycle after the    read once, in the core cycle in which
                        flushed level rises               the flushed level is first seen,
                                                          between its last step and its clear,
                                                          each a full ``clk_tx`` cycle away
======================= ================================= ======================================

7. Ordering
===========

The following table gives the outcome where requests meet inside the group.

================================================ ====================================
Case                                             Outcome
================================================ ====================================
timeout check and message of one stream          taken in issue order: the message
                                                 joins the frame or opens the next
message for a stream whose frame is draining     waits in the ingress buffer, later
                                                 messages wait behind it
message arriving as its frame closes on size     cancelled, reissued after the drain
write of ``CHANNEL_MAP`` during a message        the map is applied when the
                                                 descriptor is issued
disable and a message of the stream in flight    a message decided before the
                                                 disable joins the closed frame,
                                                 later ones are dropped
enable while the stream's last frame drains      accepted, messages wait for the
                                                 drain, sequence restarts at 0
snapshot write and framer read of row 7          snapshot first
data path and framer on the memory port          data path first
frames of both ports ready to copy               ports take turns
================================================ ====================================

8. Counter Events
=================

The following table gives the source of each bit of ``tx_events``. All are
registered one-cycle pulses. Drops of the ingress buffer and of the packer
are merged through a small count, so two in one cycle give two pulses.

=== ===================== ====================================================
Bit Counter               Source
=== ===================== ====================================================
0   TX_ACCEPTED           message queued in E
1   TX_DROPPED            drop in E or in the ingress buffer
2   TX0_FRAMES            close in E of a port 0 stream
3   TX1_FRAMES            close in E of a port 1 stream
4   TX_STALL_DISCARD      framer discard for a stalled port
5   TX_FLUSHED            frames lost in a FIFO, abandoned copies and discards
                          during a transmit reset
6   TX_TIMEOUTS           timeout close in E, at the deadline or after a
                          time step
=== ===================== ====================================================

Every closed frame is sent, discarded for a stall or flushed, so
``TX0_FRAMES`` + ``TX1_FRAMES`` equals the frames sent plus
``TX_STALL_DISCARD`` plus ``TX_FLUSHED`` once the group is idle.

9. Synthesis Estimate
=====================

The following table gives the cell count of each unit from the quick
synthesis of ``build/tools/unit_timing.sh`` (ASAP7 LVT at SS, ideal clock,
no wires) and the worst core-clock slack at 1111 ps after OpenROAD
``repair_design`` has buffered the high-fanout select nets, which the quick
script leaves unbuffered. The figures are estimates before placement.

================= ======= =========== ==================================================
Unit              Cells   Slack (ps)  Worst path
================= ======= =========== ==================================================
tx_stream_table   8,456   625         configuration address to the packer request
tx_ingress        7,135   548         data path read pointer to credit count
tx_packer         11,169  340         state bypass and decision in E to queue count
tx_framer         2,505   384         waiting frame length to copy row count
tx_fifo (each)    5,347   703         read pointer synchronizer to free count
tx_path           40,007  261         data path row register
================= ======= =========== ==================================================

Flip-flops make up 12,943 of the cells of ``tx_path``, and 256 are clock
gates. The crossing paths of the FIFOs (storage to ``clk_tx`` registers) are
at most 0.33 ns, against the 1.0 ns bound.

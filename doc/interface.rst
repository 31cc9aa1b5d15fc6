=========================================
ACF Stream Bridge Interface Specification
=========================================

The ACF stream bridge (``acf_bridge``) connects two Ethernet MAC ports to
the bus-controller hub of a zonal gateway. On transmit it packs CAN, CAN FD,
LIN and FlexRay messages from the hub into IEEE 1722 TSCF frames of at most
128 bytes for 32 streams. On receive it matches 64 stream IDs, stores each
accepted frame, orders the frames by presentation time and hands their
messages to per-channel egress queues when gPTP time reaches the
presentation time. This document gives everything that is seen at the
ports and registers. Internal structure is in the design specification.

The number of egress channels is the parameter ``NUM_CHANNELS`` (8 to 24).
Channel numbers run from 0 to ``NUM_CHANNELS`` - 1.

1. Clocks and resets
====================

1.1 Clocks
----------

The block has five clocks. Every pair is asynchronous.

=========== ============= ===================================================
Clock       Frequency     Logic
=========== ============= ===================================================
clk_core    900 MHz       all processing, tables, memories, ``msg_in_``,
                          ``msg_out_`` and ``gptp_time``
clk_rx0     156.25 MHz    write side of the port 0 receive buffer, ``rx0_``
clk_rx1     156.25 MHz    write side of the port 1 receive buffer, ``rx1_``
clk_tx      156.25 MHz    read side of both transmit FIFOs, ``tx0_``, ``tx1_``
clk_ahb     250 MHz       AHB-Lite slave, ``ahb_``
=========== ============= ===================================================

Every clock must run while its reset is asserted. A clock other than
clk_core may stop while its domain is out of reset and no transfer on its
ports is in progress. The other domains go on, and the stopped side resumes
when its clock returns.

1.2 Resets
----------

Each domain has an active-low reset input. Assertion and release are both
synchronized in the domain, so a domain enters reset at most 4 of its clock
cycles after its reset input falls and leaves it at most 4 cycles after the
input rises. The minimum reset pulse is 100 ns for every reset input. That
covers the two synchronizer stages of the slowest peer domain (6.4 ns
clocks), the flush handshake of each crossing FIFO, and the peer sampling
the link-level signals of section 4.3.

The following table gives what a reset of one domain alone does. "Flushed"
means that both sides of a crossing FIFO are emptied.

=========== ==================================================================
Reset       Effect
=========== ==================================================================
rst_core_n  Every core register is cleared: tables are disabled, the heap and
            all 128 slots are empty, every counter is zero,
            ``TX_STALL_LIMIT`` returns to its reset value. Both receive
            buffers are flushed and ``rx0_tready``, ``rx1_tready`` are low
            until the core has left reset. The transmit ports finish the
            frame that they have started (its words are all in the FIFO),
            then the FIFOs are flushed and no new frame starts until the
            core has left reset. ``msg_in_bridge_up`` and
            ``msg_out_bridge_up`` are low. An AHB access that reaches the
            core side, or that is waiting for it, ends with an ERROR
            response.
rst_rx0_n   ``rx0_tready`` is low. The port 0 receive buffer is flushed. A
            frame of port 0 that the reset cuts is discarded and counted in
            ``RX_CUT``. Port 1 is not affected.
rst_rx1_n   As rst_rx0_n, for port 1.
rst_tx_n    ``tx0_tvalid`` and ``tx1_tvalid`` are low. Both transmit FIFOs are
            flushed, and every frame that they held, started or not, is lost
            and counted in ``TX_FLUSHED``. Frames that close while the
            transmit domain is in reset are also discarded and counted there.
rst_ahb_n   ``ahb_hreadyout`` is high and ``ahb_hresp`` is OKAY. Address
            phases are ignored. An access that was waiting for the core is
            dropped, and a write that had already reached the core completes
            there.
=========== ==================================================================

No port accepts a transfer while the logic behind it is in reset: ``rxN_tready``
is low, ``msg_in_credit`` gives no credit, ``msg_out_valid`` and ``txN_tvalid``
are low, and AHB address phases are ignored. ``rxN_tready`` rises at most 11
port cycles after the later of ``rst_rxN_n`` and ``rst_core_n`` rises.

2. Ports
========

2.1 Clocks, resets and test
---------------------------

The following ports carry clocks, resets and test controls.

=============== ===== ===== ==================================================
Port            Dir   Width Description
=============== ===== ===== ==================================================
clk_core        in    1     core clock
clk_rx0         in    1     MAC port 0 receive clock
clk_rx1         in    1     MAC port 1 receive clock
clk_tx          in    1     Ethernet transmit reference clock
clk_ahb         in    1     fabric clock
rst_core_n      in    1     core reset, active low
rst_rx0_n       in    1     port 0 receive reset, active low
rst_rx1_n       in    1     port 1 receive reset, active low
rst_tx_n        in    1     transmit reset, active low
rst_ahb_n       in    1     AHB reset, active low
test_mode       in    1     test mode, 0 in functional operation
scan_en         in    1     scan shift enable, 0 in functional operation
scan_in         in    12    scan chain inputs
scan_out        out   12    scan chain outputs
=============== ===== ===== ==================================================

2.2 Receive ports
-----------------

Each receive port is an AXI4-Stream slave on its own MAC clock. Port 1
(``rx1_``) is identical to port 0.

=============== ===== ===== ==================================================
Port            Dir   Width Description
=============== ===== ===== ==================================================
rx0_tdata       in    64    frame bytes, byte k of a word in bits 8k+7 to 8k
rx0_tkeep       in    8     valid bytes, all ones but on the last word
rx0_tlast       in    1     last word of a frame
rx0_tvalid      in    1     word valid
rx0_tready      out   1     word accepted when tvalid and tready are high
=============== ===== ===== ==================================================

Once both domains have left reset, ``rx0_tready`` rises within the bound of
section 1.2 and is then high whenever the receive buffer has room. With the
core running, the buffer never fills, so the port accepts one word in every
cycle. This holds while each port starts at most one frame in every 4 port
cycles, for example frames of 32 bytes or more sent back to back, or
24-byte frames with one idle cycle between them, however many streams
share a tag (section 5.2), with the port clocks up to 200 ppm apart and
with any register traffic. Every 10 Gb/s Ethernet link meets this rule.
Frames that start closer together may make ``rx0_tready`` fall, and the
bounds of sections 5.3, 5.4 and 8 then do not apply.

On the last word of a frame ``tkeep`` holds ones from lane 0 upwards. It
may also be 0, and the word then carries no byte of the frame.

2.3 Transmit ports
------------------

Each transmit port is an AXI4-Stream master on ``clk_tx``. Port 1 (``tx1_``)
is identical to port 0.

=============== ===== ===== ==================================================
Port            Dir   Width Description
=============== ===== ===== ==================================================
tx0_tdata       out   64    frame bytes, byte order as on receive
tx0_tkeep       out   8     valid bytes, all ones but on the last word
tx0_tlast       out   1     last word of a frame
tx0_tuser       out   5     transmit stream index, constant over a frame
tx0_tvalid      out   1     word valid
tx0_tready      in    1     word accepted when tvalid and tready are high
=============== ===== ===== ==================================================

Once ``tx0_tvalid`` is high it stays high, with the word unchanged, until
the word is accepted. Frames are sent whole: the first word of a frame is
offered only when the whole frame is in the FIFO. When frames are waiting,
the first word of the next frame follows the last word of the previous one
in the next cycle.

2.4 Hub message ports
---------------------

The hub interfaces run on ``clk_core``. Both directions use word credits.

=================== ===== ======= ==============================================
Port                Dir   Width   Description
=================== ===== ======= ==============================================
msg_in_data         in    64      message word
msg_in_channel      in    5       channel of the message, on every word
msg_in_keep         in    8       valid bytes of the word
msg_in_first        in    1       descriptor word
msg_in_last         in    1       last word of the message
msg_in_valid        in    1       word valid, one word per credit
msg_in_credit       out   1       one word of credit, per cycle high
msg_in_bridge_up    out   1       bridge link level
msg_in_hub_up       in    1       hub link level
msg_out_data        out   64      message word
msg_out_channel     out   5       channel of the message, on every word
msg_out_keep        out   8       valid bytes of the word
msg_out_first       out   1       descriptor word
msg_out_last        out   1       last word of the message
msg_out_valid       out   1       word valid
msg_out_credit      in    NUM_CH  one word of credit per channel, per cycle high
msg_out_bridge_up   out   1       bridge link level
msg_out_hub_up      in    1       hub link level
=================== ===== ======= ==============================================

2.5 AHB-Lite slave
------------------

The register interface is an AHB-Lite slave on ``clk_ahb`` with a 32-bit
data bus.

=============== ===== ===== ==================================================
Port            Dir   Width Description
=============== ===== ===== ==================================================
ahb_hsel        in    1     slave select
ahb_haddr       in    16    byte address
ahb_htrans      in    2     transfer type
ahb_hwrite      in    1     write
ahb_hsize       in    3     transfer size, only 2 (32 bits) is valid
ahb_hwdata      in    32    write data, in the data phase
ahb_hready      in    1     previous transfer complete
ahb_hrdata      out   32    read data
ahb_hreadyout   out   1     transfer done
ahb_hresp       out   1     0 OKAY, 1 ERROR
=============== ===== ===== ==================================================

2.6 gPTP time
-------------

``gptp_time[63:0]`` is the gPTP time in nanoseconds on ``clk_core``,
sampled in every cycle. It normally advances by at most 2 ns per core
cycle.

3. Frame format
===============

3.1 AVTPDU on AXI4-Stream
-------------------------

The AXI4-Stream ports carry the AVTPDU alone. The MAC adds and removes the
Ethernet header, VLAN tag and FCS, and looks up each transmit stream's
destination by ``txN_tuser``. Byte k of the AVTPDU is carried in word k/8,
byte lane k mod 8 (bits 8(k mod 8)+7 to 8(k mod 8)). Every field of more
than one byte is in network order, most significant byte first.

The TSCF header occupies bytes 0 to 23, as the following table gives.

========= =================== ==================================================
Bytes     Field               Value sent, and receive check
========= =================== ==================================================
0         subtype             0x05, must be 0x05
1         sv, version, mr,    0x81 (sv 1, version 0, mr 0, tv 1); bit 7 (sv)
          tv                  must be 1, bits 6 to 4 (version) 0, bit 0 (tv) 1
2         sequence_num        per-stream count
3         tu                  0, not checked
4 to 11   stream_id           the stream's 64-bit ID
12 to 15  avtp_timestamp      presentation time, low 32 bits of ns
16 to 19  reserved            0, not checked
20 to 21  stream_data_length  bytes of ACF messages
22 to 23  reserved            0, not checked
24 on     ACF messages        stream_data_length bytes
========= =================== ==================================================

A frame is at most 128 bytes, so it carries at most 104 bytes of ACF
messages. Every frame that the bridge sends is a multiple of 4 bytes long.
A received frame can be longer than 24 + stream_data_length by Ethernet
padding, so its length need not be a multiple of 4 (section 5.1).

3.2 ACF messages
----------------

Each ACF message starts on a quadlet boundary with a 16-bit word of
``acf_msg_type`` (7 bits) and ``acf_msg_length`` (9 bits, in quadlets,
header included). The bridge handles three types. Byte offsets below are
from the start of the message.

========== ====== ======== ======== =========================================
Type       Code   Header   Bus ID   Fields kept by the bridge
========== ====== ======== ======== =========================================
FlexRay    0      16       byte 2,  bytes 0 to 3 and 12 to 15
                           bits 4-0
CAN        1      16       byte 3,  bytes 0 to 3 and 12 to 15
                           bits 4-0
LIN        3      12       byte 2,  bytes 0 to 3
                           bits 4-0
========== ====== ======== ======== =========================================

In all three, byte 2 bits 7 to 6 are ``pad`` (bytes of padding at the end of
the message) and byte 2 bit 5 is ``mtv``. Bytes 4 to 11 are
``message_timestamp``. The payload is P = 4 x ``acf_msg_length`` - header -
``pad`` bytes and follows the header.

The bus ID of a message is its egress channel on receive. On transmit the
bridge takes the header fields from the hub as they are.

4. Hub messages
===============

4.1 Words
---------

A hub message is a descriptor word followed by ceil(P/8) payload words. On
``msg_in_`` a message has at most 12 words (P at most 88), and a longer one
is dropped. On ``msg_out_`` a LIN message with 89 to 92 payload bytes, which
still fits a 128-byte frame, takes 13 words. Each word carries the message's channel. The descriptor has
``first`` high. The last word of the message has ``last`` high, so a
message without payload has both on its one word.

The descriptor holds the ACF message header without its timestamp, in byte
lanes, as the following table gives.

=========== ===================================================================
Lanes       Contents
=========== ===================================================================
0 to 3      ACF message bytes 0 to 3 (type, length, pad, mtv, flags, bus ID)
4 to 7      ACF message bytes 12 to 15 for CAN and FlexRay, zero for LIN
=========== ===================================================================

Payload byte j is in payload word j/8, lane j mod 8. ``keep`` is all ones
on the descriptor and on every payload word but the last, where it marks the
P mod 8 valid lanes from lane 0 (all ones when P is a multiple of 8).

4.2 Credits
-----------

On ``msg_in_`` the bridge is the receiver. Each cycle with ``msg_in_credit``
high grants the hub one word. The bridge's ingress buffer holds 32 words,
so at most 32 credits are outstanding. The hub sends at most one word per
cycle and never more words than it holds credits.

On ``msg_out_`` the hub is the receiver and grants credits for each channel
separately: each cycle with ``msg_out_credit[c]`` high grants one word of
channel c. The hub may hold at most 63 words of credit outstanding on one
channel. The bridge starts a message on channel c only when it holds
credit for all words of the message, and then sends its words one per
cycle. Between messages the channels are served round robin. The hub must
be able to grant each channel at least 13 words of credit, the longest
message.

4.3 Link levels
---------------

Each link restarts from two levels, one driven by each side. A side holds
its level low during its own reset.

* While ``msg_in_hub_up`` is low, the bridge ignores ``msg_in_valid``, takes
  back every credit it has granted, and drops a message of which it has
  received only part (counted in ``TX_DROPPED``). Whole messages in the
  ingress buffer are kept. When ``msg_in_hub_up`` rises while
  ``msg_in_bridge_up`` is high, the bridge grants its whole free space
  again, one credit per cycle.
* While ``msg_out_hub_up`` is low, the bridge clears its credits for every
  channel, sends nothing, and drops the rest of a message that it has begun
  to send (counted in that channel's ``CHANNEL_DROPS``). Whole messages stay
  queued until the hub grants credit again.
* The hub is expected to do the same: while a bridge level is low it drops
  a partial message and takes back the credits that it has granted.

The bridge raises both levels when the core leaves reset.

5. Receive
==========

5.1 Frame checks
----------------

Both ports are served alike and in parallel. A frame is checked in the
order of the following table, and the first failed check discards it and
counts it once.

===================================================== =======================
Check                                                 Counter
===================================================== =======================
subtype, sv, version and tv as in section 3.1         RX_HEADER_ERROR
length rule below                                     RX_LENGTH_ERROR
stream ID of an enabled receive stream                RX_UNKNOWN_ID
presentation time within the window of section 5.3    RX_WINDOW_ERROR
a free slot                                           RX_NO_SLOT
===================================================== =======================

The length L of a frame is 8 bytes for every word before the last plus the
ones in the last word's ``tkeep``. The stream data ends at N = 24 +
stream_data_length bytes. Ethernet pads a payload shorter than 46 bytes (42
with a VLAN tag) to that length, and the MAC cannot remove the padding
because the AVTP EtherType carries no length. A short TSCF frame, such as
one that the bridge sends with a single small LIN or CAN message, can
therefore arrive longer than N. A frame passes the length check when all of
the following hold:

* every word before the last has ``tkeep`` 0xFF;
* the frame has at most 16 words;
* N <= L <= 128;
* L = N, or L <= 46.

Any L up to 46 is accepted, not only 42 and 46, because the bridge cannot
see whether the frame carried a VLAN tag. A frame longer than 46 bytes was
never padded, so any difference between L and N there is an error. The
following table gives examples.

=============== =============== ===============================================
L (bytes)       N (bytes)       Result
=============== =============== ===============================================
24 to 128       L               accepted
25 to 46        24 to L - 1     accepted with L - N bytes of padding, such as
                                40 padded to 42 or 46
47 to 128       24 to L - 1     RX_LENGTH_ERROR, padded beyond 46 bytes
any             above L         RX_LENGTH_ERROR, shorter than its stream data
over 128        any             RX_LENGTH_ERROR
=============== =============== ===============================================

The L - N bytes after the stream data are padding. They are stored with the
frame but never unpacked, since the release path takes the end of the ACF
messages from stream_data_length alone (section 5.5). Padding does not
change the sequence state or any counter. A frame shorter than 24 bytes
whose first bytes pass the header check is a length error, and so is a
frame of 17 words or more, also when its last word has ``tkeep`` 0. A frame
of 0 or 1 bytes is counted once, in ``RX_HEADER_ERROR`` or in
``RX_LENGTH_ERROR``, and which of the two is free.

stream_data_length need not be a multiple of 4. Messages are walked in
whole quadlets, so 1 to 3 bytes left after the last message are read as
the header of a message that runs past the stream data. That ends the
frame and counts once in ``RX_BAD_MESSAGE`` (section 5.5).

A slot is taken at the frame's first word, so a frame that finds none then
counts as ``RX_NO_SLOT``. A frame that passes every check is counted in
``RX0_ACCEPTED`` or ``RX1_ACCEPTED``. A frame cut by a receive reset is
counted in ``RX_CUT`` and does not change the sequence state. A frame is
cut when at least one of its words, but not its last, was accepted before
``rxN_tready`` fell. ``rxN_tready`` falls at the first ``clk_rxN`` edge at
which the port's synchronized reset is low, and every word accepted before
then is kept. After a core reset, the rest of the frame that the port was
receiving is dropped, and the next frame is received normally.

5.2 Stream lookup and sequence
------------------------------

A receive stream is enabled with its 64-bit ID in the receive stream table.
The ID is hashed to a 12-bit tag,

  tag = id[11:0] ^ id[23:12] ^ id[35:24] ^ id[47:36] ^ id[59:48] ^ id[63:60]

(the last term zero-extended), and at most 8 enabled streams may share a
tag. Enabling a ninth stream with a held tag gets an ERROR response and
leaves the entry disabled. Two enabled entries with the same ID are not
allowed; the entry with the lower index matches.

For every frame that matches an enabled stream and passes the header and
length checks, the sequence state of the stream is updated. The first such
frame after the stream is enabled sets the expected number to its
``sequence_num`` + 1. Each later frame whose ``sequence_num`` is not the
expected number adds 1 to the stream's gap count. The expected number is
then its ``sequence_num`` + 1 (mod 256).

5.3 Admission window
--------------------

Let now be the low 32 bits of ``gptp_time`` in the core cycle in which the
frame's second word (bytes 8 to 15) is taken from the receive buffer. A frame is admitted only if its presentation time T satisfies
-W <= (T - now) <= W, the difference taken as a signed 32-bit number, with
W = 2^22 - 2^12 = 4,190,208 ns. While both ports keep the frame rate of
section 2.2, the second word is taken at most 25 ns after the port accepts
it.

5.4 Release
-----------

Accepted frames are held in 128 slots and ordered by the low 24 bits of T
(the key). Key a comes before key b when bit 23 of (a - b) mod 2^24 is set.
The frame at the front is due when bit 23 of (now - key) mod 2^24 is clear,
now being the low 24 bits of ``gptp_time``. The order in which two frames
with equal keys are released is free.

A frame is queued when the release engine takes it, at most 133 ns after
its last word is accepted on the port while both ports keep the frame rate
of section 2.2 (receive path specification, section 6.3). At that point it
is checked against the window again, with now sampled one core cycle
earlier. The following table gives the outcome
of each frame.

============================================== =============================
Frame                                          Outcome
============================================== =============================
queued, due, lateness (now - key) mod 2^24 at  released: its messages go to
most W                                         the egress queues in order,
                                               ``RELEASED``
queued, due, lateness above W                  discarded, ``OVERDUE``
waiting, lateness above W and bit 23 clear     discarded when it would be
                                               queued, ``OVERDUE``
waiting, key more than W ahead of now          discarded when it would be
(lateness with bit 23 set and below 2^24 - W)  queued, ``STEP_DISCARDS``
============================================== =============================

Discards go ahead of new frames and do not wait for egress. A frame that
is still waiting can only be more than W ahead of now after a time step,
and more than W late after a step or when it was admitted within about
133 ns of -W.

When ``gptp_time`` moves by more than 1,024 ns forward, or moves back,
between two core cycles, ``TIME_STEPS`` counts the step. The first sample
after a core reset is never a step. The frames around a step are treated
as follows:

* Every queued frame is discarded and counted in ``STEP_DISCARDS``, apart
  from a frame whose release has started, which is finished.
* A frame accepted before the step that is not yet queued is kept. This
  covers every frame whose second word was taken before the step and
  whose last word was accepted less than 133 ns before it, or after it.
  Its key belongs to the time before the step, and it is checked against
  the window when it is queued, as in the table above. After a step back
  of more than W less its lead, or forward by more than W plus its lead,
  it is discarded there. Note that the check uses 24-bit keys, so a step
  by a multiple of 2^24 ns keeps such a frame in the window.
* A frame whose second word is taken after the step is checked against
  the new time as usual.

``STEP_DISCARDS`` counts the discarded frames one per core cycle. It holds
the count of the frames queued at the step at most 133 core cycles after
the first ``clk_core`` edge that samples the stepped time, and counts a
kept frame discarded later at most 3 core cycles after it would have been
queued. A read during the count gives any value from the one before the
step to the final one.

Release latency is counted from the later of two core clock edges, the
first one at which the sampled ``gptp_time`` is at or past T and the one
at which the frame becomes the front with the unpacker idle, to the edge
at which the frame's first hub word is on ``msg_out_`` with
``msg_out_valid`` high, when its channel has credit. A frame becomes the
front when it is queued ahead of every queued frame, or when the frame
before it leaves. The latency is at most 8 core cycles when the frame's
first ACF message is valid and its queue has room. Each message skipped or
dropped ahead of the first one sent adds at least one cycle. The bridge
sees ``msg_out_hub_up`` one cycle after the pin, so a word can still appear
up to 2 cycles after the hub lowers it.

Each insert into the ordering heap and each removal from it takes at most
8 core cycles, and so does an insert and a removal made as one operation.
``HEAP_MAX_OP`` holds the longest one since the core reset. An operation
cut short by a time step counts with the cycles that it ran.

5.5 Unpacking
-------------

The ACF messages of a released frame are taken in order. A message is
written to the egress queue of channel = its bus ID, converted to a hub
message (section 4), if the queue has room for all of its words. Otherwise
it is dropped and counted in that channel's ``CHANNEL_DROPS``. A message
never waits for room, so one slow channel holds back no other.

A message of another type, with a bus ID of ``NUM_CHANNELS`` or more, or
with P below 0, is skipped and counted in ``RX_BAD_MESSAGE``. A message
with ``acf_msg_length`` of 0, or one that runs past stream_data_length,
ends the frame and is counted there too.

Each egress queue holds 16 words.

6. Transmit
===========

6.1 Messages
------------

A message from the hub on channel c goes to the transmit stream that
``CHANNEL_MAP[c]`` names. It is dropped and counted in ``TX_DROPPED`` when
the map entry is not valid, the stream is not enabled, the type is not one
of section 3.2, 4 x ``acf_msg_length`` is more than 104 or less than the
header, P is below 0, or the number of payload words is not ceil(P/8). A
descriptor that arrives before the previous message has ended, and words
that arrive without a descriptor, are dropped and counted there too.
Otherwise the message is counted in ``TX_ACCEPTED``. The payload length is
taken from the descriptor alone, ``msg_in_keep`` is not checked, and bytes
of the last word beyond P are sent as zero.

The ACF message is built from the descriptor: bytes 0 to 3 from lanes 0 to
3 with ``mtv`` set to 1, bytes 4 to 11 the capture time (all 64 bits of
``gptp_time`` when the bridge takes the descriptor from its ingress
buffer, never before it arrived), bytes 12 to 15 from lanes 4 to 7 (CAN and
FlexRay), then the P payload bytes and ``pad`` zero bytes. ``CHANNEL_MAP``
is read at the same point, so a message that waits for a draining stream is
captured when it leaves the buffer.

6.2 Frames
----------

Each enabled stream has at most one open frame. The first message of a
frame opens it and sets its presentation time to the low 32 bits of the
capture time plus the stream's ``TRANSIT``. A frame closes when:

* its ACF data reaches 104 bytes;
* a message does not fit in the rest of the 104 bytes (the frame closes,
  and the message opens the next frame);
* gPTP time reaches the first message's capture time plus the stream's
  ``TIMEOUT`` (counted in ``TX_TIMEOUTS``). The check is made within 64
  core cycles of that time.

A step of gPTP time (section 5.4) closes every open frame within 64 core
cycles, counted in ``TX_TIMEOUTS``.

A closed frame is sent on the port of its stream, with the header of
section 3.1, ``sequence_num`` counting frames closed since the stream was
enabled (from 0) and ``txN_tuser`` the stream index. It is counted in
``TX0_FRAMES`` or ``TX1_FRAMES`` when it closes, so the count includes
frames that are later discarded for a stall or lost to a transmit reset.
The stream ID, presentation time and sequence number of a frame are taken
when it closes. A message for a stream whose last frame
is still being copied to its port waits, and later messages wait behind
it.

If a stream's timeout and a message for it fall in the same cycle, the
message either joins the frame before it closes or opens the next one.
The choice is free; no message is lost and no frame passes 128 bytes.

6.3 Stalled port
----------------

A transmit port is stalled when its FIFO has had no room for a waiting
frame for ``TX_STALL_LIMIT`` consecutive core cycles. While it is stalled,
the waiting frame and every frame that closes for the port are discarded
and counted in ``TX_STALL_DISCARD``, so that messages for other streams
keep moving. The port leaves the stalled state when its FIFO has room for
a whole frame (16 words). ``STATUS`` shows the state of each port.

7. Registers
============

7.1 Access
----------

Registers are 32 bits wide at word-aligned byte addresses. Only 32-bit
transfers are valid. A transfer of another size, an address that is not
word aligned, an address not in the map below, or any access while the
core domain is in reset gets an ERROR response (two cycles,
``ahb_hreadyout`` low in the first). The ERROR for an address inside a
group's region but not in the map, or for an access that a table refuses,
comes after the wait states of the crossing. ``ahb_hrdata`` is defined only
in the cycle that completes a read with OKAY. An IDLE or BUSY transfer gets a
zero-wait OKAY response. Every other access adds wait
states while it crosses to the core domain and back. Writes to read-only
registers are ignored with an OKAY response. No register clears on read.
Counters are 16 bits, saturate at 0xFFFF, and clear only on a core reset.
Unused bits read as 0.

7.2 Map
-------

The following table gives the register map.

=============== =================== ===== ============ ==========================
Address         Name                Type  Reset        Fields
=============== =================== ===== ============ ==========================
0x0000          ID                  RO    0x17220A01   block identity
0x0004          STATUS              RO    0            [7:0] frames queued
                                                       in the heap,
                                                       [8] msg_in_hub_up,
                                                       [9] msg_out_hub_up,
                                                       [10] port 0 stalled,
                                                       [11] port 1 stalled
0x0008          HEAP_MAX_OP         RO    0            [3:0] core cycles
0x000C          TX_STALL_LIMIT      RW    0x00FFFF     [23:0] core cycles
0x0040 + 4i     counter i           RO    0            [15:0], i in 7.3
0x0100 + 4c     CHANNEL_DROPS[c]    RO    0            [15:0], c below
                                                       NUM_CHANNELS
0x1000 + 16n    RX_ID_LO[n]         RW    undefined    stream ID bits 31 to 0
0x1004 + 16n    RX_ID_HI[n]         RW    undefined    stream ID bits 63 to 32
0x1008 + 16n    RX_CTRL[n]          RW    0            [0] enable
0x100C + 16n    RX_SEQ[n]           RO    0            [7:0] expected number,
                                                       [23:8] gap count,
                                                       [24] a frame was seen
0x2000 + 16m    TX_ID_LO[m]         RW    undefined    stream ID bits 31 to 0
0x2004 + 16m    TX_ID_HI[m]         RW    undefined    stream ID bits 63 to 32
0x2008 + 16m    TX_TRANSIT[m]       RW    0            [31:0] ns
0x200C + 16m    TX_CTRL[m]          RW    0            [23:0] TIMEOUT in ns,
                                                       [24] port,
                                                       [31] enable
0x3000 + 4c     CHANNEL_MAP[c]      RW    0            [4:0] transmit stream,
                                                       [31] valid
=============== =================== ===== ============ ==========================

``STATUS`` [7:0] counts the frames in the ordering heap. A frame that
waits to be queued, or that is released without entering the heap, is not
counted, and a frame whose release has started stays counted for up to 8
core cycles until its removal is made.

Receive stream n runs from 0 to 63 and transmit stream m from 0 to 31. The
register ``RX_SEQ`` ignores writes, and reads 0 during the first 64 core
cycles after a core reset while the sequence memory is cleared. Addresses
0x1400 to 0x1FFF get an ERROR response. Enabling an enabled receive stream
changes nothing, and disabling one keeps its ``RX_SEQ``. The ID of a receive
or transmit stream can be written only while the stream is
disabled, and a write while it is enabled gets an ERROR response. So does
any write of ``TX_TRANSIT`` to an enabled transmit stream, and a write of
``TX_CTRL`` to an enabled stream that changes its bits 24 to 0. A write of
``TX_CTRL`` with bit 31 clear disables the stream. A write that gets an
ERROR response changes nothing. Enabling a receive stream
clears its ``RX_SEQ``. Enabling a transmit stream sets its sequence number
to 0. Disabling a transmit stream closes its open frame, which is sent as
it stands. ``CHANNEL_MAP[c]`` and ``CHANNEL_DROPS[c]`` exist for c below
``NUM_CHANNELS`` only. A hub message on a channel of ``NUM_CHANNELS`` or more
is dropped and counted in ``TX_DROPPED``.

7.3 Counters
------------

The counters are at 0x0040 + 4i, with i as the following table gives.

=== =================== ======================================================
i   Name                Counts
=== =================== ======================================================
0   RX0_ACCEPTED        frames accepted on port 0
1   RX1_ACCEPTED        frames accepted on port 1
2   RX_HEADER_ERROR     frames with a bad TSCF header
3   RX_LENGTH_ERROR     frames that fail the length rule of section 5.1
4   RX_UNKNOWN_ID       frames of no enabled stream
5   RX_WINDOW_ERROR     frames outside the admission window
6   RX_NO_SLOT          frames that found no free slot
7   RX_CUT              frames cut by a receive reset
8   RELEASED            frames released
9   OVERDUE             frames discarded as overdue
10  TIME_STEPS          steps of gPTP time
11  STEP_DISCARDS       frames discarded at a step
12  RX_BAD_MESSAGE      ACF messages skipped on receive
13  TX_ACCEPTED         hub messages accepted
14  TX_DROPPED          hub messages dropped
15  TX0_FRAMES          frames closed for port 0
16  TX1_FRAMES          frames closed for port 1
17  TX_STALL_DISCARD    frames discarded for a stalled port
18  TX_FLUSHED          frames lost to a transmit reset
19  TX_TIMEOUTS         frames closed by timeout or by a step of gPTP time
=== =================== ======================================================

8. Ordering
===========

Where two requests meet on one address or resource, the following table
gives the outcome.

================================================= ============================
Case                                              Outcome
================================================= ============================
two frames with equal presentation time           release order free
frames with different keys within the window      released in key order
a frame whose presentation time passes before it  release order free
is queued (section 5.4) and another due frame
messages of one channel                           in frame order, then in
                                                  message order
messages of different channels                    round robin between
                                                  channels with credit
timeout and message of one stream in one cycle    free (section 6.2)
frame write and frame release on one memory bank  release first, the write
                                                  waits, nothing is lost
overdue discard and a new frame in one cycle      discard first
AHB read of a counter as it counts                the value before or after
write of CHANNEL_MAP during a message             applies from the next
                                                  message
write of CHANNEL_MAP while a message of the       the message goes to the old
channel closes the old stream's frame on size     or the new stream
disable of a receive stream during its frame      the frame is checked against
                                                  the table as it was when
                                                  its ID was looked up
frames of one stream on both ports whose last     sequence state updated in
words are accepted within 35 ns, while both       either order
ports keep the frame rate of section 2.2
================================================= ============================

9. Performance
==============

The following table gives the figures that the testbench measures.

================================================ ==============================
Figure                                           Requirement
================================================ ==============================
receive words accepted of words offered, both    100%
ports at the frame rate of section 2.2
transmit words per clk_tx cycle while frames     at least 99%
are ready, both ports
release latency                                  at most 8 core cycles
longest heap insert or removal                   at most 8 core cycles
================================================ ==============================

========================
Receive Path (rx_path)
========================

1. Design
=========

The receive group takes AVTPDUs from the two MAC ports, checks each frame,
stores it in one of 128 slots of the four frame banks and offers the slot to
the heap in release_path. Each port has its own elastic buffer from its
receive clock to the core clock. One parser serves both ports word by word,
with a context per port, and one frame writer packs the words into bank rows.
The stream table (IDs, hash tags, sequence state) is kept in the group and
served on the configuration bus.

The following table lists the units of the group.

================= ===================== ========================================
Unit              Instance              Function
================= ===================== ========================================
rx_elastic        u_rx_elastic0, 1      Gray-pointer FIFO of 8 words, port
                                        clock to core clock, flush handshake
rx_parser         u_rx_parser           word stage, header, length and window
                                        checks, stream lookup, sequence state,
                                        counter events, stream table registers
rx_id_tags        u_rx_id_tags          64 hash tags and enable bits in flops,
                                        one-cycle compare
rx_frame_writer   u_rx_frame_writer     free slot map, row registers, bank
                                        access, heap insert queue
================= ===================== ========================================

The memories sit inside the units that use them, as the following table
gives.

=============== ================ ===================== ========================
Instance        Wrapper          Unit                  Contents
=============== ================ ===================== ========================
u_rx_bank0..3   sram_256x128     u_rx_frame_writer     frame rows, slot s in
                                                       bank s mod 4
u_rx_id_mem     regfile_64x64    u_rx_parser           64-bit stream IDs
u_rx_seq_mem    sram_64x28       u_rx_parser           sequence state
=============== ================ ===================== ========================

Every register is in the core domain except the write side of each elastic
buffer, which runs on its port clock.

2. Ports
========

The ports of rx_path follow the contract between the groups. The following
table lists them.

=================== ===== ======= ========== ==================================
Port                Dir   Width   Clock      Description
=================== ===== ======= ========== ==================================
clk, rst_n          in    1       clk        core clock, synchronized reset
test_enable         in    1       all        clock gate test enable
gptp_now            in    64      clk        registered gPTP time, bits 31:0
                                             used
clk_rx0, rst_rx0_n  in    1       clk_rx0    port 0 clock, synchronized reset
rx0_tdata           in    64      clk_rx0    port 0 data
rx0_tkeep           in    8       clk_rx0    port 0 byte valid
rx0_tlast           in    1       clk_rx0    port 0 last word
rx0_tvalid          in    1       clk_rx0    port 0 word valid
rx0_tready          out   1       clk_rx0    port 0 ready, from a flop
rx1_*, clk_rx1      \-    \-      clk_rx1    port 1, the same as port 0
cfg_req             in    1       clk        request pulse
cfg_write           in    1       clk        write
cfg_addr            in    16      clk        byte address, bits 11:2 used
cfg_wdata           in    32      clk        write data
cfg_done            out   1       clk        answer pulse
cfg_error           out   1       clk        error with cfg_done
cfg_rdata           out   32      clk        read data with cfg_done
rx_events           out   8       clk        counter pulses 0 to 7
ins_valid           out   1       clk        slot offered, from a flop
ins_slot            out   7       clk        offered slot, from a flop
ins_key             out   24      clk        presentation time bits 23:0
ins_ready           in    1       clk        heap takes the offer
bank_rd_valid       in    1       clk        frame row read in this cycle
bank_rd_slot        in    7       clk        slot of the read
bank_rd_row         in    3       clk        row of the read
bank_rd_data        out   128     clk        row data in the next cycle
free_valid          in    1       clk        slot returned
free_slot           in    7       clk        returned slot
free_bulk           in    128     clk        slots returned together at a
                                             time step
=================== ===== ======= ========== ==================================

3. Elastic buffer
=================

3.1 Write side
--------------

The port pins are registered directly, with no reset and no enable, in flops
placed at the west edge. A word is taken when the registered tvalid and the
registered copy of tready are both high, and it is written into the storage
one port cycle later. Each of the 8 entries has its own clock gate, so an
entry is clocked only when it is written. The stored word is 73 bits wide:
tdata (64), tkeep (8) and tlast (1).

The write side counts the fill as its write pointer less the synchronized
read pointer. rxN_tready is registered and is set only when the fill, the
word in the port register and a word in the current cycle still fit, that is
fill + 2 <= 7. tready is therefore high while the fill is at most 5 words.

3.2 Read side
-------------

The read side compares its Gray read pointer with the synchronized write
pointer and loads the oldest word into a 74-bit output register, which is the
stored word and a cut flag. The storage to output path is the data crossing
and must stay within the 1.0 ns crossing bound, so the output register is
placed beside the parser and nothing but the 8:1 select and the load enable
lies on that path. A word with the cut flag set carries no data. It tells
the parser that the port was reset and that every word written before the
reset has been delivered.

3.3 Depth
---------

A port delivers one word every 6.4 ns, which is 5.76 core cycles. A word
stays in the write side fill for up to three port cycles after the core has
taken it, because the read pointer passes two synchronizer flops and its own
register, so at line rate the fill seen by the write side is at most 2.
With tready held up to a fill of 5, the buffer absorbs 3 words, or 19.2 ns
(17 core cycles), of parser stall before tready falls.

A port stalls in the parser only at the first word of a frame while its
previous frame waits for its lookup result or for the finish stage, and at
an even word while its previous row waits for a bank. The lookups of both
ports share the issue stage (section 4.4). A lookup with k candidates holds
it for k cycles, and the next lookup of the same port can start at the
earliest k + 6 cycles after its own start: k issue cycles, 2 more to the
last compare, the hand-off, the first and second words and the tag compare.
A port whose lookup waited for the other port's is therefore ready for its
next one 2k + 6 cycles after the other port's lookup started, 22 cycles
with 8 candidates. If the other port's next lookup starts before that, the
port stays behind it and is served at the other port's frame rate.

At the fast end of the port clock (6.3994 ns) a port that starts at most
one frame in every 4 port cycles requests a lookup at most once in
25.60 ns, which is 23.04 core cycles, so its requests are at least 23
cycles apart. The port behind is ready after 22 cycles, before the other
port's next request, so it goes first at its next frame. It then needs at
most 14 cycles for that frame and catches up, and two lookups of 8
candidates fill only 16 of the 23.04 cycles. A configuration hold (section
5) delays a lookup by up to 2 cycles and can keep the port behind for one
more frame. While it is behind, it falls back by no more than the
difference of the port clocks, 200 ppm or 0.005 cycles per frame. Three
port cycles (17.28 core cycles) are enough only while 2k + 6 is less than
17, that is with at most 5 candidates, so the frame rate of the interface
specification is one frame start in 4 port cycles. The following table
gives the resulting stall.

=============================================== ============================
Case                                            First-word stall
=============================================== ============================
each port starting at most one frame in 4 port  at most 9 cycles, the port
cycles, any number of candidates, port clocks   behind catches up
up to 200 ppm apart
frames closer than that, at most 5 candidates   short, the port behind
                                                catches up (2 · 5 + 6 < 17)
frames closer than that, 6 to 8 candidates,     up to about 12 cycles, plus
equal port clocks                               up to 2 for each
                                                configuration hold and 4 for
                                                the finish stage
frames closer than that, 6 to 8 candidates,     grows until the buffer is
port behind the other with its clock faster by  full, then rxN_tready falls
up to 200 ppm
=============================================== ============================

The stall of the first row follows from the previous frame's hand-off, at
most 25 cycles after its second word is taken (section 6.5), and the next
first word, which arrives at least 23.04 - 5.76 = 17.28 cycles after that
second word. The buffer absorbs it. In the last row the port behind the
other gets one frame in each frame time of the other port and receives
more, so its buffer fills whatever its depth. Note that a 10 Gb/s Ethernet
link delivers no such load. It pads every frame to 46 bytes of payload and
adds at least 20 bytes of preamble and gap, so a port starts at most one
frame in about 10 port cycles.

A simulation of rx_path with release_path (port clocks 6.39936 ns and
6.40064 ns, in both orders, and 12,000 frames on each port, all of one
stream whose lookup reads k candidates) gave the results of the following
table. The tready figure is for the faster port, out of about 36,000 port
cycles. The probe bench of that simulation is not kept in the repository,
so the figures cannot be repeated from it.

======================================== ========== =========== ===========
Load                                     tready low Words in a  Second word
                                         (cycles)   buffer      taken after
======================================== ========== =========== ===========
24-byte frames back to back, k = 5       0          3           15.5 ns
24-byte frames back to back, k = 6 or 7  2 to 5     6           36.2 ns
24-byte frames back to back, k = 8       3 to 5     6           33.5 ns
32-byte frames back to back, k = 8       0          3           14.6 ns
24-byte frames, one idle cycle, k = 8    0          2           12.0 ns
======================================== ========== =========== ===========

The two k = 8 loads at that rate were run with and without RX_ID reads and
writes issued throughout (16,000 to 18,000 requests in each run), and the
figures above are the worst of those runs. A heap that holds back ins_ready
is absorbed first by the 4-entry insert queue (section 6.3).

3.4 Flush and reset
-------------------

Both sides flush through a four-phase handshake on three levels, each passed
through sync_bit. The write side drives writer_down and flush_ack, and the
read side drives flush_request. The following table gives the sequence.

===== ================================================ ==========================
Step  Event                                            Levels
===== ================================================ ==========================
1     port reset: the write side stops and raises      writer_down = 1
      writer_down, keeping its write pointer
2     read side sees writer_down, waits 3 core         \-
      cycles, delivers the remaining words
3     read side delivers the cut marker, requests a    flush_request = 1
      flush and holds its pointer at zero
4     write side (out of reset) clears its pointer,    writer_down = 0,
      then acknowledges one port cycle later           flush_ack = 1
5     read side withdraws the request                  flush_request = 0
6     write side withdraws the acknowledge and opens   flush_ack = 0
7     read side sees flush_ack low and starts reading  \-
===== ================================================ ==========================

A core reset sets flush_request directly and clears the read pointer, so the
sequence starts at step 4. The write side then drops the rest of any frame
that was open when it saw the request, up to and including its last word,
so the parser never sees the tail of a frame as a new frame. rxN_tready is
low from the first cycle of a port reset until step 6, and while the core is
in reset from the moment the write side sees the request.

rxN_tready rises at most 11 port cycles after the later of rst_rxN_n and
rst_core_n rises. The port's synchronized reset rises at most 4 port cycles
after rst_rxN_n. The 100 ns minimum pulse leaves the read side time to drain
and raise flush_request before then, so the write side leaves reset one
cycle later, lowers writer_down in the next and raises flush_ack in the one
after. The read side lowers flush_request 3 core cycles after flush_ack
arrives, which with two 1.0 ns crossing paths is at most 5.3 ns and thus
before the next port edge. flush_seen falls two port cycles later,
flush_ack one cycle after that, and rxN_tready rises in the next cycle,
7 port cycles after the synchronized reset. When rst_core_n rises last, the
read side finds flush_ack already up and lowers flush_request at most 5
core cycles after rst_core_n, and rxN_tready rises 4 port cycles after the
write side samples that, within 6 port cycles of rst_core_n.

A port reset takes effect at the first clk_rxN edge at which rst_rxN_n is
low, and tready falls at that edge. Every word transferred while tready was
high, including a transfer at that edge, is stored and reaches the parser. A
frame is counted once in RX_CUT when the port accepted at least one of its
words but not its last word before tready fell. A frame whose last word was
accepted is checked normally, even when it is still in the buffer at the
reset. The write side starts the next frame from a clean state, so the first
frame after the reset is received normally.

4. Parser
=========

4.1 Word stage and port contexts
--------------------------------

In each core cycle the word stage takes one word from one of the two output
registers, round robin when both are eligible, and updates that port's
context. A port is not eligible while its last frame waits for hand-off to
the finish stage, or at an even word while its row register still holds a
row (section 6.2). Each context holds the word count (saturating at 17),
the header result, the full-keep flag, sequence_num, the 64-bit stream ID,
the presentation time bits 23:0, 24 + stream_data_length, the byte count, the
short flag (at most 46 bytes), the slot and the lookup and window results.

The fields are taken from fixed words of the frame, as the following table
gives.

====== ============================================ ============================
Word   Fields taken                                 Action
====== ============================================ ============================
0      subtype, sv, version, tv, sequence_num,      header check, slot taken
       stream ID bits 63:32
1      stream ID bits 31:0, avtp_timestamp          lookup requested if the
                                                    header passed, window check
2      stream_data_length                           24 + stream_data_length kept
last   tkeep                                        byte count, short flag,
                                                    frame done
====== ============================================ ============================

Words 0 to 15 of a frame with a slot are passed to the frame writer. Later
words are not stored.

4.2 Header and length checks
----------------------------

The header passes when byte 0 is 0x05, byte 1 bit 7 (sv) is 1, bits 6 to 4
(version) are 0 and bit 0 (tv) is 1. The frame length L is 8 times the
number of words before the last word plus the number of ones in the last
tkeep, and N is 24 + stream_data_length. The length check passes when the
frame has 3 to 16 words, every word but the last has tkeep 0xFF, and either
L = N or the frame is short with N < L. The short flag (L <= 46, the
padded Ethernet minimum) is set at the last word from the word count and
the ones in tkeep, beside the byte count, and does not wait for the sum.
The compare N < L uses the low 6 bits of both, with bits 16:6 of N zero.

The check is formed at hand-off from context registers, beside the 17-bit
compare L = N that was there before, and no cycle is added. A quick
synthesis of rx_parser alone (Yosys with the ORFS ABC speed script at
1111 ps, ASAP7 SS LVT cells, OpenSTA with an ideal clock and zero port
delays) gave the following slack, which is an estimate. The table of
section 9 was not rerun.

=========================== ============== ==============
Endpoint                    Equal length   Padding rule
=========================== ============== ==============
f_state                     794 ps         761 ps
f_length_ok                 794 ps         776 ps
ctx_bytes                   551 ps         531 ps
c_active (worst register)   437 ps         412 ps
=========================== ============== ==============

The rule does not touch the issue stage loop that ends at c_active, so its
change comes from ABC mapping the module differently.

4.3 Admission window
--------------------

now is gptp_now bits 31:0 in the core cycle in which the parser takes word 1
of the frame. The time and now are registered in that cycle, and in the next
cycle the difference T - now is formed and compared. The frame is inside the
window when -W <= T - now <= W as a signed 32-bit number, W = 4,190,208 ns.

4.4 Stream lookup
-----------------

The lookup has three stages. The tag compare stage hashes the context's
stream ID with acf_pkg::id_tag and presents the tag to rx_id_tags, which
registers the 64-bit candidate map of enabled entries with that tag. The
issue stage takes the lowest candidate each cycle, registers its index as
the read address of u_rx_id_mem and removes it from the map. The confirm
stage compares the read word with the context's ID one cycle later. The first
match in index order ends the lookup, and the issue stage stops issuing for
that port. A frame with no match is done when the last candidate has been
compared.

A lookup with k candidates takes k issue cycles, and the issue stage takes
the next frame's map in the cycle after its last issue, so lookups of the two
ports follow back to back. At the frame rate of section 3.3 each port
requests at most one lookup in 23.04 core cycles, so with at most 8
candidates the two ports keep the read port busy for up to 16 of them.
After a pause the confirmation reads run back to back until the lookups
have caught up, which takes about 3.3 times as long as the pause. A
lookup request waits while the tag compare result of the previous request
has not been taken by the issue stage.

4.5 Finish stage and sequence state
-----------------------------------

A frame is handed to the finish stage when its last word (or a cut marker)
has been taken, its lookup has ended and its window result is in. Its
results are copied into the finish stage, so the port context can start the
next frame at once. The finish stage handles one frame at a time in the
states of the following table.

========== ====== ============================================================
State      Cycles Action
========== ====== ============================================================
F_READ     1      read u_rx_seq_mem at the stream index
F_MODIFY   1      form the new sequence word from the read data
F_WRITE    1      write the new word, offer or free the slot when possible
F_COMMIT   1 +    offer or free the slot, waiting for room or a pending row
========== ====== ============================================================

A frame skips the first three states unless it matched a stream and passed
the header and length checks. The sequence word holds the expected number in
bits 7:0, the gap count in bits 23:8 and the seen flag in bit 24. Bits 27:25
are spare and are written back unchanged. The first frame after enabling sets
the seen flag and the expected number. A later frame whose sequence_num is
not the expected number adds 1 to the gap count, which saturates at 0xFFFF.
The expected number becomes sequence_num + 1 (mod 256) in both cases.

The result is the first failed check in the order header, length, stream ID,
window, slot. A frame that passes every check is pushed into the insert
queue. A frame that fails frees its slot. A frame cut by a port reset is
counted only in RX_CUT and frees its slot.

4.6 Counter events
------------------

The finish stage raises exactly one bit of rx_events per frame, for one cycle
from a flop, with bit i for counter i of acf_pkg (RX0_ACCEPTED to RX_CUT).
The event of an accepted frame appears in the same cycle as its entry in the
insert queue.

5. Stream table registers
=========================

rx_path answers the configuration bus for the offsets 0x000 to 0xFFF of its
region. Stream n occupies the four words at 0x1000 + 16n for n from 0 to 63.
The following table gives what each access does.

=============== ====== ==================================================== =======
Register        Access Action                                               Error
=============== ====== ==================================================== =======
RX_ID_LO        write  u_rx_id_mem[n] bits 31:0, by the write mask          stream
                                                                            enabled
RX_ID_HI        write  u_rx_id_mem[n] bits 63:32, by the write mask         stream
                                                                            enabled
RX_ID_LO, HI    read   u_rx_id_mem[n] read port                             \-
RX_CTRL         write  bit 0 = 1 on a disabled stream: enable (below);      ninth
                       bit 0 = 0 on an enabled stream: disable; otherwise   on one
                       no change                                            tag
RX_CTRL         read   bit 0 = enable flag                                  \-
RX_SEQ          read   u_rx_seq_mem[n] bits 24:0                            \-
RX_SEQ          write  ignored                                              \-
0x1400 to 1FFF  any    none                                                 always
=============== ====== ==================================================== =======

Enabling reads the ID from u_rx_id_mem, computes its tag, compares the tag
with the 64 entries in rx_id_tags and counts the candidates in two pipeline
steps. With 8 or more enabled entries on the tag it answers with cfg_error
and leaves the entry disabled. Otherwise it clears RX_SEQ[n], then writes the
tag and sets the enable flag in the same cycle.

The parser has priority on every shared resource. Under the load of
section 4.4 the read port can be busy for long runs, so new tag compares are
held while a configuration step waits for it: an ID write until no lookup
lies between its tag compare and its last read, an ID read (of a register or
of an enable) until a cycle without a confirmation read, and the enable in
C_EN_TAG and C_EN_COMPARE. The hold ends in the cycle of the access. A
compare may start in the cycle of an ID write, because the written entry is
disabled and cannot become a candidate. A u_rx_seq_mem access takes a cycle
outside F_READ to F_WRITE, so it waits at most 3 cycles.

When a hold starts, at most the rest of one lookup (7 reads) and one
compared lookup (8 reads) lie ahead of it. The following table gives the
core cycle, counted from the cycle of cfg_req, in which each request is
answered at the latest.

============ ================================================= ========
Request      Steps                                             Answer
============ ================================================= ========
ID write     C_DECODE in cycle 1, 15 reads ahead issued in     19
             cycles 2 to 16, the last read in cycle 17, the
             write in cycle 18
ID read      as the write, the read in cycle 18, C_ID_DATA in  20
             cycle 19
RX_SEQ read  C_SEQ_READ from cycle 2, at most 3 cycles of      7
             wait, C_SEQ_DATA in cycle 6
enable       the ID read in cycle 18, C_EN_TAG in cycle 19,    29
             the compare in cycle 20 (the lookup that may
             start in cycle 18 leaves the compare stage in
             cycle 19), the clear in cycle 27 and C_EN_SET in
             cycle 28
other        answered from C_DECODE                            2
============ ================================================= ========

Every request is therefore answered within 32 core cycles. Each hold costs
the lookups at most 2 issue cycles, which the elastic buffers absorb. The
simulation of section 3.3 with RX_ID reads and writes issued throughout
answered every request within 22 core cycles and left at most 3 words in
either buffer.

The request registers load only in C_IDLE, so a request that arrives while
an operation is in progress is not served and never changes that
operation's stream, register or data. With the bound above this can happen
only after a fault.

After a core reset u_rx_seq_mem is cleared, one entry per cycle for 64
cycles. In that time an RX_SEQ read answers 0 without a read, an enable skips
its own clear because the sweep clears the entry, and a finish stage update
waits in F_READ. No stream can be enabled before the reset, so no update can
be lost this way.

6. Frame writer
===============

6.1 Slot allocation
-------------------

The free map holds one bit per slot, all set by the core reset. A frame takes
the lowest free slot when the parser takes its first word. The lowest set
bit is found by a two-level priority tree over 16 groups of 8 bits straight
from the map register, so a slot is ready in every cycle. A frame that finds
no free slot is not stored and is counted in RX_NO_SLOT unless an earlier
check fails. A slot returns to the map on free_valid, on its bit of
free_bulk, or when the finish stage frees a failed frame, and all of these
can happen in one cycle. free_bulk carries only slots that are queued in the
heap, so a slot is never taken and returned in the same cycle.

6.2 Rows and bank access
------------------------

Each port has a 128-bit row register. An even word fills bits 63:0 and an
odd word bits 127:64, each half behind its own clock gate. A row is complete
at an odd word or at the last word, and is then written at address
8 · (s div 4) + word div 2 of bank s mod 4. Bits 127:64 of a row ending on
an even word hold the previous row's data and are beyond the frame.

A release read is served in the cycle in which it is asked. The bank that it
names is not written in that cycle, and the read data select is registered
with the request. One row is written per cycle, into any bank without a read.
When both row registers can be written, the port that lost the previous
conflict goes first. A read takes a bank at most every second cycle, so a
row waits at most one cycle, and a port waits at most one cycle at its next
even word.

6.3 Heap insert queue and slot return
-------------------------------------

Accepted frames wait in a shift queue of 4 entries of slot and key. Entry 0
drives ins_valid, ins_slot and ins_key straight from flops, and the entry
leaves the queue in a cycle with ins_ready high. The queue takes a new entry
only while its last entry is empty. The release path takes frames faster
than the ports deliver them in every case of section 6.4, so the queue
absorbs only the short waits of that section, and the receive loads of the
verification plan never fill it.

The longest time from the acceptance of a frame's last word on the port to
the release engine taking it out of the holding register (the frame being
queued, in the terms of the interface specification) bounds the frames
whose presentation time can pass before they are queued, and whose order
is therefore free. The following table derives it for a full queue.

================================================ =========== ===========
Stage                                            Cycles      ns
================================================ =========== ===========
word stored one port cycle after acceptance      6           6.4
write pointer over the crossing path                         1.0
two synchronizer flops and the output register   3           3.3
word stage, both ports eligible                  2           2.2
hand-off after the last word is taken, 19        24          26.7
cycles of lookup, 2 of a configuration hold
and 4 of finish stage after the second word,
which is taken at least one cycle earlier
(section 6.5)
F_READ, F_MODIFY and F_WRITE                     3           3.3
into the holding register                        1           1.1
four frames ahead and the frame itself, each     80          88.9
out of the holding register within 16 cycles
Total                                                        132.9
================================================ =========== ===========

The table holds at the frame rate of section 3.3. There the first-word
stall of at most 9 cycles ends before the last word of the frame arrives,
at least 2 port cycles (11.5 core cycles) after the first, so the last word
waits no longer than the table gives. The simulation of section 3.3
measured at most 38.8 ns from the acceptance of the last word to the frame
leaving the holding register at the loads that keep that rate, and 56.9 ns
at back-to-back 24-byte frames with 6 to 8 candidates.

A held frame leaves the register within 16 cycles of the one before it in
every case of the release engine: an insert or replace of at most 8
cycles, preceded by at most 8 cycles of refill, compare and waiting for a
root release that the replace joins. A release from the register takes 6
cycles from the load. The interface specification gives the total,
rounded up, as 133 ns. The longest lookup wait and a full queue are taken
together here, which no receive load of the verification plan has shown.

A frame is offered, or its slot freed, only when neither row register holds
a row of its slot, so the last row is in the bank before the heap can read it
and a late row cannot land in a slot that has already been given out again.

6.4 Frame rate
--------------

Each port delivers one 64-bit word per port clock. At the fast end of the
port clock (156.25 MHz + 100 ppm, 6.3994 ns) a 24-byte frame of 3 words
takes 19.20 ns on one port, so the two ports together deliver one frame
every 9.60 ns, which is 8.64 cycles of the 900 MHz core clock. No frame that
passes the length check is shorter, so this is the highest frame rate. The
finish stage takes an accepted frame in 4 cycles, so the release path sets
the rate at which the insert queue empties. It holds one frame in its
holding register and makes one heap operation at a time, each of at most 8
cycles (release path specification, sections 2 and 3).

The following table gives the release path's cost per frame in each case,
as the core cycles between two frames taken from the insert queue under
sustained load. Every case stays below 8.64 cycles for a burst of any
length.

=========================== ================================================ ========
Case                        Work for each frame                              Cycles
=========================== ================================================ ========
due on arrival, ahead of    no heap operation, released from the holding     7
the root or heap empty      register
due on arrival, behind a    one replace, made with the root's release        8
due root
not due on arrival          one insert, and later one replace made with a    8
                            later frame's insert
time step                   one cycle without heap operations, then an       1 once
                            empty heap
after a step                as the cases above, on a smaller heap            8 or
                                                                             fewer
unpacker busy               every held frame is inserted alone, and a due    8 or
                            one is released from the root when the unpacker  fewer
                            is free
=========================== ================================================ ========

A frame due on arrival and ahead of the root is taken into the holding
register at edge 0. Its order against the root is registered at edge 1 and
its due compare at edge 2. It is the front from cycle 1, so the unpacker
fetches rows 1 to 3 in cycles 2 to 4 and starts the frame in cycle 5, once
rows 1 and 2 are stored and row 3 is on its way. The register is emptied
at edge 6 and takes the next frame at edge 7, which gives 7 cycles. A
24-byte frame has no ACF message, and the unpacker is idle again at edge 7,
before the next frame is the front.

A frame behind a due root waits in the register until the root's release,
and both are served by one replace accepted in cycle 0. The new root is
written at edge 2, its rows are fetched in cycles 3 to 5, its due compare
is valid in cycle 4, and it starts in cycle 6, so its removal is pending at
edge 7. The longest replace ends in cycle 8, so one frame enters and one
leaves the heap every 8 cycles. The register is emptied at edge 1 and
refilled at edge 2.

A frame that is not due is inserted alone. The register is emptied at the
edge after acceptance, and the next frame is in it 2 cycles later and
compared 2 cycles after that, before the insert ends in cycle 8 at the
latest. When the frame later becomes due at the root, a frame is normally
waiting in the register and the removal is made as a replace. A removal
alone is made only when no frame waits. It delays the next frame by at
most 8 cycles, and while that frame waits every removal is a replace, so
at most two frames wait, one in the register and one in the queue. The
margin of 0.64 cycles per frame then clears them.

A time step clears the heap in one cycle and frees the discarded slots
together, and STEP_DISCARDS counts them in the background. The receive path
does not wait for any of them.

While the unpacker is busy, a due frame ahead of the root is inserted
alone like any other held frame. It becomes the root, and when the
unpacker is free it is released from there and its removal joins the next
held frame as a replace. The ports therefore never wait for the unpacker.
A frame that falls due long after it was queued can take the unpacker for
many cycles, because its unpacking was not paid for by the frames arriving
at that time. Twenty 120-byte frames of eight messages each, falling due
during a burst of 24-byte frames, take the unpacker for about 17 cycles
each. If a due held frame waited for the unpacker there, two frames would
be served every 26 cycles while two arrive every 17.3, and the ports
would stall.

6.5 Times from the port
-----------------------

The interface specification bounds two more times from the port, both
while each port starts at most one frame in every 4 port cycles (section
3.3). The following table
gives the time from the acceptance of a word to the core cycle in which the
word stage takes it, when its port does not wait.

================================================ =========== ===========
Stage                                            Cycles      ns
================================================ =========== ===========
word stored one port cycle after acceptance      6           6.4
write pointer over the crossing path                         1.0
two synchronizer flops and the output register   3           3.3
word stage, both ports eligible                  2           2.2
Total                                                        12.9
================================================ =========== ===========

The first word of a frame waits while the previous frame of its port waits
for hand-off. The longest wait follows a frame whose lookup comes one cycle
after the other port's, both with 8 candidates (section 3.3). That frame is
ready 19 cycles after its second word is taken, a configuration hold can
add 2 and the finish stage 4 more. The next frame's first word is taken
within 2 cycles of the hand-off and its second word within 2 more, 29
cycles (32.2 ns) after the previous frame's second word, which was accepted
at least 4 port cycles (25.6 ns) earlier and taken at most 12.9 ns after
that. A frame's second word is therefore taken at most 12.9 + 32.2 - 25.6 =
19.5 ns after the port accepts it. The wait does not add up over frames,
because the port goes first at its next lookup (section 3.3). The
interface specification gives 25 ns.

The finish stage reads and writes the sequence state in hand-off order. A
frame is handed off at least 3 core cycles after its last word is stored,
9.7 ns after the port accepts that word. A 24-byte frame is handed off at
most 25 cycles (27.8 ns) after its second word is taken, which is at most
19.5 - 6.4 + 27.8 = 40.9 ns after its last word is accepted, and a longer
frame no later, because its lookup has more time. Frames of one stream
whose last words are accepted on the two ports more than 40.9 - 9.7 =
31.2 ns apart are therefore handed off in that order. The interface
specification gives 35 ns. The simulation of section 3.3 measured at most
14.6 ns to the second word and 27.3 ns from the last word to the hand-off
at the loads that keep that rate.

7. Hazards
==========

The following table lists the hazards of the group and how each is avoided.

============================================ ===================================
Hazard                                       Avoidance
============================================ ===================================
the write pointer and writer_down resolve    writer_down rises at the edge of
up to one cycle apart after a port reset     the last store, and the read side
                                             waits 3 cycles before it trusts an
                                             empty buffer
a flush moves a Gray pointer by more than    the read side holds its pointer at
one step                                     zero through the flush, and the
                                             write side clears its pointer one
                                             port cycle before it acknowledges.
                                             Neither side uses the other's
                                             pointer until the handshake has
                                             ended. A core reset clears the read
                                             pointer with the request, and words
                                             taken on a stale fill are dropped
                                             by the flush
tail of a frame after a core reset           dropped by the write side up to its
                                             last word
stray confirm results after an early stop    ignored once the port's lookup is
                                             done; the port's next lookup starts
                                             at least 2 cycles after the last
                                             one
ID write while its entry is a candidate      the write waits until no lookup is
                                             between compare and last read
configuration step held off by back-to-back  new tag compares are held while the
lookups                                      step waits
sequence update between a configuration      no configuration access to
read or clear                                u_rx_seq_mem from F_READ to F_WRITE
two frames of one stream in the finish       the finish stage serializes the
stage                                        read-modify-write of each frame
tag write and compare in one cycle           the compare sees the table before
                                             the write
release read and row write on one bank       the read goes first, the row waits
                                             in its register
late row write into a reused slot            offer and free wait until no row
                                             register holds the slot
============================================ ===================================

8. Ordering
===========

Where two requests meet on one resource, the outcome is as the following
table gives.

============================================ ===================================
Case                                         Outcome
============================================ ===================================
words of both ports in one cycle             round robin, one word per cycle
lookups of both ports                        round robin at the tag compare
frames of both ports ready for the finish    round robin
stage
frames of one stream on both ports           sequence state updated in hand-off
                                             order. A frame is handed off when
                                             its last word is taken and its
                                             lookup has ended, so a frame whose
                                             last word is taken later can go
                                             first (section 6.5)
release read and row write on one bank       read first, write in a later cycle
rows of both ports in one cycle              one written, the other next
free_valid, free_bulk and a discard in one   all slots return
cycle
stream disabled during its frame             checked against the table as it
                                             was at the tag compare
stream enabled during its frame              as above, so a compare before the
                                             enable gives RX_UNKNOWN_ID
RX_SEQ read during a sequence update         value before or after the update
configuration and parser on one memory       parser first, no new lookup while
                                             the configuration waits
============================================ ===================================

9. Size and timing
==================

The figures come from a quick synthesis of each unit at 1111 ps with ASAP7
SS LVT cells, fanout buffering, an ideal clock and no wires. They are
estimates until placement. The following table gives them.

================= ======= ============ ===============================================
Unit              Cells   Worst slack  Worst path
================= ======= ============ ===============================================
rx_elastic        1,509   782 ps       read pointer to output register select
rx_id_tags        2,603   868 ps       tag compare into the candidate map
rx_parser         4,230   404 ps       issue stage candidate map loop
rx_frame_writer   3,203   445 ps       free map priority tree to slot map
rx_path           13,013  337 ps       issue stage candidate map loop
================= ======= ============ ===============================================

The group holds 3,688 flops, 86 clock gates and the six memories. The clock
gates are 8 storage entries and the output register of each elastic buffer,
64 tag entries and 4 row halves.

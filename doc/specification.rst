======================================
ACF Stream Bridge Design Specification
======================================

The ACF stream bridge joins two Ethernet MAC ports to the bus-controller hub
of an automotive zonal gateway. On transmit it packs CAN, CAN FD, LIN and
FlexRay messages from the hub into IEEE 1722 TSCF frames for 32 streams. On
receive it matches 64 stream IDs, stores each accepted frame in one of 128
slots, orders the slots in a min-heap by presentation time, and releases
each frame to per-channel egress queues when gPTP time reaches its
presentation time. The block is implemented flat as one level,
``acf_bridge``, in ASAP7 with nine SRAM macros, and closes at 900 MHz at
the SS corner (0.63 V, 100 C).

What is seen at the ports and registers is given in the ACF Stream Bridge
Interface Specification. This document gives the structure, the clocking,
the floorplan and the sizes behind it.

1. Structure
============

1.1 Groups and units
--------------------

The top level holds a reset synchronizer for each clock domain and four
groups. The following table lists them with their units.

=============== ============ =================================================
Group           Instance     Units
=============== ============ =================================================
rx_path         u_rx         rx_elastic (two), rx_parser, rx_id_tags,
                             rx_frame_writer
release_path    u_release    heap_ctrl, release_engine, unpacker,
                             egress_queue (one per channel), egress_arbiter
tx_path         u_tx         tx_ingress, tx_stream_table, tx_packer,
                             tx_framer, tx_fifo (two)
reg_path        u_reg        ahb_regs, reg_crossing, cfg_decode
=============== ============ =================================================

Memories, clock gates, synchronizers and reset synchronizers are reached
only through the wrappers in ``rtl/lib``. The number of egress channels,
``NUM_CHANNELS``, is the only sizing parameter. It sets the egress queues,
the channel credit counters, the channel drop counters and the channel map.

The first synthesis counted 99,749 cells at 16 channels and 79,241 at 8
with quick mapping, and the flow's synthesis gives 102,722 cells and
22,899 um2 at 8 (run 001). Most of it is storage that the function needs in
flip-flops: 1,184 per egress queue, and about 12,900 in the transmit
FIFOs, ingress buffer and stream table. ``NUM_CHANNELS`` is therefore set
to 8, the accepted value nearest the planned 48,000 instances, and the
planned size is corrected to the measured one.

1.2 Memories
------------

The nine macros are fixed by the function. The following table gives their
use.

=============== ===================== =========================================
Instance        Macro                 Use
=============== ===================== =========================================
u_rx_bank0..3   fakeram_256x128       receive frame store, 32 slots per bank
u_heap_mem      fakeregfile_64x64     heap nodes 2 to 128 as sibling pairs
u_rx_id_mem     fakeregfile_64x64     64-bit receive stream IDs
u_rx_seq_mem    fakeram7_64x28        receive sequence and gap state
u_tx_asm_mem    fakeram_256x128       transmit assembly, 8 rows per stream
u_tx_state_mem  fakeregfile_32x46     transmit stream state
=============== ===================== =========================================

The receive store holds 128 slots of 128 bytes, which is 16 KiB or four
banks of 256 rows of 16 bytes. Slot s is in bank s mod 4, so the frames of
consecutive slots fall in different banks and a release read meets a frame
write on the same bank only when both use that bank. Each slot takes 8
rows, rows 8 (s div 4) to 8 (s div 4) + 7.

A heap node is a 24-bit key and a 7-bit slot, 31 bits. Two siblings fit in
one 64-bit row, so the 127 nodes below the root take 64 rows, and one read
gives both children of a node for the sibling compare.

The transmit state word holds the sequence number (8 bits), the fill of
the open frame in quadlets (5 bits, at most 26), the open flag and the
32-bit presentation time, 46 bits in all.

The kit ships no usable behavioural model of the register files and of
fakeram7_64x28, and its fakeram model ORs each write into the old word. The
project's own models in ``sram/`` are used by every simulation and by
sign-off. Every SRAM timing view is typical-only, so timing figures on SRAM
paths are estimates and carry a 10% derate.

2. Clocks, resets and modes
===========================

2.1 Clocks
----------

The block has five clock domains. The following table gives the period
used for timing and the uncertainty of each.

=========== ============= ============= ====================================
Clock       Period        Uncertainty   Logic
                          setup / hold
=========== ============= ============= ====================================
clk_core    1.111 ns      30 / 8 ps     everything not listed below
clk_rx0     6.3994 ns     150 / 8 ps    write side of receive buffer 0
clk_rx1     6.3994 ns     150 / 8 ps    write side of receive buffer 1
clk_tx      6.4 ns        150 / 8 ps    read side of both transmit FIFOs
clk_ahb     4.0 ns        100 / 8 ps    AHB-Lite slave
=========== ============= ============= ====================================

The receive clocks are timed at 156.25 MHz plus 100 ppm, their fastest.
Every pair of domains is asynchronous.

2.2 Crossings
-------------

Three schemes cross between domains. Single-bit levels cross through the
two-flop synchronizer ``sync_bit``. Receive and transmit data cross through
Gray-pointer FIFOs, whose pointers pass through ``sync_bit`` and whose
storage is read only behind a synchronized pointer. AHB accesses to core
tables cross as a four-phase request and acknowledge handshake, each level
synchronized, with address, data and response held stable while their
level is high. Each crossing path is bounded at 1.0 ns by
``set_max_delay -ignore_clock_latency`` with its hold check removed. No
clock groups and no blanket false paths are used.

2.3 Resets
----------

Each domain has its own active-low reset. The reset synchronizer clears
two flip-flops asynchronously and releases them on the domain's clock, and
two further plain flip-flops retime the result, so that assertion also
follows a clock edge. Every other register resets synchronously, because
no ASAP7 scan flip-flop has an asynchronous reset and because an
asynchronous assertion reaching thousands of D inputs near a clock edge
would reset some registers and not others. Each crossing FIFO flushes both
of its sides while either side is in reset.

The minimum reset pulse of 100 ns is derived as follows. The reset
synchronizer takes 4 cycles of its own clock to assert (25.6 ns at
6.4 ns). A peer domain sees the reset through two more synchronizer stages
(12.8 ns at 6.4 ns), and a crossing FIFO flush needs a request and an
acknowledgement through such a pair each way, 4 cycles of the slower clock
or 25.6 ns. The sum, 64 ns, is rounded up to 100 ns.

2.4 Modes
---------

The block has two modes. ``func`` is the functional mode. ``scan`` is scan
shift, with every clock at 10 ns and ``scan_en`` and ``test_mode`` at 1 by
case analysis. The plan has 12 chains, 8 on clk_core and one each on
clk_rx0, clk_rx1, clk_tx and clk_ahb, on ``scan_in[11:0]`` and
``scan_out[11:0]``. A chain never mixes domains, so no lockup latch is
needed. In each reset synchronizer the two flip-flops with the asynchronous
clear stay out of the chains, and the two retiming flip-flops are scan
flip-flops on their domain's chain, so each domain's synchronized reset is
loaded by shift.
Clock gates are ASAP7 ICG cells whose test enable is ``test_mode | scan_en``.

3. Interfaces and floorplan sides
=================================

The following table gives where each interface sits and its budget.

======= ========================= =========== ================================
Edge    Ports                     Clock       Input and output delay (func)
======= ========================= =========== ================================
West    ``rx0_``, ``rx1_``,       clk_rx0,    2.9 ns
        ``tx0_``, ``tx1_``        clk_rx1,
                                  clk_tx
East    ``msg_in_``, ``msg_out_`` clk_core    0.5 ns
        (below the transmit
        memories)
North   ``ahb_``                  clk_ahb     2.0 ns
North   ``gptp_time``             clk_core    0.61 ns (input)
South   ``scan_``, ``test_mode``  all         40% of the period
======= ========================= =========== ================================

Clock and reset pins sit beside their interface. In ``scan`` every port is
budgeted at 4.0 ns of the 10 ns clock. Every input is driven by
``BUFx4_ASAP7_75t_R`` and every output carries 5 fF.

The east and north budgets leave 0.5 to 0.6 ns of the 1.111 ns cycle, so
every core-clock port is registered directly at the boundary. On the slow
clocks, ``tx0_tready``, ``tx1_tready`` and the AHB address-phase inputs feed
the next-state logic of their output registers directly. A transmit output
register that loaded only from a registered ``tready`` would repeat or lose
a word under backpressure, and an AHB slave that saw the address phase only
a cycle late could not lower ``ahb_hreadyout`` in time. 3.5 ns remain for
that logic on clk_tx and 2.0 ns on clk_ahb.

4. Pipeline
===========

4.1 Receive
-----------

Both ports deliver at most one 64-bit word per 6.4 ns, together 0.35 words
per core cycle. The parser serves the two receive buffers word by word in
alternate cycles and keeps a context for each port, so it has close to
three core cycles per word. The stream ID is hashed to a 12-bit tag that is
compared with all 64 tags in one cycle. Each candidate, in index order and
at most 8, is confirmed by reading its full ID from u_rx_id_mem. A
linear-probe table cannot place 64 IDs in 64 entries within a bounded
probe, which is why tags are compared in parallel.

4.2 Heap and release
--------------------

The heap key is the low 24 bits of the presentation time, and key a comes
before key b when bit 23 of (a - b) mod 2^24 is set. That order is valid
while every queued key lies less than 2^23 ns from every other. The
receive side admits a frame only within W = 2^22 - 2^12 ns of gPTP time,
and the release engine discards a frame more than W late, so every queued
key lies within W of the present and the span stays below 2W < 2^23. The
heap drains completely in 128 removals of at most 8 cycles, about 1.2 us,
which is under the 2^12 ns margin. A step of gPTP time would break that
bound, so a step of more than 1,024 ns, or any step back, discards every
queued frame. The heap is then cleared in one cycle and the slots are
freed together, so the receive path never waits for the discards. Frames
that are not yet queued at the step keep keys of the old time base, so
each frame is checked against the window again when it reaches the heap,
and one more than W from the present is discarded there.

The two ports deliver a 24-byte frame every 8.64 core cycles, which is less
than an insert and a removal take together. A frame that is due on arrival
and ahead of the root is therefore released from the release engine's
holding register without entering the heap, and a removal that meets a
waiting insert is made as one replace, which sifts the new entry down from
the root. While the unpacker is busy, a due frame is inserted alone and
released from the root later, so it never holds back the ports. Each frame
then costs the heap at most one operation of 8 cycles.

A heap of 128 entries has 8 levels. The root and the tail node are held in
registers, and the root's children are read in the first cycle of a
removal, so a removal sifts one level per cycle and ends within 8 cycles.
An insert walks top-down along the path to the new leaf and also ends
within 8. The sift loop is the hardest path of the block: the read data of
a sibling pair pass through a 24-bit compare and a 2:1 select of the next
row address, straight back to the read address pins of the same macro.
That path starts and ends at one clock pin, so no clock offset changes its
slack, and it is closed by logic depth and by placing heap_ctrl on the pin
edge of u_heap_mem.

4.3 Egress
----------

The unpacker writes a message to its channel's queue only if the queue has
room for all of its words, and otherwise drops it and counts it, so a
stalled channel cannot hold back the release of other frames. The largest
message of a 128-byte frame is 104 bytes, 12 hub words, so each queue
holds 16 words. The arbiter grants a channel on the first word of a
message once the hub's credits cover its whole length.

4.4 Transmit
------------

The transmit assembly macro has no write mask, so a message that starts
inside a row is merged with the row's earlier bytes by a read-modify-write.
A stream whose frame has closed stays marked as draining until the framer
has copied its last row, and a message for a draining stream waits. Timeout
checks pass through the same read-modify-write pipeline on u_tx_state_mem
as messages, with a same-stream bypass, so no update is lost. Each
transmit FIFO holds two frames of 16 words, so that one frame can be
written while the other is sent and the port sends back to back.

5. Floorplan
============

5.1 Outline
-----------

The outline is a 3:2 rectangle, long side east-west, sized once at RTL
freeze for 56% starting utilization of cells and macros over the core,
from the measured standard-cell area after the scan swap. Its height is a
whole number of 2.16 um (eight rows and 45 M4 tracks), so that every SRAM
stands on the M4 track pitch, and its width a whole number of placement
sites. A margin of 2.16 um surrounds the core. The outline is frozen with
the RTL: the floorplan takes the core and die below as given, and a
repair or an RTL change under freeze never moves them. The die area is
46,684 um2, within the outline goal of the locked limits (46,820 um2). The
following table gives the figures of the frozen RTL (run 012), which fixed
the outline.

============================== ===========================================
Figure                         Value
============================== ===========================================
standard cells after scan swap 17,477.9 um2
macros                         7,680.5 um2
core                           259.25 um x 172.80 um (3.0 : 2.0)
die                            263.57 um x 177.12 um
utilization at floorplan       56.2%
bank channel                   17.28 um (60 M4 tracks at 0.288 um)
============================== ===========================================

Taps, the clock tree and repair add 7 to 10 points of
utilization on ASAP7, so 56% at the start leaves a routable 63 to 66% at
the end.

5.2 Placement of units and macros
---------------------------------

Long distances are crossed in the slow port clocks, and core-clock logic is
kept compact around the macros it uses. The four frame banks stand in a
row on the south core edge, west of centre, with the parser, tag array,
frame writer, u_rx_id_mem and u_rx_seq_mem at the west end of the row.
u_heap_mem stands on bank 3 with its pins west, so that heap_ctrl and the
release engine sit on its pin edge above the middle of the row, and the
unpacker east of them. The egress queues and the arbiter fill the east band
beside ``msg_out_`` on the east edge. u_tx_asm_mem stands in the
north-east corner, flush with the north and east edges, with its pins west
toward tx_packer, tx_stream_table and the ingress buffer, and
u_tx_state_mem hangs below it on the east edge, pins west. ``msg_in_``
takes the east edge below the two memories, above ``msg_out_``, and the
framer sits west of the transmit units. The AHB registers and the gPTP
port register are on the north edge.

The transmit memories are kept off the middle of the core because
tx_stream_table feeds tx_packer with 3,900 bits of stream ID, transit time
and timeout, which must not cross a macro. With u_tx_asm_mem east of the
bank row, the macros formed one column from the south edge to the north
edge, the placer split the stream table and the packer across it, and
east-west wiring had only M6 over the column (run 023: 6,614 edges
overflowed at global route, all along the column).

Macros keep their pins on an east or west edge (R0 or MY), because their
pins are horizontal M4 shapes at 0.288 um pitch. The frame banks go in
facing pairs (MY, channel, R0). Each pair's channel carries 534 signal
pins, so its width is set from the pin count and the routing tracks, at
least 17 um, and checked at global route. Every macro is flush with a core
edge or another macro, because rows shorter than 14 um get no tap.

6. Clock tree, power and closure
================================

Every domain's tree has at most 350 ps of insertion delay at SS, offsets
included, and 80 ps of skew apart from scheduled offsets of at most
150 ps. Clock buffers and flip-flops use LVT, and the base tree targets
250 ps. SRAM clock pins are taken off before the tree is built and hung on
the register tree afterwards. Offsets are early by preference, and each is
listed in the hand-off table with the slack of the paths that it serves.
Port registers get no offset. One offset is scheduled: u_heap_mem runs
90 ps early, because its read data reach the heap controller's address and
carry registers at the end of the cycle, while every path into the macro
but its own read loop has about 350 ps to spare.

Hold buffers must stay under 8% of standard-cell area. There are 1,114
SRAM input pins, each needing about 50 ps of hold against a typical-only
model, and shift paths between neighbouring scan flip-flops need repair
too. Clocking the SRAMs early against their driving registers trades setup
slack on register-to-SRAM paths, which have most of the cycle, for hold.

Signals route on M1 to M7. The grid has M1 rails with M2 followpins, M5
straps every 10.8 um, M6 straps every 5.4 um and M7 straps every 10.8 um,
which carry the block's supply pins. Over each SRAM, M5 straps every
1.08 um join its M4 rails to the M6 straps, because a small register file
draws its power from about 100 um2. Static IR drop is at most 3% per rail
with 3 mW on each 256x128 macro and 1 mW on each other macro. Logic uses LVT and RVT, and SLVT on at most 32% of cells.
Timing is judged at SS and FF with 5% OCV on cells and nets and 10% on the
typical-only SRAM views, in both modes.

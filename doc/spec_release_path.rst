=========================================
ACF Stream Bridge Release Path
=========================================

The release path (``release_path``, instance ``u_release``) holds every
accepted receive frame in a min-heap ordered by presentation time, releases
the front frame when gPTP time reaches it, splits its ACF messages into hub
messages, queues them per egress channel and sends them on ``msg_out_``
under the hub's credits. Everything runs on the core clock. What is seen at
the bridge ports and registers is given in the ACF Stream Bridge Interface
Specification, and the numbers below refer to its sections.

1. Structure
============

1.1 Units
---------

The group contains the following units, one module per file.

================ ======================== =====================================
Unit             Instance                 Function
================ ======================== =====================================
heap_ctrl        u_heap_ctrl              128-entry min-heap, root and tail in
                                          flops, nodes 2 to 128 in u_heap_mem
release_engine   u_release_engine         gPTP port register, time-step
                                          detector, holding register, front
                                          compare, heap operation scheduling,
                                          queued-slot map, slot frees
unpacker         u_unpacker               row fetch from the frame store, ACF
                                          walk, hub message build, room check
egress_queue     g_channel[c].            16-word flip-flop FIFO per channel,
                 u_egress_queue           one clock gate per entry
egress_arbiter   u_egress_arbiter         credit counters, round robin,
                                          ``msg_out_`` registers, link level,
                                          CHANNEL_DROPS registers
================ ======================== =====================================

1.2 Group ports
---------------

The following table lists the ports of ``release_path`` apart from the
bridge ports ``gptp_time`` and ``msg_out_*``, which keep the names of the
top level.

===================== ===== ============ ==========================================
Port                  Dir   Width        Use
===================== ===== ============ ==========================================
clk, rst_n            in    1            core clock, synchronized core reset
test_enable           in    1            clock gate test enable
gptp_now              out   64           gPTP time port register
ins_valid, ins_ready  in,   1            heap insert handshake, ``ins_ready``
                      out                low in reset
ins_slot, ins_key     in    7, 24        slot and low 24 bits of its time
bank_rd_valid         out   1            frame row read, from flops
bank_rd_slot,         out   7, 3         slot and row of the read
bank_rd_row
bank_rd_data          in    128          row, one cycle after the read
free_valid, free_slot out   1, 7         slot free, at most one per cycle
free_bulk             out   128          slots freed together at a time step
cfg_req, cfg_write,   in    1, 1, 16, 32 configuration request
cfg_addr, cfg_wdata
cfg_done, cfg_error,  out   1, 1, 32     answer, one cycle after the request
cfg_rdata
release_events        out   5            counters 8 to 12, one-cycle pulses
heap_count            out   8            frames in the heap (STATUS [7:0])
heap_max_op           out   4            HEAP_MAX_OP
msg_out_hub_up_sync   out   1            registered hub level (STATUS [9])
===================== ===== ============ ==========================================

The port registers of ``gptp_time``, ``msg_out_credit`` and
``msg_out_hub_up`` have no reset, so that no gate stands between a pin and
its flop. Every ``msg_out_`` output comes from a flop that is cleared by
the reset.

2. Ordering heap
================

2.1 Organization
----------------

Heap nodes are numbered from 1 (the root) to 128. The root is held in
flops. Node i (i from 2 to 128) is stored in row (i div 2) mod 64 of
u_heap_mem, in the upper half when i is odd, so two siblings share one row
and node 128 uses row 0. The children of node p are then in row p mod 64,
and the row of the chosen child's children is the current row shifted left
by one with the sibling choice as bit 0. The following table gives the
layout of a half row.

======== ================================================
Bits     Contents
======== ================================================
23 to 0  key, the low 24 bits of the presentation time
30 to 24 slot
31       spare, written as 0
======== ================================================

Key a is ahead of key b when bit 23 of (a - b) mod 2^24 is set, as in
section 5.4. A tail register holds a copy of the last node, so a removal
has its moving entry in the first cycle. Writes go through a write
register and use the per-bit mask to change one half row.

2.2 Operations
--------------

The heap accepts one operation in a cycle with ``ready`` high. The
following table lists the operations and the requests that select them.

============ ================== ==============================================
Operation    Request            Effect
============ ================== ==============================================
removal      ``pop``            the root leaves
insert       ``insert``         the new entry joins the heap
replace      ``pop`` and        the root leaves and the new entry joins, in
             ``insert``         one operation
clear        ``clear``          every entry leaves, and an operation in
                                progress is abandoned
============ ================== ==============================================

2.3 Removal
-----------

A removal takes the root, moves the tail entry to the root position and
sifts it down one level per cycle. With n entries before the removal, the
heap of n - 1 entries has at most 7 levels (nodes 1 to 127), so the sift
reads at most 6 rows. The following table gives the cycles of the longest
removal.

======= ===================================================================
Cycle   Action
======= ===================================================================
0       accepted, row 1 (children of the root) on the read port
1       siblings compared, root written, row of the next pair read
2 to 6  one level per cycle, promoted entry written one cycle later
6       tail row read in place of a row that no level needs
7       promotion write, tail captured
8       moving entry written into the leaf, next operation accepted
======= ===================================================================

After a removal the tail is the entry at node n - 1. That node is a leaf
of the smaller heap, so only the final placement can change it. Its row is
read once the sift needs no further rows, and the moving entry is used
instead when the sift ends on that node.

2.4 Insert
----------

An insert walks top-down along the path from the root to the new leaf
n + 1. The path rows do not depend on the data, so they are read one per
cycle ahead of the compare. The new entry is compared with each node on
the path until it is ahead of one. It is written there and every later
path node moves down one level, which keeps the heap order because a
parent is never behind its child. The root compare is made in the cycle of
acceptance, so the front is final from the next cycle. A heap of 128
entries has its last leaf on level 7, so the longest insert is accepted in
cycle 0, compares levels 1 to 6 in cycles 1 to 6, writes level 6 in cycle
7 and the leaf in cycle 8.

2.5 Replace
-----------

A replace is a removal whose moving entry is the new entry instead of the
tail. The new entry enters the moving register at acceptance and sifts
down from the root through the same compares and the same address logic
as a removal. The size does not change, so no tail row is read. The tail
register takes the new entry when the sift ends on the last node and is
unchanged otherwise, because the sift moves only nodes on its own path.

A replace is requested only while the new entry holds a slot of its own,
so the heap then holds at most 127 entries (nodes 1 to 127) and the sift
reads at most 6 rows. The longest replace follows the table of section 2.3
without the tail read and also takes 8 cycles. With one entry, a replace
writes the new entry into the root and the tail and takes 2 cycles.

2.6 Clear
---------

A clear sets the size to zero and the root invalid at the next edge,
whatever the heap is doing. The memory is not written, because no node
beyond the size is ever read as an entry. The pending write of an
abandoned operation is cancelled, and so is its tail read, so that a later
removal never takes that row as its tail. The heap is ready in the cycle
after a clear.

2.7 Operation length
--------------------

``heap_max_op`` holds the longest operation since reset, counted from the
edge that accepts an operation to the first cycle in which the heap
accepts the next one. The longest removal, insert and replace each take 8
cycles. Draining all 128 entries one removal at a time therefore takes at
most 1,024 cycles, 1.14 us at 900 MHz, which is under the 2^12 ns margin
of the admission window.

2.8 Sift loop
-------------

The sibling compare drives read address bit 0 through a single AO21 gate,
and address bits 5 to 1 and both gate controls come from flops. The loop
is therefore one SRAM access, one 24-bit compare and one gate. The two
compares of the children with the moving entry run in parallel with the
sibling compare and are combined in AND-OR form, because a multiplexed
form lets synthesis share one subtractor behind the sibling select. The
replace and the clear add no gate to this loop. The replace loads the
moving register through the input that an insert already uses, and the
clear acts through the synchronous reset of the state, size, address and
tail-read registers.

2.9 Hazards
-----------

The following table lists the heap hazards and how they are avoided.

======================================== ====================================
Hazard                                   Avoidance
======================================== ====================================
the next operation reads row 1 in the    the heap is not ready while a write
cycle in which a write of row 1 is       of row 1 is presented
presented, and would read the old word
a right sibling beyond the heap size     right-valid flag, computed one cycle
holds a stale entry                      ahead for both candidates
the tail changes during a removal        tail read after the sift, or the
                                         moving entry when it lands there
row 1 read while idle                    read once after the last write,
                                         then held with the read disabled
a clear abandons a removal whose tail    the clear empties the tail read
read is still in flight                  pipeline and the held tail flag
a replace on a heap of 128 entries       never requested, because the new
would need a seventh sift level          entry holds one of the 128 slots
======================================== ====================================

3. Release engine
=================

3.1 Time and front compare
--------------------------

``gptp_time`` is registered at the pin into ``gptp_now``. The time-step
detector takes the advance from one sample to the next in two 32-bit
halves, and the second stage tests the whole advance against 1,024 ns. A
move back wraps to a large advance, so the same test finds it. The front
compare is held back by the same stage: the lateness (now - key) mod 2^24
is registered in the first stage, and due and overdue are decided in the
second. A step is therefore always seen no later than a release that the
step itself would have made due. The compare carries the slot it was made
for, and a decision is taken only while the front still holds that slot.

3.2 Holding register and front
------------------------------

An insert from the receive path is taken into a holding register, so that
the compares of the heap start from flops. ``ins_ready`` is low while the
register is full and during reset. The held entry goes through the same
two stages as the root: its lateness in the first stage, due and overdue
in the second. The first stage also registers whether the held key is
ahead of the root key. The root slot and valid flag that the root
compare's first stage registers in the same cycle tell which root that
order was taken against. The order is valid while the root still holds
that slot, or while the heap is still empty when the compare saw no root.
Every held entry spends at least one cycle outside the register between
two frames, so each new entry starts both stages afresh.

Beside these stages the held entry is checked against the window in every
cycle. The lateness (now - key) mod 2^24 is formed from the key at the
insert port in the cycle of the load and from the held key afterwards, and
two flags are registered from it: late (bit 23 clear and above W) and
early (bit 23 set and below 2^24 - W, a key more than W ahead). The flags
are therefore valid in the first cycle that the entry is held. Each is a
decode of the lateness against a constant, and neither reads the heap
memory. The same check also sets a second valid flag of the register,
which is high while the entry is held and inside the window. The front,
insert and replace decisions use it in place of the plain valid flag, so
the check adds no gate to the paths that drive ``heap_ctrl``.

The held entry is the front when its order is valid, neither flag is set,
it is ahead of the root or the heap is empty, and no removal is pending.
Otherwise the root is the front when it is valid and no removal is
pending. The unpacker fetches the rows of whichever is the front (section
4.1). A held entry outside the window is never the front, so it never
takes the unpacker from a root that is about to be released.

3.3 Decisions
-------------

One removal at a time is pending. The following table gives the decisions
in order of priority, evaluated in every cycle.

============================================ =================================
Condition                                    Action
============================================ =================================
time step seen                               TIME_STEPS, heap cleared, pending
                                             removal cancelled, queued slots
                                             freed (section 3.5)
root is the front and due, lateness above W  removal, slot freed, OVERDUE
held entry late or early, no removal pending entry dropped, slot freed,
or decided                                   OVERDUE when late,
                                             STEP_DISCARDS when early
front due, lateness at most W, unpacker      unpacker starts the frame,
idle with the first rows of the front        RELEASED; a held front leaves
                                             the register, a root front is
                                             removed
held entry compared, its order valid and     insert
neither flag set, not a due front with the
unpacker idle, no removal pending or
decided, no release of the root possible
this cycle
============================================ =================================

W is 4,190,208 ns (section 5.3). A pending removal is made as a replace
when the heap accepts it with the holding register full and neither flag
set, whatever the held entry's order against the root, because the old
root leaves in any case. A held entry that is due and ahead of the root
is released from the register when the unpacker is idle, without entering
the heap. While the unpacker is busy, it is inserted alone instead. It
then becomes the root and is released when the unpacker is free, and its
removal joins the next held entry as a replace. A due front therefore
never waits for the unpacker in the register, where it would hold back
the ports while a long frame is unpacked (receive path specification,
section 6.4). A held entry behind a root that is due waits while the
root's release is possible, so that the release and the insert make one
replace. While the unpacker is busy, such an entry is inserted alone.

A late or early held entry is dropped as soon as no removal is pending or
decided, so that its free and its event never meet those of a root
discard. It never enters the heap, so every entry of the heap was within
W of now when it was inserted, and the keys in the heap span less than
2W, below the 2^23 of the wrap-around compare. Discards do not depend on
the unpacker or the egress queues.

3.4 Frees
---------

A slot discarded as overdue from the heap is freed when the heap accepts
its removal. A held entry dropped as late or early is freed at once. A released
slot is freed by the unpacker when the frame is finished. When a discard
and a finished frame fall in one cycle, the discard goes first and the
other follows in the next cycle. At a time step every queued slot is freed
at once on ``free_bulk`` (section 3.5), which the frame writer takes
together with any single free.

3.5 Time step
-------------

The queued-slot map has one bit per slot. A bit is set when the heap
accepts an insert or replace of the slot's entry. It is cleared when the
frame starts release, when the heap accepts its removal as a discard, and
at a step. The map therefore holds every entry of the heap except a root
whose release has started.

In the cycle in which the step is seen, the engine clears the heap,
cancels a pending removal, makes no other decision and drives the map on
``free_bulk``. The frame writer returns those slots to its free map at the
end of the cycle, and the map is cleared. A root already released is
finished and freed by the unpacker as usual, and a root already counted
as overdue is freed with the map. The held entry and the frames in the
frame writer's insert queue are kept, and so are frames still in the
parser. Their keys were checked against the time before the step, and
the window flags of section 3.2 check them again against the new time
when they reach the holding register.

The frames discarded number ``heap_count`` less one when a removal is
pending. They are added to an 8-bit count, which raises the STEP_DISCARDS
event once per cycle from the next cycle until it is empty. A later step
adds its own number, and each held entry dropped as early adds one. The
count never exceeds 128, because every entry discarded by a later step
was inserted after the earlier one, at most one per 4 cycles, while the
count falls by one per cycle, and an early entry holds a slot that the
heap does not. With the stepped time sampled at edge e, the step flag is
set at edge e + 2, the count is loaded at e + 3, the last of 128 events
is registered at e + 131, and the counter holds its final value at
e + 133. An early entry dropped at edge d is counted at d + 3.

4. Unpacker
===========

4.1 Row fetch and window
------------------------

The unpacker reads the slot's rows in order, from row 1 (bytes 16 to 31,
which hold stream_data_length and the first message), into a buffer of 4
rows. A read requested in one cycle is presented from flops in the next
and its row is stored at the end of the cycle after, so a row is usable 3
cycles after the decision to read it. The buffer size follows from that
latency. A descriptor needs 4 quadlets, which may straddle 2 rows, and a
payload word takes 2 quadlets per cycle, so a message is started only
when 2 rows are present and a third is present or on its way. The fourth
row lets the fetch run one row ahead of the pointer. Rows are fetched
until the last row of the frame (from stream_data_length) and never past
row 7, so the Ethernet padding that a short frame can carry is never read.

While idle, the unpacker fetches the rows of the front slot, so that a
frame is ready to start when it becomes due. A change of the front slot,
or its loss, flushes the buffer and drops rows still in flight, because a
slot freed by a discard can be written again with another frame.

4.2 Steps
---------

The unpacker makes one step per cycle. The following table gives the
steps of a message.

=========== ===============================================================
Step        Action
=========== ===============================================================
header      decode type, length, pad and bus ID from the window, check the
            message, keep the descriptor, move the pointer to the payload
descriptor  check the channel queue for room for all words, then push the
            descriptor, or drop the message and count it
payload     push one 64-bit word from 2 quadlets, one word per cycle
            without a gap, lanes beyond ``keep`` cleared
realign     drop one row from the window after a skip or a drop
=========== ===============================================================

A message of k hub words therefore takes k + 1 cycles. A skipped or
dropped message takes one cycle and one more for each row that its end
crosses. The window moves one row at a time, and the row shift is decided
from registers only, so the header decode and the room check stay off the
512 row-buffer enables.

4.3 Message outcomes
--------------------

The following table gives the outcome of each message, checked in this
order (section 5.5).

============================================== ===============================
Message                                        Outcome
============================================== ===============================
acf_msg_length 0, or end past the frame's      frame ends, RX_BAD_MESSAGE
24 + stream_data_length bytes
type not FlexRay, CAN or LIN, bus ID of        skipped, RX_BAD_MESSAGE
NUM_CHANNELS or more, or P below 0
queue of its channel without room for 1 +      dropped, CHANNEL_DROPS[c]
ceil(P/8) words
otherwise                                      written to the queue
============================================== ===============================

The descriptor entry carries the message's word count in its keep field
inside the queue, since a descriptor's keep is always all ones on the
port. The arbiter reads the count from there and sends all ones.

5. Egress queues
================

Each queue is a flip-flop FIFO of 16 entries of 74 bits (64 data, 8 keep,
first, last) with one-hot read and write pointers. Each entry is clocked
through its own clock gate, enabled only in the cycle that writes it, so
an entry has no load multiplexer and idle entries draw no clock power.

The largest message of a 128-byte frame has 104 bytes. A CAN or FlexRay
message of that size has 88 payload bytes and 12 hub words, and a LIN
message has 92 payload bytes and 13 words. A depth of 16 holds either,
with room for a short message behind it.

The queue keeps the first flag and word count of its head entry in flops,
so the arbiter's grant does not start behind the 16:1 read mux. The head
data leave through the read mux. The unpacker checks room against the
level before the pop of the same cycle.

6. Egress arbiter
=================

6.1 Grant and cut-through
-------------------------

A channel is eligible when its head is a descriptor and its credit counter
covers the whole message. Between messages the arbiter grants the first
eligible channel after the last one granted, sends the descriptor in the
same cycle and subtracts the message's word count from that channel's
credit. The remaining words follow one per cycle. A new grant is possible
in the cycle after a last word, so the port carries one word per cycle
while credits allow, also for messages of one word.

The unpacker pushes the words of a message in consecutive cycles after the
descriptor, and the arbiter reads a word at the earliest one cycle after
its push, so the queue never runs empty inside a message.

6.2 Credits and link level
--------------------------

Each channel has a 6-bit credit counter, because the hub holds at most 63
words of credit per channel (section 4.2). ``msg_out_credit`` and
``msg_out_hub_up`` are registered at the pins. While the registered hub
level is low, every counter is held at zero and nothing is sent. A message
that was being sent is read out of its queue to its last word without
being sent and is counted once in that channel's CHANNEL_DROPS. The
bridge level ``msg_out_bridge_up`` is low in reset and high from the first
cycle after it.

6.3 CHANNEL_DROPS
-----------------

The counters are 16 bits wide and saturate. The following table gives the
register access, answered one cycle after the request.

================================ ==============================================
Access                           Answer
================================ ==============================================
read of 0x0100 + 4c,             counter c in bits 15 to 0, value before any
c below NUM_CHANNELS             increment in the same cycle
write of 0x0100 + 4c,            ignored, OKAY
c below NUM_CHANNELS
any other address of the region  ERROR
================================ ==============================================

7. Latency and throughput
=========================

Release latency is counted as in section 5.4. The following table gives
the pipeline of a frame whose first rows are already in the unpacker, in
cycles after the edge at which ``gptp_now`` reaches its time. A held
entry that is the front goes through the same stages.

====== =============================================================
Cycle  Stage
====== =============================================================
0      lateness subtract
1      due and overdue compare
2      release decision and header step
3      descriptor pushed into the empty queue
4      grant, first word into the ``msg_out_`` registers (edge 5)
====== =============================================================

When the frame has to be fetched first, because the unpacker has just
finished the frame before it or because the frame has just become the
front, row 1 is stored 2 cycles after the fetch starts and row 2 one
cycle later. The header step follows when row 3 is on its way, so the
first word is registered 7 edges after the start. The following table
gives the measured figures.

============================================= =========== =========
Case                                          Bound       Measured
============================================= =========== =========
front frame prefetched, unpacker idle         8 cycles    5
frame due behind another, from unpacker free  8 cycles    6
frame due when it becomes the front           8 cycles    7
longest heap insert, removal or replace       8 cycles    8
egress words per cycle, queues full, credit   1           1.00
============================================= =========== =========

These bounds hold for a frame whose first ACF message is valid and has
room. Each skipped or dropped message ahead of the first valid one adds
one cycle, and one more for each row that its end crosses.

The frame rate that the heap operations and the release decisions allow
is derived against the receive ports in the receive path specification,
section 6.4.

8. Ordering
===========

The following table gives the outcome where requests meet inside the
group.

=============================================== ================================
Case                                            Outcome
=============================================== ================================
two frames with equal keys                      release order free
overdue discard of the root and a held insert   one replace
release of the root and a held insert           one replace
held entry ahead of a due root                  held entry released first,
                                                without entering the heap
                                                when the unpacker is idle;
                                                inserted alone and released
                                                from the root when it is busy
held entry late or early and a pending removal  removal first, the entry is
                                                dropped in a later cycle
held entry due and a root release that started  root first
before the held entry's order was known
time step and a due front                       step first; a frame already
                                                started is finished
time step and a held insert                     the held entry is kept and
                                                checked against the new time
discard free and unpacker free in one cycle     discard first, the other in the
                                                next cycle
unpacker push and arbiter pop on one queue      both in the same cycle
unpacker drop and a link cut on one channel     both counted
credit pulse and grant on one channel           both applied
=============================================== ================================

9. Implementation figures
=========================

Each unit was synthesized alone with the project's quick timing script at
1,111 ps (ASAP7 SS, LVT, ideal clock, no wires), and the same netlist was
then repaired for fanout and slew by OpenROAD without placement. The quick
script inserts no buffers, so its worst paths are high-fanout nets (the
512 row-buffer enables of the unpacker, the 64 write-mask pins of the heap
memory and the one-hot grant into the 74-bit output multiplexer). The
following table gives the results at 16 channels. Figures on SRAM paths
rest on the typical-only macro model and are estimates.

================= ========= ========= ============ ================
Unit              Cells     Area um2  Slack quick  Slack buffered
================= ========= ========= ============ ================
heap_ctrl         2,006     226       -581 ps      356 ps
release_engine    1,059     171       391 ps       393 ps
unpacker          2,644     432       -3,402 ps    443 ps
egress_queue      2,097     535       819 ps       826 ps
egress_arbiter    3,229     429       -535 ps      397 ps
release_path      42,472    9,766     -3,154 ps    292 ps
================= ========= ========= ============ ================

The heap and group areas include u_heap_mem. The egress queues take about
33,500 cells of the group at 16 channels, 2,100 each, so the group grows
by that amount per channel. The worst buffered path of the group runs from
a credit counter through the grant to the head tag of a queue. No placement, clock tree or wire load was applied.

These unit figures predate the holding-register front, the replace and the
clear. The whole block was synthesized again with ``make synth`` on the
RTL of release 1.0 and on the present RTL, and each netlist was timed at
SS with ideal clocks after OpenROAD's fanout repair without placement.
The following table compares them.

============================================ ============== ==============
Figure                                       Release 1.0    Present RTL
============================================ ============== ==============
cells                                        103,140        103,886
standard-cell area                           22,898 um2     23,012 um2
flip-flops                                   28,482         28,640
slack into the read address of u_heap_mem    +361.5 ps      +242.5 ps
worst slack at a heap_ctrl register          +69.6 ps       +6.1 ps
worst slack into release_engine              +226.8 ps      +156.6 ps
worst slack of clk_core                      -160.0 ps      -155.9 ps
============================================ ============== ==============

The 158 added flip-flops are the queued-slot map (128), the held entry's
lateness (24), its due, overdue and valid flags, its order flag and the
heap's replace flag. The path into the read address keeps its form, a
24-bit compare of the two read halves and one gate. The compare itself
is mapped differently from run to run: an intermediate version of the
same change gave +289.6 ps on that path, so synthesis of the whole block
without placement does not resolve differences of this size. heap_ctrl
synthesized alone with Yosys and ABC at 1,111 ps (LVT SS, no buffering)
gives that path +558.5 ps before the change and +577.0 ps after it. The
worst clk_core path of both netlists is the write mask of u_rx_id_mem,
which placement repairs.

The window check of section 3.2 replaces the held overdue flag with the
late and early flags and the second valid flag, two flip-flops more, and
adds a 24-bit subtract with a multiplexer on the key and two constant
decodes in front of those flags. It was added after these whole-block
syntheses. It reads no heap memory, and the decisions that drive
``heap_ctrl`` take the second valid flag where they took the plain one,
so their logic depth is unchanged.

release_engine alone was synthesized before and after the review fixes
with Yosys and ABC at 1,111 ps on the LVT SS cells, without buffering, and
timed with OpenSTA from ideal clock and input edges. The following table
gives the slack at the outputs that drive ``heap_ctrl`` and the unpacker.
The worst path to ``heap_insert`` after the fixes starts at ``root_slot``,
which has 70 loads without buffers, and ABC maps the two versions
differently, so the difference is not conclusive. Neither version was
synthesized with the whole block.

================= ================ ================
Output            Before fixes     After fixes
================= ================ ================
heap_insert       770 ps           679 ps
heap_pop          922 ps           906 ps
front_valid       869 ps           745 ps
release_go        798 ps           706 ps
================= ================ ================

The RTL of release 1.0 and that of the heap change before the window
check were also placed with ``make place FLOW_THREADS=4`` in
their own build folders, which is not the thread count of the released
flow, so neither equals a recorded run. The following table gives the
placement stage's report and the worst slack at SS with ideal clocks and
placement parasitics, measured on each placed database.

============================================ ============== ==============
Figure                                       Release 1.0    Heap change
============================================ ============== ==============
setup WNS at SS, whole block                 +18.2 ps       +14.5 ps
hold WNS at SS / FF before the tree          +19.2 / -12.1  +19.3 / -12.4
standard-cell area                           18,149 um2     18,374 um2
utilization                                  57.7%          58.2%
slack into the read address of u_heap_mem    +253.5 ps      +213.1 ps
worst slack at a heap_ctrl register          +22.8 ps       +22.8 ps
worst slack into release_engine              +44.9 ps       +19.0 ps
worst slack into the unpacker                +68.4 ps       +32.2 ps
worst slack into rx_frame_writer             +79.2 ps       +25.1 ps
============================================ ============== ==============

The heap's memory-to-register paths, which the u_heap_mem offset serves,
keep their slack. The read-address path lost 40 ps to a placement buffer
on the sibling compare's output, which the synthesized netlist of release
1.0 did not need. The low bits of ``gptp_now`` now also feed the held
entry's lateness subtract, and the worst release_engine path runs from
them through the root's lateness subtract, which the placement buffered
for the added load. The free map takes ``free_bulk`` with 813 ps to
spare. The placement report's congestion estimate ended with 5,027
overflowed edges on the heap change, 4,326 of them on M6, and stopped with
GRT-0229 on release 1.0, so the two cannot be compared. The tree, routing,
the ECO stages and the sign-off have not been run on either change.

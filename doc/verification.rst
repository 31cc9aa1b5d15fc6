==================================
ACF Stream Bridge Verification
==================================

1. Testbench
============

The top-level testbench ``acf_bridge_tb`` (``tb/acf_bridge_tb.sv``) holds
one ``acf_bridge`` instance with the default ``NUM_CHANNELS`` and drives
every port through models of the parts around it. It is written from the
interface specification alone. It reads no internal signal, overrides no
parameter and writes no file. Each run reads one command file from
``tests/cases`` that the reference model has written, plays its stimulus
and checks every output against the expectations in the same file.

The following table lists the models.

======================== ======================================================
File                     Model
======================== ======================================================
``axis_source.sv``       receive MAC, one per port, back to back at line rate
``axis_sink.sv``         transmit MAC, one per port, with tready patterns
``hub_model.sv``         hub on ``msg_in_`` and ``msg_out_``, credits, levels
``ahb_master.sv``        AHB-Lite master, pipelined, with response monitor
``gptp_source.sv``       gPTP time at a set rate per core cycle, steps
``egress_scoreboard.sv`` expected hub messages per channel, release timing
``frame_scoreboard.sv``  expected frames per transmit stream, capture times
``acf_tb_pkg.sv``        item types and helpers
======================== ======================================================

The clocks run at the periods of the specification: ``clk_core`` at the
``+period_ns`` that the sign-off run appends (1.111 ns), ``clk_rx0`` and
``clk_rx1`` at 6.3994 ns, ``clk_tx`` at 6.4 ns and ``clk_ahb`` at 4.0 ns,
with start phases taken from ``+seed``. Every input of the design changes on
a falling edge of its clock, and each reset input on a falling edge of its
own clock. A flop behind a clock gate would otherwise see a value that the
bench sets at the same rising edge, and RTL and netlist runs would differ.
The resets fall 50 ps after time zero, so flops with an asynchronous reset
are cleared before the first clock edge, and no output is judged in the
first 60 ns. gPTP time advances by a set amount
in every core cycle, normally 1 ns. It may advance by up to 1,024 ns per
cycle without a step, which lets a run cover milliseconds of gPTP time in a
few thousand cycles.

2. Reference Model and Cases
============================

``model/acf_model.py`` is a transaction-level model in Python (standard
library only). On receive it takes each AVTPDU with its port and the gPTP
time at which its second word is taken in, and gives the counters, the
sequence state, the order of release and the hub messages of each
channel, including the drops of a full egress queue. On transmit it takes
hub messages in order and gives
the frames of each stream: packing, closes at 104 bytes of ACF data or when a
message does not fit, timeouts, sequence numbers and headers. It also models
the register map and its access rules.

``model/gen_cases.py`` builds each run with the model and writes
``tests/cases/NAME.txt``. The command ``python3 model/gen_cases.py``
rewrites all of them from fixed seeds, byte for byte. The first line of
each file says that it is generated and by which command.

The model has no clock. The generator therefore estimates the gPTP time at
which each frame arrives and sets presentation times with a margin, and the
bench checks at the last word of every accepted frame that gPTP time is
still before the frame's deadline (presentation time less 400 cycles). A
frame is thus always queued before it is due, so the release order is the
key order and the expected outputs do not depend on the design's timing.
Where the specification leaves an outcome free, the file says so: an item
can be optional (a reset may cut it), a group of hub messages can arrive in
either order (equal keys), a transmit stream can be checked message by
message instead of frame by frame (a timeout and a message in one cycle),
and counters can be checked against a range or a sum.

The following table lists the commands of the case files.

============================ ==============================================================
Command                      Meaning
============================ ==============================================================
``rx``                       queue an AVTPDU on a receive port, with its deadline
``hole``                     tkeep of one word before the last of the next ``rx`` frame
``msg``                      queue a hub message on ``msg_in_``, after a gap in cycles
``msgraw``                   queue hub words on ``msg_in_`` with ``first`` and ``last``
                             set word by word from two masks, for the word sequences that
                             the interface does not allow
``out``                      expected hub message on ``msg_out_``, with frame and flags
``due``                      presentation time of a queued frame
``frame``                    expected transmit frame, with message indices and offsets
``seq``, ``amsg``            expected ACF messages of a stream checked message by message
``omsg``                     an ACF message of such a stream that the bridge may drop
``taken``                    ``TX_ACCEPTED`` and ``TX_DROPPED`` against the ``omsg`` items
                             that no frame carried
``w``, ``r``                 register write and read with expected response or value
``re``, ``ra``               access expecting ERROR, read expecting one of two values
``rj``                       read with junk on ``ahb_hwdata``
``pair``                     write with a limit on its wait states, and a read with junk
                             on ``ahb_hwdata`` taken in the cycle in which it completes
``sum``                      sum of counters within a range
``burst``                    back-to-back transfers, with BUSY, IDLE and unselected ones
``reset``                    resets asserted together for a length in ns
``cut``                      a reset at an event: a word on a port, word N of a frame taken
                             on a transmit port, a hub word, a delay
``ahbcut``                   a register access with a reset at a delay into it
``firstw``                   a write in the first AHB cycle after the next reset
``hubcut``                   a hub level dropped at an event
``gptp``, ``jump``, ``rate`` gPTP time set, moved in one cycle, or its rate
``hold``                     hub grants no credit on a channel
``grant``                    hub grants a set number of credits on a held channel
``ready``                    tready pattern of a transmit port: high, held low, toggling,
                             random, or slow (each word taken a cycle late, the last
                             word of a frame held 5 cycles)
``drain``                    wait until every expected output has arrived
``flush``                    drop optional expectations after a reset
``event``                    wait for a word on a port or on a hub link
``balance``                  frames closed equal frames received, discarded and flushed
============================ ==============================================================

3. Checks
=========

The following table gives the checks that every run makes, in addition to
the expectations of its case file.

================ =============================================================
Interface        Check
================ =============================================================
receive          ``tready`` low within 4 port cycles of the port reset and
                 8 port cycles of the core reset, and never low while both
                 are out of reset once it has risen
transmit         ``tvalid`` low 4 port cycles into ``rst_tx_n``, word held
                 while tready is low, no gap inside a frame, ``tuser``
                 constant, ``tkeep`` all ones but on the last word (0x0F or
                 0xFF), at most 16 words, no frame started 8 port cycles into
                 a core reset. The MAC model takes every word offered with
                 tready high, also after ``rst_tx_n`` falls, and drops a
                 frame that ``tvalid`` leaves unfinished in the reset
frames           content byte for byte, sequence number, stream ID and length;
                 each capture time between the gPTP time at which the hub
                 sent the descriptor and the frame's first word, in order
                 within a stream; ``avtp_timestamp`` equal to the first
                 capture plus ``TRANSIT``; a timeout close not before the
                 deadline
``msg_in_``      no credit while a level is low, at most 32 credits held
``msg_out_``     no word without credit, a message started only with credit
                 for all its words, words one per cycle, descriptor keep all
                 ones, nothing sent while a level is low
hub messages     per channel order and content under ``keep``, no release
                 before gPTP time reaches the presentation time, latency of
                 at most 8 core cycles where it is measured
levels           both bridge levels low 6 core cycles into ``rst_core_n``
AHB-Lite         zero-wait OKAY for IDLE, BUSY and unselected transfers, no
                 wait state without a transfer, two-cycle ERROR, OKAY and
                 ``hreadyout`` high in ``rst_ahb_n``, no transfer held in wait
                 states for 20,000 cycles
================ =============================================================

Every failed check raises an ``$error`` naming the case through the macro
``BENCH_ERROR`` (``tb/acf_tb_pkg.sv``), which also counts it. Under the
sign-off's Verilator settings the first error stops the run. With a raised
error limit the run goes on, and its last line is ``BENCH FAIL`` with the
number of errors. A run ends with ``BENCH PASS`` only if no error was
raised and nothing expected is missing. Its closing line gives the hub
messages and frames checked over the whole run, and the run fails when
these are fewer than the expectations of the case file that are not
optional. A watchdog ends a run after 4 ms of simulated time.

4. Runs
=======

Each run is chosen by ``+test=NAME`` and reads ``tests/cases/NAME.txt``.
``+seed=N`` changes the clock phases, the random tready pattern and the
random reset points. The following table lists the runs, what each covers
and the findings of the design review (R1 to R16, S1 to S11) that it
checks.

=============================================== ================================================= ==========
Run                                             Content                                           Findings
=============================================== ================================================= ==========
``+test=workload``                              both receive ports back to back with mixed        R1, S6,
                                                lengths and error frames, 1,400 hub messages on   S7, S11
                                                16 streams, then 300 messages of 104 bytes at
                                                line rate on both transmit ports, then the
                                                receive overload loads of section 8.1, counters,
                                                sequence state, all four figures
``+test=latency``                               release latency of 104-byte CAN and FlexRay and   R1, S9,
                                                100-byte LIN messages in full frames on both      S10
                                                ports, a root falling due beside a held frame
                                                more than W late, frames falling due in the
                                                insert queue (section 8.1)
``+test=frames``                                128-byte frames and 129 to 136-byte frames on     R3
                                                both ports, header checks and unchecked fields,
                                                bad ACF messages, sequence gaps and wrap,
                                                48 frames of 24 to 128 bytes with the lengths
                                                of the two ports out of step, checked through
                                                RX_SEQ, long frames of port 1 written while
                                                release reads hit the same bank, padded short
                                                frames (section 4.1)
``+test=lookup``                                64 IDs with 8 on one tag, frames on all 64 fill   R2
                                                the 128 slots and one more finds none, a ninth
                                                ID refused then accepted, duplicate IDs,
                                                register access rules, each of haddr[1:0] = 1,
                                                2 and 3 on five registers, an unchanged
                                                ``TX_TRANSIT`` write to an enabled stream; ID
                                                writes and junk-data reads, an AHB reset in an
                                                ID write, enables and a refused ninth enable
                                                while both ports carry back-to-back 24-byte
                                                frames with 8 candidates per lookup, each write
                                                answered OKAY within 16 wait states (32 core
                                                cycles in the group), every ID read back and
                                                the frames still matched afterwards
``+test=egress``                                one channel without credit for 10 ms of gPTP      R6
                                                time while all others release, messages of every
                                                channel queued back to back, with every queue
                                                filled while held and then with credit, full
                                                queues of 1, 4 and 5-word messages given exactly
                                                their words of credit
``+test=window``                                window edges at +/-W and one ns beyond, keys      R7, R15,
                                                across wraps of bit 23, 24 and 32 and over the    S4, S8
                                                whole window, all channels stalled past the
                                                overdue limit, equal keys on one and two ports,
                                                steps of 10 ms forward, 1 ms back, 1,025 ns and
                                                -1 ns, with 1,024 ns not a step, a frame
                                                accepted across a 5 ms step back, a frame
                                                admitted at -W + 100 ns that is discarded as
                                                overdue at 1,000 ns per core cycle
``+test=ahb_resets``                            back-to-back transfers with 0 to 3 IDLE cycles,   R8, S3
                                                BUSY and unselected transfers, wait states, each
                                                reset alone during a write and a read after odd
                                                and even counts, a write in the first cycle
                                                after each reset
``+test=links``                                 hub level dropped in mid-message on each link,    R9
                                                core reset in mid-message on each link, STATUS,
                                                ``msg_out_hub_up`` dropped inside a message of
                                                channel 3 and of channel 7 with whole messages
                                                of the channel queued behind it, the malformed
                                                ``msg_in_`` word sequences of section 4.2
``+test=transmit``                              two 20-byte LIN messages then CAN on one stream,  R4, R10,
                                                other packing cases and drops, disable of an      S2, S3
                                                open stream, a message in each of 14 cycles
                                                after a size close and every second cycle across
                                                a timeout close with tx0_tready low, tready
                                                toggling, random and slow, port 0 stalled past
                                                ``TX_STALL_LIMIT`` while port 1 sends, message
                                                starts at every quadlet of a 16-byte row,
                                                distinct ``TRANSIT`` on all 32 streams with
                                                frames and read-back, enable and disable around
                                                open frames, timeouts closed with gPTP time held
                                                at exactly the deadline, a stream enabled while
                                                its channel sends back to back, then after a
                                                core reset one open frame across gPTP steps of
                                                5,000 ns, 1.5e9, 2.2e9, 3.0e9, 4.0e9 and
                                                2^40 + 3.0e9 ns forward and 100 ns back, and
                                                frames of eight streams, four on each port,
                                                across a 3.0e9 ns step, each counted in
                                                ``TX_TIMEOUTS``, with the last word of the
                                                single frame taken within 130 core cycles of
                                                the step and that of the eight within 244
``+test=resets``                                each reset alone in mid-traffic, rst_core_n with  S1, S5
                                                tx0 in mid-frame and with slow tx1 in mid-frame,
                                                rst_tx_n while tx1 holds a last word, all five
                                                together, first-cycle accesses, register state
                                                after the core reset, rst_tx_n falling after
                                                each word N = 1 to 16 of a 16-word frame on
                                                tx0 (frame lost and counted in ``TX_FLUSHED``
                                                with 5 or more words left, received with none
                                                left, either in between, checked by balance)
``+test=reset_min +verilator+rand+reset+2``     all resets at 100 ns from a random start state,   S5
                                                then each alone and all together at 100 ns at a
                                                random point in traffic
``+test=reset_sweep``                           rst_rx0_n swept over a word crossing, rst_tx_n    R8, S1
                                                and rst_core_n over a frame's copy to its port,
                                                rst_ahb_n and rst_core_n over a register access
=============================================== ================================================= ==========

R5, R11 to R14 and R16 are storage, area, floorplan and clock-tree budgets
that the bench does not see.

4.1 Padding rule
----------------

The case ``padding`` of the frames run sends 20 frames of streams 4 and 5,
alternating between the ports, against the length rule of section 5.1 of
the interface specification. The padding bytes hold copies of a
well-formed CAN message of channel 3, so that a hub message or an
``RX_BAD_MESSAGE`` appears if padding is ever unpacked. The following table
gives the frames, with L the frame length and N = 24 + stream_data_length.

=============================================== =========== =========== =================
Frame                                           L (bytes)   N (bytes)   Expected
=============================================== =========== =========== =================
LIN message of 4 payload bytes                  42, 46      40          accepted
LIN message without payload                     42, 46      36          accepted
no ACF message                                  42, 46      24          accepted
LIN message of 8 payload bytes                  46          44          accepted
LIN message of 4 payload bytes                  41          40          accepted
CAN message without payload                     43          40          accepted
LIN message of 4 payload bytes                  47, 48      40          RX_LENGTH_ERROR
no ACF message                                  47          24          RX_LENGTH_ERROR
stream_data_length 20 on 16 bytes of messages   42          44          RX_LENGTH_ERROR
stream_data_length 24 on 16 bytes of messages   46          48          RX_LENGTH_ERROR
LIN message of 4 payload bytes                  136         40          RX_LENGTH_ERROR
CAN message of 88 payload bytes                 200         200         RX_LENGTH_ERROR
LIN message, word 1 with tkeep 0x0F             40          40          RX_LENGTH_ERROR
LIN message, word 4 with tkeep 0x7F             46          40          RX_LENGTH_ERROR
CAN message, word 14 with tkeep 0xFE            128         128         RX_LENGTH_ERROR
CAN message, word 2 with tkeep 0x00             128         128         RX_LENGTH_ERROR
=============================================== =========== =========== =================

The accepted frames give their hub messages only, and the counters and
``RX_SEQ`` of both streams are read at the end of the run. The case failed
on the parser before the rule, where the padded frames were length errors
(``drain: outputs still missing`` in case ``padding``). It also failed on a
copy of the RTL in ``build/bad_pad`` whose short flag allows 47 bytes, with
``msg_out: unexpected message on channel 7`` from the 47-byte frame, and on
a copy in ``build/bad_keep`` that never clears the full-keep flag, with
``msg_out: unexpected message on channel 3`` from the frame with a hole in
word 1.

4.2 Malformed hub words
-----------------------

The case ``in_malformed`` of the links run plays the ``msg_in_`` word
sequences of the transmit group specification, section 2.3, with the
command ``msgraw``, which sets ``msg_in_first`` and ``msg_in_last`` word by
word. After each sequence the hub sends well-formed messages on channels 0
to 3, whose frames are checked byte for byte. The following table gives the
sequences.

============================================== ============================================
Sequence                                       Expected
============================================== ============================================
a message cut after 1, 2, 5 and 11 words by    the cut message removed and counted, the new
the next descriptor, three rounds              message stored from the cut one's entry
two cut messages in a row, then a message of   each cut message counted once
one word and one of three
messages of 13, 14 and 16 words                removed at the 13th word, the words up to the
                                               last discarded, counted once
runs of 1, 3 and 6 words without a descriptor  discarded up to their last word, counted once
                                               per run
============================================== ============================================

The cut messages carry the descriptor word of a real message of at most
80 payload bytes, and the generator checks that the message after each
cut one has another descriptor, so a new message that is not stored from
the cut message's entry heads its frame with the wrong descriptor or is
dropped for a length that does not match. The rounds move the write pointer
across the end of the 32-entry buffer. ``TX_DROPPED`` is read at the end,
and every ``msgidle`` waits until the hub holds all 32 credits again, so
the words removed or discarded must all come back as credits.

All twelve runs with the case files before this case (commit a894198)
pass on a copy of the RTL whose ``tx_ingress`` leaves the entry index of a
descriptor at the write pointer when the descriptor cuts a message (the
assignment from ``start_index`` removed). The case fails on it with
``tx0: stream 2 frame differs from sequence 0``: the frame holds the cut
message's descriptor in place of the new one's. It also fails on a
copy that counts every word without a descriptor (``TX_DROPPED`` read
0x20, expected 0x15) and on one that takes the words after a 13th word for
a new run without a descriptor (0x17, expected 0x15). These copies were
built outside the checkout, each with the one-line change, and run with
the links case alone.

5. Figures
==========

The workload run prints the figures of the performance table of the
interface specification, and the latency run prints the latency again. The
transmit figure is taken in a phase in which every hub message is a
104-byte ACF message, so each message closes a frame at once and frames are
ready while the hub holds messages. Both ports are held for 600 core cycles
before the phase to fill their FIFOs. With smaller messages a port can idle
because too few frames have closed, which the requirement does not count.
The following table gives how each is measured.

=========================== ==================================================
Figure                      Measurement
=========================== ==================================================
``rx_line_rate_pct``        words accepted of words offered, both receive
                            ports, whole workload with its overload loads;
                            every port cycle with tvalid high is offered,
                            also when tready is low
``tx_line_rate_pct``        words sent of the cycles with tready high in which
                            a word is valid or the hub still holds messages,
                            both transmit ports, in the line-rate phase only
``release_latency_cycles``  largest count of core edges from the first edge
                            that samples gPTP time at or past the presentation
                            time to the edge that samples the first hub word,
                            over frames spaced so that the unpacker is idle
``heap_op_cycles``          ``HEAP_MAX_OP`` read over AHB at the end
=========================== ==================================================

6. Four-State Check
===================

``scripts/xcheck.sh`` compiles the RTL, the macro models in ``sram/`` and
``sim/asap7_cells.sv`` with ``tb/xcheck_tb.sv`` in Icarus Verilog
(``iverilog -g2012``) and runs 2 us after a 200 ns reset with idle inputs
and one register read. At every edge of every clock it fails if any control
output is unknown: both ``tready``, both ``tvalid`` and ``tlast``,
``msg_in_credit``, both bridge levels, ``msg_out_valid``, ``first``,
``last``, ``ahb_hreadyout`` and ``ahb_hresp``. It also fails if the tools
are missing, the design does not compile, the run prints no verdict, or the
bridge does not come up. An argument names another RTL directory, which is
how a planted fault is run. Concurrent assertions in the RTL are skipped
(``-gsupported-assertions``), because Icarus cannot compile them.

The check was seen to fail on a copy of the RTL in ``build/tb/xcheck_bad``
whose ``acf_bridge.sv`` passes ``ahb_hresp`` through a flop without reset
that loads only in a data phase. It reported ``XCHECK FAIL: 651 of 2919
samples had an unknown control output``, with ``hresp x`` from 200.7 ns.
On the real RTL it reports ``XCHECK PASS: 2919 samples in 2 us after
reset``.

7. Results
==========

The following table gives the result and the wall time of each run in the
sign-off bench (``signoff run signoff/acf_bridge.toml -j 4 --only
design,bench``, Verilator 5.046, one thread), which passed all 19 items.
The machine was loaded by other jobs (load average 16 on 15 cores), and
the twelve runs took 41 s together, which the sign-off notes as over its
40 s budget. The same runs took 31.0 s together on a quieter machine, with
the latency run 2.4 s longer than now. The egress run keeps the full 10 ms
hold because gPTP time runs at 1,024 ns per core cycle there.

=============================================== ======== ========
Run                                             Result   Time (s)
=============================================== ======== ========
``+test=workload``                              pass     9.2
``+test=latency``                               pass     3.3
``+test=frames``                                pass     4.7
``+test=lookup``                                pass     2.4
``+test=egress``                                pass     1.1
``+test=window``                                pass     4.2
``+test=ahb_resets``                            pass     0.4
``+test=links``                                 pass     1.1
``+test=transmit``                              pass     5.6
``+test=resets``                                pass     3.8
``+test=reset_min +verilator+rand+reset+2``     pass     2.9
``+test=reset_sweep``                           pass     3.6
=============================================== ======== ========

The workload run gives ``rx_line_rate_pct 100``, ``tx_line_rate_pct 100``,
``release_latency_cycles 6`` and ``heap_op_cycles 8``, and 177,214 core
cycles. The receive sources took all 18,449 offered words. The latency run
also gives a release latency of 6 cycles.

7.1 Mutants and coverage
------------------------

The coverage and mutant checks were run on the RTL of release 1.1 with the
fault mends of the gPTP step, the ID write, the transmit flush and the
FIFO pointer clears (``signoff run signoff/acf_bridge.toml -j 2 --only
coverage`` and ``-j 4 --only mutants``, commit caf1e9e). The following
table gives the results beside those of release 1.0 and of the RTL with
the review fixes.

=============================== ========== ============ ============== ==============
Figure                          Limit      Release 1.0  Review fixes   This RTL
=============================== ========== ============ ============== ==============
lines                           90%        99.2%        99.20% (2,105  99.20% (2,097
                                                        of 2,122)      of 2,114)
branches                        90%        97.7%        97.93% (948    98.24% (949
                                                        of 968)        of 966)
mutants, all modules            26 of 30   29           29             29
mutants, control logic          14 of 20   20           20             20
=============================== ========== ============ ============== ==============

With the case ``in_malformed`` of section 4.2 (commit fe27696), the
coverage and mutant checks of ``make ci`` (15 jobs) give 99.34% of lines
(2,100 of 2,114) and 98.34% of branches (950 of 966), with every line and
branch of ``tx_ingress`` covered, and 29 of 30 and 20 of 20 mutants with
the same survivor. The mutant check took 276 s there.

The only survivor of this RTL's draw is mutant 3, the clock inversion of
the ``TRANSIT`` register of transmit stream 22 that is shown equivalent
below (mutant 1 of the earlier draws). The argument still holds with the
step close, which marks only streams with an open frame. The mutant
check took 676 s. The figures of the review-fix column follow.

Every line of ``release_engine`` is covered. The mutant check took 840 s.
Of the mutants drawn in the release engine, one inverts the held entry's
drop decision and hangs the links run, which counts as caught, and one
holds the step detector at 0 and is caught by the window run. Mutant 92 of the control
draw (a reset value bit of the heap's operation timer) was proved
equivalent by the check and redrawn. The only survivor is mutant 1, the
same clock inversion as in release 1.0, which is shown equivalent below.

The first mutant check of release 1.0 (``signoff run
signoff/acf_bridge.toml -j 3 --only mutants``) drew 30 and 20 mutants
after the receive parser lost its unused registers. The following table
gives its scores before and after the cases that answer its survivors.

================== ========== ========== ==========
Draw               Limit      Before     After
================== ========== ========== ==========
all modules        26 of 30   26         29
control logic      14 of 20   18         20
================== ========== ========== ==========

Mutant 25 (an address bit of the sequence memory inverted at every access)
is set aside by the check itself and redrawn. The following table gives each
survivor of the first check and the case that now catches it. Each mutant
was run alone against its case, and each case was also seen to fail on a
copy of the RTL with the same fault. The numbers are those of the first
check. The present draw holds mutants 1, 2, 29, 105 and 107 again, and
draws another mutant as 9.

========= ========================================= ===============================
Mutant    Change                                    Caught by
========= ========================================= ===============================
2, 29     bit 1 (forced high) or bit 2 (inverted)   ``exact_credit`` in the egress
          of the word count that an egress queue    run: each queue holds messages
          of channel 7 or 3 takes for its next      of 1, 4 and 5 words and gets
          head after a pop                          exactly their words of credit,
                                                    so an inflated count leaves
                                                    messages behind
9         the +1 of the low byte of ``TRANSIT``     ``timeout_at_deadline`` in the
          less ``TIMEOUT`` in the transmit packer,  transmit run: gPTP time is held
          which closes a timeout one ns late        at exactly the capture time plus
                                                    ``TIMEOUT``, and the frame must
                                                    still close
105       a transmit stream enable written in       ``enable_under_load`` in the
          every cycle but the one in which the      transmit run: a message taken
          packer takes the command                  before the enable command is
                                                    then lost, so ``TX_ACCEPTED``
                                                    exceeds the messages sent by one
107       the receive parser holds odd words        ``bank_pressure`` in the frames
          instead of even ones while the port's     run: an even word taken while
          previous row waits for a bank             the previous row waits replaces
                                                    that row, and a hub message
                                                    differs
1         clock of the ``TRANSIT`` register of      equivalent, see below
          transmit stream 22 inverted
========= ========================================= ===============================

Mutant 1 cannot be told from the design by any input. The inverted clock
opens the gate's latch while ``clk_core`` is high and raises the gated clock
at the falling edge, so the register loads in the middle of the cycle in
which its enable is high instead of at its end. The enable is high only in
reset, where both load 0, and in the one cycle of an accepted
``TX_TRANSIT`` write, across which ``cfg_wdata`` does not change. The two
registers therefore differ only at the rising edge that ends the write
cycle, and only two flops sample the register there. The register response
of a write is 0. The packer copies the ``TRANSIT`` of the stream of the
operation in its R stage, and uses the copy only for the presentation time
of an accepted message and the timeout check of an open frame. A
``TX_TRANSIT`` write is accepted only while the stream is disabled, and no
enable command can start before the write has been answered. A message of
the stream in R at that edge is therefore dropped, and a disabled stream has
no open frame: the disable command closes it, every later message is
dropped, and a core reset clears the open flags.

The bank-pressure case relies on timing. With the present RTL it reaches a
row write that waits for a bank while the next even word of the port is
ready, past the first row, in two of its six rounds (seen with a monitor
outside the bench). An RTL change to the release reads or the row writes can
move these points, so the case should then be checked against mutant 107
again. After the review fixes the frames run still catches it.

8. Not Covered
==============

The following are not checked by the bench.

* A ``tkeep`` with its ones not starting at lane 0 is sent only on a word
  before the last, where any value but 0xFF is an error. The last word
  always has contiguous ``tkeep``, so the byte count of a last word with
  gaps is not checked. No frame ends with a last word of ``tkeep`` 0, and
  no accepted frame has a stream_data_length that is not a multiple of 4.
* Only a few frames reach ``OVERDUE``, and the stalled-egress case checks
  that the count stays at zero while release goes on into full queues.
* A frame that is already being released when gPTP time steps is not
  placed on purpose, so the rule that it is finished is not checked.
* The close of an open frame at a time step is not seen at the ports.
  The transmit run bounds the last word of the frame on its port instead,
  by the 64 core cycles of the interface specification plus an allowance
  for the copy to the port. The specification gives no such latency, so
  the allowance is derived from the RTL structure, and a close a few
  cycles later than 64 can pass within it.
* A frame kept across a step is checked only in ``step_in_flight``, where
  it is more than W ahead. A kept frame that lands within the window of
  the new time, or more than W late after a forward step, is not placed,
  because the bench cannot tell whether it was queued at the step.
* ``STATUS`` [7:0] is read only while no frame waits to be queued, and
  ``STEP_DISCARDS`` and ``HEAP_MAX_OP`` only after they have settled.
* The bound of 133 ns on the wait before a frame is queued is not measured,
  because the bench cannot see when a frame is queued. ``due_in_queue``
  only frees the order of its frames.
* ``TX_STALL_DISCARD`` and ``TX_FLUSHED`` are checked through the balance of
  frames, and the exact frames lost to a stall or a reset are not
  predicted, because the transmit FIFO depth is not specified. Only the
  ``tx_word_sweep`` case of the resets run, with one frame in the FIFO,
  gives ``TX_FLUSHED`` exactly where the reset timing fixes the outcome.
* After a reset that cuts traffic, the counters that the cut words may move
  (header, length, unknown ID and cut frames, ``TX_DROPPED``) are checked
  as a sum within a range.
* No message of 13 words is sent on ``msg_out_``, although a received LIN
  message with 89 to 92 payload bytes takes 13 words there. The hub model
  takes at most 12 words, so the longest LIN message in the receive cases
  has 88 payload bytes.
* ``msg_out_channel`` and the other ``msg_out_`` data outputs are not
  judged in cycles without ``msg_out_valid``, where the specification
  gives them no value.
* The scan ports are tied off, and ``test_mode`` and ``scan_en`` stay at 0.
* Every run uses the default ``NUM_CHANNELS`` of 8, which the case files
  and the bench constant ``NUM_CHANNELS`` in ``tb/acf_tb_pkg.sv`` both
  assume. The file says which value it was written for, and a design
  with another default fails the CHANNEL_DROPS register checks.

8.1 Receive overload
--------------------

The receive loads of the following table are played in the workload run
after the transmit line-rate phase, inside the measured receive figure, so
``rx_line_rate_pct`` covers them. ``model/gen_cases.py`` writes them with
the reference model like every other case.

========================== =====================================================
Case                       Load
========================== =====================================================
``due_on_arrival``         100 frames of one 4-byte LIN message queued on both
                           ports and due 20 us later, then 40 frames of 24 bytes
                           on each port back to back, each due 100 us before it
                           arrives
``step_while_receiving``   60 frames queued in the same way, then gPTP time
                           moved back by 1 ms one core cycle before both ports
                           start 40 frames of 24 to 40 bytes each, back to back
``burst``                  as ``due_on_arrival`` with 400 frames of 24 bytes on
                           each port, the queued frames due 40 us later
``sustained_not_due``      400 frames of 24 bytes on each port back to back, each
                           due 600 ns after it arrives, so that frames are
                           released while the ports still deliver
``sustained_messages``     200 frames of one 4-byte LIN message on each port,
                           due on arrival and sent to the channel of their port,
                           then 200 on each port due 1.2 us after arrival on
                           random channels
``long_mix``               20 frames of 120 bytes with eight LIN messages each,
                           queued on both ports, then 200 frames of 24 bytes on
                           each port back to back from 300 ns before the queued
                           frames fall due, port 0 frames due 3 us and port 1
                           frames 10 ns before their last word
========================== =====================================================

The cases that queue frames read ``STATUS`` before their load and expect
the number queued. Counters, ``RX_SEQ`` and hub messages are checked as in
the other cases. The 24-byte frames carry no ACF message, so
``sustained_messages`` checks the order and content of frames that leave
the holding register and of frames that leave the heap through a replace.

The receive sources count a word as offered in every port cycle in which
``tvalid`` is high and as accepted only when ``tready`` is high too, so a
stalled cycle lowers the figure. The figure is rounded down, so a single
stalled cycle gives 99. Section 3 also fails a run at the first cycle in
which ``tready`` is low while the port and the core are out of reset.

The overload loads were first played outside the sign-off's bench by a
separate make target, with a probe bound into the design that printed the
heap operations and the frames waiting. Every load now runs in the bench,
whose checks see each failure that the target saw, so the target, its
probe and its case file were removed.

8.2 Tests of the review findings
--------------------------------

Each finding of the review of the heap and padding changes (design
review, S7 to S11) has a case in an existing run, written by
``model/gen_cases.py`` with the reference model. The following table gives
them.

====================== ========== =================================================
Case                   Run        Load and check
====================== ========== =================================================
``long_mix``           workload   S7 and S11, the load of section 8.1, no tready
                                  fall
``step_in_flight``     window     S8, frame K due 2 ms ahead has its second word
                                  taken 40 core cycles before gPTP time steps
                                  back 5 ms, and frame F 1.5 ms late is sent
                                  after the step. K must count in
                                  ``STEP_DISCARDS`` and F must be released.
``late_beside_root``   latency    S10, 16 rounds with time held still, a root due
                                  4 to 19 us later and a frame admitted at
                                  -W + 100 ns. Time then runs at 1,000 ns per
                                  core cycle from the late frame's last word, so
                                  the root falls due in one of 16 cycles around
                                  the late frame's arrival at the holding
                                  register. The root's release latency is
                                  measured.
``due_in_queue``       latency    S9, 10 rounds of a queued root R and a frame F
                                  whose key is 3 ns ahead of R's and due 2 to
                                  20 ns after its estimated last word, sent
                                  behind two 24-byte frames on port 0 and three
                                  on port 1. R and F go to one channel, and
                                  their order is free.
====================== ========== =================================================

The sign-off bench was run on this RTL and on a copy of it in which
``release_engine.sv`` is the one of the heap change before the fixes (the
merge of both changes). The following table gives the results.

====================== ========================================= ==========
Case                   RTL before the fixes                      This RTL
====================== ========================================= ==========
``long_mix``           fails, ``rx0: tready fell while the port  pass
                       and the core were out of reset`` at
                       189.3 us
``step_in_flight``     fails, ``STEP_DISCARDS`` 10 against 11,   pass
                       then ``RELEASED`` one short and F
                       missing at the drain
``late_beside_root``   fails, root release latency of 12, 12,    pass
                       10 and 9 core cycles in four rounds,
                       limit 8
``due_in_queue``       passes                                    pass
====================== ========================================= ==========

The bench gave ``SIGNOFF FAIL`` on the copy, with the workload, latency
and window runs failing and the other nine passing, and 19 of 19 on this
RTL.

S9 is a change of the specification alone, and the RTL behaves the same
in ``due_in_queue`` before and after the fixes. With the order of the
previous specification, in which F must come before R, the case fails on
both, in the round on channel 3 (``msg_out: channel 3 message differs
from frame 78``): R fell due and was released while F still waited in the
insert queue. With the order free it passes on both. The bound of 133 ns
on that wait is not measured (section 8).

8.3 Planted faults
------------------

Two faults of the replace were planted in copies of the RTL under
``build/`` and the workload run was played on each with a raised error
limit (seed 1). The following table gives the first error of each. Both
faults passed the sign-off bench before the heap change's own loads joined
the workload run.

=================================== ============================================
RTL                                 Result
=================================== ============================================
no replace (a pending removal and   fails in ``sustained_not_due``, rx0 tready
the held insert made one after the  falls at 143.7 us, 941 errors
other)
replace keeps the old tail when the fails in ``sustained_messages``, the hub
new entry rests on the last node    message of frame 3169 differs on channel 7
                                    at 161.9 us, 241 errors
=================================== ============================================

The faults of the review findings are the RTL before the fixes, and their
results are given in section 8.2.

9. Heap Unit Run
================

``make heap-unit`` builds ``tb/heap_ctrl_tb.sv`` with ``heap_ctrl``, its
register-file wrapper and the macro model in Verilator, and runs 200,000
random operations (``HEAP_UNIT_ROUNDS``) from the seed ``HEAP_UNIT_SEED``.
The fill wanders between empty and all 128 slots. Inserts, removals and
replaces are drawn with distinct keys and slots, keys within 2^22 of a base
that crosses the wrap of bit 23, and one operation in 1,000 is followed by a
clear 0 to 8 cycles into it. Before every operation the run checks the
count and that the root is the reference queue's front, and at the end that
``max_op`` is at most 8. It prints ``HEAP-UNIT PASS`` or ``HEAP-UNIT FAIL``,
and the target also fails when the testbench does not build or prints no
verdict. ``HEAP_UNIT_RTL`` names another copy of ``heap_ctrl.sv``.

The following table gives its results.

================================================ ============================================
RTL                                              Result
================================================ ============================================
this branch, seeds 1, 2 and 3                    pass, about 75,000 inserts, 61,000
                                                 removals, 64,000 replaces and 190 clears
                                                 each, longest operation 8 cycles
replace keeps the old tail when the new entry    fail, 22,251 errors, the first at 4.03 us
rests on the last node                           (root 1b847f/62, expected 1bb009/101)
clear leaves the tail read pipeline running      pass, see below
================================================ ============================================

A clear empties the heap, so the next operation is an insert without a
sift, and the earliest removal after it starts its sift three cycles after
the clear, when no tail read of the abandoned operation is left. The
emptied tail pipeline is therefore a precaution that no input can show.

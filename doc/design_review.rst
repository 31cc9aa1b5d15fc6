===============================
ACF Stream Bridge Design Review
===============================

The plan was reviewed twice against the bridge requirements by working
concrete cases through it. The first review (R1 to R16) covered ordinary
operation, limits, errors and mode changes, and budgets. The second review
(S1 to S5) covered resets, stalls, time steps and handshakes. S6 was found
by the overload run of the verification plan after release 1.0, and the
fix changes the heap and release path. That change and the padding rule of
the receive length check were reviewed in the same way, which gave S7 to
S11. The move of the transmit memories to the north-east corner
(specification, section 5.2) was reviewed in the same way, which gave S12
and S13. Each finding below gives the failing case, its severity, the fix that
the design now has, and the test or run that covers it.

1. Findings
===========

The following table lists every finding.

===== ================================== ======== ============================== ==================================
ID    Failing case                       Severity Fix                            Covered by
===== ================================== ======== ============================== ==================================
R1    A 64-byte CAN FD message reached   serious  Cut-through grant on the first testbench run ``latency``
      ``msg_out_`` about 14 cycles after          word once credits cover the    (FIGURE release_latency_cycles)
      gPTP passed its presentation                whole message, release reads
      time when the arbiter granted               first on the banks, root rows
      whole messages only.                        prefetched.
R2    A linear-probe table of 64         serious  12-bit tags in flip-flops      testbench run ``lookup``
      entries placed all 64 random IDs            compared in one cycle,
      within 8 probes in no trial.                candidates confirmed from
                                                  u_rx_id_mem, a ninth ID on one
                                                  tag refused.
R3    With Ethernet and VLAN headers a   serious  AXI4-Stream carries the        testbench run ``frames``
      128-byte ACF payload became a               AVTPDU alone, ACF from byte
      170-byte frame that overran its             24, longer frames discarded
      slot.                                       and counted.
R4    A second message starting mid-row  serious  Read-modify-write merge of the testbench run ``transmit``
      overwrote the first message's               partial row in tx_packer.
      bytes, because the assembly
      macro has no write mask.
R5    Transmit stream ID, transit time   serious  tx_stream_table in flip-flops, first synthesis, cell count by
      and timeout had no storage.                 in the unit list and the cell  unit in runs/
                                                  plan.
R6    A slow LIN channel filled its      serious  A message is written only if   testbench run ``egress``
      queue and stopped release on                its queue has room for all of
      every channel.                              it, else dropped and counted.
R7    With release stalled, a frame at   serious  Admission and overdue limits   testbench run ``window``
      +2^22 ns was admitted while                 at 2^22 - 2^12 ns, discards
      overdue discard lagged, so the              ahead of inserts and
      key span passed 2^23 and stale              independent of egress.
      frames sorted ahead.
R8    A toggle handshake on AHB gave a   serious  Four-phase level handshake,    testbench run ``ahb_resets``
      phantom access after                        peer reset ignored, ERROR for
      ``rst_ahb_n`` alone and lost or             an access cut by a core
      repeated one after ``rst_core_n``           reset, no clear on read.
      alone.
R9    After ``rst_core_n`` alone the     serious  Two link levels per credit     testbench run ``links``
      bridge regranted its whole                  link, credits cleared and
      ingress buffer while the hub                regranted on the peer's level.
      still held old credits.
R10   A message arriving as its frame    serious  Draining flag per stream,      testbench run ``transmit``
      closed overwrote row 0 before it            timeout checks in the same
      was copied, and a timeout check             read-modify-write pipeline
      and a message update a cycle                with same-stream bypass.
      apart lost one write.
R11   The first outline started at 58%   serious  Core sized from the first      trial placement, utilization and
      by its own figures and 66% with             synthesis with scan flops.     overflow in runs/
      scan flops and the stream table.
R12   The three bands needed 224 um of   serious  Floorplan drawn from the data  trial placement and global route,
      width in a 219 um core.                     flow, bands from measured      layout picture in runs/
                                                  area, channels from pin
                                                  counts.
R13   An RVT tree measures 360 to        serious  LVT clock buffers and flops,   own script, insertion delay per
      380 ps, and late offsets on top             250 ps base tree, early        domain at SS
      reach 530 ps against 350.                   offsets by preference.
R14   Hold buffers for 1,114 SRAM        serious  Hold budget split, SRAMs       own script, hold-buffer area
      inputs and the scan flops came to           clocked early, HB delay cells  share after routing
      8.5 to 10% of cell area.                    allowed, chains ordered by
                                                  leaf clock net.
R15   Two frames of one stream with      minor    The order of equal keys is     testbench run ``window``
      equal presentation time can come            free in the interface
      out in either order.                        specification.
R16   Macro area and bank pins were      minor    Corrected in the plan.         none needed
      misstated.
S1    A core reset cut a transmit frame  serious  The transmit side finishes the testbench run ``resets``
      in mid-packet, and the MAC joined           started frame from FIFO
      its words to the next frame.                storage, then flushes, and the
                                                  core side stays closed until
                                                  the flush is acknowledged.
S2    One stalled transmit port stopped  serious  A port with no FIFO room for   testbench run ``transmit``
      the other, because messages                 ``TX_STALL_LIMIT`` core cycles
      queued behind a draining stream             is stalled, and its frames are
      of the stalled port.                        discarded and counted.
S3    With every input registered at the serious  Transmit ``tready`` and the    testbench runs ``transmit`` and
      pin, a transmit output could not            AHB address-phase inputs feed  ``ahb_resets`` (backpressure and
      react to ``tready`` and an AHB              next-state logic directly.     wait states)
      slave could not lower
      ``hreadyout`` in time.
S4    A step of gPTP time put a queued   serious  A step of more than 1,024 ns,  testbench run ``window``
      frame 9 ms overdue outside the              or any step back, discards and
      24-bit key range, and it was                counts every queued frame.
      released 16.8 ms late.
S5    An asynchronous reset assertion    serious  The reset synchronizer retimes testbench run ``resets``, and the
      reached synchronous reset logic             assertion through two plain    four-state simulation
      near a clock edge and reset only            flip-flops, so every register
      part of the state.                          sees it on a clock edge.
S6    Both ports receiving 24-byte       serious  A due frame ahead of the root  testbench run ``workload``
      frames due on arrival with 100              leaves from the holding        (overload loads, verification
      queued dropped ``rx1_tready`` at            register without entering the  plan, section 8.1)
      core cycle 4,700: each frame cost           heap, a removal that meets a
      an insert and a removal (15                 held insert is one replace,
      cycles) against 8.64 between                and a step clears the heap in
      frames, and the insert queue was            one cycle and frees the queued
      sized for 11.5. A backward step             slots together.
      with 60 queued dropped both ports
      while the heap drained one
      removal at a time.
S7    Twenty 120-byte frames of eight    serious  A due held frame is inserted   testbench run ``workload``, case
      messages fell due during a burst            alone while the unpacker is    ``long_mix``
      of 24-byte frames on both ports.            busy, becomes the root and is
      A due held frame waited for the             released from there when the
      unpacker, two frames were served            unpacker is free. Receive path
      every 26 cycles against two                 budget and release path
      arriving every 17.3, and both               decisions rewritten.
      ``tready`` fell.
S8    Frame K, 2 ms ahead, was accepted  serious  The held frame is checked      testbench run ``window``, case
      across a 5 ms step back and kept            against the window in every    ``step_in_flight``
      its old-time key. A frame F,                cycle. One more than W ahead
      1.5 ms late, sorted behind K and            is dropped and counted in
      was released 16.8 ms late.                  STEP_DISCARDS, one more than W
                                                  late in OVERDUE. The interface
                                                  specification says which
                                                  frames around a step are
                                                  discarded.
S9    A frame that fell due while four   serious  The order is free between a    testbench run ``latency``, case
      frames waited ahead of it in the            frame whose presentation time  ``due_in_queue`` (order free)
      insert queue was released after a           passes before it is queued and
      root with a later key.                      any other due frame. A frame
                                                  is queued at most 133 ns after
                                                  its last word (derived in the
                                                  receive path specification).
S10   A frame more than W late reached   minor    A held frame outside the       testbench run ``latency``, case
      the holding register ahead of a             window is never the front, so  ``late_beside_root``
      due root and took the front for             the root keeps the unpacker.
      2 cycles, so the root's release
      latency was 10 cycles.
S11   The frame writer text bounded the  minor    Rewritten after S7: the queue  testbench run ``workload``, case
      waiting frames at two, which was            absorbs short waits only, and  ``long_mix`` (no ``tready``
      false in the case of S7.                    the longest wait is derived.   fall)
S12   In the corner, the stream state    serious  One more M7 pair, centred on   static power-grid analysis of run
      memory lay 1.9 um east of the               the state memory (power grid   024's grid database (run 024
      last M7 pair, so its M6 straps              script). The same analysis     record) and the sign-off's ``ir``
      were fed from one end: 21.8 mV              reads 6.2 mV.                  check
      static drop with 6 mW on it,
      over the 21 mV allowed.
S13   ``msg_in_keep``, which the block   minor    The integration notes give     none; the floorplan check holds
      does not use, was placed 29 um              the span of each hub pin       the edge and half of every pin,
      from the other ``msg_in_`` pins,            group, ``msg_in_keep`` apart.  not the spans
      so one published span hid a gap.
===== ================================== ======== ============================== ==================================

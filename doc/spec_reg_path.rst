==========================
Register Group (reg_path)
==========================

1. Design
=========

The register group connects the AHB-Lite slave port on ``clk_ahb`` to the
configuration bus of the core domain. It has three units, each in its own
file. ``ahb_regs`` runs the AHB-Lite protocol and holds every port register
of the slave. ``reg_crossing`` carries one access at a time to ``clk`` and
its answer back, with a four-phase level handshake. ``cfg_decode`` decodes
the access in the core domain, passes it to the group that owns the
address, and serves the global registers and the 20 event counters itself.

An access moves through the group as follows. The address phase is checked
in ``ahb_regs``, and an access that is refused there gets its ERROR response
without touching the core. A valid access is placed in the held request
registers of the crossing and the request level is raised. The core side
sees the level through a two-flop synchronizer, takes the held request into
the configuration bus registers and decodes it. The answer (read data and
error bit) is placed in the held answer registers and the acknowledge level
is raised. The AHB side sees the acknowledge, takes the answer into
``ahb_hrdata`` and ``ahb_hresp``, completes the transfer and lowers the
request. The core side then lowers the acknowledge, and the crossing is free
again when the AHB side sees it low.

The instance names are ``u_ahb_regs``, ``u_reg_crossing`` and
``u_cfg_decode`` inside ``u_reg``.

2. Ports
========

The following table gives the ports of ``reg_path``. The AHB ports keep the
names of the top-level pins. Every core-domain input comes from a register
of another group, and every output is driven by a register.

==================== ===== ===== ========= ===========================================
Port                 Dir   Width Clock     Description
==================== ===== ===== ========= ===========================================
clk_ahb              in    1               AHB clock
rst_ahb_n            in    1     clk_ahb   synchronized AHB reset, active low
ahb_hsel             in    1     clk_ahb   slave select
ahb_haddr            in    16    clk_ahb   byte address
ahb_htrans           in    2     clk_ahb   transfer type
ahb_hwrite           in    1     clk_ahb   write
ahb_hsize            in    3     clk_ahb   transfer size
ahb_hwdata           in    32    clk_ahb   write data
ahb_hready           in    1     clk_ahb   previous transfer complete
ahb_hrdata           out   32    clk_ahb   read data
ahb_hreadyout        out   1     clk_ahb   transfer done
ahb_hresp            out   1     clk_ahb   0 OKAY, 1 ERROR
clk                  in    1               core clock
rst_n                in    1     clk       synchronized core reset, active low
test_enable          in    1     clk       forces the counter clock gates open
cfg_write            out   1     clk       write, held with the request
cfg_addr             out   16    clk       byte address, held with the request
cfg_wdata            out   32    clk       write data, held with the request
rx_cfg_req           out   1     clk       request pulse to rx_path
rx_cfg_done          in    1     clk       answer pulse from rx_path
rx_cfg_error         in    1     clk       error, valid with rx_cfg_done
rx_cfg_rdata         in    32    clk       read data, valid with rx_cfg_done
release_cfg_req      out   1     clk       request pulse to release_path
release_cfg_done     in    1     clk       answer pulse from release_path
release_cfg_error    in    1     clk       error, valid with release_cfg_done
release_cfg_rdata    in    32    clk       read data, valid with release_cfg_done
tx_cfg_req           out   1     clk       request pulse to tx_path
tx_cfg_done          in    1     clk       answer pulse from tx_path
tx_cfg_error         in    1     clk       error, valid with tx_cfg_done
tx_cfg_rdata         in    32    clk       read data, valid with tx_cfg_done
rx_events            in    8     clk       counter pulses 0 to 7
release_events       in    5     clk       counter pulses 8 to 12
tx_events            in    7     clk       counter pulses 13 to 19
heap_count           in    8     clk       STATUS bits 7 to 0
heap_max_op          in    4     clk       HEAP_MAX_OP bits 3 to 0
msg_in_hub_up_sync   in    1     clk       STATUS bit 8
msg_out_hub_up_sync  in    1     clk       STATUS bit 9
tx_stalled           in    2     clk       STATUS bits 11 and 10
tx_stall_limit       out   24    clk       TX_STALL_LIMIT register
==================== ===== ===== ========= ===========================================

3. AHB slave (ahb_regs)
=======================

3.1 Address phase
-----------------

An address phase is taken when ``ahb_hsel``, ``ahb_hready`` and the slave's
own ``ahb_hreadyout`` are high and ``ahb_htrans`` is NONSEQ or SEQ. SEQ is
treated as a single access, because every register is a separate word. The
address-phase inputs feed the next state directly, since a wait state must
already be on ``ahb_hreadyout`` in the first data-phase cycle. This is the
exception to the registered boundary that the interface allows, and the
2.0 ns input budget leaves about 1.9 ns for the check.

The following table gives the checks made in the address phase. A transfer
that fails one of them gets the two-cycle ERROR response at once and never
reaches the core.

============================================== =================================
Check                                          Reason
============================================== =================================
``ahb_hsize`` is 2                             only 32-bit transfers are valid
``ahb_haddr[1:0]`` is 0                        registers are word aligned
address inside a region of section 5.1         unmapped address
core seen out of reset (``core_up``)           no access while the core is in
                                               reset
============================================== =================================

Holes inside a region, and accesses that a group refuses, are decided in the
core domain and get their ERROR response after the wait states of the
crossing.

3.2 Data phase
--------------

The data phase is a state machine of eight states. ``ahb_hreadyout`` and
``ahb_hresp`` are registers decoded from the next state, so both come
straight from flops. The following table gives the states.

============ ============= ========= =========================================
State        hreadyout     hresp     Meaning
============ ============= ========= =========================================
IDLE         1             0         no data phase, or zero-wait OKAY for
                                     IDLE, BUSY or an unselected cycle
WRITE_DATA   0             0         first cycle of a write, ``ahb_hwdata``
                                     enters its port register
LAUNCH       0             0         waits until the crossing is free
CROSSING     0             0         request raised, waits for the
                                     acknowledge
RESPOND      0             answer    the core's error bit is in
                                     ``ahb_hresp``
DONE         1             0         OKAY, ``ahb_hrdata`` valid for a read
ERROR_FIRST  0             1         first ERROR cycle
ERROR_SECOND 1             1         second ERROR cycle
============ ============= ========= =========================================

``ahb_hwdata`` is registered every cycle with no logic in front of the flop.
The master holds it through the wait states, so the port register holds the
write data from the second data-phase cycle on, and a write starts the
crossing one cycle after a read would. RESPOND takes the error bit of the
held answer through one select into ``ahb_hresp``, so an error answer is the
first ERROR cycle and an OKAY answer costs one wait state. If the core is
seen in reset while an access waits in LAUNCH or CROSSING, the access goes
to ERROR_FIRST.

``ahb_hrdata`` is loaded from the held answer at the end of CROSSING in
every read that crosses to the core, OKAY or ERROR, and is defined only in
the cycle that completes a read with OKAY. During ``rst_ahb_n`` the outputs
are ``ahb_hreadyout`` high and ``ahb_hresp`` OKAY, and address phases are
ignored.

4. Handshake crossing (reg_crossing)
====================================

4.1 Signals
-----------

Four single-bit levels cross, each through ``sync_bit``. Every other signal
is held data, sampled only in a cycle that follows from one of these
synchronizers. The following table lists the crossings.

========================== ========== ========== ===============================
Signal (instance)          From       To         Scheme
========================== ========== ========== ===============================
request (u_request_sync)   clk_ahb    clk        synchronizer
acknowledge                clk        clk_ahb    synchronizer
(u_acknowledge_sync)
rst_ahb_n (u_ahb_up_sync)  clk_ahb    clk        synchronizer
rst_n (u_core_up_sync)     clk        clk_ahb    synchronizer
held_write, held_addr,     clk_ahb    clk        qualified, taken into
held_wdata                                       ``cfg_write``, ``cfg_addr``,
                                                 ``cfg_wdata`` on
                                                 ``core_start``
acknowledge_error,         clk        clk_ahb    qualified, taken into
acknowledge_rdata                                ``ahb_hresp`` and
                                                 ``ahb_hrdata`` on
                                                 ``access_done``
========================== ========== ========== ===============================

The held request (49 bits) is loaded when the request is raised and does
not change until the AHB side starts the next access, which needs the
acknowledge seen low. The held answer (33 bits) is loaded in every busy
cycle of the core side, so it holds the answer from the cycle of
``core_done`` on and does not change until the core takes the next request.
Neither has a reset, because a reset of its own domain must not change it
under a peer that may be sampling it. Each held bit reaches a single
destination flop through one select, and the path is bounded by the 1.0 ns
crossing limit.

4.2 Sequence
------------

The following table gives the four phases of one access.

===== ======================== ================================================
Phase Side                     Action
===== ======================== ================================================
1     AHB                      load the held request, raise ``request``
2     core                     on ``request`` seen high, ``core_start``: take
                               the held request, then raise ``acknowledge``
                               with the held answer after ``core_done``
3     AHB                      on ``acknowledge`` seen high, take the answer,
                               lower ``request``
4     core                     on ``request`` seen low, lower ``acknowledge``
===== ======================== ================================================

The AHB side starts an access only when its request is low, the
acknowledge is seen low and the core is seen out of reset
(``crossing_free``). The core side takes a request only when it is idle,
its acknowledge is low and the AHB side is seen out of reset.

4.3 Resets
----------

Each side ignores the other while the peer's synchronized reset is active.
The following rules make each reset alone safe after any number of earlier
accesses, because levels carry no parity.

* The AHB side drops ``request`` as soon as it sees the core in reset, and
  the access ends with ERROR. A new request waits for ``core_up``, so the
  core never finds a request left from before its reset.
* An AHB reset clears ``request``. The core stops looking at the request as
  soon as it sees ``rst_ahb_n`` low, and ``rst_ahb_n`` falls one AHB cycle
  before ``request`` does.
* If the AHB side goes into reset, or its request falls, while the core is
  busy, the access runs to its answer but a discard flag suppresses the
  acknowledge. Without it, a group answer that outlasts the AHB reset (the
  timeout case, up to 284 ns) would acknowledge the first access made after
  the reset, which would then complete with the answer of the old one and
  never run.
* An acknowledge is dropped when the request is seen low or the AHB side is
  seen in reset.

The 100 ns minimum reset pulse covers both directions. After a core reset
starts, the AHB side sees it within 3 AHB cycles plus the 1.0 ns path bound
(13 ns) and drops the request, and the core sees that low within 3 core
cycles (3.4 ns). After an AHB reset starts, the core sees it within 3 core
cycles plus 1.0 ns (4.4 ns). Both are far inside the 100 ns for which the
reset stays low.

4.4 Timing of an access
-----------------------

A local register access takes 4 to 5 core cycles on the core side: 2 or 3
for the request synchronizer, one for ``core_start`` and one for DECODE. A
group access adds one cycle for the request pulse and the group's own answer
time L (1 to 64 cycles). The AHB side adds 2 or 3 cycles for the acknowledge
synchronizer and the RESPOND cycle. The following table gives the figures
measured in simulation at 900 MHz and 250 MHz, counted in AHB cycles from
the address phase to the cycle in which ``ahb_hreadyout`` is high.

==================================== =================
Access                               AHB cycles
==================================== =================
local register read, OKAY            6 to 8
local register write, OKAY           7 to 8
address-phase ERROR                  2
group access                         local figure plus
                                     (L + 1) core cycles
==================================== =================

The release phase overlaps the end of the transfer. A following access
waits in LAUNCH until the acknowledge is seen low.

5. Core decode (cfg_decode)
===========================

5.1 Regions
-----------

The following table gives the regions of the configuration bus.

================= ============== ==============================================
Address           Owner          Request
================= ============== ==============================================
0x0000 to 0x00FF  cfg_decode     served locally in DECODE
0x0100 to 0x01FF  release_path   ``release_cfg_req``
0x1000 to 0x1FFF  rx_path        ``rx_cfg_req``
0x2000 to 0x3FFF  tx_path        ``tx_cfg_req``
other             none           ERROR (not reached, refused in ahb_regs)
================= ============== ==============================================

5.2 Request sequence
--------------------

The decode has three states. In IDLE, ``core_start`` loads ``cfg_write``,
``cfg_addr`` and ``cfg_wdata`` from the held request. In DECODE the region
is decoded from these registers. A local access is answered in the same
cycle. A group access sets the group's request flop, so ``*_cfg_req`` is a
one-cycle pulse in the first WAIT cycle with the bus registers stable. In
WAIT the answer of the pending group is passed to the crossing with its
error and read data. The pending flags are one-hot, so the answer is an
AND-OR of the three groups. An answer from a group that is not pending is
ignored.

A group that has not answered after 256 core cycles in WAIT is given up and
the access ends with ERROR. The limit is four times the 64 cycles that a
group may take, so it never cuts a working group. It is a safety net and
leaves the group's own state untouched.

5.3 Global registers
--------------------

The following table gives the registers served by ``cfg_decode``. Offsets
from 0x10 to 0x3C and from 0x90 to 0xFC answer ERROR. Writes to read-only
registers are ignored with OKAY.

=========== ================ ==== ========== ===================================
Address     Name             Type Reset      Source
=========== ================ ==== ========== ===================================
0x0000      ID               RO   0x17220A01 ``ID_VALUE``
0x0004      STATUS           RO   0          ``tx_stalled``,
                                             ``msg_out_hub_up_sync``,
                                             ``msg_in_hub_up_sync``,
                                             ``heap_count``
0x0008      HEAP_MAX_OP      RO   0          ``heap_max_op``
0x000C      TX_STALL_LIMIT   RW   0x00FFFF   register, bits 23 to 0
0x0040+4i   counter i        RO   0          counter i, i from 0 to 19
=========== ================ ==== ========== ===================================

The status inputs are sampled in the DECODE cycle. A write of
TX_STALL_LIMIT applies to ``tx_stall_limit`` from the cycle after DECODE.

5.4 Counters
------------

Each counter is 16 bits and stops at 0xFFFF. The event pulses of the groups
are registered once on entry, because they come from every part of the die
and drive clock-gate enables. Each counter has its own ``clock_gate``,
enabled by its registered event while it is below 0xFFFF, or by the core
reset (the synchronous clear needs a clock edge). The 320 counter flops
therefore clock only when they count, and need no enable select. A count
appears in the register two cycles after the event pulse.

6. Ordering
===========

The following table gives the outcome wherever two requests meet.

=================================================== ===========================
Case                                                Outcome
=================================================== ===========================
AHB reset before the core has seen the request      the access never runs
AHB reset after the core has taken the request      the access runs to its
                                                    answer, which is discarded
access in the first cycle after the AHB reset ends  served normally
core reset while an access waits or crosses         ERROR. A write may or may
                                                    not have reached its
                                                    register, which the reset
                                                    clears in any case
core reset after the acknowledge was raised         OKAY or ERROR. OKAY only
                                                    if the access has run
access while the core is seen in reset              two-cycle ERROR, never
                                                    reaches the core
read of a counter in the cycle of an event          the value before or after
group answer after the 256-cycle limit              ignored, the access has
                                                    ended with ERROR
=================================================== ===========================

7. Size and timing
==================

The following table gives the cell count and the worst setup slack from the
quick synthesis script (ASAP7 LVT, SS corner, ideal clocks, no wires). The
core paths are timed at 1,111 ps. ``ahb_regs`` is timed at 2,000 ps, the
part of the 4 ns AHB cycle left after the 2.0 ns input budget. The figures
rest on an ideal clock and no wire load, so they are estimates.

============== ===== =========== ===========================================
Unit           Cells Slack (ps)  Worst path
============== ===== =========== ===========================================
reg_path       2,459 351         ``core_start`` load enable, fanout 100
cfg_decode     2,151 405         address decode into the TX_STALL_LIMIT
                                 load enable, fanout 48
reg_crossing   113   929         request synchronizer into ``busy``
ahb_regs       187   1,488       address-phase check into the state
============== ===== =========== ===========================================

The worst path of the group is the load enable of the 49 configuration bus
flops, and that of ``cfg_decode`` alone is the TX_STALL_LIMIT load enable.
The synthesis script leaves both unbuffered, and placement repair buffers
them.

===================================
ACF Stream Bridge Integration Notes
===================================

The bridge is delivered as one hardened block, ``acf_bridge``, placed flat
with its nine SRAMs inside. This document gives what the chip needs to
know to place, clock, reset and time it. Ports and registers are in the
interface specification.

1. Views
========

The following table lists the hand-off views. ``make views`` writes those
that come from the layout into ``build/flow/views/`` (``views/`` below),
each in an OpenROAD session of its own, and ``make own-clock`` writes the
offset table under ``build/``. Nothing below stands for a signed-off block
until the README says so.

=========================== ================================================ ==================
View                        Source                                           Written by
=========================== ================================================ ==================
RTL                         ``rtl/``, ``rtl/lib/``                           committed
constraints, functional     ``constraints/acf_bridge_func.sdc``              committed
constraints, scan shift     ``constraints/acf_bridge_scan.sdc``              committed
macro behavioural models    ``sram/``                                        committed
GDS                         ``build/flow/6_final.gds``                       ``make final``
abstract LEF                ``views/acf_bridge.lef``                         ``make views``
SS and FF Liberty           ``views/acf_bridge_ss.lib``, ``_ff.lib``         ``make views``
netlist                     ``views/acf_bridge.v``                           ``make views``
SPEF                        ``build/flow/6_final.spef``                      ``make final``
SDC per mode, as read       ``views/acf_bridge_func.sdc``, ``_scan.sdc``     ``make views``
scheduled offsets           ``constraints/clock_offsets.csv``                committed
offset hand-off table       ``checks/clock/clock_offsets_handoff.csv``       ``make own-clock``
=========================== ================================================ ==================

Each timing model is written with one corner loaded, because with both
loaded the fast model takes the slow corner's clock-to-output. The models are
written from the functional SDC with its input drive left out, because
``write_timing_model`` counts the driving cell into every arc. The abstract
blocks M1 to M7 over the whole outline, with the supply straps on M7 as
pins (0.544 um wide, VDD and VSS each every 10.8 um), so the chip routes
over the block on M8 and M9 and joins every M7 strap from M8.

2. Clocks and resets
====================

The five clocks are asynchronous to each other. Each must run while its
reset is low, because every register but those of the reset synchronizers
resets synchronously. Each reset must stay low for at least 100 ns, and the
resets may be asserted and released in any order. The block raises
``msg_in_bridge_up`` and ``msg_out_bridge_up`` once the core has left reset,
and the hub must restart each credit link from those levels as the
interface specification says.

One instance runs on a scheduled clock offset. The chip must leave the
block's tree as it is, because the offset is built into it.

============================================ ========= ==============================================
Instance                                     Offset    Reason
============================================ ========= ==============================================
``u_release.u_heap_ctrl.u_heap_mem.u_macro`` -90 ps    heap sift loop, read data to the heap
                                                       controller's registers
============================================ ========= ==============================================

On the final layout of run 012, with extracted parasitics at SS, the
macro's clock arrives at 236.3 ps, against 401.7 ps at the latest register
of clk_core, and its paths keep +21.2 ps of setup and +82.0 ps of hold
(``make own-clock``).

The clock ports take an input driven by ``BUFx4_ASAP7_75t_R`` in the block's
timing, and the port budgets count from the mean clock arrival at the
block's registers. The chip's clock tree must meet each port clock at the
block's pin with the latency that the SDC's budgets assume.

3. Pins and budgets
===================

The receive and transmit ports and their clocks and resets are on the west
edge, the hub ports on the east edge (``msg_in_`` on the north half,
``msg_out_`` on the south half), AHB and gPTP time on the north edge,
``clk_core`` and ``rst_core_n`` at the middle of the south edge, and the scan
and test ports on the south edge east of the frame banks. The following table gives the budgets that the chip
must meet outside the block.

=========================== ============== =================================
Ports                       Clock          Delay outside the block
=========================== ============== =================================
``rx0_``, ``rx1_``          clk_rx0/1      2.9 ns
``tx0_``, ``tx1_``          clk_tx         2.9 ns
``msg_in_``, ``msg_out_``   clk_core       0.5 ns
``ahb_``                    clk_ahb        2.0 ns
``gptp_time``               clk_core       0.61 ns (input)
``scan_``, ``test_mode``    chain clock    40% of the period, 4.0 ns in
                                           scan shift
=========================== ============== =================================

Every port that is timed against ``clk_core`` is registered at the pin. The
transmit ``tready`` inputs and the AHB address-phase inputs feed logic
before their registers, as the design specification explains.

4. Test
=======

Scan shift runs at 100 MHz on every clock with ``scan_en`` and
``test_mode`` high. The twelve chains run from ``scan_in[i]`` to
``scan_out[i]``: eight on clk_core and one each on clk_rx0, clk_rx1, clk_tx
and clk_ahb, so no chain crosses a domain. ASAP7's scan flip-flops have an
inverting output, so a chain of odd length inverts the shifted data. The
reset synchronizers' asynchronous flip-flops are on no chain.

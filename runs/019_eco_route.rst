=============================================
Run 019: routing only what a repair changes
=============================================

Run 019 rebuilds release 1.0 from a clean clone at commit 12d22bb and
tries, on its routed database, an ECO stage that routes only the nets that
its repair changed. The ECO stage and each repair round of release 1.0
take up every signal wire and route the block again: three detailed routes
after the first, about three of the 6.4 hours of a pass, and every new
route moves clk_core skew by 1 to 2 ps. The same databases also served a
probe of the RTL comparison (section 4).

1. Rebuild
==========

``make final`` ran in a clean clone of commit 12d22bb with an empty build
folder, at the pinned thread counts and beside other runs, and was stopped
by its process id once detailed routing had ended. Every database up to
detailed routing is MD5-equal to run 018's, as the following table gives.

=================== ============ ============
Database            Run 019 MD5  Stage time
=================== ============ ============
1_synth.v           58fe21e35efa about 180 s
2_1_scan.odb        b8aecb499ce7 32 s
2_2_floorplan.odb   73b3c70f574b 31 s
2_3_pdn.odb         186806d34908 117 s
3_1_global.odb      3e566b2c8eb3 1148 s
3_place.odb         8cb6dc7e52c0 1078 s
4_cts.odb           ea354ba03ed7 837 s
5_1_grt.odb         73c46d4ade22 1638 s
5_2_route.odb       9bb985c1d4b5 3718 s
=================== ============ ============

2. The ECO stage on the routed database
========================================

The new stage (flow/scripts/eco.tcl with flow/scripts/eco_route.tcl)
repairs as before on the extracted routes, then legalizes only the new,
resized and moved cells, with every other cell locked. It takes a
snapshot of each net's pins (cell, footprint, place and orientation)
before the repair and takes up the wires of the nets whose snapshot
changed. A threshold swap keeps the footprint, since the twins share every
pin and obstruction shape, so it changes no net. The global router's
guides of every net are written from the database after the incremental
round, every guide is cleared, and only the nets to route get theirs back
(read_guides), because the detailed router routes every net that has a
guide and lays new wires beside the kept ones of such a net (run 015).
A stop on DRT-1231 takes up the wires around that pin's cell and routes
again. After the route, the stage counts the kept wires whose entries or
shapes changed.

The repair on the routed database of run 018 starts from the figures of
run 014's ECO stage, which had the same database::

  Routed layout, extracted
    slew violations 820, capacitance violations 0
    ss   setup WNS     -44.9 TNS      -2028.4   hold WNS      -1.7 TNS         -1.7
    ff   setup WNS     225.0 TNS          0.0   hold WNS     -24.0 TNS       -862.3

It inserted 378 buffers and resized 275 cells for slew, resized 250 for
setup (242 of them threshold swaps) and added the hold buffers, 1,719
changed cells in all.

The first attempt also took up the nets of every cell within 1 um and one
row of a changed cell, 27,610 nets. The first pass of the router then
stood at 1,304,154 violations from 30% and 2,130,874 at 60%, against
22,378 at 60% in a full route of the same block, and it was stopped.

The second attempt took up only the 3,533 nets whose pins changed. Pin
access took 8 minutes, and the first pass ended at 20,751 violations in
8 minutes, against 50,195 for the full route. The second pass ended at
1,420 violations, and the third stopped::

  [ERROR DRT-1231] Pin u_tx.u_tx_fifo0.g_entry\[22\].entry\[1\]$_DFF_P_/SE does not have access point
  [ERROR DRT-1231] Pin u_release.g_channel\[5\].u_egress_queue.read_at\[3\]$_SDFFE_PN0P_/SI does not have access point

The error carries no pin name to Tcl, so the stage now reads the pins from
its own log. The third attempt started from the repaired database of the
second with the nets of every cell within 2 um and two rows of those two
pins added (3,727 nets). It passed the point of the stop (22,003, then
1,517 violations) and stopped in its third pass on another scan-enable
pin::

  [ERROR DRT-1231] Pin u_rx.u_rx_frame_writer.g_row\[1\].high_word\[51\]$_DFF_P_/SE does not have access point

The third attempt kept going on the same rule, as a trial script beside
the flow: after each stop, the nets of every cell within 2 um and two rows
of each named pin were added and the route started again from the
repaired database, five times in all (3,727 to 4,078 nets). The
following table gives each route; a pass is one optimization iteration of
the detailed router, counted from one.

===== ====== ============================================= ===================================
Route Nets   Violations after each pass                    End
===== ====== ============================================= ===================================
1     3,727  22,003; 1,517                                 DRT-1231 in pass 3 (high_word[51] SE)
2     3,823  23,165; 2,611                                 DRT-1231 in pass 3 (fifo0 entry[12] SE)
3     3,923  24,742; 3,831 ... 2,677 (pass 6), 2,630 (12)  DRT-1231 in pass 13 (id_lo[18] SE)
4     4,003  25,362; 4,168; 3,681 ... 2,934 (pass 16)       DRT-1231 in pass 17 (fifo0 entry[11] SE)
5     4,078  25,680 ... 3,243 (pass 17), 4,053 to 5,676    running in pass 28 when stopped
===== ====== ============================================= ===================================

The nets of the first four pins named (net14599, _002476_, net14514 and
net14598) are not among the nets taken up: in the repaired database
their cells are unchanged and their wires in place (read back with
openroad). So the router took up kept nets in its later passes and found
no access point on their pins.

After pass 12 of route 3, 2,630 violations stood, 988 of them shorts on
M2 and 300 end-of-line keep-outs on M2, against none at that point of a
full route. Each stop named new pins, and each route that passed the
stops stalled: the router cannot clear violations against wires that it
may not take up, and the pins beside those wires lose the access points
that its later passes need once they take up the nets there.

3. What the flow does now
=========================

Three attempts did not converge: with the neighbours' nets the first pass
rose to 2.1 million violations, with the changed nets alone the route
stopped on DRT-1231 in its third pass, and with the nets around each
stopped pin added the routes stopped on new pins or stalled at 2,600 to
5,700 violations. Each attempt also costs a pin access of 8 minutes and
passes of 4 to 8 minutes, so a failed one costs more than the full route
saves. The flow therefore keeps release 1.0's route after a repair
(flow/scripts/eco_route.tcl, commit c084524): every signal wire taken up
and the block routed again on the guides of the incremental global route.
The kept-wire route stays in the same file behind FLOW_ECO_KEEP_WIRES = 1
for later trials. What limits it is the router: kept wires are fixed
obstacles to it, while its repair passes need to move the wires beside a
new cell. A route that kept the clock nets alone, and took up every
signal wire, was not tried.

4. RTL comparison on this machine
=================================

A clean ``make signoff`` at commit 12d22bb on another machine of the same
kind reproduced every flow figure of the README and failed the RTL
comparison (the lines below; its files were not kept here), where runs
017 and 018 pass it on databases that are MD5-equal::

  FAIL  rtl          3 of 6 items passed, 3018 s
      fail outputs: 13 of 277 outputs differ from the RTL: msg_in_bridge_up, tx0_tkeep[0], ...
      fail registers: 2979 of 28379 registers' next states differ from the RTL: u_tx.u_tx_framer.event_flushed, ...
      fail macros: 5 of 1126 macro inputs differ from the RTL: u_tx.u_tx_packer.u_tx_state_mem.u_macro/waddr_in[0..3] and 1 more
      note: 81 registers of the RTL have no partner: u_tx.u_tx_ingress.credits_out[4..0] and 76 more
      note: 13 registers of the final netlist have no partner: u_tx.u_tx_fifo1.core_state[0], core_state[1], read_ptr[0..2] and 8 more

The same figures, to the register, are those of run 014's recorded
sign-off, and the comparison passed on run 014's files when it ran alone
afterwards (run 015 record). Every register that the failure names is
present under its RTL name in the synthesized netlist of run 019
(u_tx.u_tx_fifo1.core_state[0]$_SDFFE_PN0P_, read_ptr[0 to 4],
u_tx.u_tx_ingress.credits_out[0 to 5]).

The comparison was run four times here with ``--only rtl`` and 3 jobs, and
once with ``--only rtl,equiv`` and 2 jobs (equiv passed 6 of 6), on
run 019's floorplan database, whose netlist holds every register of the
final netlist (a scratch configuration naming that database as the final
one). The following table gives the runs.

====================== ========= ============== ================
Run                    patience  CPU            Result
====================== ========= ============== ================
free                   3         alone          PASS 7 of 7, 1,002 s
free                   1         alone          PASS 7 of 7, 983 s
half speed             3         one core with  PASS 7 of 7, 1,937 s
                                 a busy loop
half speed             1         one core with  PASS 7 of 7, 1,924 s
                                 a busy loop
beside equiv           3         -j 2, with     PASS 7 of 7, 840 s
                                 ``equiv``
====================== ========= ============== ================

Each pass proved 277 of 277 outputs, 28,451 of 28,463 next states and
1,126 of 1,126 macro inputs, and left 12 address bits of the register
path to 64 random runs of 20,000 cycles. Neither the check's time-out
setting, a machine at half speed nor a run beside another check brings
the failure back on this netlist. On the final databases of runs 017 and 018, which are equal, the
comparison has passed four times (both recorded sign-offs and both release
runs) and failed once, and on run 014's files it failed once and passed
once. The same files thus get both verdicts, which points at the check
itself. The failure has not been reproduced here, and no sign-off has run
on the present RTL, so no row stands in ``signoff/pending`` for it. The
next step is the whole sign-off on one final database, repeated, with the
check's folder of a failing run kept.

======================================================================
Run 026: release 1.1, port budgets read on the routed parasitics
======================================================================

Run 026 builds release 1.1 from an empty build folder, on one machine of
the usual kind (15 cores, 47 GB, 2.0 GHz), by ``make signoff
SIGNOFF_JOBS=8 SIGNOFF_FLAGS="--release --record"`` in a clean clone. It
started at commit 1b2e730, whose stage inputs are those of run 024 and of
the ECO stage's 15 ps hold margin (commit f91df85). While the detailed
route ran, the flow was mended (section 2, commit de7e31e), and make was
stopped by its process group within seconds of the route's end and
started again in the same clone at that commit, so that the ECO stage and
every later stage run on the mended flow. No other flow shared the
machine; the trials of section 2 ran beside the stages at one or two
threads.

1. Stages through the detailed route
====================================

The following table compares the stages with run 024's three builds,
from the stage reports (build/flow/reports/) and logs.

==================== ===================================== ======================== ========================
Stage                Figure                                Run 024                  Run 026
==================== ===================================== ======================== ========================
synthesis            cell area                             23,074.7 um2             23,074.7 um2
scan insertion       chains, flops per chain               12, 143 to 3,364         the same, chain by chain
                     time                                  41 s                     47 s
floorplan, grid      time                                  39 s, 167 s              39 s, 182 s
global placement     time                                  1,297 s                  1,312 s
placement            SS setup, FF hold                     +14.7 ps, -10.7 ps       +14.7 ps, -10.7 ps
                     cell area, utilization                18,315.8 um2, 58.0%      18,315.8 um2, 58.0%
                     time                                  1,319 s                  1,330 s
clock tree           SS setup, SS hold                     +15.7 ps, +25.3 ps       +15.7 ps, +25.3 ps
                     FF setup, FF hold                     +324.3 ps, +1.8 ps       +324.3 ps, +1.8 ps
                     cell area, utilization                20,022.1 um2, 61.8%      20,022.1 um2, 61.8%
                     heap memory offset, tree estimate     -83.4 ps                 -83.4 ps
                     time                                  1,454 s                  1,691 s [1]_
global route         overflow, wirelength                  0, 1,436,033 um          0, 1,436,033 um
                     SS setup, FF hold                     -13.2 ps, -10.1 ps       -13.2 ps, -10.1 ps
                     time                                  1,058 s                  1,274 s [1]_
detailed route       violations after pass 1, at the end   48,055, 0                48,055, 0
                     wirelength, vias                      1,197,521 um, 1,590,406  1,197,521 um, 1,590,406
                     time (12 threads)                     2,703 to 5,109 s         6,029 s [1]_
==================== ===================================== ======================== ========================

.. [1] with the trials of section 2 beside it, at one or two threads each

Times of run 024 are its third build's, on a machine of the same speed,
except where a range gives all three builds.

Every figure is equal to run 024's, the fourth build to repeat them. The
pin spans of each group on the placement (scripts/pin_spans.tcl on
3_place.odb) are those of runs/024/pin_spans.txt, line for line, and the
power grid database has 25 M7 straps on each rail from y = 2.151 to
174.969 um, with the pair over the stream state memory at x = 257.522 um
(VSS) and 258.138 um (VDD), as in run 024.

2. Port budget reference registers
==================================

The port budgets (constraints/acf_bridge_boundary.tcl) count each port's
delay from the clock arrival at one register, which the sign-off's
``at_mean_arrival`` picks when the SDC is read: the register whose
arrival is nearest the mean arrival of its clock at every loaded corner.
OpenSTA keeps that register, not its arrival, so the choice stands for
the whole session, while the arrival follows the parasitics read later.
flow/scripts/setup.tcl reads the SDC before any parasitics, so every
stage picked the register on clock arrivals without wires. The sign-off
reads its SDC after its own extraction, one corner at a time.

Trials on run 026's clock tree database (4_cts.odb), with the wires
estimated from placement, in sessions outside the flow:

============================ ============================================= =============== ===================
Session                      clk_core reference register                   its FF arrival, worst FF hold,
                                                                           early           gptp_time[57]
============================ ============================================= =============== ===================
SS and FF, SDC before the    u_tx.u_tx_fifo1.g_entry[0].entry[0]           263.86 ps       -9.63 ps
wires (as the flow was)
FF alone, SDC before the     u_tx.u_tx_fifo1.g_entry[0].entry[0]           263.86 ps       -9.63 ps
wires
FF alone, SDC after the      u_tx.u_tx_stream_table.g_stream[26].ctrl[17]  250.03 ps       -23.47 ps
wires (as the sign-off)
SS and FF, SDC after the     u_release.g_channel[6].u_egress_queue.        not read        -25.60 ps
wires (routed_setup.tcl)     g_entry[4].word[55]
============================ ============================================= =============== ===================

The register picked without wires stood 13.8 ps later at FF than the one
that the sign-off's procedure picks with them, so every input budgeted
on clk_core read 13.8 ps more FF hold in the flow than in the sign-off.
At SS it stood 22.0 ps later than the SS choice (late arrivals 428.35
against 406.34 ps), so every clk_core output read that much more SS
setup, and every input that much less. For clk_tx the two choices stood
8.0 ps apart at FF, for clk_ahb and clk_rx0 under 1 ps; clk_rx1 was not
read. This is the likely cause of run 025's sign-off hold miss on
gptp_time[22] (-0.4 ps), which the flow read 3.6 ps better on the routed
extraction. With both corners loaded and the SDC read after the wires,
the flow picks the register nearest the mean at both corners at once,
which read the same path 2.1 ps below the sign-off's one-corner choice
here, on the safe side.

Commit de7e31e adds flow/scripts/routed_setup.tcl, which every stage on
a routed layout (ECO, swap, repair rounds, slew, Vt, clock skew, final)
sources in place of setup.tcl: it holds setup.tcl's ``read_sdc`` back,
and its ``read_parasitics`` reads both corners' SPEF, then the SDC, then
the SPEF again, since a load that the SDC sets after the SPEF is timed
wrongly until the SPEF is read once more. Each stage writes the chosen
registers to its log (``routed_setup: port budget reference``). The
stages through the detailed route keep setup.tcl as it is, so their
digests and results stand; their port-path figures carry the offset
above, and the ECO stage's repair works on the corrected budgets.

The ECO stage's hold margin stays at 15 ps; it covers the hold that the
route takes after the repair (up to 6.8 ps in run 025) and the difference
between the flow's extraction and the sign-off's.

The same trials also read the XOR2x2 and XNOR2x2 cells at FF, for which
both corners' Liberty files give differently named timing groups
(STA-1111 when both are loaded): their FF delays are equal with one
corner and with both loaded, so the warning costs no accuracy.

3. ECO stage
============

The ECO stage (6,966 s at 12 threads) read the routed layout's
extraction with the budgets read on it (``routed_setup: port budget
reference`` in build/flow/logs/5_3_eco.log: clk_core from
``u_release.g_channel[7].u_egress_queue.g_entry[9].word[44]``), put in
the five clock-port buffers (build/flow/reports/5_3_eco_clock.rpt, the
same cells on the same loads as in run 025), repaired with a hold
margin of 15 ps, routed the block in full and read the second table
(build/flow/reports/5_3_eco_slack.rpt)::

    Routed layout, extracted
      slew violations 23, capacitance violations 0
      ss   setup WNS     -32.2 TNS       -339.7   hold WNS     -16.3 TNS        -16.3
      ff   setup WNS     347.6 TNS          0.0   hold WNS     -21.2 TNS       -609.7
    After the repair, extracted
      slew violations 0, capacitance violations 0
      ss   setup WNS      12.0 TNS          0.0   hold WNS      32.0 TNS          0.0
      ff   setup WNS     320.0 TNS          0.0   hold WNS       7.9 TNS          0.0

The following table compares the stage with run 025's, which read the
budgets without wires and repaired hold to a margin of 10 ps.

=================================== ========================= =========================
Figure                              Run 025                   Run 026
=================================== ========================= =========================
routed extraction: SS setup,        -32.2, -6.0 ps            -32.2, -16.3 ps
SS hold
routed extraction: FF setup,        +342.5, -15.7 ps          +347.6, -21.2 ps
FF hold
slew repair: violations, buffers,   130, 189 in 110 nets, 20  130, 189 in 110 nets, 20
resized
setup repair: endpoints, resized    186, 161                  186, 161
hold repair: endpoints, buffers     699, 753                  3,498, 3,716 (+1.0% area)
nets changed                        1,880                     7,723
route: violations after pass 1,     49,261, 8                 50,801, 5
passes to none
wirelength, vias                    1,198,275 um, 1,599,221   1,199,825 um, 1,622,944
after the route: SS setup, SS hold  +15.2, +21.7 ps           +12.0, +32.0 ps
after the route: FF setup, FF hold  +343.1, +3.2 ps           +320.0, +7.9 ps
slew and capacitance misses         0                         0
=================================== ========================= =========================

On the routed extraction the corrected budgets cost 10.3 ps of SS hold
and 5.5 ps of FF hold against run 025's reading of the same wires, and
add 5.1 ps of FF setup; SS setup, whose worst paths are inside the
block, is unchanged. Hold repair found 3,498 endpoints under the 15 ps
margin where run 025 found 699 under 10 ps, and put in 3,716 buffers
against 753.

After the route, FF hold stands at +7.9 ps on the flow's extraction,
4.7 ps above run 025's, SS setup at +12.0 ps, 3.2 ps below it, and FF
setup at +320.0 ps, 23.1 ps below it, with no slew or capacitance miss;
every target of the stage is met. The route took 50,801 violations after
its first pass to none in five passes, against run 025's 49,261 in eight,
with 1,550 um of wire and 23,723 vias more.

4. Swap stage
=============

The swap stage (942 s, beside the sign-off check of section 5) read the
ECO stage's SPEF, chose no threshold swap and wrote its database
(build/flow/reports/5_4_swap_slack.rpt)::

    Repaired layout, extracted
      slew violations 0, capacitance violations 0
      ss   setup WNS      12.0 TNS          0.0   hold WNS      34.8 TNS          0.0
      ff   setup WNS     322.6 TNS          0.0   hold WNS       7.9 TNS          0.0

On the same SPEF as the ECO stage's second table, SS hold reads 2.8 ps and
FF setup 2.6 ps higher, because the stage read its SDC on the repaired
extraction and picked other reference registers (clk_core from
``u_tx.u_tx_packer.acc[17]`` in place of the ECO stage's
``u_release.g_channel[7].u_egress_queue.g_entry[9].word[44]``): with both
corners loaded, the register nearest the mean at both corners moves
with small changes of the clock arrivals, and the port paths' figures
with it.

5. Sign-off slack on the ECO stage's database
=============================================

Beside the swap stage, ``signoff run --only slack -j 10`` ran on
5_3_eco.odb through a copy of signoff/acf_bridge.toml outside the
repository in which only ``odb`` differs (no sign-off). By the end of
the working day its FF sessions had written their reports in both modes
(build/signoff/probe_eco/timing/func/FF/hold.rpt and scan/FF/hold.rpt):
the worst FF hold path is an input port path, ahb_hwdata[24] to
``u_reg.u_ahb_regs.access_wdata[24]``, at +13.7 ps in both modes, where
the flow reads FF hold +7.9 ps at worst on its own extraction. The
sign-off's clk_core budgets count from
``u_tx.u_tx_packer.queue_capture[91]`` at FF. The SS and TT sessions had
not ended when the check was stopped by its process id, so the check
gave no verdict, and the setup, recovery, removal and pulse-width items
and every SS and TT item are unread.

6. Not run
==========

make was stopped by its process group once the swap stage had ended.
The repair-round, slew, Vt, clock-skew and final stages, the GDS, the
views and their read-back, the own checks and the sign-off were not run
on run 026. The stages from synthesis to the detailed route took
12,400 s and the ECO and swap stages 7,908 s, so a pass from an empty
build folder takes about 6.8 hours to the final stage on this machine
kind, with the stage times of runs 024 and 025 for the rest, and the
views and the sign-off about one more.


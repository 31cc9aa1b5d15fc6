===============================
Run 010: first pass to the GDS
===============================

The layout was built from the scan netlist with the committed flow at
commit 11bc199: 8 threads for every stage but detailed routing and the ECO
stage, which run at 12. The floorplan now rounds the core height to the
nearest 2.16 um step rather than up, which gives 56.2% at the floorplan
against 54.8% before (run 009), on a core of 259.25 um x 172.80 um.

1. Figures
==========

The following table gives the figures of each stage. Timing up to global
routing is on estimated or global-route parasitics, later on extracted
parasitics.

============================== ====================
Figure                         Run 010
============================== ====================
core                           259.25 x 172.80 um
utilization at floorplan       56.2%
utilization after placement    57.4%
SS setup WNS, placed           +5.1 ps
FF hold WNS, placed            -14.6 ps
clock gates after cloning      1,413 (923 clones)
SS setup after the tree        +3.0 ps
FF hold after the tree         -2.2 ps (one endpoint)
hold buffers after the tree    7,641
utilization after the tree     61.2%
clk_core insertion, tree       418.8 ps
clk_core skew, tree            117.0 ps
global routing overflow        0 (19 extra passes)
SS setup WNS, global routes    -23.3 ps, TNS -1,099.7 ps
FF hold WNS, global routes     -26.8 ps, TNS -1,457.5 ps
global placement               1,155 s
placement repair               1,472 s
tree stage                     1,580 s
global routing                 1,624 s
detailed routing violations    0 after 8 passes
antenna violations             0 (no repair round)
SS setup WNS, extracted        -33.8 ps, TNS -938.8 ps
SS hold WNS, extracted         +11.8 ps
FF hold WNS, extracted         -28.9 ps, TNS -2,048.9 ps
slew violations, extracted     1,903 (no capacitance violation)
detailed routing               2,983 s, 24.0 GB peak
final stage and GDS            530 s and about 3 min
============================== ====================

The floorplan check passes on the placement, chain 11 included, which
ends on a register that is no synchronizer first stage.

2. Clock tree
=============

The tree misses both clk_core targets again (scripts/clock_report.tcl on
the tree database, wires estimated from placement)::

  clock_report: FAIL clk_core insertion 418.8 ps at u_rx.u_rx_id_tags.g_tag[6].tag_word[7]$_DFF_P_/CLK, over 350 ps
  clock_report: FAIL clk_core skew 117.0 ps apart from offsets, over 80 ps

Two changes to the tree stage were tried on the tree database of run 009
before this run and were not taken:

- Late leaves that feed clock gates, judged by the registers behind the
  gates, were hung on higher branch nets one at a time. Each move looked
  only at its own leaf, while the added load delayed the other branches of
  the same nets. The latest register moved from 432.9 to 442.8 ps and
  1,600 registers came after 400 ps, against about 700 before.
- Both clk_core roots were moved beside the port. The port's own delay fell
  from 54.5 to 11.2 ps, but the register tree came 33 ps earlier and the
  gate tree only 13 ps, because its first branch wire grew longer. Skew
  rose to 140 ps.

The path to the latest register runs through five BUFx24 levels of the
gate tree (250 ps), then 140.8 ps over a 68 fF branch net to the far leaf
buffer and 41 ps through the gate.

3. Routing
==========

Global routing ended without overflow after 19 of the 50 extra passes,
with -23.3 ps of setup at SS and -26.8 ps of hold at FF on its own
parasitics. Detailed routing at 12 threads reached no violation in eight
passes (49,382, 8,235, 6,130, 161, 7, 1, 1, 0). No pin was unreachable,
so the floorplan fix of run 008 holds. check_antennas found no violation
after routing, so the stage made no repair round.

4. ECO stage
============

On extracted parasitics the routed layout missed setup at SS by 33.8 ps
and hold at FF by 28.9 ps. The ECO stage repaired slew on 568 nets (267
buffers, 291 resized cells), resized 61 cells for setup and inserted 519
hold buffers, after which repair_timing reported +4.0 ps of hold. 3,140
nets were marked to be routed again. Detailed routing then reported pins
not reached on 24,401 nets and broken connectivity on 17,365, and the
session stopped with a segmentation fault::

  Error: ahb_hwdata[16] 2 pin not visited #guides = 11
  Error: checkConnectivity break, net ahb_hwdata[16]
  Segmentation fault

The routed database holds route guides for 112,496 of its 112,512 signal
nets. A round of global_route -start_incremental and -end_incremental with
no change in between, run on it in a new session, left every guide in
place, so an incremental round alone does not lose them. A second probe
repeated the repair up to the end of the incremental round, without
detailed routing, and stopped there. It moved 399 cells and marked the
same 3,140 nets. By a rough test (a pin centre inside one of the net's
guide boxes) the nets left alone had 6,797 nets with a pin outside their
guides, against 7,091 in the routed database, so their guides were no
worse. The cause of the unreached pins is not known, and most probably
lies in the detailed router's incremental start rather than in the
guides.

A third probe made only the hold repair (358 buffers, 1,361 nets marked)
and ran the detailed router, 12 threads. It stopped after about two
minutes of its first pass on a pin of a cell that the repair had not
touched::

  [ERROR DRT-1231] Pin u_release.g_channel\[2\].u_egress_queue.g_entry\[13\].u_entry_gate.u_icg/SE does not have access point

A new or moved cell beside an untouched one can take the access points
of the untouched cell's pins. The next ECO stage must also route again
the nets on the neighbours of every new or moved cell, and route again
once more with any net that DRT-1231 names.

The final stage of this run was therefore made on the detailed-routed
database without the ECO, by copying 5_2_route.odb to 5_3_eco.odb by hand.
The final layout carries the timing and slew misses above.

5. Sign-off and own checks
==========================

The whole sign-off ran on the final layout, 10 jobs, with --record. The
following table gives the checks that did not pass; every other check
passed (lock, size, design, bench, coverage, mutants, equiv, gatesim,
crossings, structure, sdc, constrained, exceptions, clocks, placement,
macros, grid, routing, antenna, parasitics, corners, power and lvs). The
run took 74 minutes at 10 jobs, and the RTL comparison alone 68 of them,
beside the other checks.

=========== ==============================================================
Check       Result
=========== ==============================================================
slack       SS setup -33.8 ps (115 endpoints), FF hold -28.9 ps (277),
            TT hold -10.6 ps (15), func and scan alike
electrical  1,903 slew misses at SS, 999 at TT, 783 at FF, one
            capacitance miss at FF (46.25 fF for 46.08)
ir          static drop 7.2% on VDD and 6.4% on VSS, at u_tx_state_mem
drc         3 V1.S.2 markers in 98 of 486 windows
rtl         13 outputs, 10,866 register next states and 11 macro inputs
            differ in random cycles; 493 RTL and 428 netlist registers
            without a partner
=========== ==============================================================

Two of the registers that the RTL comparison left without a partner were
looked up, and both stand in the routed netlist under their RTL names
(u_tx.u_tx_packer.mem_wdata[0]$_SDFFE_PP1P_ and
u_tx.u_tx_ingress.credits_out[0]$_SDFF_PN0_). Why the comparison found
no partner for them was not analysed.

The worst slew, 3.1 ns, is on the set and data pins of the reset
synchronizers, which one TIEHI cell drives across the die. Synthesis
shares one tie cell and no stage of the flow splits it. Of the other
misses, 685 are on scan-enable pins and 315 on scan inputs.

The project's own checks ran on the final database and its SPEF:

=========================== =============================================
Check                       Result
=========================== =============================================
four-state X check          pass, no control output unknown after reset
hold buffers                pass, 2.85% of cell area
SLVT share                  pass, 0%
clock report                fail, clk_core 391.2 ps and 116.5 ps
scan shift                  pass, 12 chains, 3,475 shift cycles
=========================== =============================================

make views wrote the LEF, the SS and FF Liberty, the netlist and the SDC
of both modes from the final database. The views were not read back by a
top level.

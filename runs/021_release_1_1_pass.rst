=======================================
Run 021: the layout pass of release 1.1
=======================================

Run 021 is ``make signoff`` in a clean clone with an empty build folder,
on the RTL of release 1.1 and the flow of main, at the pinned thread
counts. It started at commit c084524. The clone was moved forward twice
before the stages that the new commits touched had run (path-classes
script and report commits, e4b9ed9 and 6a36820, which change no stage's
input), and a third time, to commit 50e561c, after the clock tree of the
first attempt was read and the pass stopped (section 2). Every stage up to
placement is that of the first attempt; the clock tree and every later
stage are built on commit 50e561c.

1. Placement
============

The following table compares the stage reports with release 1.0 (run
019's databases, MD5-equal to release 1.0's) and with run 020 (the RTL
before the review fixes and the padding change).

=============================== ============== ============== ==============
Figure                          Release 1.0    Run 020        Run 021
=============================== ============== ============== ==============
global placement                1,148 s        n/a            1,079 s
placement stage                 1,078 s        6,185 s        1,599 s
repair start, SS setup          -132.1 ps      -215.6 ps      -186.5 ps
                                (339 ends)     (686 ends)     (361 ends)
placement, setup WNS at SS      +18.2 ps       +14.5 ps       +15.2 ps
placement, hold WNS at FF       -12.1 ps       -12.4 ps       -11.0 ps
placement, cell area            18,149 um2     18,374 um2     18,340.6 um2
placement, utilization          57.7%          58.2%          58.1%
congestion estimate             2 extra        30 extra       23 extra
                                iterations     iterations,    iterations,
                                               3,837 edges    no overflow
=============================== ============== ============== ==============

``make path-classes`` (scripts/path_classes.tcl) sorted the 100 worst
setup endpoints at SS of each placement into classes
(runs/021/paths_3_place.txt and paths_3_place_release_1_0.txt). The heap
path is the class that the change touches, and it is now the worst: the
read data of u_heap_mem into heap_ctrl's carry register, 21 of the 100
paths, worst +15.2 ps (release 1.0: 28 paths, worst +22.8 ps, fifth
class). The other classes are those of release 1.0 (u_cfg_decode to
u_tx_stream_table, u_tx_ingress to u_tx_packer, the framer and packer
counters), with the egress arbiter's credit-to-output paths (14 paths,
+21.8 ps) and release_engine to the unpacker (13 paths, +28.1 ps) new in
the 100.

2. The first clock tree
=======================

The first clock tree (commit c084524's cts.tcl, 892 s) gave SS setup
+16.0 ps, FF hold +6.7 ps, a cell area of 20,190.0 um2 and a utilization
of 62.2%, but its skew report put the latest clk_core sink at 395.6 ps
(release 1.0: 347.2 ps at this stage, and 326.1 ps on its final layout
against the 350 ps limit). The global route that followed gave SS setup
-30.1 ps and FF hold -16.1 ps with no overflow (release 1.0: -28.7 and
-13.4 ps), and the pass was stopped early in detailed routing.

The arrivals of every clk_core register clock pin were read on the tree
with the stage's own clock wire estimate (M5) and placement parasitics.
In 20 ps bins from 260 ps, release 1.0 has none, then 1,507, 4,724,
13,664 and 6,846 registers up to 360 ps and none later; the first tree of
run 021 has 72, 787, 4,429, 11,338, 7,893, then 1,950 from 360 to 380 ps and 411
from 380 to 400 ps. Every group of registers that reached 370 ps hangs
under clkbuf_2_3_0_clk_core, through clkbuf_4_12 and clkbuf_4_13; five
groups under clkbuf_2_1_0 reached 360 to 368 ps. clkbuf_2_3_0
stands at (200.7, 83.2) um on the quadrant's southern edge, and
three of its five loads (clkbuf_4_12 at 223.3, 153.1; clkbuf_4_13 at
176.8, 153.9; clkbuf_region_5 at 246.5, 156.6) lie 70 um north of it. On
the platform's wire estimate its net reached clkbuf_4_13 in 117.5 ps with
a slew of 390 ps, against 40.3 ps in release 1.0, whose clkbuf_4_12 lay
at (209.3, 108.0). The tree builder placed the level-2 buffer to drive
two level-3 buffers; cts.tcl removes level 3, so the level-2 buffer
drives the level-4 and region buffers directly from where it stood.

Commit 50e561c tries each level-2 buffer of the gate tree at the centre
of its loads' bounding box and halfway there, and keeps the place with
the least latest arrival at any level-2 load (flow/scripts/cts.tcl,
report 4_cts's tree_levels.rpt).

3. The second clock tree
========================

The clock tree stage on commit 50e561c took 1,105 s. The new step left
three level-2 buffers where the tree builder put them and moved
clkbuf_2_3_0 halfway to its loads' centre, from (200.66, 83.10) to
(206.16, 103.20) um; the latest arrival at a level-2 load of the tree
fell from 225.3 to 209.7 ps (runs/021/tree_levels.txt). The centre
itself was worse than halfway. The step takes the buffers in turn
against the latest arrival of the whole tree, so a buffer whose own
loads are not the latest cannot gain; here only clkbuf_2_3_0's were.

The following table compares the tree stage's reports (setup skew pair,
latency report and summary, with the stage's own M5 clock wire estimate).

=================================== ============ ============ ============
Figure                              Release 1.0  First tree   Second tree
=================================== ============ ============ ============
latest sink of the setup skew pair  347.2 ps     395.6 ps     336.8 ps
clk_core network latency, max       359.4 ps     not read     368.9 ps
clk_core network latency, min       132.9 ps     not read     131.7 ps
                                    (heap SRAM)               (heap SRAM)
setup WNS at SS                     +21.9 ps     +16.0 ps     +5.4 ps
hold WNS at FF                      +0.1 ps      +6.7 ps      +6.8 ps
cell area                           19,840 um2   20,190 um2   20,136.5 um2
utilization                         61.4%        62.2%        62.1%
=================================== ============ ============ ============

The latency report's latest sink, u_tx_stream_table g_stream[29]
id_lo[7] behind its clock gate, stands 9.5 ps after release 1.0's at this
stage; release 1.0 came to 326.1 ps on its final layout from 359.4 ps
here.

4. Global route
===============

The global route on the second tree took 2,551 s (release 1.0: 1,638 s;
the first tree of run 021: 2,012 s). It ran 50 extra iterations against
release 1.0's 24 and ended with no overflow (36.3% of the routing
resources used). The following table compares the stage's figures.

=============================== ============== ============== ==============
Figure                          Release 1.0    First tree     Second tree
=============================== ============== ============== ==============
setup WNS at SS                 -28.7 ps       -30.1 ps       -48.6 ps
setup TNS at SS                 -672.4 ps      -473.6 ps      -2,695.6 ps
hold WNS at FF                  -13.4 ps       -16.1 ps       -16.7 ps
hold TNS at FF                  -579.4 ps      -401.7 ps      -818.7 ps
=============================== ============== ============== ==============

The worst path runs from the read data of u_heap_mem (clocked at
217.2 ps, its scheduled offset) through the key compare of heap_ctrl to
wr_entry[3], and loses most of its time in its last cell: an AO221x1
that drives 24.3 fF of wire to the register, 150.9 ps with a 316 ps slew
and 45.3 ps of wire after it. The next paths are those of release 1.0's
global routes: u_cfg_decode cfg_addr to u_tx_stream_table's read data
(-42.1 ps) and to its clock gates (-35.2 ps), and the transmit packer
(-34.0 and -31.4 ps). The global route stage repairs nothing; the ECO
stage after detailed routing repairs on the extracted wires, as in
release 1.0 (-44.9 ps there before the repair, +10.6 ps at the end).
Detailed routing was started on these global routes.

``make path-classes PATH_STAGE=5_1_grt PATH_PARASITICS=global_routing``
routed the block again with the stage's settings and read the same WNS
and TNS (runs/021/paths_5_1_grt.txt, and paths_5_1_grt_release_1_0.txt
for run 019). The heap memory class holds one path of the 100, the worst.
Release 1.0's classes follow (u_cfg_decode to the stream table's
registers and gates, the packer), and paths from the unpacker to the
egress queues and their clock gates (11, 15 and 28 paths, -28.1 to
-14.0 ps), from the receive parser to u_rx_id_tags (22 paths, -25.8 ps)
and from the frame writer to release_engine (3 paths, -29.7 ps) are new
among them. In release 1.0 the 100 paths were almost all u_cfg_decode to
the stream table (62 paths), and the unpacker's paths stood at -6.1 ps and
better.

5. Detailed routing
===================

Detailed routing took 3,522 s at 12 threads (release 1.0: 3,718 s) and
ended with no violation, from 49,507 after its first pass (release 1.0:
50,195).

6. ECO stage
============

The ECO stage (3,417 s) read the routed layout's extraction as follows,
and after its repair and full route read the second table (release 1.0 in
run 019 started from slew 820, SS setup -44.9 ps and FF hold -24.0
ps)::

  Routed layout, extracted
    slew violations 1220, capacitance violations 11
    ss   setup WNS     -55.7 TNS      -3724.7   hold WNS      -5.1 TNS        -13.6
    ff   setup WNS     206.7 TNS          0.0   hold WNS     -24.2 TNS      -1374.8
  After the repair, extracted
    slew violations 152, capacitance violations 0
    ss   setup WNS       8.0 TNS          0.0   hold WNS      13.3 TNS          0.0
    ff   setup WNS     321.3 TNS          0.0   hold WNS     -24.9 TNS        -32.9

Its repair found 612 slew violations on its own estimate and inserted
320 buffers in 568 nets and resized 331 cells; setup repair took 522
endpoints to +20.9 ps on that estimate with 205 resized cells (188 of
them threshold swaps); hold repair inserted 1,101 buffers. The changed
cells touched 3,600 nets, and the stage took up all 115,770 signal wires
for the full route (section 3 of run 019's record gives why), which
ended with no violation. Setup is met at SS after the ECO stage; the 152
slew misses and the FF hold misses (-24.9 ps, -32.9 ps in total) are
left to the repair rounds, as in release 1.0.

7. Swap stage and where the pass stopped
=========================================

The swap stage after the ECO stage ran the two-session apply of
mend_swap.tcl for the first time (389 s). With setup met at SS on the
ECO stage's extraction it swapped no cell, and its report repeats the
ECO stage's figures under the same parasitics.

The pass was stopped by its process id just after the repair-round stage
had started, at the session's end, so that stage left no database. The build folder keeps every
finished database, and ``make signoff`` in the same clone resumes with
the first stage whose database is missing.

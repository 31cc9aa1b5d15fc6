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

7. Swap stage
=============

The swap stage after the ECO stage ran the two-session apply of
mend_swap.tcl for the first time (389 s). With setup met at SS on the
ECO stage's extraction it swapped no cell, and its report repeats the
ECO stage's figures under the same parasitics.

The pass was stopped by its process id just after the repair-round stage
had started, at the end of a working session, so that stage left no
database. ``make signoff`` in the same clone, brought to commit 0c0c8f9
(records only since 50e561c), resumed with that stage.

8. Repair rounds
================

The repair-round stage (mend.tcl, 6,438 s) made its two rounds, each with
a full route, and its report gives each extraction::

    Round 1, extracted
      slew violations 152, capacitance violations 0
      ss   setup WNS       8.0 TNS          0.0   hold WNS      13.3 TNS          0.0
      ff   setup WNS     321.3 TNS          0.0   hold WNS     -24.9 TNS        -32.9
    Round 2, extracted
      slew violations 65, capacitance violations 0
      ss   setup WNS     -46.4 TNS        -97.6   hold WNS      26.3 TNS          0.0
      ff   setup WNS     321.0 TNS          0.0   hold WNS       4.6 TNS          0.0
    Round 3, extracted
      slew violations 26, capacitance violations 0
      ss   setup WNS       9.7 TNS          0.0   hold WNS      28.6 TNS          0.0
      ff   setup WNS     322.1 TNS          0.0   hold WNS       2.5 TNS          0.0

Round 1 buffered 170 nets within 32 ps of the slew limit (one buffer a
net, none upsized), inserted 18 buffers by repair_design and 118 hold
buffers, and changed 306 cells. Round 2 buffered 16 nets, upsized 17
buffers of round 1 instead of adding a second one behind them, took one
setup endpoint from -1.1 ps to +12.1 ps by one threshold swap, inserted
92 hold buffers and changed 132 cells. Each route ended with no
violation and no antenna violation. No net got two repair buffers in
series.

The stage ended with 26 slew misses at SS, and every one of them lay on
one of five nets that a round-1 buffer drives (read from round 3's
SPEF in a session of its own):

================== ============= ======= ============================
Buffer             Upstream      Misses  Worst slew (limit 320 ps)
================== ============= ======= ============================
mend1_slew_27696   BUFx5, 10 um  9       455.1 ps, loads 40 to 65 um away
mend1_slew_27691   TIELOx1       1       425.8 ps, a constant 190 um away
mend1_slew_27708   BUFx5, 7 um   7       351.4 ps, loads 35 to 45 um away
mend1_slew_27710   BUFx12, 9 um  7       343.2 ps, loads 65 um away
mend1_slew_27699   BUFx5, 6 um   2       322.0 ps
================== ============= ======= ============================

The rounds place a buffer at most 10 um from the net's driver, toward
its far loads, which run 015 chose because a buffer halfway along a
weak flip-flop's detour missed at its own input. On these nets the
buffer's input slew was 3 to 28 ps, so the buffer took the whole wire to
its loads, and upsizing it from BUFx4f to BUFx6f in round 2 took the
worst slew only from 488.7 to 455.1 ps: the miss is the wire's, not the
driver's. In release 1.0 round 2 added a second buffer in series
instead, which the one-buffer rule now forbids. One net carried a
constant: a tie cell drove the D pin of u_rx_parser.c_map[0] at
(72, 24) and two data inputs of the heap memory at (137, 97) from
(261, 99), through the round-1 buffer.

9. Slew stage
=============

The repair rounds were not changed, since a change of mend.tcl would have
redone them. A slew stage after them (flow/scripts/slew.tcl, commit
862413b) mends by ECO on the routed layout what the rounds leave. It reads
the rounds' last extraction, lists the pins within 32 ps of the limit (39
pins on 12 nets), and mends each net once by its driver: a repair buffer
of an earlier round moves to the midpoint between its upstream driver and
its far loads, each missing load of a constant gets a tie cell of its own,
and any other net gets one BUFx6f at the midpoint. It moved nine round-1
buffers, added three tie cells and buffered two nets (14 cells changed,
legalization moved them at most 11.8 um), then routed the block again
and extracted (2,822 s)::

    Input, extracted
      slew violations 26, capacitance violations 0
      ss   setup WNS       9.7 TNS          0.0   hold WNS      28.6 TNS          0.0
      ff   setup WNS     322.1 TNS          0.0   hold WNS       2.5 TNS          0.0
    Round 1, extracted
      slew violations 0, capacitance violations 0
      ss   setup WNS      11.2 TNS          0.0   hold WNS      29.0 TNS          0.0
      ff   setup WNS     317.7 TNS          0.0   hold WNS       6.5 TNS          0.0

The stage's report and log lines stand in runs/021/slew_stage.txt. A dry
run of the stage's edits without the route, on the same input, took 7
minutes and gave the same moves.

The stage named its tie cells after itself (5_5_slew_tie_0), a name that
starts with a digit. Verilog reads such a name as a number with a time
unit, so every reader of the final netlist stopped on it (section 11).
Commit 3f66df1 names them slew_tie_N; that change redoes the slew stage and
every stage after it.

10. Vt, clock-skew and final stages
===================================

The Vt stage swapped no cell (setup met, 424 s). The clock-skew stage
found clk_core at 85.8 ps of skew after the slew stage's route (latest
sink u_tx_stream_table g_stream[5].id_lo[3] at 336.0 ps, earliest 250.2
ps) and made ten swaps in one pass: six leaf buffers of early sinks to the
slower twin and four clock gates of late sinks to the faster one, which
took it to 70.3 ps, with setup and hold unchanged (742 s). The other
domains lay within the window (clk_rx0 21.3, clk_rx1 21.4, clk_tx 12.6,
clk_ahb 2.9 ps). The final stage (448 s) gives SS setup +11.2 ps, SS hold
+29.0 ps, FF setup +317.7 ps and FF hold +6.5 ps on its extraction, with
no slew or capacitance miss (runs/021/final_stage.txt).

Of the 186 repair buffers of the rounds in the final database, one is
fed by another: mend1_slew_27712 sits behind mend2_slew_27868, which round
2 put on the net that drives it. No net has two repair buffers in series
on itself. Run 017's worst setup path (u_unpacker.phase[1] to
g_channel[1] word[49], seven round-2 buffers, +10.6 ps) now has no repair
buffer and a slack of +321.3 ps at SS on the final extraction, and the
worst path from phase[1] has +97.7 ps (an OpenROAD session on 6_final.odb
and 6_final.spef). The release path's RTL changed in release 1.1 too, so
this gain is not the one-buffer rule's alone; run 016 measured the chain
at 22.5 ps against the wire that it replaced.

11. Sign-off and own checks in ``make signoff``
===============================================

``make signoff`` then built the views and ran the views' read-back and
the own checks in one lane beside the whole sign-off in another (commit
e6f031c). The sign-off gives SIGNOFF FAIL with 19 checks passed. Its
lines stand in runs/021/signoff.txt.

- gatesim, equiv, rtl, structure, crossings, power and ir could not run:
  yosys stopped on line 119,567 of the final netlist, ``wire
  5_5_slew_tie_net_0;`` (section 9). The scan shift's iverilog compile
  stopped on the same name. None of these is measured on release 1.1.
- clocks failed 2 of 34 items: the clock slew at TT reaches 65.3 ps at
  u_tx_stream_table g_stream[5].id_lo[3] (limit 60 ps), 4 of 28,621 clock
  pins, in both modes. These sinks hang on the clock gate
  g_stream[5].u_id_lo_gate.u_icg_clone1, which the clock-skew stage made
  faster; whether the swap or the route causes the slew was not read.
- record failed: power_mw was not measured, and the pending row for
  bench_cycles had nothing under it (the bench's figure is within the
  recorded one's bounds once it is recorded again).
- slack (42 of 42), electrical (13 of 13), corners, parasitics, drc,
  routing, lvs, macros, grid, placement, size, bench, coverage, mutants,
  exceptions, constrained, sdc and goals passed.

The own checks: hold buffers, Vt share, clock report at SS and FF in both
modes, the X check and the offset table passed; the scan shift failed on
the netlist name. The views' read-back failed at SS: the msg_in and
msg_out ports' slacks on the model differ from the flat block's by 8.2 to
8.9 ps against a bound of 8.0 ps (release 1.0: within 5.5 ps). Its cause
was not read.

A ``signoff run --only bench,size,placement,power,slack,exceptions,
constrained,parasitics,record --record`` beside the views wrote 16
figures (power not among them, for the same netlist name); its file was
not kept, since the netlist is to be rebuilt.

12. Open and next
=================

- Redo the pass from the slew stage with the tie cells' new names
  (about 75 minutes to the final stage in this run's times), then the
  views, own checks and sign-off.
- Read the TT clock slew at g_stream[5].id_lo and the views' read-back
  at msg_in and msg_out on that pass, and mend them at their cause.
- Then ``--record``, the pending row removed, ``make signoff`` again in
  the same clone, the release run, and ``--only rtl`` twice on the same
  files for the RTL comparison.
- mend.tcl's comment on the rounds' route still says that a round keeps
  every other wire; the route is the full route of eco_route.tcl. The
  comment is left until the repair rounds are next redone, since a change
  of the script redoes them.

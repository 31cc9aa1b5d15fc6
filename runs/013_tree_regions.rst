================================
Run 013: tree levels and regions
================================

The tree stage was run on a copy of the placement of run 012, at 3
threads, to find a tree that meets the clk_core targets. Rows marked (c)
were measured by scripts/clock_report.tcl on the tree database, with wires
estimated from placement. The other rows were read in the session on the
raw tree, without the SRAM clock pins and offsets. Nothing of this run was
routed or extracted.

1. Causes
=========

Depth, not wire, set the median arrival. The tree builder puts a BUFx24
at every binary branch point, and each upper level costs about 30 ps in
the cell and 5 ps in the wire, so a gate path had six buffer stages before
the gate itself. Branch points were pushed into the bank channels. The
branch clkbuf_4_0__f at (56, 86) drove twelve leaves over a half-perimeter
of 146 um, so that the gates in the pocket south-west of bank0 came up to
70 ps after the median, and register branches in the channel between
bank0 and bank1 drove leaves beyond bank2. Two gates hung directly on
branch nets, a whole leaf stage early (246 and 262 ps against a 310 ps
median).

2. Trials
=========

The following table gives clk_core at SS.

=============================================================== ======================= =========
Change                                                          Insertion / skew        Runtime
=============================================================== ======================= =========
F0: committed stage, full (c)                                   411.5 / 123.1 ps        1,015 s
raw tree builder output                                         gates 289 to 410 ps     64 s
gate tree levels 1 and 3, top register buffer and gate-tree     gates 240 to 372 ps     in session
dummy loads removed
as above, all lowest branches regrouped on the nearest parent   gates up to 374 ps      in session
gate tree rebuilt below its root in two levels by region        gates 295 to 352 ps     in session
T1: cuts, stray gates moved, lowest branches regrouped, split   352.2 / 75.4 ps         435 s
at the median, legalized, no repair (c)
F1: T1 split at the widest gap, full stage (c)                  340.4 / 62.4 ps         826 s
F2: F1 legalized before repair, full stage (c)                  340.4 / 62.4 ps         785 s
=============================================================== ======================= =========

F2 met setup at SS (+5.9 ps) and hold at SS (+21.8 ps) and FF (+9.6 ps)
with 7,473 hold buffers, against FF -0.0 ps and 8,304 buffers for F0. F1
missed FF hold by 8.6 ps on one scan path (u_unpacker rows into
u_rx_parser.sweep_index), which repair had closed and legalization after
repair opened again. The other domains stayed as in F0 (clk_rx0
172.9 / 18.8 ps, clk_rx1 178.2 / 40.5 ps, clk_tx 149.4 / 10.7 ps, clk_ahb
109.8 / 4.6 ps).

3. Result
=========

F2 is the tree stage of the flow from commit 75b6c45. Its latest sink is
still in the south-west pocket (u_rx_id_tags g_tag[44]), fed over about
130 um from a level-2 net at (73, 107), and the port's BUFx4 trunk (49 to
52 ps) is unchanged. Clock slew on the new branches was not measured, and
the margins (9.6 ps on insertion, 17.6 ps on skew) hold for estimated
wires only.

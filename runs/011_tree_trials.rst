================================
Run 011: upper clock tree trials
================================

The tree stage was run on a copy of the placement of run 010, at 4
threads, to find why clk_core misses its insertion and skew targets. Seven
trials stopped after the scheduled offsets and were measured on estimated
wires (M5 for the clock). One full stage, repair included, ran on the best
of them. Its script is 011_tree_trials.tcl beside this record. It is not
the flow's tree stage, because it too misses both targets and leaves a
hold miss at FF.

1. Causes
=========

The late registers had four causes on the paths of the committed stage:

- The port's driving cell (BUFx4) drives 88 um of trunk to both roots at
  the core centre, 52 ps with 94 ps of slew, which adds about 12 ps to
  each root.
- The tree builder treats the 1,349 clock gates as macro sinks and
  balances their clock pins against register clock pins, so gated
  registers sit one cell (33 to 52 ps) later. Its upper levels put a
  BUFx24 at every branch point, each driving only 12 to 14 fF for about
  35 ps a level.
- Branch points are pushed off the frame banks. The lowest south-west
  branch of the gate tree (clkbuf_4_0__f_clk_core) stands at (14.6, 86.3)
  while its leaves lie between y = 2 and 62 um. It drives 68 fF, and its
  far leaf switches 124 ps later.
- A leaf of eight ICGx8DC gates carries about 47 fF (5.75 fF a clock pin)
  and takes 54 to 76 ps.

The early registers were those that the stage's late-leaf pass moved up
the tree (u_egress_arbiter.drops at 302 ps against a 340.5 ps median),
because it chose among ancestor nets by the moved leaves alone.

2. Trials
=========

The following table gives clk_core at SS on estimated wires. The first
row is the committed stage on the same placement. Rows marked (c) were
measured by scripts/clock_report.tcl, the others in the session.

========================================================== ================= =========
Change                                                     Insertion / skew  Runtime
========================================================== ================= =========
committed stage, up to the offsets (c)                     418.7 / 116.4 ps  1,126 s
root at the port driving both roots, levels 1 and 3 cut,   382.1 / 148.8 ps    585 s
new drivers for far leaves (c)
as above without new drivers, dummy loads off, every       366.2 / 123.3 ps    549 s
branch buffer at the centre of its loads (c)
dummy loads off the gate tree only, gate tree level 3 cut  376.1 / 107.7 ps    556 s
as above, slow leaf and branch nets split (162 drivers)    374.3 / 105.9 ps    571 s
as above, only branches over 60 ps split (16 drivers)      370.8 / 102.4 ps    540 s
as above, gate tree level 1 cut, late branches re-hung     356.9 / 88.5 ps   1,047 s
where the domain's spread is least
as above, legalized before the late pass                   364.8 / 98.3 ps   2,267 s
full stage on the best tree, repair included (c)           364.8 / 96.9 ps   1,513 s
========================================================== ================= =========

The other domains stayed within 2 ps of the committed stage (clk_rx0
173.5 / 23.0 ps, clk_rx1 180.7 / 40.6 ps, clk_tx 152.9 / 7.2 ps, clk_ahb
94.3 / 5.5 ps). The full stage met setup at SS (+8.8 ps) and hold at SS
(+19.8 ps), missed hold at FF by 19.9 ps (TNS -30.4 ps) and inserted
9,450 hold buffers (3.50% of cell area). The FF hold miss is a scan path
from an ungated register (clock at 173.7 ps) into a gated tag register
(239.2 ps).

3. Open
=======

No trial met 350 ps and 80 ps. The branches into the pocket south-west of
the frame banks stay late, and every way of feeding them from higher nets
widened the spread. A branch of their own from a higher level, or a
channel or placement change at the banks, is the next step. Tree edits
must be legalized before they are judged, since legalization alone cost
8 ps. Nothing of this run was routed or extracted.

============================================
Run 020: receive fix through the clock tree
============================================

Run 020 takes the RTL of the heap and release fix (the overload fix
before the review fixes of design review rows S7 to S11, with the
padding change of the receive parser not yet merged) through the flow of
release 1.0 to the clock tree, on the frozen outline and floorplan, to
judge the changed heap path at placement. It ran in its own clone and
build folder at the pinned thread counts, beside run 019 and the
checks of the RTL, and from the clock tree on at the lowest priority, so
its stage times (placement 6,185 s, the tree 1,430 s) are not those of a
quiet machine. Global routing was started and had not ended when this
record was written.

1. Figures
==========

The following table compares the stage reports with those of run 019,
whose databases equal release 1.0's.

=============================== ============== ==============
Figure                          Release 1.0    Run 020
=============================== ============== ==============
placement, setup WNS at SS      +18.2 ps       +14.5 ps
placement, hold WNS at FF       -12.1 ps       -12.4 ps
placement, cell area            18,149 um2     18,374 um2
placement, utilization          57.7%          58.2%
tree, setup WNS at SS           +21.9 ps       +5.8 ps
tree, hold WNS at FF            +0.1 ps        +8.0 ps
tree, cell area                 19,840 um2     20,344 um2
tree, utilization               61.4%          62.6%
tree, clk_core latency range    225.6-347.2    215.8-352.5
=============================== ============== ==============

Setup repair at placement started from -215.6 ps on 686 endpoints (run
019: -132.1 ps on 339), worst at u_tx_packer r_head, and ended at +20.1
ps with 590 resized cells, 21 buffers and 18 clones. The heap memory's
paths to heap_ctrl registers keep their slack at placement (release path
specification, section 9). The placement report's congestion estimate
ran all 30 extra iterations of the global router (run 019: 2) and
ended with 3,837 congested edges, most of them around x = 140 um, y = 80
to 180 um, where release 1.0 has its own.

The latest clk_core sink of the tree, 352.5 ps on a u_cfg_decode
register, lies over the 350 ps insertion target at this stage; release
1.0 had 347.2 ps here and 326.1 ps on its final layout (clock report).
The tree's setup margin is 16 ps smaller than release 1.0's.

2. Next
=======

Global routing, the ECO stages and the sign-off on the RTL of release
1.1 (with the review fixes and the padding change) remain. The margins
that the tree leaves are smaller than release 1.0's, so the ECO stage
carries more of the closure.

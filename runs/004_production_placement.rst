====================================
Run 004: placement at eight channels
====================================

The production run takes the RTL at ``NUM_CHANNELS`` = 8 from synthesis
through placement with the team's stages, 8 threads. Synthesis gave 102,722
cells and 22,899 um2 (flow mapping), and scan swap, the floorplan and the
grid followed from it.

1. Figures
==========

The following table compares it with the 16-channel trial (run 003).

============================== ==================== ====================
Figure                         Run 003 (16 ch.)     Run 004 (8 ch.)
============================== ==================== ====================
core                           284.74 x 189.81 um   260.01 x 173.34 um
utilization at floorplan       55.8%                55.8%
utilization after placement    57.4%                57.1%
cells and taps, placed         131,821              107,865
standard-cell area             23,354 um2           18,033 um2
SS setup WNS / TNS             +9.7 / 0 ps          -5.5 / -5.5 ps
FF hold WNS / TNS              -11.1 / -677.8 ps    -10.8 / -684.7 ps
global route overflow          0 (38.1% used)       0 (35.2% used)
global placement               25 min, 4 threads    15 min, 8 threads
placement repair               32 min, 4 threads    22 min, 8 threads
============================== ==================== ====================

2. Reading
==========

One endpoint misses setup by 5.5 ps, within the 5% of the period allowed
at this stage. It is the heap sift loop named in the bridge requirements
(Known risks)::

  u_release.u_heap_ctrl.u_heap_mem.u_macro/rdata_out[32]   239.8
  ... sibling compare, 13 levels ...                        855.8
  u_release.u_heap_ctrl.addr_high[1]$_SDFF_PP0_/D          1048.4
  -5.5   slack (VIOLATED)

The macro's clock-to-output carries the 10% derate of its typical-only
view, so the figure is an estimate. The path starts at the heap macro's
read clock and ends at a register, so an early clock on u_heap_mem would
buy it setup, at the cost of hold on the macro's address and write pins
at FF, which the clock tree stage must weigh. Hold at FF is left to the
repair after the tree. Global routing found no overflow, with M2 the
busiest layer at 55.5%.

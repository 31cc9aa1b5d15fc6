=========================================
Run 003: first placement of the whole RTL
=========================================

The first complete RTL was taken through the team's stages to placement
before ``NUM_CHANNELS`` had been lowered, so it ran at 16 channels
(124,359 cells, 38,580 flip-flops after synthesis). It served to judge the
floorplan, the timing of the RTL at 900 MHz and the routability of the
56% start before the production run at 8 channels.

1. Figures
==========

The following table gives the placed figures (ideal clocks, estimated
wires, scan flip-flops, clock gates, 5% OCV and the locked uncertainty in).

============================== ==========================================
Figure                         Value
============================== ==========================================
core                           284.74 um x 189.81 um
utilization after placement    57.4%
standard-cell area             23,354 um2
SS setup WNS / TNS             +9.7 ps / 0
SS hold WNS                    +19.5 ps
FF setup WNS                   +360.0 ps
FF hold WNS / TNS              -11.1 ps / -677.8 ps
global route overflow          0 (38.1% used, M2 55.7%, M3 52.2%)
run time, global placement     25 min (timing-driven, 4 threads)
run time, placement repair     32 min
============================== ==========================================

The report's lines::

  ss   setup  WNS       9.7   TNS          0.0
  ff   hold   WNS     -11.1   TNS       -677.8
  Total          7410325       2824837           38.12%             0 /  0 /  0

2. Reading
==========

Setup at SS met with margin at placement, so no RTL change was called for.
The worst core paths are the SRAM read paths and the crossings' bounded
paths (345 ps of slack against their 1.0 ns bound). Hold misses at FF are
short paths into SRAM inputs and between scan neighbours, left to the
repair after the clock tree, where they belong. Global routing found no
overflow, with M2 and M3 the busiest layers, so the 56% start and the
17.28 um bank channels are routable at this stage.

The run also showed that the flow took ``NUM_CHANNELS`` from its own
default instead of the RTL's. The flow now passes no parameter, so the
RTL's default of 8 holds everywhere.

=========================================
Run 001: first synthesis and NUM_CHANNELS
=========================================

The whole RTL was synthesized for the first time at 16 and at 8 channels to
count cells before the floorplan was sized. Two syntheses were run: a quick
one (Yosys with ABC mapped for delay at 1,111 ps onto the LVT cells, no
don't-use list) to compare the two channel counts, and the flow's own
synthesis (OpenROAD-flow-scripts, SS corner, the platform's don't-use list
with DFFHQx4 added, empty adder map) at the chosen count.

1. Figures
==========

The following table gives the counts.

============================== =========== ============ ==========
Synthesis                      Channels    Cells        Cell area
============================== =========== ============ ==========
quick, delay-mapped            16          99,749       19,200 um2
quick, delay-mapped            8           79,241       14,595 um2
flow (1_synth)                 8           103,392      22,944 um2
============================== =========== ============ ==========

Flip-flops dominate: 38,454 at 16 channels and 28,498 at 8. The egress
queues alone hold 16 words of 74 bits per channel, 1,184 flip-flops each,
and the transmit FIFOs, ingress buffer and stream table hold another
12,900. The group designs reported, at 16 channels and ideal clocks, about
13,000 cells for rx_path, 42,500 for release_path (8,900 plus 2,100 per
channel), 40,000 for tx_path and 2,500 for reg_path.

2. Decision
===========

``NUM_CHANNELS`` is set to 8, the lowest accepted value and the one nearest
the planned 48,000 instances. The count is still above the plan, so the
planned size is corrected to the measured one: about 103,000 cells and
22,900 um2 of standard cells after the flow's synthesis. Nothing was cut
and nothing was added to reach a size. The plan's cell estimates had left
out most of the storage in flip-flops that the function needs.

The flow's synthesis maps for speed and keeps the small xp33 gates out,
which is why its area is 57% above the quick one. It stays within the
locked ceiling of 96,000 cells times the 1.5 that the size check allows.

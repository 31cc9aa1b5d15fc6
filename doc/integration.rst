===================================
ACF Stream Bridge Integration Notes
===================================

The bridge is delivered as one hardened block, ``acf_bridge``, placed flat
with its nine SRAMs inside. It is built in ASAP7 for 900 MHz at SS 0.63 V
100 C, timed at SS and FF in two modes (``func`` and ``scan``), routes its
signals on M1 to M7 and offers its supply pins on M7. Ports and registers
are given in the interface specification, and the structure behind them in
the design specification.

The sign-off passes on run 017 (SIGNOFF PASS, recorded at commit
e09c565), every own target of the bridge requirements is met on it, and
no item is pending. Release 1.0 is the design and flow of commit 0a91bf3:
run 018, one pass of ``make signoff`` from a clean clone, rebuilt run
017's layout and views bit for bit and passes the sign-off and the
release run (README). Every figure below names the run that measured it. Run 014 is the last layout that
went through the flow from synthesis to the first swap stage; runs 016
and 017 took its routed database through two repair rounds, threshold
swaps, the clock-skew stage and the final stage, and run 017's layout is
the released layout. Tables that give run 012 or 014 beside it do so
for comparison, and section 10 gives what the later runs changed.

1. Block
========

The following table gives the outline and the main figures of the layout.

============================== ======================== ========== ========================
Figure                         Run 012                  Run 014    Run 017
============================== ======================== ========== ========================
die                            263.574 um x 177.12 um   fixed      fixed
core                           259.254 um x 172.80 um   fixed      fixed
core margin                    2.16 um on every side    fixed      fixed
macros                         9, 7,680.5 um2           fixed      fixed
placed cells                   113,597                  116,183    116,636 (without taps
                                                                   and fill)
standard-cell area             19,666 um2               19,778 um2 19,818 um2
utilization after routing      61.4%                    61.3%      61.4%
routing layers                 M1 to M7                 fixed      fixed
setup slack, SS, func          -52.8 ps                 +8.0 ps    +10.6 ps (sign-off)
hold slack, FF, func and scan  +6.4 ps                  -6.0 ps    +5.0 ps (sign-off)
============================== ======================== ========== ========================

The outline is frozen with the RTL, so the die and the core do not move
between runs. Release 1.1 moves the two transmit memories to the
north-east corner (section 11). Pin positions along each edge are
chosen by the pin placer and can move within their edge segment.

2. Pins
=======

2.1 Sides and layers
--------------------

Every signal pin is a 0.084 um by 0.024 um shape at the die edge, on M4 on
the west and east edges and on M5 on the north and south edges. The
following table gives each group's span along its edge, measured from the
die's lower left corner, in the order in which the groups meet along the
edge (south to north on the vertical edges, west to east on the others).

===== ========================================== ===== ===== ============ ===========
Edge  Pins                                       Layer Count Span, um     Source
===== ========================================== ===== ===== ============ ===========
West  ``rx0_``, ``rx1_``, ``clk_rx0``,            M4    154   73.8-88.5    run 012
      ``clk_rx1``, ``rst_rx0_n``, ``rst_rx1_n``
West  ``tx0_``, ``tx1_``, ``clk_tx``,             M4    162   88.6-104.1   run 012
      ``rst_tx_n``
East  ``msg_out_``                               M4    90    80.0-88.5    run 012
East  ``msg_in_``                                M4    83    88.6-96.5    run 012
North ``ahb_``, ``clk_ahb``, ``rst_ahb_n``        M5    92    123.0-131.7  run 012
North ``gptp_time``                              M5    64    131.8-137.9  run 012
South ``clk_core``                               M5    1     123.85       run 012
South ``rst_core_n``                             M5    1     131.82       run 012
South ``scan_in``, ``scan_out``, ``scan_en``,     M5    26    162.6-165.0  run 012
      ``test_mode``
===== ========================================== ===== ===== ============ ===========

Within a group the bits are not in index order. The exact position of
every pin is in the abstract LEF, which the chip must take as the
reference. The spans above are run 012's; run 014 used the same pin
placement steps, and its LEF gives the exact positions.

2.2 Routing over the block
--------------------------

The abstract blocks M1 to M7 over the whole outline, so the chip routes
over the block on M8 and M9 only and reaches each pin at the die edge on
its own layer.

3. Port budgets, drivers and loads
==================================

The following table gives the delay that each interface may use outside
the block, as input and as output delay, in each mode.

=========================== ============== ============= ==============
Ports                       Clock          ``func``      ``scan``
=========================== ============== ============= ==============
``rx0_``, ``rx1_``          clk_rx0, 1     2.9 ns        4.0 ns
``tx0_``, ``tx1_``          clk_tx         2.9 ns        4.0 ns
``msg_in_``, ``msg_out_``   clk_core       0.5 ns        4.0 ns
``ahb_``                    clk_ahb        2.0 ns        4.0 ns
``gptp_time``               clk_core       0.61 ns       4.0 ns
``scan_in``, ``scan_out``   chain clock    40% of period 4.0 ns
``scan_en``, ``test_mode``  clk_core       held at 0     held at 1
=========================== ============== ============= ==============

Every input is timed as driven by ``BUFx4_ASAP7_75t_R`` and every output
as loading 5 fF, in both modes. The minimum input and output delay is 0 ns
everywhere. Every port on clk_core is registered at the pin. On the slow
clocks, ``tx0_tready``, ``tx1_tready`` and the AHB address-phase inputs
feed logic ahead of their registers, as the design specification
explains.

The budgets count from the mean clock arrival at the block's registers,
not from the clock pin. A chip that times the block by its Liberty model,
whose arcs start at the clock pin, must therefore add the block's own
clock arrival to every port delay: an input delay at the pin is the budget
plus the late arrival (early for the minimum), and an output delay is the
budget less the late arrival (early for the minimum). The following table
gives the arrivals at the register that the budgets refer to, with the 5%
derates, as the read-back of section 8 used them.

=========== ======================= ======================= ==========
Clock       SS late / early, ps     FF late / early, ps     Run 014
=========== ======================= ======================= ==========
clk_core    302.4 / 254.1           195.3 / 164.9           302.7 / 254.4, 194.7 / 165.9
clk_rx0     161.5 / 133.2           96.6 / 79.7             161.9 / 133.2, 94.7 / 81.6
clk_rx1     166.6 / 138.2           98.6 / 81.9             167.0 / 138.7, 99.3 / 82.4
clk_tx      148.4 / 128.4           90.8 / 78.2             148.3 / 128.3, 90.8 / 78.2
clk_ahb     108.4 / 92.7            65.7 / 56.5             108.7 / 93.0, 65.8 / 56.6
=========== ======================= ======================= ==========

These are the arrivals of run 017, as its read-back used them. The
chip's clock tree must reach the
block's clock pins so that its own registers at each interface see the
clock at the same time as the block's registers, within the skew that its
own budget allows.

4. Clocks
=========

4.1 Sources
-----------

The following table gives the five clocks. Every pair is asynchronous.

=========== ========================= ============ =============== =======
Clock       Source                    ``func``     Uncertainty     Pin
                                      period       setup / hold    edge
=========== ========================= ============ =============== =======
clk_core    SoC PLL                   1.111 ns     30 / 8 ps       south
clk_rx0     MAC 0 recovered clock     6.3994 ns    150 / 8 ps      west
clk_rx1     MAC 1 recovered clock     6.3994 ns    150 / 8 ps      west
clk_tx      Ethernet reference        6.4 ns       150 / 8 ps      west
clk_ahb     fabric                    4.0 ns       100 / 8 ps      north
=========== ========================= ============ =============== =======

The receive clocks are timed at 156.25 MHz plus 100 ppm. In ``scan``
every clock runs at 10 ns.

4.2 Crossings
-------------

All crossings are inside the block, and no port is timed against a clock
other than its own. Single-bit levels cross through two-flop
synchronizers, receive and transmit data through Gray-pointer FIFOs, and
AHB accesses to core tables through a four-phase request and acknowledge
handshake with qualified data. Each crossing path is bounded at 1.0 ns by
``set_max_delay -ignore_clock_latency`` with its hold check removed. The
raw reset inputs are bounded in the same way into their synchronizers.
The chip must not declare clock groups or false paths between these
clocks on the block, since that would remove the bounds.

4.3 Tree
--------

The clock trees are built into the block, with every SRAM clock pin hung
on the register tree, and the chip must not buffer them again. The
following table gives insertion delay and skew at SS without derates,
measured by ``scripts/clock_report.tcl``.

=========== ============= ============ ============= ==========
Clock       Insertion     Skew         Limit         Run 014
=========== ============= ============ ============= ==========
clk_core    326.1 ps      73.7 ps      350 / 80 ps   328.5 / 79.9 ps
clk_rx0     167.6 ps      25.3 ps      350 / 80 ps   168.1 / 25.6 ps
clk_rx1     174.9 ps      46.1 ps      350 / 80 ps   175.0 / 46.1 ps
clk_tx      147.4 ps      13.0 ps      350 / 80 ps   147.0 / 12.9 ps
clk_ahb     104.7 ps      2.8 ps       350 / 80 ps   104.7 / 2.4 ps
=========== ============= ============ ============= ==========

These are run 017's figures at SS, the same in both modes (runs/017/
clock_report.txt); at FF clk_core has 220.0 ps of insertion and 65.4 ps
of skew. Skew is taken apart from the scheduled offset of section 4.4.
After routing, the clock-skew stage of the flow gave six leaf buffers of
u_unpacker their RVT twin and one clock gate of u_tx_stream_table its
SLVT twin, which took clk_core's skew from 80.8 ps to 73.7 ps (run 017
record); the chip must not resize or swap the block's clock cells.

4.4 Scheduled offsets
---------------------

One clock offset is scheduled, listed in ``constraints/clock_offsets.csv``
and built into the tree. ``make offset-table`` writes the hand-off table
(``build/checks/offsets/clock_offset_table.csv``) from the final database
and its SPEF. For each offset it gives the listed value, the offset as
built (the instance's mean clock arrival less the mean over its domain's
registers, in ``func``), and the worst setup and hold slack of the paths
that the instance launches or captures, at SS and FF in both modes. The
following table gives the built offset of run 017 (Built SS and FF
columns) and of run 014.

================================================ ======== ======== ======== ===============
Instance                                         Listed   Built SS Built FF Run 014
================================================ ======== ======== ======== ===============
``u_release.u_heap_ctrl.u_heap_mem.u_macro``     -90 ps   -86.2 ps -58.7 ps -85.2 ps SS, -58.0 ps FF
================================================ ======== ======== ======== ===============

The following table gives the worst slack of the paths that the heap
memory launches or captures, in run 017 and in run 014.

=========== ================== ================== ==========
Mode        SS setup / hold    FF setup / hold    Run 014
=========== ================== ================== ==========
``func``    +42.3 / +91.0 ps   +433.3 / +25.9 ps  +33.0 / +91.2, +428.4 / +25.9 ps
``scan``    +8931.3 / +91.0 ps +9322.3 / +25.9 ps +8922.0 / +91.2, +9317.4 / +25.9 ps
=========== ================== ================== ==========

The offset moves the heap memory's clock early, because its read data
reach the heap controller's address and carry registers at the end of the
cycle, while every path into the macro except its own read loop has time
to spare. Its slacks rest on the typical-only SRAM model (section 9).

5. Resets
=========

Each domain has its own active-low reset input. Assertion and release are
both synchronized in the domain, so a domain enters reset at most 4 of its
clock cycles after its input falls and leaves it at most 4 cycles after
the input rises. Every clock must run while its reset is low. The resets
may be asserted and released in any order. The following table gives each
reset with its minimum length.

=========== =========== ======== ========= ===================================
Reset       Domain      Edge     Minimum   While low
=========== =========== ======== ========= ===================================
rst_core_n  clk_core    south    100 ns    all tables and queues clear, both
                                           credit links down
                                           (``msg_in_bridge_up`` and
                                           ``msg_out_bridge_up`` low)
rst_rx0_n   clk_rx0     west     100 ns    ``rx0_tready`` low, receive
                                           buffer 0 flushed
rst_rx1_n   clk_rx1     west     100 ns    ``rx1_tready`` low, receive
                                           buffer 1 flushed
rst_tx_n    clk_tx      west     100 ns    ``tx0_tvalid``, ``tx1_tvalid``
                                           low, transmit FIFOs flushed
rst_ahb_n   clk_ahb     north    100 ns    ``ahb_hreadyout`` high, address
                                           phases ignored
=========== =========== ======== ========= ===================================

The 100 ns covers the synchronizer stages of the slowest peer domain
(6.4 ns clocks), the flush handshake of each crossing FIFO, and the peer
sampling the credit link levels. The hub must restart each credit link
from the link levels as the interface specification says.

6. Power
========

6.1 Supply pins and grid
------------------------

VDD and VSS are each 24 vertical M7 straps, 0.544 um wide and 10.8 um
apart, running from y = 2.151 um to 174.969 um. The first VSS strap
starts at x = 3.888 um and the first VDD strap at x = 4.504 um, so each
pair stands 0.072 um apart. The chip joins every strap from M8. The
following table gives the block's own grid.

=============================== ============ ============
Layer                           Width, um    Pitch, um
=============================== ============ ============
M1 and M2 rails (followpins)    0.018        row pitch
M5 straps                       0.120        10.8
M6 straps                       0.288        5.4
M7 straps (supply pins)         0.544        10.8
M5 straps over each SRAM        0.120        1.08
=============================== ============ ============

6.2 Power and static drop
-------------------------

The SRAM models carry no power, so each 256x128 macro is taken at 3 mW
and each other macro at 1 mW, 19 mW for the nine. These are estimates.
The following table gives the power and the static IR drop measured by
sign-off on the workload run, with ideal supplies on the 24 M7 pin
shapes of each rail.

=============================== ======================== ========== ===============
Figure                          Run 012                  Run 014    Run 017
=============================== ======================== ========== ===============
total power, TT, workload       73.3 mW                  72.6 mW    72.6 mW
of which clock network          15.0 mW                  14.3 mW    14.3 mW
of which leakage                1.3 mW                   1.3 mW     1.3 mW
IR drop, VDD                    2.21% (15.5 mV)          2.08%      2.08% (14.6 mV)
                                                         (14.6 mV)
IR drop, VSS                    2.25% (15.7 mV)          1.77%      1.77% (12.4 mV)
                                                         (12.4 mV)
limit per rail                  3%                       3%         3%
=============================== ======================== ========== ===============

The drops of the block and of the chip grid add, so the chip's own drop
to the block's M7 pins must stay within what the chip's budget leaves
after the block's, 0.92% of the supply with run 017's figures if the chip
holds 3% in all.

7. Test
=======

Scan shift runs at 100 MHz on every clock with ``scan_en`` and
``test_mode`` both high. ``test_mode`` opens every clock gate, whose test
enable is ``test_mode | scan_en``, and ``scan_en`` selects the scan input
of every scan flip-flop. In functional operation both must be held low.
The following table gives the twelve chains, each from ``scan_in[i]`` to
``scan_out[i]``.

===== =========== ======== ========
Chain Clock       Flops    Source
===== =========== ======== ========
0     clk_ahb     143      run 012
1, 5  clk_core    3,342    run 012
2-4,  clk_core    3,343    run 012
6-8
9     clk_rx0     684      run 012
10    clk_rx1     684      run 012
11    clk_tx      222      run 012
===== =========== ======== ========

No chain crosses a domain, so no lockup latch is needed. In each reset
synchronizer only the two flip-flops with the asynchronous clear are on no
chain. Its two retiming flip-flops are on their domain's chain and are
included in the counts above, so shift loads each domain's synchronized
reset. ASAP7's scan flip-flops have an inverting output, so a chain of odd length (0, 2 to 4 and 6 to 8 above)
inverts the shifted data. Every chain shifted through on the final
netlists of runs 012 and 014 (``scripts/scan_shift.sh``). Run 014 has
28,472 scan flip-flops, three fewer than run 012, all in chains 1 to 8
of clk_core, and its ``scan_chains.rpt`` gives the exact lengths.

8. Views
========

8.1 Hand-off set
----------------

The following table lists the hand-off views. ``make views`` writes those
that come from the layout into ``build/flow/views/``, each in an OpenROAD
session of its own on the final database.

=========================== ================================================ ==================
View                        File                                             Written by
=========================== ================================================ ==================
GDS                         ``build/flow/6_final.gds``                       ``make final``
abstract LEF                ``build/flow/views/acf_bridge.lef``              ``make views``
SS and FF Liberty, late     ``build/flow/views/acf_bridge_ss.lib``,          ``make views``
                            ``acf_bridge_ff.lib``
SS and FF Liberty, early    ``build/flow/views/acf_bridge_ss_early.lib``,    ``make views``
                            ``acf_bridge_ff_early.lib``
netlist                     ``build/flow/views/acf_bridge.v``                ``make views``
SPEF                        ``build/flow/6_final.spef``                      ``make final``
SDC per mode, as read       ``build/flow/views/acf_bridge_func.sdc``,        ``make views``
                            ``acf_bridge_scan.sdc``
offset hand-off table       ``build/checks/offsets/clock_offset_table.csv``  ``make offset-table``
constraints by mode         ``constraints/acf_bridge_func.sdc``,             committed
                            ``acf_bridge_scan.sdc``
=========================== ================================================ ==================

The netlist leaves out taps, fill and decap. The SDC views are the mode's
constraints as read on the built tree, so their port budgets name the
block's reference registers.

8.2 Timing models
-----------------

Each corner has a late and an early model of the cell ``acf_bridge``,
written by ``write_timing_model`` in one session from the routed block, its
extracted SPEF and the functional SDC. One corner is loaded a session,
because with both loaded the fast model takes the slow corner's
clock-to-output. The models cover ``func`` only, and scan shift at the chip
is timed on the netlist and SPEF.

The late model (library ``acf_bridge_ss``) takes every clock-to-output
table from the latest path and is read for setup. In the early model
(library ``acf_bridge_ss_early``) each clock-to-output table is moved down
by the difference between the latest and the earliest nominal arrival at
its port and edge, up to 26.7 ps at SS and 16.8 ps at FF on run 014, and
its check and clock tree arcs are those of the late model. The chip must
read both models at each corner::

  read_liberty -corner ss -max acf_bridge_ss.lib
  read_liberty -corner ss -min acf_bridge_ss_early.lib

The clock-to-output arcs are nominal and take the chip's 5% cell derates
like any cell. ``write_timing_model`` sets the SDC's derates aside, so each
setup and hold arc is moved by the slack that the block's derates cost at
its pin and edge in the same session. The chip must not derate the check
arcs again (``set_timing_derate`` without ``-cell_check`` leaves them
alone). Each model carries the block's clock insertion as
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on its clock pins.

The clock-to-output tables are indexed by the load on the pin and hold no
load of their own, so the model is written without the SDC's 5 fF output
load. The tables have no input slew axis, so every input is modelled at
the slew that the SDC's BUFx4_ASAP7_75t_R gives it on the block's own net.
The tool counts a driving cell into every arc, so the drive itself is
cleared before the model is written. The following table gives the clock
port slews of run 014 (rise, late).

=========== ========== ==========
Clock port  SS, ps     FF, ps
=========== ========== ==========
clk_core    69.0       31.8
clk_rx0     44.6       22.3
clk_rx1     55.0       27.0
clk_tx      53.2       25.0
clk_ahb     29.1       14.3
=========== ========== ==========

The data inputs are modelled at 20.6 ps at most at SS. A chip that drives
a clock pin with another slew must time that domain on the netlist and
SPEF.

8.3 Read-back
-------------

``make views-check``, which ``make signoff`` runs after the views, reads
the views back and fails on any of the following:

- the abstract LEF or any Liberty model does not load beside the kit's
  technology, cell and SRAM files, or a pin of one has no partner of the
  same name and direction in the other,
- the flat block's port slacks or the context's cannot be read,
- at any corner, an interface has no timed port, or a port is timed on
  one side only,
- at the worst input or output of an interface, or at any of its ports,
  setup or hold slack through the models differs from the flat block's by
  more than the bound.

For each corner, the flat block is timed with its SPEF and the functional
SDC, and a context netlist that instantiates the model with every pin on a
port of the same name is timed with the same SDC, the late model read with
``-max`` and the early one with ``-min``, its port delays moved by the
reference arrivals of section 3. The report,
``build/flow/views/check/readback.rpt``, holds one section per corner.

The bound is 8 ps. The following table gives the differences of run 017's
models (model less flat, in ps) at each interface's worst port, with the
largest over all its ports in parentheses.

=========== ======= ================ ================ ================ ================
Interface   Side    SS setup         SS hold          FF setup         FF hold
=========== ======= ================ ================ ================ ================
rx0         input   +2.5 (+2.8)      -0.9 (-1.0)      +1.5 (+1.7)      -1.0 (-1.1)
rx0         output  -0.5 (-0.5)      +2.2 (+2.2)      -0.5 (-0.5)      +1.0 (+1.0)
rx1         input   +3.9 (+4.1)      -2.6 (-2.6)      +2.6 (+2.8)      -2.5 (-2.5)
rx1         output  -2.5 (-2.5)      +3.9 (+3.9)      -2.3 (-2.3)      +2.5 (+2.5)
tx0         input   +3.7 (+3.7)      -3.0 (-3.0)      +2.8 (+2.8)      -2.8 (-2.8)
tx0         output  -3.0 (-3.1)      +3.4 (+3.6)      -2.6 (-2.7)      +2.5 (+2.7)
tx1         input   +3.7 (+3.7)      -3.0 (-3.0)      +2.8 (+2.8)      -2.8 (-2.8)
tx1         output  -3.0 (-3.1)      +3.2 (+3.6)      -2.5 (-2.7)      +2.3 (+2.6)
msg_in      input   +5.3 (+5.5)      -4.0 (-4.2)      +3.5 (+3.7)      -3.4 (-3.6)
msg_in      output  -3.8 (-4.2)      +5.4 (+5.4)      -3.1 (-3.5)      +3.4 (+3.4)
msg_out     input   +5.5 (+5.5)      -4.2 (-4.2)      +3.6 (+3.6)      -3.6 (-3.6)
msg_out     output  -4.2 (-4.2)      +5.3 (+5.4)      -3.6 (-3.6)      +3.4 (+3.5)
ahb         input   +1.5 (+1.7)      -0.5 (-0.5)      +0.8 (+1.0)      -0.5 (-0.6)
ahb         output  -0.4 (-0.5)      +1.3 (+1.5)      -0.2 (-0.5)      +0.6 (+0.8)
gptp        input   +5.5 (+5.5)      -4.2 (-4.2)      +3.6 (+3.7)      -3.6 (-3.7)
=========== ======= ================ ================ ================ ================

Every port is within 5.5 ps at SS and 3.7 ps at FF. What remains has one
sign pattern, inputs a little optimistic for setup and outputs a little
pessimistic. The chip's BUFx4 drives the model's lumped pin capacitance
where the flat block's drives the RC net of the port, which is the likely
cause, not separated further. Run 022 (release 1.1, section 11) put one
buffer at each clock pin, so that the pin is one cell input; its models
read back within 1.4 ps at SS and 0.7 ps at FF at every port
(runs/022/readback.txt), and the pattern above is gone. On run 021, the
same layout without those buffers, the clk_core ports read back 8.2 to
9.0 ps apart at SS, over the bound, with clk_core's pin holding 52 um of
wire to its root buffers. Before the early model and the two fixes
above, run 014's models read output hold up to 27.7 ps optimistic at SS
and 19.7 ps at FF, and output setup up to 10.5 ps pessimistic at SS.

The check was seen to fail on bad inputs, each read back in a folder of
its own on run 014: the earlier models (six rows over the bound at SS),
the late model renamed as the early one (seven rows at SS up to +27.4 ps,
six at FF), the early ``msg_out_first`` arc at FF raised by 20 ps
(+22.2 ps), the late ``gptp_time[27]`` setup arc at SS raised by 20 ps
(-14.5 ps) and a missing early file (``read_liberty -min`` fails). On
run 012, a model cut to half its length stopped the SS session
(``STA-0164 ... syntax error``) and left no rows and no verdict.

9. Figures on typical-only SRAM models
======================================

The SRAM timing views are typical only, so every figure that rests on
them is an estimate, with a 10% derate on the SRAM cells at SS and FF.
These are:

- setup and hold slack on paths into and out of the nine SRAMs, which
  include the worst setup paths of run 012 and the paths of the scheduled
  offset (section 4.4),
- the hold repair around the SRAM inputs and its share of cell area,
- the SRAM power (section 6.2) and with it the static IR drop, since the
  models carry no power and the macros are taken at 3 mW and 1 mW,
- the arcs of the Liberty models only where a port path passes an SRAM,
  which no port path does, since every port is registered.

10. Open items
==============

The following table gives what was open for the hand-off in run 014,
with its figure from runs 014, 016 and 017. Run 017 passes the whole
sign-off (SIGNOFF PASS, recorded at commit e09c565) and every own script,
and ``signoff/pending`` holds no row. The setup, clock and cell count
items of run 012 were closed in run 014.

=============================== ============================ ============================ ============================
Item                            Run 014                      Run 016                      Run 017
=============================== ============================ ============================ ============================
hold at FF                      two scan shift paths of      met, +5.6 ps in the          met, +5.0 ps in the
                                u_tx_stream_table, -6.0 and  sign-off                     sign-off
                                -2.8 ps
slew                            78 pins at SS, 28 at TT, 20  none at SS, TT or FF         none at SS, TT or FF
                                at FF
layout                          DRC and LVS pass             DRC, routing and LVS pass    DRC, routing and LVS pass
clk_core skew at SS             79.9 ps, pass                80.8 ps against 80 ps        73.7 ps, pass
Liberty read-back               output hold up to 27.7 ps    within 5.6 ps at SS and      within 5.5 ps at SS and
                                optimistic at SS (before     3.7 ps at FF, pass           3.7 ps at FF, pass
                                the early models)
=============================== ============================ ============================ ============================

Run 015's layout lost the router's patches in its repair round and fails
DRC and LVS; it is no hand-off candidate. Run 017's layout is the
released layout: its views were built and read back on its final
database (``make views views-check``). Run 018 rebuilt it, with its
views, from a clean clone at commit 0a91bf3, and release 1.0 rests on
that pass (README).

Release 1.0 has one functional item open. Under receive loads heavier
than its bench workload, ``rx0_tready`` and ``rx1_tready`` fall while the
port and core domains are out of reset: both ports receiving 24-byte
frames that are already due on arrival with 100 frames queued, and a
backward gPTP step with 60 frames queued while both ports receive. Those
loads start frames faster than the rule of section 2.2 of the interface
specification, but a frame due on arrival costs release 1.0 about 15
core cycles, more than the 11.5 core cycles between frames at that rule
(derived, not simulated), so the rule does not avoid the fall. A MAC in
front of the block must then hold its words. The RTL after
release 1.0 fixes this in the heap and release path, and the bench's
workload run plays those loads (verification plan, section 8.1). That RTL
adds the 128-bit ``free_bulk`` link from ``u_release`` to ``u_rx``. Run
022 took it through layout to GDS; it is not yet signed off (section 11
and the README).

A receive frame of at most 46 bytes may carry Ethernet padding after its
stream data (interface specification, section 5.1). The MAC in front of
the block passes such frames as they are, padding included.

11. What release 1.1 changes for the chip
=========================================

Release 1.1 is not yet signed off (README). Its layout pass is run 026,
with the transmit memories in the north-east corner, whose floorplan,
placement, clock tree and routes repeat run 024's; its views and sign-off
have not yet run. This section gives what its RTL and its layout change
for the chip. The other sections give release 1.0's figures, and its
timing models, clock arrivals, clock tree figures and power do not apply
to release 1.1, whose own will come from the views and sign-off of its
pass.

Function:

- A step of ``gptp_time`` of any size closes every open transmit frame
  within 64 core cycles, counted in ``TX_TIMEOUTS``, so the frames of a
  stream never carry presentation times of two time bases (interface
  specification, sections 5.4 and 6.2). On release 1.0 a forward step of
  2^31 ns or more (modulo 2^32) left an open frame open for up to 2.1 s,
  and a step back for the length of the step, while every message of the
  stream that arrived meanwhile joined it with a presentation time of the
  old time base. A large step is a normal event at the first
  synchronization or a change of grandmaster. Software that reads
  ``TX_TIMEOUTS`` sees these closes in it.
- Every register group request is answered within 32 core cycles also
  under back-to-back receive lookups, and a request that arrives while an
  operation is still in progress never changes it (receive path
  specification, section 5). On release 1.0 an RX_ID write could end
  with ERROR under such lookups and later land in the ID of another
  stream, with another request's write data.
- ``TX_FLUSHED`` no longer counts a frame that the MAC took whole in the
  transmit clock cycles before ``rst_tx_n`` took effect (interface
  specification, section 1.2).
- After a core reset, a transmit FIFO and a receive buffer clear their
  pointers and frame counts only once the other side has reported its
  flush, so no transmit port can start a stale frame, whatever the order
  in which the domains leave reset (transmit group specification,
  section 6.2).
- Receive ports no longer drop ``rx0_tready`` or ``rx1_tready`` under
  sustained frames on both ports, frames that are due on arrival, or a
  backward gPTP step with frames queued. A MAC in front of the block may
  rely on tready staying high while the port and core domains are out of
  reset and each port starts at most one frame in every 4 port cycles,
  which every 10 Gb/s Ethernet link meets (interface specification,
  section 2.2).
- A receive frame of at most 46 bytes whose length is greater than
  24 + stream_data_length is accepted, the bytes after the stream data
  being Ethernet padding; other length mismatches still count as length
  errors (interface specification, section 5.1). A chip that counted such
  frames as errors on release 1.0 sees them delivered.
- A held frame outside the presentation-time window is dropped as
  overdue or counted in STEP_DISCARDS, as the register map gives
  (design review rows S7 to S11).
- ``msg_in_bridge_up`` and ``msg_out_bridge_up`` come from one flip-flop,
  one cycle after the core reset ends, as before.

Pins: no port changes name, direction, width, side or layer, and the
outline is that of release 1.0. The hub message pins move south along the
east edge, below the transmit assembly and stream state memories, which
now stand in the north-east corner (specification, section 5.2). Measured
from the die's lower left corner on run 024's placement
(runs/024/pin_spans.txt), which run 026's repeats pin group by pin
group, ``msg_out_`` spans 28.5 to 37.1 um and
``msg_in_`` 67.0 to 74.1 um, except ``msg_in_keep``, which the block does
not use and which the pin placer put at 37.2 to 37.8 um, against 80.0 to
96.5 um for both groups on release 1.0. The chip's hub wiring must follow
them. The other groups keep release 1.0's spans. Each clock pin drives one
BUFx24_ASAP7_75t_L placed at the pin, which feeds the trees, so the pin is
one cell input; on release 1.0, clk_core's pin held its whole port net,
52 um to its root buffers.

Power: each rail has one more M7 strap, a pair centred on the stream state
memory on the east edge, VSS from x = 257.522 um and VDD from
x = 258.138 um, 0.544 um wide, over the same height as the others
(2.151 to 174.969 um), read on the power grid databases of runs 024
and 026. The chip
joins it from M8 like the other 24 of each rail.

=====================================================
Run 024: transmit memories in the north-east corner
=====================================================

Run 024 continues run 023 in the same clean clone and build folder, from
the floorplan stage on. Synthesis and scan insertion are run 023's (the
RTL of commit caf1e9e); the floorplan places the transmit assembly and
stream state memories in the north-east corner (commit c5e470b), and
every later stage is built again on the flow of that commit. The build
folder was lost before the clock-skew stage had finished, and the pass
was built again from an empty folder (section 14).

1. Reading of run 023's overflow
================================

Run 023's global route ended with 6,614 overflowed edges, all but a few
horizontal. Summed by position in its congestion report, the overflow
lies between x = 120 and 170 um and is spread evenly over the height of
the core:

======== ========== ======== ==========
x, um    overflow   y, um    overflow
======== ========== ======== ==========
120-130  65         0-40     1,557
130-140  980        40-80    1,420
140-150  4,794      80-120   1,391
150-160  722        120-160  1,610
160-170  53         160-175  636
======== ========== ======== ==========

In that band the floorplan had a column of macros from the south edge to
the north edge: frame bank 3 (x = 128.8 to 145.6 um) from the south edge
to y = 86 um, the heap memory on it, the stream state memory, and the
transmit assembly memory (x = 145.6 to 162.3 um) from y = 91 um to the
north edge. The macros block M1 to M4, so a net that crosses the column
runs on M6 over it. Over the assembly memory's 84 um of height, M6 gives
147 global routing cells of 6 tracks, about 880 tracks.

The nets whose pins lie on both sides of the assembly memory were counted
on run 023's clock tree database (pin bounding box from x < 145.6 to
x > 162.3 um, mostly within y = 91 to 175 um). There are 1,490 of them,
against some 880 tracks. 728 are driven by registers of
u_tx_stream_table: the stream IDs (``id_lo`` 410, ``id_hi`` 267) and the
clock gate outputs of their groups. The stream table's outputs (64-bit
ID, 32-bit transit time and 24-bit timeout of 32 streams, 3,900 bits)
feed the descriptor selects of tx_packer, and its registers are written
from the AHB side. Global placement had put 2,677 of its 3,993 registers
west of x = 140 um and 1,212 east of x = 160 um, and tx_packer's
per-stream state and part of its descriptor registers west, the rest
east, so the wide side of the selects crossed the column.

2. Trials
=========

Each trial ran global placement without timing (``-routability_driven``,
density 0.60, 6 threads) on run 023's power grid database, then a global
route with 10 congestion iterations and the flow's layer adjustment, in a
scratch folder. The scripts are not kept. The figures compare the trials
with each other; they are not the flow's own estimate.

================================================ ============ ===========
Trial                                            nets across  overflow
                                                 assembly     (10 iter.)
================================================ ============ ===========
run 023's global placement (timing-driven)       1,490 [1]_   3,804
old floorplan, placement without timing          1,319        4,438
old floorplan, stream table fenced east of the   2,602        not run
assembly memory
assembly and state memories in the north-east    none across  none
corner, pins west                                [2]_
================================================ ============ ===========

.. [1] counted after the clock tree
.. [2] the memories stand on the east edge, so no net crosses them

A fence (a placement region for the stream table's named registers) made
it worse: the unnamed select gates stayed outside the fence and west of
the memory, and the table's outputs crossed to them. The corner
placement removes the column itself. With the memories in the corner,
every macro west of x = 244.7 um stands south of y = 114 um, and the
transmit units and the stream table lie on one side of the assembly
memory's pins.

3. Floorplan change
===================

The assembly memory stands flush with the north and east edges, R0, pins
west, and the stream state memory below it on the east edge, R0, pins
west. The hub message pins take the east edge below the state memory,
``msg_out_`` from 28.5 to 37.1 um and ``msg_in_`` from 37.2 to 74.1 um
(the pin placer's positions on this floorplan). The requirements put the
hub interface on the east edge, which still holds. ``make
check-floorplan`` now holds these sides and orientations: on run 023's
placement it fails with 10 failures (both memories MY and off the east
edge, 83 ``msg_in_`` pins off their half), and on the trial placement of
the new floorplan every floorplan item passed (the trial had no scan
chains, so the chain items failed there). On run 024's own legalized
global placement every item passes, 673 ports on their sides and 12
chains among them (runs/024/check_floorplan.txt).

4. Power grid in the corner
===========================

Working the new floorplan through the power grid showed that the stream
state memory, now at x = 255.3 to 261.4 um, lay 1.9 um east of the last
M7 pair (252.3 to 253.5 um), with no M7 east of it, so its M6 straps were
fed from one end. A static analysis of the power-grid database
(``analyze_power_grid``, macro power only, 6 mW on the state memory,
3 mW on each 256x128 memory and 1 mW on the others, the M7 straps as
sources, 0.70 V) read the following drops at the state memory:

=============================================== ========== ==========
Grid                                            VDD, mV    VSS, mV
=============================================== ========== ==========
old floorplan (run 023's placement)             12.8       not run
new floorplan, run 023's grid                   21.8       not run
new floorplan, one more M7 pair at 258.6 um     6.5        6.3
(trial)
new floorplan, pair centred on the memory       6.2        6.3
(the flow's grid, commit 091b4bd)
=============================================== ========== ==========

The grid script places the pair by querying the memory. With the
memory at 1 mW, as the sign-off's power estimate has it, the flow's grid
reads 2.6 mV and 2.4 mV. The first placement of this run was built on the
old grid and stopped during its clock tree, once the drop was found; the
pass restarted from the grid stage. Its placement (SS +14.7 ps, FF hold
-10.7 ps, no overflow in the congestion estimate after 5 extra
iterations) is kept outside the build folder for comparison.

5. Placement
============

The following table gives the placement beside run 023's on the same
synthesized netlist (build/flow/reports/3_place_summary.rpt and the stage
logs).

=============================== ============== ==============
Figure                          Run 023        Run 024
=============================== ============== ==============
global placement                1,703 s [3]_   1,350 s
placement stage                 4,578 s        1,482 s
repair start, SS setup          -154.8 ps      -155.3 ps
                                (517 ends)     (760 ends)
placement, setup WNS at SS      +16.4 ps       +14.7 ps
placement, hold WNS at FF       -12.0 ps       -10.7 ps
placement, cell area            18,325.3 um2   18,315.8 um2
placement, utilization          58.0%          58.0%
congestion estimate             30 extra       5 extra
                                iterations,    iterations,
                                2,442 edges    no overflow
estimated wirelength            1,586,731 um   1,357,097 um
M6 demand in the estimate       225,790        190,360
=============================== ============== ==============

.. [3] beside a CI run on six cores

The congestion estimate ends without overflow after 5 extra iterations
(run 021, before the fault mends and on the old floorplan, needed 23),
and the wiring is 14% shorter. The worst setup path before repair now
runs from the register group's read data in u_tx_stream_table, which
stands east of the AHB registers, and repair closes it. Hold at FF is
left to the clock tree stage, as before.

6. Clock tree
=============

The clock tree stage took 1,549 s (run 023: 2,689 s) and gives SS setup
+15.7 ps, SS hold +25.3 ps, FF setup +324.3 ps and FF hold +1.8 ps on
estimated parasitics, at 20,022.1 um2 of cells and 61.8% utilization
(run 023: +15.1 ps and +8.0 ps). One level-2 buffer of clk_core was moved
toward its loads (clkbuf_2_0_0, latest level-2 load 211.8 to 203.9 ps),
and the heap memory takes its -90 ps offset (-83.4 ps on the tree's
estimate, reports/clock_offsets.rpt).

7. Global route
===============

The global route took 1,221 s and ended without overflow after 4 extra
iterations (run 023: 6,614 edges after 50 iterations, 3.5 hours)::

    Layer  Resource  Demand   Usage (%)  Max H / Max V / Total Overflow
    M4     1050832   487442   46.39%     0 /  0 /  0
    M6     760933    256969   33.77%     0 /  0 /  0
    Total  5918692   2040776   34.48%     0 /  0 /  0

The routed wiring is 1,436,033 um (run 023: 1,712,220 um). On the routes,
SS setup is -13.2 ps (TNS -203.2 ps) and FF hold -10.1 ps (TNS
-103.0 ps); run 021 had -48.6 ps and -16.7 ps at the same point, which
its ECO stage closed. The worst setup paths end in tx_packer's stream
state write (from the release engine's gPTP register, -13.2 ps) and its
assembly write data (from the ingress buffer's free pointer, -10.3 ps),
both now toward the north-east corner; the worst hold path is inside the
unpacker. ``make path-classes PATH_STAGE=5_1_grt
PATH_PARASITICS=global_routing``, run on the stage's database while the
later stages ran, sorts the 100 worst setup endpoints into 13 classes
(runs/024/paths_5_1_grt.txt): 36 from the ingress buffer's free pointer
to the packer's assembly write data and accumulator (-10.3 ps), and no
class of clock-gate enables below -0.4 ps (u_cfg_decode to the
u_tx_stream_table gates, five paths), which were the tightest class of
run 014 at this point.

8. Detailed routing
===================

Detailed routing took 4,781 s at 12 threads (run 021: 3,522 s) and ended
with no violation, from 48,055 after its first pass (run 021: 49,507),
and no antenna violation. Its wiring is 1,197,521 um (M2 231,192, M3
376,572, M4 331,636, M5 79,394, M6 144,652, M7 34,073 um) with 1,590,406
vias (build/flow/logs/5_2_route.log).

9. ECO stage
============

The ECO stage (5,618 s) read the routed layout's extraction as follows,
and after its repair and full route read the second table
(build/flow/reports/5_3_eco_slack.rpt)::

    Routed layout, extracted
      slew violations 23, capacitance violations 0
      ss   setup WNS     -32.2 TNS       -339.7   hold WNS      -6.0 TNS         -6.0
      ff   setup WNS     342.5 TNS          0.0   hold WNS     -15.7 TNS       -250.4
    After the repair, extracted
      slew violations 0, capacitance violations 0
      ss   setup WNS      10.9 TNS          0.0   hold WNS      25.5 TNS          0.0
      ff   setup WNS     344.2 TNS          0.0   hold WNS       6.6 TNS          0.0

Run 021 entered its ECO stage with 1,220 slew misses and SS setup
-55.7 ps, and left it with 152 slew misses and FF hold -24.9 ps for the
repair rounds. Here the repair found 130 slew violations on its own
estimate, inserted 189 buffers in 110 nets and resized 20 cells; setup
repair took all 227 violating endpoints with 198 resized cells (191 of
them threshold swaps); hold repair found 798 endpoints and inserted 869
buffers. The changed cells touched 2,108 nets, and the stage took up
115,685 signal wires for the full route, which went from 49,119
violations after its first pass to none in eight passes, with no
antenna violation. Every target of the stage is met on its extraction.

10. Swap stage and repair rounds
================================

With every target met on the ECO stage's extraction, the swap stage
(676 s) swapped no cell, and its report repeats the ECO stage's figures
under the same parasitics (build/flow/reports/5_4_swap_slack.rpt). The
repair-round stage (992 s) extracted the layout again and found it clean
(``mend: round 1 starts clean``), so it made no round and wrote its input
database under its own name::

    Round 1, extracted
      slew violations 0, capacitance violations 0
      ss   setup WNS      10.9 TNS          0.0   hold WNS      25.5 TNS          0.0
      ff   setup WNS     344.2 TNS          0.0   hold WNS       6.6 TNS          0.0

11. Slew stage
==============

The slew stage (7,032 s) found no pin over its 288 ps slew bound on the
repair rounds' extraction and the worst clock pin at TT at 46.0 ps
(28,661 pins), so it moved no repair buffer and added no tie cell. It put
one BUFx24 at each of the five clock pins (build/flow/reports/
5_5_slew_clock.rpt), which took the full route of the stage (49,288
violations after the first pass, none after the seventh) and its
extraction::

    Round 1, extracted
      slew violations 0, capacitance violations 0
      ss   setup WNS      16.0 TNS          0.0   hold WNS      23.8 TNS          0.0
      ff   setup WNS     343.5 TNS          0.0   hold WNS       3.3 TNS          0.0

The worst clock pin at TT is then 47.0 ps, within the stage's 60 ps guard.

12. A stage database older than its input
=========================================

``make final``, started after the slew stage, began the repair-round
stage again. That stage, finding nothing to repair, had copied its input
database with Tcl's ``file copy``, which keeps the source's date to the
second: 5_5_mend.odb was dated 05:17:27.000, 2.7 ms before its input
5_4_swap.odb, so make took it for out of date, and after it the slew
stage too. The stage was stopped by its process id within a minute.
flow/flow.mk then dated each stage's database when its session ended well (commit afc0558, narrowed in section 14).
In this build folder the date of 5_5_mend.odb was set by hand, once, to
one second after its input's; its content is unchanged (MD5 equal to
5_4_swap.odb, e09e0248c8d0890ccbabc503f10b2375). ``make final`` then
resumed at the Vt stage.

13. Vt stage and the stopped clock-skew stage
=============================================

The Vt stage (816 s) swapped no cell; SS setup +16.0 ps and FF hold
+3.3 ps stand as after the slew stage (build/flow/reports/
5_6_vt_slack.rpt). Its database is dated when its session ended, by the
flow's new recipe.

The clock-skew stage chose no swap and read clk_core at 74.3 ps of skew,
clk_rx0 21.8, clk_rx1 24.2, clk_tx 7.2 and clk_ahb 3.0 ps, all within
80 ps (build/flow/logs/5_7_skew.log). It was stopped by its process id
during its check session, when the working day ended, so it wrote
only its unchecked database under a working name, which make does not
take as built.

14. Rebuild from an empty build folder
======================================

The first build's folder was lost with its machine before the clock-skew
stage was run again. ``make signoff`` was then started in a clean clone of
commit 52abb10 with an empty build folder, on a new machine of the same
kind. Commit 52abb10 has the stage inputs of the first build (the RTL of
commit caf1e9e and the flow of commit 091b4bd), and adds only the dating
of each stage's database in flow/flow.mk and a report script, which no
stage reads. No other run shared the machine, apart from short function
checks (``signoff run --only``) at 4 jobs.

The following table compares each stage of the rebuild with the first
build, from the stage reports (build/flow/reports/) and logs. Synthesis
and scan insertion of the first build were run 023's.

==================== ===================================== ======================== ========================
Stage                Figure                                First build              Rebuild
==================== ===================================== ======================== ========================
synthesis            cell area                             23,074.7 um2 (run 023)   23,074.7 um2
scan insertion       chains, flops per chain               12, 143 to 3,364         the same, chain by chain
global placement     time                                  1,350 s                  849 s
placement            SS setup, FF hold                     +14.7 ps, -10.7 ps       +14.7 ps, -10.7 ps
                     cell area, utilization                18,315.8 um2, 58.0%      18,315.8 um2, 58.0%
                     time                                  1,482 s                  1,075 s
pins                 span of each group (pin_spans.tcl)    section 3                the same
clock tree           SS setup, SS hold                     +15.7 ps, +25.3 ps       +15.7 ps, +25.3 ps
                     FF setup, FF hold                     +324.3 ps, +1.8 ps       +324.3 ps, +1.8 ps
                     cell area                             20,022.1 um2             20,022.1 um2
                     heap memory offset, tree estimate     -83.4 ps                 -83.4 ps
                     time                                  1,549 s                  1,102 s
global route         overflow, wirelength                  0, 1,436,033 um          0, 1,436,033 um
                     SS setup, FF hold                     -13.2 ps, -10.1 ps       -13.2 ps, -10.1 ps
                     time                                  1,221 s                  689 s
detailed route       violations after pass 1, at the end   48,055, 0                48,055, 0
                     wirelength, vias                      1,197,521 um, 1,590,406  1,197,521 um, 1,590,406
                     time (12 threads)                     4,781 s                  2,703 s
ECO                  routed extraction: slew misses,       23, -32.2 ps, -15.7 ps   23, -32.2 ps, -15.7 ps
                     SS setup, FF hold
                     repair: slew buffers, setup           189, 198, 869            189, 198, 869
                     resizes, hold buffers
                     route violations after pass 1         49,119, 8 passes         49,119, 8 passes
                     after: SS setup, FF hold              +10.9 ps, +6.6 ps        +10.9 ps, +6.6 ps
                     time (12 threads)                     5,618 s                  3,361 s
swap                 cells swapped, SS setup, FF hold      0, +10.9 ps, +6.6 ps     0, +10.9 ps, +6.6 ps
                     database MD5                          e09e0248...              e09e0248...
repair rounds        ``round 1 starts clean``, copy        yes                      yes
slew                 worst TT clock pin before, after      46.0 ps, 47.0 ps         46.0 ps, 47.0 ps
                     route violations after pass 1         49,288, 7 passes         49,288, 7 passes
                     SS setup, FF hold                     +16.0 ps, +3.3 ps        +16.0 ps, +3.3 ps
                     time (12 threads)                     7,032 s                  3,450 s
Vt                   cells swapped, SS setup, FF hold      0, +16.0 ps, +3.3 ps     0, +16.0 ps, +3.3 ps
                     time                                  816 s                    420 s
clock-skew           swaps, clk_core skew                  0, 74.3 ps (stopped)     0, 74.3 ps, checked
                     time                                  not finished             802 s
final                SS setup, FF hold                     not run                  +16.0 ps, +3.3 ps
                     time, GDS                             not run                  524 s, written
==================== ===================================== ======================== ========================

Every figure that both builds reached is equal, so the
flow repeats on a new machine at its pinned thread counts. The databases
of the first build are lost, so the comparison rests on the reports, not
on the databases' checksums, but for the swap stage's database, whose MD5
(e09e0248c8d0890ccbabc503f10b2375, section 12) is the same on both
machines. Stage times are 30 to 45% shorter here. The
first build shared its machine with CI and path reports during some
stages, and the two machines were not compared otherwise.

On its first start, the swap stage stopped at once on its guard that the SPEF it reads is
not older than its input database::

    Error: mend_swap.tcl, 39 mend_swap: .../build/flow/5_3_eco_repaired.spef is older than 5_3_eco.odb

The ECO stage writes its database under a working name, extracts, writes
the SPEF and then renames the database, so the database is older than its
SPEF. The recipe of commit afc0558 (section 12) dated every stage's
database when its session ended, 100 s after that SPEF. The first build
had run its ECO stage before that recipe. flow/flow.mk now gives a stage's
database its input's date only when it would stand older than its input,
which is the case of section 12 alone, and leaves a database that the
stage wrote with its own date (commit 9fab3a7). The recipe is in no stage
digest. In this build folder the date of 5_3_eco.odb was set once by hand
to that of 5_3_eco_repaired.spef, 17:36:15, which is after its input's
(5_2_route.odb, 16:41:53); its content is unchanged. ``make signoff``,
started again in the same clone at commit 9fab3a7, resumed at the swap
stage about 50 minutes after the stop. The repair-round stage again found
nothing to repair, copied its input and took its input's date, so make
went on to the slew stage. The clone had been moved on to
commit d9dbe33 (the bench's gPTP step case) during the ECO stage and to
commit 9fab3a7 for the restart; neither changes a stage input.

15. Not run
===========

The rebuild reached the GDS (build/flow/6_final.gds). ``make signoff``
was stopped by its process id while it wrote the views, at the end of the
working day, after the abstract LEF and the netlist. The Liberty models,
the views' read-back, the own checks and the sign-off were not run. The
layout picture (doc/layout.png) was drawn from the final database by
``make picture``.

16. Third build
===============

The second build's folder was lost with its machine after the final
stage, before the Liberty models had been written, so the pass was built
a third time from an empty build folder, on a new machine of the same
kind, in a clean clone of commit 8c0dfcf. Its stage inputs are those of
the second build: since commit 9fab3a7 no file under rtl/, sram/,
constraints/ or flow/, nor design.json, has changed. ``make final`` ran
from synthesis on, with no other flow on the machine; beside it ran one
``signoff run --only lock,design,bench`` at 3 jobs in the main checkout
during synthesis (19 of 19 bench items) and the sign-off checks of
section 16.1.

The following table compares the third build with the second (section
14), from the same stage reports and logs.

==================== ===================================== ======================== ========================
Stage                Figure                                Second build             Third build
==================== ===================================== ======================== ========================
synthesis            cell area                             23,074.7 um2             23,074.7 um2
scan insertion       chains, flops per chain               12, 143 to 3,364         the same, chain by chain
                                                                                    (28,642 flops)
global placement     time                                  849 s                    1,297 s
placement            SS setup, FF hold                     +14.7 ps, -10.7 ps       +14.7 ps, -10.7 ps
                     cell area, utilization                18,315.8 um2, 58.0%      18,315.8 um2, 58.0%
                     time                                  1,075 s                  1,319 s
pins                 span of each group (pin_spans.tcl)    runs/024/pin_spans.txt   the same
clock tree           SS setup, SS hold                     +15.7 ps, +25.3 ps       +15.7 ps, +25.3 ps
                     FF setup, FF hold                     +324.3 ps, +1.8 ps       +324.3 ps, +1.8 ps
                     cell area                             20,022.1 um2             20,022.1 um2
                     heap memory offset, tree estimate     -83.4 ps                 -83.4 ps
                     time                                  1,102 s                  1,454 s
global route         overflow, wirelength                  0, 1,436,033 um          0, 1,436,033 um
                     SS setup, FF hold                     -13.2 ps, -10.1 ps       -13.2 ps, -10.1 ps
                     time                                  689 s                    1,058 s
detailed route       violations after pass 1, at the end   48,055, 0                48,055, 0
                     wirelength, vias                      1,197,521 um, 1,590,406  1,197,521 um, 1,590,406
                     time (12 threads)                     2,703 s                  5,109 s [4]_
==================== ===================================== ======================== ========================

.. [4] with sign-off checks at 3 and 4 jobs beside it (section 16.1)

Every figure is equal through the detailed route, the third time for
every stage from synthesis to the route. The stage times of this machine
are 20 to 55% longer than the second build's where nothing else ran
(global placement 1,297 s against 849 s, the clock tree 1,454 s against
1,102 s, the global route 1,058 s against 689 s). At those rates the
pass would have reached the final stage about 6 hours after synthesis,
and the views and the sign-off would have ended after the working day.
The third build was therefore continued from its routed database as run
025, whose ECO stage puts in the clock-port buffers that the slew stage
had routed the whole block again for (run 025 record).

The power grid of this build has 25 M7 straps on each rail, 0.544 um
wide, from y = 2.151 to 174.969 um: 24 at a pitch of 10.8 um from
x = 3.888 um (VSS) and 4.504 um (VDD), and the pair centred on the stream
state memory, VSS from x = 257.522 um and VDD from x = 258.138 um (read
from build/flow/2_3_pdn.odb).

16.1 Sign-off checks on stage databases
---------------------------------------

While the later stages ran, sign-off checks that need no GDS were run
with ``--only`` on stage databases of this build, through a copy of
signoff/acf_bridge.toml outside the repository in which only the
database differs (``odb``). These runs are no sign-off. They show, before
the sign-off, whether the release 1.1 RTL passes on its own netlist the
checks that compare the netlist with the RTL, its crossings and its
gate-level simulation, which no sign-off has yet run on it.

=================================== ============================== ==================================================
Database                            Checks (4 jobs)                Result
=================================== ============================== ==================================================
3_place.odb                         structure, equiv, crossings,   PASS, 4 of 4: structure 7 of 7, equiv 6 of 6,
                                    rtl                            crossings 9 of 9 (471 s), rtl 7 of 7 (1,413 s)
4_cts.odb                           structure, rtl                 PASS, 2 of 2: structure 7 of 7, rtl 7 of 7
                                                                   (1,307 s), the same lines as on 3_place.odb
4_cts.odb                           gatesim (3 jobs)               PASS, 24 of 24 items (2,557 s)
=================================== ============================== ==================================================

The ``rtl`` lines on 3_place.odb::

    pass outputs 277 of 277 outputs proved equal to the RTL
    pass registers 28610 of 28622 registers' next states proved equal to the RTL
    pass clocks 28589 of 28589 registers' clocks and edges proved equal to the RTL
    pass resets 28589 of 28589 registers' resets and sets proved equal to the RTL
    pass macros 1126 of 1126 macro inputs proved equal to the RTL
    pass random 0 differences from the RTL in 64 random runs of 20000 cycles
    note: not a full proof: 12 of 87203 compare points rest on 20000 random cycles (u_reg.u_ahb_regs.access_addr[0], ...[14], ...[15] and 9 more)

The crossings of the release 1.1 RTL, whose transmit FIFOs and receive
buffers now clear their pointers only after the other side's flush
report, match the configuration's ``[[crossing]]`` entries with no
unlisted crossing.

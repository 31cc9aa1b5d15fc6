==================================
ACF Stream Bridge Layout Checks
==================================

1. Scope
========

The bridge is signed off flat as ``acf_bridge`` at SS 0.63 V 100 C and FF.
The sign-off command measures timing, layout and the testbench. Four
targets of the bridge requirements (section Targets) are measured by the
project's own scripts, which read the flow's databases and netlists. Each
script prints its figure, exits with 0 on a pass, 1 on a missed target and
2 when it cannot measure, and writes its outputs under ``build/checks/``.

The following table lists the scripts with their limits.

========================== ============================== ======================================
Script                     Figure                         Limit
========================== ============================== ======================================
check_hold_buffers.tcl     ``hold_buffer_area_pct``       under 8% of standard-cell area
check_vt_share.tcl         ``slvt_cell_pct``              at most 32% of standard cells
clock_report.tcl           ``clock_insertion_ps_M_C_K``   350 ps per domain, offsets included
                           ``clock_skew_ps_M_C_K``        80 ps, apart from scheduled offsets
                           offset of each listed sink     150 ps at most
scan_shift.sh              every chain of ``scan_in``     exact length and polarity
========================== ============================== ======================================

Every limit comes from the bridge requirements, section Targets, except
the scan shift, which the sign-off rules of the same document ask for. The
design specification, section 6 (Clock tree, power and closure), derives the
hold budget and the tree targets.

2. Usage
========

The scripts are run from the project root, because the SDC sources its
files by relative path. OpenROAD takes no script arguments, so the Tcl
checks read their inputs from the environment.

.. code-block:: sh

   ODB=build/flow/4_cts.odb openroad -exit -no_init -threads 4 scripts/check_hold_buffers.tcl
   ODB=build/flow/4_cts.odb openroad -exit -no_init -threads 4 scripts/check_vt_share.tcl
   ODB=build/flow/4_cts.odb [SPEF=FILE] [MODE=func|scan] [CORNER=SS|FF] [OFFSETS=FILE] [OUT=DIR] \
     openroad -exit -no_init -threads 4 scripts/clock_report.tcl
   [OUT=DIR] scripts/scan_shift.sh build/flow/4_cts.odb build/flow/reports/scan_chains.rpt

3. Hold buffer area
===================

Hold repair in OpenROAD names each inserted buffer ``hold<N>``. The HB
delay cells are barred from every other repair, so an HB cell is counted as
hold repair whatever its name. The share is the area of those cells over the
area of all standard cells, without macros, taps, fill and decap.

A share of zero is reported only for a database that holds a clock tree
(``clkbuf*`` cells) with every cell placed, since hold repair follows the
tree. A database before the tree, an unreadable file or a cell named like
hold repair in another pattern stops the check with exit code 2.

4. SLVT share
=============

The flavour is read from the ASAP7 cell suffix (``_SL``, ``_L``, ``_R``,
``_SRAM``). The share counts cells, not area, over the same population as
section 3. A cell without one of these suffixes stops the check.

5. Clock insertion, skew and offsets
====================================

5.1 Measurement
---------------

The clock targets hold in both modes at both corners, and ``make
own-clock`` runs the script four times (``MODE`` func or scan, ``CORNER`` SS
or FF). Each figure is named by mode, corner and clock (``M_C_K``). The
session reads the corner's Liberty of LVT, RVT and SLVT cells and the four
macro views, the database, and the mode's SDC with ``::clock_tree_built``
set, and propagates every clock. In the scan mode ``test_mode`` and
``scan_en`` hold the test enable of every clock gate at 1, and OpenSTA then
passes no clock edge through the gate, so both holds are lifted before the
latencies are read. The offset slacks are read before that, with the
mode's constraints as written. Parasitics come from
a SPEF when ``SPEF`` is set. Otherwise they are estimated from placement,
with clock wires at the M5 resistance as in the flow.

The sinks of a domain are the register and macro clock pins that
``all_registers -clock_pins`` finds for it. Clock gates are part of the tree
and are left out. The latency of a sink is its rising clock arrival from the
port, which includes the port's driving cell as the SDC sets it.
Insertion and skew are read with the timing derates removed, because the
5% early and late derates would widen every spread by a tenth of the
latency. Skew is the spread of latency minus the scheduled offset of each
sink. A database without a clock tree stops the check.

5.2 Offset table
----------------

Scheduled offsets are listed in ``constraints/clock_offsets.csv``, one row
per instance after the header ``instance,offset_ps,reason``. A negative
offset is early. The instance must exist and have a clock pin in one of the
five domains, and every field must be present. The table is empty until the
first path report asks for an offset.

5.3 Hand-off table
------------------

The script writes ``clock_domains.csv`` and ``clock_offsets_handoff.csv``
under ``OUT`` (default ``build/checks/clock_MODE_CORNER``) and prints both. The hand-off
table holds every scheduled offset with its clock, offset, measured latency,
the worst setup and hold slack at the corner of the paths launched or captured at
that instance (derates included), and the reason.

6. Scan shift
=============

The script writes the Verilog netlist from the database, or takes one as
given, and reads the chain list that ``flow/scripts/scan_stitch.tcl``
writes. Without a list, the chains are traced from each ``scan_in[i]``
through buffers and the SI and QN pins of the SDFH flops. The trace runs in
either case, and a trace that disagrees with the list is a failure.

Cell models are written under ``OUT`` from the SS Liberty functions of the
cells that the netlist uses. Flops update 1 ps after the clock edge, so the
zero-delay clock tree cannot race the scan data. The clock gate model is
written from its state table, and the macros are tied-off black boxes.

The testbench ``tb/scan_shift_tb.sv`` holds ``scan_en`` and ``test_mode``
at 1 and runs all five clocks at 10 ns in phase. Each chain receives
alternating bits, a walking one and a walking zero, with the single bits at
a place of its own. The output is compared with the input after every shift
count and both polarities. A chain passes when the pattern appears after
exactly its listed length with no unknown bits. Because every SDFH cell has
only QN and the stitch adds no correction, the expected polarity is
inverted for a chain of odd length.

Icarus took 3 minutes for the trial netlist (64,000 cells, 1,362 shifts)
and 30 minutes for the real one (123,000 cells, 4,733 shifts).

7. Results
==========

The trial design has been through clock tree synthesis and hold repair.
The real design had reached global placement with chains stitched, so its
scan shift ran on the netlist before the tree and hold repair. The
following table gives the figures measured.

======================= ============================= ============================
Check                   Trial, ``4_cts.odb``           Real, ``3_1_global.odb``
======================= ============================= ============================
hold buffer area        2.86% (3,809 BUFx2, 278 um²)  not measured, no clock tree
SLVT share              0.00% of 64,266 cells         0.00% of 122,975 cells
clk_core insertion      417.5 ps, fail                not measured, no clock tree
clk_core skew           106.4 ps, fail                not measured
clk_rx0, clk_rx1        145.9 and 182.7 ps, skew 9    not measured
clk_tx, clk_ahb         207.7 and 202.7 ps, skew 36   not measured
scheduled offsets       none listed                   none listed
scan shift              12 chains pass (328 to 1234)  12 chains pass (151 to 4605)
======================= ============================= ============================

The latest clk_core sink on the trial is the clock pin of
``u_tx_packer.u_tx_asm_mem.u_macro`` at 417.5 ps, and the earliest
registers arrive at 311.2 ps. The trial clock figures rest on placement
estimates and on the typical-only SRAM views.

The scripts ran again on the final layout of run 012, the clock report
with the extracted SPEF of the final stage. The following table gives the
figures.

======================= ==============================================
Check                   Run 012, ``6_final.odb``
======================= ==============================================
hold buffer area        3.41%, pass
SLVT share              0.00%, pass
clk_core insertion      401.7 ps, fail
clk_core skew           126.9 ps, fail
clk_rx0, clk_rx1        168.9 and 173.4 ps, skew 20.4 and 42.0 ps
clk_tx, clk_ahb         138.2 and 110.0 ps, skew 10.8 and 4.3 ps
scheduled offsets       u_heap_mem -90 ps: setup +21.2 ps, hold +82.0 ps
scan shift              12 chains pass, 3,471 shift cycles (Icarus)
======================= ==============================================

Run 014 ran every script on its final database and SPEF (``make
own-hold own-vt own-clock own-scan offset-table``), and the floorplan check
on its placement. The following table gives the figures.

======================= ==============================================
Check                   Run 014, ``6_final.odb``
======================= ==============================================
hold buffer area        3.30%, pass
SLVT share              0.20% (236 cells), pass
clk_core insertion      328.5 ps at SS, 221.5 ps at FF, both modes, pass
clk_core skew           79.9 ps at SS, 68.0 ps at FF, both modes, pass
clk_rx0, clk_rx1        168.1 and 175.0 ps, skew 25.6 and 46.1 ps (SS)
clk_tx, clk_ahb         147.0 and 104.7 ps, skew 12.9 and 2.4 ps (SS)
scheduled offsets       u_heap_mem -90 ps: setup +33.0 ps, hold +91.2 ps
scan shift              12 chains pass, 3,471 shift cycles
floorplan               pass, frozen outline, 12 chains, 28,472 flops
======================= ==============================================

Run 015 ran the scripts on its final database and SPEF (``make own-hold
own-vt xcheck own-clock own-scan offset-table``) and the read-back of its
views (``make views-check``). The following table gives the figures.

======================= ==============================================
Check                   Run 015, ``6_final.odb``
======================= ==============================================
hold buffer area        3.35%, pass
SLVT share              0.20% (236 cells), pass
four-state X check      pass, no control output unknown after reset
clk_core insertion      330.1 ps at SS, 222.9 ps at FF, both modes, pass
clk_core skew           81.8 ps at SS, fail, 69.6 ps at FF, both modes
clk_rx0, clk_rx1        167.4 and 175.1 ps, skew 25.1 and 46.3 ps (SS)
clk_tx, clk_ahb         147.0 and 104.6 ps, skew 11.9 and 2.4 ps (SS)
scheduled offsets       u_heap_mem -90 ps: setup +39.6 ps, hold +91.3 ps
scan shift              12 chains pass, 3,471 shift cycles
views read-back         pass, within 5.5 ps at SS and 3.6 ps at FF
======================= ==============================================

The repair round routed the clock nets again with every other net, and
clk_core's skew at SS moved from 79.9 ps to 81.8 ps against the 80 ps
target, with the latest sink unchanged within 2 ps.

Run 016 ran the same scripts on its final database and SPEF, and the
read-back of its views, beside its recorded sign-off. The following table
gives the figures.

======================= ==============================================
Check                   Run 016, ``6_final.odb``
======================= ==============================================
hold buffer area        3.38%, pass
SLVT share              0.20% (238 cells), pass
four-state X check      pass, no control output unknown after reset
clk_core insertion      329.4 ps at SS, 222.4 ps at FF, both modes, pass
clk_core skew           80.8 ps at SS, fail, 68.5 ps at FF, both modes
clk_rx0, clk_rx1        167.6 and 174.9 ps, skew 25.3 and 46.1 ps (SS)
clk_tx, clk_ahb         147.4 and 104.7 ps, skew 13.0 and 2.8 ps (SS)
scheduled offsets       u_heap_mem -90 ps: setup +42.3 ps, hold +91.0 ps
scan shift              12 chains pass, 3,471 shift cycles
views read-back         pass, within 5.6 ps at SS and 3.7 ps at FF
======================= ==============================================

Run 016 made two repair rounds, each routing the clock nets again, and
clk_core's skew at SS stands 0.8 ps over the target.

Run 017 added the clock-skew stage after the threshold swaps (run 017
record) and ran the same scripts on its final database and SPEF beside its
recorded sign-off. The following table gives the figures.

======================= ==============================================
Check                   Run 017, ``6_final.odb``
======================= ==============================================
hold buffer area        3.38%, pass
SLVT share              0.20% (239 cells), pass
four-state X check      pass, no control output unknown after reset
clk_core insertion      326.1 ps at SS, 220.0 ps at FF, both modes, pass
clk_core skew           73.7 ps at SS, 65.4 ps at FF, both modes, pass
clk_rx0, clk_rx1        167.6 and 174.9 ps, skew 25.3 and 46.1 ps (SS)
clk_tx, clk_ahb         147.4 and 104.7 ps, skew 13.0 and 2.8 ps (SS)
scheduled offsets       u_heap_mem -90 ps: setup +42.3 ps, hold +91.0 ps
scan shift              12 chains pass, 3,471 shift cycles
views read-back         pass, within 5.5 ps at SS and 3.7 ps at FF
======================= ==============================================

Run 018 ran every script again in ``make signoff`` from a clean clone at
commit 0a91bf3, on a final database that is bit for bit equal to run
017's, and ``make check-floorplan`` in the same clone. Each printed the
figures of the table above and passed (runs/018/own_checks.txt).

Run 022 (release 1.1's layout) ran every script by ``make -k views-check
own-checks`` on its final database and SPEF, beside its sign-off. Its log
was lost with the build folder before an excerpt was committed, so the
figures below are those read from it at the time (run 022 record,
section 8). The following table gives them.

======================= ==============================================
Check                   Run 022, ``6_final.odb``
======================= ==============================================
hold buffer area        3.73%, pass
SLVT share              0.15%, pass
four-state X check      pass, no control output unknown after reset
clk_core insertion      327.9 ps at SS, 231.1 ps at FF, both modes, pass
clk_core skew           70.1 ps at SS, 62.6 ps at FF, both modes, pass
clk_rx0, clk_rx1        182.4 and 182.4 ps, skew 23.2 and 21.7 ps (SS)
clk_tx, clk_ahb         160.7 and 124.4 ps, skew 12.2 and 2.9 ps (SS)
scan shift              12 chains pass, 3,488 shift cycles
views read-back         pass, within 1.4 ps at SS and 0.7 ps at FF
======================= ==============================================

The slower domains' insertion is 13 to 20 ps above run 017's, since each
clock pin now drives one buffer at the pin (run 022 record, section 3).
The slew stage times clock-pin slew at TT in a session of its own
(flow/scripts/clock_slew_tt.tcl) and stops on a pin over 60 ps; that is
a stage guard of the flow, and the sign-off's clocks check is what
judges the figure.

8. Failure runs
===============

Each script was run once on a damaged copy under ``build/checks/damaged/``.
The following table gives the input and the lines that were printed.

=================== ========================================== ===================================================================
Check               Damaged input                              Printed (exit code)
=================== ========================================== ===================================================================
hold buffer area    every ``hold<N>`` swapped to BUFx24        ``FIGURE hold_buffer_area_pct 15.03``, ``FAIL 15.03% is not under 8.0%`` (1)
hold buffer area    ``3_place.odb``, before the tree           ``cannot measure: no clock tree buffers`` (2)
SLVT share          two cells in five swapped to ``_SL``       ``FIGURE slvt_cell_pct 40.00``, ``FAIL 40.00% is over 32.0%`` (1)
clock report        heap macro listed at -180 ps               ``FAIL offset of u_heap_ctrl.u_heap_mem.u_macro is -180 ps, over 150.0 ps`` (1)
scan shift          chain 5 flop 601 fed from flop 600's input ``chain  5  length  1233  FAIL pattern appears after 1232 shifts`` (1)
scan shift          chain 9 flop 501 scan input left open      ``chain  9  length  1128  FAIL broken: no delay matches the pattern`` (1)
floorplan           run 009 placement, 262.44 x 174.96 um core ``FAIL: core is 262.440 x 174.960 um, not the frozen 259.254 x 172.800 um``, ``FAIL: die area 47825 um2, over 46820 um2``
clock report        ``MODE=test``                              ``cannot measure: MODE is 'test', not func or scan`` (2)
=================== ========================================== ===================================================================

The damaged scan netlist also failed the trace, with two continuations
after flop 599 of chain 5 and none after flop 500 of chain 9. The clock
report on the real database stopped with exit code 2 because no tree was
built yet.

9. Not checked
==============

The scan simulation uses zero-delay models and checks shift only, not
capture. Latencies in the scan mode are read with the test holds lifted,
as 5.1 explains.

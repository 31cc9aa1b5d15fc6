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

Every script runs in ``make signoff`` on the final database and its SPEF
(``make own-checks``), beside the sign-off, and ``make check-floorplan``
runs on the legalized placement. The following table gives the figures of
release 1.0 (run 017, repeated exactly by run 018 from a clean clone,
runs/018/own_checks.txt) and of release 1.1 (run 024) as far as it has
been measured.

======================= ======================================== ========================================
Check                   Release 1.0, run 017                     Release 1.1, run 024
======================= ======================================== ========================================
hold buffer area        3.38%, pass                              not yet run
SLVT share              0.20% (239 cells), pass                  not yet run
four-state X check      pass, no control output unknown          pass on the RTL of commit d3c4b1d
clk_core insertion      326.1 ps at SS, 220.0 ps at FF, pass     not yet run
clk_core skew           73.7 ps at SS, 65.4 ps at FF, pass       not yet run
clk_rx0, clk_rx1        167.6 and 174.9 ps, skew 25.3 and        not yet run
                        46.1 ps (SS)
clk_tx, clk_ahb         147.4 and 104.7 ps, skew 13.0 and        not yet run
                        2.8 ps (SS)
scheduled offsets       u_heap_mem -90 ps: setup +42.3 ps,       not yet run
                        hold +91.0 ps (SS)
scan shift              12 chains pass, 3,471 shift cycles       not yet run
views read-back         pass, within 5.5 ps at SS and 3.7 ps     not yet run
                        at FF
floorplan               pass, 12 chains, 28,472 flops            pass, 12 chains, 28,642 flops,
                                                                 673 ports on their sides
                                                                 (runs/024/check_floorplan.txt)
======================= ======================================== ========================================

Clock figures are the same in both modes. In release 1.1 each clock pin
drives one buffer at the pin, which adds its delay to the insertion of
every domain. The slew stage times clock-pin slew at TT in a session of
its own (flow/scripts/clock_slew_tt.tcl) and stops on a pin over 60 ps.
That is a stage guard of the flow, and the sign-off's clocks check is what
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

================================
Run 012: second pass to the GDS
================================

The layout was rebuilt from synthesis with the flow at commit e93aeeb,
which changes five things against run 010. Stages ran at 8 threads,
detailed routing and the ECO stage at 12. The keep-out script joined the
routing stage's input list while the run was at global routing, so that
stage's content stamp was written by hand afterwards, from the same files
that the stage had read.

1. Changes
==========

Tie cells. The floorplan gives each TIEHI load a tie of its own (61 ties).
repair_tie_fanout puts each new tie on its load's pin, which for an SRAM
input lies over the macro and off the rows, and the power grid's
connectivity check stopped on them (PSM-0069, the CI run of commit
60a6932). The new ties are now left unplaced for global placement.

Register names. Yosys's memory passes joined words of small register
arrays and gave the joined word one word's name, so that the unpacker's
netlist register ``rows[1][k]`` held the RTL's ``rows[2][k]``. Its FSM pass
re-encoded the state registers under new names. The RTL comparison of
run 010 paired registers by name and so reported 10,866 register next
states as different. Register arrays are now mapped word by word before
synthesis (flow/scripts/synth_canonicalize.tcl), and synthesis runs with
-nofsm. Synthesis gives 103,165 cells (102,722 before) on the same
22,898 um2, and 28,475 scan flip-flops.

Power grid. The static drop of run 010 lay at the small SRAMs, which the
workload gives about 6 mW each. OpenROAD's analyze_power_grid was run on
the power-grid database of this run with only the nine macros' workload
and with the M7 pin shapes as sources. The following table gives the VDD
drop at the worst macro for each grid tried. The last row is the grid of
this run.

==================================================== ======== ==============
Grid                                                 VDD      Worst macro
==================================================== ======== ==============
run 010: macro M5 2.7 um, M6 10.8 um, M7 21.6 um     50.2 mV  u_tx_state_mem
macro M5 1.08 um                                     28.2 mV  u_tx_state_mem
M7 10.8 um                                           40.0 mV  u_tx_state_mem
macro M5 1.08 um, M6 5.4 um                          26.1 mV  u_rx_seq_mem
macro M5 1.08 um, M7 10.8 um                         18.7 mV  u_tx_state_mem
macro M5 1.08 um, M6 5.4 um, M7 10.8 um              12.4 mV  u_tx_state_mem
==================================================== ======== ==============

M6 straps of the macro grid every 2.16 um cut the core straps over the
macros and failed the connectivity check, so they were not taken.

Via spacing. Each V1.S.2 marker of run 010 lies between a VIA12 that the
router dropped on the M1 finger of an ICGx8DC clock pin and the pin's own
cut, 18.4 or 20.6 nm corner to corner against the deck's 23 nm. A search
of the whole database found four more outside the windows drawn. The
technology LEF gives V1 no corner rule, so the router's own check passed
them. Only the ICG*DC masters have such spots, at three places that
depend on the cell's x position modulo 36 nm. Detailed routing and the ECO
stage now put an 18 nm V1 obstruction on each such spot that lies on an M1
track (1,785 in this run) and take them off after routing.

ECO stage. After its repair the stage now takes up every signal wire and
routes the block again on the guides. Tried first on a copy of the routed
database of run 010 at 6 threads, the first pass of the router ended
without DRT-1231 (37,963 violations), and the session was then stopped to
free memory for this run. A first try of that probe had been stopped by
the kernel's out-of-memory killer beside another job.

2. Figures
==========

The following table gives the figures of each stage against run 010.
Timing up to global routing is on estimated or global-route parasitics,
later on extracted parasitics.

============================== ==================== ====================
Figure                         Run 010              Run 012
============================== ==================== ====================
cells after synthesis          102,722              103,165
utilization at floorplan       56.2%                56.2%
SS setup WNS, placed           +5.1 ps              +11.5 ps
FF hold WNS, placed            -14.6 ps             -14.4 ps
SS setup after the tree        +3.0 ps              +7.7 ps
FF hold after the tree         -2.2 ps              -0.0 ps
hold buffers after the tree    7,641                8,304
utilization after the tree     61.2%                61.3%
global routing overflow        0                    0 (18 extra passes)
SS setup WNS, global routes    -23.3 ps             -26.0 ps
FF hold WNS, global routes     -26.8 ps             -39.3 ps
detailed routing violations    0 after 8 passes     0 after 8 passes
SS setup WNS, extracted        -33.8 ps             -26.3 ps
FF hold WNS, extracted         -28.9 ps             -37.2 ps
slew violations, extracted     1,903                1,122
ECO stage                      stopped              3,204 s, 26.8 GB peak
SS setup WNS after the ECO     n/a                  -52.8 ps, TNS -791.5 ps
FF hold WNS after the ECO      n/a                  +6.4 ps
slew violations after the ECO  n/a                  624, one capacitance
global placement               1,155 s              1,010 s
placement repair               1,472 s              957 s
tree stage                     1,580 s              790 s
global routing                 1,624 s              1,089 s
detailed routing               2,983 s              2,880 s, 23.8 GB peak
final stage                    530 s                528 s
============================== ==================== ====================

3. ECO stage
============

On extracted parasitics the repair resized 217 cells and inserted 330
buffers on 436 nets for slew, resized 115 cells for setup (89 of them by
threshold), and inserted 692 hold buffers. Its own estimate then read
+6.2 ps of setup and +10.0 ps of hold, with the new nets timed without
wires (EST-0027). The router took up all 110,459 signal nets and routed
them again in six passes (51,026, 7,974, 5,776, 150, 2, 0) without
DRT-1231, and found no antenna violation. On the new extraction setup at
SS read -52.8 ps, 59 ps worse than the repair's estimate, and hold at FF
+6.4 ps::

  Routed layout, extracted
    ss   setup WNS     -26.3 TNS       -511.8   hold WNS       1.8 TNS          0.0
    ff   setup WNS     272.6 TNS          0.0   hold WNS     -37.2 TNS       -891.2
  After the repair, extracted
    ss   setup WNS     -52.8 TNS       -791.5   hold WNS      22.8 TNS          0.0
    ff   setup WNS     273.4 TNS          0.0   hold WNS       6.4 TNS          0.0

The five worst endpoints are clock-gate enables of cloned gates
(u_tx_stream_table, u_tx_fifo1, u_egress_queue). A threshold-swap pass on
the ECO database, with the same parasitics, swapped 43 cells to LVT and
reached -41.7 ps (TNS -282.1 ps) with hold unchanged. That pass became
the stage 5_4_swap of the flow after this run. Its first try crashed in
the global router's callback on the first swap (addDirtyNet, signal 11),
and an open incremental round avoids that.

Most of the 624 slew misses are test-enable pins of clock gates. One wire
buffer, for example, drives net12555 with 129 SE pins of the transmit
ingress gates and their clones at about 730 ps of slew. The ECO's slew
repair sees the old routes, and the new route lengthens them again.

4. Sign-off and own checks
==========================

The whole sign-off ran on the final layout, 8 jobs, with --record, in 70
minutes. It ended SIGNOFF FAIL with 22 checks passed (lock, size,
structure, design, coverage, bench, grid, placement, equiv, lvs, gatesim,
mutants, power, macros, parasitics, corners, exceptions, clocks,
constrained, sdc, routing and goals). The following table gives the
checks that did not pass.

=========== ==============================================================
Check       Result
=========== ==============================================================
crossings   three unlisted crossings, u_tx_fifo0.read_ptr[5],
            u_tx_fifo0.sent[3] and u_tx_fifo1.sent[3] into their
            synchronizers
ir          nothing failed under its pending row (VDD 2.21%, VSS 2.25%)
drc         nothing failed under its pending row (98 of 486 windows)
slack       SS setup -52.8 ps on 62 endpoints in func; hold met at SS,
            TT and FF in both modes
electrical  612 slew misses at SS, 425 at TT, 431 at FF, and one
            capacitance miss (wire21950/Y, 24.88 fF for 23.04)
rtl         4 RTL registers without a partner, 23 next states undecided
            through them, one SRAM input (u_rx_seq_mem wd_in[24])
            differs
=========== ==============================================================

The three crossings are the top bits of Gray-coded counts. In the RTL the
top bit of read_gray and of sent_gray equals the top bit of the binary
count, and synthesis now keeps one register for both under the binary
name. They are listed in signoff/acf_bridge.toml, and `signoff run --only
crossings` then passed, 10 of 10 items. The rows for IR drop and DRC
were removed from signoff/pending.

Of the four unpaired RTL registers, u_rx_parser.cfg_sum[2:0] are never
read (cfg_sum is only compared with TAG_MAX_SHARE, 8), and
f_seq_word[24] is always loaded with 1 and has no reset. Synthesis
removes all four. Nothing else of run 010's 10,866 differences is left.
Listed under ``[[retimed]]`` after the run, the four stopped ``signoff run
--only rtl`` with an error, because the random cycles never changed the
SRAM input behind them (u_rx_seq_mem wd_in[24])::

  error run: nothing behind [[retimed]] changed in the random cycles (u_rx.u_rx_parser.u_rx_seq_mem.u_macro/wd_in[24])

The listing was not kept. Synthesis has to keep the four registers.

The project's own checks ran on the final database and its SPEF:

=========================== =============================================
Check                       Result
=========================== =============================================
four-state X check          pass, no control output unknown after reset
hold buffers                pass, 3.41% of cell area
SLVT share                  pass, 0%
clock report                fail, clk_core 401.7 ps and 126.9 ps
offset table                u_heap_mem -90 ps, setup +21.2, hold +82.0 ps
scan shift                  pass, 12 chains, 3,471 shift cycles
=========================== =============================================

make views wrote the LEF, the SS and FF Liberty, the netlist and the SDC
of both modes from the final database. The views were not read back by a
top level. The early sign-off run on the placement (lock, placement,
exceptions, constrained, sdc) and scripts/check_floorplan.tcl passed.

5. Open
=======

Setup and slew stay open. The next pass takes the swap stage and the tree
of run 013, and needs a fanout bound on the test-enable nets before
routing, so that the ECO has less to repair. The four unpaired registers
need keeping in synthesis.

===================================
Run 017: the clock-skew stage
===================================

Run 017 is run 016 with one stage more. It starts from run 016's
threshold-swap database and takes it through the new clock-skew stage
(make skew, flow/scripts/clock_skew.tcl and clock_skew_check.tcl at commit
d4f347a) and the final stage. Synthesis to the first swap stage are run
014's databases, the repair rounds and the threshold swaps run 016's. The
threshold-swap stage ran again at the same commit, because its input
digest now names the script that applies its swaps; it chose the same two
swaps as in run 016 (place8736 and place8738), and its database was
written again. The skew and final stages ran at 8 threads.

1. Cause
========

On run 016's final layout, clk_core's arrivals at SS without derates
spread over 80.8 ps against the 80 ps target of the bridge requirements
(Clocks). Both tails are whole clusters of the tree (run 016 record,
section 6): 61 sinks below 252 ps on the leaf buffers clkbuf_leaf_238 to
242 and 225 of u_unpacker (earliest 248.5 ps), and 38 sinks at 325 ps or
more behind the clock gates of u_tx_stream_table (latest 329.4 ps behind
g_stream[31].u_id_lo_gate). Each repair round routes the clock nets again
with every other net, and the spread came out 79.9, 81.8 and 80.8 ps in
runs 014 to 016, around the target, with the same two tails.

2. The stage
============

The stage reads the repair rounds' last SPEF (the threshold swaps move no
wire), measures every register and macro clock pin as the clock report
does (no derates, scheduled offsets taken off), and where a domain's
spread exceeds a window of 78 ps, gives each cell that drives a sink
outside the window on the early side its slower threshold twin (LVT to
RVT) and on the late side its faster twin (LVT to SLVT). It measures
again after each pass, up to four, and stops if a pass does not lower the
spread. The twins share every pin and obstruction shape, so the swaps are
made with odb's swapMaster by the threshold-swap stage's applying script,
which stops if a net loses its wire. A third session times the written
database with the derates at both corners and stops the stage if a worst
slack falls below zero that was not below it, or if a domain's skew
differs from the one measured when the swaps were chosen; only then does
the database take the stage's name.

The stage's report (build/flow/reports/5_7_skew.rpt)::

  before   clk_core  earliest  248.5 ps u_release.u_unpacker.rows[2][11], latest  329.4 ps u_tx.u_tx_stream_table.g_stream[31].id_lo[31], skew  80.8 ps
    pass 1: clkbuf_leaf_225_clk_core_regs BUFx24_ASAP7_75t_L -> BUFx24_ASAP7_75t_R (1 early sinks)
    pass 1: clkbuf_leaf_238_clk_core_regs BUFx24_ASAP7_75t_L -> BUFx24_ASAP7_75t_R (19 early sinks)
    pass 1: clkbuf_leaf_239_clk_core_regs BUFx24_ASAP7_75t_L -> BUFx24_ASAP7_75t_R (20 early sinks)
    pass 1: clkbuf_leaf_240_clk_core_regs BUFx24_ASAP7_75t_L -> BUFx24_ASAP7_75t_R (1 early sinks)
    pass 1: clkbuf_leaf_241_clk_core_regs BUFx24_ASAP7_75t_L -> BUFx24_ASAP7_75t_R (2 early sinks)
    pass 1: clkbuf_leaf_242_clk_core_regs BUFx24_ASAP7_75t_L -> BUFx24_ASAP7_75t_R (4 early sinks)
    pass 1: u_tx.u_tx_stream_table.g_stream[31].u_id_lo_gate.u_icg ICGx8DC_ASAP7_75t_L -> ICGx8DC_ASAP7_75t_SL (6 late sinks)
  pass 1   clk_core  earliest  252.3 ps u_release.g_channel[5].u_egress_queue.read_at[8], latest  326.1 ps u_tx.u_tx_stream_table.g_stream[30].id_lo[6], skew  73.7 ps
  7 swaps, listed in 5_7_skew_swaps.txt
  Worst slack with derates, before and after the swaps (ps)
    ss  setup      10.6 ->     10.6
    ss  hold       25.6 ->     25.6
    ff  setup     303.1 ->    310.4
    ff  hold        7.2 ->      7.2
  Skew of the written database (ps)
    clk_core    73.7 (measured when chosen: 73.7)

(pin names shortened; the other four domains lie within the window and
were not touched: clk_rx0 25.3, clk_rx1 46.1, clk_tx 13.0, clk_ahb
2.8 ps.) One pass sufficed: the sinks of the six slowed leaf buffers
now arrive at 252.3 ps or later, the faster gate of g_stream[31].id_lo
took its six sinks inside the window, and the latest sink is now
g_stream[30].id_lo[6] at 326.1 ps. The stage took 948 s.

The stage's check was seen to fail on two bad inputs, each in a session
of its own: with the skew expected at 70.0 ps on the swapped database it
printed ``clk_core skew 73.7 ps in the written database, 70.0 ps when
chosen``, and on run 016's repair-round database (before the threshold
swaps, SS setup -13.8 ps) given as the swapped database it printed ``ss
setup slack -13.8 ps after the swaps, 10.6 before``; both exited with an
error. Its first start stopped in the applying session, which read the
list as a Tcl list and so lost the escaped brackets of
``g_stream\[31\]``; the script now splits each line on white space.

3. Final stage
==============

The final stage's report on the extracted final layout: SS setup +10.6
ps, SS hold +25.6 ps, FF setup +310.4 ps, FF hold +7.2 ps, no slew or
capacitance miss, as in run 016. The final stage took 613 s.

4. Sign-off and own checks
==========================

The whole sign-off ran on the final layout with 12 jobs and --record at
commit e09c565 (SIGNOFF PASS, 28 checks pass, the rest not applicable,
80 minutes). The views, their read-back and the own scripts ran beside it
at 4 threads and lower priority. The sign-off's figures: setup +10.6 ps
at SS (u_unpacker.phase[1] to an egress queue word, as in run 016), hold
+5.0 ps at FF (the input msg_in_data[62] into u_tx_ingress; run 016:
+5.6 ps), no slew or capacitance miss at SS, TT or FF in either mode,
IR drop VDD 2.08% and VSS 1.77%, 72.57 mW, 19,818 um2 of standard cells.
The RTL comparison passed all seven items, with 12 of 86,726 compare
points resting on 20,000 random cycles, as the check notes.

=========================== =============================================
Own check                   Result
=========================== =============================================
four-state X check          pass
hold buffers                pass, 3.38% of cell area
SLVT share                  pass, 0.20% (239 cells)
clock report                pass at SS and FF in both modes: clk_core
                            326.1 ps and 73.7 ps at SS, 220.0 ps and
                            65.4 ps at FF
scan shift                  pass, 12 chains
views read-back             pass, within 5.5 ps at SS and 3.7 ps at FF
=========================== =============================================

The clock excerpt stands in runs/017/clock_report.txt, and the worst
setup and hold paths of the sign-off in runs/017/worst_paths.txt. The
global route is run 014's, whose congestion excerpt stands in
runs/014/congestion.txt.

The release run, ``signoff run signoff/acf_bridge.toml --release``, ran
on the same layout at commit 4d6dfd7 with 12 jobs and its own output
folder (63 minutes): SIGNOFF PASS, 29 checks pass (the 28 of the recorded
run and the comparison with runs/signoff.csv, 20 of 20 figures within
their bounds), frozen, antenna, rebuilt, levels and faults not
applicable. Its check lines stand in runs/017/release.txt.

5. Before and after
===================

============================== ============== ============== ==============
Figure                         Run 014        Run 016        Run 017
============================== ============== ============== ==============
sign-off verdict               OPEN           PASS           PASS
SS setup WNS                   +8.0 ps (flow) +10.6 ps       +10.6 ps
hold in the sign-off           fail, 2 paths  +5.6 ps        +5.0 ps
slew misses at SS, TT, FF      78, 28, 20     0, 0, 0        0, 0, 0
routing, DRC, LVS              pass           pass           pass
clk_core skew at SS            79.9 ps        80.8 ps        73.7 ps
clk_core insertion at SS       328.5 ps       329.4 ps       326.1 ps
standard-cell area             19,778 um2     19,818 um2     19,818 um2
SLVT cells                     236            238            239
============================== ============== ============== ==============

6. Clean rebuild
================

A clean clone of commit d4f347a in a folder of its own, with an empty
build folder, started ``make signoff`` at 12:32 UTC. It went on to the end
as run 018: every database from synthesis to the GDS came out equal to
this run's (MD5, and record by record for the GDS and line by line for the
SPEF apart from their dates), and its sign-off and release run pass (run
018 record).

7. Open and next
================

- The stages of run 017's chain took about 6.4 hours at their pinned
  thread counts (run 014 to the first swap stage 3.7 hours, run 016's
  repair rounds 2.1 hours, the three stages after them 0.6 hours), and
  the sign-off 1.4 hours. Run 018 rebuilt the chain in one clean pass.
- The repair round's buffer chains (run 016 record, section 2), and the
  first swap stage's wire loss (run 016 record, section 3), are not
  fixed, so that the flow at this run's commit rebuilds this run.
- The stage corrects the tree after routing, with a margin of 6.3 ps at
  SS; the tree itself still gives a spread near 80 ps after each repair
  round's new route.

=========================================
Run 016: two repair rounds and a Vt swap
=========================================

Run 016 starts from the threshold-swap database of run 014, like run 015,
and takes it through the repair-round stage (make mend, flow/scripts/
mend.tcl at commit d40659e), a new threshold-swap stage after it (make vt,
flow/scripts/mend_swap.tcl and mend_swap_apply.tcl at commit 138df67) and
the final stage. Synthesis, placement, the tree, routing and the first ECO
stage are those of run 014. The repair rounds ran at 12 threads, the swap
and final stages at 8.

1. Changes to the repair round
==============================

From run 015's 12 misses after its round, three changes:

- Every net whose extracted slew comes within 32 ps (a tenth) of the
  320 ps limit gets a buffer, not only those over it. Five of run 015's
  misses lay within 32 ps before its round (run 014's extraction) and
  crossed the limit once the block was routed again.
- The buffer stands halfway toward the far loads or at most 10 um from the
  driver, whichever is nearer. Four of run 015's misses were the inputs of
  its own buffers, 24 to 30 um from an SDFHx2 whose routed wire detoured.
- A second round runs where the extraction after the first still finds a
  miss.

The list with the margin comes from report_check_types with the
design-wide limit lowered to 288 ps. Set back to 320 ps afterwards, that
limit reached the ports too, which the SDC leaves without one, and the
count of misses went from 78 to 79; the stage's own guard stopped the
first start there. The limit is now raised out of reach (1e6 ps) after
the list, and the count comes back unchanged.

2. Rounds
=========

The stage's own figures on extracted parasitics::

  Round 1, extracted
    slew violations 78, capacitance violations 0
    ss   setup WNS       8.0 TNS          0.0   hold WNS      24.7 TNS          0.0
    ff   setup WNS     313.4 TNS          0.0   hold WNS      -6.0 TNS         -8.8
  Round 2, extracted
    slew violations 5, capacitance violations 0
    ss   setup WNS       8.7 TNS          0.0   hold WNS      24.5 TNS          0.0
    ff   setup WNS     230.4 TNS          0.0   hold WNS       1.7 TNS          0.0
  Round 3, extracted
    slew violations 0, capacitance violations 0
    ss   setup WNS     -13.8 TNS       -163.6   hold WNS      25.6 TNS          0.0
    ff   setup WNS     303.1 TNS          0.0   hold WNS       7.2 TNS          0.0

The first round buffered 144 nets and changed 325 cells; the second
buffered 23 and changed 128. Each new route of about 117,400 nets ended
with no violation and no antenna violation. The stage took 7,652 s.

The second round's route cost 22.5 ps of setup at SS. The worst path
after it runs from u_unpacker.phase[1] to an egress queue word through
seven BUFx4f of the second round in series (mend2_slew_26787 to
mend2_slew_26795), which take 235 ps::

     1    2.70   15.39   43.89  935.72 ^ place8739/Y (BUFx6f_ASAP7_75t_R)
     1    2.58   15.76   28.70  964.42 ^ mend2_slew_26787/Y (BUFx4f_ASAP7_75t_R)
     ...
     6   21.37   92.33   54.73 1170.74 ^ mend2_slew_26795/Y (BUFx4f_ASAP7_75t_R)
    26   21.91  175.73  129.38 1300.12 ^ place8736/Y (BUFx2_ASAP7_75t_R)
                                -13.81   slack (VIOLATED)

Cause: the stage resolves each listed pin to its net only when it comes
to it, after the buffers of the earlier pins. A net with several loads
on the list therefore gets one buffer for each, each on the net that the
one before created and at most 10 um from it. In the final netlist, 41 of
the 167 repair-round buffers are fed by another (chains of two to seven).
The fix, one buffer a net with the pins resolved before any insertion, is
for the next run; it is not in the flow, so that the flow at this run's
commit rebuilds this run's database.

3. Threshold swaps
==================

The new stage reads the SPEF of the rounds' last route and lets the
resizer swap cells for faster twins only (-sequence vt_swap). Two swaps,
place8736 BUFx2 and place8738 BUFx3 from RVT to SLVT, took SS setup from
-13.8 ps to +10.6 ps with hold and slew unchanged.

The first version wrote the resizer's session. The sign-off on it found
three nets of the two swapped buffers open at LVS, and was stopped there
(not recorded). With the
global router's incremental round open, which the resizer needs to swap
at all, the swaps had taken up those nets' wires (no wire on
mend2_slew_net_26792, net8735 and net8737 in the stage's database, 701,
833 and 1,049 wire entries in its input). odb's swapMaster in a session
without the global router keeps them, and the twins' LEF differs only in
the implant layers, so the stage now chooses the swaps in one session and
applies them in a second (mend_swap_apply.tcl), which stops if a net loses
its wire or a listed cell is not as listed (seen to stop on a wrong
master). The swap stage after the ECO stage (eco_swap.tcl) has the same
weakness; it made no swap in runs 014 to 016.

4. Sign-off and own checks
==========================

The whole sign-off ran on the final layout with 12 jobs and --record at
commit 9bc4f7e (SIGNOFF PASS, 28 checks pass, the rest not applicable,
about 83 minutes). The views, their read-back and the own scripts ran
beside it at 4 threads and the lowest priority. The sign-off's figures:
setup +10.6 ps at SS (u_unpacker.phase[1] to an egress queue word), hold
+5.6 ps, no slew or capacitance miss at SS, TT or FF in either mode, IR
drop VDD 2.08% and VSS 1.77%, 72.57 mW, 19,818.4 um2 of standard cells.
The RTL comparison passed all seven items, with 12 of 86,726 compare
points resting on 20,000 random cycles, as the check notes.

=========================== =============================================
Own check                   Result
=========================== =============================================
four-state X check          pass
hold buffers                pass, 3.38% of cell area
SLVT share                  pass, 0.20% (238 cells)
clock report                fail at SS in both modes, clk_core skew
                            80.8 ps against 80 ps; insertion 329.4 ps;
                            pass at FF (222.4 ps, 68.5 ps)
scan shift                  pass, 12 chains
views read-back             pass, within 5.6 ps at SS and 3.7 ps at FF
=========================== =============================================

The clock excerpt stands in runs/016/clock_report.txt.

5. Before and after
===================

============================== ============== ============== ==============
Figure                         Run 014        Run 015        Run 016
============================== ============== ============== ==============
sign-off verdict               OPEN           FAIL           PASS
SS setup WNS                   +8.0 ps (flow)  +13.3 ps       +10.6 ps
hold in the sign-off           fail, 2 paths  +3.1 ps        +5.6 ps
slew misses at SS, TT, FF      78, 28, 20     12, 0, 0       0, 0, 0
routing, DRC, LVS              pass           fail           pass
clk_core skew at SS            79.9 ps        81.8 ps        80.8 ps
standard-cell area             19,778 um2     19,801 um2     19,818 um2
hold buffer area               3.30%          3.35%          3.38%
============================== ============== ============== ==============

6. Open and next
================

- clk_core skew at SS is 0.8 ps over its target; it stays in the pending
  list. Each repair round routes the clock nets again, which moved it from
  79.9 ps (run 014) to 81.8 ps and 80.8 ps. On run 016's final layout
  (clock arrivals of the 26,741 register clock pins at SS without
  derates, read after the record) the late tail is 38 sinks at 325 ps or
  more behind the gated clusters of u_tx_stream_table (latest 329.4 ps,
  g_stream[31].u_id_lo_gate) and the early tail 61 sinks below 252 ps on
  the leaf buffers clkbuf_leaf_238 to 242 and 225 of u_unpacker (earliest
  248.5 ps); run 015's layout had the same two tails. A repair round that keeps
  the clock wires (the probe of run 015's record), or a leaf-buffer size
  step on the early clusters ahead of the round, is the next attempt.
- The repair round's buffer chains (section 2): one buffer a net.
- The swap stage after the ECO stage takes its swaps in the resizer's
  session and would lose the swapped cells' wires (section 3).
- The layout was not rebuilt from a clean checkout in this run: synthesis
  to the swap stage are run 014's databases, made by the flow at the
  commits named in run 014's record.

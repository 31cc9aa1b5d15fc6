===================================================
Run 022: clock mends and the sign-off of release 1.1
===================================================

Run 022 continues run 021 in the same clone and build folder: every
database from synthesis to the repair rounds (5_5_mend) is run 021's, and
the slew stage and every stage after it are built again on the flow of
main. Run 021's sign-off (its record, section 11) left three misses that
this run reads and mends: every reader of the final netlist stopped on a
tie cell whose name began with a digit (fixed before this run, commit
3f66df1), the clock-pin slew at TT reached 65.3 ps against 60 ps at four
registers, and the views' read-back differed from the flat block by up to
8.9 ps at SS against its 8.0 ps bound.

1. Clock-pin slew at TT
=======================

The flow times SS and FF only. A session with the typical libraries on
run 021's final database and SPEF (the sign-off's figure, 65.343 ps at
``g_stream[5].id_lo[3]``, came out the same) gave seven register clock
pins over 55 ps, all behind ``u_tx_stream_table.g_stream[5].u_id_lo_gate
.u_icg_clone1``. The gate's own output slew was 33.3 ps: the rest came
from its wire. The clock tree stage (cts.tcl) had cut the gate's 32
registers into two groups of 16 at the median of their spread, and the
clone's group held two clusters, nine registers at x = 169 to 181 um and
seven at x = 137 to 142 um, with the clone between them at 163.5 um. Its
estimated load, 23.5 fF, lay just under the 24 fF at which the tree stage
cuts a group again; the extracted wire alone carried 24.7 fF. On the
database before the clock-skew stage, where the clone was still LVT, the
worst pin read 67.9 ps.

2. Views' read-back
===================

Every row over the bound was a port of clk_core (msg_in, msg_out, gptp),
each by about the same amount and with the sign of a later clock in the
model: input setup and output hold slack larger, input hold and output
setup slack smaller, by 8.2 to 9.0 ps at SS and 5.9 to 6.5 ps at FF. The
clk_core port net drove the two root buffers of its trees 52 um from the
pin through 1,347 ohm of wire (15.3 fF, read from run 021's SPEF); the
Liberty model holds that pin as one lumped capacitance of 19.8 fF, which
the context's BUFx4 drives without the wire's shielding. The other clock
port nets carry 2.4 to 8.1 fF and read back within 3.8 ps.

3. Slew stage with clock mends
==============================

Two clock mends were added to the slew stage, in the same route as its
data-net mends (commits 335e25c and 0a3eac7):

- a clock gate whose registers see more than 55 ps at TT (measured in a
  session of its own, flow/scripts/clock_slew_tt.tcl) has its registers
  parted at the widest gap along the longer side of their spread; the
  half nearer the gate stays on it and the gate moves to its centre, and
  the other half gets a new clone of the gate at its centre, clocked from
  the nearest of the clock nets that feed the gate's family;
- each clock port drives one BUFx24 at its pin, which takes every load of
  the port's net.

After its route the stage times TT again and stops on any clock pin over
60 ps, and it stops on a hold slack below zero that was not below zero on
its input.

The first attempt (commit 335e25c) connected the new clone's clock pin to
its gate's own clock net, whose buffer (clkbuf_leaf_77) stood 43 um away.
The clone's clock pin saw 173 ps of slew at SS and its registers arrived
55 ps after the gate's; FF hold fell from +2.5 ps on the input to
-18.2 ps on the scan inputs of four of those registers (their scan
predecessors sit on g_stream[5]'s original gate), and the clock-skew
stage found clk_core at 115.4 ps of spread and stopped, with no cell left
to swap. The stage was 4,237 s. The second attempt (commit 0a3eac7) takes
the clone's clock from clknet_leaf_58, whose buffer stands 22 um away and
which clocks the gate of the same family that drives the clone's scan
neighbours.

The second attempt's report (build/flow/reports/5_5_slew_clock.rpt)::

    typical-corner clock-pin slew over 55.0 ps on the input: 7 pins
    gate u_tx.u_tx_stream_table.g_stream\[5\].u_id_lo_gate.u_icg_clone1: 16 registers
      over 43.6 x 20.8 um parted at a gap of 27.5 um; 9 stay, gate moved from
      163512 151200 to 174834 154260; 7 to ...u_icg_clone2 at 138228 146373,
      clocked from clknet_leaf_58_clk_core (driver 22.1 um away)
    port clk_ahb: clkbuf_port_clk_ahb (BUFx24_ASAP7_75t_L) takes 1 loads
    port clk_core: clkbuf_port_clk_core (BUFx24_ASAP7_75t_L) takes 2 loads
    port clk_rx0: clkbuf_port_clk_rx0 (BUFx24_ASAP7_75t_L) takes 2 loads
    port clk_rx1: clkbuf_port_clk_rx1 (BUFx24_ASAP7_75t_L) takes 2 loads
    port clk_tx: clkbuf_port_clk_tx (BUFx24_ASAP7_75t_L) takes 1 loads

The data-net mends were those of run 021 (nine repair buffers moved, three
tie cells, two nets buffered); 21 cells changed in all. After the full
route (no violation) and the extraction (3,718 s)::

    Round 1, extracted
      slew violations 0, capacitance violations 0
      ss   setup WNS       3.0 TNS          0.0   hold WNS      28.5 TNS          0.0
      ff   setup WNS     314.7 TNS          0.0   hold WNS       6.2 TNS          0.0

The worst clock pin at TT is 46.6 ps, at a register of u_release
(``g_channel[4].u_egress_queue.g_entry[2].word[49]``), over 28,630 pins.

4. Vt and clock-skew stages
===========================

The Vt stage made one swap, place11765 from BUFx2 RVT to SLVT, which took
SS setup from +3.0 to +11.7 ps (388 s). The clock-skew stage found
clk_core at 80.5 ps of spread (earliest 250.4 ps, latest 330.9 ps at
``g_stream[7].id_lo[28]``) and made 13 swaps in one pass, six leaf
buffers of early sinks to RVT and seven clock gates of late sinks to
SLVT, which took it to 70.1 ps with every slack unchanged (867 s). The
other domains lay within the window: clk_rx0 23.2, clk_rx1 21.7, clk_tx
12.2 and clk_ahb 2.9 ps.

The port buffers left clk_core's earliest arrival where run 021 had it
(250.4 against 250.2 ps): the buffer's own delay is offset by the faster
edge that it gives the 52 um wire. The slower domains, whose port nets
were short, start 10 to 20 ps later than in run 021 (clk_ahb earliest
101.2 to 121.5 ps, clk_rx0 148.9 to 159.2, clk_tx 135.3 to 148.4 ps),
far within their 350 ps limit.

5. Final stage
==============

The final stage (537 s) gives SS setup +11.7 ps, SS hold +28.5 ps, FF
setup +314.7 ps and FF hold +6.2 ps on its extraction, with no slew or
capacitance miss (build/flow/reports/6_final_summary.rpt). Standard-cell
area is 36,221.6 um2 with taps and fill counted as the stage report counts
them. The layout picture in doc/layout.png is written from this database
(``make picture``).

6. A second checkout on the same build folder
=============================================

A second checkout of the same commit, in another folder, shared the build
folder so that sign-off runs of single checks could go beside the pass.
``make picture`` in it found every stage digest changed, since the digests
named their files by absolute path, and rebuilt synthesis, scan, floorplan
and grid before it was stopped by its process id in global placement. The
pass's own ``make views-check`` and ``make own-checks``, started by
``make signoff`` after the views, then found the digests changed back, and
rebuilt the same four stages again and started global placement twice;
both were stopped by their process ids within 12 minutes, before any
database from global placement on was written. The sign-off lane of
``make signoff`` ran on and was not touched.

What was rewritten: 1_synth.odb, 1_synth.v, 2_1_scan.odb,
2_2_floorplan.odb and 2_3_pdn.odb, twice. 1_synth.v is MD5-equal to the
netlist that the pass was built from (d04eb2bd); the four databases were
not compared with the ones that they replaced. No database from global
placement to the final stage was rewritten, and 6_final.v is the one that
the final stage wrote (MD5 29d8a6de before and after).

Since commit 81e4309 the digests name their files relative to the
checkout. The build folder was changed over by deleting its stamps, which
make then writes at the epoch, and the five rewritten files were dated
back before global placement's database, so that no later make takes them
for newer inputs. The views' read-back then ran on the flat block's port
slacks of run 021, whose stamp the deletion had made look current: 28 rows
over the bound at FF, against views of this run. Its boundary files were
deleted and built again on this run's SPEF, and ``make -k views-check
own-checks`` ran the read-back and the own checks again.

7. The typical-corner clock slew session on bad and missing input
=================================================================

flow/scripts/clock_slew_tt.tcl, run by hand on run 021's final database
and SPEF with the stage's after-route limit of 60 ps, lists the four pins
that the sign-off found, with the same figure::

    clock_slew_tt: 28630 clock pins, 4 over 60.0 ps, worst 65.3 ps at
      u_tx.u_tx_stream_table.g_stream[5].id_lo[3]$_DFF_P_/CLK

Each listed pin stops the slew stage after its route. With a database that
does not exist it prints ``clock_slew_tt: cannot measure: cannot read
.../missing.odb`` and exits with 2, which stops the stage too. The hold
guard of the stage was not run on a bad input: the first attempt of
section 3 predates it, and its figures (FF hold +2.5 ps on the input,
-18.2 ps after the route) are the case it stops on.

8. Sign-off
===========

``make signoff`` ran the sign-off lane (``signoff run -j 8``) beside the
views' lane as commit e6f031c sets it up; the views' lane was the one
stopped in section 6, and its read-back and own checks were run again by
``make -k views-check own-checks`` beside the sign-off. The clone stood at
commit 2dcd006, whose stage inputs are those of commit 0a3eac7. The
sign-off gives SIGNOFF FAIL with 26 checks passed and two failed
(runs/022/signoff.txt):

- crossings, 8 of 10: the synchroniser entry for Gray top bits named
  u_tx_fifo0.read_ptr[5], which this netlist does not have, and
  u_tx_fifo0.frames_written[3] crossed unlisted. Yosys kept the two
  equal top bits of fifo0's read pointer and frame count under the other
  name of each pair than on release 1.0's netlist (read_gray[5] and
  frames_written[3]; 6_final.v read). Commit d9bffb0 lists
  frames_written[3] in place of read_ptr[5], with the same reason, and
  ``signoff run --only crossings`` on the same files then passes 10 of 10
  (runs/022/crossings.txt).
- rtl, 3 of 6, with the lines of the failure that the README quotes for
  release 1.0 (section 9).

Passed: slack (42 of 42; setup +11.7 ps at SS, hold +6.2 ps), clocks
(34 of 34, TT clock slew within 60 ps), electrical, corners, parasitics,
DRC, routing, LVS, power (71.47 mW), IR drop (VDD 1.91%, VSS 1.76%),
gatesim (24 of 24), equiv, bench (19 of 19), coverage, mutants, design,
structure, size, placement, macros, grid, exceptions, constrained, sdc,
goals and record (20 of 20, against runs/signoff.csv with the bench
figures recorded in commit 2dcd006). Figures: cell area 20,118 um2,
synthesis 104,560 cells, wire length 1,236,500 um, 119,950 timed
endpoints.

Own checks (``make -k views-check own-checks``; figures read from its log
when it ran, since the log and the build folder were lost with the
machine before an excerpt was committed):
views read-back within 1.4 ps at SS and 0.7 ps at FF at every port
(runs/022/readback.txt), hold buffers 3.73%, SLVT 0.15%, the X check,
clock insertion and skew in both modes at SS and FF (clk_core 327.9 and
70.1 ps at SS, 231.1 and 62.6 ps at FF), the scan shift through all 12
chains (3,488 shift cycles), and the offset table.

9. RTL comparison on one set of files
=====================================

The sign-off's ``rtl`` check was run three times on the same final
netlist (6_final.v MD5 29d8a6de, 1_synth.v MD5 d04eb2bd; the sign-off's
report gives the same SHA-256 for 1_synth.v and 6_final.odb in each run):

=========================== ========= ======= ================================================
Run                         Time      Result  Read of the RTL
=========================== ========= ======= ================================================
``--only rtl -j 2`` (a)     759 s     PASS    as written (read_slang-written)
``--only rtl -j 2`` (b)     710 s     PASS    as written
sign-off lane, ``-j 8``     3,093 s   FAIL    as written, then optimised (read_slang-optimised)
=========================== ========= ======= ================================================

Run (a) went beside the views, run (b) beside the sign-off lane. The
failing run gives release 1.0's pattern: 13 outputs (msg_in_bridge_up,
the tkeep bits of both transmit ports), 2,895 of 28,522 next states from
u_tx_framer.event_flushed on, five write addresses of
u_tx_packer.u_tx_state_mem, 76 RTL registers without a partner from
u_tx_ingress.credits_out[4:0] on, and 8 netlist registers without one
(u_tx_fifo1.core_state[1:0], u_tx_ingress.credits_out[2:0] and 3 more).
The passing runs pair 28,602 registers and prove all but 12 compare
points, which rest on 20,000 random cycles. The failing run is the only
one whose folder holds a second read of the RTL, with yosys' coarse
synthesis and ``opt -full``, which merges equal registers of the RTL
before the pairing; on that read registers that exist under the same name
in both designs, such as credits_out[0], find no partner. What makes the
check take the second read was not read (the check is the sign-off's
own). The failing run's list of compare points (build/signoff/acf_bridge/
rtl/points.txt) names 84 registers and outputs present on one side only;
among them are u_tx_fifo1.core_state[1:0], a four-state machine, and
u_tx_ingress.credits_out[5:0], a counter, each present in both designs
under the same name. A state register that yosys' coarse synthesis takes
for a finite-state machine is re-encoded by it, which would leave such
registers unpaired; that is a lead for the next pass, not a finding. So the check gives both verdicts on identical files, which answers
the first question of the RTL comparison item: the netlist does not
differ.

10. Open after this run
=======================

- The RTL comparison's second read: find the equal registers of
  u_tx_ingress, u_tx_framer, u_tx_fifo1 and u_tx_packer that ``opt
  -full`` merges in the RTL, and give the design one register for each,
  without keeping cells that serve no function, so that both reads pair.
  That is an RTL change and a new layout pass. Only if the design then
  still fails on one read does the item take a 'tool:' row.
- A clean ``make signoff`` in a fresh clone with an empty build folder on
  the flow of main (commits since 0a3eac7 change no stage input but the
  stage digests' form), ``--record``, and the release run.
- The four databases from synthesis to the grid that section 6 rewrote
  were not compared with their first build.
- The build folder of this run, with its databases, logs and the offset
  table, was lost with the machine before the own checks' log and the
  offset table were excerpted. The offset table check passed (status 0)
  but its slacks for u_heap_mem were not read, so the README's scheduled
  offset row still gives run 017's figures.

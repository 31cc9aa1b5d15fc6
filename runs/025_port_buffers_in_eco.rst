=================================================
Run 025: clock-port buffers in the ECO stage
=================================================

Run 025 continues the third build of run 024 (run 024 record, section 16)
from its routed database, in the same clone and build folder, on the flow
of commit eb3361d. Synthesis, scan insertion, the floorplan, placement,
the clock tree, the global route and the detailed route are run 024's,
equal in three builds. The stages from the ECO stage on are built again.

1. Why
======

A clean pass must reach its sign-off on one machine within a working day,
because a build folder does not outlive its machine. Run 024 routed the
whole block three times: the detailed route, the ECO stage's route after
its repair, and the slew stage's route, which in run 024 had only the five
clock-port buffers to take (run 024 record, section 11). On the machine of
run 024's third build, the stages before the route ran 20 to 55% slower
than on the second build's, and the pass would have ended about 6 hours
after synthesis, before the views and the sign-off (about one hour more).

Commit eb3361d moves the clock-port buffers into the ECO stage, ahead of
its own full route, and lets the slew stage pass its input on, wires and
extraction, when it changes no cell and no net. The buffers are the same
(one BUFx24_ASAP7_75t_L at each clock pin, placed at the pin and
legalized with the other changed cells), and the slew stage still times
the clock pins at the typical corner on its input and still puts in a
missing port buffer. The ECO stage's repair runs after the buffers are in,
on the routed extraction, in which their nets have no parasitics yet; the
repair leaves clock nets alone. The pass then routes the block twice
where the repair rounds and the slew stage find nothing to mend.

The change moves the layout from the ECO stage on, so run 025 is a new
layout of release 1.1, whose figures from the ECO stage on are its own.

2. Stages
=========

The ECO stage (6,266 s at 12 threads, on the machine of run 024's third
build) read the routed layout's extraction as run 024 did, put in the
five buffers (build/flow/reports/5_3_eco_clock.rpt), repaired, routed the
block in full and read the second table (build/flow/reports/
5_3_eco_slack.rpt)::

    Routed layout, extracted
      slew violations 23, capacitance violations 0
      ss   setup WNS     -32.2 TNS       -339.7   hold WNS      -6.0 TNS         -6.0
      ff   setup WNS     342.5 TNS          0.0   hold WNS     -15.7 TNS       -250.4
    After the repair, extracted
      slew violations 0, capacitance violations 0
      ss   setup WNS      15.2 TNS          0.0   hold WNS      21.7 TNS          0.0
      ff   setup WNS     343.1 TNS          0.0   hold WNS       3.2 TNS          0.0

The buffers stand at the pins: clk_core's on the south edge takes the
two roots of its trees (``clkbuf_0_clk_core_regs`` and
``clkbuf_0_clk_core``), clk_rx0's and clk_rx1's on the west edge each take
their root and the delay buffer of the receive tree, and clk_tx's and
clk_ahb's each take their one root.

The following table compares the ECO stage with run 024's, whose ECO ran
without the buffers and whose slew stage then put them in and routed the
block again.

=================================== ========================= =========================
Figure                              Run 024 (ECO, then slew)  Run 025 (ECO)
=================================== ========================= =========================
slew repair: violations, buffers,   130, 189 in 110 nets, 20  130, 189 in 110 nets, 20
resized
setup repair: endpoints, resized    227, 198                  186, 161 (158 threshold
                                                              swaps)
hold repair: endpoints, buffers     798, 869                  699, 753
nets changed, wires taken up        2,108, 115,685            1,880, 115,842
route: violations after pass 1,     49,119, 8                 49,261, 8
passes to none
wirelength, vias                    not recorded              1,198,275 um, 1,599,221
after the route: SS setup, SS hold  +10.9, +25.5 ps (ECO);    +15.2, +21.7 ps
                                    +16.0, +23.8 ps (slew)
after the route: FF setup, FF hold  +344.2, +6.6 ps (ECO);    +343.1, +3.2 ps
                                    +343.5, +3.3 ps (slew)
slew and capacitance misses         0                         0
=================================== ========================= =========================

With the buffers in, setup and hold repair had fewer endpoints to mend.
The buffers drive the roots of the trees in place of the port nets, and
the repair ran with the buffers' nets unrouted; which paths moved was not
read. After the route, SS setup is 0.8 ps and FF hold 0.1 ps
below the figures that run 024 reached after its slew stage, and every
target of the stage is met on its extraction.

The swap stage (739 s) swapped no cell and repeats these figures under
the same parasitics (build/flow/reports/5_4_swap_slack.rpt). The
repair-round stage (912 s) extracted the layout again and found it clean
(``mend: round 1 starts clean``), so it made no round and passed its input
on. The slew stage (1,326 s) found no pin over its 288 ps bound and the
worst clock pin at TT at 46.7 ps (28,661 pins), found every clock port
already driving its buffer, changed no cell and no net, and passed its
input on with the repair rounds' extraction (``slew: nothing to mend, the
input's wires and extraction are passed on``), without a route; its slack
report repeats the figures above under "Round 1, extracted", and its SPEF
is dated after its database, as the Vt stage's guard wants. The stage
took 1,326 s against run 024's 3,450 to 7,032 s.

3. Sign-off slack on the ECO stage's database
=============================================

While the swap, repair-round and slew stages ran, ``signoff run --only
slack,clocks,electrical,corners,parasitics,sdc,constrained,exceptions,size
-j 3`` ran on 5_3_eco.odb, through a copy of signoff/acf_bridge.toml
outside the repository in which only ``odb`` differs (no sign-off). By the
end of the working day it gave::

    PASS  size         2 of 2 items passed, 60 s
    PASS  electrical   13 of 13 items passed, 2177 s
    PASS  parasitics   3 of 3 items passed, 2184 s
    FAIL  slack        40 of 42 items passed, 2192 s
        fail hold/func/FF: -0.000377 ns (at least 0), gptp_time[22] to u_release.u_release_engine.gptp_now[22]$_DFF_P_/D; 1 of 59710 endpoints miss, by 0.000377 ns in all
        fail hold/scan/FF: -0.000377 ns (at least 0), gptp_time[22] to u_release.u_release_engine.gptp_now[22]$_DFF_P_/D; 1 of 59710 endpoints miss, by 0.000377 ns in all
    PASS  corners      11 of 11 items passed, 2192 s

The clocks, sdc, constrained and exceptions checks had not ended when the
run was stopped. The failing path is an input port path at FF: the input
delay counts from the clock arrival at the budget's reference register
(``u_tx.u_tx_ingress.g_entry[14].data_entry[32]``, 177.7 ps early), and
the capturing register ``gptp_now[22]`` is clocked at 190.6 ps late, so
the path's one buffer (``input13357``, 23.0 ps from the port) leaves
-0.4 ps after the 8 ps uncertainty and 3.7 ps of library hold. The
flow's extraction reads FF hold at +3.2 ps at worst on the same database,
so the sign-off reads this path at least 3.6 ps lower than the flow. The
stages after the ECO stage change neither this path nor its clocks in
run 025, so its final stage would carry the miss into the sign-off.

The ECO stage repaired hold to a margin of 10 ps before its route, and
the route took up to 6.8 ps of it. Commit f91df85 raises that margin to
15 ps, which leaves about 4.6 ps on the sign-off's reading if the route
and the reading lose what they lost here. That change moves the layout
from the ECO stage on again, so run 025's layout is no hand-off
candidate, and the next pass is built with it.

3. Not run
==========

The Vt stage had started when the pass was stopped by its process group
at the end of the working day; it wrote nothing that make takes as
built. The Vt, clock-skew and final stages, the views, the own checks and
the sign-off were not run on run 025. The stage times above are those of
the machine of run 024's third build; the ECO stage shared it with
nothing, and the swap, repair-round and slew stages with the sign-off
checks of section 3 at 3 jobs.

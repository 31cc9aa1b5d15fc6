======================
ACF Stream Bridge Runs
======================

Each row is one run of the flow that decided something. Timing is in ps at
the stage reached, setup at SS and hold at FF, with ideal clocks before the
clock tree. Run 006 gives the slack on its global routes before repair, and
its area after the tree. Run 010 gives the slack on extracted parasitics
of the routed layout, without the ECO stage, which stopped, and the
detailed router's violation count. Runs 012 and 014 give the slack on
extracted parasitics after their ECO stage, run 015 after its repair
round, run 016 after its threshold swaps and run 017 after its clock-skew
stage. Run 018 is one clean pass of ``make signoff`` that rebuilt run 017
bit for bit, and release 1.0 rests on it. Run 019 rebuilt run 018 to
detailed routing bit for bit and tried an ECO stage that routes only the
changed nets; its DRC count is that of the router's second pass before
it stopped. Run 020 is the RTL of the receive fix through the clock tree.
Run 021 is the clean pass of release 1.1, through the GDS with a slew
stage after the repair rounds; its row gives the final stage's slack and
the sign-off's cell area, and its sign-off failed (its record, section
11). Run 022 builds run 021 again from the slew stage, which now parts a
clock gate's registers where their clock slew at TT is high and puts a
buffer at each clock port; its row gives the final stage's slack and the
sign-off's cell area (its record). Run 023 is the clean pass of release
1.1 with the fault mends and the register changes for the RTL comparison;
its row gives the clock tree's slack and the overflow of its global route,
which failed on congestion. Run 024 continues run 023 from the floorplan,
with the transmit memories in the north-east corner; its row gives the
latest stage's slack on its extraction, the global route's overflow and the
detailed route's violation count, and is updated as the pass goes on; its
build folder was lost after the Vt stage, and two rebuilds from an empty
folder repeat every stage's figures, the second through the detailed
route (its record, sections 14 and 16). Run 025 continues run 024's third
build from its routed database, with the clock-port buffers put in by the
ECO stage; its row gives the latest stage that it reached. Run 026 is a
clean pass of release 1.1 from an empty build folder, equal to run 024
through the detailed route, with the SDC read after the routed parasitics
from the ECO stage on; its row gives the latest stage that it reached.
Area is standard-cell area without macros. The records beside this file give the cause and the fix
of each.

The following table lists the runs.

===== ============================= ============ ======== ========= ========= ========== ===== ==========
Run   Design                        Stage        WNS      TNS       Hold WNS  Overflow   DRC   Area um2
===== ============================= ============ ======== ========= ========= ========== ===== ==========
001   whole RTL, 16 and 8 channels  synthesis    n/a      n/a       n/a       n/a        n/a   22,899 (8)
002   16-channel trial database     clock tree   -214.7   -405,802  n/a       unknown    n/a   n/a
003   whole RTL, 16 channels        placement    +9.7     0         -11.1     0          n/a   23,354
004   whole RTL, 8 channels         placement    -5.5     -5.5      -10.8     0          n/a   18,033
005   whole RTL, 8 channels         clock tree   -54.6    -6,457    +1.1      0 (GRT)    n/a   20,553
006   whole RTL, 8 channels         global route -40.0    n/a       -3.1      0          n/a   20,351
007   run 006 with cloned gates     clock tree   +2.3     0         -2.3      n/a        n/a   19,799
008   run 006                       detailed     stopped  n/a       n/a       n/a        n/a   n/a
009   corrected floorplan, clones   placement    -8.7     -33.0     -14.4     n/a        n/a   18,046
010   frozen RTL, 56.2% floorplan   final, GDS   -33.8     -938.8    -28.9     0          0     19,748
011   run 010 placement, new tree   clock tree   +8.8      0         -19.9     n/a        n/a   19,854
012   synthesis names, denser grid  final, GDS   -52.8     -791.5    +6.4      0          0     19,666
013   run 012 placement, regions    clock tree   +5.9      0         +9.6      n/a        n/a   n/a
014   HB and test-net repair, SLVT  final, GDS   +8.0      0         -6.0      0          0     19,778
015   run 014 with a repair round   final, GDS   +13.3     0         +5.0      0          0     19,801
016   run 014, two rounds, Vt swap  final, GDS   +10.6     0         +7.2      0          0     19,818
017   run 016, clock-skew stage     final, GDS   +10.6     0         +7.2      0          0     19,818
018   run 017 from a clean clone    final, GDS   +10.6     0         +7.2      0          0     19,818
019   run 018, ECO routing trial    ECO route    stopped  n/a       n/a       0          1,420 n/a
020   receive fix, before review    clock tree   +5.8     0         +8.0      n/a        n/a   20,344
021   release 1.1, clean pass       final, GDS   +11.2    0         +6.5      0          0     20,116
022   run 021, clock mends          final, GDS   +11.7    0         +6.2      0          0     20,118
023   fault mends, register names   clock tree   +15.1    0         +8.0      6,614      n/a   20,097
024   run 023, transmit corner      final, GDS   +16.0    0         +3.3      0          0     n/a
025   run 024, port buffers in ECO  slew         +15.2    0         +3.2      0          0     n/a
026   run 024 inputs, routed SDC    ECO          +12.0    0         +7.9      0          0     n/a
===== ============================= ============ ======== ========= ========= ========== ===== ==========

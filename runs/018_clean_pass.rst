===================================
Run 018: clean pass and release 1.0
===================================

Run 018 is a pass of ``make signoff`` in a clean clone of the repository,
with an empty build folder, and the release run after it. It changes
nothing in the design or the flow: it rebuilds run 017 from committed
files, and release 1.0 rests on it. The clone started at commit d4f347a
and was brought to commit e09c565 and then 0a91bf3 between its stages.
Those commits change only ``signoff/pending`` and documents, so no stage's
input digest changed.

1. The pass
===========

``make signoff`` started at 12:32 UTC on an empty build folder outside the
clone. The flow stages ran in that one invocation at their pinned thread
counts, partly at the lowest priority beside run 017's sign-off and
release runs, and ended with the GDS at 17:59 (5.4 hours of stage time and
about 3 minutes of synthesis). The pass was then stopped by its process id
during ``make views``, with the LEF, the netlist and the SS Liberty views
written, and its views folder was deleted so that nothing partial was
kept. ``make signoff`` was started again in the same clone at commit
0a91bf3. It redid no flow stage, since every digest was unchanged, and
built the views (about 14 minutes), their read-back (398 s), the own
checks (1,853 s) and the whole sign-off (3,243 s at 8 jobs), 7.2 hours
in all. ``make check-floorplan`` then ran in the same clone.

Each database was compared with run 017's by its MD5 sum. The following
table gives the result.

=================== ============ ============ ============
Database            Run 018 MD5  Run 017 MD5  Stage time
=================== ============ ============ ============
1_synth.v           58fe21e35efa 58fe21e35efa about 180 s
1_synth.odb         71e4bad5e147 71e4bad5e147 about 180 s
2_1_scan.odb        b8aecb499ce7 b8aecb499ce7 34 s
2_2_floorplan.odb   73b3c70f574b 73b3c70f574b 29 s
2_3_pdn.odb         186806d34908 186806d34908 125 s
3_1_global.odb      3e566b2c8eb3 3e566b2c8eb3 1343 s
3_place.odb         8cb6dc7e52c0 8cb6dc7e52c0 1299 s
4_cts.odb           ea354ba03ed7 ea354ba03ed7 916 s
5_1_grt.odb         73c46d4ade22 73c46d4ade22 1696 s
5_2_route.odb       9bb985c1d4b5 9bb985c1d4b5 3750 s
5_3_eco.odb         1eb8d94fa778 1eb8d94fa778 3110 s
5_4_swap.odb        1eb8d94fa778 1eb8d94fa778 397 s
5_5_mend.odb        873a2f38abb8 873a2f38abb8 5335 s
5_6_vt.odb          2f9872aa972f 2f9872aa972f 377 s
5_7_skew.odb        56d26b0ae75e 56d26b0ae75e 652 s
6_final.odb         7b4faddcf0c2 7b4faddcf0c2 385 s
6_final.def         e866ef91111f e866ef91111f with 6_final
6_final.v           34f6e759e921 34f6e759e921 with 6_final
6_final.spef        equal (2)    equal (2)    with 6_final
6_final.gds         83dd33d5af65 c13b4065c328 with 6_final (1)
=================== ============ ============ ============

(1) The GDS files are equal record by record apart from the dates in
their BGNLIB and BGNSTR records. (2) The SPEF files are equal apart from
their ``*DATE`` line.

Every database is equal to run 017's, as the pinned thread counts lead one
to expect. The first swap stage made no swap, so its database equals the
ECO stage's, as in run 014. The views came out equal too: the LEF, both
Liberty views, their early models and the netlist by MD5, and the SDC of
each mode with the same lines in another order (the macro derates, which
are written in hash order). The offset table's CSV is equal by MD5.

2. Sign-off and own checks
==========================

The sign-off in ``make signoff`` gives SIGNOFF PASS with 28 checks passed.
Lock is not applicable in the clone, where the sign-off finds no locked
limits to compare with. The recorded sign-off of run 017 passed it, and
``signoff lock`` passes in the working checkout. Frozen,
antenna, rebuilt, levels and faults are not applicable, as in run 017.
Of the 124 figures in its report, 123 equal those of run 017's recorded
sign-off at commit e09c565. The other is the RTL simulation time (19.3 s
against 29.8 s). The check lines stand in runs/018/signoff.txt.

The following table gives the own checks of the pass.

=========================== =============================================
Own check                   Result
=========================== =============================================
views read-back             pass, within 5.5 ps at SS and 3.7 ps at FF
four-state X check          pass
hold buffers                pass, 3.38% of cell area
SLVT share                  pass, 0.20%
clock report                pass at SS and FF in both modes: clk_core
                            326.1 ps and 73.7 ps at SS, 220.0 ps and
                            65.4 ps at FF
scan shift                  pass, 12 chains, 3,471 shift cycles
offset table                u_heap_mem -90 ps listed, -86.2 ps built at
                            SS, func setup +42.3 ps and hold +91.0 ps at
                            SS
floorplan check             pass
=========================== =============================================

Their result lines stand in runs/018/own_checks.txt.

3. Release run
==============

The release run, ``signoff run signoff/acf_bridge.toml --release``, ran in
the clean clone at commit 0a91bf3 after the pass, with 12 jobs and its own
output folder (56 minutes). It gives SIGNOFF PASS with 28 checks passed,
among them the comparison with runs/signoff.csv (20 of 20 figures within
their bounds). Lock is not applicable there for the reason given in
section 2, and frozen, antenna, rebuilt, levels and faults as in run 017.
Its report's figures equal those of the pass's sign-off apart from the RTL
simulation time. The check lines stand in runs/018/release.txt.

4. Open and next
================

- The pass was stopped once, during the views, and resumed. No stage ran
  twice and no partial file was kept, but the pass is two invocations of
  ``make signoff``, not one.
- The flow stages ran partly beside other runs, so their times are upper
  bounds. Detailed routing took 3,750 s here and 3,477 s in run 014.
- The weaknesses that the README lists stand as they were: the repair
  round's buffer chains, the first swap stage's wire loss, the two stages
  that write their database before they end, the repair round's full new
  route, and the receive overload loads of ``make bench-overload``.

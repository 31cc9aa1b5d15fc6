==================================================
Run 005: clock tree of the production design
==================================================

The reworked tree stage of run 002 was run on the production placement of
run 004 (8 channels, 8 threads, 17 minutes), followed by setup and hold
repair at SS and FF after the SDC was read again with the tree built.

1. Figures
==========

The following table gives the figures before and after the tree. Insertion
and skew come from ``scripts/clock_report.tcl`` at SS with estimated wires
(M5 resistance), the shares from ``check_hold_buffers.tcl`` and
``check_vt_share.tcl``.

============================== ==================== ====================
Figure                         Run 004 (placed)     Run 005 (tree)
============================== ==================== ====================
SS setup WNS / TNS             -5.5 / -5.5 ps       -54.6 / -6,457 ps
SS hold WNS                    +19.3 ps             +21.8 ps
FF setup WNS                   +380.8 ps            +341.2 ps
FF hold WNS / TNS              -10.8 / -684.7 ps    +1.1 / 0 ps
utilization                    57.1%                62.6%
standard-cell area             18,033 um2           20,553 um2
hold buffers                   n/a                  2.64% of cell area
SLVT cells                     0%                   0%
clk_core insertion             n/a                  344.7 to 496.3 ps
clk_core skew                  n/a                  151.5 ps
clk_rx0, clk_rx1 insertion     n/a                  191.4, 187.3 ps
clk_tx, clk_ahb insertion      n/a                  153.4, 101.9 ps
============================== ==================== ====================

The check's lines::

  clock_report: FAIL clk_core insertion 496.3 ps at u_rx.u_rx_id_tags.enables[46]$_SDFFE_PN0P_/CLK, over 350 ps
  clock_report: FAIL clk_core skew 151.5 ps apart from offsets, over 80 ps
  check_hold_buffers: PASS 2.64% under 8.0%

2. Reading
==========

Hold is met at both corners with hold buffers at a third of their budget,
and the four slow domains meet their tree targets. clk_core does not. Its
earliest sink is already at 345 ps, at the limit, because a gated register
sits about ten buffer stages from the port (run 002), and the latest is
the tag array at 496 ps. The worst setup path is again the heap sift loop,
now 54.6 ps short with propagated clocks. Setup repair stopped with 564
endpoints still failing.

Global routing of this tree (``global_route.tcl``, 12 minutes) ended with
no overflow::

  Total          6085034       2313064           38.01%             0 /  0 /  0

M2 is the busiest layer at 56.7%. The repair on global-route parasitics
that follows in the same stage had not finished when this record was
written, so no slack after global routing is given.

No offset was scheduled, because the base tree is already over its
insertion limit and an offset would only add to it. Detailed routing was
not started, since setup is not nearly met. The next run must reduce the
depth of the gated branches (fewer, larger clock gates in the wrapper, or
an own tree above the gates) before offsets for the heap can be weighed.

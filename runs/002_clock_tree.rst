====================================
Run 002: clock tree of the whole RTL
====================================

The clock tree was first built on the stub design (68,800 cells), where
clk_core missed both tree targets of the bridge requirements (section
Targets). The tree stage was then rebuilt and run on the placed database of
the whole RTL at 16 channels (124,000 cells, 38,590 flip-flops, 618 clock
gates), taken from run 003, in a scratch build folder. The production
design at 8 channels uses the same scripts.

1. Tree on the stub
===================

The tree builder's report for clk_core on the stub read as follows::

  [INFO CTS-0011]  Clock net "clk_core" for macros has 64 sinks.
  [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 4 and with maximum cluster diameter of 168.0 um.
  [INFO CTS-0102]  Path depth 3 - 3          (clk_core, the clock gates)
  [INFO CTS-0102]  Path depth 6 - 7          (clk_core_regs)
   165.46  438.41 latency
           272.94 skew

The 64 sinks on the macro tree are the clock gates of the egress queues,
because the SRAM clock pins had already been taken off. The tree builder
treats a clock gate as a macro sink and clusters the gates four at a time
over up to 168 um, so the gated branches came out shallower than the
register tree. The gated queue registers were the earliest sinks at 165 ps.

The latest sink was the clock pin of ``u_tx_asm_mem`` at 438 ps. Each SRAM
clock pin loads 25 fF, as much as fifty flip-flops, and the script hung it
directly on the nearest register leaf. That leaf buffer then drove twice
its load, and its own registers were late with it.

2. Tree on the whole RTL
========================

On the 16-channel database the first level of clk_core holds 602 clock
gates and 5,635 ungated registers, and about 31,000 of the 36,850
registers lie behind the gates. The expanded clock path of a gated register shows where the
latency comes from::

   53.8   53.8 ^ clk_core (in)
   48.3  102.1 ^ clkbuf_0_clk_core/Y (BUFx24_ASAP7_75t_L)
   ...
   47.2  257.6 ^ delaybuf_8_clk_core/Y (BUFx24_ASAP7_75t_L)
   48.0  305.6 ^ clkbuf_leaf_64_clk_core/Y (BUFx24_ASAP7_75t_L)
   34.7  340.3 ^ ...g_entry[10].u_entry_gate.u_icg/GCLK (ICGx1_ASAP7_75t_L)
   37.0  377.3 ^ clkbuf_0_...g_entry[10].entry_clk/Y (BUFx24_ASAP7_75t_L)
   35.6  412.9 ^ clkbuf_3_3__f_...g_entry[10].entry_clk/Y (BUFx24_ASAP7_75t_L)

Every buffer stage costs 33 to 48 ps whatever its load, and the clock port
itself 45 to 54 ps, because the SDC drives every input with
``BUFx4_ASAP7_75t_R``. A gated register sits ten stages from the port. The
tree builder then puts two delay buffers (86 ps) at the head of the
ungated register tree to meet the gated branches, so the earliest register
of the domain is at about 370 ps before any offset.

3. Changes
==========

The following changes were made to ``flow/scripts/cts.tcl`` and measured
together.

* Clock gates are clustered eight at a time within 40 um
  (``-macro_clustering_size``, ``-macro_clustering_max_diameter``).
* The root and tree buffers are ``BUFx24_ASAP7_75t_L`` down to
  ``BUFx8_ASAP7_75t_L`` (LVT), with ``BUFx16f`` and ``BUFx24`` added.
* Each SRAM clock pin gets a ``BUFx24_ASAP7_75t_L`` leaf buffer of its own
  (``clkbuf_macro_N``), fed from the net above the nearest register leaf.
* The SDC is read again after the tree with ``::clock_tree_built`` set and
  every clock propagated, ahead of repair at both corners.
* Scheduled offsets in ``constraints/clock_offsets.csv`` are applied by
  query. An early offset hangs the instance, or the leaf buffer of a macro,
  on the ancestor net whose arrival is nearest its latency plus the
  offset. The table is still empty.

``-balance_levels`` was tried and dropped, because this OpenROAD reports
it as obsolete (CTS-0132) and builds the same tree. Two other clustering
settings were measured on the tree alone and were worse.

The following table gives the clk_core tree for each setting, read by
``scripts/clock_report.tcl`` on the tree before repair.

================================================ ========= ========= ========
Setting                                          Max ps    Min ps    Skew ps
================================================ ========= ========= ========
gates 8 in 40 um, SRAM leaf ``BUFx12``           489.6     372.0     117.6
gates 16 in 50 um, registers 40 in 50 um         478.9     355.1     123.7
gates 24 in 60 um, registers 80 in 60 um         576.5     345.1     231.3
gates 8 in 40 um, SRAM pin ``BUFx24`` (kept)     473.0     372.0     101.0  
================================================ ========= ========= ========

In the first three rows the latest sink is the ``u_rx_id_mem`` clock pin,
whose shared ``BUFx12`` leaf buffer took 101 ps for its two pins (51 fF).

4. Figures
==========

The following table compares the stub's tree with the whole RTL's. The
stub figures are from its own run of the tree step, after repair. The
whole RTL's timing is the first line of setup repair after the tree,
because repair had not ended when the run was stopped. Timing is in ps.

================================ ====================== ======================
Figure                           Stub, before           Whole RTL, after
================================ ====================== ======================
clk_core insertion (min to max)  165 to 438             372 to 473
clk_core skew                    273                    101
other domains, latest sink       146 to 208             105 to 186
hold buffer area                 2.86% (278 um2)        not measured
SS setup WNS / TNS               +9.5 / 0               -214.7 / -405,802
SS hold WNS                      +9.6                   not measured
FF hold WNS / TNS                -2.3 / -2.3            not measured
global route overflow            not run                not reached
================================ ====================== ======================

5. Open items
=============

The clk_core tree does not meet the 350 ps insertion limit on the 16-channel
database, and its skew is over 80 ps. The floor is set by the depth of the
gated branches, not by a single sink. Shallower gated branches need either
fewer and larger clock gates in the RTL wrapper or a tree of the team's own
above the gates, and both are still to be tried. The port's driving cell is
part of the measured latency, as the sign-off clock arrival counts it.

The clock-gate enables lost setup after the tree (SS WNS -214.7 ps over
13,376 endpoints before repair, worst at
``u_release.g_channel[0].u_egress_queue.g_entry[0].u_entry_gate.u_icg/ENA``),
because each gate is clocked about 100 ps ahead of the registers that drive
its enable.

Global routing was run on the tree alone, without repair. It was still
removing overflow after 16 of its 50 extra iterations when it was stopped,
where the estimate after placement had needed 14, so overflow after the
tree is not known. Repair after the tree had not passed its first setup
pass at the same time, so hold buffers and hold slack at both corners are
not known either.

Not checked: detailed routing was not started on the 16-channel database,
so ``flow/scripts/detail_route.tcl`` and ``flow/scripts/final.tcl`` were
only parsed. The SLVT share is 0%, since no SLVT library is read. All
figures rest on placement estimates and on the typical-only SRAM views,
and are estimates.

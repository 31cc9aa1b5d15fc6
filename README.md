# ACF stream bridge

An IEEE 1722 ACF stream bridge for an automotive zonal gateway. On transmit it
packs CAN, CAN FD, LIN and FlexRay messages from the bus-controller hub into
TSCF frames of at most 128 bytes for 32 streams and sends them on two
AXI4-Stream MAC ports. On receive it matches 64 stream IDs, stores up to 128
frames, orders them in a min-heap by presentation time and releases their
messages to per-channel egress queues when gPTP time reaches the presentation
time. SystemVerilog, ASAP7, one flat level `acf_bridge` with nine SRAM
macros, 900 MHz at SS 0.63 V 100 C.

![Final layout](doc/layout.png)

The picture shows the final layout of run 014 with signal and supply
wiring hidden: core 259.25 um by 172.80 um, the four frame banks on the
south edge in facing pairs, the heap memory north of them, the transmit
assembly memory against the north edge, and the clock tree over the
logic.

**Status: not signed off.** Run 014 rebuilt the layout from synthesis
with the flow at commit 4df4d90 (final stage and GDS from commit 461bcb4)
to GDS, and the whole sign-off ran on it with `--record` (SIGNOFF OPEN: 25
checks pass, and rtl, slack and electrical are open). Run 015 took run
014's routed database through the new repair-round stage (commit f6e52dc)
and the final stage, and the whole sign-off ran on it with `--record` at
commit 5e25702 (SIGNOFF FAIL: 24 checks pass, routing, DRC and LVS fail
and electrical is open). Its repair took hold at FF from -6.0 ps to
+5.0 ps and the slew misses from 78 to 12, but the stage wrote its
database after an extraction, which rewrote every wire and dropped the
router's patches, so run 015's GDS misses 63 shapes of its database and
fails LVS. The stage now writes the database before it extracts (commit
3e2c635), which has not been run yet. Run 014 stays the best clean layout
for the hand-off. The figures below come from run 015 and its sign-off
run unless a row names another run.

## Targets and results

The following table gives each target of the bridge requirements against the
measured figure and the run that measured it.

| Target (bridge requirements) | Limit | Measured | Source |
|---|---|---|---|
| clock at SS 0.63 V 100 C | 900 MHz (1.111 ns) | met at SS, TT and FF in both modes; SS +13.3 ps in the flow's report | run 015, signoff slack |
| hold at SS, TT and FF | met | met at every corner in both modes, worst +3.1 ps in the sign-off and +5.0 ps at FF in the flow's report (run 014: -6.0 ps on two scan shift paths) | run 015, signoff slack |
| slew, capacitance, fanout | within the Liberty and SDC limits | 12 pins over the slew limit at SS in both modes, worst 341.6 ps against 320; none at TT or FF; no capacitance miss (run 014: 78 at SS) | run 015, signoff electrical |
| instances | about 48,000 (size setting 96,000, at most 1.5 times) | 103,140 after synthesis (plan corrected, run 001) | run 015, signoff size |
| SRAMs | 9 | 9 | run 015 |
| starting utilization | 56% | 56.2% at floorplan, 57.7% after placement, 61.4% after the tree | run 014 |
| outline | 3:2, long side east-west, die at most 46,820 um2 | core 259.25 um x 172.80 um, die 263.57 um x 177.12 um (46,684 um2), frozen | run 014, scripts/check_floorplan.tcl |
| insertion delay per domain | at most 350 ps | clk_core 330.1 ps, clk_rx0 167.4, clk_rx1 175.1, clk_tx 147.0, clk_ahb 104.6 ps at SS; clk_core 222.9 ps at FF; the same in both modes | scripts/clock_report.tcl, run 015 |
| skew within a domain | at most 80 ps | clk_core 81.8 ps at SS (over, run 014: 79.9 ps) and 69.6 ps at FF; clk_rx0 25.1, clk_rx1 46.3, clk_tx 11.9, clk_ahb 2.4 ps at SS; the same in both modes | scripts/clock_report.tcl, run 015 |
| scheduled offsets | at most 150 ps | u_heap_mem -90 ps; its paths in func: setup +39.6 ps and hold +91.3 ps at SS, setup +431.8 ps and hold +26.2 ps at FF | scripts/clock_report.tcl, run 015 |
| hold buffers | under 8% of cell area | 3.35% | scripts/check_hold_buffers.tcl, run 015 |
| SLVT share | at most 32% | 0.20% (236 cells) | scripts/check_vt_share.tcl, run 015 |
| static IR drop per rail | 3% | VDD 2.08%, VSS 1.77% | run 015, signoff ir |
| DRC and LVS | no class of error beyond a stock block's | fail on run 015: its GDS misses 63 shapes of the database, the deck finds 26,685 markers in five classes and the routing check 37,893 minimum-area and 19,948 corner-spacing markers (no open, no short), since the repair round wrote its database after an extraction that dropped every patch; pass on run 014 | run 015 and run 014, signoff drc and lvs |
| release latency | at most 8 core cycles | 6 | bench, all runs |
| heap insert or pop | at most 8 core cycles | 8 (HEAP_MAX_OP) | bench, workload |
| receive line rate | 100% | 100% in the bench workload; two heavier loads outside the bench drop tready (see open items) | bench, workload |
| transmit line rate | at least 99% | 100% | bench, workload |
| coverage | 90% lines and branches | 99.2% lines, 97.7% branches | signoff coverage, run 015 |
| mutants | 85% of 30, 70% of 20 control | 29 of 30 (96.7%), 20 of 20 (100%); the survivor is shown equivalent in the verification plan | signoff mutants, run 015 |
| scan chains | 12, by domain | 12 chains, 28,472 flip-flops, every chain shifts on the final netlist | scripts/scan_shift.sh, scripts/check_floorplan.tcl, run 015 |

## RTL freeze

The RTL was frozen at commit 45391fa (rtl/, sram/ and design.json). One
change has been made under the freeze, at commit 4df4d90, for the rtl item
of the run 012 sign-off: the receive parser kept two registers that serve
no function, which synthesis removes and the RTL comparison then cannot
pair. The tag-share sum `cfg_sum` (7 bits, of which only the comparison
with TAG_MAX_SHARE was read) is replaced by the one-bit result of that
comparison, `cfg_share_full`, and the sequence word `f_seq_word` loses its
seen bit, which every write sets, so the write data takes a constant 1
there. The function is unchanged, and the testbench passes as before
(`make bench`). The outline was fixed at the freeze and is taken as given
by the floorplan (section 5.1 of the design specification): 17,477.9 um2
of standard cells after the scan swap and 7,680.5 um2 of macros on a core
of 259.25 um x 172.80 um and a die of 263.57 um x 177.12 um (run 012).

## Documents

| Document | Contents |
|---|---|
| doc/specification.rst | design specification: structure, clocks, resets, modes, floorplan, sizes |
| doc/interface.rst | ports, formats, registers and ordering, enough to verify from |
| doc/spec_rx_path.rst, spec_release_path.rst, spec_tx_path.rst, spec_reg_path.rst | design of each group |
| doc/design_review.rst | review findings and the test or run that covers each |
| doc/verification.rst | test plan, runs and their coverage |
| doc/checks.rst | the project's own layout checks |
| runs/ | table of runs and a record of each run that decided something |

## Tools

The project needs the machine's `signoff` command (the sign-off; only
`SIGNOFF PASS` is signed off), OpenROAD-flow-scripts with its ASAP7
platform in `$FLOW_HOME`, OpenROAD and OpenSTA, Yosys with `read_slang`,
Verilator 5, Icarus Verilog, KLayout and Python 3. None of them is copied into
the repository.

## Use

The test command, which CI runs:

    make ci

It runs `signoff run --only lock,design,bench`, the mutant and coverage
checks, the four-state X check, the flow through global placement, sign-off's
early run on the placed database and the floorplan check, and ends with a
line `ci: N passed, N failed`. The mutants, the other function checks and
the layout run side by side, each on every core that `nproc` reports. CI
builds its layout in `build/ci/flow`, with global placement driven by
wirelength and routability alone, and legalizes it without repair, which
is enough for the early run and the floorplan check. The full flow keeps
its fixed thread counts and its own folder, because a stage repeats exactly
only at a fixed count. On four cores, beside a full flow run, CI took
28 minutes, of which 16 went to the layout through legalization and 11 to
the early run. The CI run on the landing of commit 24689ab passed in
1,252 s (21 minutes).

Stage targets: `make synth floorplan global_place place cts global_route
route eco swap mend vt final`, each writing its database under `build/flow/`, and `make
views` for the hand-off views (LEF, SS and FF Liberty, netlist, SDC of each
mode), `make views-check` for their read-back against the flat block, and
`make offset-table` for the hand-off table of scheduled clock offsets. `make signoff` runs every stage to GDS, the views, the project's own
checks and then the whole sign-off. `build/` should be a link to a folder
outside the checkout.

## Open items

What is closed:

- The RTL of every unit of the plan, at NUM_CHANNELS = 8, with the nine
  SRAMs behind wrappers and the project's own macro models. RTL freeze is
  declared, with one change under it (see above).
- The reference model, the generated cases and the twelve-run testbench.
  In the sign-off of run 015, lock, design, bench, coverage, mutants and
  size pass, and equivalence passes on the routed netlist. Mutants: 29 of
  30 and 20 of 20 killed; the one survivor is shown equivalent in the
  verification plan. The four-state X check passes.
- The RTL comparison passes every item in the recorded run of run 015.
- Constraints for `func` and `scan`, the crossings (10 of 10), the
  floorplan and its frozen outline, scan swap and stitching (12 chains),
  placement and the floorplan check.
- Setup and hold at every corner in both modes (run 015, worst hold
  +3.1 ps in the sign-off), the supply grid and static IR drop (VDD 2.08%,
  VSS 1.77%).
- Hold buffers 3.35% and SLVT 0.20% of cells, clock insertion in both
  modes at SS and FF (run 015).
- The views (`make views`), among them an early Liberty model at each
  corner for hold at the chip, and their read-back (`make views-check`,
  within 5.5 ps at SS and 3.6 ps at FF on run 015), the offset hand-off
  table (`make offset-table`) and the integration notes
  (doc/integration.rst).

What is open, each with its figure in `signoff/pending`:

- Layout of run 015: routing, DRC and LVS fail, because the repair round
  wrote its database after an extraction that rewrote every wire and
  dropped the router's patches (37,893 minimum-area markers, 63 shapes
  missing from the GDS). The stage now writes before it extracts (commit
  3e2c635) and has not been run since. Run 014's layout passed all three.
- Slew: 12 pins at SS in both modes, at most 341.6 ps against 320 ps,
  none at TT or FF (run 015, against 78 at SS in run 014). Most lie on
  scan hops of 27 to 73 um, since the stitching keeps the flops behind one
  clock gate in netlist order. The repair round buffers them halfway
  along, and a second round or stitching by location inside each cluster
  is the next step.
- clk_core skew 81.8 ps at SS against 80 ps (run 015, 79.9 ps in run
  014), since the repair round routes the clock nets again with every
  other net.
- The repair round takes up every wire and routes the block again (80
  minutes). Keeping the untouched wires failed first, because global
  routing gives the detailed router a guide for every net. With the
  guides of the untouched nets cleared, a probe converged (29,816, then
  2,173 violations) and stopped in its third pass with DRT-1231 on an SI
  pin (run 015 record, section 2).
- Receive line rate under two loads outside the bench: `rx1_tready` falls
  when both ports receive 24-byte frames that are due on arrival with 100
  frames queued, and `rx0_tready` falls on a backward gPTP step with 60
  frames queued while both ports receive. The interface specification
  says that the receive buffer never fills. Both loads are listed as not
  covered in the verification plan, with no bench run yet.
- Clock-gate enables are the block's tightest setup paths (u_cfg_decode
  cfg_addr to the u_tx_stream_table gates and their clones, -28.7 ps on
  the global routes of run 014 before the ECO closed them). A gate's
  clock pin runs about 95 ps ahead of its launching register, and cloning
  doubles the load of its enable.
- CI took 21 minutes on the landing of commit 24689ab, just over the 20
  minutes aimed at. The layout lane (synthesis, global placement,
  legalization and the early run) sets that time.
- Release 1.0 is not declared, since the design is not signed off.

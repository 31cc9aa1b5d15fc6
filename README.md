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

The picture shows the routed layout of run 010: core 259.25 um by 172.80 um,
the four frame banks on the south edge in facing pairs, the heap memory
north of them and the transmit assembly memory against the north edge.

**Status: not signed off.** The layout has been taken through placement,
the clock tree, global and detailed routing, fill and GDS (run 010, flow at
commit 11bc199), and the whole sign-off ran on it with `--record`. Timing,
slew and IR drop miss, because the ECO stage that repairs the routed layout
stopped in its detailed routing and the power grid is fed at too few
points. Three via spacing markers remain in DRC, and the comparison of the
routed netlist with the RTL is open. The run ended SIGNOFF FAIL, the rest
of it because rows of signoff/pending had nothing left to fail under them;
those rows are removed, and the open items below stand in that file. The
figures below come from run 010 and that sign-off run unless a row names
another run. Commit 60a6932, after run 010, adds tie cells at the
floorplan and has not yet been run past the floorplan stage.

## Targets and results

The following table gives each target of the bridge requirements against the
measured figure and the run that measured it.

| Target (bridge requirements) | Limit | Measured | Source |
|---|---|---|---|
| clock at SS 0.63 V 100 C | 900 MHz (1.111 ns) | routed, extracted, no ECO: setup WNS -33.8 ps on 115 endpoints (misses) | run 010, signoff slack |
| hold at SS and FF | met | SS +11.8 ps; FF -28.9 ps on 277 endpoints, TT -10.6 ps (miss) | run 010, signoff slack |
| instances | about 48,000 | 102,713 after synthesis, 117,623 cells and taps after routing (plan corrected, run 001) | runs 001, 010 |
| SRAMs | 9 | 9 | run 010 |
| starting utilization | 56% | 56.2% at floorplan, 57.4% after placement, 61.2% after the tree | run 010 |
| outline | 3:2, long side east-west | core 259.25 um x 172.80 um, die 263.57 um x 177.12 um | run 010 |
| insertion delay per domain | at most 350 ps | clk_core 391.2 ps (misses), clk_rx0 169.5, clk_rx1 179.1, clk_tx 141.8, clk_ahb 94.4 ps | scripts/clock_report.tcl, run 010 |
| skew within a domain | at most 80 ps | clk_core 116.5 ps (misses), clk_rx0 21.8, clk_rx1 46.2, clk_tx 8.7, clk_ahb 6.0 ps | scripts/clock_report.tcl, run 010 |
| scheduled offsets | at most 150 ps | u_heap_mem -90 ps, its paths: setup +14.1 ps, hold +69.3 ps | scripts/clock_report.tcl, run 010 |
| hold buffers | under 8% of cell area | 2.85% | scripts/check_hold_buffers.tcl, run 010 |
| SLVT share | at most 32% | 0% | scripts/check_vt_share.tcl, run 010 |
| static IR drop per rail | 3% | VDD 7.2%, VSS 6.4% (misses) | run 010, signoff ir |
| release latency | at most 8 core cycles | 6 | bench, all runs |
| heap insert or pop | at most 8 core cycles | 8 (HEAP_MAX_OP) | bench, workload |
| receive line rate | 100% | 100% | bench, workload |
| transmit line rate | at least 99% | 100% | bench, workload |
| coverage | 90% lines and branches | 99.2% lines, 97.7% branches | signoff coverage, run 010 |
| mutants | 85% of 30, 70% of 20 control | 26 of 30, 18 of 20 | signoff mutants, run 010 |
| scan chains | 12, by domain | 12 chains, 28,515 flip-flops, every chain shifts on the final netlist | scripts/scan_shift.sh, scripts/check_floorplan.tcl, run 010 |

## RTL freeze

The RTL is frozen as of commit 45391fa (rtl/, sram/ and design.json, unchanged
since). None of the layout runs called for an RTL change, and coverage (99.2% of
lines, 97.7% of branches) is above the 90% limits and runs in CI. A later
RTL change needs a reason from a report, a review finding or a failing test.
The outline that 56% starting utilization gives with the frozen RTL is given in
section 5.1 of the design specification: 17,481.5 um2 of standard cells after
the scan swap and 7,680.5 um2 of macros on a core of 259.25 um x 172.80 um
and a die of 263.57 um x 177.12 um (run 010).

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
line `ci: N passed, N failed`. On this machine it takes about an hour, most of
it timing-driven global placement and the early run, over the 20 minutes
aimed at.

Stage targets: `make synth floorplan global_place place cts global_route
route eco final`, each writing its database under `build/flow/`, and `make
views` for the hand-off views (LEF, SS and FF Liberty, netlist, SDC of each
mode). `make signoff` runs every stage to GDS, the views, the project's own
checks and then the whole sign-off. `build/` should be a link to a folder
outside the checkout.

## Open items

What is closed:

- The RTL of every unit of the plan, at NUM_CHANNELS = 8, with the nine
  SRAMs behind wrappers and the project's own macro models. RTL freeze is
  declared (see above).
- The reference model, the generated cases and the twelve-run testbench.
  In the whole sign-off run of run 010, lock, design, bench, coverage,
  mutants and size pass, and gate-level simulation and equivalence pass
  on the routed netlist. The four-state X check passes and was seen to
  fail on a copy with an unreset output register.
- Constraints for `func` and `scan` and the crossings list: sdc,
  constrained, exceptions and crossings pass on the routed layout.
- Floorplan, grid, scan swap and stitching (12 chains, none ending on a
  synchronizer first stage), placement, the floorplan check.
- The clock tree with SRAM clock pins hung on the register tree, cloned
  clock gates and the heap SRAM scheduled 90 ps early. Sign-off's clocks
  check passes, clock-pin slew at TT included.
- Global routing without overflow and detailed routing with no violation
  and no antenna violation. Sign-off's placement, macros, grid, routing,
  antenna, parasitics, corners, power and LVS checks pass on run 010.
- GDS, and the hand-off views (`make views`: LEF, SS and FF Liberty each
  from a session of its own, netlist, SDC of each mode), written from the
  final database of run 010.
- The project's own checks on the final layout: the four-state X check,
  hold buffers 2.85%, SLVT 0%, scan shift through all 12 chains, the
  offset hand-off table. runs/signoff.csv holds the figures of run 010.

What is open, each with its figure in `signoff/pending`:

- The ECO stage: on the routed layout it repaired slew, setup and hold,
  and then its detailed routing reported unreached pins on 24,401 nets
  and stopped with a segmentation fault (run 010). The cause is not yet
  known. The final layout of run 010 was made without it, by copying the
  routed database into the ECO stage's place by hand, so `make signoff`
  from a clean checkout stops at the ECO stage.
- Timing on the routed layout without ECO: SS setup -33.8 ps, FF hold
  -28.9 ps, TT hold -10.6 ps, and 1,903 slew misses. The worst slew
  (3.1 ns) is one TIEHI cell that drives the 16 set and data pins of the
  five reset synchronizers across the die; the flow needs a tie fanout
  repair. Most other misses are scan-enable and test-enable pins.
- IR drop: 7.2% on VDD and 6.4% on VSS against 3%, worst at the stream
  state SRAM, with each rail fed only at 12 pin shapes on M7.
- DRC: three V1.S.2 via corner-spacing markers in the windows drawn.
- The RTL comparison of the routed netlist: 13 outputs, 10,866 register
  next states and 11 macro inputs differ in the random cycles, and 493 RTL
  registers found no partner, although the two of them looked at stand in
  the netlist under their RTL names. Gate-level simulation and equivalence pass on the same
  netlist. Not yet analysed.
- Clock targets: clk_core insertion 391.2 ps and skew 116.5 ps on the
  final layout against 350 ps and 80 ps. A reworked upper tree reached
  364.8 ps and 96.9 ps on the same placement (run 011) but left FF hold
  19.9 ps short and is not yet in the flow. Every tree so far misses both.
- The planned 48,000 instances: the function needs 102,713 cells after
  synthesis at the lowest accepted NUM_CHANNELS (run 001). The plan is
  corrected to the measured size; nothing was cut or added. The locked
  limits call 96,000 cells a ceiling, which the netlist exceeds, while the
  size check (1.5 times) passes.
- Four mutants survive in the all-module draw and two in the control draw
  (the verification plan gives why each is hard to reach).
- CI takes about an hour on this machine (most of it placement and the
  mutant check), over the 20 minutes aimed at.

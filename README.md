# ACF stream bridge

An IEEE 1722 ACF stream bridge for an automotive zonal gateway. On transmit it
packs CAN, CAN FD, LIN and FlexRay messages from the bus-controller hub into
TSCF frames of at most 128 bytes for 32 streams and sends them on two
AXI4-Stream MAC ports. On receive it matches 64 stream IDs, stores up to 128
frames, orders them in a min-heap by presentation time and releases their
messages to per-channel egress queues when gPTP time reaches the presentation
time. SystemVerilog, ASAP7, one flat level `acf_bridge` with nine SRAM
macros, 900 MHz at SS 0.63 V 100 C.

![Placed layout](doc/layout.png)

The picture shows run 004 after placement: core 260.01 um by 173.34 um, the
four frame banks on the south edge in facing pairs, the heap memory north of
them and the transmit assembly memory above it, standard cells in red.

**Status: not signed off.** The RTL, the testbench, the placement and a
first clock tree at 900 MHz are in. clk_core misses its tree targets and
setup after the tree, and routing, GDS, the hand-off views and the whole
sign-off run have not been done (see Open items). The figures below come
from the tree at commit 92a0c6b (RTL unchanged since 45391fa): the bench
figures from `signoff run --only lock,design,bench`, mutants and coverage
from `signoff run --only mutants` and `--only coverage`, the layout figures
from runs 004 and 005 (flow at 8 threads).

## Targets and results

The following table gives each target of the bridge requirements against the
measured figure and the run that measured it.

| Target (bridge requirements) | Limit | Measured | Source |
|---|---|---|---|
| clock at SS 0.63 V 100 C | 900 MHz (1.111 ns) | placed: WNS -5.5 ps; after the tree: WNS -54.6 ps, TNS -6,457 ps (estimated wires) | runs 004, 005 |
| instances | about 48,000 | 102,722 after synthesis, 107,865 placed with taps (plan corrected, run 001) | runs 001, 004 |
| SRAMs | 9 | 9 | run 004 |
| starting utilization | 56% | 55.8% at floorplan, 57.1% after placement | run 004 |
| outline | 3:2, long side east-west | core 260.01 um x 173.34 um | run 004 |
| insertion delay per domain | at most 350 ps | clk_core 344.7 to 496.3 ps (misses), clk_rx0 191.4, clk_rx1 187.3, clk_tx 153.4, clk_ahb 101.9 ps | run 005 |
| skew within a domain | at most 80 ps | clk_core 151.5 ps (misses), others 6.4 to 27.5 ps | run 005 |
| scheduled offsets | at most 150 ps | none scheduled yet | constraints/clock_offsets.csv |
| hold at SS and FF | met | met after the tree: SS +21.8 ps, FF +1.1 ps (estimated wires) | run 005 |
| hold buffers | under 8% of cell area | 2.64% | scripts/check_hold_buffers.tcl on run 005 |
| SLVT share | at most 32% | 0% | scripts/check_vt_share.tcl on run 005 |
| static IR drop per rail | 3% | not measured | open |
| release latency | at most 8 core cycles | 6 | bench, all runs |
| heap insert or pop | at most 8 core cycles | 8 (HEAP_MAX_OP) | bench, workload |
| receive line rate | 100% | 100% | bench, workload |
| transmit line rate | at least 99% | 100% | bench, workload |
| coverage | 90% lines and branches | 99.2% lines, 97.6% branches | signoff coverage |
| mutants | 26 of 30, 14 of 20 control | 26 of 30, 18 of 20 | signoff mutants |
| scan chains | 12, by domain | 12 chains, 28,515 flip-flops, every chain shifts | scan_shift.sh, check_floorplan.tcl |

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

Stage targets: `make synth floorplan global_place place cts route final`,
each writing its database under `build/flow/`. `make signoff` runs every stage
to GDS and then the whole sign-off. `build/` should be a link to a folder
outside the checkout.

## Open items

What is closed:

- The RTL of every unit of the plan, at NUM_CHANNELS = 8, with the nine
  SRAMs behind wrappers and the project's own macro models.
- The reference model, the generated cases and the twelve-run testbench:
  `signoff run --only lock,design,bench` passes, coverage passes (99.2% of
  lines, 97.6% of branches), and the mutant check passes (26 of 30, 18 of
  20 in control logic). The four-state X check passes and was seen to fail
  on a copy with an unreset output register.
- Constraints for `func` and `scan`, the crossings list (the crossings check
  passes on the synthesized netlist), and sign-off's early run on the placed
  database (lock, placement taps, sdc, constrained, exceptions all pass).
- The floorplan, grid, scan swap and stitching (12 chains), and placement at
  900 MHz within 5.5 ps of the period at SS (run 004), with the floorplan
  check passing.

What is open, each with its figure in `signoff/pending`:

- Clock tree: clk_core insertion is 344.7 to 496.3 ps and skew 151.5 ps
  against 350 ps and 80 ps (run 005). A gated register sits about ten
  buffer stages from the port; fewer, larger clock gates or an own tree
  above the gates is the next step. Setup after the tree is -54.6 ps on the
  heap sift loop with 564 endpoints failing.
- No scheduled offset is placed yet, so the offset table is empty.
- Not yet run on the design: detailed routing, antennas, fill, GDS, IR drop, the
  hand-off views (GDS, LEF, SS and FF Liberty, netlist, SPEF, SDC), the
  offset table, gate-level simulation, equivalence and the whole sign-off
  run. `make signoff` has not been run to the end.
- The planned 48,000 instances: the function needs 102,722 cells after
  synthesis at the lowest accepted NUM_CHANNELS (run 001). The plan is
  corrected to the measured size; nothing was cut or added.
- The heap sift loop misses setup by 5.5 ps at placement (run 004) and
  54.6 ps after the tree (run 005); an early clock on u_heap_mem, weighed
  against hold on its inputs at FF, is the candidate fix once the base tree
  is within its limit.
- Four mutants survive in the all-module draw and two in the control draw
  (doc/verification.rst gives why each is hard to reach).
- CI takes about 70 minutes on this machine (most of it placement and the
  mutant check), over the 20 minutes aimed at.
- RTL freeze has not been declared.

# ACF stream bridge

An IEEE 1722 ACF stream bridge for an automotive zonal gateway. On transmit it
packs CAN, CAN FD, LIN and FlexRay messages from the bus-controller hub into
TSCF frames of at most 128 bytes for 32 streams and sends them on two
AXI4-Stream MAC ports. On receive it matches 64 stream IDs, stores up to 128
frames, orders them in a min-heap by presentation time and releases their
messages to per-channel egress queues when gPTP time reaches the presentation
time. SystemVerilog, ASAP7, one flat level `acf_bridge` with nine SRAM
macros, 900 MHz at SS 0.63 V 100 C.

![Layout after the clock tree](doc/layout.png)

The picture shows run 006 after the clock tree: core 260.01 um by 173.34 um,
the four frame banks on the south edge in facing pairs, the heap memory
north of them and the transmit assembly memory against the north edge,
standard cells in red and the M5 to M7 straps of the grid.

**Status: not signed off.** The RTL, the testbench, the placement, the
clock tree with one scheduled offset and global routing at 900 MHz are in.
Detailed routing stopped on SRAM pins that the floorplan had left off the
M4 track pitch (run 008); the floorplan is fixed and the tree stage now
clones the clock gates, but the layout has been built again with them only
up to the clock tree (run 009), so there is no routed layout, GDS, hand-off view or whole
sign-off run yet (see Open items). The figures below come from these runs:
the bench, coverage and mutant figures from `signoff run --only
lock,design,bench,coverage,mutants,size` at commit 7034a0a (RTL unchanged
since 45391fa), the layout figures from runs 004 (placement), 006 (tree at
commit 75409bd, global routing at 7034a0a) and 009 (commit b578b64) at 8
threads, and 007 at 4 threads.

## Targets and results

The following table gives each target of the bridge requirements against the
measured figure and the run that measured it.

| Target (bridge requirements) | Limit | Measured | Source |
|---|---|---|---|
| clock at SS 0.63 V 100 C | 900 MHz (1.111 ns) | after the tree: WNS -7.0 ps, TNS -7.9 ps (estimated wires); on global routes before repair: WNS -40.0 ps | runs 006 |
| instances | about 48,000 | 102,713 after synthesis, 118,562 with taps and tree (plan corrected, run 001) | runs 001, 006 |
| SRAMs | 9 | 9 | run 004 |
| starting utilization | 56% | 55.8% at floorplan, 57.1% after placement, 62.2% after the tree | runs 004, 006 |
| outline | 3:2, long side east-west | core 260.01 um x 173.34 um (262.44 x 174.96 um in the fixed floorplan, not yet placed) | runs 004, 008 |
| insertion delay per domain | at most 350 ps | clk_core 344.7 to 469.1 ps (misses), clk_rx0 191.4, clk_rx1 187.3, clk_tx 153.4, clk_ahb 101.9 ps | run 006 |
| skew within a domain | at most 80 ps | clk_core 124.4 ps (misses; 88.6 ps with cloned gates, run 007), others 6.4 to 27.5 ps | run 006 |
| scheduled offsets | at most 150 ps | u_heap_mem -90 ps (-83.8 built), its paths: setup +42.2 ps, hold +85.9 ps | run 006 |
| hold at SS and FF | met | after the tree: SS +22.4 ps, FF +1.9 ps (estimated wires) | run 006 |
| hold buffers | under 8% of cell area | 1.67% | scripts/check_hold_buffers.tcl on run 006 |
| SLVT share | at most 32% | 0% | scripts/check_vt_share.tcl on run 006 |
| static IR drop per rail | 3% | not measured | open |
| release latency | at most 8 core cycles | 6 | bench, all runs |
| heap insert or pop | at most 8 core cycles | 8 (HEAP_MAX_OP) | bench, workload |
| receive line rate | 100% | 100% | bench, workload |
| transmit line rate | at least 99% | 100% | bench, workload |
| coverage | 90% lines and branches | 99.2% lines, 97.7% branches | signoff coverage |
| mutants | 85% of 30, 70% of 20 control | 26 of 30, 18 of 20 | signoff mutants |
| scan chains | 12, by domain | 12 chains, 28,515 flip-flops, every chain shifts | scan_shift.sh, check_floorplan.tcl |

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
  SRAMs behind wrappers and the project's own macro models.
- The reference model, the generated cases and the twelve-run testbench:
  `signoff run --only lock,design,bench` passes, coverage passes (99.2% of
  lines, 97.7% of branches), and the mutant check passes (26 of 30, 18 of
  20 in control logic). The gate-level runs pass on the synthesized
  netlist. The four-state X check passes and was seen to fail on a copy
  with an unreset output register.
- Constraints for `func` and `scan`, the crossings list (the crossings check
  passed on the synthesized netlist), and sign-off's early run on the placed
  database (lock, placement taps, sdc, constrained, exceptions all pass).
- The floorplan, grid, scan swap and stitching (12 chains), placement within
  5.5 ps of the period at SS (run 004), the floorplan check.
- The clock tree with SRAM clock pins hung on the register tree, own drivers
  for leaf clusters beyond the SRAM row, and the heap SRAM scheduled 90 ps
  early: setup after the tree within 7.0 ps, hold met at SS and FF (run 006).
- Global routing without overflow, routing the worst nets first and by
  layer resistance: -40.0 ps of setup and -3.1 ps of hold on the routes
  before repair, against -661 ps and -159 ps without (run 006).
- Scripts for the ECO stage on the routed layout and for the hand-off views
  (tried on a copy of the tree database only).

What is open, each with its figure in `signoff/pending`:

- Detailed routing: the first pass stopped with DRT-0255 on 15 pins of the
  transmit assembly and stream state SRAMs, which, like the sequence
  memory, stood off the 48 nm M4 track pitch (run 008). The floorplan now
  puts every SRAM on it. A rebuild with it and the cloned gates (run 009)
  placed at 56.0% with -8.7 ps of setup and met setup (+11.1 ps) and hold
  (FF +3.2 ps) after the tree, with clk_core at 412.3 ps of insertion and
  121.0 ps of skew. Its chains were stitched before a fix to the
  stitching, so placement, tree and routing must be run again from the
  committed flow.
- Not yet run on a routed layout: ECO, fill, GDS, antennas, IR drop, the
  hand-off views, gate-level simulation of the final netlist, equivalence,
  the offset hand-off table on extracted parasitics and the whole sign-off
  run. `make signoff` has not been run to the end, and runs/signoff.csv is
  not recorded.
- Clock tree: clk_core insertion is 344.7 to 469.1 ps and skew 124.4 ps
  against 350 ps and 80 ps (run 006), the third tree to miss them. Cloning
  each clock gate next to its registers gave 389.0 ps and 88.6 ps on the
  same placement (run 007), and 412.3 ps and 121.0 ps on the corrected
  floorplan (run 009). The tree stage now clones the gates; a shallower
  upper tree is still needed, and the tag array's registers are the latest. 387 clock
  pins were over the sign-off's 60 ps typical-corner slew limit at the tree
  of run 006, and 93 with cloned gates.
- The global-route repair stopped with GRT-0229 (run 006), so setup, hold
  and slew repair wait for the ECO stage on extracted parasitics.
- The planned 48,000 instances: the function needs 102,713 cells after
  synthesis at the lowest accepted NUM_CHANNELS (run 001). The plan is
  corrected to the measured size; nothing was cut or added. The locked
  limits call 96,000 cells a ceiling, which the netlist exceeds, while the
  size check (1.5 times) passes.
- Four mutants survive in the all-module draw and two in the control draw
  (the verification plan gives why each is hard to reach).
- CI takes about 55 to 70 minutes on this machine (most of it placement and
  the mutant check), over the 20 minutes aimed at.

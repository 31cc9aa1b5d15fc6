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

The picture is the final layout of run 024's second build, with signal and
supply wiring hidden: core 259.25 um by 172.80 um, the four frame banks on
the south edge in facing pairs, the transmit assembly and stream state
memories in the north-east corner on the east edge, and the clock tree
over the logic (`make picture`). Run 026's floorplan, placement and clock
tree repeat that build's; its ECO stage adds hold buffers.

## Status

| Release | Commit | Layout | Verdict |
|---|---|---|---|
| 1.0 | 0a91bf3 | runs 017 and 018 | SIGNOFF PASS, release run (runs/018/release.txt) |
| 1.1 | main, not released | run 026 (runs/026_routed_sdc.rst), built through the ECO stage | not signed off |

**The last finished and signed-off layout is release 1.0, commit 0a91bf3.
Its RTL has the four faults below under legal input, which release 1.1
mends. No layout of release 1.1 has reached its views, own checks and
sign-off.**

Faults of release 1.0 (run 023 record, section 1). Each of the first
three has a bench case that fails on release 1.0; no simulation shows the
fourth, and the RTL structure shows it.

- **Serious.** A forward gPTP step of 2^31 ns or more (modulo 2^32)
  leaves an open transmit frame open for up to 2.1 s, and a step back for
  the length of the step, where a step of any size must close every open
  frame within 64 core cycles (interface specification, sections 5.4 and
  6.2). A large step is a normal event at the first synchronization or a
  change of grandmaster.
- Under back-to-back receive lookups, an RX_ID write can end with ERROR
  after the 256-cycle limit and later land in the ID of another stream
  (interface specification, section 7.2; receive path specification,
  section 5).
- TX_FLUSHED counts a frame that the MAC took whole in the transmit clock
  cycles before `rst_tx_n` acted (interface specification, section 1.2).
- After a core reset, a transmit port can start a stale frame if a frame
  count and a close request cross out of order, which rested on an
  unconstrained margin (transmit group specification, section 6.2).

Release 1.0 also drops tready under the receive overload loads of the
present bench and rejects padded short frames.

Release 1.1 is the RTL on main with the changes listed under RTL changes.
Its function checks pass: `make ci` at commit fe27696 passes bench (19 of
19 items), coverage, mutants and the four-state X check (targets table).
Its layout is run 026, built from an empty build folder:

- Synthesis, scan insertion, the floorplan, placement, the clock tree,
  the global route and the detailed route repeat run 024's figures, the
  fourth build to do so (run 026 record, section 1).
- From the ECO stage on, the flow of commit de7e31e reads the SDC after
  the routed parasitics, so that the port budgets count from the register
  that the sign-off picks (flow/scripts/routed_setup.tcl). The earlier
  stages pick it on clock arrivals without wires, which on run 026's
  clock tree stood 13.8 ps later at FF than the sign-off's choice for
  clk_core (run 026 record, section 2); this is the likely cause of an
  earlier layout's sign-off hold miss of -0.4 ps on a gptp_time input that
  the flow read 3.6 ps better.
- The ECO stage read the routed layout at SS setup -32.2 ps and FF hold
  -21.2 ps, repaired to a hold margin of 15 ps with 3,716 hold buffers,
  routed the block again without violation and ended at SS setup
  +12.0 ps, SS hold +32.0 ps, FF setup +320.0 ps and FF hold +7.9 ps on
  the flow's extraction, with no slew or capacitance miss (section 3).
- A sign-off slack check on the ECO database (`signoff run --only slack`,
  no sign-off) read FF hold at +13.7 ps at worst in both modes, on an
  AHB input port path, before it was stopped unfinished; its SS and TT
  items were not read (run 026 record, section 5).
- The swap stage chose no threshold swap (FF hold +7.9 ps). The pass was
  stopped by its process group when that stage had ended, at the end of
  the working day; the repair-round, slew, Vt, clock-skew and final
  stages, the views and their read-back, the own checks and the sign-off
  have not run on run 026. Its build folder stands outside the checkout.

What remains for release 1.1 is the rest of one `make signoff
SIGNOFF_FLAGS="--release --record"`: the stages from the repair-round stage on,
the views, their read-back, the own checks and the sign-off with the
release bars, all in both modes at every corner, then the record of its
figures, the targets table and the integration notes from it. Where run
026's build folder still stands, make resumes the pass from its last
stage database; otherwise the pass is built again from an empty folder.

## Targets and results

The following table gives each target of the bridge requirements against
the figure measured on release 1.1 so far, and the run that measured it.
Where the figure comes from the flow, it is the flow's own extraction, not
the sign-off's. Release 1.0's signed-off figures stand in the integration
notes.

| Target (bridge requirements) | Limit | Measured on release 1.1 | Source |
|---|---|---|---|
| clock at SS 0.63 V 100 C | 900 MHz (1.111 ns) | SS setup +12.0 ps, FF setup +320.0 ps; sign-off not yet run | run 026, ECO stage |
| hold at SS, TT and FF | met | SS hold +32.0 ps, FF hold +7.9 ps; sign-off not yet run | run 026, ECO stage |
| slew, capacitance, fanout | within the Liberty and SDC limits | no slew or capacitance miss on the flow's extraction; clock-pin slew at TT not yet read | run 026, ECO stage |
| instances | about 48,000 (size setting 96,000, at most 1.5 times) | not yet measured (sign-off size) | |
| SRAMs | 9 | 9 | run 026 |
| starting utilization | 56% | 58.0% after placement, 61.8% after the tree | run 026, stage reports |
| outline | 3:2, long side east-west, die at most 46,820 um2 | core 259.25 um x 172.80 um, die 263.57 um x 177.12 um (46,684 um2), frozen | runs 024 and 026 |
| insertion delay per domain | at most 350 ps | not yet measured (scripts/clock_report.tcl on the final database) | |
| skew within a domain | at most 80 ps | not yet measured on run 026 (clock-skew stage and scripts/clock_report.tcl) | |
| scheduled offsets | at most 150 ps | u_heap_mem -90 ps listed, -83.4 ps on the tree's estimate; slacks not yet measured | run 026, clock tree stage |
| hold buffers | under 8% of cell area | not yet measured (scripts/check_hold_buffers.tcl) | |
| SLVT share | at most 32% | not yet measured (scripts/check_vt_share.tcl) | |
| static IR drop per rail | 3% | not yet measured (sign-off ir) | |
| DRC and LVS | no class of error beyond a stock block's | detailed route and ECO route without violation, no antenna violation; sign-off drc and lvs not yet run | run 026 |
| release latency | at most 8 core cycles | 6 | bench, commit d9dbe33 |
| heap insert or pop | at most 8 core cycles | 8 (HEAP_MAX_OP) | bench, commit d9dbe33 |
| receive line rate | 100% | 100% in the bench workload with its overload loads; gatesim not yet run | bench, commit d9dbe33 |
| transmit line rate | at least 99% | 100% | bench, commit d9dbe33 |
| coverage | 90% lines and branches | 99.34% lines (2,100 of 2,114), 98.34% branches (950 of 966) | signoff coverage in `make ci`, commit fe27696 |
| mutants | 85% of 30, 70% of 20 control | 29 of 30 (96.7%), 20 of 20 (100%) | signoff mutants in `make ci`, commit fe27696 |
| scan chains | 12, by domain | 12 chains, 28,642 flops, the same chain by chain as run 024; shift not yet run | run 026, scan insertion |

## RTL changes

The RTL was frozen at commit 45391fa (rtl/, sram/ and design.json), with
the outline, which the floorplan takes as given (design specification,
section 5.1): a core of 259.25 um x 172.80 um and a die of
263.57 um x 177.12 um. Release 1.0 made one change under the freeze
(commit 4df4d90): the receive parser's tag-share sum and the seen bit of
its sequence word, which synthesis removed and the RTL comparison could
not pair, became a one-bit comparison result and a constant.

Release 1.1 makes the following changes, each for a fault of release 1.0
or of the RTL comparison. Each RTL fault has a bench case that failed
before its mend and passes after it (run 023 record, section 1). The
ports, clocks and outline are unchanged.

| Change | Reason | Files |
|---|---|---|
| A due frame ahead of the root is released from the release engine's holding register without entering the heap, a removal that meets a held insert is one replace, a step clears the heap at once and frees the queued slots together over `free_bulk` | both receive ports dropped tready when frames due on arrival came back to back, and after a gPTP step with frames queued | heap_ctrl, release_engine, release_path, rx_frame_writer, rx_path, acf_bridge |
| A due held frame is inserted alone while the unpacker is busy, a held frame is checked against the window in every cycle and is never the front outside it | design review rows S7, S8 and S10 | release_engine |
| A frame of at most 46 bytes may be longer than 24 + stream_data_length | the MAC cannot remove Ethernet padding, so short frames from the wire were length errors | rx_parser, acf_pkg |
| A gPTP step closes every open transmit frame within 64 core cycles, counted in TX_TIMEOUTS | a forward step of 2^31 ns or more (modulo 2^32) or a step back left a frame open for up to 2.1 s or the length of the step | tx_packer, tx_path, acf_bridge |
| New tag compares are held while an ID write, ID read or enable compare waits, and a request changes nothing while an operation is in progress | under back-to-back 24-byte frames with eight candidates an RX_ID write timed out and then landed in another stream's ID | rx_parser |
| The count of frames lost to a transmit reset is taken once the read side's flushed level is seen | a frame that the MAC took whole in the cycles before the reset acted was counted in TX_FLUSHED | tx_fifo |
| Write pointers and frame counts clear only after the other side has reported its flush, and the receive read pointer stays at zero for the whole flush | the transmit read side could start a stale frame after a core reset if a level and a pointer jump crossed out of order, which no constraint bounded | tx_fifo, rx_elastic |
| One register for each duplicated function, packed port contexts and queue entries, state machines kept in their written encoding | the second RTL read of the sign-off's `rtl` check merged or recoded these registers and left them unpaired | acf_bridge, egress_arbiter, release_engine, release_path, tx_ingress, tx_path, tx_fifo, tx_packer, rx_parser, ahb_regs, cfg_decode, heap_ctrl, unpacker, rx_elastic |

The interface specification gives the rules, the group specifications the
design and its cycle budgets, and the design review the findings with
their tests.

The flow of release 1.1 adds, against release 1.0: repair rounds that
legalize only the changed cells and give a net one repair buffer at most,
the swap stage applied in a session of its own, a slew stage after the
rounds, one buffer at each clock pin, which the ECO stage puts in ahead of
its route, port budgets read on the routed parasitics in every stage from
the ECO stage on (flow/scripts/routed_setup.tcl), stage digests that cover
every file that a stage reads, a copied stage database dated as its input,
and the transmit memories in the north-east corner with an M7 supply pair
over them.

Release 1.1 is a new layout pass, not an ECO on release 1.0's routed
database, because its floorplan moves two memories and its RTL changes
reach most units. No ECO script or patch stands in the tree.

## Documents
## Documents

| Document | Contents |
|---|---|
| doc/specification.rst | design specification: structure, clocks, resets, modes, floorplan, sizes |
| doc/interface.rst | ports, formats, registers and ordering, enough to verify from |
| doc/spec_rx_path.rst, spec_release_path.rst, spec_tx_path.rst, spec_reg_path.rst | design of each group |
| doc/design_review.rst | review findings and the test or run that covers each |
| doc/verification.rst | test plan, runs and their coverage |
| doc/checks.rst | the project's own layout checks |
| doc/integration.rst | integration notes of the signed-off release |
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
only at a fixed count. `make ci` at commit fe27696 passed 7 of 7 in 24
minutes, and CI on the landing of commit 1b2e730 passed in 1,399 s.

Stage targets: `make synth floorplan global_place place cts global_route
route eco swap mend slew vt skew final`, each writing its database under
`build/flow/`, and `make views` for the hand-off views (LEF, SS and FF
Liberty, netlist, SDC of each mode), `make views-check` for their
read-back against the flat block, `make offset-table` for the hand-off
table of scheduled clock offsets, `make picture` for the layout picture,
and `make path-classes PATH_STAGE=3_place` (or `PATH_STAGE=5_1_grt
PATH_PARASITICS=global_routing`) for the 100 worst setup endpoints of a
stage database sorted into classes by unit and kind. `make signoff` runs
every stage to GDS, then the views, their read-back and the own checks in
one lane beside the whole sign-off in another, which reads no view and so
starts when the final stage ends; `SIGNOFF_FLAGS` passes `--release` or
`--record` to the sign-off. `build/` should be a link to a folder outside
the checkout. A stage is redone when the content of any file that it reads
(scripts, constraints and the files they source, the scheduled offsets)
or of its settings (thread count, timing-driven placement, barred cells)
changes. Every stage writes its database under a working name until it
ends well, so that a failed or stopped stage leaves nothing that make
takes as built, and a pass resumes from its last stage database.

Stage times on this machine kind (15 cores at 2.0 GHz), run 026: synthesis
about 8 minutes, scan insertion 47 s, floorplan and grid 221 s, global
placement 1,312 s, placement 1,330 s, clock tree 1,691 s, global route
1,274 s, detailed route 6,029 s at 12 threads and the ECO stage 6,966 s,
with short trials beside the clock tree, the global route and the
detailed route. Run 025 took 739 s for the swap stage, 912 s for the
repair rounds and 1,326 s for a slew stage with nothing to mend, and run
024 420 to 816 s for the Vt stage, 802 s for the clock-skew stage and
524 s for the final stage; the views, own checks and sign-off took about
an hour on release 1.0. A build folder does not always outlive its
machine.

## Open items

What is closed:

- Release 1.0, signed off by run 018 and its release run.
- The RTL of release 1.1 and its function checks: bench 19 of 19 items
  with the overload loads, the cases of review rows S7 to S11, the four
  fault cases and case `in_malformed` for the malformed `msg_in_` word
  sequences of the transmit group specification, section 2.3; coverage
  and mutants as in the targets table; the four-state X check
  (verification plan).
- The four RTL faults of release 1.0 and the flow fault of the clock tree
  stage's digest, each mended at its cause (run 023 record, sections 1
  and 3).
- The floorplan of release 1.1, with the transmit memories in the
  north-east corner (run 024 record, sections 1 to 3). Its stages through
  the detailed route have given equal figures in four builds from an
  empty build folder (runs 024 and 026).
- A stage that has nothing to do copies its input database with its
  input's date, and a database that a stage writes keeps its own (run 024
  record, sections 12 and 14).

What is open:

- Release 1.1's sign-off, as under Status.
  From an empty build folder, the pass and the sign-off take about 8
  hours on this machine kind (section Use), longer than a working day, so
  such a pass ends only where its build folder outlives the day; make
  resumes it from its last stage database.
- The stages through the detailed route read the SDC before any
  parasitics (flow/scripts/setup.tcl), so their port budgets count from a
  register picked on clock arrivals without wires: on run 026's clock
  tree it stood 13.8 ps later at FF and 22.0 ps later at SS than the
  register that the sign-off picks for clk_core (run 026 record, section
  2). Their repair of port paths works on those budgets, and the ECO
  stage, which reads the budgets on the routed parasitics, repairs what
  they hid. Mending setup.tcl changes every stage's digest, so it waits
  for a pass that is built again from synthesis. With both corners
  loaded, the flow picks the register nearest the mean at both at once,
  which read gptp_time[57] 2.1 ps below the sign-off's one-corner choice
  in the trial of that section; on the routed layouts this was not read.
- The ECO stage's hold margin of 15 ps put 3,716 hold buffers into run
  026's layout, against 753 at 10 ps in run 025; their share of cell area
  is measured by scripts/check_hold_buffers.tcl on the final database,
  which run 026 has not reached.
- The sign-off's RTL comparison of a clean rebuild: `make signoff` in a
  clean clone of commit 12d22bb (release 1.0's design and flow) failed
  `rtl` on another machine of the same kind (13 of 277 outputs and 2,979
  of 28,379 register next states read as differing from the RTL), where
  the same check passed on release 1.0's own pass, and it gave both
  verdicts on identical files of run 022 (runs/022/rtl_a.txt, rtl_b.txt).
  What makes it take its second read was not found. Release 1.1's RTL
  keeps one register for each function and its written state encodings,
  and `signoff run --only rtl` passed 7 of 7 items on the placement and
  on the clock tree database of run 024's third build (run 024 record,
  section 16.1), which is no sign-off. The item stays open until a clean
  `make signoff` of release 1.1 passes `rtl`.
- ECO routing: the route after a repair takes up every signal wire and
  routes the whole block again, so the ECO stage, each repair round and
  a slew stage that changes something cost a full detailed route. A
  route that keeps every unchanged wire was tried three ways on release
  1.0's routed database (run 019 record) and none converged; it stays in
  flow/scripts/eco_route.tcl behind FLOW_ECO_KEEP_WIRES = 1. A route that
  keeps only the clock nets was not tried.
- Points found by reasoning and not yet settled: the 133 ns bound on the
  wait before a frame is queued adds the longest lookup wait to a full
  insert queue, which no load has shown together and which is not
  measured; the interface specification gives no outcome for a hub
  message accepted within a few cycles of a gPTP step, which can join a
  frame that the step closes; the step close's 38-cycle bound is derived,
  and the bench bounds each closed frame's last word on its port (the
  64-cycle rule plus a copy allowance taken from the RTL), not the close
  itself (verification plan, section 8).
- The power grid script's comment gives the trial's 6.5 mV drop at the
  stream state memory, where the flow's grid reads 6.2 mV (run 024
  record, section 4). It stays as it is while release 1.1's pass is
  built, so that the stage's digest does not change.

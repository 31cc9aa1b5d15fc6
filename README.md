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

The picture is the final layout of run 024's second build (release 1.1,
not yet signed off), with signal and supply wiring hidden: core 259.25 um
by 172.80 um, the four frame banks on the south edge in facing pairs, the transmit
assembly and stream state memories in the north-east corner on the east
edge, and the clock tree over the logic (`make picture`).

## Status

**The last finished and signed-off layout is release 1.0, commit
0a91bf3 (SIGNOFF PASS). Its RTL has the four faults listed below, which
release 1.1 mends. Release 1.1 is not signed off: its layout pass was
built to the GDS in run 024 and, with one full route fewer, through the
slew stage in run 025, but no build has yet reached its views, own checks
and sign-off.** The following table lists the releases.

| Release | Commit | Run | Verdict |
|---|---|---|---|
| 1.0 | 0a91bf3 | 018, `make signoff` in a clean clone; release run SIGNOFF PASS (runs/018/release.txt) | signed off |
| 1.1 | not yet | 024 to the GDS, 025 from 024's route to the slew stage; no sign-off yet (runs/024_transmit_corner.rst, runs/025_port_buffers_in_eco.rst) | not signed off |

Release 1.0 is the design and flow of commit 0a91bf3. Run 018 built it by
`make signoff` in a clean clone with an empty build folder, bit for bit
equal to run 017, with every own script passing and SIGNOFF PASS (28
checks). Its figures stand in the integration notes and in the records of
runs 017 and 018. Its RTL has these faults under legal input; each of the
first three has a bench case that fails on it, and the RTL structure shows
the fourth, which no simulation shows (run 023 record, section 1):

- A forward gPTP step of 2^31 ns or more (modulo 2^32) leaves an open
  transmit frame open for up to 2.1 s, and a step back for the length of
  the step, where a step of any size must close every open frame within
  64 core cycles (interface specification, sections 5.4 and 6.2). This
  is the serious one: a large step is a normal event at the first
  synchronization or a change of grandmaster.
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
present bench and rejects padded short frames, which release 1.1 mends
too.

One clean rebuild of release 1.0 failed the RTL comparison. `make signoff`
in a clean clone of commit 12d22bb (the design and flow of release 1.0)
with an empty build folder, on another machine of the same kind,
reproduced every flow figure and passed every own script and every other
check, but gave these lines for `rtl`:

    FAIL  rtl          3 of 6 items passed, 3018 s
        fail outputs: 13 of 277 outputs differ from the RTL: msg_in_bridge_up, tx0_tkeep[0], tx0_tkeep[1], tx0_tkeep[2], tx0_tkeep[4] and 8 more
        fail registers: 2979 of 28379 registers' next states differ from the RTL: u_tx.u_tx_framer.event_flushed, u_tx.u_tx_framer.flushed_waiting[0..3] and 2974 more
        fail macros: 5 of 1126 macro inputs differ from the RTL: u_tx.u_tx_packer.u_tx_state_mem.u_macro/waddr_in[0..3] and 1 more
        note: 81 registers of the RTL have no partner: u_tx.u_tx_ingress.credits_out[4..0] and 76 more
        note: 13 registers of the final netlist have no partner: u_tx.u_tx_fifo1.core_state[0], core_state[1], read_ptr[0..2] and 8 more

In run 022, only the failing run of the check read the RTL a second time,
with yosys' coarse synthesis and `opt -full`, and that read merges or
recodes the registers that such failing lines name (run 023 record,
section 2). Release 1.1's RTL keeps one register for each function and its
written state encodings, so that both reads pair. The item stays open
until a clean `make signoff` of release 1.1 passes `rtl`.

Release 1.1 is the RTL on main with the changes listed under RTL changes
below. On it, at commit d9dbe33, `signoff run --only` passes lock, design,
bench (19 of 19 items), coverage (99.20% of lines, 98.24% of branches) and
mutants (29 of 30 and 20 of 20; the survivor is shown equivalent in the
verification plan); at commit 73d4a07 it passes lock, design and bench
again. At commit fe27696, which adds the bench case for the malformed
`msg_in_` word sequences (verification plan, section 4.2), `make ci`
passes bench (19 of 19 items), coverage (99.34% of lines, 98.34% of
branches, every line and branch of tx_ingress) and mutants (29 of 30 and
20 of 20, the same survivor). Its layout pass is run 024: the frozen outline, with the transmit
assembly and stream state memories in the north-east corner and one more
M7 supply pair over them. The pass has been built three times from the
same stage inputs, each time on a new machine of the same kind, and every
stage figure that two builds reached is equal (run 024 record, sections
14 and 16). The second build reached the final stage and the GDS, with SS
setup +16.0 ps and FF hold +3.3 ps on the flow's extraction and no slew
or capacitance miss; its folder was lost with its machine before the
Liberty models were written. The third build, on a slower machine,
repeated every figure from synthesis to the detailed route; at its rates
the pass would have ended about 6 hours after synthesis, with the views
and the sign-off still to run.

Run 025 continues the third build from its routed database with the flow
of commit eb3361d, in which the ECO stage puts in the clock-port buffers
ahead of its own route and the slew stage, with nothing to mend, routes
nothing, so that the pass routes the block twice in place of three times.
Its ECO stage ends with SS setup +15.2 ps and FF hold +3.2 ps on its
extraction and no slew or capacitance miss (run 025 record). A sign-off
slack check on that database (`signoff run --only`, no sign-off) reads FF
hold at -0.4 ps on one input port path, gptp_time[22], in both modes,
where the flow reads +3.2 ps at worst, and the later stages change
neither the path nor its clocks. Commit f91df85 therefore raises the ECO
stage's hold margin from 10 to 15 ps, which moves the layout from the ECO
stage on, so run 025's layout is no hand-off candidate.

Run 025's swap, repair-round and slew stages found nothing to mend, and
its slew stage passed its input on without a route in 1,326 s, against
3,450 to 7,032 s for run 024's, where the port buffers alone made it
route the block again. The pass was stopped at its Vt stage at the end
of the working day.

What remains for release 1.1 is one clean `make signoff
SIGNOFF_FLAGS="--release --record"` at a commit with the flow of commit
f91df85 or later, which must reach its end on one machine within a
working day: the pass, the views, their read-back,
the own checks and the sign-off with the release bars, then the record of
its figures, the targets table below and the integration notes from it. A
build folder does not outlive its machine, and stage times vary with the
machine: the stages through the route took 20 to 55% longer on the third
build's machine than on the second's.

## Targets and results

The following table gives each target of the bridge requirements against
the figure measured on release 1.1 so far, and the run that measured it.
Where the figure comes from the flow, it is the flow's own extraction of
the rebuild, not the sign-off's. Release 1.0's signed-off figures stand in the
integration notes.

| Target (bridge requirements) | Limit | Measured on release 1.1 | Source |
|---|---|---|---|
| clock at SS 0.63 V 100 C | 900 MHz (1.111 ns) | SS setup +16.0 ps, FF setup +343.5 ps in `func`; sign-off not yet run | run 024, final stage |
| hold at SS, TT and FF | met | SS hold +23.8 ps, FF hold +3.3 ps in `func`; sign-off not yet run | run 024, final stage |
| slew, capacitance, fanout | within the Liberty and SDC limits | no slew or capacitance miss on the flow's extraction; worst clock pin at TT 47.0 ps | run 024, final stage |
| instances | about 48,000 (size setting 96,000, at most 1.5 times) | not yet measured (sign-off size) | |
| SRAMs | 9 | 9 | run 024 |
| starting utilization | 56% | 56.8% after legalized global placement, 58.0% after placement, 61.8% after the tree | run 024, scripts/check_floorplan.tcl and stage reports |
| outline | 3:2, long side east-west, die at most 46,820 um2 | core 259.25 um x 172.80 um, die 263.57 um x 177.12 um (46,684 um2), frozen | run 024, scripts/check_floorplan.tcl |
| insertion delay per domain | at most 350 ps | not yet measured (scripts/clock_report.tcl on the final database) | |
| skew within a domain | at most 80 ps | clk_core 74.3 ps, clk_rx0 21.8, clk_rx1 24.2, clk_tx 7.2, clk_ahb 3.0 ps at SS, read by the clock-skew stage, which chose no swap | run 024, clock-skew stage |
| scheduled offsets | at most 150 ps | u_heap_mem -90 ps listed, -83.4 ps on the tree's estimate; slacks not yet measured | run 024, clock tree stage |
| hold buffers | under 8% of cell area | not yet measured (scripts/check_hold_buffers.tcl) | |
| SLVT share | at most 32% | not yet measured (scripts/check_vt_share.tcl) | |
| static IR drop per rail | 3% | not yet measured (sign-off ir) | |
| DRC and LVS | no class of error beyond a stock block's | detailed route without violation or antenna violation; sign-off drc and lvs not yet run | run 024 |
| release latency | at most 8 core cycles | 6 | bench, commit d9dbe33 |
| heap insert or pop | at most 8 core cycles | 8 (HEAP_MAX_OP) | bench, commit d9dbe33 |
| receive line rate | 100% | 100% in the bench workload with its overload loads; gatesim not yet run | bench, commit d9dbe33 |
| transmit line rate | at least 99% | 100% | bench, commit d9dbe33 |
| coverage | 90% lines and branches | 99.34% lines (2,100 of 2,114), 98.34% branches (950 of 966) | signoff coverage in `make ci`, commit fe27696 |
| mutants | 85% of 30, 70% of 20 control | 29 of 30 (96.7%), 20 of 20 (100%) | signoff mutants in `make ci`, commit fe27696 |
| scan chains | 12, by domain | 12 chains on the legalized placement, every scan flop on a chain; shift not yet run | run 024, scripts/check_floorplan.tcl |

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
its route, stage digests that cover every file that a stage reads, a
copied stage database dated as its input, and the transmit memories in
the north-east corner with an M7 supply pair over them.

Release 1.1 is a new layout pass (runs 024 and 025), not an ECO on release 1.0's
routed database, because its floorplan moves two memories and its RTL
changes reach most units. No ECO script or patch therefore stands in the
tree.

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
only at a fixed count. The CI run on the landing of commit 52abb10 passed
in 1,514 s (25 minutes). `.ci/run` in a fresh clone of commit 8256b7b,
with an empty build folder and HOME, passed 7 of 7 beside run 024 in
24.5 minutes (runs/024/ci.txt). `make ci` at commit fe27696 passed 7 of 7
in 24 minutes.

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
`--record` to the sign-off. `build/` should
be a link to a folder outside the checkout. A stage is redone when the
content of any file that it reads (scripts, constraints and the files
they source, the scheduled offsets) or of its settings (thread count,
timing-driven placement, barred cells) changes. Every stage writes its
database under a working name until it ends well, so that a failed or
stopped stage leaves nothing that make takes as built.

A clean pass takes most of a working day on this machine kind, and its
stage times vary with the machine. In run 024, detailed routing took
2,703 to 5,109 s at 12 threads and the ECO stage 3,361 to 5,618 s, each
routing the block in full; the slew stage, which routed it a third time
for the clock-port buffers (3,450 to 7,032 s), routes nothing since run
025 when it has nothing to mend. A pass resumes from its last stage
database, and is lost with its build folder.

## Open items

What is closed:

- Release 1.0, signed off by run 018 and its release run.
- The RTL of release 1.1 and its function checks at commit d9dbe33:
  bench 19 of 19 items with the overload loads, the cases of review rows
  S7 to S11 and the four fault cases; coverage and mutants as in the
  targets table; the four-state X check (verification plan).
- The malformed `msg_in_` word sequences of the transmit group
  specification, section 2.3 (a descriptor inside a message, a 13th word,
  words without a descriptor) are played by case `in_malformed` of the
  links run, which checks the frames of the messages after them, the
  `TX_DROPPED` count and the credits. Every earlier run passed on a
  tx_ingress fault that stores a descriptor inside a message at the write
  pointer in place of the cut message's entry; the case fails on it
  (verification plan, section 4.2). The RTL is unchanged.
- The four RTL faults of release 1.1 and the flow fault of the clock tree
  stage's digest, each mended at its cause (run 023 record, sections 1
  and 3).
- The floorplan of release 1.1: the transmit memories in the north-east
  corner remove the column of macros on which run 023's global route
  failed with 6,614 overflowed edges (run 024 record, sections 1 to 3).
- A stage that has nothing to do copies its input database, and the flow
  gives the copy its input's date, so make does not take it as out of
  date, while a database that a stage writes keeps its own date, which
  the later stages compare with their SPEF (run 024 record, sections 12
  and 14).

What is open:

- Release 1.1's sign-off: one clean `make signoff SIGNOFF_FLAGS="--release
  --record"` that reaches its end on one machine, then the record of its
  figures, the targets table above and the integration notes from that
  run. Run 024's stages took about 4.6 hours on the machine of its
  second build and would have taken about 6 on that of its third, and
  the views and the sign-off add about an hour. Run 025's flow saves the
  slew stage's full route (3,450 to 7,032 s in run 024), which brings the
  pass within a working day on the faster machines of this kind, and
  near its end on the slower ones.
- The ECO stage's hold margin of 15 ps (commit f91df85) is reasoned from
  run 025's one sign-off hold miss at FF (-0.4 ps on gptp_time[22], where
  the flow read +3.2 ps at worst) and has not yet been built. The
  sign-off's reading of input port paths against the flow's was not
  studied further; the next pass should run `signoff run --only slack` on
  its ECO database while its later stages run.
- The RTL comparison of a clean rebuild (quoted under Status), until run
  024's `make signoff` passes `rtl`. The check gave both verdicts on
  identical files of run 022 (runs/022/rtl_a.txt, rtl_b.txt,
  signoff.txt), and what makes it take its second read was not found. On
  release 1.1's RTL, `signoff run --only rtl` passed 7 of 7 items on the
  placement and on the clock tree database of run 024's third build, all
  277 outputs and 28,610 of 28,622 register next states proved (run 024
  record, section 16.1); these runs are no sign-off.
- ECO routing: the route after a repair takes up every signal wire and
  routes the whole block again, so the ECO stage, each repair round and
  a slew stage that changes something cost a full detailed route. A route that keeps every
  unchanged wire was tried three ways on release 1.0's routed database
  (run 019 record) and none converged, because the router treats kept
  wires as fixed obstacles and its repair passes take up kept nets whose
  pins then have no access point. The kept-wire route stays in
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
- The tightest setup paths on run 024's global routes run from the
  ingress buffer's free pointer to the packer's assembly write data
  (36 paths, -10.3 ps), with the clock-gate enables from u_cfg_decode to
  u_tx_stream_table at -0.4 ps (runs/024/paths_5_1_grt.txt). The ECO
  stage closes both.
- The power grid script's comment gives the trial's 6.5 mV drop at the
  stream state memory, where the flow's grid reads 6.2 mV (run 024
  record, section 4). It is left as it is until release 1.1 is built, so
  that the stage's digest does not change.

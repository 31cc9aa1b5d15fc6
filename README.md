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

The picture shows the final layout of run 022 (release 1.1, not signed
off) with signal and supply wiring hidden: core 259.25 um by 172.80 um, the four frame banks on the
south edge in facing pairs, the heap memory north of them, the transmit
assembly memory against the north edge, and the clock tree over the
logic.

**Status: release 1.0 is signed off (SIGNOFF PASS); release 1.1 is in
work and not signed off.** The following table lists the releases.

| Release | Commit | Run | Verdict | What changed |
|---|---|---|---|---|
| 1.0 | 0a91bf3 | 018 (`make signoff` in a clean clone), release run SIGNOFF PASS | signed off | first release |
| 1.1 | not yet | 023 and 024 (clean clone of commit caf1e9e; 023 stopped at its global route, 024 continues from the floorplan on the flow of commit 091b4bd, in progress); 022 on the RTL before the fault mends: built to GDS, sign-off FAIL on rtl alone once crossings' entry is corrected (runs/022_release_1_1_clock_mends.rst, section 8) | not signed off | receive overload fix in the heap and release path, padded short frames accepted, review findings S7 to S11 fixed; repair rounds that legalize only the changed cells and give a net one repair buffer at most, the first swap stage applied in a session of its own; a slew stage after the rounds; one buffer at each clock pin and a clock gate parted where its clock slew at TT was high; four RTL faults mended (gPTP step and open frames, ID write under lookup load, transmit flush count, FIFO pointer clears), one register for each duplicated function so that both RTL reads of the sign-off pair, stage digests that cover every file read; the transmit memories in the north-east corner with an M7 supply pair over them |

Release 1.0 is the design and flow of commit 0a91bf3. Run 018 built it by
`make signoff` in a clean clone with an empty build folder, stopped once
during the views and resumed with no stage built twice: every database
from synthesis to the GDS came out bit for bit equal to run 017's, every
own script passes, and the sign-off gives SIGNOFF PASS with 28 checks
passed. The release run (`signoff run signoff/acf_bridge.toml --release`)
in the same clone at commit 0a91bf3 gives SIGNOFF PASS, 28 checks passed
(runs/018/release.txt). Lock is not applicable in the clone, where the
sign-off finds no locked limits to compare with, and `signoff lock` passes
in the working checkout. `make signoff` at commit 0a91bf3 rebuilds it.

One clean rebuild failed the RTL comparison. `make signoff` in a clean
clone of commit 12d22bb (the design and flow of release 1.0) with an empty
build folder, on another machine of the same kind, reproduced every flow
figure and passed every own script and every other check, but gave these
lines for `rtl`:

    FAIL  rtl          3 of 6 items passed, 3018 s
        fail outputs: 13 of 277 outputs differ from the RTL: msg_in_bridge_up, tx0_tkeep[0], tx0_tkeep[1], tx0_tkeep[2], tx0_tkeep[4] and 8 more
        fail registers: 2979 of 28379 registers' next states differ from the RTL: u_tx.u_tx_framer.event_flushed, u_tx.u_tx_framer.flushed_waiting[0..3] and 2974 more
        fail macros: 5 of 1126 macro inputs differ from the RTL: u_tx.u_tx_packer.u_tx_state_mem.u_macro/waddr_in[0..3] and 1 more
        note: 81 registers of the RTL have no partner: u_tx.u_tx_ingress.credits_out[4..0] and 76 more
        note: 13 registers of the final netlist have no partner: u_tx.u_tx_fifo1.core_state[0], core_state[1], read_ptr[0..2] and 8 more

Runs 017 and 018, on final databases that are MD5-equal, passed the same
check, and every run of it here since has passed (run 019 record, section
4); the open items give what is known.
The sign-off of run 017 was recorded with `--record` at commit e09c565
(runs/signoff.csv), and run 018's sign-off gives the same figures. The
bench figures in that file were recorded again on release 1.1's RTL at
commit 2dcd006 (runs/022/record_bench.txt), and run 022's sign-off passes
its record check against the file.

The RTL on main is that of release 1.1: the RTL changes listed under RTL
freeze, with the specification, the reference model and the bench that go
with them. On it (commit caf1e9e) the bench passes 19 of 19 items, coverage
99.20% of lines and 98.24% of branches, mutants 29 of 30 and 20 of 20, and
the X check (verification plan, section 7.1). Its layout pass began as
run 023, a clean clone of commit caf1e9e with an empty build folder,
which stopped at its global route on congestion along a column of macros
(run 023 record). Run 024 continues it in the same clone from the
floorplan on, with the transmit memories in the north-east corner and
one more M7 supply pair over them (run 024 record). The figures below are those of run 022, which is the same
floorplan and flow on the RTL before the four fault mends and the register
changes of the RTL comparison. That earlier RTL was laid out by run 021
(`make signoff` in a clean clone with an empty build folder) and run 022,
which rebuilt it in the same clone from the slew stage on, on the flow of
commit 0a3eac7. Run 022 reached the GDS with
SS setup +11.7 ps and FF hold +6.2 ps in the flow, and in its sign-off
(runs/022/signoff.txt) 26 checks pass, among them slack, clocks (the TT
clock slew that run 021 missed is within 60 ps), electrical, DRC, routing,
LVS, IR drop, power, gatesim and record, and every own script and the
views' read-back pass (within 1.4 ps of the flat block at SS, against
run 021's 8.9 ps over an 8.0 ps bound). Two checks fail: crossings, on
a synchroniser entry that named a register which this netlist keeps
under its twin's name (corrected in commit d9bffb0; `--only crossings`
then passes 10 of 10), and `rtl`, which failed in the sign-off lane and
passed twice alone on the same files (open items). Release 1.1 is
therefore not signed off. The layout and the sign-off of release 1.0
predate these changes: its netlist and GDS drop tready under the overload
loads of the bench's workload run and reject padded short frames.

The clean pass of release 1.0 took 7.2 hours here: 5.4 hours of flow
stages at their pinned thread counts, partly beside other runs, and 1.8
hours for the views, their read-back, the own checks and the sign-off
(run 018 record).

## Targets and results

The following table gives each target of the bridge requirements against the
measured figure and the run that measured it. Run 022 is release 1.1's
layout, which is not signed off (its `rtl` check failed once in three
runs on the same files); release 1.0's figures stand in runs 017 and
018's records and the integration notes.

| Target (bridge requirements) | Limit | Measured | Source |
|---|---|---|---|
| clock at SS 0.63 V 100 C | 900 MHz (1.111 ns) | met at SS, TT and FF in both modes; SS +11.7 ps in the sign-off (release 1.0: +10.6 ps) | run 022, signoff slack |
| hold at SS, TT and FF | met | met at every corner in both modes, worst +6.2 ps in the sign-off (FF, a scan input in u_tx_fifo0; release 1.0: +5.0 ps) | run 022, signoff slack |
| slew, capacitance, fanout | within the Liberty and SDC limits | no slew or capacitance miss at SS, TT or FF in either mode; clock-pin slew at TT within 60 ps (run 021: 65.3 ps at four pins) | run 022, signoff electrical and clocks |
| instances | about 48,000 (size setting 96,000, at most 1.5 times) | 104,560 after synthesis, 96,611 without buffers and ties (plan corrected, run 001) | run 022, signoff size |
| SRAMs | 9 | 9 | run 022 |
| starting utilization | 56% | 56.2% at floorplan, 57.7% after placement, 61.4% after the tree | run 014 |
| outline | 3:2, long side east-west, die at most 46,820 um2 | core 259.25 um x 172.80 um, die 263.57 um x 177.12 um (46,684 um2), frozen | run 014, scripts/check_floorplan.tcl |
| insertion delay per domain | at most 350 ps | clk_core 327.9 ps, clk_rx0 182.4, clk_rx1 182.4, clk_tx 160.7, clk_ahb 124.4 ps at SS; clk_core 231.1 ps at FF; the same in both modes | scripts/clock_report.tcl, run 022 |
| skew within a domain | at most 80 ps | clk_core 70.1 ps at SS and 62.6 ps at FF, after the clock-skew stage (80.5 ps before it); clk_rx0 23.2, clk_rx1 21.7, clk_tx 12.2, clk_ahb 2.9 ps at SS; the same in both modes | scripts/clock_report.tcl, run 022 |
| scheduled offsets | at most 150 ps | u_heap_mem -90 ps; its paths in func: setup +42.3 ps and hold +91.0 ps at SS, setup +433.3 ps and hold +25.9 ps at FF (run 022's table passed its check, but its slacks were not read before its build folder was lost) | scripts/clock_report.tcl, run 017 |
| hold buffers | under 8% of cell area | 3.73% | scripts/check_hold_buffers.tcl, run 022 |
| SLVT share | at most 32% | 0.15% | scripts/check_vt_share.tcl, run 022 |
| static IR drop per rail | 3% | VDD 1.91%, VSS 1.76% | run 022, signoff ir |
| DRC and LVS | no class of error beyond a stock block's | pass (deck, routing check and LVS; run 015 failed, its repair round wrote its database after an extraction) | run 022, signoff drc, routing and lvs |
| release latency | at most 8 core cycles | 6 | bench, all runs |
| heap insert or pop | at most 8 core cycles | 8 (HEAP_MAX_OP) | bench, workload |
| receive line rate | 100% | 100% in the bench workload with its overload loads; gatesim on run 022's final netlist passes 24 of 24 | bench, workload; run 022, signoff gatesim |
| transmit line rate | at least 99% | 100% | bench, workload |
| coverage | 90% lines and branches | 99.2% lines, 97.9% branches | signoff coverage, run 022 |
| mutants | 85% of 30, 70% of 20 control | 29 of 30 (96.7%), 20 of 20 (100%); the survivor is shown equivalent in the verification plan | signoff mutants, run 022 |
| scan chains | 12, by domain | 12 chains, every chain shifts on the final netlist (3,488 shift cycles) | scripts/scan_shift.sh, run 022; scripts/check_floorplan.tcl, run 017 |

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

Release 1.1 makes three changes under the freeze, each for a fault of
release 1.0:

| Change | Reason | Files |
|---|---|---|
| A due frame ahead of the root is released from the release engine's holding register without entering the heap, a removal that meets a held insert is one replace, a step clears the heap at once and frees the queued slots together over `free_bulk` | both receive ports dropped tready when frames due on arrival came back to back, and after a gPTP step with frames queued (15 core cycles a frame against one every 8.64) | heap_ctrl, release_engine, release_path, rx_frame_writer, rx_path, acf_bridge |
| A due held frame is inserted alone while the unpacker is busy, a held frame is checked against the window in every cycle and is never the front outside it | design review rows S7, S8 and S10: tready fell when long frames fell due in a burst, a frame kept across a step carried a key of the old time base, and an overdue held frame delayed a due root by 2 cycles | release_engine |
| A frame of at most 46 bytes may be longer than 24 + stream_data_length | the MAC cannot remove Ethernet padding, so short frames from the wire were length errors | rx_parser, acf_pkg |

The interface specification (sections 3.1, 5.1, 5.4 and 8) gives the new
rules, the release path and receive path specifications the design and
its cycle budget, and the design review the findings with their tests.
The ports, clocks and outline are unchanged.

Release 1.1 also mends four faults that broke a rule of the interface
specification under legal input, and changes the register structure, not
the function, where the sign-off's second RTL read paired registers
differently from the netlist. Each fault has a bench case that failed
before its mend and passes after it (run 023 record, section 1).

| Change | Reason | Files |
|---|---|---|
| A gPTP step closes every open transmit frame within 64 core cycles, counted in TX_TIMEOUTS | a forward step of 2^31 ns or more (modulo 2^32) or a step back left a frame open for up to 2.1 s or the length of the step | tx_packer, tx_path, acf_bridge |
| New tag compares are held while an ID write, ID read or enable compare waits; a request changes nothing while an operation is in progress | under back-to-back 24-byte frames with eight candidates an RX_ID write timed out and then landed in another stream's ID | rx_parser |
| The count of frames lost to a transmit reset is taken once the read side's flushed level is seen | a frame that the MAC took whole in the cycles before the reset acted was counted in TX_FLUSHED | tx_fifo |
| Write pointers and frame counts clear only after the other side has reported its flush, and the receive read pointer stays at zero for the whole flush | the transmit read side could start a stale frame after a core reset if a level and a pointer jump crossed out of order, which no constraint bounded | tx_fifo, rx_elastic |
| One register for each duplicated function (core-up level, transmit reset synchronizer, closing stream, confirmation read port), packed port contexts and queue entries, state machines kept in their written encoding | yosys' coarse synthesis with `opt -full`, which the sign-off's `rtl` check sometimes uses as a second read, merged or recoded these registers and left them unpaired | acf_bridge, egress_arbiter, release_engine, release_path, tx_ingress, tx_path, tx_fifo, tx_packer, rx_parser, ahb_regs, cfg_decode, heap_ctrl, unpacker, rx_elastic |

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
1,252 s (21 minutes), on the landing of commit 21bc748 in 1,133 s
(19 minutes), on the landing of commit 70ce475 in 1,086 s
(18 minutes), and on the landing of commit 0a91bf3 in 657 s
(11 minutes). `.ci/run` in a fresh clone of commit b653ee0 with an empty
build folder and HOME passed 7 of 7 on six cores beside run 023, in about
29 minutes, of which the layout lane took 1,714 s (runs/023/ci.txt), and
in a fresh clone of commit 8256b7b, with the new floorplan, beside run
024 in 24.5 minutes, the layout lane 1,468 s (runs/024/ci.txt).

Stage targets: `make synth floorplan global_place place cts global_route
route eco swap mend slew vt skew final`, each writing its database under
`build/flow/`, and `make views` for the hand-off views (LEF, SS and FF
Liberty, netlist, SDC of each mode), `make views-check` for their
read-back against the flat block, `make offset-table` for the hand-off
table of scheduled clock offsets, and `make path-classes PATH_STAGE=3_place`
(or `PATH_STAGE=5_1_grt PATH_PARASITICS=global_routing`) for the 100 worst
setup endpoints of a stage database sorted into classes by unit and kind. `make signoff` runs every stage to GDS and
the views, then the views' read-back and the own checks in one lane
beside the whole sign-off in another. `build/`
should be a link to a folder outside the checkout. A stage is redone when
the content of any file that it reads (scripts, constraints and the files
they source, the scheduled offsets) or of its settings (thread count,
timing-driven placement, barred cells) changes. Every stage writes its
database under its own name only when it ends, or under a working name
until then, so that a failed or stopped stage leaves nothing that make
takes as built.

## Open items

What is closed:

- The RTL of every unit of the plan, at NUM_CHANNELS = 8, with the nine
  SRAMs behind wrappers and the project's own macro models. RTL freeze is
  declared, with one change under it for release 1.0 and three for
  release 1.1 (see above).
- The reference model, the generated cases and the twelve-run testbench.
  In the sign-off of run 017, lock, design, bench, coverage, mutants and
  size pass, and equivalence passes on the routed netlist. Mutants: 29 of
  30 and 20 of 20 killed; the one survivor is shown equivalent in the
  verification plan. The four-state X check passes.
- The sign-off on run 017: SIGNOFF PASS with `--record` at commit e09c565
  (28 checks pass): setup and hold at every corner in both modes (setup
  +10.6 ps, hold +5.0 ps), no slew or capacitance miss, RTL comparison,
  crossings (10 of 10), DRC, routing and LVS, IR drop (VDD 2.08%, VSS
  1.77%), power, clocks and the rest. `signoff/pending` holds no row.
- Constraints for `func` and `scan`, the floorplan and its frozen outline,
  scan swap and stitching (12 chains), placement and the floorplan check.
- Every own script on run 017: hold buffers 3.38% and SLVT 0.20% of
  cells, clock insertion and skew in both modes at SS and FF (clk_core
  326.1 ps and 73.7 ps at SS), scan shift through all 12 chains, the X
  check.
- clk_core skew: 79.9, 81.8 and 80.8 ps in runs 014 to 016 against 80 ps,
  since each repair round routes the clock nets again. The clock-skew
  stage after the rounds gives the leaf cells of the early and late
  clusters their slower or faster threshold twin without moving a wire
  (run 017: seven cells, 80.8 to 73.7 ps, setup and hold unchanged).
- The views (`make views`), among them an early Liberty model at each
  corner for hold at the chip, and their read-back (`make views-check`,
  within 5.5 ps at SS and 3.7 ps at FF on run 017), the offset hand-off
  table (`make offset-table`) and the integration notes
  (doc/integration.rst).
- The RTL of release 1.1 on main (commit caf1e9e): the bench passes 19 of 19 items with
  the overload loads, the cases of review rows S7 to S11 and the fault cases in it
  (receive line rate 100%, transmit 100%, longest heap operation 8
  cycles, release latency at most 6), coverage 99.20% of lines and
  98.24% of branches, mutants 29 of 30 and 20 of 20 (the survivor the
  equivalent one of the verification plan), the X check (runs of
  `signoff run --only` on the RTL, verification plan). The receive
  overload of release 1.0 is fixed in the RTL, and `make bench-overload`
  is gone, since the bench holds its loads. The bench's closing line gives
  real totals and a run with errors ends in BENCH FAIL.
- The repair round gives a net one buffer at most (it gave a net with
  several listed loads one buffer for each, in series: seven on run 017's
  worst setup path, 22.5 ps), and upsizes a buffer of an earlier round
  instead of adding one behind it. Run 021 ran it: no net got two repair
  buffers in series.
- The swap stage after the ECO stage uses the two-session apply of the
  later swap stage (mend_swap.tcl), which keeps every wire; the old one
  lost the wires of swapped cells in run 016. It ran in run 021 and had
  nothing to swap there, so its apply of a swap is not yet exercised.
- The clock tree stage moves a level-2 buffer of the gate tree toward
  its loads where that makes the latest arrival earlier. On release
  1.1's placement the tree builder left clkbuf_2_3_0 on its quadrant's
  edge with three loads 70 um away, and the latest clk_core sink stood at
  395.6 ps on the tree's estimate; with the buffer moved it stands at
  336.8 ps (release 1.0: 347.2 ps at the same stage; run 021 record,
  sections 2 and 3).
- Release 1.0 (run 018): `make signoff` from a clean clone at commit
  0a91bf3 rebuilt run 017 bit for bit and gives SIGNOFF PASS, with every
  own script passing, and the release run gives SIGNOFF PASS. The pass
  was stopped once during the views and resumed; no stage ran twice.
- The slew stage after the repair rounds (run 021) and its clock mends
  (run 022): no slew miss at SS, TT or FF, clock-pin slew at TT within
  60 ps, one buffer at each clock pin, and the views' read-back within
  1.4 ps at SS and 0.7 ps at FF.
- Four RTL faults of release 1.1 mended, each with a bench case that
  failed before and passes after its mend (run 023 record, section 1):
  open transmit frames across a gPTP step, an RX_ID write under lookup
  load, the TX_FLUSHED count after a transmit reset, and the order of a
  pointer clear and its handshake level. The stage digests now cover
  every file a stage reads and its settings, among them the scheduled
  offsets for the clock tree (run 023 record, section 3).
- Document corrections: ahb_hrdata, the reset synchronizers' scan flops,
  tready after a reset (11 port cycles), frames of 0 or 1 bytes, refused
  TX_CTRL writes, CHANNEL_MAP during a size close, the admission time of a
  frame, stopped clocks, least hub credit, frames of one stream on both
  ports, and the receive path's stall, queuing and ordering derivations.
- CI passed in 657 s (11 minutes) on the landing of commit 0a91bf3,
  within the 20 minutes aimed at. The layout lane (synthesis, global
  placement, legalization and the early run) sets that time.

What is open:

- Release 1.1: a clean `make signoff` with the RTL and flow of main that
  gives SIGNOFF PASS, `--record`, the release run, and the views, offset
  table and integration notes from that run. Run 023 began that pass in
  a clean clone of commit caf1e9e with an empty build folder, with the
  fault mends and the register changes for the RTL comparison, and its
  global route failed with 6,614 overflowed edges along the column that
  frame bank 3 and the transmit assembly memory formed across the core.
  The stream table's 3,900 output bits to the packer crossed that column
  on M6 alone. Run 024 moves the transmit memories to the north-east
  corner (specification, section 5.2) and continues the pass in the same
  clone from the floorplan on. Its global route ends without overflow,
  detailed routing without violation, and the ECO stage meets every
  target on its extraction (SS setup +10.9 ps, FF hold +6.6 ps, no slew
  miss), so the swap stage and the repair rounds change nothing; after
  the slew stage, which puts one buffer at each clock pin, SS setup is
  +16.0 ps and FF hold +3.3 ps, and the Vt stage swaps nothing (run 024
  record). The clock-skew stage (stopped once, to be run again) and the
  final stage, the views, the own checks and the sign-off remain. The RTL before these changes was built to
  GDS by runs 021 and 022, whose sign-off passed 26 checks and failed
  crossings (a register name, since corrected) and `rtl` (next item).
- ECO routing: the route after a repair still takes up every signal wire
  and routes the whole block again, as in release 1.0, so the ECO stage
  and each repair round cost a full detailed route (about an hour at 12
  threads) and move clk_core skew by 1 to 2 ps, which the clock-skew
  stage trims. A route that keeps every unchanged wire was tried three
  ways on release 1.0's routed database (run 019 record) and none
  converged: with the nets of the changed cells' neighbours taken up, the
  first pass rose to 2.1 million violations; with only the 3,533 changed
  nets, the route stopped in its third pass with DRT-1231 on pins of
  unchanged flip-flops whose nets had been kept; with the nets around
  each stopped pin added, five routes stopped on new pins or stalled at
  2,600 to 5,700 violations. What limits it is the router: kept wires
  are fixed obstacles to it, and its repair passes take up kept nets whose
  pins then have no access point. The kept-wire route stays in
  flow/scripts/eco_route.tcl behind FLOW_ECO_KEEP_WIRES = 1; a route that
  keeps only the clock nets was not tried.
- RTL comparison: the sign-off's `rtl` check gave both verdicts on
  identical files of run 022 (passed twice alone, failed once in the
  sign-off lane with release 1.0's pattern; runs/022/rtl_a.txt, rtl_b.txt,
  signoff.txt), and only the failing run read the RTL a second time with
  yosys' coarse synthesis and `opt -full`. That read, repeated by hand,
  merged four groups of equal registers, took four context registers
  into memory read ports and recoded eight state machines, and the
  failing lines name exactly those places (run 023 record, section 2).
  The RTL now has one register for each function and keeps its encodings,
  and both reads of it name the same registers but for 20 that hold
  constants. What makes the check take the second read was not found (a
  run with patience 0.2 passed on the plain read alone). The item closes
  when run 023's `make signoff` passes `rtl`; until then release 1.0's
  failed clean rebuild stands as quoted above.
- Further points found by reasoning and simulation and not yet settled:
  the 133 ns bound on the wait before a frame is queued adds the longest
  lookup wait to a full insert queue, which no load has shown together and
  which is not measured; the interface specification gives no outcome for
  a hub message accepted within a few cycles of a gPTP step, which can
  join a frame that the step closes; the step close's 38-cycle bound is
  derived, and the bench checks only that every frame arrives within 400
  cycles.
- Clock-gate enables are the block's tightest setup paths before the ECO
  (u_cfg_decode cfg_addr to the u_tx_stream_table gates and their clones,
  -28.7 ps on the global routes of run 014 before the ECO closed them). A
  gate's clock pin runs about 95 ps ahead of its launching register, and
  cloning doubles the load of its enable.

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

The picture shows the final layout of run 017 with signal and supply
wiring hidden: core 259.25 um by 172.80 um, the four frame banks on the
south edge in facing pairs, the heap memory north of them, the transmit
assembly memory against the north edge, and the clock tree over the
logic.

**Status: release 1.0, signed off (SIGNOFF PASS).** Release 1.0 is the
design and flow of commit 0a91bf3. Run 018 built it by `make signoff` in
a clean clone with an empty build folder, stopped once during the views
and resumed with no stage built twice: every database from
synthesis to the GDS came out bit for bit equal to run 017's, every own
script passes, and the sign-off gives SIGNOFF PASS with 28 checks passed.
The release run (`signoff run signoff/acf_bridge.toml --release`) in the
same clone at commit 0a91bf3 gives SIGNOFF PASS, 28 checks passed
(runs/018/release.txt). Lock is not applicable in the clone, where the
sign-off finds no locked limits to compare with, and `signoff lock` passes
in the working checkout.
The sign-off of run 017 was recorded with `--record` at commit e09c565
(runs/signoff.csv), and run 018's sign-off gives the same figures, so the
figures below come from run 017 and its recorded sign-off unless a row
names another run. Commits after 0a91bf3 change the receive length check
so that it accepts Ethernet padding (RTL freeze, below), and change the
RTL of the heap and release path, which fixes the receive overload that
the bench's workload run now plays (see the open items).
The released layout and its sign-off predate both RTL changes, so the
netlist and GDS of release 1.0 still drop tready under those loads until
the flow and the sign-off run again on the new RTL.

The clean pass took 7.2 hours here: 5.4 hours of flow stages at their
pinned thread counts, partly beside other runs, and 1.8 hours for the
views, their read-back, the own checks and the sign-off (run 018 record).

## Targets and results

The following table gives each target of the bridge requirements against the
measured figure and the run that measured it.

| Target (bridge requirements) | Limit | Measured | Source |
|---|---|---|---|
| clock at SS 0.63 V 100 C | 900 MHz (1.111 ns) | met at SS, TT and FF in both modes; SS +10.6 ps in the sign-off | run 017, signoff slack |
| hold at SS, TT and FF | met | met at every corner in both modes, worst +5.0 ps in the sign-off (FF, input msg_in_data[62]) and +7.2 ps at FF in the flow's report (run 014: -6.0 ps on two scan shift paths) | run 017, signoff slack |
| slew, capacitance, fanout | within the Liberty and SDC limits | no slew or capacitance miss at SS, TT or FF in either mode (run 015: 12 at SS, run 014: 78) | run 017, signoff electrical |
| instances | about 48,000 (size setting 96,000, at most 1.5 times) | 103,131 after synthesis (plan corrected, run 001) | run 017, signoff size |
| SRAMs | 9 | 9 | run 017 |
| starting utilization | 56% | 56.2% at floorplan, 57.7% after placement, 61.4% after the tree | run 014 |
| outline | 3:2, long side east-west, die at most 46,820 um2 | core 259.25 um x 172.80 um, die 263.57 um x 177.12 um (46,684 um2), frozen | run 014, scripts/check_floorplan.tcl |
| insertion delay per domain | at most 350 ps | clk_core 326.1 ps, clk_rx0 167.6, clk_rx1 174.9, clk_tx 147.4, clk_ahb 104.7 ps at SS; clk_core 220.0 ps at FF; the same in both modes | scripts/clock_report.tcl, run 017 |
| skew within a domain | at most 80 ps | clk_core 73.7 ps at SS and 65.4 ps at FF, after the clock-skew stage (80.8 ps before it, run 016); clk_rx0 25.3, clk_rx1 46.1, clk_tx 13.0, clk_ahb 2.8 ps at SS; the same in both modes | scripts/clock_report.tcl, run 017 |
| scheduled offsets | at most 150 ps | u_heap_mem -90 ps; its paths in func: setup +42.3 ps and hold +91.0 ps at SS, setup +433.3 ps and hold +25.9 ps at FF | scripts/clock_report.tcl, run 017 |
| hold buffers | under 8% of cell area | 3.38% | scripts/check_hold_buffers.tcl, run 017 |
| SLVT share | at most 32% | 0.20% (239 cells) | scripts/check_vt_share.tcl, run 017 |
| static IR drop per rail | 3% | VDD 2.08%, VSS 1.77% | run 017, signoff ir |
| DRC and LVS | no class of error beyond a stock block's | pass (deck, routing check and LVS; run 015 failed, its repair round wrote its database after an extraction) | run 017, signoff drc, routing and lvs |
| release latency | at most 8 core cycles | 6 | bench, all runs |
| heap insert or pop | at most 8 core cycles | 8 (HEAP_MAX_OP) | bench, workload |
| receive line rate | 100% | 100% in the bench workload with its overload loads, on the current RTL, not yet on a layout (see open items) | bench, workload |
| transmit line rate | at least 99% | 100% | bench, workload |
| coverage | 90% lines and branches | 99.2% lines, 97.7% branches | signoff coverage, run 017 |
| mutants | 85% of 30, 70% of 20 control | 29 of 30 (96.7%), 20 of 20 (100%); the survivor is shown equivalent in the verification plan | signoff mutants, run 017 |
| scan chains | 12, by domain | 12 chains, 28,472 flip-flops, every chain shifts on the final netlist | scripts/scan_shift.sh, scripts/check_floorplan.tcl, run 017 |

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

A second change, after release 1.0, makes the receive length check accept
Ethernet padding up to 46 bytes (interface specification, section 5.1).
rx_parser keeps a short flag per port context and compares N < L at
hand-off beside the old L = N compare, with no added cycle. It has been run
in the bench and the X check only, and a quick synthesis of the parser
alone gives its slack (receive path specification, section 4.2).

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
(11 minutes).

Stage targets: `make synth floorplan global_place place cts global_route
route eco swap mend vt skew final`, each writing its database under
`build/flow/`, and `make views` for the hand-off views (LEF, SS and FF
Liberty, netlist, SDC of each mode), `make views-check` for their
read-back against the flat block, and `make offset-table` for the hand-off
table of scheduled clock offsets. `make signoff` runs every stage to GDS,
the views, the project's own checks and then the whole sign-off. `build/`
should be a link to a folder outside the checkout. A stage is redone when
the content of its scripts or constraints changes. A stage that
fails or is stopped after its first `write_db` (detailed routing before
its antenna pass, the repair stage after its first round)
leaves a database that make takes as built: delete that stage's database
before running make again (see the open items).

## Open items

What is closed:

- The RTL of every unit of the plan, at NUM_CHANNELS = 8, with the nine
  SRAMs behind wrappers and the project's own macro models. RTL freeze is
  declared, with one change under it (see above).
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
- Release 1.0 (run 018): `make signoff` from a clean clone at commit
  0a91bf3 rebuilt run 017 bit for bit and gives SIGNOFF PASS, with every
  own script passing, and the release run gives SIGNOFF PASS. The pass
  was stopped once during the views and resumed; no stage ran twice.
- CI passed in 657 s (11 minutes) on the landing of commit 0a91bf3,
  within the 20 minutes aimed at. The layout lane (synthesis, global
  placement, legalization and the early run) sets that time.

What is open:

- The repair round gives a net with several listed loads one buffer for
  each, in series: 41 of run 016's 167 repair-round buffers are fed by
  another, and a chain of seven cost 22.5 ps of setup, which the
  threshold swaps won back. The fix (one buffer a net) is not yet in the
  flow, so that release 1.0's flow rebuilds run 017's database.
- The swap stage after the ECO stage (eco_swap.tcl) takes its swaps in the
  resizer's session, which lost the wires of swapped cells in run 016's
  first swap stage; it made no swap in runs 014 to 017.
- A stage's database is written under its final name before the stage
  ends in two stages (detailed routing and the repair stage), so that a failed or stopped stage leaves a database that make
  takes as built. Writing it under another name until the stage ends
  changes those stages' scripts and redoes them, so it comes after
  release 1.0.
- The repair round takes up every wire and routes the block again (about
  an hour a round). Keeping the untouched wires failed first, because
  global routing gives the detailed router a guide for every net. With the
  guides of the untouched nets cleared, a probe converged (29,816, then
  2,173 violations) and stopped in its third pass with DRT-1231 on an SI
  pin (run 015 record, section 2).
- Receive line rate under heavier loads: on release 1.0 `rx1_tready`
  falls at core cycle 4,700 when both ports receive 24-byte frames that are
  due on arrival with 100 frames queued, and both ports fall when gPTP time
  steps back with 60 frames queued, because a frame that is due on arrival
  cost the heap an insert and a removal (15 core cycles) while the ports
  deliver one every 8.64. The RTL now releases such a frame from the
  release engine's holding register without entering the heap, makes a
  removal that meets a waiting insert as one replace, and clears the heap
  in one cycle at a step (release path specification, sections 2 and 3).
  The overload loads are part of the bench's workload run. Synthesis,
  layout, the full sign-off and the views have not been run on this RTL.
- Clock-gate enables are the block's tightest setup paths before the ECO
  (u_cfg_decode cfg_addr to the u_tx_stream_table gates and their clones,
  -28.7 ps on the global routes of run 014 before the ECO closed them). A
  gate's clock pin runs about 95 ps ahead of its launching register, and
  cloning doubles the load of its enable.

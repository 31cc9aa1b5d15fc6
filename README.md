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

The picture shows the routed layout of run 012: core 259.25 um by 172.80 um,
the four frame banks on the south edge in facing pairs, the heap memory
north of them and the transmit assembly memory against the north edge.

**Status: not signed off.** Run 012 rebuilt the layout from synthesis with
the flow at commit e93aeeb, through placement, the clock tree, global and
detailed routing, the ECO stage, fill and GDS, and the whole sign-off ran
on it with `--record` (SIGNOFF FAIL). Hold, IR drop, DRC, LVS and the
crossings are met. Setup at SS misses by 52.8 ps, 612 pins miss the slew
limit, four registers of the RTL comparison stay unpaired, and clk_core
misses its insertion and skew targets. The run failed under the pending
rows for IR drop and DRC, because nothing failed there any more, and under
crossings, whose three new Gray-pointer names are now listed
(`signoff run --only crossings` then passed, 10 of 10). The figures below
come from run 012 and that sign-off run unless a row names another run.
Commit 75b6c45, after run 012, adds a threshold-swap stage after the ECO
(tried on run 012's ECO database only) and a new upper clock tree (run
013, tried at the tree stage only).

## Targets and results

The following table gives each target of the bridge requirements against the
measured figure and the run that measured it.

| Target (bridge requirements) | Limit | Measured | Source |
|---|---|---|---|
| clock at SS 0.63 V 100 C | 900 MHz (1.111 ns) | setup WNS -52.8 ps on 62 endpoints, TNS -791.5 ps (misses); -41.7 ps after the threshold-swap stage on the same database | run 012, signoff slack; flow report of the swap stage |
| hold at SS, TT and FF | met | met in both modes (FF +6.4 ps in the flow's report) | run 012, signoff slack |
| instances | about 48,000 | 103,165 after synthesis (plan corrected, run 001) | run 012 |
| SRAMs | 9 | 9 | run 012 |
| starting utilization | 56% | 56.2% at floorplan, 57.4% after placement, 61.3% after the tree | run 012 |
| outline | 3:2, long side east-west | core 259.25 um x 172.80 um, die 263.57 um x 177.12 um | run 012 |
| insertion delay per domain | at most 350 ps | clk_core 401.7 ps (misses), clk_rx0 168.9, clk_rx1 173.4, clk_tx 138.2, clk_ahb 110.0 ps; clk_core 340.4 ps at the tree with the stage of commit 75b6c45 | scripts/clock_report.tcl, run 012; run 013 |
| skew within a domain | at most 80 ps | clk_core 126.9 ps (misses), clk_rx0 20.4, clk_rx1 42.0, clk_tx 10.8, clk_ahb 4.3 ps; clk_core 62.4 ps at the tree with the stage of commit 75b6c45 | scripts/clock_report.tcl, run 012; run 013 |
| scheduled offsets | at most 150 ps | u_heap_mem -90 ps, its paths: setup +21.2 ps, hold +82.0 ps | scripts/clock_report.tcl, run 012 |
| hold buffers | under 8% of cell area | 3.41% | scripts/check_hold_buffers.tcl, run 012 |
| SLVT share | at most 32% | 0% | scripts/check_vt_share.tcl, run 012 |
| static IR drop per rail | 3% | VDD 2.21%, VSS 2.25% | run 012, signoff ir |
| release latency | at most 8 core cycles | 6 | bench, all runs |
| heap insert or pop | at most 8 core cycles | 8 (HEAP_MAX_OP) | bench, workload |
| receive line rate | 100% | 100% | bench, workload |
| transmit line rate | at least 99% | 100% | bench, workload |
| coverage | 90% lines and branches | 99.2% lines, 97.7% branches | signoff coverage, run 012 |
| mutants | 85% of 30, 70% of 20 control | 26 of 30 (86.7%), 18 of 20 (90%) | signoff mutants, run 012 |
| scan chains | 12, by domain | 12 chains, 28,475 flip-flops, every chain shifts on the final netlist | scripts/scan_shift.sh, scripts/check_floorplan.tcl, run 012 |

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
the early run.

Stage targets: `make synth floorplan global_place place cts global_route
route eco swap final`, each writing its database under `build/flow/`, and `make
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
  In the whole sign-off run of run 012, lock, design, bench, coverage,
  mutants and size pass, and gate-level simulation and equivalence pass
  on the routed netlist. The four-state X check passes and was seen to
  fail on a copy with an unreset output register.
- Constraints for `func` and `scan`: sdc, constrained and exceptions pass
  on the routed layout. Crossings pass with the three Gray-pointer top
  bits that synthesis now keeps under their binary names listed
  (`--only crossings` after run 012; the recorded run failed on them).
- Floorplan, scan swap and stitching (12 chains, none ending on a
  synchronizer first stage), placement, the floorplan check, and a tie
  cell for every TIEHI load.
- The supply grid: static IR drop 2.21% on VDD and 2.25% on VSS against
  3% (run 012), with M6 every 5.4 um, M7 pins every 10.8 um and macro
  straps every 1.08 um.
- Global routing without overflow, detailed routing with no violation and
  no antenna violation, and an ECO stage that repairs slew, setup and hold
  on the extracted routed layout and routes the block again. DRC passes
  in the windows drawn, since the router keeps its vias off the clock
  gates' pin cuts. Placement, macros, grid, routing, parasitics, corners,
  power and LVS pass (run 012).
- Hold at every corner in both modes (run 012).
- GDS, and the hand-off views (`make views`: LEF, SS and FF Liberty each
  from a session of its own, netlist, SDC of each mode), written from the
  final database of run 012.
- The project's own checks on the final layout: the four-state X check,
  hold buffers 3.41%, SLVT 0%, scan shift through all 12 chains, the
  offset hand-off table. runs/signoff.csv holds the figures of run 012.

What is open, each with its figure in `signoff/pending`:

- Setup at SS: -52.8 ps on 62 endpoints after the ECO stage (run 012).
  Its repair reached +6.2 ps on the old routes, and the full new route
  that follows moved it by about 59 ps, the worst on clock-gate enables.
  The threshold-swap stage added afterwards reached -41.7 ps on the same
  database without touching the wires and has not yet run in a full pass.
- Slew: 612 pins at SS, most of them test-enable pins of clock gates, where
  one buffer drives over a hundred pins across the transmit ingress gates
  and their clones. The flow needs a fanout bound on those nets before
  routing.
- The RTL comparison: four RTL registers have no partner, the three low
  bits of u_rx_parser.cfg_sum, which nothing reads, and f_seq_word[24],
  which is loaded with a constant and has no reset. Synthesis removes
  them, and 23 next states and one SRAM input are undecided or differ
  through them. Listed for the random runs under `[[retimed]]`, they
  stopped the check with an error, because the random cycles never
  changed the SRAM input behind them (`--only rtl` after run 012), so
  synthesis must keep them.
- Clock targets: clk_core insertion 401.7 ps and skew 126.9 ps on the
  final layout of run 012 against 350 ps and 80 ps. The tree stage of
  commit 75b6c45 reached 340.4 ps and 62.4 ps at the tree on run 012's
  placement (run 013) and has not yet been routed.
- The planned 48,000 instances: the function needs 103,165 cells after
  synthesis at the lowest accepted NUM_CHANNELS (runs 001, 012). The plan
  is corrected to the measured size; nothing was cut or added. The locked
  limits call 96,000 cells a ceiling, which the netlist exceeds, while the
  size check (1.5 times) passes.
- Surviving mutants in the all-module and control draws (the verification
  plan gives why each is hard to reach).
- CI took 28 minutes on four cores, over the 20 minutes aimed at. The
  layout lane (synthesis, global placement, legalization and the early run)
  sets that time.

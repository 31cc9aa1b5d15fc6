#!/usr/bin/env bash
# ==============================================================================
# scan_shift.sh : scan shift simulation of the final netlist
# ==============================================================================
set -euo pipefail

if [[ $# -lt 1 || $# -gt 2 ]]; then
  echo "usage: scripts/scan_shift.sh NETLIST.v|DATABASE.odb [CHAINS.rpt]" >&2
  exit 2
fi

root=$(cd "$(dirname "$0")/.." && pwd)
design=$1
chains=${2:-}
out=${OUT:-$root/build/checks/scan}
mkdir -p "$out"

fail() {
  echo "scan_shift: FAIL $*"
  exit 1
}

[[ -r $design ]] || fail "cannot read $design"
[[ -z $chains || -r $chains ]] || fail "cannot read chain report $chains"

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------
case $design in
  *.odb)
    netlist=$out/netlist.v
    cat > "$out/write_netlist.tcl" <<EOF
read_db $design
write_verilog $netlist
EOF
    openroad -exit -no_init "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1 \
      || fail "write_verilog from $design, see $out/write_netlist.log"
    ;;
  *.v)
    netlist=$design
    ;;
  *)
    fail "$design is neither a .odb nor a .v netlist"
    ;;
esac

# ------------------------------------------------------------------------------
# Cell models, chain table and wrapper
# ------------------------------------------------------------------------------
# Models are written from the slow Liberty of each flavour, since the
# functions are the same at every corner. Flops update 1 ps after the clock
# edge, so the zero-delay clock tree cannot race the scan data.
python3 - "$netlist" "$out" "${chains}" "$FLOW_HOME/platforms/asap7/lib/NLDM" <<'PY' || fail "netlist analysis stopped"
import gzip, os, re, sys

netlist, out, report, nldm = sys.argv[1:5]
problems = []

# Netlist
text = open(netlist).read()
module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
if not module:
    sys.exit("no module in " + netlist)
top, body = module.group(1), module.group(3)

def clean(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name

ports = {}
for direction, bits, name in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([^\s;]+)\s*;", body, re.M):
    width = 1
    if bits:
        high, low = map(int, re.findall(r"\d+", bits))
        width = abs(high - low) + 1
    ports[clean(name)] = (direction, width)

instances = []
pin_pattern = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)\s*(?=,|$)", re.S)
for statement in body.split(";"):
    statement = statement.strip()
    if not statement or re.match(r"(input|output|inout|wire|assign)\b", statement):
        continue
    match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
    if not match:
        problems.append("unparsed statement: " + statement[:80])
        continue
    cell, name, connections = match.groups()
    pins = {pin: net for pin, net in pin_pattern.findall(connections)}
    instances.append((cell, clean(name), pins))

masters = sorted({cell for cell, _, _ in instances})

# Liberty
def liberty_files():
    for name in sorted(os.listdir(nldm)):
        if re.match(r"asap7sc7p5t_(AO|INVBUF|OA|SIMPLE|SEQ)_(LVT|RVT|SLVT)_SS_nldm_\d+\.lib(\.gz)?$", name):
            yield os.path.join(nldm, name)
    for macro in ("fakeram_256x128", "fakeregfile_64x64", "fakeram7_64x28", "fakeregfile_32x46"):
        yield os.path.join(nldm, macro + ".lib")

wanted = set(masters)
cells = {}
for path in liberty_files():
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        types = {}
        stack = []
        cell = None
        for line in handle:
            stripped = line.strip()
            group = re.match(r"(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{", stripped)
            if group:
                kind, argument = group.groups()
                if kind == "cell" and argument in wanted:
                    cell = {"pins": {}, "order": [], "ff": None, "latch": None, "icg": False}
                    cells[argument] = cell
                stack.append((kind, argument))
            elif cell is not None or (stack and stack[-1][0] == "type"):
                attribute = re.match(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", stripped)
                if attribute and stack:
                    key, value = attribute.groups()
                    kind, argument = stack[-1]
                    if kind == "type":
                        types.setdefault(argument, {})[key] = value
                    elif cell is not None and kind in ("pin", "bus") and len(stack) >= 2 and stack[-2][0] == "cell":
                        entry = cell["pins"].setdefault(argument, {})
                        if argument not in cell["order"]:
                            cell["order"].append(argument)
                        entry[key] = value
                    elif cell is not None and kind in ("ff", "latch"):
                        cell.setdefault(kind + "_attributes", {})[key] = value
                        cell[kind] = argument
                    elif cell is not None and kind == "cell" and key == "clock_gating_integrated_cell":
                        cell["icg"] = True
            for _ in range(stripped.count("{") - (1 if group else 0)):
                stack.append(("other", ""))
            for _ in range(stripped.count("}")):
                if stack:
                    kind, _argument = stack.pop()
                    if kind == "cell":
                        cell = None
        for entry in (cells.get(m) for m in wanted):
            if entry:
                for pin, attributes in entry["pins"].items():
                    if "bus_type" in attributes and attributes["bus_type"] in types:
                        attributes["width"] = int(types[attributes["bus_type"]]["bit_width"])

def expression(function):
    function = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\bIQN\b", "IQN", function)

models = []
for master in masters:
    entry = cells.get(master)
    if entry is None:
        used = any(pins for cell, _, pins in instances if cell == master)
        if used:
            problems.append("no Liberty for " + master)
        models.append("module %s;\nendmodule\n" % master)
        continue
    pins = entry["pins"]
    order = [p for p in entry["order"] if pins[p].get("direction") in ("input", "output")]
    lines = ["module %s (%s);" % (master, ", ".join(order))]
    for pin in order:
        width = pins[pin].get("width", 1)
        lines.append("  %s %s%s;" % (pins[pin]["direction"], "[%d:0] " % (width - 1) if width > 1 else "", pin))
    if master.startswith("fake"):
        for pin in order:
            if pins[pin]["direction"] == "output":
                lines.append("  assign %s = 0;" % pin)
    elif entry["icg"]:
        lines += ["  reg IQ;",
                  "  always @(CLK or ENA or SE)",
                  "    if (!CLK) IQ = ENA | SE;",
                  "  assign GCLK = CLK & IQ;"]
    else:
        if entry["ff"]:
            state, inverse = [s.strip() for s in entry["ff"].split(",")]
            attributes = entry["ff_attributes"]
            clear = expression(attributes.get("clear", "0"))
            preset = expression(attributes.get("preset", "0"))
            edge = "negedge" if attributes["clocked_on"].startswith("!") else "posedge"
            clock = attributes["clocked_on"].lstrip("!")
            lines += ["  reg %s;" % state, "  wire %s = ~%s;" % (inverse, state),
                      "  wire clear_active = %s;" % clear, "  wire preset_active = %s;" % preset,
                      "  always @(%s %s or posedge clear_active or posedge preset_active)" % (edge, clock),
                      "    if (clear_active) %s <= #1 1'b0;" % state,
                      "    else if (preset_active) %s <= #1 1'b1;" % state,
                      "    else %s <= #1 %s;" % (state, expression(attributes["next_state"]))]
        if entry["latch"]:
            state, inverse = [s.strip() for s in entry["latch"].split(",")]
            attributes = entry["latch_attributes"]
            lines += ["  reg %s;" % state, "  wire %s = ~%s;" % (inverse, state),
                      "  always @*",
                      "    if (%s) %s <= #1 %s;" % (expression(attributes["enable"]), state, expression(attributes["data_in"]))]
        for pin in order:
            function = pins[pin].get("function")
            if pins[pin]["direction"] == "output":
                if function is None:
                    problems.append("%s/%s has no function" % (master, pin))
                else:
                    lines.append("  assign %s = %s;" % (pin, expression(function)))
    lines.append("endmodule\n")
    models.append("\n".join(lines))

with open(os.path.join(out, "cells.v"), "w") as handle:
    handle.write("`timescale 1ps/1ps\n\n" + "\n".join(models))

# Wrapper
clocks = ["clk_core", "clk_rx0", "clk_rx1", "clk_tx", "clk_ahb"]
resets = ["rst_core_n", "rst_rx0_n", "rst_rx1_n", "rst_tx_n", "rst_ahb_n"]
for needed in clocks + resets + ["scan_en", "test_mode", "scan_in", "scan_out"]:
    if needed not in ports:
        problems.append("netlist has no port " + needed)
chain_count = ports.get("scan_in", ("input", 0))[1]
connections = []
for port, (direction, width) in sorted(ports.items()):
    if port in clocks:
        source = "clock"
    elif port in resets:
        source = "resets_n"
    elif port in ("scan_en", "test_mode", "scan_in", "scan_out"):
        source = port
    elif direction == "input":
        source = "%d'b0" % width
    else:
        source = ""
    connections.append("    .%s(%s)" % (port, source))
with open(os.path.join(out, "scan_shift_dut.v"), "w") as handle:
    handle.write("`timescale 1ps/1ps\n\nmodule scan_shift_dut #(parameter CHAINS = %d) (\n" % chain_count)
    handle.write("  input clock, input resets_n, input scan_en, input test_mode,\n")
    handle.write("  input [CHAINS-1:0] scan_in, output [CHAINS-1:0] scan_out);\n\n")
    handle.write("  %s dut (\n%s\n  );\n\nendmodule\n" % (top, ",\n".join(connections)))

# Chain trace
drivers, loads = {}, {}
for cell, name, pins in instances:
    entry = cells.get(cell, {"pins": {}})
    for pin, net in pins.items():
        if not net or net.startswith("{"):
            continue
        net = clean(net)
        if entry["pins"].get(pin, {}).get("direction") == "output":
            drivers[net] = (cell, name, pin, pins)
        else:
            loads.setdefault(net, []).append((cell, name, pin, pins))

def passes(cell):
    entry = cells.get(cell)
    if not entry or entry["ff"] or entry["latch"] or entry["icg"]:
        return None
    inputs = [p for p, a in entry["pins"].items() if a.get("direction") == "input"]
    outputs = [p for p, a in entry["pins"].items() if a.get("direction") == "output"]
    if len(inputs) != 1 or len(outputs) != 1:
        return None
    function = entry["pins"][outputs[0]].get("function", "").replace(" ", "").strip("()")
    if function == inputs[0]:
        return (inputs[0], outputs[0], 0)
    if function in ("!" + inputs[0], "!(" + inputs[0] + ")"):
        return (inputs[0], outputs[0], 1)
    return None

def follow(net):
    ends, frontier, seen = [], [(net, 0)], set()
    while frontier:
        current, inversions = frontier.pop()
        if current in seen:
            continue
        seen.add(current)
        if current.startswith("scan_out["):
            ends.append(("port", current, inversions))
        for cell, name, pin, pins in loads.get(current, []):
            through = passes(cell)
            if cell.startswith("SDFH") and pin == "SI":
                ends.append(("flop", name, inversions, pins))
            elif through and pin == through[0] and through[1] in pins:
                frontier.append((clean(pins[through[1]]), inversions + through[2]))
    return ends

traced = {}
for index in range(chain_count):
    net, flops, inversions, visited = "scan_in[%d]" % index, 0, 0, set()
    while True:
        ends = follow(net)
        if len(ends) != 1:
            problems.append("trace: chain %d has %d continuations after %d flops" % (index, len(ends), flops))
            traced[index] = (flops, inversions, None)
            break
        end = ends[0]
        if end[0] == "port":
            inversions += end[2]
            traced[index] = (flops, inversions, end[1])
            if end[1] != "scan_out[%d]" % index:
                problems.append("trace: chain %d ends on %s" % (index, end[1]))
            break
        if end[1] in visited:
            problems.append("trace: chain %d loops at %s" % (index, end[1]))
            traced[index] = (flops, inversions, None)
            break
        visited.add(end[1])
        flops += 1
        inversions += end[2] + 1
        net = clean(end[3].get("QN", ""))

# Chain table
chains = {}
if report:
    for number, line in enumerate(open(report), 1):
        fields = line.split()
        if not fields or fields[0] == "chain":
            continue
        if len(fields) < 3 or not fields[0].isdigit() or not fields[2].isdigit():
            problems.append("%s:%d: cannot read '%s'" % (report, number, line.strip()))
            continue
        chains[int(fields[0])] = (fields[1], int(fields[2]))
    source = report
else:
    chains = {index: ("traced", flops) for index, (flops, _, _) in traced.items()}
    source = "trace of the netlist"
if sorted(chains) != list(range(chain_count)):
    problems.append("chains listed %s, ports scan_in[%d:0]" % (sorted(chains), chain_count - 1))

print("%-6s %-9s %7s %7s %11s  %s" % ("chain", "clock", "listed", "traced", "inversions", "end"))
with open(os.path.join(out, "chains.mem"), "w") as handle:
    for index in range(chain_count):
        clock, length = chains.get(index, ("none", 0))
        flops, inversions, end = traced.get(index, (0, 0, None))
        print("%-6d %-9s %7d %7d %11d  %s" % (index, clock, length, flops, inversions, end))
        if flops != length:
            problems.append("trace: chain %d has %d flops, %d listed" % (index, flops, length))
        # Every SDFH hop inverts and the stitch adds no correction, so the
        # expected polarity follows the listed length alone.
        handle.write("%08x\n%08x\n" % (length, length % 2))
print("chains from " + source)

for problem in problems:
    print("scan_shift: problem: " + problem)
with open(os.path.join(out, "problems.txt"), "w") as handle:
    handle.write("".join(p + "\n" for p in problems))
with open(os.path.join(out, "chain_count"), "w") as handle:
    handle.write("%d\n" % chain_count)
PY

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------
chain_count=$(cat "$out/chain_count")
iverilog -g2012 -o "$out/scan_shift.vvp" -s scan_shift_tb -P scan_shift_tb.CHAINS="$chain_count" \
  "$out/cells.v" "$netlist" "$out/scan_shift_dut.v" "$root/tb/scan_shift_tb.sv" \
  > "$out/compile.log" 2>&1 || fail "iverilog, see $out/compile.log"
# Icarus returns its error count, which can wrap to zero.
if grep -q 'error' "$out/compile.log" || [[ ! -s $out/scan_shift.vvp ]]; then
  fail "iverilog, see $out/compile.log"
fi
vvp -n "$out/scan_shift.vvp" +chains="$out/chains.mem" > "$out/simulation.log" 2>&1 \
  || fail "vvp, see $out/simulation.log"
grep -E '^chain|scan_shift_tb' "$out/simulation.log"

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
if [[ -s $out/problems.txt ]]; then
  fail "$(wc -l < "$out/problems.txt") problems in the netlist or chain report"
fi
grep -q '^scan_shift_tb: PASS' "$out/simulation.log" || fail "simulation, see $out/simulation.log"
echo "scan_shift: PASS $chain_count chains"

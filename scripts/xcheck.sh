#!/usr/bin/env bash
# =============================================================================
# xcheck.sh : four-state Icarus run, control outputs known after reset
# =============================================================================
#
# Usage: scripts/xcheck.sh [RTL_DIR]
# RTL_DIR defaults to rtl/ and may point at a copy, for instance one with a
# planted fault. The last line is XCHECK PASS or XCHECK FAIL.

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=${1:-$root/rtl}
out=$root/build/tb/xcheck
mkdir -p "$out"

fail() {
  echo "XCHECK FAIL: $1"
  exit 1
}

command -v iverilog >/dev/null || fail "iverilog not found"
command -v vvp >/dev/null || fail "vvp not found"
[ -f "$rtl/acf_pkg.sv" ] || fail "no $rtl/acf_pkg.sv"
[ -f "$rtl/acf_bridge.sv" ] || fail "no $rtl/acf_bridge.sv"

# Package first, then wrappers, units, macro and cell models
files=("$rtl/acf_pkg.sv")
for file in "$rtl"/lib/*.sv "$rtl"/*.sv; do
  [ "$(basename "$file")" = acf_pkg.sv ] || files+=("$file")
done
files+=("$root"/sram/*.sv "$root/sim/asap7_cells.sv" "$root/tb/xcheck_tb.sv")

# Concurrent assertions in the RTL are skipped, because Icarus cannot compile
# them and they are not what this check is about.
iverilog -g2012 -gsupported-assertions -o "$out/xcheck.vvp" -s xcheck_tb "${files[@]}" >"$out/compile.log" 2>&1 \
  || { cat "$out/compile.log"; fail "iverilog could not compile the design"; }

timeout 600 vvp -n "$out/xcheck.vvp" >"$out/run.log" 2>&1
status=$?
cat "$out/run.log"
[ $status -eq 0 ] || fail "vvp ended with status $status"
result=$(grep -E '^XCHECK (PASS|FAIL)' "$out/run.log" | tail -1)
[ -n "$result" ] || fail "the run printed no verdict"
echo "$result"
case "$result" in
  "XCHECK PASS"*) exit 0 ;;
  *) exit 1 ;;
esac

#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_scan_shift.sh : shift simulation of the ten scan chains
# ----------------------------------------------------------------------------
# Usage: tests/scan/run_scan_shift.sh [--misorder | --cut]
#
# LANE_NETLIST, TOP_NETLIST, LANE_CHAINS and TOP_CHAINS replace the routed
# netlists and chain lists of build/alder_lane and build/alder_cce, and
# SCAN_BUILD the build folder (build/scan/shift by default). With
# --misorder (lane chain 0) or --cut (top chain 1) the check runs against a
# broken copy under build/scan/ and must then report FAIL.

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

fault=""
case "${1:-}" in
  "") ;;
  --misorder) fault=misorder ;;
  --cut) fault=cut ;;
  *)
    echo "usage: $0 [--misorder | --cut]" >&2
    exit 2
    ;;
esac

fail() {
  echo "run_scan_shift: $*" >&2
  echo "SCAN SHIFT FAIL"
  exit 1
}

# =============================================================================
# Inputs
# =============================================================================
for tool in iverilog vvp python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done

lane_netlist=${LANE_NETLIST:-build/alder_lane/final.v}
top_netlist=${TOP_NETLIST:-build/alder_cce/final.v}
lane_chains=${LANE_CHAINS:-build/alder_lane/scan_chains.txt}
top_chains=${TOP_CHAINS:-build/alder_cce/scan_chains.txt}
liberty=${PDK_ROOT:-/missing-PDK_ROOT}/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
sram=sim/sky130_sram_2kbyte_1rw1r_32x512_8.v

for file in "$lane_netlist" "$top_netlist" "$lane_chains" "$top_chains" "$liberty" "$sram" \
            tests/scan/gen_scan_tb.py tests/scan/break_chain.py tests/scan/scan_shift_tb.sv; do
  [ -f "$file" ] || fail "missing $file"
done

build=${SCAN_BUILD:-build/scan/${fault:-shift}}
case "$build" in
  build/?*) ;;
  *) fail "SCAN_BUILD must lie under build/, not $build" ;;
esac
rm -rf "$build"
mkdir -p "$build"

# Broken copies
if [ "$fault" = misorder ]; then
  python3 tests/scan/break_chain.py misorder "$lane_netlist" "$lane_chains" 0 "$build/alder_lane_misorder.v" \
    || fail "cannot make the mis-ordered copy"
  lane_netlist="$build/alder_lane_misorder.v"
elif [ "$fault" = cut ]; then
  python3 tests/scan/break_chain.py cut "$top_netlist" "$top_chains" 1 "$build/alder_cce_cut.v" \
    || fail "cannot make the cut copy"
  top_netlist="$build/alder_cce_cut.v"
fi

echo "lane: $lane_netlist, $lane_chains"
echo "top:  $top_netlist, $top_chains"

# =============================================================================
# Build
# =============================================================================
start=$(date +%s)
python3 tests/scan/gen_scan_tb.py --lane-netlist "$lane_netlist" --top-netlist "$top_netlist" \
  --lane-chains "$lane_chains" --top-chains "$top_chains" --liberty "$liberty" --out "$build" \
  || fail "cannot generate the bench"
for file in cells.v alder_lane_cone.v alder_cce_cone.v scan_chains.svh stimulus.hex; do
  [ -f "$build/$file" ] || fail "the generator wrote no $build/$file"
done

iverilog -g2012 -I "$build" -s scan_shift_tb -o "$build/scan_shift.vvp" \
  "$build/cells.v" "$sram" "$build/alder_lane_cone.v" "$build/alder_cce_cone.v" tests/scan/scan_shift_tb.sv \
  > "$build/build.log" 2>&1 || { tail -20 "$build/build.log" >&2; fail "build failed, see $build/build.log"; }
[ -f "$build/scan_shift.vvp" ] || fail "the build made no $build/scan_shift.vvp"
echo "build $(( $(date +%s) - start )) s"

# =============================================================================
# Run
# =============================================================================
# The bench reads stimulus.hex from its working folder.
start=$(date +%s)
status=0
(cd "$build" && timeout 600 vvp -n scan_shift.vvp) > "$build/run.log" 2>&1 || status=$?
echo "run $(( $(date +%s) - start )) s, log in $build/run.log"
grep -v -e '^[[:space:]]*$' -e ': \$finish called' "$build/run.log" || true

last=$(grep -v -e '^[[:space:]]*$' -e ': \$finish called' "$build/run.log" | tail -1)
passed=$(grep -c -E '^ +[0-9]+ +[0-9]+ +[0-9]+ +0 +0  PASS$' "$build/run.log" || true)
if [ $status -eq 0 ] && [ "$last" = "SCAN SHIFT PASS" ] && [ "$passed" -eq 10 ]; then
  exit 0
fi
[ "$last" = "SCAN SHIFT FAIL" ] || fail "the run ended with exit status $status, $passed chains passed, last line: $last"
exit 1

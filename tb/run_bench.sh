#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run_bench.sh : build the testbench and run every bench run
# -----------------------------------------------------------------------------

set -u
cd "$(dirname "$0")/.."

# =============================================================================
# Settings
# =============================================================================
build=${BENCH_BUILD:-build/bench}
period_ns=12.2
budget_s=40

# the bench entry of design.json must list the same runs
runs=(
  "+test=workload"
  "+test=gaps +seed=1"
  "+test=malformed"
  "+test=extremes"
  "+test=two_runs"
  "+test=reset_phases +seed=2"
  "+test=reset_min +seed=3"
  "+test=abort +seed=4"
  "+test=regs"
  "+test=calib_behind"
  "+test=sat_count"
  "+test=edges +seed=5"
)
design_json=${DESIGN_JSON:-design.json}
pdk_verilog=${PDK_ROOT:-/missing-PDK_ROOT}/sky130A/libs.ref/sky130_fd_sc_hd/verilog

fail() {
  echo "run_bench: $*" >&2
  exit 1
}

# =============================================================================
# Inputs
# =============================================================================
# BENCH_DESIGN replaces rtl/*.sv, BENCH_BUILD replaces build/bench, and
# BENCH_CELLS=pdk compiles the PDK's functional cell models instead of
# tb/alder_tb_cells.sv (which says why they are not the default).
command -v verilator > /dev/null || fail "verilator is not on PATH"
shopt -s nullglob
rtl=(${BENCH_DESIGN:-rtl/*.sv})
bench=(tb/*.sv)
shopt -u nullglob
case ${BENCH_CELLS:-own} in
  own) cells=() ;;
  pdk)
    cells=("$pdk_verilog/primitives.v" "$pdk_verilog/sky130_fd_sc_hd.v")
    bench=(${bench[@]/tb\/alder_tb_cells.sv/})
    ;;
  *) fail "BENCH_CELLS must be own or pdk" ;;
esac
for file in "${cells[@]}" sim/sky130_sram_2kbyte_1rw1r_32x512_8.v tb/alder_tb.sv tb/alder_tb_cells.sv; do
  [ -f "$file" ] || fail "missing $file"
done
[ ${#rtl[@]} -gt 0 ] || fail "no RTL in rtl/"

# BENCH_PLUSARGS is added to every run, for example +case_dir=build/bench/bad
case_dir=$(echo " ${BENCH_PLUSARGS:-} " | sed -n 's/.* +case_dir=\([^ ]*\) .*/\1/p')
case_dir=${case_dir:-tests/cases}
[ -d "$case_dir" ] || fail "missing $case_dir (python3 tests/gen_cases.py writes tests/cases)"

# run list against design.json
if [ -f "$design_json" ]; then
  listed=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design_json") \
    || fail "cannot read bench.plusargs from $design_json"
  [ "$listed" = "$(printf '%s\n' "${runs[@]}")" ] || fail "the runs differ from bench.plusargs in $design_json"
fi

# =============================================================================
# Build
# =============================================================================
mkdir -p "$build"
echo "building into $build/obj"
build_start=$(date +%s)
verilator --binary --timing -j 4 --top-module alder_tb -o alder_tb --Mdir "$build/obj" \
  --timescale 1ns/1ps --x-initial unique --x-assign unique \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-MODDUP -Wno-ZERODLY \
  -DFUNCTIONAL -DUNIT_DELAY= \
  "${rtl[@]}" sim/sky130_sram_2kbyte_1rw1r_32x512_8.v "${cells[@]}" \
  "${bench[@]}" > "$build/build.log" 2>&1 \
  || { tail -30 "$build/build.log" >&2; fail "build failed, see $build/build.log"; }
[ -x "$build/obj/alder_tb" ] || fail "build produced no $build/obj/alder_tb"
echo "build $(( $(date +%s) - build_start )) s"

# =============================================================================
# Runs
# =============================================================================
# arguments pick the runs whose plusargs contain them, for example test=gaps
selected=()
for run in "${runs[@]}"; do
  if [ $# -eq 0 ]; then
    selected+=("$run")
    continue
  fi
  for want in "$@"; do
    case " $run " in *"$want"*) selected+=("$run"); break ;; esac
  done
done
[ ${#selected[@]} -gt 0 ] || fail "no run matches $*"

failed=0
total=0
printf '\n%-28s %8s  %s\n' "run" "seconds" "verdict"
for run in "${selected[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$build/run.$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 600 "$build/obj/alder_tb" +verilator+seed+1 $run ${BENCH_PLUSARGS:-} "+period_ns=$period_ns" > "$log" 2>&1
  code=$?
  seconds=$(awk -v a="$start" -v b="$(date +%s.%N)" 'BEGIN { printf "%.1f", b - a }')
  total=$(awk -v a="$total" -v b="$seconds" 'BEGIN { printf "%.1f", a + b }')
  # the verdict is the last line before Verilator's closing report
  last=$(grep -v -e '^- ' -e '^FIGURE ' -e '^[[:space:]]*$' "$log" | tail -1)
  if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e '%Fatal' -e 'readmem file not found' "$log"; then
    verdict="PASS"
  else
    verdict="FAIL ($(grep -m1 'BENCH FAIL' "$log" || echo "exit $code, last line: $last"))"
    failed=$((failed + 1))
  fi
  printf '%-28s %8.1f  %s\n' "$name" "$seconds" "$verdict"
  grep '^FIGURE ' "$log" | sed 's/^/    /'
done

printf '%-28s %8.1f  %s\n' "total" "$total" "$((${#selected[@]} - failed)) passed, $failed failed"
if [ $# -eq 0 ] && awk -v a="$total" -v b="$budget_s" 'BEGIN { exit !(a > b) }'; then
  echo "run_bench: the runs took over $budget_s s in all, which slows gate-level runs and mutants"
fi
[ $failed -eq 0 ]

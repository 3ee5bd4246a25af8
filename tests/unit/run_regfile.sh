#!/usr/bin/env bash
# =============================================================================
# run_regfile.sh : build and run the register file testbench
# =============================================================================
# Usage: tests/unit/run_regfile.sh

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 2

build=${REGFILE_BUILD:-build/regfile/unit}
threads=4

sources=(
  rtl/alder_cce_regfile.sv
  tests/unit/regfile_tb.sv
)

verdict() {
  echo "REGFILE $1"
  exit "$2"
}

# -----------------------------------------------------------------------------
# Tools and files
# -----------------------------------------------------------------------------
if ! command -v verilator > /dev/null; then
  echo "run_regfile: verilator not found"
  verdict FAIL 2
fi

for file in "${sources[@]}"; do
  if [ ! -s "$file" ]; then
    echo "run_regfile: missing $file"
    verdict FAIL 2
  fi
done

# -----------------------------------------------------------------------------
# Build
# -----------------------------------------------------------------------------
mkdir -p "$build"
rm -f "$build/obj/regfile_tb"
if ! verilator --binary --timing --assert -Wno-fatal -O1 \
    --build-jobs "$threads" --top-module regfile_tb \
    -Mdir "$build/obj" -o regfile_tb "${sources[@]}" > "$build/build.log" 2>&1; then
  grep -m 20 '%Error' "$build/build.log"
  echo "run_regfile: build failed, see $build/build.log"
  verdict FAIL 1
fi

# -----------------------------------------------------------------------------
# Run
# -----------------------------------------------------------------------------
timeout 120 "$build/obj/regfile_tb" > "$build/run.log" 2>&1
status=$?
grep -v "^- " "$build/run.log" | tail -25

if [ "$status" -ne 0 ]; then
  echo "run_regfile: simulation exited with status $status"
  verdict FAIL 1
fi
if grep -q -E "%Error|Assertion failed|BENCH FAIL|BENCH ERROR" "$build/run.log"; then
  verdict FAIL 1
fi
if [ "$(grep -v "^- " "$build/run.log" | tail -1)" != "BENCH PASS" ]; then
  echo "run_regfile: no BENCH PASS line"
  verdict FAIL 1
fi
verdict PASS 0

#!/usr/bin/env bash
# =============================================================================
# run_flat.sh : flat timing and clock insertion delay of both levels
# =============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

usage() {
  cat <<'EOF'
usage: flow/run_flat.sh timing | insertion
       flow/run_flat.sh estimate ODB OUT
Environment: LANE_OUT, TOP_OUT (sign-off output folders), FLAT_OUT (reports),
INSERTION_LIMIT (ns), UNANNOTATED_MAX, FLAT_TIMEOUT (s, per session).
EOF
  exit 2
}

[ $# -ge 1 ] || usage
command=$1
shift

export LANE_OUT=$(realpath -m "${LANE_OUT:-build/signoff/alder_lane}")
export TOP_OUT=$(realpath -m "${TOP_OUT:-build/signoff/alder_cce}")
out=$(realpath -m "${FLAT_OUT:-build/flat}")
timeout=${FLAT_TIMEOUT:-3600}

# The specification's limit at every flip-flop and macro clock pin, in ns
insertion_limit=${INSERTION_LIMIT:-6.0}

number='^-?[0-9]+([.][0-9]+)?$'

# -----------------------------------------------------------------------------
# One sta session: session SCRIPT NAME MODE CORNER
# -----------------------------------------------------------------------------
# Each session loads one corner, so sessions run side by side, six at most.
session() {
  local script=$1 name=$2 mode=$3 corner=$4
  local dir=$out/$name
  rm -rf "$dir"
  mkdir -p "$dir"
  local status=0
  (cd "$dir" &&
   FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_REPORT=$dir/report.txt FLAT_RESULT=$dir/result.tsv \
     timeout "$timeout" sta -no_splash -no_init -threads 1 -exit "$root/flow/$script" \
     > "$dir/sta.log" 2>&1) || status=$?
  echo $status > "$dir/status"
}

# The value of KEY in a session's result, or empty
value() {
  awk -F '\t' -v key="$2" '$1 == key { print $2 }' "$out/$1/result.tsv" 2>/dev/null || true
}

# Why a session has no complete result, or nothing
broken() {
  local name=$1
  local status
  status=$(cat "$out/$name/status" 2>/dev/null || echo none)
  if [ "$status" = 124 ]; then
    echo "$name: timed out after $timeout s"
  elif [ "$status" != 0 ]; then
    echo "$name: sta exited $status: $(grep -m1 '^FLAT ERROR' "$out/$name/sta.log" || tail -n1 "$out/$name/sta.log")"
  elif grep -q -E '^(Warning|Error)' "$out/$name/sta.log"; then
    echo "$name: $(grep -m1 -E '^(Warning|Error)' "$out/$name/sta.log")"
  elif [ "$(value "$name" done)" != 1 ]; then
    echo "$name: the result is incomplete"
  fi
}

# Development data is marked by the estimate below
notes() {
  for level in "$LANE_OUT" "$TOP_OUT"; do
    if [ -e "$level/parasitics/estimated" ]; then
      echo "note: $level holds estimated parasitics, development data only"
    fi
  done
}

# -----------------------------------------------------------------------------
# Timing
# -----------------------------------------------------------------------------
timing() {
  local started=$SECONDS
  local names=()
  for mode in func shift; do
    for corner in slow fast typical; do
      session flat_timing.tcl "timing/${mode}_$corner" $mode $corner &
      names+=("timing/${mode}_$corner")
    done
  done
  wait

  local failed=0
  printf '%-6s %-6s %10s %12s %10s %12s  %s\n' mode corner setup_wns setup_tns hold_wns hold_tns verdict
  for name in "${names[@]}"; do
    local mode_corner=${name#timing/}
    local mode=${mode_corner%_*}
    local corner=${mode_corner#*_}
    local problem verdict=PASS
    problem=$(broken "$name")
    local setup_wns setup_tns hold_wns hold_tns
    setup_wns=$(value "$name" setup_wns)
    setup_tns=$(value "$name" setup_tns)
    hold_wns=$(value "$name" hold_wns)
    hold_tns=$(value "$name" hold_tns)
    if [ -z "$problem" ]; then
      for figure in "$setup_wns" "$setup_tns" "$hold_wns" "$hold_tns"; do
        [[ $figure =~ $number ]] || problem="$name: unparsed figure '$figure'"
      done
    fi
    if [ -n "$problem" ]; then
      echo "$problem" >&2
      verdict=ERROR
    elif awk -v setup="$setup_wns" -v hold="$hold_wns" 'BEGIN { exit !(setup < 0 || hold < 0) }'; then
      verdict=FAIL
    fi
    [ $verdict = PASS ] || failed=1
    printf '%-6s %-6s %10s %12s %10s %12s  %s\n' "$mode" "$corner" "${setup_wns:--}" "${setup_tns:--}" \
      "${hold_wns:--}" "${hold_tns:--}" $verdict
  done
  echo "reports: $out/timing, $((SECONDS - started)) s"
  notes
  if [ $failed = 0 ]; then
    echo "FLAT TIMING PASS"
  else
    echo "FLAT TIMING FAIL"
    exit 1
  fi
}

# -----------------------------------------------------------------------------
# Insertion delay
# -----------------------------------------------------------------------------
insertion() {
  local started=$SECONDS
  for corner in slow fast typical; do
    session insertion_delay.tcl "insertion/$corner" func $corner &
  done
  wait

  local failed=0
  for corner in slow fast typical; do
    local name=insertion/$corner
    local problem
    problem=$(broken "$name")
    if [ -n "$problem" ]; then
      echo "$problem" >&2
      echo "$corner: no result"
      failed=1
      continue
    fi
    # Rows: point, kind, pins, min, mean, max. Lane inputs are listed, and
    # only flip-flops and macro pins are held to the limit.
    awk -F '\t' -v corner="$corner" -v limit="$insertion_limit" -v number="$number" '
      BEGIN {
        printf "%-6s %-34s %7s %8s %8s %8s  %s\n", "corner", "clock pins", "count", "min", "mean", "max", "verdict"
      }
      $1 == "group" {
        rows++
        verdict = "PASS"
        if ($4 == 0) {
          verdict = "EMPTY"
        } else if ($5 !~ number || $6 !~ number || $7 !~ number) {
          verdict = "UNPARSED"
        } else if ($3 != "input" && $7 + 0 > limit + 0) {
          verdict = "FAIL"
        } else if ($3 == "input") {
          verdict = "-"
        }
        if (verdict != "PASS" && verdict != "-") {
          bad = 1
        }
        printf "%-6s %-34s %7s %8s %8s %8s  %s\n", corner, $2, $4, $5, $6, $7, verdict
      }
      $1 == "unclocked" && $2 != 0 {
        printf "%-6s %d register clock pins have no clock arrival\n", corner, $2
        bad = 1
      }
      END {
        if (rows == 0) {
          print corner ": no group in the result"
          bad = 1
        }
        exit bad
      }' "$out/$name/result.tsv" || failed=1
  done
  echo "limit: $insertion_limit ns at flip-flops and macro clock pins"
  echo "reports: $out/insertion, $((SECONDS - started)) s"
  notes
  if [ $failed = 0 ]; then
    echo "INSERTION DELAY PASS"
  else
    echo "INSERTION DELAY FAIL"
    exit 1
  fi
}

# -----------------------------------------------------------------------------
# Development data from a placed or clocked database
# -----------------------------------------------------------------------------
# Writes OUT in sign-off's layout, with the netlist and estimated parasitics
# for both corners. The estimate stands in for extraction until the levels are
# routed, and its results are no sign-off figures.
estimate() {
  [ $# = 2 ] || usage
  local odb=$(realpath "$1") dest=$(realpath -m "$2")
  mkdir -p "$dest/layout" "$dest/parasitics"
  ESTIMATE_ODB=$odb ESTIMATE_OUT=$dest openroad -no_splash -no_init -threads 1 -exit /dev/stdin \
    > "$dest/estimate.log" 2>&1 <<'EOF' || { tail -n 5 "$dest/estimate.log"; exit 1; }
set kit $::env(PDK_ROOT)/sky130A/libs.ref
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $kit/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_db $::env(ESTIMATE_ODB)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
estimate_parasitics -placement -spef_file $::env(ESTIMATE_OUT)/parasitics/estimate.spef

# Cells without signal pins are left out, as in sign-off's netlist
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set signals 0
  foreach pin [$master getMTerms] {
    incr signals [expr {[$pin getSigType] ni {POWER GROUND}}]
  }
  if {!$signals && [$master getName] ni $physical} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells $physical $::env(ESTIMATE_OUT)/layout/final.v
EOF
  local spef=$dest/parasitics/estimate.spef
  grep -q '^\*D_NET' "$spef"
  # A slash inside a flat name is no divider, as in sign-off's files
  for pvt in ss_100C_1v60 ff_n40C_1v95; do
    sed '0,/^\*DIVIDER \//s//*DIVIDER |/' "$spef" > "$dest/parasitics/$pvt.spef"
  done
  rm "$spef"
  echo "estimated from $odb" > "$dest/parasitics/estimated"
  echo "$dest: $(grep -c '^\*D_NET' "$dest/parasitics/ss_100C_1v60.spef") nets"
}

case $command in
  timing)    timing ;;
  insertion) insertion ;;
  estimate)  estimate "$@" ;;
  *)         usage ;;
esac

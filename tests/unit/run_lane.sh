#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_lane.sh : build and run the lane unit testbench
# ----------------------------------------------------------------------------
# Usage: tests/unit/run_lane.sh [MULTIPLIERS] [--vectors DIR]
#
# Writes model vectors for lanes 0 to 3 under build/lane/unit/, builds
# tests/unit/lane_tb.sv with Verilator against rtl/ and runs two simulations
# a lane, the second with the output credits held back. With --vectors DIR the files in DIR/lane0 to DIR/lane3 are used as
# they are, which is how a changed expectation is shown to fail. The exit
# status is non-zero on a missing tool or file, a build error, or any run
# whose last line is not BENCH PASS.

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
multipliers=4
vectors=""
while [ $# -gt 0 ]; do
  case "$1" in
    --vectors)
      vectors=$(cd "$2" && pwd)
      shift 2
      ;;
    [2-6])
      multipliers=$1
      shift
      ;;
    *)
      echo "usage: $0 [MULTIPLIERS 2..6] [--vectors DIR]" >&2
      exit 2
      ;;
  esac
done

for tool in verilator python3; do
  if ! command -v "$tool" > /dev/null; then
    echo "run_lane: $tool not found" >&2
    exit 1
  fi
done

cells="${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
sources=(
  "$cells/primitives.v"
  "$cells/sky130_fd_sc_hd.v"
  "$root"/rtl/alder_diag*.sv
  "$root/rtl/alder_sqrt.sv"
  "$root/rtl/alder_recip.sv"
  "$root/rtl/alder_clock_gate.sv"
  "$root"/rtl/alder_lane*.sv
  "$root/tests/unit/lane_tb.sv"
)
for file in "${sources[@]}"; do
  if [ ! -f "$file" ]; then
    echo "run_lane: missing $file" >&2
    exit 1
  fi
done

work="$root/build/lane/unit"
mkdir -p "$work"

# ---------------------------------------------------------------------------
# Vectors from the reference model
# ---------------------------------------------------------------------------
if [ -z "$vectors" ]; then
  vectors="$work/vectors"
  for lane in 0 1 2 3; do
    mkdir -p "$vectors/lane$lane"
    ROOT="$root" python3 - "$vectors/lane$lane" "$lane" "$((lane + 11))" <<'PYTHON'
import os
import random
import sys

sys.path.insert(0, os.path.join(os.environ["ROOT"], "model"))
import alder_arith as arith

directory = sys.argv[1]
lane = int(sys.argv[2])
seed = int(sys.argv[3])
random.seed(seed)


def word(i, q):
    return arith.pack(i, q)


def line(data, kind, row, first, last):
    return "%08x %x %x %x %x" % (data & 0xFFFFFFFF, kind, row, first, last)


def write(name, lines):
    with open(os.path.join(directory, name), "w") as handle:
        handle.write("\n".join(lines) + ("\n" if lines else ""))


def sample(scale):
    return random.randint(-scale, scale)


# noise: the whole triangle, of which the lane holds rows lane + 4 L
NOISE_VECTORS = 20
r_diag = [0] * 16
r_off = [[(0, 0)] * 16 for _ in range(16)]
noise_in, noise_out = [], []
saturated = False
for vector in range(NOISE_VECTORS):
    scale = 30000 if vector == NOISE_VECTORS - 1 else 4000
    x = [(sample(scale), sample(scale)) for _ in range(16)]
    if vector == NOISE_VECTORS - 1:
        x[0] = (32767, -32768)
    for i in range(16):
        mine = i % 4 == lane
        if mine:
            for j in range(i, 16):
                noise_in.append(line(word(*x[j]), 0, i, int(j == i), int(j == 15)))
        coef = arith.qr_coefficients(r_diag[i], x[i][0], x[i][1])
        if mine and coef["saturated"]:
            saturated = True
        if not coef["identity"]:
            r_diag[i] = coef["rho"]
        for j in range(i + 1, 16):
            ri, rq, xi, xq, sat = arith.qr_entry(coef, r_off[i][j][0], r_off[i][j][1], x[j][0], x[j][1])
            if mine and sat:
                saturated = True
            r_off[i][j] = (ri, rq)
            x[j] = (xi, xq)
        if mine:
            if i == 15:
                noise_out.append(line(0, 2, 15, 1, 1))
            else:
                for j in range(i + 1, 16):
                    noise_out.append(line(word(*x[j]), 0, i + 1, int(j == i + 1), int(j == 15)))
write("noise_in.txt", noise_in)
write("noise_out.txt", noise_out)


def dump_lines():
    lines = []
    for local in range(4):
        i = lane + 4 * local
        lines.append(line(word(r_diag[i], 0), 3, i, 1, int(i == 15)))
        for j in range(i + 1, 16):
            lines.append(line(word(*r_off[i][j]), 3, i, 0, int(j == 15)))
    return lines


write("dump_noise.txt", dump_lines())

# reciprocals at FREEZE
recips = [arith.recip(r_diag[i]) for i in range(16)]
zeros = sum(1 for local in range(4) if recips[lane + 4 * local][2])

# calibration with forward substitution
CAL_SHIFT = 9
cal_in, cal_out, cal_writes = [], [], []
cal_saturated = False
for vector in range(5):
    y = [(sample(3000), sample(3000)) for _ in range(16)]
    for i in range(16):
        mine = i % 4 == lane
        if mine:
            for j in range(i, 16):
                cal_in.append(line(word(*y[j]), 1, i, int(j == i), int(j == 15)))
        inv, shift, _ = recips[i]
        wi, wq, sat = arith.whiten_leading(y[i][0], y[i][1], inv, shift, CAL_SHIFT)
        if mine and sat:
            cal_saturated = True
        if mine:
            local = i // 4
            cal_writes.append("%x %x %08x" % (local % 2, local // 2, word(wi, wq)))
        for j in range(i + 1, 16):
            yi, yq, sat = arith.whiten_entry(r_off[i][j][0], r_off[i][j][1], wi, wq, y[j][0], y[j][1], CAL_SHIFT)
            if mine and sat:
                cal_saturated = True
            y[j] = (yi, yq)
        if mine:
            if i == 15:
                cal_out.append(line(0, 2, 15, 1, 1))
            else:
                for j in range(i + 1, 16):
                    cal_out.append(line(word(*y[j]), 1, i + 1, int(j == i + 1), int(j == 15)))
write("cal_in.txt", cal_in)
write("cal_out.txt", cal_out)
write("cal_writes.txt", cal_writes)
write("dump_freeze.txt", dump_lines())

# IDENT
ident = []
for half in range(2):
    for m in range(16):
        a = word(arith.V_ONE, 0) if m == lane + 8 * half else 0
        b = word(arith.V_ONE, 0) if m == lane + 4 + 8 * half else 0
        ident.append("%08x %08x" % (a, b))
write("ident_writes.txt", ident)

# Jacobi steps: plain, same-bank, saturating, and a skipped pair
cases = []
jacobi_saturated = False
for case, argument in enumerate([0b001, 0b110, 0b010, 0b000]):
    column_a = [(sample(6000), sample(6000)) for _ in range(256)]
    column_b = [(column_a[t][0] // 2 + sample(3000), column_a[t][1] // 3 + sample(3000)) for t in range(256)]
    if case == 2:
        column_a = [(sample(32767), sample(32767)) for _ in range(256)]
        column_b = [(-column_a[t][0], column_a[t][1]) for t in range(256)]
    if case == 3:
        column_b = [(0, 0)] * 256
    start_a, start_b = list(column_a), list(column_b)
    alpha, beta, gi, gq = arith.jacobi_sums(column_a[:240], column_b[:240])
    rot = arith.jacobi_rotation(alpha, beta, gi, gq)
    writes = []
    if not rot["skip"]:
        for t in range(256):
            ai, aq, bi, bq, sat = arith.jacobi_row(rot, column_a[t][0], column_a[t][1], column_b[t][0], column_b[t][1])
            jacobi_saturated = jacobi_saturated or sat
            column_a[t] = (ai, aq)
            column_b[t] = (bi, bq)
            writes.append("%08x %08x" % (word(ai, aq), word(bi, bq)))
    write("jacobi%d_columns.txt" % case, ["%08x %08x" % (word(*start_a[t]), word(*start_b[t])) for t in range(256)])
    write("jacobi%d_writes.txt" % case, writes)
    cases.append("%x %x" % (argument, int(rot["skip"])))
write("jacobi_cases.txt", cases)

# NORM with argument 0b10 (port A half 0, port B half 1), norms above 2^32
column_a = [(sample(32767), sample(32767)) for _ in range(256)]
column_b = [(sample(8000), sample(8000)) for _ in range(256)]
alpha, beta, _, _ = arith.jacobi_sums(column_a[:240], column_b[:240])
norm_argument = 0b10
row_a = lane + 8 * (norm_argument & 1)
row_b = lane + 4 + 8 * (norm_argument >> 1)
norm = [line(alpha & 0xFFFFFFFF, 4, row_a, 1, 0), line(alpha >> 32, 4, row_a, 0, 1),
        line(beta & 0xFFFFFFFF, 4, row_b, 1, 0), line(beta >> 32, 4, row_b, 0, 1)]
write("norm.txt", norm)
write("norm_columns.txt", ["%08x %08x" % (word(*column_a[t]), word(*column_b[t])) for t in range(256)])
forward = [line(0x12345678, 4, 3, 1, 0), line(0x9A, 4, 3, 0, 1), line(0xCAFE0001, 3, 7, 1, 1),
           line(0x0BAD0002, 5, 9, 1, 0), line(0x0BAD0003, 5, 9, 0, 0), line(0x0BAD0004, 5, 9, 0, 1)]
write("forward.txt", forward)

# VREAD of rows 240 to 255 of port A's column
write("vread.txt", [line(word(*column_a[240 + m]), 5, 0, int(m == 0), int(m == 15)) for m in range(16)])

write("flags.txt", ["%x %x %x %x %x" % (int(saturated), zeros, int(cal_saturated), int(jacobi_saturated), CAL_SHIFT)])
PYTHON
  done
fi

# ---------------------------------------------------------------------------
# Build and run
# ---------------------------------------------------------------------------
build="$work/obj_m$multipliers"
if ! verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -DFUNCTIONAL -DUNIT_DELAY= -GMULTIPLIERS="$multipliers" --top-module lane_tb \
    -Mdir "$build" "${sources[@]}" > "$work/build_m$multipliers.log" 2>&1; then
  tail -20 "$work/build_m$multipliers.log" >&2
  echo "run_lane: build failed" >&2
  exit 1
fi

# Each lane runs once with its output credits on time and once with them
# held back in 80% of the cycles during the noise and calibration streams.
status=0
for lane in 0 1 2 3; do
  for open in 100 20; do
    name="lane $lane, MULTIPLIERS $multipliers"
    log="$work/lane${lane}_m$multipliers.log"
    if [ "$open" != 100 ]; then
      name="$name, credits $open%"
      log="$work/lane${lane}_m${multipliers}_open$open.log"
    fi
    timeout 120 "$build/Vlane_tb" +dir="$vectors/lane$lane" +lane="$lane" +open="$open" > "$log" 2>&1 || true
    grep "^FIGURE\|^BENCH ERROR" "$log" | sed "s/^/$name: /" || true
    last=$(grep -v '^- ' "$log" | tail -1)
    if [ "$last" = "BENCH PASS" ]; then
      echo "$name: PASS"
    else
      echo "$name: FAIL ($last)"
      status=1
    fi
  done
done
exit $status

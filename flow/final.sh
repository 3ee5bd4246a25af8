#!/usr/bin/env bash
# =============================================================================
# final.sh : final database, netlist and merged GDS of a level
# =============================================================================
set -euo pipefail

level=$1
root=$(pwd)
orfs=(make --no-print-directory -f "$FLOW_HOME/Makefile"
      DESIGN_CONFIG="$root/flow/$level/config.mk" WORK_HOME="$root/build/$level/orfs"
      NUM_CORES="${THREADS:-8}")
results=$root/build/$level/orfs/results/sky130hd/$level/base

mkdir -p "$results"
rm -f "$results/6_final.def" "$results/6_1_merged.gds" "$results/6_final.gds"
"${orfs[@]}" run RUN_SCRIPT="$root/flow/final.tcl" RUN_LOG_NAME_STEM=final

# klayout merges the cell, SRAM and lane layouts under the routed DEF
"${orfs[@]}" do-gds
cp "$results/6_final.gds" "build/$level/final.gds"

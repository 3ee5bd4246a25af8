#!/bin/sh
# compare_builds.sh : md5 of each level's netlists, parasitics and views in two
# build folders (SPEF without its *DATE line). Probe of run record 24.
# usage: compare_builds.sh FIRST_BUILD SECOND_BUILD
set -eu
first=$1
second=$2
status=0
sum() {
  if [ ! -f "$1" ]; then
    echo "missing $1" >&2
    exit 2
  fi
  case $1 in
    *.spef) grep -v '^\*DATE' "$1" | md5sum | cut -c1-12 ;;
    *) md5sum < "$1" | cut -c1-12 ;;
  esac
}
for entry in \
    alder_lane/synth.v alder_lane/final.v alder_lane/final_slow.spef \
    alder_lane/final_typical.spef alder_lane/final_fast.spef \
    alder_lane/alder_lane_slow.lib alder_lane/alder_lane_typical.lib alder_lane/alder_lane_fast.lib \
    alder_cce/synth.v alder_cce/final.v alder_cce/final_slow.spef \
    alder_cce/final_typical.spef alder_cce/final_fast.spef \
    alder_cce_eco/synth.v alder_cce_eco/delta.tcl alder_cce_eco/final.v \
    alder_cce_eco/final_slow.spef alder_cce_eco/final_typical.spef alder_cce_eco/final_fast.spef \
    alder_cce_eco/scan_chains.txt \
    handoff/alder_cce/alder_cce_slow.lib handoff/alder_cce/alder_cce_typical.lib \
    handoff/alder_cce/alder_cce_fast.lib handoff/alder_cce/alder_cce.lef; do
  a=$(sum "$first/$entry")
  b=$(sum "$second/$entry")
  if [ "$a" = "$b" ]; then verdict=same; else verdict=differs; status=1; fi
  printf '%-40s first %s  second %s  %s\n' "$entry" "$a" "$b" "$verdict"
done
exit $status

#!/usr/bin/env bash
# =============================================================================
# eco_source.sh : patched copy of the sources for a functional ECO
# =============================================================================
set -euo pipefail

root=$(pwd)
copy=${ECO_SOURCE:-build/eco/src}
case "$copy" in
  build/?*) ;;
  *) echo "eco_source: the copy must lie under build/, not $copy" >&2; exit 1 ;;
esac

shopt -s nullglob
patches=(eco/*.patch)
shopt -u nullglob
if [ ${#patches[@]} -eq 0 ]; then
  echo "eco_source: no patch in eco/" >&2
  exit 1
fi

# Sources of the frozen release. The copy is built beside the old one and
# swapped in at the end, since a sign-off run may be reading the old one.
final=$copy
copy=$final.new
rm -rf "$copy"
mkdir -p "$copy"
cp -a design.json designs rtl tb tests model sim flow constraints signoff "$copy"/

# Patches in name order, each of which must apply cleanly
for patch in "${patches[@]}"; do
  echo "eco_source: $patch"
  patch -d "$copy" -p1 --forward --no-backup-if-mismatch --quiet < "$patch"
done
if find "$copy" -name '*.rej' -o -name '*.orig' | grep -q .; then
  echo "eco_source: rejected hunks in $copy" >&2
  exit 1
fi

# Test cases from the patched model
(cd "$copy" && python3 tests/gen_cases.py > /dev/null && python3 tests/gen_cases.py --check)

# The sign-off configuration reads the patched design from the project's
# root, so its description names the copy's files, and every bench run
# reads the copy's cases
python3 - "$copy" "$final" <<'PYTHON'
import json, os, sys
work, copy = sys.argv[1:]
with open(f"{work}/design.json") as handle:
    design = json.load(handle)
inside = lambda path: f"{copy}/{path}"
design["files"] = [inside(path) for path in design["files"]]
design["inc"] = [inside(path) for path in design["inc"]]
bench = design["bench"]
bench["files"] = [inside(path) for path in bench["files"]]
bench["inc"] = [inside(path) for path in bench["inc"]]
bench["data"] = [inside(path) for path in bench["data"]]
bench["plusargs"] = [f"{run} +case_dir={copy}/tests/cases" for run in bench["plusargs"]]
design["model"] = inside(design["model"])
design["flow"]["config"] = inside(design["flow"]["config"])
design["flow"]["sdc"] = [inside(path) for path in design["flow"]["sdc"]]
with open(os.path.join(os.path.dirname(copy), "design.json"), "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
PYTHON

# Synthesis in the copy reads the release's SRAM and lane views
mkdir -p "$copy/build"
ln -sfn "$root/build/flow" "$copy/build/flow"
ln -sfn "$root/build/alder_lane" "$copy/build/alder_lane"
rm -rf "$final.old"
if [ -e "$final" ]; then
  mv "$final" "$final.old"
fi
mv "$copy" "$final"
rm -rf "$final.old"
echo "eco_source: ${#patches[@]} patches applied in $final"

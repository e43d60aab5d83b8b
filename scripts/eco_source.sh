#!/usr/bin/env bash
# =============================================================================
# eco_source.sh  Patched copy of the sources for the final revision
# =============================================================================
set -euo pipefail

cd "$(dirname "$0")/.."
out=${1:-build/eco/src}
python=${PYTHON_EXE:-python3}

rm -rf "$out"
mkdir -p "$out"
cp -r rtl tb constraints designs design.json "$out"/

# Patches in name order
shopt -s nullglob
patches=(eco/*.patch)
if [ ${#patches[@]} -eq 0 ]; then
  echo "FAIL eco source: no patch in eco/"
  exit 1
fi
for patch in "${patches[@]}"; do
  patch -d "$out" -p1 --forward --no-backup-if-mismatch --quiet < "$patch" \
    || { echo "FAIL eco source: $patch does not apply"; exit 1; }
done

# File lists name the copy, so that tools run from the project root read it
"$python" - "$out" <<'PYTHON'
import json
import pathlib
import sys

out = pathlib.Path(sys.argv[1])
for name in [out / "design.json", *sorted((out / "designs").glob("*.json"))]:
    design = json.loads(name.read_text())
    for key in ("files", "inc"):
        design[key] = [str(out / entry) for entry in design.get(key, [])]
    bench = design.get("bench")
    if isinstance(bench, dict):
        bench["files"] = [str(out / entry) for entry in bench.get("files", [])]
    if design.get("model", "").startswith(("rtl/", "tb/")):
        design["model"] = str(out / design["model"])
    flow = design.get("flow")
    if isinstance(flow, dict):
        flow["sdc"] = [str(out / entry) for entry in flow.get("sdc", [])]
    name.write_text(json.dumps(design, indent=2) + "\n")
PYTHON
echo "eco source: ${#patches[@]} patches applied in $out"

#!/bin/sh
# ==================================================================
# prepare_src.sh   Patched copy of the sources for the ECO
# ==================================================================
# Usage: prepare_src.sh PATCH OUT_DIR
# Copies rtl/, tb/, model/ and tests/ to OUT_DIR, applies PATCH there, and
# writes OUT_DIR/design.json with the copy's paths.

set -eu
patch_file=$(cd "$(dirname "$1")" && pwd)/$(basename "$1")
out=$2

rm -rf "$out"
mkdir -p "$out"
cp -r rtl tb model tests "$out/"
(cd "$out" && patch -p1 --no-backup-if-mismatch < "$patch_file")
if find "$out" -name '*.rej' | grep -q .; then
    echo "prepare_src: the patch did not apply cleanly"
    exit 1
fi

python3 - "$out" <<'PY'
import json
import sys

out = sys.argv[1]
design = json.load(open("design.json"))
design["files"] = [f"{out}/{name}" for name in design["files"]]
design["bench"]["files"] = [f"{out}/{name}" for name in design["bench"]["files"]]
design["bench"]["inc"] = [f"{out}/{name}" for name in design["bench"]["inc"]]
json.dump(design, open(f"{out}/design.json", "w"), indent=2)
open(f"{out}/design.json", "a").write("\n")
PY
echo "prepare_src: $out holds the patched sources"

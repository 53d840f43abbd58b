#!/bin/sh
# ==================================================================
# prepare_src.sh   Patched copy of the sources for release 2.2
# ==================================================================
# Usage: prepare_src.sh OUT_DIR PATCH...

set -eu
out=$1
shift

rm -rf "$out"
mkdir -p "$out"
cp -r rtl tb model tests "$out/"
for patch_file in "$@"; do
    patch_path=$(cd "$(dirname "$patch_file")" && pwd)/$(basename "$patch_file")
    (cd "$out" && patch -p1 --no-backup-if-mismatch --quiet < "$patch_path")
done
if find "$out" -name '*.rej' -o -name '*.orig' | grep -q .; then
    echo "prepare_src: a patch did not apply cleanly"
    exit 1
fi

# Design files of both grades with the copy's paths
python3 - "$out" <<'PY'
import json
import sys

out = sys.argv[1]
for name in ("design.json", "design_900.json"):
    design = json.load(open(name))
    design["files"] = [f"{out}/{path}" for path in design["files"]]
    bench = design["bench"]
    for key in ("files", "inc"):
        bench[key] = [f"{out}/{path}" for path in bench.get(key, [])]
    with open(f"{out}/{name}", "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
PY
echo "prepare_src: $out holds the patched sources"

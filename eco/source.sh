#!/bin/bash
# ============================================================================
# source.sh    Patched copy of the release 1.0 sources
# ============================================================================
#
# Usage: eco/source.sh DEST PATCH...
#
# Copies rtl/, tb/ and design.json to DEST, applies each patch there with
# patch -p1, and rewrites the copy's design.json so that its RTL and bench
# files are those of the copy. Paths stay relative to the project's root.

set -euo pipefail

cd "$(dirname "$0")/.."
[ $# -ge 1 ] || { echo "source.sh: give a destination folder" >&2; exit 2; }
dest=$1
shift

rm -rf "$dest"
mkdir -p "$dest"
cp -r rtl tb "$dest/"
for patch in "$@"; do
  [ -f "$patch" ] || { echo "source.sh: $patch not found" >&2; exit 2; }
  patch -p1 -s -d "$dest" < "$patch"
done

python3 - "$dest" <<'PY'
import json, sys
dest = sys.argv[1]
design = json.load(open("design.json"))

def moved(path):
    return f"{dest}/{path}" if path.startswith(("rtl/", "tb/")) or path in ("rtl", "tb") else path

design["files"] = [moved(f) for f in design["files"]]
design["inc"] = [moved(f) for f in design["inc"]]
design["bench"]["files"] = [moved(f) for f in design["bench"]["files"]]
design["bench"]["inc"] = [moved(f) for f in design["bench"]["inc"]]
design["model"] = moved(design["model"])
json.dump(design, open(f"{dest}/design.json", "w"), indent=2)
open(f"{dest}/design.json", "a").write("\n")
PY
echo "source.sh: $dest from release 1.0 with $# patches"

#!/bin/bash
# Copy of the sources with the ECO's patches applied.
# Usage: eco/make_src.sh FOLDER PYTHON PATCH...
# Copies rtl, tb, model and tests/cases into FOLDER, applies each patch
# there, lets the patched generators write every case again, runs the
# patched model's self-test, and lists each file of the copy with its hash
# in FOLDER/sources.txt. Any failing step stops the script with its status.
set -euo pipefail
folder=$1; python=$2; shift 2
rm -rf "$folder"
mkdir -p "$folder/tests"
cp -r rtl tb model "$folder/"
cp -r tests/cases "$folder/tests/"
for patch in "$@"; do
  patch -d "$folder" -p1 --no-backup-if-mismatch --forward < "$patch"
done
"$python" "$folder/model/make_cases.py"
"$python" "$folder/model/make_bench_cases.py"
"$python" "$folder/model/check_model.py"
(cd "$folder" && find . -type f ! -name sources.txt | sort | xargs sha256sum) > "$folder/sources.txt.tmp"
mv "$folder/sources.txt.tmp" "$folder/sources.txt"
changed=$(cd "$folder" && find rtl tb model tests -type f | sort | while read -r f; do cmp -s "$f" "$OLDPWD/$f" || echo "$f"; done | wc -l)
echo "eco-src: $(wc -l < "$folder/sources.txt") files in $folder, $changed of them differing from the released ones; patches: $*"

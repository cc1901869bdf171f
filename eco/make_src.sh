#!/bin/bash
# Release 1.1's RTL, from which make builds the released tile and top that
# release 1.2's ECO starts from.
# Usage: eco/make_src.sh FOLDER PATCH
# The sources hold release 1.2's RTL, which is release 1.1's with PATCH
# applied. The script copies rtl into FOLDER, reverses PATCH there, and
# lists each file of the copy with its hash in FOLDER/sources.txt. A patch
# that does not reverse cleanly, or any other failing step, stops the
# script with its status.
set -euo pipefail
folder=$1; patch_file=$2
rm -rf "$folder"
mkdir -p "$folder"
cp -r rtl "$folder/"
patch -d "$folder" -p1 -R --no-backup-if-mismatch --force < "$patch_file"
find "$folder" -name '*.rej' -o -name '*.orig' | grep . && { echo "eco-src: FAIL, $patch_file left rejects"; exit 1; }
(cd "$folder" && find . -type f ! -name sources.txt | sort | xargs sha256sum) > "$folder/sources.txt.tmp"
mv "$folder/sources.txt.tmp" "$folder/sources.txt"
changed=$(cd "$folder" && find rtl -type f | sort | while read -r f; do cmp -s "$f" "$OLDPWD/$f" || echo "$f"; done)
echo "eco-src: $(wc -l < "$folder/sources.txt") files of release 1.1's RTL in $folder, $patch_file reversed in: $changed"

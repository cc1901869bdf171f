#!/bin/bash
# Release 1.6's changed sources, from which make builds the changed tops.
# Usage: eco/make_src.sh FOLDER PATCH
# The project's rtl/ and model/ hold release 1.5's function. The script
# copies both into FOLDER, applies PATCH there (the output stage's word
# assembly and the model's rule), and lists each file of the copy with its
# hash in FOLDER/sources.txt. The cases and the bench copy that make writes
# beside them stay. A patch that does not apply cleanly, or any
# other failing step, stops the script with its status.
set -euo pipefail
folder=$1; patch_file=$2
rm -rf "$folder/rtl" "$folder/model"
mkdir -p "$folder"
cp -r rtl model "$folder/"
patch -d "$folder" -p1 --no-backup-if-mismatch --force < "$patch_file"
if find "$folder" -name '*.rej' -o -name '*.orig' | grep .; then
  echo "eco-src: FAIL, $patch_file left rejects"; exit 1
fi
(cd "$folder" && find rtl model -type f | sort | xargs sha256sum) > "$folder/sources.txt.tmp"
mv "$folder/sources.txt.tmp" "$folder/sources.txt"
changed=$(cd "$folder" && find rtl model -type f | sort | while read -r f; do cmp -s "$f" "$OLDPWD/$f" || echo "$f"; done | tr '\n' ' ')
[ -n "$changed" ] || { echo "eco-src: FAIL, $patch_file changed no file"; exit 1; }
echo "eco-src: $(wc -l < "$folder/sources.txt") files in $folder, $patch_file applied to: $changed"

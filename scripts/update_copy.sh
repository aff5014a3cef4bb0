#!/bin/sh
# Moves a freshly patched tree into place, replacing only the files whose
# content changed, so that an unchanged RTL file keeps its date and the
# stages that read it are not run again.
set -e
new=$1
old=$2
mkdir -p "$old"
(cd "$old" && find . -type f ! -name patched) | while read -r file; do
  [ -f "$new/$file" ] || rm -f "$old/$file"
done
(cd "$new" && find . -type f) | while read -r file; do
  if ! cmp -s "$new/$file" "$old/$file"; then
    mkdir -p "$(dirname "$old/$file")"
    cp "$new/$file" "$old/$file"
  fi
done
rm -rf "$new"

#!/bin/sh
# ============================================================================
# generate.sh : release 1.1 RTL of each level from its commit
# ============================================================================

set -eu

release=1ec8e8a
here=$(cd "$(dirname "$0")" && pwd)
root=$(git -C "$here" rev-parse --show-toplevel)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# Release sources
# The patches also change the bench, so the bench files are taken as well
# and left out of the copies.
git -C "$root" rev-parse --verify --quiet "$release^{commit}" > /dev/null || {
  echo "generate.sh: commit $release is not in this repository's history"; exit 1; }
mkdir -p "$work/release/rtl" "$work/release/tb" "$work/release/eco" "$work/release/a1"
for path in $(git -C "$root" ls-tree --name-only "$release" rtl/ tb/) \
            design.json eco/design.json eco/samphire_pue_eco.patch \
            a1/design.json a1/samphire_pue_a1.patch; do
  git -C "$root" show "$release:$path" > "$work/release/$path"
done

# One level: its patch on a fresh copy, then the design files that its own
# design description lists, in that order
write_level() {
  level=$1
  patch_file=$2
  design=$3
  strip=$4
  rm -rf "$work/$level"
  mkdir -p "$work/$level"
  cp -r "$work/release/rtl" "$work/release/tb" "$work/$level/"
  if [ -n "$patch_file" ]; then
    patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
      -d "$work/$level" -i "$work/release/$patch_file" > "$work/$level.patch.log" 2>&1 || {
      cat "$work/$level.patch.log"; echo "generate.sh: $patch_file does not apply to release $release"; exit 1; }
  fi
  files=$(python3 -c 'import json, sys; print(" ".join(f[len(sys.argv[2]):] if f.startswith(sys.argv[2]) else f for f in json.load(open(sys.argv[1]))["files"]))' \
    "$work/release/$design" "$strip")
  rm -rf "$here/$level"
  mkdir -p "$here/$level/rtl"
  for file in $files; do
    case $file in
      rtl/*) cp "$work/$level/$file" "$here/$level/$file" ;;
      *) echo "generate.sh: $design lists $file outside rtl/"; exit 1 ;;
    esac
  done
  printf '%s\n' $files > "$here/$level/files.txt"
  echo "generate.sh: $level, $(echo $files | wc -w) files from $release"
}

write_level base "" design.json ""
write_level eco eco/samphire_pue_eco.patch eco/design.json build/eco/src/
write_level a1 a1/samphire_pue_a1.patch a1/design.json build/a1/src/

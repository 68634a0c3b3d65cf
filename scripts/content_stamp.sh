#!/bin/sh
# ============================================================================
# content_stamp.sh : rewrite a stamp only when its inputs' content changes
# ============================================================================

set -eu

stamp=$1
shift

mkdir -p "$(dirname "$stamp")"

for file in "$@"; do
  if [ ! -f "$file" ]; then
    echo "content_stamp: missing input $file" >&2
    exit 1
  fi
done

digest=$(sha256sum "$@" | sha256sum | cut -d' ' -f1)

if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ]; then
  exit 0
fi

echo "$digest" > "$stamp"

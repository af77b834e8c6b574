#!/usr/bin/env bash
# Content stamp of a stage's inputs
# Rewrites the stamp only when the inputs' content changed, so that make redoes a
# stage after an edit but not after a fresh checkout that only renews the dates.
set -euo pipefail
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
digest=$(for file in "$@"; do
  if [ ! -f "$file" ]; then
    echo "stamp: missing input $file" >&2
    exit 1
  fi
  printf '%s ' "$file"
  sha256sum < "$file"
done | sha256sum | cut -d' ' -f1)
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$digest" ]; then
  echo "$digest" > "$stamp"
  echo "stamp: $stamp changed"
fi
